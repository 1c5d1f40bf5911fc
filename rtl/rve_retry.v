// Insert retry queue and issue window
module rve_retry (
    input wire core_clk,
    input wire rst,
    input wire scan_en,
    input wire test_mode,

    input wire ins_s3_valid,
    input wire [51:0] ins_s3_index,
    input wire [3:0] fresh_grant,
    input wire [1:0] current_slot,
    input wire [1:0] retired_slot,

    input wire [31:0] win_grant,
    output wire [31:0] win_need,
    output wire [415:0] win_index,
    output wire [15:0] win_slot,

    output wire retry_q_ok,
    output wire [9:0] entries
);

    localparam [9:0] OK_LIMIT = 10'd496;
    localparam [5:0] LATE_TICKS = 6'd60;

    // Push stage, loaded with the part of the fresh insert that was not issued
    reg push_valid;
    reg [51:0] push_index;
    reg [3:0] push_mask;
    reg [1:0] push_slot;
    reg [5:0] push_stamp;

    // SRAM part: a ring of 512 entries, even entries in one macro and odd in the other
    reg [8:0] head;
    reg [8:0] tail;
    reg [9:0] stored;
    reg refill_pending;
    reg refill_odd;

    // Window, position 0 oldest
    reg [7:0] valid;
    reg [51:0] index [0:7];
    reg [3:0] mask [0:7];
    reg [1:0] slot [0:7];
    reg [5:0] stamp [0:7];

    // Wait clock: cycles counted while the queue holds an entry, in ticks of 16 cycles
    reg [9:0] wait_clock;
    reg late;
    wire [5:0] tick = wait_clock[9:4];

    wire [3:0] remaining = ~fresh_grant;
    wire push_next = ins_s3_valid & (|remaining);

    // Live entries: a cleared mask or an expired slot leaves the window
    wire [7:0] live;
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            assign live[e] = valid[e] & (|mask[e]) & (slot[e] != retired_slot);
            assign win_need[4*e +: 4] = mask[e] & {4{live[e]}};
            assign win_index[52*e +: 52] = index[e];
            assign win_slot[2*e +: 2] = slot[e];
        end
    endgenerate

    // Count live entries
    reg [3:0] live_count;
    integer k;
    always @(*) begin
        live_count = 4'd0;
        for (k = 0; k < 8; k = k + 1) begin
            live_count = live_count + {3'd0, live[k]};
        end
    end

    // Close the lowest hole: every position at or above it takes the next one up
    wire [7:0] shift;
    assign shift[0] = ~live[0];
    generate
        for (e = 1; e < 8; e = e + 1) begin : holes
            assign shift[e] = shift[e-1] | ~live[e];
        end
    endgenerate

    // Choose the SRAM use of this cycle
    // A push goes straight to the window only when nothing older is in the SRAM or on its way.
    wire room = ~(&live);
    wire direct = push_valid & (stored == 10'd0) & ~refill_pending & room;
    wire store = push_valid & ~direct;
    wire refill = (stored != 10'd0) & ~(store & (tail[0] == head[0])) & ({1'b0, live_count} + {4'd0, refill_pending} <= 5'd7);

    wire even_write = store & ~tail[0];
    wire odd_write = store & tail[0];
    wire even_read = refill & ~head[0];
    wire odd_read = refill & head[0];

    wire [63:0] push_word = {push_stamp, push_slot, push_mask, push_index};
    wire [63:0] even_data;
    wire [63:0] odd_data;

    rve_sram u_even (
        .clk(core_clk),
        .test_mode(test_mode),
        .ce(even_write | even_read),
        .we(even_write),
        .addr(even_write ? tail[8:1] : head[8:1]),
        .wd(push_word),
        .rd(even_data)
    );

    rve_sram u_odd (
        .clk(core_clk),
        .test_mode(test_mode),
        .ce(odd_write | odd_read),
        .we(odd_write),
        .addr(odd_write ? tail[8:1] : head[8:1]),
        .wd(push_word),
        .rd(odd_data)
    );

    // Arriving entry: refill data in the cycle after its read, else the direct push
    wire [63:0] refill_word = refill_odd ? odd_data : even_data;
    wire arrive = refill_pending | direct;
    wire [51:0] arrive_index = refill_pending ? refill_word[51:0] : push_index;
    wire [3:0] arrive_mask = refill_pending ? refill_word[55:52] : push_mask;
    wire [1:0] arrive_slot = refill_pending ? refill_word[57:56] : push_slot;
    wire [5:0] arrive_stamp = refill_pending ? refill_word[63:58] : push_stamp;

    // Late insert: the oldest window entry has waited LATE_TICKS ticks since its push
    // q_ready then stays low until the queue is empty, so that no query accepted meanwhile can wait
    // behind an entry whose stamp has wrapped.
    wire [5:0] oldest_wait = tick - stamp[0];
    wire late_now = live[0] & (oldest_wait >= LATE_TICKS);
    wire queue_empty = (stored == 10'd0) & ~(|valid) & ~push_valid & ~refill_pending;

    assign retry_q_ok = (stored <= OK_LIMIT) & ~late;
    assign entries = stored + {6'd0, live_count} + {9'd0, refill_pending};

    // Clock gates
    wire push_clk;
    wire ring_clk;
    wire window_clk;
    wire wait_clk;
    wire ring_enable = push_valid | refill | refill_pending;
    wire window_enable = (|valid) | arrive;

    rve_icg u_push_gate (
        .clk(core_clk),
        .en(ins_s3_valid),
        .test_en(scan_en),
        .gclk(push_clk)
    );

    rve_icg u_ring_gate (
        .clk(core_clk),
        .en(rst | ring_enable),
        .test_en(scan_en),
        .gclk(ring_clk)
    );

    rve_icg u_window_gate (
        .clk(core_clk),
        .en(rst | window_enable),
        .test_en(scan_en),
        .gclk(window_clk)
    );

    rve_icg u_wait_gate (
        .clk(core_clk),
        .en(rst | push_valid | ~queue_empty | late),
        .test_en(scan_en),
        .gclk(wait_clk)
    );

    // Push stage
    always @(posedge core_clk) begin
        if (rst) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= push_next;
        end
    end

    always @(posedge push_clk) begin
        push_index <= ins_s3_index;
        push_mask <= remaining;
        push_slot <= current_slot;
        push_stamp <= tick;
    end

    // Wait clock and the late flag
    always @(posedge wait_clk) begin
        if (rst) begin
            wait_clock <= 10'd0;
            late <= 1'b0;
        end else begin
            wait_clock <= wait_clock + 10'd1;
            late <= late_now | (late & ~queue_empty);
        end
    end

    // Ring pointers
    always @(posedge ring_clk) begin
        if (rst) begin
            head <= 9'd0;
            tail <= 9'd0;
            stored <= 10'd0;
            refill_pending <= 1'b0;
            refill_odd <= 1'b0;
        end else begin
            if (store) begin
                tail <= tail + 9'd1;
            end
            if (refill) begin
                head <= head + 9'd1;
            end
            if (store & ~refill) begin
                stored <= stored + 10'd1;
            end else if (refill & ~store) begin
                stored <= stored - 10'd1;
            end
            refill_pending <= refill;
            refill_odd <= head[0];
        end
    end

    // Window: close one hole, append at the top
    wire [7:0] next_valid;
    wire [51:0] next_index [0:7];
    wire [3:0] next_mask [0:7];
    wire [1:0] next_slot [0:7];
    wire [5:0] next_stamp [0:7];

    generate
        for (e = 0; e < 8; e = e + 1) begin : move
            if (e < 7) begin : inner
                assign next_valid[e] = shift[e] ? live[e+1] : live[e];
                assign next_index[e] = shift[e] ? index[e+1] : index[e];
                assign next_slot[e] = shift[e] ? slot[e+1] : slot[e];
                assign next_stamp[e] = shift[e] ? stamp[e+1] : stamp[e];
                assign next_mask[e] = shift[e] ? (mask[e+1] & ~taken(win_grant, e + 1)) : (mask[e] & ~taken(win_grant, e));
            end else begin : top
                assign next_valid[e] = shift[e] ? arrive : live[e];
                assign next_index[e] = shift[e] ? arrive_index : index[e];
                assign next_slot[e] = shift[e] ? arrive_slot : slot[e];
                assign next_stamp[e] = shift[e] ? arrive_stamp : stamp[e];
                assign next_mask[e] = shift[e] ? arrive_mask : (mask[e] & ~taken(win_grant, e));
            end
        end
    endgenerate

    always @(posedge window_clk) begin
        if (rst) begin
            valid <= 8'd0;
        end else begin
            valid <= next_valid;
        end
    end

    always @(posedge window_clk) begin
        if (window_enable) begin
            for (k = 0; k < 8; k = k + 1) begin
                index[k] <= next_index[k];
                mask[k] <= next_mask[k];
                slot[k] <= next_slot[k];
                stamp[k] <= next_stamp[k];
            end
        end
    end

    // Partitions that took window entry e this cycle
    function [3:0] taken;
        input [31:0] grant;
        input integer position;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                taken[p] = grant[8*p + position];
            end
        end
    endfunction

endmodule
