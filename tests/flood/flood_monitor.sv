// Flood grant terms of the scheduler

module flood_monitor #(
    parameter BANKS = 8
) (
    input wire clk,
    input wire rst
);

    localparam NB = 4 * BANKS;

    function automatic int count(input [6:0] level);
        int total;
        total = 0;
        for (int v = 0; v < 7; v++)
            total += level[v];
        return total;
    endfunction

    longint edge_number = 0;

    always @(posedge clk)
        edge_number <= edge_number + 1;

    // Print each overdue bank's walk in the cycle that registers the check of the hole's slot,
    // and its grant in the cycle that claims that slot
    genvar k;
    generate
        for (k = 0; k < NB; k = k + 1) begin : g_bank
            always @(negedge clk) begin
                if (!rst && rve_sched.hole_line[3] && rve_sched.wait_count[7*k + 6]) begin
                    $display("flood check [%0d] partition %0d bank %0d: y2 %0d y3 %0d y4 %0d y4_after %0d e9 %0d e8 %0d e7 %0d e6 %0d e5 %0d",
                             edge_number, k / BANKS, k % BANKS,
                             count(rve_sched.walk[k].y2), count(rve_sched.walk[k].y3), count(rve_sched.walk[k].y4),
                             count(rve_sched.walk[k].y4_after), count(rve_sched.walk[k].e9), count(rve_sched.walk[k].e8),
                             count(rve_sched.walk[k].e7), count(rve_sched.walk[k].e6), count(rve_sched.walk[k].e5));
                    $display("flood check [%0d] partition %0d bank %0d: p1..p6 %b%b%b%b%b%b a1 %b a2 %b w5_access %0d w6_access %0d s3_read %b s1_hot %b prb_valid %b r_open %b drop %b over_probe %b flood_ok %b flood_ok_after %b",
                             edge_number, k / BANKS, k % BANKS,
                             rve_sched.walk[k].p1, rve_sched.walk[k].p2, rve_sched.walk[k].p3,
                             rve_sched.walk[k].p4, rve_sched.walk[k].p5, rve_sched.walk[k].p6,
                             rve_sched.walk[k].a1, rve_sched.walk[k].a2, rve_sched.walk[k].w5_access, rve_sched.walk[k].w6_access,
                             rve_sched.s3_read[k], rve_sched.s1_hot[k], rve_sched.prb_valid, rve_sched.r_open, rve_sched.drop,
                             rve_sched.over_probe[k], rve_sched.flood_ok[k], rve_sched.flood_ok_after[k]);
                end
                if (!rst && rve_sched.hole_line[4] && rve_sched.wait_count[7*k + 6])
                    $display("flood grant [%0d] partition %0d bank %0d: slot free %b drop %b safe_flood %b granted %b",
                             edge_number, k / BANKS, k % BANKS, ~rve_sched.s3_read[k], rve_sched.drop,
                             rve_sched.safe_flood[k], rve_sched.granted[k]);
            end
        end
    endgenerate

endmodule

bind rve_sched flood_monitor #(.BANKS(BANKS)) u_flood_monitor (
    .clk(core_clk),
    .rst(rst)
);
