tb/models/fakeram_256x64.v
tb/models/ICGx4_ASAP7_75t_L.v
tb/models/AO22x2_ASAP7_75t_L.v
tb/models/INVx2_ASAP7_75t_L.v
rtl/hre_clock_mux.sv
rtl/hre_clock_gate.sv
rtl/hre_trunk.sv
rtl/hre_sram_256x64.sv
rtl/hre_sketch_hash.sv
rtl/hre_sketch_minimum.sv
rtl/hre_sketch_channels.sv
rtl/hre_sketch_probe.sv
rtl/hre_sketch.sv
tb/unit/hre_sketch_tb.sv
