// Maipu-RVE top
`ifndef RVE_BANKS
`define RVE_BANKS 8
`endif

module rve_top (
    input wire core_clk,
    input wire core_rst_n,

    input wire q_valid,
    output wire q_ready,
    input wire [383:0] q_desc,

    input wire r_valid,
    output wire r_ready,
    input wire [383:0] r_desc,

    output wire v_valid,
    output wire v_readback,
    output wire [47:0] v_tag,
    output wire v_pass,

    input wire scan_en,
    input wire test_mode,
    input wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // Banks per partition, the same RVE_BANKS that sets each partition's BANKS
    // A hardened partition takes no parameter override, so one macro sets the count for both levels.
    localparam BANKS = `RVE_BANKS;

    // Reset
    wire rst;
    wire [3:0] slice_rst_n;
    wire gate_force;
    wire init_ok;
    wire [3:0] slice_busy;
    wire [3:0] slice_init_done;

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

    // Ingress
    wire sched_r_ok;
    wire retry_q_ok;
    wire readback_done;
    wire [31:0] status;
    wire ins_valid;
    wire [331:0] ins_key;
    wire prb_valid;
    wire [331:0] prb_key;
    wire [47:0] prb_tag;
    wire r_open;
    wire [31:0] seed0;
    wire [31:0] seed1;
    wire [31:0] seed2;
    wire [31:0] seed3;
    wire [31:0] epoch_len;
    wire rb_valid;
    wire [47:0] rb_tag;
    wire hole;

    rve_ingress u_ingress (
        .core_clk(core_clk),
        .rst(rst),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .q_valid(q_valid),
        .q_desc(q_desc),
        .r_valid(r_valid),
        .r_desc(r_desc),
        .init_ok(init_ok),
        .sched_r_ok(sched_r_ok),
        .retry_q_ok(retry_q_ok),
        .readback_done(readback_done),
        .status(status),
        .q_ready(q_ready),
        .r_ready(r_ready),
        .ins_valid(ins_valid),
        .ins_key(ins_key),
        .prb_valid(prb_valid),
        .prb_key(prb_key),
        .prb_tag(prb_tag),
        .r_open(r_open),
        .seed0(seed0),
        .seed1(seed1),
        .seed2(seed2),
        .seed3(seed3),
        .epoch_len(epoch_len),
        .rb_valid(rb_valid),
        .rb_tag(rb_tag),
        .hole(hole)
    );

    // Hash units, one per stream and partition
    wire [127:0] seeds = {seed3, seed2, seed1, seed0};
    wire [3:0] prb_s1_valid;
    wire [3:0] prb_s2_valid;
    wire [3:0] prb_s3_valid;
    wire [51:0] prb_s1_index;
    wire [51:0] prb_s2_index;
    wire [51:0] prb_s3_index;
    wire [3:0] ins_s3_valid;
    wire [51:0] ins_s3_index;
    wire [11:0] prb_s1_bank;
    wire [43:0] prb_s2_place;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : hash
            rve_hash #(
                .PARTITION(p)
            ) u_probe (
                .core_clk(core_clk),
                .rst(rst),
                .scan_en(scan_en),
                .in_valid(prb_valid),
                .in_key(prb_key),
                .seed(seeds[32*p +: 32]),
                .s1_valid(prb_s1_valid[p]),
                .s1_index(prb_s1_index[13*p +: 13]),
                .s2_valid(prb_s2_valid[p]),
                .s2_index(prb_s2_index[13*p +: 13]),
                .s3_valid(prb_s3_valid[p]),
                .s3_index(prb_s3_index[13*p +: 13])
            );

            rve_hash #(
                .PARTITION(p)
            ) u_insert (
                .core_clk(core_clk),
                .rst(rst),
                .scan_en(scan_en),
                .in_valid(ins_valid),
                .in_key(ins_key),
                .seed(seeds[32*p +: 32]),
                .s1_valid(),
                .s1_index(),
                .s2_valid(),
                .s2_index(),
                .s3_valid(ins_s3_valid[p]),
                .s3_index(ins_s3_index[13*p +: 13])
            );

            assign prb_s1_bank[3*p +: 3] = prb_s1_index[13*p + 10 +: 3];
            assign prb_s2_place[11*p +: 11] = prb_s2_index[13*p + 2 +: 11];
        end
    endgenerate

    // Epoch
    wire [1:0] current_slot;
    wire [1:0] retired_slot;
    wire sweep_start;
    wire sweep_active;
    wire sweep_done;

    rve_epoch u_epoch (
        .core_clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .init_ok(init_ok),
        .epoch_len(epoch_len),
        .sweep_done(sweep_done),
        .current_slot(current_slot),
        .retired_slot(retired_slot),
        .sweep_start(sweep_start),
        .sweep_active(sweep_active)
    );

    // Retry queue
    wire [31:0] win_need;
    wire [415:0] win_index;
    wire [15:0] win_slot;
    wire [31:0] win_grant;
    wire [3:0] fresh_grant;
    wire [9:0] retry_entries;

    rve_retry u_retry (
        .core_clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .ins_s3_valid(ins_s3_valid[0]),
        .ins_s3_index(ins_s3_index),
        .fresh_grant(fresh_grant),
        .current_slot(current_slot),
        .retired_slot(retired_slot),
        .win_grant(win_grant),
        .win_need(win_need),
        .win_index(win_index),
        .win_slot(win_slot),
        .retry_q_ok(retry_q_ok),
        .entries(retry_entries)
    );

    // Scheduler
    wire res_valid;
    wire res_pass;
    wire [7:0] res_slot;
    wire [3:0] cmd_probe_valid;
    wire [3:0] cmd_probe_bypass;
    wire [51:0] cmd_probe_index;
    wire [3:0] cmd_access_valid;
    wire [51:0] cmd_access_index;
    wire [7:0] cmd_access_slot;
    wire [31:0] cmd_sweep_valid;
    wire [1:0] cmd_sweep_slot;
    wire [3:0] cmd_dec_valid;
    wire [7:0] cmd_dec_slot;

    rve_sched #(
        .BANKS(BANKS)
    ) u_sched (
        .core_clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .prb_valid(prb_valid),
        .r_open(r_open),
        .prb_s1_valid(prb_s1_valid[0]),
        .prb_s1_bank(prb_s1_bank),
        .prb_s2_valid(prb_s2_valid[0]),
        .prb_s2_place(prb_s2_place),
        .prb_s3_valid(prb_s3_valid[0]),
        .prb_s3_index(prb_s3_index),
        .ins_s3_valid(ins_s3_valid[0]),
        .ins_s3_index(ins_s3_index),
        .win_need(win_need),
        .win_index(win_index),
        .win_slot(win_slot),
        .win_grant(win_grant),
        .fresh_grant(fresh_grant),
        .current_slot(current_slot),
        .retired_slot(retired_slot),
        .sweep_start(sweep_start),
        .sweep_active(sweep_active),
        .sweep_done(sweep_done),
        .res_valid(res_valid),
        .res_pass(res_pass),
        .res_slot(res_slot),
        .sched_r_ok(sched_r_ok),
        .cmd_probe_valid(cmd_probe_valid),
        .cmd_probe_bypass(cmd_probe_bypass),
        .cmd_probe_index(cmd_probe_index),
        .cmd_access_valid(cmd_access_valid),
        .cmd_access_index(cmd_access_index),
        .cmd_access_slot(cmd_access_slot),
        .cmd_sweep_valid(cmd_sweep_valid),
        .cmd_sweep_slot(cmd_sweep_slot),
        .cmd_dec_valid(cmd_dec_valid),
        .cmd_dec_slot(cmd_dec_slot)
    );

    // Snapshots from the partitions, registered at edge 8
    wire [63:0] slice_snapshot;
    wire snapshot_load;
    wire snapshot_clk;
    reg [63:0] snapshot;

    rve_icg u_snapshot_gate (
        .clk(core_clk),
        .en(snapshot_load),
        .test_en(scan_en),
        .gclk(snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot <= slice_snapshot;
    end

    // Resolver
    rve_resolve #(
        .BANKS(BANKS)
    ) u_resolve (
        .core_clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .probe_valid(cmd_probe_valid[0]),
        .probe_index(cmd_probe_index),
        .snapshot(snapshot),
        .current_slot(current_slot),
        .snapshot_load(snapshot_load),
        .res_valid(res_valid),
        .res_pass(res_pass),
        .res_slot(res_slot)
    );

    // Egress
    rve_egress u_egress (
        .core_clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .prb_valid(prb_valid),
        .prb_tag(prb_tag),
        .hole(hole),
        .rb_tag(rb_tag),
        .res_valid(res_valid),
        .res_pass(res_pass),
        .v_valid(v_valid),
        .v_readback(v_readback),
        .v_tag(v_tag),
        .v_pass(v_pass),
        .readback_done(readback_done)
    );

    // Status register
    assign status = {18'd0, retry_entries, sweep_active, current_slot, init_ok};

    // Partition clock gates
    // Each enable is registered one cycle ahead from every source of a command
    // for that partition, because the gate sits near the clock root and sees an
    // early clock. The gate's enable pin takes the OR of this register and the
    // reset's force, and that OR is the cell placed beside the gate.
    reg [3:0] gate_enable;
    wire [3:0] gate_enable_next;
    wire [3:0] slice_clk;

    generate
        for (p = 0; p < 4; p = p + 1) begin : enable
            wire window_need = |{win_need[28+p], win_need[24+p], win_need[20+p], win_need[16+p], win_need[12+p], win_need[8+p], win_need[4+p], win_need[p]};

            assign gate_enable_next[p] = prb_s3_valid[p] | ins_s3_valid[p] | window_need | sweep_active
                                       | (res_valid & res_pass)
                                       | cmd_probe_valid[p] | cmd_access_valid[p] | cmd_dec_valid[p]
                                       | slice_busy[p];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (rst) begin
            gate_enable <= 4'd0;
        end else begin
            gate_enable <= gate_enable_next;
        end
    end

    // Partitions
    rve_icg u_gate0 (
        .clk(core_clk),
        .en(gate_enable[0] | gate_force),
        .test_en(scan_en),
        .gclk(slice_clk[0])
    );

    rve_slice u_slice0 (
        .core_clk(slice_clk[0]),
        .core_rst_n(slice_rst_n[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .cmd_probe_valid(cmd_probe_valid[0]),
        .cmd_probe_bypass(cmd_probe_bypass[0]),
        .cmd_probe_index(cmd_probe_index[12:0]),
        .cmd_access_valid(cmd_access_valid[0]),
        .cmd_access_index(cmd_access_index[12:0]),
        .cmd_access_slot(cmd_access_slot[1:0]),
        .cmd_sweep_valid(cmd_sweep_valid[7:0]),
        .cmd_sweep_slot(cmd_sweep_slot),
        .cmd_dec_valid(cmd_dec_valid[0]),
        .cmd_dec_slot(cmd_dec_slot[1:0]),
        .snapshot(slice_snapshot[15:0]),
        .busy(slice_busy[0]),
        .init_done(slice_init_done[0])
    );

    rve_icg u_gate1 (
        .clk(core_clk),
        .en(gate_enable[1] | gate_force),
        .test_en(scan_en),
        .gclk(slice_clk[1])
    );

    rve_slice u_slice1 (
        .core_clk(slice_clk[1]),
        .core_rst_n(slice_rst_n[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .cmd_probe_valid(cmd_probe_valid[1]),
        .cmd_probe_bypass(cmd_probe_bypass[1]),
        .cmd_probe_index(cmd_probe_index[25:13]),
        .cmd_access_valid(cmd_access_valid[1]),
        .cmd_access_index(cmd_access_index[25:13]),
        .cmd_access_slot(cmd_access_slot[3:2]),
        .cmd_sweep_valid(cmd_sweep_valid[15:8]),
        .cmd_sweep_slot(cmd_sweep_slot),
        .cmd_dec_valid(cmd_dec_valid[1]),
        .cmd_dec_slot(cmd_dec_slot[3:2]),
        .snapshot(slice_snapshot[31:16]),
        .busy(slice_busy[1]),
        .init_done(slice_init_done[1])
    );

    rve_icg u_gate2 (
        .clk(core_clk),
        .en(gate_enable[2] | gate_force),
        .test_en(scan_en),
        .gclk(slice_clk[2])
    );

    rve_slice u_slice2 (
        .core_clk(slice_clk[2]),
        .core_rst_n(slice_rst_n[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .cmd_probe_valid(cmd_probe_valid[2]),
        .cmd_probe_bypass(cmd_probe_bypass[2]),
        .cmd_probe_index(cmd_probe_index[38:26]),
        .cmd_access_valid(cmd_access_valid[2]),
        .cmd_access_index(cmd_access_index[38:26]),
        .cmd_access_slot(cmd_access_slot[5:4]),
        .cmd_sweep_valid(cmd_sweep_valid[23:16]),
        .cmd_sweep_slot(cmd_sweep_slot),
        .cmd_dec_valid(cmd_dec_valid[2]),
        .cmd_dec_slot(cmd_dec_slot[5:4]),
        .snapshot(slice_snapshot[47:32]),
        .busy(slice_busy[2]),
        .init_done(slice_init_done[2])
    );

    rve_icg u_gate3 (
        .clk(core_clk),
        .en(gate_enable[3] | gate_force),
        .test_en(scan_en),
        .gclk(slice_clk[3])
    );

    rve_slice u_slice3 (
        .core_clk(slice_clk[3]),
        .core_rst_n(slice_rst_n[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .cmd_probe_valid(cmd_probe_valid[3]),
        .cmd_probe_bypass(cmd_probe_bypass[3]),
        .cmd_probe_index(cmd_probe_index[51:39]),
        .cmd_access_valid(cmd_access_valid[3]),
        .cmd_access_index(cmd_access_index[51:39]),
        .cmd_access_slot(cmd_access_slot[7:6]),
        .cmd_sweep_valid(cmd_sweep_valid[31:24]),
        .cmd_sweep_slot(cmd_sweep_slot),
        .cmd_dec_valid(cmd_dec_valid[3]),
        .cmd_dec_slot(cmd_dec_slot[7:6]),
        .snapshot(slice_snapshot[63:48]),
        .busy(slice_busy[3]),
        .init_done(slice_init_done[3])
    );

    // The top's own chains are stitched in layout
    assign scan_out[3:0] = 4'd0;

endmodule
