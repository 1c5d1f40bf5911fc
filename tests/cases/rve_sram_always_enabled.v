// SRAM wrapper that enables the macro in every cycle
module rve_sram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wd,
    output wire [63:0] rd
);

    // Deliberate fault for the SRAM enable check: reads in cycles without a request
    fakeram_256x64 u_ram (
        .rd_out  (rd),
        .addr_in (addr),
        .we_in   (we & ce),
        .wd_in   (wd),
        .clk     (clk),
        .ce_in   (~test_mode)
    );

endmodule
