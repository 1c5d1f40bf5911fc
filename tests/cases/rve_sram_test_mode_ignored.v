// SRAM wrapper that ignores test_mode
module rve_sram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wd,
    output wire [63:0] rd
);

    // Deliberate fault for the shift run: the chip enable passes in scan mode
    fakeram_256x64 u_ram (
        .rd_out  (rd),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wd),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
