// Top-level smoke test
`timescale 1ns/1ps

module tb_rve_top_smoke;

    localparam int PROBE_LATENCY = 11;
    localparam int READBACK_LATENCY = 14;
    localparam int QUERIES = 6;
    localparam int WAIT_CYCLES = 1100;
    localparam int EPOCH_MIN = 4096;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic q_valid = 1'b0;
    logic [383:0] q_desc = '0;
    logic r_valid = 1'b0;
    logic [383:0] r_desc = '0;
    logic q_ready;
    logic r_ready;
    logic v_valid;
    logic v_readback;
    logic [47:0] v_tag;
    logic v_pass;
    logic [19:0] scan_out;

    rve_top dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .q_valid(q_valid),
        .q_ready(q_ready),
        .q_desc(q_desc),
        .r_valid(r_valid),
        .r_ready(r_ready),
        .r_desc(r_desc),
        .v_valid(v_valid),
        .v_readback(v_readback),
        .v_tag(v_tag),
        .v_pass(v_pass),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(20'd0),
        .scan_out(scan_out)
    );

    always #0.4445 core_clk = ~core_clk;

    // Edge count: edge number of the latest rising edge
    int edge_number = 0;
    always @(posedge core_clk) edge_number <= edge_number + 1;

    // Expected beats, indexed by the edge at which they must appear
    typedef struct {
        bit readback;
        bit pass;
        bit any_data;
        logic [47:0] tag;
    } beat_t;

    beat_t expected [int];
    int errors = 0;
    int beats_seen = 0;
    logic [31:0] last_readback;

    // Read STATUS and wait for its beat
    task automatic read_status(output logic [31:0] status);
        int due;
        @(negedge core_clk);
        q_valid = 1'b1;
        q_desc = {4'd2, 48'd0, 16'd5, 316'd0};
        do @(posedge core_clk); while (!q_ready);
        due = edge_number + 1 + READBACK_LATENCY;
        expected[due] = '{readback: 1'b1, pass: 1'b0, any_data: 1'b1, tag: {16'd5, 32'd0}};
        @(negedge core_clk);
        q_valid = 1'b0;
        last_readback = 'x;
        while (edge_number <= due)
            @(negedge core_clk);
        status = last_readback;
        if ($isunknown(status)) begin
            $display("ERROR [%0d] no STATUS beat", edge_number);
            errors++;
        end
    endtask

    // Key of a query numbered n
    function automatic logic [331:0] query_key(int n);
        logic [127:0] source;
        logic [127:0] destination;
        logic [15:0] source_port;
        logic [15:0] destination_port;
        logic [15:0] dns_id;
        logic [27:0] name;
        source = {96'h0, 32'h0a00_0001 + n};
        destination = {96'h0, 32'hc0a8_0035 + 7 * n};
        source_port = 16'd40000 + n[15:0];
        destination_port = 16'd53;
        dns_id = 16'h1234 ^ n[15:0];
        name = 28'h0abc_def + n[27:0];
        return {source, destination, source_port, destination_port, dns_id, name};
    endfunction

    // Response to query n, with addresses and ports swapped back
    function automatic logic [331:0] response_key(int n);
        logic [331:0] key;
        key = query_key(n);
        return {key[203:76], key[331:204], key[59:44], key[75:60], key[43:0]};
    endfunction

    task automatic send_query(input logic [3:0] op, input logic [47:0] tag, input logic [331:0] body);
        @(negedge core_clk);
        q_valid = 1'b1;
        q_desc = {op, tag, body};
        do @(posedge core_clk); while (!q_ready);
        @(negedge core_clk);
        q_valid = 1'b0;
    endtask

    // Send a response and return the edge at which it was accepted
    task automatic send_response(input logic [47:0] tag, input logic [331:0] key, input bit pass);
        int accepted;
        @(negedge core_clk);
        r_valid = 1'b1;
        r_desc = {4'd0, tag, key};
        forever begin
            @(posedge core_clk);
            if (r_ready) begin
                accepted = edge_number + 1;
                break;
            end
        end
        expected[accepted + PROBE_LATENCY] = '{readback: 1'b0, pass: pass, any_data: 1'b0, tag: tag};
        $display("[%0d] response %h accepted, verdict due at edge %0d", accepted, tag, accepted + PROBE_LATENCY);
    endtask

    task automatic end_responses;
        @(negedge core_clk);
        r_valid = 1'b0;
    endtask

    // Check the verdict port after every edge
    always @(negedge core_clk) begin
        if (expected.exists(edge_number)) begin
            beat_t want;
            want = expected[edge_number];
            if (want.any_data)
                want.tag[31:0] = v_tag[31:0];
            if (!v_valid || v_readback !== want.readback || v_tag !== want.tag || v_pass !== want.pass) begin
                $display("ERROR [%0d] beat: valid %b readback %b tag %h pass %b, expected readback %b tag %h pass %b",
                         edge_number, v_valid, v_readback, v_tag, v_pass, want.readback, want.tag, want.pass);
                errors++;
            end else begin
                $display("[%0d] beat ok: readback %b tag %h pass %b", edge_number, v_readback, v_tag, v_pass);
            end
            beats_seen++;
            if (want.readback)
                last_readback = v_tag[31:0];
            expected.delete(edge_number);
        end else if (v_valid !== 1'b0 && core_rst_n) begin
            $display("ERROR [%0d] unexpected beat: readback %b tag %h pass %b", edge_number, v_readback, v_tag, v_pass);
            errors++;
        end
    end

    initial begin
        int released;
        int accepted;
        int due;
        int rotation;
        int sweep_end;

        // Reset
        repeat (5) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        released = edge_number + 1;
        $display("[%0d] reset released", released);

        // Wait for both readies
        while (!(q_ready && r_ready)) begin
            @(posedge core_clk);
            if (edge_number - released > 400) begin
                $display("ERROR readies did not rise");
                $fatal(1, "FAIL rve_top smoke");
            end
        end
        $display("[%0d] readies high, %0d edges after release", edge_number, edge_number - released);
        if (edge_number - released < 258 || edge_number - released > 271) begin
            $display("ERROR readies rose outside 258 to 270 edges after release");
            errors++;
        end

        // Write the seeds
        for (int s = 0; s < 4; s++) begin
            send_query(4'd1, 48'd0, {16'(s), 32'h5eed_0000 + 32'(s * 977), 284'd0});
        end
        $display("[%0d] seeds written", edge_number);

        // Record the queries
        for (int n = 0; n < QUERIES; n++) begin
            send_query(4'd0, 48'h0000_0000_1000 + 48'(n), query_key(n));
        end
        $display("[%0d] %0d queries sent", edge_number, QUERIES);

        repeat (WAIT_CYCLES) @(posedge core_clk);
        $display("[%0d] waited %0d cycles", edge_number, WAIT_CYCLES);

        // Responses back to back, a replay one cycle behind the first, and one without a query
        send_response(48'h0000_0000_2000, response_key(0), 1'b1);
        send_response(48'h0000_0000_2100, response_key(0), 1'b0);
        for (int n = 1; n < QUERIES; n++) begin
            send_response(48'h0000_0000_2000 + 48'(n), response_key(n), 1'b1);
        end
        send_response(48'h0000_0000_2fff, response_key(QUERIES + 3), 1'b0);
        end_responses();
        repeat (20) @(posedge core_clk);
        send_response(48'h0000_0000_2201, response_key(1), 1'b0);
        end_responses();

        // Read back a seed
        @(negedge core_clk);
        q_valid = 1'b1;
        q_desc = {4'd2, 48'd0, 16'd2, 316'd0};
        do @(posedge core_clk); while (!q_ready);
        accepted = edge_number + 1;
        due = accepted + READBACK_LATENCY;
        expected[due] = '{readback: 1'b1, pass: 1'b0, any_data: 1'b0, tag: {16'd2, 32'h5eed_0000 + 32'(2 * 977)}};
        $display("[%0d] read accepted, beat due at edge %0d", accepted, due);
        @(negedge core_clk);
        q_valid = 1'b0;

        repeat (40) @(posedge core_clk);

        // Shortest epoch: record two queries, let the epoch rotate and the idle sweep run
        send_query(4'd1, 48'd0, {16'd4, 32'd0, 284'd0});
        send_query(4'd0, 48'h0000_0000_1100, query_key(QUERIES + 10));
        send_query(4'd0, 48'h0000_0000_1101, query_key(QUERIES + 11));
        $display("[%0d] EPOCH_LEN written as 0, two queries sent", edge_number);
        rotation = 0;
        sweep_end = 0;
        while (sweep_end == 0 && edge_number < released + 3 * EPOCH_MIN) begin
            logic [31:0] status;
            repeat (16) @(posedge core_clk);
            read_status(status);
            if (rotation == 0 && status[2:1] == 2'd1) begin
                rotation = edge_number;
                $display("[%0d] STATUS %h: slot 1 current", edge_number, status);
            end
            if (rotation != 0 && !status[3]) begin
                sweep_end = edge_number;
                $display("[%0d] STATUS %h: sweep done", edge_number, status);
            end
        end
        if (sweep_end == 0) begin
            $display("ERROR no rotation with a finished sweep");
            errors++;
        end else if (sweep_end - rotation > 1100) begin
            $display("ERROR idle sweep took more than 1,100 cycles");
            errors++;
        end else begin
            $display("idle sweep done within %0d cycles of the first STATUS that showed the rotation", sweep_end - rotation);
        end

        // Queries of the old epoch still pass after its rotation
        send_response(48'h0000_0000_2300, response_key(QUERIES + 10), 1'b1);
        send_response(48'h0000_0000_2301, response_key(QUERIES + 11), 1'b1);
        end_responses();
        repeat (40) @(posedge core_clk);

        if (expected.num() != 0) begin
            $display("ERROR %0d beats never appeared", expected.num());
            errors++;
        end
        $display("%0d beats checked, %0d errors", beats_seen, errors);
        if (errors == 0) begin
            $display("PASS rve_top smoke");
        end else begin
            $display("FAIL rve_top smoke");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("FAIL rve_top smoke (time-out)");
        $finish;
    end

endmodule
