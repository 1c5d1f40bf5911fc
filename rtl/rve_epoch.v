// Epoch counter and rotation
module rve_epoch (
    input wire core_clk,
    input wire rst,
    input wire scan_en,
    input wire init_ok,
    input wire [31:0] epoch_len,
    input wire sweep_done,
    output reg [1:0] current_slot,
    output reg [1:0] retired_slot,
    output reg sweep_start,
    output reg sweep_active
);

    reg [31:0] count;

    // The sweep is done when every bank has been read since the start pulse.
    // In the start cycle itself the done flags still show the last sweep.
    wire sweep_busy = sweep_active & (sweep_start | ~sweep_done);
    wire reached = (count >= epoch_len);
    wire rotate = init_ok & reached & ~sweep_busy;
    wire count_enable = rotate | (init_ok & ~reached);

    // Count cycles since init or the last rotation
    // The counter and slots stay on the plain clock, because the 32-bit compare
    // leaves no time for a gate enable.
    always @(posedge core_clk) begin
        if (rst) begin
            count <= 32'd0;
        end else if (rotate) begin
            count <= 32'd0;
        end else if (count_enable) begin
            count <= count + 32'd1;
        end
    end

    // Step the slots at a rotation
    always @(posedge core_clk) begin
        if (rst) begin
            current_slot <= 2'd0;
            retired_slot <= 2'd1;
        end else if (rotate) begin
            current_slot <= current_slot + 2'd1;
            retired_slot <= current_slot + 2'd2;
        end
    end

    // Start and track the sweep
    always @(posedge core_clk) begin
        if (rst) begin
            sweep_start <= 1'b0;
            sweep_active <= 1'b0;
        end else begin
            sweep_start <= rotate;
            sweep_active <= rotate | sweep_busy;
        end
    end

endmodule
