// SRAM enable monitors

// Count the enabled cycles of one macro
module sram_enable_count (
    input wire clk,
    input wire ce
);

    longint enabled = 0;

    always @(posedge clk) begin
        if (ce)
            enabled++;
    end

    final $display("sram enable: macro %m enabled %0d", enabled);

endmodule

// Sort every enabled cycle of a partition's banks by use
// A read counts as used when, at the bank's next edge, a probe, an insert merge or the bank's sweep merge takes
// the bank's read value and that value comes from the macro, not from a pending write. A read followed by a
// reset is counted apart, as discarded. Enables before the partition's first reset come from the random start
// state and are only counted.
module sram_enable_slice #(
    parameter BANKS = 8
) (
    input wire       clk,
    input wire       rst,
    input wire       probe_live,
    input wire       probe_held_bypass,
    input wire [2:0] probe_held_bank,
    input wire       access_live,
    input wire [2:0] access_held_bank
);

    genvar k;
    generate
        for (k = 0; k < BANKS; k = k + 1) begin : g_watch
            wire ce = g_bank[k].u_bank.u_sram.u_ram.ce_in;
            wire we = g_bank[k].u_bank.u_sram.u_ram.we_in;
            wire probe_takes = probe_live & ~probe_held_bypass & (probe_held_bank == k);
            wire insert_takes = access_live & (access_held_bank == k);
            wire sweep_takes = g_bank[k].u_bank.sweep_live;
            wire from_buffer = |g_bank[k].u_bank.read_hit;

            reg armed = 1'b0;
            reg read_pending = 1'b0;
            longint before_reset = 0;
            longint enabled = 0;
            longint writes = 0;
            longint used = 0;
            longint superseded = 0;
            longint unconsumed = 0;
            longint discarded = 0;
            longint superseded_probe = 0;
            longint superseded_insert = 0;
            longint superseded_sweep = 0;

            always @(posedge clk) begin
                if (rst)
                    armed <= 1'b1;
                if (!armed) begin
                    if (ce)
                        before_reset++;
                end else if (read_pending) begin
                    if (rst) begin
                        discarded++;
                    end else if (!(probe_takes | insert_takes | sweep_takes)) begin
                        unconsumed++;
                        if (unconsumed <= 2)
                            $display("sram enable: event %m unconsumed read before %0t", $time);
                    end else if (from_buffer) begin
                        superseded++;
                        superseded_probe += probe_takes;
                        superseded_insert += insert_takes;
                        superseded_sweep += sweep_takes;
                        if (superseded <= 2)
                            $display("sram enable: event %m read superseded by a pending write before %0t", $time);
                    end else begin
                        used++;
                    end
                end
                read_pending <= armed & ce & ~we;
                if (armed & ce) begin
                    enabled++;
                    if (we)
                        writes++;
                end
            end

            final $display("sram enable: bank %m %0d enabled %0d writes %0d used %0d superseded %0d unconsumed %0d discarded %0d open %0d before_reset %0d superseded_by probe %0d insert %0d sweep %0d",
                           k, enabled, writes, used, superseded, unconsumed, discarded, read_pending, before_reset,
                           superseded_probe, superseded_insert, superseded_sweep);
        end
    endgenerate

endmodule

// Sort every enabled cycle of the retry queue's two macros by use
// A read counts as used when its entry enters the window at the next edge.
module sram_enable_retry (
    input wire       clk,
    input wire       rst,
    input wire       refill_pending,
    input wire       refill_odd,
    input wire [7:0] shift
);

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_watch
            wire ce = (k == 0) ? u_even.u_ram.ce_in : u_odd.u_ram.ce_in;
            wire we = (k == 0) ? u_even.u_ram.we_in : u_odd.u_ram.we_in;
            wire refill_takes = refill_pending & (refill_odd == k) & shift[7];

            reg armed = 1'b0;
            reg read_pending = 1'b0;
            longint before_reset = 0;
            longint enabled = 0;
            longint writes = 0;
            longint used = 0;
            longint unconsumed = 0;
            longint discarded = 0;

            always @(posedge clk) begin
                if (rst)
                    armed <= 1'b1;
                if (!armed) begin
                    if (ce)
                        before_reset++;
                end else if (read_pending) begin
                    if (rst) begin
                        discarded++;
                    end else if (refill_takes) begin
                        used++;
                    end else begin
                        unconsumed++;
                        if (unconsumed <= 2)
                            $display("sram enable: event %m unconsumed read before %0t", $time);
                    end
                end
                read_pending <= armed & ce & ~we;
                if (armed & ce) begin
                    enabled++;
                    if (we)
                        writes++;
                end
            end

            final $display("sram enable: queue %m %0d enabled %0d writes %0d used %0d superseded 0 unconsumed %0d discarded %0d open %0d before_reset %0d",
                           k, enabled, writes, used, unconsumed, discarded, read_pending, before_reset);
        end
    endgenerate

endmodule

bind rve_sram sram_enable_count u_sram_enable_count (.clk(clk), .ce(u_ram.ce_in));
bind rve_slice sram_enable_slice #(.BANKS(BANKS)) u_sram_enable_slice (
    .clk(core_clk),
    .rst(rst),
    .probe_live(probe_live),
    .probe_held_bypass(probe_held_bypass),
    .probe_held_bank(probe_held_bank),
    .access_live(access_live),
    .access_held_bank(access_held_bank)
);

bind rve_retry sram_enable_retry u_sram_enable_retry (
    .clk(core_clk),
    .rst(rst),
    .refill_pending(refill_pending),
    .refill_odd(refill_odd),
    .shift(shift)
);
