// Counter partition
`ifndef RVE_BANKS
`define RVE_BANKS 8
`endif

module rve_slice #(
    parameter BANKS = `RVE_BANKS
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        cmd_probe_valid,
    input  wire        cmd_probe_bypass,
    input  wire [12:0] cmd_probe_index,

    input  wire        cmd_access_valid,
    input  wire [12:0] cmd_access_index,
    input  wire [1:0]  cmd_access_slot,

    input  wire [7:0]  cmd_sweep_valid,
    input  wire [1:0]  cmd_sweep_slot,

    input  wire        cmd_dec_valid,
    input  wire [1:0]  cmd_dec_slot,

    output reg  [15:0] snapshot,
    output reg         busy,
    output reg         init_done
);

    localparam [3:0] BANK_LIMIT = BANKS[3:0];

    integer b;

    // Chains are stitched in layout
    assign scan_out = 4'd0;

    // Register every input at the partition edge
    reg        rst;
    reg        probe_valid;
    reg        probe_bypass;
    reg [12:0] probe_index;
    reg        access_valid;
    reg [12:0] access_index;
    reg [1:0]  access_slot;
    reg [BANKS-1:0] sweep_valid;
    reg [1:0]  sweep_slot;
    reg        dec_valid;
    reg [15:0] dec_target;

    always @(posedge core_clk) begin
        rst <= ~core_rst_n;
        probe_bypass <= cmd_probe_bypass;
        probe_index <= cmd_probe_index;
        access_index <= cmd_access_index;
        access_slot <= cmd_access_slot;
        sweep_slot <= cmd_sweep_slot;
    end

    always @(posedge core_clk) begin
        if (rst) begin
            probe_valid <= 1'b0;
            access_valid <= 1'b0;
            sweep_valid <= {BANKS{1'b0}};
            dec_valid <= 1'b0;
        end else begin
            probe_valid <= cmd_probe_valid;
            access_valid <= cmd_access_valid;
            sweep_valid <= cmd_sweep_valid[BANKS-1:0];
            dec_valid <= cmd_dec_valid;
        end
    end

    // Decode the bank
    wire [2:0] probe_top = probe_index[12:10];
    wire [2:0] access_top = access_index[12:10];
    wire [2:0] probe_bank = ({1'b0, probe_top} >= BANK_LIMIT) ? probe_top - BANK_LIMIT[2:0] : probe_top;
    wire [2:0] access_bank = ({1'b0, access_top} >= BANK_LIMIT) ? access_top - BANK_LIMIT[2:0] : access_top;

    // Clear every word after reset
    reg       init_active;
    reg [7:0] init_word;

    always @(posedge core_clk) begin
        if (rst) begin
            init_active <= 1'b1;
            init_word <= 8'd0;
            init_done <= 1'b0;
        end else if (init_active) begin
            init_word <= init_word + 8'd1;
            if (init_word == 8'd255) begin
                init_active <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    wire init_write = init_active & ~rst;

    // Probe and insert stage at the SRAM edge, and the insert merge register
    reg        probe_live;
    reg        probe_held_bypass;
    reg [2:0]  probe_held_bank;
    reg [7:0]  probe_held_word;
    reg [1:0]  probe_held_group;
    reg        access_live;
    reg [2:0]  access_held_bank;
    reg [7:0]  access_held_word;
    reg [1:0]  access_held_group;
    reg [1:0]  access_held_slot;
    reg        merge_live;
    reg [2:0]  merge_bank;
    reg [7:0]  merge_word;
    reg [1:0]  merge_group;
    reg [1:0]  merge_slot;
    reg [63:0] merge_value;

    wire probe_clk;
    wire access_clk;
    wire merge_clk;

    rve_icg u_icg_probe (
        .clk     (core_clk),
        .en      (probe_valid),
        .test_en (scan_en),
        .gclk    (probe_clk)
    );

    rve_icg u_icg_access (
        .clk     (core_clk),
        .en      (access_valid),
        .test_en (scan_en),
        .gclk    (access_clk)
    );

    rve_icg u_icg_merge (
        .clk     (core_clk),
        .en      (access_live),
        .test_en (scan_en),
        .gclk    (merge_clk)
    );

    always @(posedge core_clk) begin
        if (rst) begin
            probe_live <= 1'b0;
            access_live <= 1'b0;
            merge_live <= 1'b0;
        end else begin
            probe_live <= probe_valid;
            access_live <= access_valid;
            merge_live <= access_live;
        end
    end

    always @(posedge probe_clk) begin
        probe_held_bypass <= probe_bypass;
        probe_held_bank <= probe_bank;
        probe_held_word <= probe_index[9:2];
        probe_held_group <= probe_index[1:0];
    end

    always @(posedge access_clk) begin
        access_held_bank <= access_bank;
        access_held_word <= access_index[9:2];
        access_held_group <= access_index[1:0];
        access_held_slot <= access_slot;
    end

    // Probe word pipeline, stages loaded at edges 7 to 11
    wire        stage_live  [7:11];
    wire [2:0]  stage_bank  [7:11];
    wire [7:0]  stage_word  [7:11];
    wire [1:0]  stage_group [7:11];
    wire [63:0] stage_value [7:11];

    // Decrement the word of stage 11, and increment the merged word.
    // A decrement of the word that the insert writes at the same edge is applied to the insert result instead.
    wire dec_live = dec_valid & stage_live[11];
    wire [63:0] dec_value;
    wire combined = merge_live & dec_live & (stage_bank[11] == merge_bank) & (stage_word[11] == merge_word);
    wire dec_write = dec_live & ~combined;
    wire [63:0] access_value;

    genvar g;
    genvar e;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            for (e = 0; e < 4; e = e + 1) begin : g_slot
                wire [3:0] stage_count = stage_value[11][16*g+4*e +: 4];
                wire dec_hit = dec_target[4*g+e];
                wire stage_drop = dec_hit & (stage_count != 4'd0);

                wire [3:0] merge_count = merge_value[16*g+4*e +: 4];
                wire bump = (merge_slot == e) & (merge_group == g) & (merge_count != 4'd15);
                wire [3:0] bumped = merge_count + {3'd0, bump};
                wire merge_drop = combined & dec_hit & (bumped != 4'd0);

                assign dec_value[16*g+4*e +: 4] = stage_count - {3'd0, stage_drop};
                assign access_value[16*g+4*e +: 4] = bumped - {3'd0, merge_drop};
            end
        end
    endgenerate

    // Connect the banks
    wire [64*BANKS-1:0] bank_read_value;
    wire [BANKS-1:0]    bank_sweep_write;
    wire [8*BANKS-1:0]  bank_sweep_word;
    wire [64*BANKS-1:0] bank_sweep_value;
    wire [BANKS-1:0]    bank_pending;

    genvar k;
    generate
        for (k = 0; k < BANKS; k = k + 1) begin : g_bank
            wire probe_read = probe_valid & ~probe_bypass & (probe_bank == k);

            rve_bank u_bank (
                .clk          (core_clk),
                .rst          (rst),
                .scan_en      (scan_en),
                .test_mode    (test_mode),
                .init_write   (init_write),
                .init_word    (init_word),
                .read         (probe_read | (access_valid & (access_bank == k))),
                .read_word    (probe_read ? probe_index[9:2] : access_index[9:2]),
                .sweep        (sweep_valid[k]),
                .sweep_slot   (sweep_slot),
                .access_load      (access_live & (access_held_bank == k)),
                .access_load_word (access_held_word),
                .access_write (merge_live & (merge_bank == k)),
                .access_value (access_value),
                .dec_write    (dec_write & (stage_bank[11] == k)),
                .dec_word     (stage_word[11]),
                .dec_value    (dec_value),
                .read_value   (bank_read_value[64*k +: 64]),
                .sweep_write  (bank_sweep_write[k]),
                .sweep_word   (bank_sweep_word[8*k +: 8]),
                .sweep_value  (bank_sweep_value[64*k +: 64]),
                .pending      (bank_pending[k])
            );
        end
    endgenerate

    // Select the read data of the probe's bank and of the insert's bank
    reg [63:0] read_value;
    reg [63:0] access_read_value;
    always @* begin
        read_value = 64'd0;
        access_read_value = 64'd0;
        for (b = 0; b < BANKS; b = b + 1) begin
            if (probe_held_bank == b[2:0])
                read_value = read_value | bank_read_value[64*b +: 64];
            if (access_held_bank == b[2:0])
                access_read_value = access_read_value | bank_read_value[64*b +: 64];
        end
    end

    // Sweep writes seen by every register that holds a word: the insert merge register (0) and stages 7 to 11 (1 to 5)
    wire [2:0]  watch_bank [0:5];
    wire [7:0]  watch_word [0:5];
    reg  [5:0]  watch_hit;
    reg  [63:0] watch_value [0:5];
    integer w;
    integer m;

    assign watch_bank[0] = access_held_bank;
    assign watch_word[0] = access_held_word;

    always @* begin
        for (w = 0; w < 6; w = w + 1) begin
            watch_hit[w] = 1'b0;
            watch_value[w] = 64'd0;
            for (m = 0; m < BANKS; m = m + 1) begin
                if (bank_sweep_write[m] && watch_bank[w] == m[2:0] && bank_sweep_word[8*m +: 8] == watch_word[w]) begin
                    watch_hit[w] = 1'b1;
                    watch_value[w] = watch_value[w] | bank_sweep_value[64*m +: 64];
                end
            end
        end
    end

    // Load the merge register, taking any write of the same edge
    wire merge_snoop_access = merge_live & (merge_bank == access_held_bank) & (merge_word == access_held_word);
    wire merge_snoop_dec = dec_live & (stage_bank[11] == access_held_bank) & (stage_word[11] == access_held_word);

    // Select with one-hot terms, so that the late decrement value passes a single level
    wire merge_take_watch = ~merge_snoop_access & watch_hit[0];
    wire merge_take_dec = ~merge_snoop_access & ~watch_hit[0] & merge_snoop_dec;
    wire merge_take_read = ~merge_snoop_access & ~watch_hit[0] & ~merge_snoop_dec;

    always @(posedge merge_clk) begin
        merge_bank <= access_held_bank;
        merge_word <= access_held_word;
        merge_group <= access_held_group;
        merge_slot <= access_held_slot;
        merge_value <= ({64{merge_snoop_access}} & access_value)
                     | ({64{merge_take_watch}} & watch_value[0])
                     | ({64{merge_take_dec}} & dec_value)
                     | ({64{merge_take_read}} & access_read_value);
    end

    // Take a bypassed word from the youngest stage that holds it
    reg [63:0] bypass_value;
    reg        bypass_found;
    integer s;
    always @* begin
        bypass_value = stage_value[10];
        bypass_found = 1'b0;
        for (s = 7; s <= 10; s = s + 1) begin
            if (!bypass_found && stage_live[s] && stage_bank[s] == probe_held_bank && stage_word[s] == probe_held_word) begin
                bypass_value = stage_value[s];
                bypass_found = 1'b1;
            end
        end
    end

    wire [63:0] probe_value = probe_held_bypass ? bypass_value : read_value;

    // Register the probe's group as the snapshot
    wire snapshot_clk;

    rve_icg u_icg_snapshot (
        .clk     (core_clk),
        .en      (probe_live),
        .test_en (scan_en),
        .gclk    (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot <= probe_value[16*probe_held_group +: 16];
    end

    // Shift the pipeline, taking the writes of each edge
    wire        feed_live  [7:11];
    wire [2:0]  feed_bank  [7:11];
    wire [7:0]  feed_word  [7:11];
    wire [1:0]  feed_group [7:11];
    wire [63:0] feed_value [7:11];

    assign feed_live[7] = probe_live;
    assign feed_bank[7] = probe_held_bank;
    assign feed_word[7] = probe_held_word;
    assign feed_group[7] = probe_held_group;
    assign feed_value[7] = probe_value;

    genvar t;
    generate
        for (t = 8; t <= 11; t = t + 1) begin : g_feed
            assign feed_live[t] = stage_live[t-1];
            assign feed_bank[t] = stage_bank[t-1];
            assign feed_word[t] = stage_word[t-1];
            assign feed_group[t] = stage_group[t-1];
            assign feed_value[t] = stage_value[t-1];
        end

        for (t = 7; t <= 11; t = t + 1) begin : g_stage
            reg        live;
            reg [2:0]  bank;
            reg [7:0]  word;
            reg [1:0]  group;
            reg [63:0] value;
            wire       stage_clk;

            wire snoop_access = merge_live & (merge_bank == feed_bank[t]) & (merge_word == feed_word[t]);
            wire snoop_dec = dec_live & (stage_bank[11] == feed_bank[t]) & (stage_word[11] == feed_word[t]);
            wire take_watch = ~snoop_access & watch_hit[t-6];
            wire take_dec = ~snoop_access & ~watch_hit[t-6] & snoop_dec;
            wire take_feed = ~snoop_access & ~watch_hit[t-6] & ~snoop_dec;

            assign watch_bank[t-6] = feed_bank[t];
            assign watch_word[t-6] = feed_word[t];

            rve_icg u_icg (
                .clk     (core_clk),
                .en      (feed_live[t]),
                .test_en (scan_en),
                .gclk    (stage_clk)
            );

            always @(posedge core_clk) begin
                if (rst)
                    live <= 1'b0;
                else
                    live <= feed_live[t];
            end

            always @(posedge stage_clk) begin
                bank <= feed_bank[t];
                word <= feed_word[t];
                group <= feed_group[t];
                value <= ({64{snoop_access}} & access_value)
                       | ({64{take_watch}} & watch_value[t-6])
                       | ({64{take_dec}} & dec_value)
                       | ({64{take_feed}} & feed_value[t]);
            end

            assign stage_live[t] = live;
            assign stage_bank[t] = bank;
            assign stage_word[t] = word;
            assign stage_group[t] = group;
            assign stage_value[t] = value;
        end
    endgenerate

    // Decode the counter that the coming decrement targets, from the group entering stage 11
    always @(posedge core_clk) begin
        dec_target <= {16{cmd_dec_valid}} & ((16'd1 << (4 * stage_group[10])) << cmd_dec_slot);
    end

    // Raise busy while work is held or arriving
    reg any_stage;
    always @* begin
        any_stage = 1'b0;
        for (s = 7; s <= 11; s = s + 1)
            any_stage = any_stage | stage_live[s];
    end

    always @(posedge core_clk) begin
        busy <= ~core_rst_n | rst | init_active
              | cmd_probe_valid | cmd_access_valid | (|cmd_sweep_valid[BANKS-1:0]) | cmd_dec_valid
              | probe_valid | access_valid | (|sweep_valid) | dec_valid
              | probe_live | access_live | merge_live
              | any_stage | (|bank_pending);
    end

endmodule
