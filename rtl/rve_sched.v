// Bank slot scheduler
module rve_sched #(
    parameter BANKS = 8
) (
    input wire core_clk,
    input wire rst,
    input wire scan_en,

    input wire prb_valid,
    input wire r_open,
    input wire prb_s1_valid,
    input wire [11:0] prb_s1_bank,
    input wire prb_s2_valid,
    input wire [43:0] prb_s2_place,
    input wire prb_s3_valid,
    input wire [51:0] prb_s3_index,

    input wire ins_s3_valid,
    input wire [51:0] ins_s3_index,

    input wire [31:0] win_need,
    input wire [415:0] win_index,
    input wire [15:0] win_slot,
    output wire [31:0] win_grant,
    output wire [3:0] fresh_grant,

    input wire [1:0] current_slot,
    input wire [1:0] retired_slot,
    input wire sweep_start,
    input wire sweep_active,
    output wire sweep_done,

    input wire res_valid,
    input wire res_pass,
    input wire [7:0] res_slot,

    output wire sched_r_ok,

    output reg [3:0] cmd_probe_valid,
    output reg [3:0] cmd_probe_bypass,
    output reg [51:0] cmd_probe_index,
    output reg [3:0] cmd_access_valid,
    output reg [3:0] cmd_access_sweep,
    output reg [51:0] cmd_access_index,
    output reg [7:0] cmd_access_slot,
    output reg [3:0] cmd_dec_valid,
    output reg [7:0] cmd_dec_slot
);

    localparam NB = 4 * BANKS;
    localparam [3:0] BANK_COUNT = BANKS[3:0];
    localparam PROBE_LIMIT = 6;
    localparam ACCESS_LIMIT = 4;
    localparam WAIT_LIMIT = 64;

    // One-hot bank of an index, the bank field taken modulo BANKS
    function [BANKS-1:0] bank_hot;
        input [2:0] field;
        reg [3:0] bank;
        begin
            bank = {1'b0, field};
            if (bank >= BANK_COUNT) begin
                bank = bank - BANK_COUNT;
            end
            bank_hot = {{(BANKS-1){1'b0}}, 1'b1} << bank;
        end
    endfunction

    // Thermometer codes: bit v is set when the value is at least v, saturating at 7.

    // Occupancy after one SRAM edge: max(occupancy - free, 0) + writes
    function [6:0] occ_step;
        input [6:0] occupancy;
        input free;
        input [1:0] writes;
        reg [8:0] level;
        reg [9:0] drained;
        integer v;
        begin
            level = {occupancy[6], occupancy, 1'b1};
            drained[2:0] = 3'b111;
            for (v = 1; v <= 7; v = v + 1) begin
                drained[v+2] = free ? level[v+1] : level[v];
            end
            for (v = 1; v <= 7; v = v + 1) begin
                case (writes)
                    2'd0: occ_step[v-1] = drained[v+2];
                    2'd1: occ_step[v-1] = drained[v+1];
                    default: occ_step[v-1] = drained[v];
                endcase
            end
        end
    endfunction

    // Demand one SRAM edge earlier: max(demand + writes - free, 0)
    function [6:0] demand_step;
        input [6:0] demand;
        input [1:0] writes;
        input free;
        reg [9:0] level;
        integer v;
        begin
            level = {demand[6], demand, 2'b11};
            for (v = 1; v <= 7; v = v + 1) begin
                case ({writes, free})
                    3'b001: demand_step[v-1] = level[v+2];
                    3'b000, 3'b011: demand_step[v-1] = level[v+1];
                    3'b010, 3'b101: demand_step[v-1] = level[v];
                    default: demand_step[v-1] = level[v-1];
                endcase
            end
        end
    endfunction

    // Sum of two thermometer values above the limit
    function exceeds;
        input [6:0] first;
        input [6:0] second;
        input integer limit;
        reg [8:0] a;
        reg [8:0] b;
        integer i;
        begin
            a = {first[6], first, 1'b1};
            b = {second[6], second, 1'b1};
            exceeds = 1'b0;
            for (i = 0; i <= 8; i = i + 1) begin
                if (i <= limit + 1) begin
                    exceeds = exceeds | (a[i] & b[limit + 1 - i]);
                end
            end
        end
    endfunction

    function [6:0] level_of;
        input [1:0] writes;
        begin
            level_of = {5'd0, writes == 2'd2, writes != 2'd0};
        end
    endfunction

    // Pipeline state, bank one-hot per partition and stage
    reg [NB-1:0] s3_hot;
    reg [NB-1:0] s3_read;
    reg [3:0] s3_bypass;
    reg [7*NB-1:0] probe_line;
    reg [31:0] probe_words[0:2];
    reg [3*NB-1:0] access_line;
    reg [NB-1:0] read_line;
    reg [7*NB-1:0] occupancy;
    reg [NB-1:0] safe_access;
    reg [NB-1:0] safe_access_after;
    reg [NB-1:0] safe_flood;
    reg [NB-1:0] safe_flood_after;
    reg [7*NB-1:0] wait_count;
    reg [8*NB-1:0] sweep_pointer;
    reg [NB-1:0] swept;
    reg [4:0] hole_line;
    reg [1:0] sweep_phase;
    reg active_last;

    wire drop = res_valid & ~res_pass;
    wire sweep_turn = (sweep_phase == 2'd0);

    wire [NB-1:0] s1_hot;
    wire [NB-1:0] s2_hot;
    wire [NB-1:0] s2_read;
    wire [3:0] s2_bypass;
    wire [7*NB-1:0] occupancy_next;
    wire [7*NB-1:0] wait_next;
    wire [8*NB-1:0] pointer_next;
    wire [NB-1:0] swept_next;
    wire [NB-1:0] bank_ok;
    wire [NB-1:0] access_ok;
    wire [NB-1:0] access_ok_after;
    wire [NB-1:0] flood_ok;
    wire [NB-1:0] flood_ok_after;
    wire [NB-1:0] requested;
    wire [NB-1:0] granted;
    wire [NB-1:0] sweep_granted;
    wire [3:0] access_possible;
    wire [3:0] grant_any;
    wire [51:0] access_index;
    wire [7:0] access_slot;
    wire [3:0] access_sweep;

    // Known probe banks and the bypass of the probe two stages ahead
    genvar p;
    genvar b;
    genvar e;
    generate
        for (p = 0; p < 4; p = p + 1) begin : part
            wire [12:2] s2_index = prb_s2_place[11*p +: 11];
            wire [7:0] s3_word = prb_s3_index[13*p + 2 +: 8];
            wire [BANKS-1:0] hot1 = bank_hot(prb_s1_bank[3*p +: 3]) & {BANKS{prb_s1_valid}};
            wire [BANKS-1:0] hot2 = bank_hot(s2_index[12:10]) & {BANKS{prb_s2_valid}};

            assign s1_hot[BANKS*p +: BANKS] = hot1;
            assign s2_hot[BANKS*p +: BANKS] = hot2;

            // Compare with the probes claimed one to four cycles before it
            wire same_s3 = (|(hot2 & s3_hot[BANKS*p +: BANKS])) & (s2_index[9:2] == s3_word);
            wire same_1 = (|(hot2 & probe_line[BANKS*p +: BANKS])) & (s2_index[9:2] == probe_words[0][8*p +: 8]);
            wire same_2 = (|(hot2 & probe_line[NB + BANKS*p +: BANKS])) & (s2_index[9:2] == probe_words[1][8*p +: 8]);
            wire same_3 = (|(hot2 & probe_line[2*NB + BANKS*p +: BANKS])) & (s2_index[9:2] == probe_words[2][8*p +: 8]);

            assign s2_bypass[p] = same_s3 | same_1 | same_2 | same_3;
            assign s2_read[BANKS*p +: BANKS] = hot2 & {BANKS{~s2_bypass[p]}};
        end
    endgenerate

    // Occupancy walk of every bank
    generate
        for (p = 0; p < NB; p = p + 1) begin : walk
            wire p1 = probe_line[p];
            wire p2 = probe_line[NB + p];
            wire p3 = probe_line[2*NB + p];
            wire p4 = probe_line[3*NB + p];
            wire p5 = probe_line[4*NB + p];
            wire p6 = probe_line[5*NB + p] & ~drop;
            wire p7 = probe_line[6*NB + p];
            wire a1 = access_line[p];
            wire a2 = access_line[NB + p];
            wire a3 = access_line[2*NB + p];
            wire [6:0] start = occupancy[7*p +: 7];

            wire [1:0] w2 = {1'b0, a3} + {1'b0, p7};
            wire [1:0] w3 = {1'b0, a2} + {1'b0, p6};
            wire [1:0] w4 = {1'b0, a1} + {1'b0, p5};
            wire [1:0] w5 = {1'b0, p4};
            wire [1:0] w5_access = {p4, ~p4};
            wire [1:0] w6_access = {p3, ~p3};

            // Forward from the occupancy at the coming SRAM edge
            wire [6:0] y2 = occ_step(start, ~read_line[p], w2);
            wire [6:0] y3 = occ_step(y2, ~s3_read[p], w3);
            wire [6:0] y3_after = occ_step(y2, 1'b0, w3);
            wire [6:0] y4 = occ_step(y3, 1'b0, w4);
            wire [6:0] y4_after = occ_step(y3_after, 1'b0, w4);

            // Probe hold: back from the candidate probe's slot
            wire [6:0] d8 = {6'd0, p1};
            wire [6:0] d7 = demand_step(d8, {1'b0, p2}, ~r_open);
            wire [6:0] d6 = demand_step(d7, {1'b0, p3}, ~prb_valid);
            wire [6:0] d5 = demand_step(d6, w5, ~s1_hot[p]);
            wire [6:0] d4 = demand_step(d5, w4, ~s2_hot[p]);

            assign occupancy_next[7*p +: 7] = y2;
            assign bank_ok[p] = ~start[PROBE_LIMIT] & ~y2[PROBE_LIMIT] & ~exceeds(y3, d4, PROBE_LIMIT);

            // Access of the next claim: back from the slot of its candidate probe
            // This check runs one cycle before the claim to keep it off the grant path.
            // It counts a probe at every edge it cannot see yet and every unresolved
            // probe as passing, and gives one result for each case of an access in
            // the claim before.
            wire [6:0] e9 = {6'd0, s3_hot[p]};
            wire [6:0] e8 = demand_step(e9, {1'b0, p1}, 1'b0);
            wire [6:0] e7 = demand_step(e8, {1'b0, p2}, ~r_open);
            wire [6:0] e6 = demand_step(e7, w6_access, ~prb_valid);
            wire [6:0] e5 = demand_step(e6, w5_access, ~s1_hot[p]);
            wire [6:0] e5_after = demand_step(e6, {1'b0, 1'b1} + {1'b0, p4}, ~s1_hot[p]);

            wire ahead_4 = start[ACCESS_LIMIT] | y2[ACCESS_LIMIT] | exceeds(level_of(w6_access), e7, ACCESS_LIMIT);
            wire ahead_6 = start[PROBE_LIMIT] | y2[PROBE_LIMIT] | exceeds(level_of(w6_access), e7, PROBE_LIMIT);

            assign access_ok[p] = ~(ahead_4 | y3[ACCESS_LIMIT] | exceeds(level_of(w5_access), e6, ACCESS_LIMIT) | exceeds(y4, e5, ACCESS_LIMIT));
            assign flood_ok[p] = ~(ahead_6 | y3[PROBE_LIMIT] | exceeds(level_of(w5_access), e6, PROBE_LIMIT) | exceeds(y4, e5, PROBE_LIMIT));
            assign access_ok_after[p] = ~(ahead_4 | y3_after[ACCESS_LIMIT] | exceeds(level_of({1'b0, 1'b1} + {1'b0, p4}), e6, ACCESS_LIMIT) | exceeds(y4_after, e5_after, ACCESS_LIMIT));
            assign flood_ok_after[p] = ~(ahead_6 | y3_after[PROBE_LIMIT] | exceeds(level_of({1'b0, 1'b1} + {1'b0, p4}), e6, PROBE_LIMIT) | exceeds(y4_after, e5_after, PROBE_LIMIT));
        end
    endgenerate

    // Access grant of each partition
    generate
        for (p = 0; p < 4; p = p + 1) begin : issue
            wire [BANKS-1:0] probe_read = s3_read[BANKS*p +: BANKS];
            wire [BANKS-1:0] previous = access_line[BANKS*p +: BANKS];
            wire [BANKS-1:0] pending_sweep = {BANKS{sweep_active}} & ~swept[BANKS*p +: BANKS];
            wire [BANKS-1:0] overdue;
            wire [BANKS-1:0] eligible;
            wire [BANKS-1:0] flood_eligible;
            wire [BANKS-1:0] choice;
            wire [BANKS-1:0] fresh_hot = bank_hot(ins_s3_index[13*p + 10 +: 3]);
            wire [BANKS-1:0] want;
            wire [7:0] window_ok;
            wire [7:0] window_first;
            wire [BANKS-1:0] window_bank;
            wire [BANKS-1:0] sweep_ok;
            wire [BANKS-1:0] sweep_first;
            wire [12:0] window_index;
            wire [1:0] window_slot;
            wire [12:0] sweep_index;

            for (b = 0; b < BANKS; b = b + 1) begin : bank
                assign overdue[b] = wait_count[7*(BANKS*p + b) + 6];
                assign eligible[b] = ~probe_read[b] & (previous[b] ? safe_access_after[BANKS*p + b] : safe_access[BANKS*p + b]);
                assign flood_eligible[b] = overdue[b] & ~probe_read[b] & (previous[b] ? safe_flood_after[BANKS*p + b] : safe_flood[BANKS*p + b]);
            end

            // An overdue bank that is free takes the partition's access ahead of the others
            assign choice = (|flood_eligible) ? flood_eligible : eligible;

            // Give the sweep one cycle in four ahead of the inserts
            // A partition takes one access a cycle, so at full insert load the sweep
            // would otherwise never finish and the epochs would stop.
            wire sweep_lead = sweep_turn & (|(pending_sweep & choice));

            // Oldest window entry on an eligible bank
            wire [BANKS-1:0] entry_hot[0:7];
            wire [BANKS-1:0] entry_want[0:7];
            for (e = 0; e < 8; e = e + 1) begin : entry
                assign entry_hot[e] = bank_hot(win_index[52*e + 13*p + 10 +: 3]);
                assign entry_want[e] = entry_hot[e] & {BANKS{win_need[4*e + p]}};
                assign window_ok[e] = |(entry_hot[e] & choice) & win_need[4*e + p] & ~sweep_lead;
                if (e == 0) begin : oldest
                    assign window_first[e] = window_ok[e];
                end else begin : younger
                    assign window_first[e] = window_ok[e] & ~(|window_ok[e-1:0]);
                end
                assign win_grant[8*p + e] = window_first[e];
            end

            assign want = entry_want[0] | entry_want[1] | entry_want[2] | entry_want[3] | entry_want[4] | entry_want[5] | entry_want[6] | entry_want[7];
            assign requested[BANKS*p +: BANKS] = want | pending_sweep;

            // Fresh insert, then the sweep
            wire window_any = |window_ok;
            wire fresh_ok = ins_s3_valid & (|(fresh_hot & choice)) & ~window_any & ~sweep_lead;

            assign sweep_ok = pending_sweep & choice & {BANKS{~window_any & ~fresh_ok}};
            for (b = 0; b < BANKS; b = b + 1) begin : sweep_pick
                if (b == 0) begin : lowest
                    assign sweep_first[b] = sweep_ok[b];
                end else begin : higher
                    assign sweep_first[b] = sweep_ok[b] & ~(|sweep_ok[b-1:0]);
                end
            end

            assign fresh_grant[p] = fresh_ok;
            assign sweep_granted[BANKS*p +: BANKS] = sweep_first;
            assign grant_any[p] = window_any | fresh_ok | (|sweep_ok);
            assign access_possible[p] = (|{win_need[28+p], win_need[24+p], win_need[20+p], win_need[16+p], win_need[12+p], win_need[8+p], win_need[4+p], win_need[p]}) | ins_s3_valid | (|pending_sweep);

            // Granted bank
            wire [BANKS-1:0] bank_from[0:7];
            for (e = 0; e < 8; e = e + 1) begin : bank_select
                assign bank_from[e] = entry_hot[e] & {BANKS{window_first[e]}};
            end
            assign window_bank = bank_from[0] | bank_from[1] | bank_from[2] | bank_from[3] | bank_from[4] | bank_from[5] | bank_from[6] | bank_from[7];
            assign granted[BANKS*p +: BANKS] = window_bank | (fresh_hot & {BANKS{fresh_ok}}) | sweep_first;

            // Command fields
            wire [12:0] index_from[0:7];
            wire [1:0] slot_from[0:7];
            for (e = 0; e < 8; e = e + 1) begin : field_select
                assign index_from[e] = win_index[52*e + 13*p +: 13] & {13{window_first[e]}};
                assign slot_from[e] = win_slot[2*e +: 2] & {2{window_first[e]}};
            end
            assign window_index = index_from[0] | index_from[1] | index_from[2] | index_from[3] | index_from[4] | index_from[5] | index_from[6] | index_from[7];
            assign window_slot = slot_from[0] | slot_from[1] | slot_from[2] | slot_from[3] | slot_from[4] | slot_from[5] | slot_from[6] | slot_from[7];

            wire [7:0] word_from[0:BANKS-1];
            wire [2:0] number_from[0:BANKS-1];
            wire [7:0] sweep_word;
            wire [2:0] sweep_bank;
            for (b = 0; b < BANKS; b = b + 1) begin : word_select
                localparam [2:0] NUMBER = b;
                assign word_from[b] = sweep_pointer[8*(BANKS*p + b) +: 8] & {8{sweep_first[b]}};
                assign number_from[b] = NUMBER & {3{sweep_first[b]}};
            end
            reg [7:0] word_any;
            reg [2:0] number_any;
            integer k;
            always @(*) begin
                word_any = 8'd0;
                number_any = 3'd0;
                for (k = 0; k < BANKS; k = k + 1) begin
                    word_any = word_any | word_from[k];
                    number_any = number_any | number_from[k];
                end
            end
            assign sweep_word = word_any;
            assign sweep_bank = number_any;
            assign sweep_index = {sweep_bank, sweep_word, 2'b00};

            assign access_index[13*p +: 13] = window_index | (ins_s3_index[13*p +: 13] & {13{fresh_ok}}) | sweep_index;
            assign access_slot[2*p +: 2] = window_slot | (current_slot & {2{fresh_ok}}) | (retired_slot & {2{|sweep_ok}});
            assign access_sweep[p] = |sweep_ok;
        end
    endgenerate

    // Probe hold and flood hole
    wire overdue_any;
    wire [NB-1:0] overdue_bits;
    generate
        for (p = 0; p < NB; p = p + 1) begin : overdue_collect
            assign overdue_bits[p] = wait_count[7*p + 6];
        end
    endgenerate
    assign overdue_any = |overdue_bits;

    wire hole_request = overdue_any & ~(|hole_line);

    assign sched_r_ok = (&bank_ok) & ~hole_request;
    assign sweep_done = &swept;

    // Clock gates
    wire active = prb_valid | prb_s1_valid | prb_s2_valid | (|s3_hot) | (|probe_line) | (|access_line) | (|occupancy);
    wire claim_enable = prb_s2_valid | (|s3_hot) | (|probe_line);
    wire access_enable = (|access_possible) | (|s3_read) | (|access_line) | (|read_line);
    wire occupancy_enable = (|occupancy) | (|access_line[2*NB +: NB]) | (|probe_line[6*NB +: NB]);
    wire wait_enable = (|s3_read) | (|wait_count);

    wire claim_clk;
    wire access_clk;
    wire occupancy_clk;
    wire safe_clk;
    wire wait_clk;
    wire sweep_clk;
    wire probe_cmd_clk;
    wire access_cmd_clk;
    wire dec_cmd_clk;

    rve_icg u_claim_gate (
        .clk(core_clk),
        .en(rst | claim_enable),
        .test_en(scan_en),
        .gclk(claim_clk)
    );

    rve_icg u_access_gate (
        .clk(core_clk),
        .en(rst | access_enable),
        .test_en(scan_en),
        .gclk(access_clk)
    );

    rve_icg u_occupancy_gate (
        .clk(core_clk),
        .en(rst | occupancy_enable),
        .test_en(scan_en),
        .gclk(occupancy_clk)
    );

    rve_icg u_safe_gate (
        .clk(core_clk),
        .en(rst | active | active_last),
        .test_en(scan_en),
        .gclk(safe_clk)
    );

    rve_icg u_wait_gate (
        .clk(core_clk),
        .en(rst | wait_enable),
        .test_en(scan_en),
        .gclk(wait_clk)
    );

    rve_icg u_sweep_gate (
        .clk(core_clk),
        .en(rst | sweep_start | sweep_active),
        .test_en(scan_en),
        .gclk(sweep_clk)
    );

    rve_icg u_probe_cmd_gate (
        .clk(core_clk),
        .en(prb_s3_valid),
        .test_en(scan_en),
        .gclk(probe_cmd_clk)
    );

    rve_icg u_access_cmd_gate (
        .clk(core_clk),
        .en(|access_possible),
        .test_en(scan_en),
        .gclk(access_cmd_clk)
    );

    rve_icg u_dec_cmd_gate (
        .clk(core_clk),
        .en(res_valid),
        .test_en(scan_en),
        .gclk(dec_cmd_clk)
    );

    // Probe claims: stage 3 bank, then seven claimed stages
    // A probe whose result is a drop is taken out as it leaves stage 6, so
    // its decrement is no longer counted.
    always @(posedge claim_clk) begin
        if (rst) begin
            s3_hot <= {NB{1'b0}};
            s3_read <= {NB{1'b0}};
            s3_bypass <= 4'd0;
            probe_line <= {(7*NB){1'b0}};
        end else begin
            s3_hot <= s2_hot;
            s3_read <= s2_read;
            s3_bypass <= s2_bypass & {4{prb_s2_valid}};
            probe_line[NB-1:0] <= s3_hot;
            probe_line[6*NB-1:NB] <= probe_line[5*NB-1:0];
            probe_line[7*NB-1:6*NB] <= probe_line[6*NB-1:5*NB] & {NB{~drop}};
        end
    end

    always @(posedge claim_clk) begin
        probe_words[0] <= {prb_s3_index[48:41], prb_s3_index[35:28], prb_s3_index[22:15], prb_s3_index[9:2]};
        probe_words[1] <= probe_words[0];
        probe_words[2] <= probe_words[1];
    end

    // Access claims and used slots
    always @(posedge access_clk) begin
        if (rst) begin
            access_line <= {(3*NB){1'b0}};
            read_line <= {NB{1'b0}};
        end else begin
            access_line <= {access_line[2*NB-1:0], granted};
            read_line <= s3_read | granted;
        end
    end

    // Occupancy at the coming SRAM edge
    always @(posedge occupancy_clk) begin
        if (rst) begin
            occupancy <= {(7*NB){1'b0}};
        end else begin
            occupancy <= occupancy_next;
        end
    end

    // Access checks for the next claim
    always @(posedge safe_clk) begin
        if (rst) begin
            safe_access <= {NB{1'b1}};
            safe_access_after <= {NB{1'b1}};
            safe_flood <= {NB{1'b1}};
            safe_flood_after <= {NB{1'b1}};
        end else begin
            safe_access <= access_ok;
            safe_access_after <= access_ok_after;
            safe_flood <= flood_ok;
            safe_flood_after <= flood_ok_after;
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            active_last <= 1'b0;
            hole_line <= 5'd0;
        end else begin
            active_last <= active;
            hole_line <= {hole_line[3:0], hole_request};
        end
    end

    // Count the cycles in which a probe read keeps a bank from its waiting access
    generate
        for (p = 0; p < NB; p = p + 1) begin : waiting
            wire [6:0] count = wait_count[7*p +: 7];
            wire blocked = requested[p] & s3_read[p];
            assign wait_next[7*p +: 7] = ~blocked ? 7'd0 : (count == WAIT_LIMIT) ? count : count + 7'd1;
        end
    endgenerate

    always @(posedge wait_clk) begin
        if (rst) begin
            wait_count <= {(7*NB){1'b0}};
        end else begin
            wait_count <= wait_next;
        end
    end

    // Step the sweep pointer of each granted bank
    generate
        for (p = 0; p < NB; p = p + 1) begin : sweeping
            wire [7:0] pointer = sweep_pointer[8*p +: 8];
            assign pointer_next[8*p +: 8] = sweep_granted[p] ? pointer + 8'd1 : pointer;
            assign swept_next[p] = sweep_granted[p] ? (pointer == 8'd255) : swept[p];
        end
    endgenerate

    always @(posedge sweep_clk) begin
        if (rst) begin
            sweep_pointer <= {(8*NB){1'b0}};
            swept <= {NB{1'b1}};
        end else if (sweep_start) begin
            sweep_pointer <= {(8*NB){1'b0}};
            swept <= {NB{1'b0}};
        end else begin
            sweep_pointer <= pointer_next;
            swept <= swept_next;
        end
    end

    always @(posedge sweep_clk) begin
        if (rst) begin
            sweep_phase <= 2'd0;
        end else if (sweep_active) begin
            sweep_phase <= sweep_phase + 2'd1;
        end
    end

    // Partition commands
    always @(posedge core_clk) begin
        if (rst) begin
            cmd_probe_valid <= 4'd0;
            cmd_access_valid <= 4'd0;
            cmd_dec_valid <= 4'd0;
        end else begin
            cmd_probe_valid <= {4{prb_s3_valid}};
            cmd_access_valid <= grant_any;
            cmd_dec_valid <= {4{res_valid & res_pass}};
        end
    end

    always @(posedge probe_cmd_clk) begin
        if (prb_s3_valid) begin
            cmd_probe_bypass <= s3_bypass;
            cmd_probe_index <= prb_s3_index;
        end
    end

    always @(posedge access_cmd_clk) begin
        if (|access_possible) begin
            cmd_access_sweep <= access_sweep;
            cmd_access_index <= access_index;
            cmd_access_slot <= access_slot;
        end
    end

    always @(posedge dec_cmd_clk) begin
        if (res_valid) begin
            cmd_dec_slot <= res_slot;
        end
    end

endmodule
