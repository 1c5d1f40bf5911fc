../../rtl/rve_icg.v
../../rtl/rve_sram.v
../../rtl/rve_bank.v
../../rtl/rve_slice.v
../../sim/fakeram_256x64.v
tb_rve_slice.sv
