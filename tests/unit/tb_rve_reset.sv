// Reset stretch, partition reset through gated clocks, and ready timing

// Partition as seen from its ports: entry register, busy, 256-word init,
// with busy and init_done behind a few output stages
module tb_slice_model #(
    parameter int BUSY_LAG = 1,
    parameter int INIT_LAG = 1
) (
    input logic clk,
    input logic core_rst_n,
    output logic busy,
    output logic init_done,
    output logic saw_reset
);
    logic entry;
    logic initializing;
    logic [8:0] words;
    logic [BUSY_LAG:1] busy_stages;
    logic [INIT_LAG:1] init_stages;
    logic cleared;

    always @(posedge clk) begin
        entry <= core_rst_n;
        if (!core_rst_n) saw_reset <= 1'b1;
        if (!entry) begin
            initializing <= 1'b1;
            words <= '0;
            cleared <= 1'b0;
        end else if (initializing) begin
            words <= words + 1;
            if (words == 9'd255) begin
                initializing <= 1'b0;
                cleared <= 1'b1;
            end
        end
        init_stages[1] <= cleared;
        for (int k = 2; k <= INIT_LAG; k++) init_stages[k] <= init_stages[k - 1];
        busy_stages[1] <= !entry || initializing || init_stages != {INIT_LAG{cleared}};
        for (int k = 2; k <= BUSY_LAG; k++) busy_stages[k] <= busy_stages[k - 1];
    end

    assign busy = busy_stages[BUSY_LAG];
    assign init_done = init_stages[INIT_LAG];
endmodule

module tb_rve_reset;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic [3:0] slice_busy;
    logic [3:0] slice_init_done;
    logic [3:0] saw_reset;
    logic rst;
    logic [3:0] slice_rst_n;
    logic gate_force;
    logic init_ok;

    logic q_ready;
    logic r_ready;
    logic q_valid = 1'b1;
    logic r_valid = 1'b1;
    logic [383:0] q_desc = '0;
    logic [383:0] r_desc = '0;

    int errors = 0;
    int edge_count = 0;

    always #5 core_clk = ~core_clk;
    always @(posedge core_clk) edge_count <= edge_count + 1;

    rve_reset u_reset (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .slice_busy(slice_busy),
        .slice_init_done(slice_init_done),
        .rst(rst),
        .slice_rst_n(slice_rst_n),
        .gate_force(gate_force),
        .init_ok(init_ok)
    );

    rve_ingress u_ingress (
        .core_clk(core_clk),
        .rst(rst),
        .core_rst_n(core_rst_n),
        .scan_en(1'b0),
        .q_valid(q_valid),
        .q_desc(q_desc),
        .r_valid(r_valid),
        .r_desc(r_desc),
        .init_ok(init_ok),
        .sched_r_ok(1'b1),
        .retry_q_ok(1'b1),
        .readback_done(1'b0),
        .status(32'd0),
        .q_ready(q_ready),
        .r_ready(r_ready),
        .ins_valid(),
        .ins_key(),
        .prb_valid(),
        .prb_key(),
        .prb_tag(),
        .r_open(),
        .seed0(),
        .seed1(),
        .seed2(),
        .seed3(),
        .epoch_len(),
        .rb_valid(),
        .rb_tag(),
        .hole()
    );

    // Each partition gate opens on gate_force or the partition's own busy,
    // through an enable register next to the gate
    for (genvar p = 0; p < 4; p++) begin : slices
        logic enable;
        logic slice_clk;

        always @(posedge core_clk) enable <= gate_force | slice_busy[p];

        rve_icg u_gate (
            .clk(core_clk),
            .en(enable),
            .test_en(1'b0),
            .gclk(slice_clk)
        );

        tb_slice_model #(.BUSY_LAG(p == 1 ? 4 : 1 + p % 2), .INIT_LAG(p == 3 ? 5 : 3 + p % 2)) u_slice (
            .clk(slice_clk),
            .core_rst_n(slice_rst_n[p]),
            .busy(slice_busy[p]),
            .init_done(slice_init_done[p]),
            .saw_reset(saw_reset[p])
        );
    end

    task automatic fail(input string text);
        $display("ERROR after edge %0d: %s", edge_count, text);
        errors++;
    endtask

    // No transfer may complete after an edge at which the pin was low
    logic pin_low_before = 1'b0;
    always @(posedge core_clk) begin
        if (pin_low_before && ((q_valid && q_ready) || (r_valid && r_ready))) fail("transfer after the pin was seen low");
        pin_low_before <= !core_rst_n;
    end

    // Pulse the pin low for some cycles and measure the way back
    task automatic pulse(input int low_cycles, input string name);
        int first_low;
        int first_high;
        int rst_cycles;
        int rise;
        saw_reset = '0;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(posedge core_clk);
        first_low = edge_count;
        repeat (low_cycles - 1) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        first_high = edge_count;
        @(negedge core_clk);

        // Count the stretch
        rst_cycles = low_cycles;
        while (rst) begin
            if (!gate_force) fail("gate_force low while rst");
            if (q_ready || r_ready) fail("ready high during reset");
            @(negedge core_clk);
            rst_cycles++;
        end
        if (rst_cycles < 4) fail($sformatf("rst high for only %0d cycles", rst_cycles));

        // Wait for both readies
        rise = 0;
        while (!(q_ready || r_ready)) begin
            @(negedge core_clk);
            if (edge_count > first_high + 400) break;
        end
        if (q_ready !== r_ready) fail("readies rose apart");
        rise = edge_count - first_high;
        if (saw_reset !== 4'b1111) fail($sformatf("partitions reset: %b", saw_reset));
        if (rise < 258 || rise > 270) fail($sformatf("readies rose %0d edges after the pin returned high", rise));
        $display("tb_rve_reset: %s: pin low at edge %0d for %0d cycles, rst for %0d cycles, readies up %0d edges after the pin", name,
                 first_low, low_cycles, rst_cycles, rise);
    endtask

    always @(negedge core_clk) begin
        q_desc[383:380] <= 4'($urandom_range(0, 3));
        r_desc[383:380] <= 4'($urandom_range(0, 3));
    end

    initial begin
        // Start from whatever the registers hold at power-up
        repeat (3) @(negedge core_clk);

        pulse(1, "one-cycle pulse from power-up");
        repeat (50) @(negedge core_clk);
        pulse(1, "one-cycle pulse on an idle block");
        repeat (7) @(negedge core_clk);
        pulse(6, "six-cycle reset");
        repeat (20) @(negedge core_clk);
        pulse(300, "long reset");
        repeat (100) @(negedge core_clk);

        // A pulse in the middle of init starts it again
        @(negedge core_clk);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (100) @(negedge core_clk);
        pulse(1, "one-cycle pulse during init");

        // slice_rst_n copies follow rst by one edge
        repeat (10) @(negedge core_clk);
        if (slice_rst_n !== 4'b1111 || gate_force !== 1'b0 || init_ok !== 1'b1) fail("not settled after the last reset");

        if (errors == 0) begin
            $display("PASS tb_rve_reset");
            $finish;
        end else begin
            $display("FAIL tb_rve_reset: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule
