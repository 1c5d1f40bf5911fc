// Four-state reset check of rve_top

`timescale 1ns/1ps

module reset_x_tb;

    localparam int READY_LIMIT = 400;
    localparam int IDLE_CYCLES = 16;
    localparam int VERDICT_LATENCY = 11;
    localparam int TAIL_CYCLES = 24;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic q_valid = 1'b0;
    logic [383:0] q_desc = '0;
    logic r_valid = 1'b0;
    logic [383:0] r_desc = '0;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [19:0] scan_in = '0;
    wire q_ready;
    wire r_ready;
    wire v_valid;
    wire v_readback;
    wire [47:0] v_tag;
    wire v_pass;
    wire [19:0] scan_out;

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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #0.5 core_clk = ~core_clk;

    // Edge count, from 1 at the first rising edge
    int edge_number = 0;
    always @(posedge core_clk)
        edge_number <= edge_number + 1;

    int errors = 0;
    int checked = 0;

    // Check the control outputs in the middle of each cycle
    // The pin reset clears both readies at the edge at which the pin is low (edge 1). The verdict outputs are
    // cleared through the reset entry register, so they are known from edge 2 on.
    always @(negedge core_clk) begin
        if (edge_number >= 1 && $isunknown({q_ready, r_ready})) begin
            errors++;
            $display("reset x: after edge %0d: q_ready %b, r_ready %b", edge_number, q_ready, r_ready);
        end
        if (edge_number >= 2 && $isunknown({v_valid, v_readback, v_pass})) begin
            errors++;
            $display("reset x: after edge %0d: v_valid %b, v_readback %b, v_pass %b", edge_number, v_valid, v_readback, v_pass);
        end
        if (edge_number >= 1)
            checked++;
    end

    function automatic void fail(string message);
        $display("FAIL reset x: %s", message);
        $error("reset x failed");
        $finish;
    endfunction

    initial begin
        int release_edge;
        int rise_edge;
        int accept_edge;
        logic [47:0] tag;
        logic ready_before;

        // Hold the pin low for exactly one edge
        $display("reset x: core_rst_n low at edge 1, every register unknown before it");
        $display("reset x: q_ready and r_ready checked after every edge from edge 1, v_valid, v_readback and v_pass from edge 2");
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_edge = edge_number + 1;
        $display("reset x: core_rst_n high from edge %0d, streams idle", release_edge);

        // Wait for init
        while (!(q_ready === 1'b1 && r_ready === 1'b1)) begin
            @(negedge core_clk);
            if (edge_number > release_edge + READY_LIMIT)
                fail($sformatf("readies not high %0d edges after the release", READY_LIMIT));
            if (edge_number % 64 == 0)
                $display("reset x: edge %0d, q_ready %b, r_ready %b", edge_number, q_ready, r_ready);
        end
        rise_edge = edge_number;
        $display("reset x: both readies high after edge %0d, %0d edges after the release", rise_edge, rise_edge - release_edge);

        // Stay idle, then send one response
        repeat (IDLE_CYCLES) @(negedge core_clk);
        tag = 48'h5A5A_0123_4567;
        r_desc = {4'd0, tag, 128'h0A00_0001, 128'h0A00_0002, 16'd53, 16'd40000, 16'h1234, 28'h0ABCDEF};
        r_valid = 1'b1;
        forever begin
            ready_before = r_ready;
            @(negedge core_clk);
            if (ready_before === 1'b1)
                break;
        end
        accept_edge = edge_number;
        r_valid = 1'b0;
        r_desc = '0;
        $display("reset x: response accepted at edge %0d", accept_edge);

        // Expect its verdict beat, a drop, eleven edges later
        while (edge_number < accept_edge + VERDICT_LATENCY)
            @(negedge core_clk);
        if (v_valid !== 1'b1 || v_readback !== 1'b0 || v_pass !== 1'b0 || v_tag !== tag)
            fail($sformatf("beat after edge %0d: v_valid %b, v_readback %b, v_pass %b, v_tag %h", edge_number, v_valid, v_readback, v_pass, v_tag));
        $display("reset x: verdict beat after edge %0d, dropped as expected", edge_number);
        repeat (TAIL_CYCLES) @(negedge core_clk);

        $display("reset x: %0d cycles checked, %0d unknown control outputs", checked, errors);
        if (errors != 0)
            fail($sformatf("%0d unknown control outputs", errors));
        $display("PASS reset x");
        $finish;
    end

endmodule
