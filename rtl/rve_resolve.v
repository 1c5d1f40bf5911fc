// Probe resolver
module rve_resolve #(
    parameter BANKS = 8
) (
    input wire core_clk,
    input wire rst,
    input wire scan_en,

    input wire probe_valid,
    input wire [51:0] probe_index,
    input wire [63:0] snapshot,
    input wire [1:0] current_slot,

    output wire snapshot_load,
    output reg res_valid,
    output reg res_pass,
    output reg [7:0] res_slot
);

    // Probe stages 5 to 8
    reg [3:0] stage_valid;
    reg [51:0] stage5_index;
    reg [51:0] stage6_index;
    reg [51:0] stage7_index;
    reg [51:0] stage8_index;

    // Last results: res_* is one cycle back, history k is k + 1 cycles back
    reg [51:0] res_index;
    reg [2:0] history_pass;
    reg [23:0] history_slot;
    reg [155:0] history_index;

    // Decrements missing from the snapshot, counted a cycle ahead
    reg [3:0] near_match;
    reg [47:0] older_count;

    assign snapshot_load = stage_valid[2];

    // Counter of an index: with fewer than 8 banks, bank fields that differ by BANKS name one counter
    localparam [3:0] BANK_COUNT = BANKS[3:0];

    function [12:0] counter_of;
        input [12:0] index;
        reg [3:0] bank;
        begin
            bank = {1'b0, index[12:10]};
            if (bank >= BANK_COUNT) begin
                bank = bank - BANK_COUNT;
            end
            counter_of = {bank[2:0], index[9:0]};
        end
    endfunction

    wire [51:0] probe_counter = {counter_of(probe_index[51:39]), counter_of(probe_index[38:26]),
                                 counter_of(probe_index[25:13]), counter_of(probe_index[12:0])};

    // Compare the stage 7 counters with the four older results
    wire [3:0] earlier_pass = {history_pass, res_valid & res_pass};
    wire [31:0] earlier_slot = {history_slot, res_slot};
    wire [207:0] earlier_index = {history_index, res_index};

    wire [3:0] near_next;
    wire [47:0] older_next;

    genvar p;
    genvar s;
    genvar k;
    generate
        for (p = 0; p < 4; p = p + 1) begin : part
            wire [12:0] own = stage7_index[13*p +: 13];
            assign near_next[p] = (own == stage8_index[13*p +: 13]);

            wire [3:0] hit;
            for (k = 0; k < 4; k = k + 1) begin : older
                assign hit[k] = earlier_pass[k] & (own == earlier_index[52*k + 13*p +: 13]);
            end

            for (s = 0; s < 4; s = s + 1) begin : slot
                localparam [1:0] SLOT = s;
                wire [3:0] counted;
                for (k = 0; k < 4; k = k + 1) begin : term
                    assign counted[k] = hit[k] & (earlier_slot[8*k + 2*p +: 2] == SLOT);
                end
                assign older_next[12*p + 3*s +: 3] = {2'd0, counted[0]} + {2'd0, counted[1]} + {2'd0, counted[2]} + {2'd0, counted[3]};
            end
        end
    endgenerate

    // Adjust, test live slots, pick the oldest live nonzero counter
    wire [1:0] live_oldest = current_slot - 2'd2;
    wire [1:0] live_middle = current_slot - 2'd1;
    wire [3:0] matched;
    wire [7:0] chosen;

    generate
        for (p = 0; p < 4; p = p + 1) begin : decide
            wire [3:0] nonzero;
            for (s = 0; s < 4; s = s + 1) begin : slot
                localparam [1:0] SLOT = s;
                wire [3:0] count = snapshot[16*p + 4*s +: 4];
                wire recent = near_match[p] & res_valid & res_pass & (res_slot[2*p +: 2] == SLOT);
                wire [2:0] missing = older_count[12*p + 3*s +: 3] + {2'd0, recent};
                assign nonzero[s] = (count > {1'b0, missing});
            end
            wire oldest_ok = nonzero[live_oldest];
            wire middle_ok = nonzero[live_middle];
            wire current_ok = nonzero[current_slot];
            assign matched[p] = oldest_ok | middle_ok | current_ok;
            assign chosen[2*p +: 2] = oldest_ok ? live_oldest : middle_ok ? live_middle : current_slot;
        end
    endgenerate

    // Clock gates
    wire stage5_clk;
    wire stage6_clk;
    wire stage7_clk;
    wire stage8_clk;
    wire result_clk;
    wire history_clk;
    wire history_enable = res_valid | (|history_pass);

    rve_icg u_stage5_gate (
        .clk(core_clk),
        .en(probe_valid),
        .test_en(scan_en),
        .gclk(stage5_clk)
    );

    rve_icg u_stage6_gate (
        .clk(core_clk),
        .en(stage_valid[0]),
        .test_en(scan_en),
        .gclk(stage6_clk)
    );

    rve_icg u_stage7_gate (
        .clk(core_clk),
        .en(stage_valid[1]),
        .test_en(scan_en),
        .gclk(stage7_clk)
    );

    rve_icg u_stage8_gate (
        .clk(core_clk),
        .en(stage_valid[2]),
        .test_en(scan_en),
        .gclk(stage8_clk)
    );

    rve_icg u_result_gate (
        .clk(core_clk),
        .en(stage_valid[3]),
        .test_en(scan_en),
        .gclk(result_clk)
    );

    rve_icg u_history_gate (
        .clk(core_clk),
        .en(rst | history_enable),
        .test_en(scan_en),
        .gclk(history_clk)
    );

    // Valid bits
    always @(posedge core_clk) begin
        if (rst) begin
            stage_valid <= 4'd0;
            res_valid <= 1'b0;
            res_pass <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], probe_valid};
            res_valid <= stage_valid[3];
            res_pass <= stage_valid[3] & (&matched);
        end
    end

    // Index stages
    always @(posedge stage5_clk) begin
        stage5_index <= probe_counter;
    end

    always @(posedge stage6_clk) begin
        stage6_index <= stage5_index;
    end

    always @(posedge stage7_clk) begin
        stage7_index <= stage6_index;
    end

    always @(posedge stage8_clk) begin
        stage8_index <= stage7_index;
        near_match <= near_next;
        older_count <= older_next;
    end

    // Result fields
    always @(posedge result_clk) begin
        res_slot <= chosen;
        res_index <= stage8_index;
    end

    // Shift the results of passing probes into the history
    always @(posedge history_clk) begin
        if (rst) begin
            history_pass <= 3'd0;
        end else begin
            history_pass <= {history_pass[1:0], res_valid & res_pass};
        end
    end

    always @(posedge history_clk) begin
        if (history_enable) begin
            history_slot <= {history_slot[15:0], res_slot};
            history_index <= {history_index[103:0], res_index};
        end
    end

endmodule
