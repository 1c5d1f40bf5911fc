// Reset entry, stretch and partition gate forcing
module rve_reset (
    input wire core_clk,
    input wire core_rst_n,
    input wire [3:0] slice_busy,
    input wire [3:0] slice_init_done,
    output reg rst,
    output reg [3:0] slice_rst_n,
    output reg gate_force,
    output reg init_ok
);

    reg [1:0] stretch_count;
    reg [3:0] init_started;
    reg [3:0] init_cleared;

    // Hold rst for three edges after the pin is seen high, so even a
    // one-cycle pulse gives four cycles of reset.
    wire rst_next = ~core_rst_n | (stretch_count != 2'd0);

    // Clear the start marks until the partition copies of the reset are released
    wire [3:0] init_started_next = (rst ? 4'b0000 : slice_rst_n) & (init_started | slice_busy);

    // Entry registers of the pin
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            stretch_count <= 2'd3;
        end else if (stretch_count != 2'd0) begin
            stretch_count <= stretch_count - 2'd1;
        end
        rst <= rst_next;
    end

    // Copy the reset to each partition
    always @(posedge core_clk) begin
        slice_rst_n <= {4{~rst}};
    end

    // Force the partition gates on until every partition is seen busy with its init
    // A partition raises busy only once it has taken the reset through its own
    // gated clock, so its gate must stay on until that is seen.
    always @(posedge core_clk) begin
        init_started <= init_started_next;
        gate_force <= rst_next | ~(&init_started_next);
    end

    // Report init done once every partition has been seen to clear it after the forcing
    // A partition's init_done can still show the last init for a few edges
    // after its reset, so a high level alone is not trusted.
    always @(posedge core_clk) begin
        init_cleared <= gate_force ? 4'b0000 : (init_cleared | ~slice_init_done);
        init_ok <= ~rst & (&init_cleared) & (&slice_init_done);
    end

endmodule
