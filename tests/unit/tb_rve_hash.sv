// Hash unit against the Python model
module tb_rve_hash;

    localparam int MAX_VECTORS = 4096;

    logic core_clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    logic in_valid = 1'b0;
    logic [331:0] in_key = '0;
    logic [31:0] seed [4];

    logic s1_valid [4];
    logic s2_valid [4];
    logic s3_valid [4];
    logic [12:0] s1_index [4];
    logic [12:0] s2_index [4];
    logic [12:0] s3_index [4];

    logic [527:0] vectors [MAX_VECTORS];
    int vector_count;
    int errors = 0;
    int checked = 0;

    // Expected stages, with the hold of a gated register
    logic expected_valid [1:3];
    logic [12:0] expected_index [1:3][4];
    logic [12:0] next_index [4];
    logic next_valid;

    always #5 core_clk = ~core_clk;

    for (genvar p = 0; p < 4; p++) begin : hashes
        rve_hash #(.PARTITION(p)) u_hash (
            .core_clk(core_clk),
            .rst(rst),
            .scan_en(scan_en),
            .in_valid(in_valid),
            .in_key(in_key),
            .seed(seed[p]),
            .s1_valid(s1_valid[p]),
            .s1_index(s1_index[p]),
            .s2_valid(s2_valid[p]),
            .s2_index(s2_index[p]),
            .s3_valid(s3_valid[p]),
            .s3_index(s3_index[p])
        );
    end

    // Compare every stage after each edge
    task automatic check_stages();
        for (int p = 0; p < 4; p++) begin
            if (s1_valid[p] !== expected_valid[1] || s2_valid[p] !== expected_valid[2] || s3_valid[p] !== expected_valid[3]) begin
                $display("ERROR partition %0d valid %b%b%b, expected %b%b%b", p, s1_valid[p], s2_valid[p], s3_valid[p],
                         expected_valid[1], expected_valid[2], expected_valid[3]);
                errors++;
            end
            if (expected_valid[1] && s1_index[p] !== expected_index[1][p]) begin
                $display("ERROR partition %0d stage 1 index %h, expected %h", p, s1_index[p], expected_index[1][p]);
                errors++;
            end
            if (expected_valid[2] && s2_index[p] !== expected_index[2][p]) begin
                $display("ERROR partition %0d stage 2 index %h, expected %h", p, s2_index[p], expected_index[2][p]);
                errors++;
            end
            if (expected_valid[3] && s3_index[p] !== expected_index[3][p]) begin
                $display("ERROR partition %0d stage 3 index %h, expected %h", p, s3_index[p], expected_index[3][p]);
                errors++;
            end
        end
    endtask

    // Advance the expected stages by one edge
    task automatic step(input logic valid, input logic [12:0] index [4]);
        @(posedge core_clk);
        for (int p = 0; p < 4; p++) begin
            if (expected_valid[2]) expected_index[3][p] = expected_index[2][p];
            if (expected_valid[1]) expected_index[2][p] = expected_index[1][p];
            if (valid) expected_index[1][p] = index[p];
        end
        expected_valid[3] = rst ? 1'b0 : expected_valid[2];
        expected_valid[2] = rst ? 1'b0 : expected_valid[1];
        expected_valid[1] = rst ? 1'b0 : valid;
        #1;
        check_stages();
    endtask

    initial begin
        string path;
        int gap;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL tb_rve_hash: no +vectors= file");
            $fatal(1);
        end
        if (!$value$plusargs("count=%d", vector_count) || vector_count > MAX_VECTORS) begin
            $display("FAIL tb_rve_hash: no or bad +count=");
            $fatal(1);
        end
        $readmemh(path, vectors, 0, vector_count - 1);
        $display("tb_rve_hash: %0d vectors from %s", vector_count, path);

        for (int p = 0; p < 4; p++) begin
            seed[p] = '0;
            next_index[p] = '0;
        end
        for (int k = 1; k <= 3; k++) expected_valid[k] = 1'b0;

        // Hold reset for three edges
        repeat (3) step(1'b0, next_index);
        @(negedge core_clk);
        rst = 1'b0;

        // Apply the vectors with random gaps, and with scan_en high for a stretch
        for (int i = 0; i < vector_count; i++) begin
            gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
            repeat (gap) begin
                @(negedge core_clk);
                in_valid = 1'b0;
                in_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 12'($urandom)};
                step(1'b0, next_index);
            end
            @(negedge core_clk);
            scan_en = (i >= 200 && i < 240);
            in_valid = 1'b1;
            in_key = vectors[i][523:192];
            for (int p = 0; p < 4; p++) begin
                seed[p] = vectors[i][64 + 32 * p +: 32];
                next_index[p] = vectors[i][16 * p +: 13];
            end
            step(1'b1, next_index);
            checked++;
        end

        // Drain the pipeline
        repeat (4) begin
            @(negedge core_clk);
            in_valid = 1'b0;
            step(1'b0, next_index);
        end

        if (errors == 0 && checked == vector_count) begin
            $display("PASS tb_rve_hash: %0d keys, four partitions, three stages", checked);
            $finish;
        end else begin
            $display("FAIL tb_rve_hash: %0d errors, %0d of %0d keys checked", errors, checked, vector_count);
            $fatal(1);
        end
    end

endmodule
