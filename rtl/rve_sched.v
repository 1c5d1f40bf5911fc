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
    output reg [51:0] cmd_access_index,
    output reg [7:0] cmd_access_slot,
    output reg [31:0] cmd_sweep_valid,
    output reg [1:0] cmd_sweep_slot,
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

    // Binary count of a thermometer value
    function [2:0] count_of;
        input [6:0] level;
        begin
            count_of[2] = level[3];
            count_of[1] = (level[1] & ~level[3]) | level[5];
            count_of[0] = (level[0] & ~level[1]) | (level[2] & ~level[3]) | (level[4] & ~level[5]) | level[6];
        end
    endfunction

    // Thermometer value of a binary count
    function [6:0] level_from;
        input [2:0] count;
        integer v;
        begin
            for (v = 1; v <= 7; v = v + 1) begin
                level_from[v-1] = ({29'd0, count} >= v);
            end
        end
    endfunction

    // Pipeline state, bank one-hot per partition and stage
    reg [NB-1:0] s3_hot;
    reg [NB-1:0] s3_read;
    reg [3:0] s3_bypass;
    reg [7*NB-1:0] probe_line;
    reg [31:0] probe_words[0:2];
    reg [3*NB-1:0] access_line;
    reg [3*NB-1:0] occ_free;
    reg [3*NB-1:0] occ_taken;
    reg [NB-1:0] over_access;
    reg [NB-1:0] over_probe;
    reg [NB-1:0] walk_taken;
    reg [NB-1:0] safe_access;
    reg [NB-1:0] safe_flood;
    reg [NB-1:0] safe_flood_dropped;
    reg [7*NB-1:0] wait_count;
    reg [2*NB-1:0] read_run;
    reg [8*NB-1:0] sweep_pointer;
    reg [NB-1:0] swept;
    reg [NB-1:0] sweep_at_last;
    reg [NB-1:0] sweep_turn;
    reg [4:0] hole_line;
    reg active_last;

    wire drop = res_valid & ~res_pass;

    wire [NB-1:0] s1_hot;
    wire [NB-1:0] s2_hot;
    wire [NB-1:0] s2_read;
    wire [3:0] s2_bypass;
    wire [3*NB-1:0] occ_free_next;
    wire [3*NB-1:0] occ_taken_next;
    wire [NB-1:0] over_access_next;
    wire [NB-1:0] over_probe_next;
    wire [7*NB-1:0] wait_next;
    wire [2*NB-1:0] read_run_next;
    wire [8*NB-1:0] pointer_next;
    wire [NB-1:0] swept_next;
    wire [NB-1:0] last_read;
    wire [NB-1:0] at_last_next;
    wire [NB-1:0] bank_ok;
    wire [NB-1:0] access_ok;
    wire [NB-1:0] access_ok_after;
    wire [NB-1:0] flood_ok;
    wire [NB-1:0] flood_ok_after;
    wire [NB-1:0] flood_dropped_ok;
    wire [NB-1:0] flood_dropped_ok_after;
    wire [NB-1:0] requested;
    wire [NB-1:0] granted;
    wire [NB-1:0] sweep_granted;
    wire [NB-1:0] turn_next;
    wire [3:0] access_possible;
    wire [3:0] grant_any;
    wire [51:0] access_index;
    wire [7:0] access_slot;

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
    // The occupancy at the coming SRAM edge was registered a cycle ago for both outcomes of the
    // access claim then being decided, so the walk starts from a select of registers.
    generate
        for (p = 0; p < NB; p = p + 1) begin : walk
            wire p1 = probe_line[p];
            wire p2 = probe_line[NB + p];
            wire p3 = probe_line[2*NB + p];
            wire p4 = probe_line[3*NB + p];
            wire p5 = probe_line[4*NB + p];
            wire p6 = probe_line[5*NB + p] & ~drop;
            wire a1 = access_line[p];
            wire a2 = access_line[NB + p];

            wire [1:0] w3 = {1'b0, a2} + {1'b0, p6};
            wire [1:0] w4 = {1'b0, a1} + {1'b0, p5};
            wire [1:0] w5 = {1'b0, p4};
            wire [1:0] w5_access = {p4, ~p4};
            wire [1:0] w6_access = {p3, ~p3};

            // Forward from the occupancy at the coming SRAM edge
            wire [6:0] y2 = walk_taken[p] ? level_from(occ_taken[3*p +: 3]) : level_from(occ_free[3*p +: 3]);
            wire [6:0] y3 = occ_step(y2, ~s3_read[p], w3);
            wire [6:0] y3_after = occ_step(y2, 1'b0, w3);
            wire [6:0] y4 = occ_step(y3, 1'b0, w4);
            wire [6:0] y4_after = occ_step(y3_after, 1'b0, w4);

            // Probe hold: back from the candidate probe's slot
            // The probes of unknown bank are taken to read this bank whether or not they were
            // accepted, which is stricter than the rule by at most two slots and keeps r_open
            // and prb_valid out of the walk. The access rule's margin covers those two slots.
            wire [6:0] d6 = {4'd0, p1 & p2 & p3, (p1 & p2) | (p1 & p3) | (p2 & p3), p1 | p2 | p3};
            wire [6:0] d5 = demand_step(d6, w5, ~s1_hot[p]);
            wire [6:0] d4 = demand_step(d5, w4, ~s2_hot[p]);

            assign occ_free_next[3*p +: 3] = count_of(y3);
            assign occ_taken_next[3*p +: 3] = count_of(y3_after);
            assign over_access_next[p] = y2[ACCESS_LIMIT];
            assign over_probe_next[p] = y2[PROBE_LIMIT];
            assign bank_ok[p] = ~over_probe[p] & ~y2[PROBE_LIMIT] & ~exceeds(y3, d4, PROBE_LIMIT);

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

            wire ahead_4 = over_access[p] | y2[ACCESS_LIMIT] | exceeds(level_of(w6_access), e7, ACCESS_LIMIT);
            wire ahead_6 = over_probe[p] | y2[PROBE_LIMIT] | exceeds(level_of(w6_access), e7, PROBE_LIMIT);

            assign access_ok[p] = ~(ahead_4 | y3[ACCESS_LIMIT] | exceeds(level_of(w5_access), e6, ACCESS_LIMIT) | exceeds(y4, e5, ACCESS_LIMIT));
            assign access_ok_after[p] = ~(ahead_4 | y3_after[ACCESS_LIMIT] | exceeds(level_of(w5_access), e6, ACCESS_LIMIT) | exceeds(y4_after, e5, ACCESS_LIMIT));

            // Flood checks without the claim before's access write, and without the decrement of p5
            // That write counts only in the case where the claim before is granted. The drop of p5 is
            // known only in the grant cycle, so the check is registered both ways and drop selects.
            wire [1:0] w4_dropped = {1'b0, a1};
            wire [1:0] w5_plain = {1'b0, p4};
            wire [6:0] y4_dropped = occ_step(y3, 1'b0, w4_dropped);
            wire [6:0] y4_after_dropped = occ_step(y3_after, 1'b0, w4_dropped);
            wire [6:0] e5_plain = demand_step(e6, w5_plain, ~s1_hot[p]);

            assign flood_ok[p] = ~(ahead_6 | y3[PROBE_LIMIT] | exceeds(level_of(w5_plain), e6, PROBE_LIMIT) | exceeds(y4, e5_plain, PROBE_LIMIT));
            assign flood_ok_after[p] = ~(ahead_6 | y3_after[PROBE_LIMIT] | exceeds(level_of(w5_access), e6, PROBE_LIMIT) | exceeds(y4_after, e5, PROBE_LIMIT));
            assign flood_dropped_ok[p] = ~(ahead_6 | y3[PROBE_LIMIT] | exceeds(level_of(w5_plain), e6, PROBE_LIMIT) | exceeds(y4_dropped, e5_plain, PROBE_LIMIT));
            assign flood_dropped_ok_after[p] = ~(ahead_6 | y3_after[PROBE_LIMIT] | exceeds(level_of(w5_access), e6, PROBE_LIMIT) | exceeds(y4_after_dropped, e5, PROBE_LIMIT));
        end
    endgenerate

    // Access grants of each partition: one insert, and sweep reads in any number of banks
    generate
        for (p = 0; p < 4; p = p + 1) begin : issue
            wire [BANKS-1:0] probe_read = s3_read[BANKS*p +: BANKS];
            wire [BANKS-1:0] pending_sweep = {BANKS{sweep_active}} & ~swept[BANKS*p +: BANKS] & ~last_read[BANKS*p +: BANKS];
            wire [BANKS-1:0] overdue;
            wire [BANKS-1:0] safe;
            wire [BANKS-1:0] safe_overdue;
            wire [BANKS-1:0] reserved;
            wire [BANKS-1:0] eligible;
            wire [BANKS-1:0] flood_eligible;
            wire [BANKS-1:0] fresh_hot = bank_hot(ins_s3_index[13*p + 10 +: 3]);
            wire [BANKS-1:0] want;
            wire [BANKS-1:0] insert_bank;
            wire [BANKS-1:0] sweep_ok;

            for (b = 0; b < BANKS; b = b + 1) begin : bank
                assign overdue[b] = wait_count[7*(BANKS*p + b) + 6];
                assign safe[b] = safe_access[BANKS*p + b];
                assign safe_overdue[b] = safe_flood[BANKS*p + b] | (drop & safe_flood_dropped[BANKS*p + b]);
            end

            // An overdue bank alternates its free slots between the sweep and the inserts
            assign reserved = overdue & pending_sweep & sweep_turn[BANKS*p +: BANKS];
            assign eligible = ~probe_read & safe & ~reserved;
            assign flood_eligible = overdue & ~probe_read & safe_overdue & ~reserved;

            // Candidates on free banks, and on overdue banks, which go first
            wire [8:0] plain_ok;
            wire [8:0] flood_ok_any;
            wire [8:0] plain_first;
            wire [8:0] flood_first;
            wire [8:0] first;
            wire [BANKS-1:0] entry_hot[0:8];
            for (e = 0; e < 8; e = e + 1) begin : entry
                assign entry_hot[e] = bank_hot(win_index[52*e + 13*p + 10 +: 3]);
                assign plain_ok[e] = (|(entry_hot[e] & eligible)) & win_need[4*e + p];
                assign flood_ok_any[e] = (|(entry_hot[e] & flood_eligible)) & win_need[4*e + p];
            end
            assign entry_hot[8] = fresh_hot;
            assign plain_ok[8] = (|(fresh_hot & eligible)) & ins_s3_valid;
            assign flood_ok_any[8] = (|(fresh_hot & flood_eligible)) & ins_s3_valid;

            assign plain_first[0] = plain_ok[0];
            assign flood_first[0] = flood_ok_any[0];
            for (e = 1; e < 9; e = e + 1) begin : oldest
                assign plain_first[e] = plain_ok[e] & ~(|plain_ok[e-1:0]);
                assign flood_first[e] = flood_ok_any[e] & ~(|flood_ok_any[e-1:0]);
            end
            assign first = (|flood_ok_any) ? flood_first : plain_first;

            for (e = 0; e < 8; e = e + 1) begin : window_grant
                assign win_grant[8*p + e] = first[e];
            end
            assign fresh_grant[p] = first[8];

            // Banks wanted by window entries, for the wait counts
            wire [BANKS-1:0] entry_want[0:7];
            for (e = 0; e < 8; e = e + 1) begin : wanted
                assign entry_want[e] = entry_hot[e] & {BANKS{win_need[4*e + p]}};
            end
            assign want = entry_want[0] | entry_want[1] | entry_want[2] | entry_want[3] | entry_want[4] | entry_want[5] | entry_want[6] | entry_want[7];
            assign requested[BANKS*p +: BANKS] = want | pending_sweep;

            // Granted insert bank
            wire [BANKS-1:0] bank_from[0:8];
            for (e = 0; e < 9; e = e + 1) begin : bank_select
                assign bank_from[e] = entry_hot[e] & {BANKS{first[e]}};
            end
            assign insert_bank = bank_from[0] | bank_from[1] | bank_from[2] | bank_from[3] | bank_from[4] | bank_from[5] | bank_from[6] | bank_from[7] | bank_from[8];

            // Sweep reads on every other free and safe bank, overdue ones against the probe limit
            assign sweep_ok = pending_sweep & ~probe_read & ((overdue & safe_overdue) | (~overdue & safe));
            assign sweep_granted[BANKS*p +: BANKS] = sweep_ok & ~insert_bank;
            assign granted[BANKS*p +: BANKS] = insert_bank | (sweep_ok & ~insert_bank);
            assign turn_next[BANKS*p +: BANKS] = sweep_turn[BANKS*p +: BANKS] ^ (overdue & ~probe_read);

            assign grant_any[p] = |first;
            assign access_possible[p] = (|{win_need[28+p], win_need[24+p], win_need[20+p], win_need[16+p], win_need[12+p], win_need[8+p], win_need[4+p], win_need[p]}) | ins_s3_valid;

            // Command fields
            wire [12:0] index_from[0:7];
            wire [1:0] slot_from[0:7];
            for (e = 0; e < 8; e = e + 1) begin : field_select
                assign index_from[e] = win_index[52*e + 13*p +: 13] & {13{first[e]}};
                assign slot_from[e] = win_slot[2*e +: 2] & {2{first[e]}};
            end
            assign access_index[13*p +: 13] = index_from[0] | index_from[1] | index_from[2] | index_from[3] | index_from[4] | index_from[5] | index_from[6] | index_from[7]
                                            | (ins_s3_index[13*p +: 13] & {13{first[8]}});
            assign access_slot[2*p +: 2] = slot_from[0] | slot_from[1] | slot_from[2] | slot_from[3] | slot_from[4] | slot_from[5] | slot_from[6] | slot_from[7]
                                         | (current_slot & {2{first[8]}});
        end
    endgenerate

    // Sweep command bits, eight a partition
    wire [31:0] sweep_valid_next;
    generate
        for (p = 0; p < 4; p = p + 1) begin : sweep_bits
            if (BANKS < 8) begin : narrow
                assign sweep_valid_next[8*p +: 8] = {{(8-BANKS){1'b0}}, sweep_granted[BANKS*p +: BANKS]};
            end else begin : full
                assign sweep_valid_next[8*p +: 8] = sweep_granted[BANKS*p +: BANKS];
            end
        end
    endgenerate

    // Probe hold and flood hole
    // Only an overdue bank whose last three claims all read a probe asks for holes; one that has free slots
    // gets its grants there.
    wire flooded_any;
    wire [NB-1:0] flooded_bits;
    generate
        for (p = 0; p < NB; p = p + 1) begin : overdue_collect
            assign flooded_bits[p] = wait_count[7*p + 6] & (&read_run[2*p +: 2]);
        end
    endgenerate
    assign flooded_any = |flooded_bits;

    wire hole_request = flooded_any & ~(|hole_line);

    assign sched_r_ok = (&bank_ok) & ~hole_request;
    assign sweep_done = &swept;

    // Clock gates
    wire occupied = (|occ_free) | (|occ_taken) | (|over_access);
    wire active = prb_valid | prb_s1_valid | prb_s2_valid | (|s3_hot) | (|probe_line) | (|access_line) | occupied;
    wire claim_enable = prb_s2_valid | (|s3_hot) | (|probe_line);
    wire access_enable = (|access_possible) | sweep_active | (|access_line);
    wire occupancy_enable = occupied | (|access_line[NB +: NB]) | (|probe_line[5*NB +: NB]);
    wire wait_enable = (|requested) | (|wait_count);

    wire claim_clk;
    wire access_clk;
    wire occupancy_clk;
    wire safe_clk;
    wire wait_clk;
    wire sweep_clk;
    wire probe_cmd_clk;
    wire access_cmd_clk;
    wire sweep_cmd_clk;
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
        .en(rst | active | active_last | sweep_active | (|access_possible)),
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

    rve_icg u_sweep_cmd_gate (
        .clk(core_clk),
        .en(sweep_active),
        .test_en(scan_en),
        .gclk(sweep_cmd_clk)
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

    // Access claims
    always @(posedge access_clk) begin
        if (rst) begin
            access_line <= {(3*NB){1'b0}};
        end else begin
            access_line <= {access_line[2*NB-1:0], granted};
        end
    end

    // Copy of the newest claims that only selects the occupancy, to keep its load light
    always @(posedge access_clk) begin
        if (rst) begin
            walk_taken <= {NB{1'b0}};
        end else begin
            walk_taken <= granted;
        end
    end

    // Occupancy one SRAM edge past the coming one, with and without an access in this claim
    always @(posedge occupancy_clk) begin
        if (rst) begin
            occ_free <= {(3*NB){1'b0}};
            occ_taken <= {(3*NB){1'b0}};
            over_access <= {NB{1'b0}};
            over_probe <= {NB{1'b0}};
        end else begin
            occ_free <= occ_free_next;
            occ_taken <= occ_taken_next;
            over_access <= over_access_next;
            over_probe <= over_probe_next;
        end
    end

    // Access checks for the next claim, chosen by whether this claim takes the bank
    always @(posedge safe_clk) begin
        if (rst) begin
            safe_access <= {NB{1'b1}};
            safe_flood <= {NB{1'b1}};
            safe_flood_dropped <= {NB{1'b1}};
        end else begin
            safe_access <= (granted & access_ok_after) | (~granted & access_ok);
            safe_flood <= (granted & flood_ok_after) | (~granted & flood_ok);
            safe_flood_dropped <= (granted & flood_dropped_ok_after) | (~granted & flood_dropped_ok);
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

    // Count the cycles in which a bank keeps its waiting access without an ordinary grant
    // A grant against PROBE_LIMIT alone leaves an overdue bank overdue, so that a backlog on a flooded
    // bank keeps getting holes until an ordinary grant or an empty bank ends it.
    generate
        for (p = 0; p < NB; p = p + 1) begin : waiting
            wire [6:0] count = wait_count[7*p +: 7];
            wire restart = ~requested[p] | (granted[p] & safe_access[p]);
            // Saturate by adding nothing at the limit, so that no hold term joins the reset in a gate enable
            assign wait_next[7*p +: 7] = restart ? 7'd0 : count + {6'd0, count != WAIT_LIMIT};

            // Claims in a row with a probe read, saturating at 3
            wire [1:0] run = read_run[2*p +: 2];
            assign read_run_next[2*p +: 2] = s3_read[p] ? run + {1'b0, run != 2'd3} : 2'd0;
        end
    endgenerate

    always @(posedge wait_clk) begin
        if (rst) begin
            wait_count <= {(7*NB){1'b0}};
            read_run <= {(2*NB){1'b0}};
            sweep_turn <= {NB{1'b0}};
        end else begin
            wait_count <= wait_next;
            read_run <= read_run_next;
            sweep_turn <= turn_next;
        end
    end

    // Count the sweep reads of each bank from the registered grants; 256 grants bring the pointer back to 0
    // Counting a cycle late keeps the grant logic off the counters' clock-gate enables.
    // The last read of a bank is held back from a second grant while it is counted.
    generate
        for (p = 0; p < NB; p = p + 1) begin : sweeping
            wire [7:0] pointer = sweep_pointer[8*p +: 8];
            wire counted = cmd_sweep_valid[8*(p / BANKS) + (p % BANKS)];
            assign last_read[p] = counted & sweep_at_last[p];
            assign pointer_next[8*p +: 8] = counted ? pointer + 8'd1 : pointer;
            assign at_last_next[p] = (pointer_next[8*p +: 8] == 8'd255);
            assign swept_next[p] = swept[p] | last_read[p];
        end
    endgenerate

    always @(posedge sweep_clk) begin
        if (rst) begin
            sweep_pointer <= {(8*NB){1'b0}};
            sweep_at_last <= {NB{1'b0}};
            swept <= {NB{1'b1}};
        end else if (sweep_start) begin
            swept <= {NB{1'b0}};
        end else begin
            sweep_pointer <= pointer_next;
            sweep_at_last <= at_last_next;
            swept <= swept_next;
        end
    end

    // Partition commands
    always @(posedge core_clk) begin
        if (rst) begin
            cmd_probe_valid <= 4'd0;
            cmd_access_valid <= 4'd0;
            cmd_sweep_valid <= 32'd0;
            cmd_dec_valid <= 4'd0;
        end else begin
            cmd_probe_valid <= {4{prb_s3_valid}};
            cmd_access_valid <= grant_any;
            cmd_sweep_valid <= sweep_valid_next;
            cmd_dec_valid <= {4{res_valid & res_pass}};
        end
    end

    always @(posedge probe_cmd_clk) begin
        cmd_probe_bypass <= s3_bypass;
        cmd_probe_index <= prb_s3_index;
    end

    always @(posedge access_cmd_clk) begin
        cmd_access_index <= access_index;
        cmd_access_slot <= access_slot;
    end

    always @(posedge sweep_cmd_clk) begin
        cmd_sweep_slot <= retired_slot;
    end

    always @(posedge dec_cmd_clk) begin
        cmd_dec_slot <= res_slot;
    end

endmodule
