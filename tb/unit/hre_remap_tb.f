rtl/hre_pkg.sv
rtl/hre_clock_mux.sv
rtl/hre_clock_gate.sv
rtl/hre_sram_256x64.sv
rtl/hre_trunk.sv
rtl/hre_remap.sv
tb/models/INVx2_ASAP7_75t_L.v
tb/models/AO22x2_ASAP7_75t_L.v
tb/models/ICGx4_ASAP7_75t_L.v
tb/models/fakeram_256x64.v
tb/unit/hre_remap_tb.sv
