// Egress latency, read-back alignment and reset
module tb_rve_egress;

    localparam int EDGES = 3000;
    localparam int LATENCY = 11;
    localparam int RESOLVE = 9;

    logic core_clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    logic prb_valid = 1'b0;
    logic [47:0] prb_tag = '0;
    logic hole = 1'b0;
    logic [47:0] rb_tag = '0;
    logic res_valid = 1'b0;
    logic res_pass = 1'b0;

    logic v_valid;
    logic v_readback;
    logic [47:0] v_tag;
    logic v_pass;
    logic readback_done;

    // What the ingress and resolver registered at each edge
    logic edge_valid [EDGES];
    logic edge_hole [EDGES];
    logic edge_pass [EDGES];
    logic edge_rst [EDGES];
    logic [47:0] edge_tag [EDGES];
    logic [47:0] edge_rb_tag [EDGES];

    int errors = 0;
    int verdicts = 0;
    int readbacks = 0;
    int passes = 0;

    always #5 core_clk = ~core_clk;

    rve_egress u_egress (.*);

    task automatic fail(input int at, input string text);
        $display("ERROR after edge %0d: %s", at, text);
        errors++;
    endtask

    // A slot is lost if a reset was seen at any edge after it entered
    function automatic logic survives(input int entry, input int at);
        for (int e = entry + 1; e <= at; e++) begin
            if (edge_rst[e - 1]) return 1'b0;
        end
        return 1'b1;
    endfunction

    initial begin
        int next_read;
        int reset_edge;
        int entry;
        logic live;
        logic expect_probe;
        logic expect_hole;
        logic [47:0] expect_tag;
        logic [47:0] value;

        next_read = 40;
        reset_edge = 2000;

        for (int e = 0; e < EDGES; e++) begin
            edge_valid[e] = 1'b0;
            edge_hole[e] = 1'b0;
            edge_pass[e] = 1'b0;
            edge_rst[e] = 1'b0;
            edge_tag[e] = '0;
            edge_rb_tag[e] = '0;
        end

        // Plan the traffic: probes in most cycles, a read-back hole now and then,
        // and a reset in the middle of it
        for (int e = 5; e < EDGES - 20; e++) begin
            edge_rst[e] = (e >= reset_edge && e < reset_edge + 4);
            if (e == next_read + 3) begin
                edge_hole[e] = 1'b1;
                next_read = e + $urandom_range(12, 60);
            end else if (!edge_rst[e] && !(e > reset_edge && e < reset_edge + 5)) begin
                edge_valid[e] = $urandom_range(0, 9) != 0;
            end
            edge_tag[e] = {$urandom, 16'($urandom)};
            edge_pass[e] = 1'($urandom_range(0, 1));
        end
        for (int e = 0; e < 5; e++) edge_rst[e] = 1'b1;

        // Hold each read-back tag from edge n+1 to the beat
        for (int e = 0; e < EDGES; e++) begin
            if (edge_hole[e]) begin
                value = {$urandom, 16'($urandom)};
                for (int k = e - 2; k <= e + LATENCY && k < EDGES; k++) edge_rb_tag[k] = value;
            end
        end

        $display("tb_rve_egress: %0d edges, reset at edge %0d", EDGES, reset_edge);

        for (int e = 0; e < EDGES - 20; e++) begin
            @(posedge core_clk);
            @(negedge core_clk);

            // Drive what was registered at edge e
            rst = edge_rst[e];
            prb_valid = edge_valid[e];
            prb_tag = edge_tag[e];
            hole = edge_hole[e];
            rb_tag = edge_rb_tag[e];
            res_valid = (e >= RESOLVE) ? edge_valid[e - RESOLVE] && survives(e - RESOLVE, e) : 1'b0;
            res_pass = (e >= RESOLVE) ? edge_pass[e - RESOLVE] && res_valid : 1'b0;
            scan_en = (e >= 500 && e < 600);

            // Check the beat of the slot that entered at edge e - 11
            if (e >= LATENCY + 6) begin
                entry = e - LATENCY;
                live = survives(entry, e);
                expect_probe = edge_valid[entry] && live;
                expect_hole = edge_hole[entry] && live;
                expect_tag = expect_hole ? edge_rb_tag[entry - 2] : expect_probe ? edge_tag[entry] : 48'd0;
                if (v_valid !== (expect_probe || expect_hole)) fail(e, $sformatf("v_valid %b, expected %b", v_valid, expect_probe || expect_hole));
                if (v_readback !== expect_hole) fail(e, "v_readback");
                if (readback_done !== expect_hole) fail(e, "readback_done");
                if (v_tag !== expect_tag) fail(e, $sformatf("v_tag %h, expected %h", v_tag, expect_tag));
                if (v_pass !== (expect_probe && edge_pass[entry])) fail(e, "v_pass");
                if (expect_probe) verdicts++;
                if (expect_hole) readbacks++;
                if (expect_probe && edge_pass[entry]) passes++;
            end
        end

        if (errors == 0 && verdicts > 2000 && readbacks > 40 && passes > 500) begin
            $display("PASS tb_rve_egress: %0d verdicts (%0d pass), %0d read-backs", verdicts, passes, readbacks);
            $finish;
        end else begin
            $display("FAIL tb_rve_egress: %0d errors, %0d verdicts, %0d read-backs", errors, verdicts, readbacks);
            $fatal(1);
        end
    end

endmodule
