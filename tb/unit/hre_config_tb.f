tb/models/ICGx4_ASAP7_75t_L.v
tb/models/AO22x2_ASAP7_75t_L.v
tb/models/INVx2_ASAP7_75t_L.v
rtl/hre_pkg.sv
rtl/hre_clock_mux.sv
rtl/hre_clock_gate.sv
rtl/hre_trunk.sv
rtl/hre_config_axi.sv
rtl/hre_config.sv
tb/unit/hre_config_tb.sv
