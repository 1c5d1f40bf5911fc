// Ingress handshakes, configuration and read-back timing
module tb_rve_ingress;

    logic core_clk = 1'b0;
    logic rst = 1'b1;
    logic core_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic q_valid = 1'b0;
    logic [383:0] q_desc = '0;
    logic r_valid = 1'b0;
    logic [383:0] r_desc = '0;
    logic init_ok = 1'b0;
    logic sched_r_ok = 1'b1;
    logic retry_q_ok = 1'b1;
    logic readback_done = 1'b0;
    logic [31:0] status = '0;

    logic q_ready;
    logic r_ready;
    logic ins_valid;
    logic [331:0] ins_key;
    logic prb_valid;
    logic [331:0] prb_key;
    logic [47:0] prb_tag;
    logic r_open;
    logic [31:0] seed0;
    logic [31:0] seed1;
    logic [31:0] seed2;
    logic [31:0] seed3;
    logic [31:0] epoch_len;
    logic rb_valid;
    logic [47:0] rb_tag;
    logic hole;

    int errors = 0;
    int edge_count = 0;
    int q_transfers = 0;
    int r_transfers = 0;

    always #5 core_clk = ~core_clk;

    rve_ingress u_ingress (.*);

    // Count edges
    always @(posedge core_clk) edge_count <= edge_count + 1;

    // Capture each edge's handshakes for the data checks
    logic q_accepted;
    logic r_accepted;
    logic rst_at_edge;
    logic pin_low_at_edge;
    logic [383:0] q_desc_at_edge;
    logic [383:0] r_desc_at_edge;

    always @(posedge core_clk) begin
        q_accepted <= q_valid & q_ready;
        r_accepted <= r_valid & r_ready;
        rst_at_edge <= rst;
        pin_low_at_edge <= ~core_rst_n;
        q_desc_at_edge <= q_desc;
        r_desc_at_edge <= r_desc;
    end

    function automatic logic [331:0] swapped(input logic [383:0] desc);
        return {desc[203:76], desc[331:204], desc[59:44], desc[75:60], desc[43:0]};
    endfunction

    task automatic fail(input string text);
        $display("ERROR after edge %0d: %s", edge_count, text);
        errors++;
    endtask

    // Check the edge-0 registers after every edge
    always @(negedge core_clk) begin
        if (edge_count > 2) begin
            if (q_accepted) q_transfers++;
            if (r_accepted) r_transfers++;
            if (ins_valid !== (!rst_at_edge && q_accepted && q_desc_at_edge[383:380] == 4'd0)) fail("ins_valid");
            if (ins_valid && ins_key !== q_desc_at_edge[331:0]) fail("ins_key");
            if (prb_valid !== (!rst_at_edge && r_accepted && r_desc_at_edge[383:380] == 4'd0)) fail("prb_valid");
            if (prb_valid && prb_key !== swapped(r_desc_at_edge)) fail("prb_key");
            if (prb_valid && prb_tag !== r_desc_at_edge[379:332]) fail("prb_tag");
            if (r_open !== r_ready) fail("r_open differs from r_ready");
            if (pin_low_at_edge && (q_ready !== 1'b0 || r_ready !== 1'b0)) fail("ready high after an edge with the pin low");
        end
    end

    // Build descriptors
    function automatic logic [383:0] random_desc(input logic [3:0] op);
        logic [383:0] desc;
        for (int w = 0; w < 12; w++) desc[32 * w +: 32] = $urandom;
        desc[383:380] = op;
        return desc;
    endfunction

    function automatic logic [383:0] config_desc(input logic [3:0] op, input logic [15:0] address, input logic [31:0] data);
        logic [383:0] desc;
        desc = random_desc(op);
        desc[331:316] = address;
        desc[315:284] = data;
        return desc;
    endfunction

    // Send one query-stream descriptor, waiting for q_ready; returns the acceptance edge
    task automatic send_q(input logic [383:0] desc, output int accepted_edge);
        @(negedge core_clk);
        while (!q_ready) @(negedge core_clk);
        q_valid = 1'b1;
        q_desc = desc;
        @(posedge core_clk);
        accepted_edge = edge_count;
        @(negedge core_clk);
        q_valid = 1'b0;
        q_desc = random_desc(4'd0);
    endtask

    // Answer a read-back as the egress does, with a pulse after edge n+14
    task automatic finish_read(input int accepted_edge);
        while (edge_count < accepted_edge + 14) @(negedge core_clk);
        readback_done = 1'b1;
        @(negedge core_clk);
        readback_done = 1'b0;
    endtask

    task automatic expect_word(input string name, input logic [31:0] value, input logic [31:0] expected);
        if (value !== expected) fail($sformatf("%s = %h, expected %h", name, value, expected));
    endtask

    // Write a register and check that it changes at edge n+1, not at n
    task automatic write_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] stored);
        int accepted;
        logic [31:0] previous [5];
        previous = '{seed0, seed1, seed2, seed3, epoch_len};
        send_q(config_desc(4'd1, address, data), accepted);
        // after edge n
        if ({seed0, seed1, seed2, seed3, epoch_len} !== {previous[0], previous[1], previous[2], previous[3], previous[4]}) fail("write took effect at the acceptance edge");
        @(negedge core_clk);
        // after edge n+1
        for (int k = 0; k < 5; k++) begin
            logic [31:0] now;
            now = k == 0 ? seed0 : k == 1 ? seed1 : k == 2 ? seed2 : k == 3 ? seed3 : epoch_len;
            expect_word($sformatf("register %0d after write of %h to %h", k, data, address), now, (address == 16'(k)) ? stored : previous[k]);
        end
    endtask

    // Read a register and check the whole read-back timing
    task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic use_status);
        int n;
        logic [31:0] status_at_n1;
        send_q(config_desc(4'd2, address, $urandom), n);
        // after edge n
        if (q_ready !== 1'b0) fail("q_ready high after the read's acceptance edge");
        if (r_ready !== 1'b1) fail("r_ready low after edge n");
        if (rb_valid !== 1'b0 || hole !== 1'b0) fail("read-back early");
        #1;
        status_at_n1 = status;
        @(negedge core_clk);
        // after edge n+1
        if (rb_valid !== 1'b1) fail("rb_valid not set at edge n+1");
        if (rb_tag !== {address, use_status ? status_at_n1 : expected}) fail($sformatf("rb_tag %h for address %h", rb_tag, address));
        if (r_ready !== 1'b1 || hole !== 1'b0) fail("r_ready or hole wrong after edge n+1");
        @(negedge core_clk);
        // after edge n+2: no response can be accepted at edge n+3
        if (r_ready !== 1'b0 || r_open !== 1'b0) fail("r_ready not low for acceptance edge n+3");
        if (hole !== 1'b0) fail("hole early");
        @(negedge core_clk);
        // after edge n+3
        if (hole !== 1'b1) fail("hole not registered at edge n+3");
        if (prb_valid !== 1'b0) fail("probe in the hole");
        if (r_ready !== 1'b1) fail("r_ready not back after edge n+3");
        @(negedge core_clk);
        if (hole !== 1'b0) fail("hole longer than one cycle");
        // q_ready stays low until the beat
        while (edge_count < n + 14) begin
            if (q_ready !== 1'b0 || rb_valid !== 1'b1) fail("q_ready or rb_valid wrong before the beat");
            if (rb_tag !== {address, use_status ? status_at_n1 : expected}) fail("rb_tag changed before the beat");
            @(negedge core_clk);
        end
        readback_done = 1'b1;
        if (q_ready !== 1'b0) fail("q_ready high at the beat");
        @(negedge core_clk);
        readback_done = 1'b0;
        // after edge n+15
        if (q_ready !== 1'b1) fail("q_ready not back after readback_done");
        if (rb_valid !== 1'b0) fail("rb_valid held after readback_done");
    endtask

    // Count the cycles in which status changes, so a STATUS read shows its sampling edge
    always @(negedge core_clk) status <= 32'hA500_0000 | edge_count;

    initial begin
        int n;
        int mark;

        // Reset and init
        $display("tb_rve_ingress: reset");
        repeat (3) @(negedge core_clk);
        if (q_ready !== 1'b0 || r_ready !== 1'b0) fail("ready high in reset");
        core_rst_n = 1'b1;
        repeat (4) @(negedge core_clk);
        rst = 1'b0;
        repeat (2) @(negedge core_clk);
        if (q_ready !== 1'b0 || r_ready !== 1'b0) fail("ready high before init_ok");
        expect_word("seed0 reset", seed0, 0);
        expect_word("seed3 reset", seed3, 0);
        expect_word("epoch_len reset", epoch_len, 32'h0010_0000);
        init_ok = 1'b1;
        @(negedge core_clk);
        if (q_ready !== 1'b1 || r_ready !== 1'b1) fail("readies not raised the edge after init_ok");

        // Configuration writes
        $display("tb_rve_ingress: configuration writes");
        write_check(16'h0000, 32'h1111_2222, 32'h1111_2222);
        write_check(16'h0001, 32'h3333_4444, 32'h3333_4444);
        write_check(16'h0002, 32'h5555_6666, 32'h5555_6666);
        write_check(16'h0003, 32'h7777_8888, 32'h7777_8888);
        write_check(16'h0004, 32'h0000_0005, 32'h0000_1000);
        write_check(16'h0004, 32'h0000_0fff, 32'h0000_1000);
        write_check(16'h0004, 32'h0000_0000, 32'h0000_1000);
        write_check(16'h0004, 32'h0000_1000, 32'h0000_1000);
        write_check(16'h0004, 32'h0001_2345, 32'h0001_2345);
        write_check(16'h0005, 32'hFFFF_FFFF, 32'h0);
        write_check(16'h0006, 32'hFFFF_FFFF, 32'h0);
        write_check(16'h0104, 32'hFFFF_FFFF, 32'h0);

        // Reads, with responses offered in every cycle
        $display("tb_rve_ingress: read-back");
        fork
            begin
                read_check(16'h0000, 32'h1111_2222, 1'b0);
                read_check(16'h0003, 32'h7777_8888, 1'b0);
                read_check(16'h0004, 32'h0001_2345, 1'b0);
                read_check(16'h0005, 32'h0, 1'b1);
                read_check(16'h0007, 32'h0, 1'b0);
                read_check(16'h8000, 32'h0, 1'b0);
            end
            begin
                repeat (100) begin
                    @(negedge core_clk);
                    r_valid = 1'b1;
                    r_desc = random_desc(4'd0);
                end
            end
        join
        @(negedge core_clk);
        r_valid = 1'b0;

        // A read right after a write returns the new value
        send_q(config_desc(4'd1, 16'h0002, 32'hCAFE_F00D), n);
        read_check(16'h0002, 32'hCAFE_F00D, 1'b0);

        // Ops that a stream does not use are accepted and dropped
        $display("tb_rve_ingress: unused ops");
        mark = errors;
        for (int op = 1; op < 16; op++) begin
            @(negedge core_clk);
            if (r_ready !== 1'b1) fail("r_ready low before an unused op");
            r_valid = 1'b1;
            r_desc = random_desc(op[3:0]);
            if (op == 1) r_desc = config_desc(4'd1, 16'h0000, 32'hDEAD_BEEF);
            if (op == 2) r_desc = config_desc(4'd2, 16'h0000, 32'hDEAD_BEEF);
        end
        @(negedge core_clk);
        r_valid = 1'b0;
        for (int op = 3; op < 16; op++) begin
            send_q(random_desc(op[3:0]), n);
            if (q_ready !== 1'b1) fail("q_ready low after an unused op");
        end
        expect_word("seed0 after unused ops", seed0, 32'h1111_2222);
        repeat (20) @(negedge core_clk);
        if (rb_valid !== 1'b0 || hole !== 1'b0) fail("read-back from an unused op");

        // Mixed traffic on both streams
        $display("tb_rve_ingress: traffic");
        for (int i = 0; i < 300; i++) begin
            @(negedge core_clk);
            q_valid = $urandom_range(0, 3) != 0;
            q_desc = random_desc($urandom_range(0, 5) == 0 ? 4'($urandom_range(3, 15)) : 4'd0);
            r_valid = $urandom_range(0, 3) != 0;
            r_desc = random_desc($urandom_range(0, 5) == 0 ? 4'($urandom_range(1, 15)) : 4'd0);
            scan_en = (i >= 100 && i < 120);
        end
        @(negedge core_clk);
        q_valid = 1'b0;
        r_valid = 1'b0;
        scan_en = 1'b0;

        // The scheduler and retry queue hold their readies for the next edge
        $display("tb_rve_ingress: holds");
        @(negedge core_clk);
        sched_r_ok = 1'b0;
        retry_q_ok = 1'b0;
        if (q_ready !== 1'b1 || r_ready !== 1'b1) fail("hold too early");
        @(negedge core_clk);
        if (q_ready !== 1'b0 || r_ready !== 1'b0) fail("hold not applied at the next edge");
        sched_r_ok = 1'b1;
        @(negedge core_clk);
        if (r_ready !== 1'b1 || q_ready !== 1'b0) fail("r_ready hold not released");
        retry_q_ok = 1'b1;
        @(negedge core_clk);
        if (q_ready !== 1'b1) fail("q_ready hold not released");

        // Reset in mid-traffic: the pin alone drops both readies at its first low edge
        $display("tb_rve_ingress: reset in traffic");
        fork
            begin
                repeat (20) begin
                    @(negedge core_clk);
                    q_valid = 1'b1;
                    q_desc = random_desc(4'd0);
                    r_valid = 1'b1;
                    r_desc = random_desc(4'd0);
                end
            end
            begin
                repeat (5) @(negedge core_clk);
                core_rst_n = 1'b0;
                @(negedge core_clk);
                if (q_ready !== 1'b0 || r_ready !== 1'b0) fail("ready high after the first low edge of the pin");
                core_rst_n = 1'b1;
                rst = 1'b1;
                @(negedge core_clk);
                if (q_ready !== 1'b0 || r_ready !== 1'b0) fail("ready high while rst");
                init_ok = 1'b0;
                expect_word("seed0 after reset", seed0, 0);
                expect_word("epoch_len after reset", epoch_len, 32'h0010_0000);
                repeat (3) @(negedge core_clk);
                rst = 1'b0;
                repeat (5) begin
                    @(negedge core_clk);
                    if (q_ready !== 1'b0 || r_ready !== 1'b0) fail("ready high before init_ok");
                end
                init_ok = 1'b1;
                @(negedge core_clk);
                if (q_ready !== 1'b1 || r_ready !== 1'b1) fail("ready not back after init_ok");
            end
        join
        @(negedge core_clk);
        q_valid = 1'b0;
        r_valid = 1'b0;

        // A read outstanding at reset is dropped
        send_q(config_desc(4'd2, 16'h0004, 32'h0), n);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        rst = 1'b1;
        init_ok = 1'b0;
        @(negedge core_clk);
        if (rb_valid !== 1'b0) fail("read-back survives reset");
        repeat (3) @(negedge core_clk);
        rst = 1'b0;
        init_ok = 1'b1;
        repeat (20) begin
            @(negedge core_clk);
            if (hole !== 1'b0) fail("hole after reset");
        end
        if (q_ready !== 1'b1) fail("q_ready held by a read lost in reset");

        if (errors == 0 && q_transfers > 150 && r_transfers > 300) begin
            $display("PASS tb_rve_ingress: %0d query and %0d response transfers", q_transfers, r_transfers);
            $finish;
        end else begin
            $display("FAIL tb_rve_ingress: %0d errors, %0d query and %0d response transfers", errors, q_transfers, r_transfers);
            $fatal(1);
        end
    end

endmodule
