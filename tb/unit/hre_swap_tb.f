rtl/hre_pkg.sv
rtl/hre_clock_mux.sv
rtl/hre_clock_gate.sv
rtl/hre_trunk.sv
rtl/hre_sram_64x256.sv
rtl/hre_swap_slot.sv
rtl/hre_swap_start.sv
rtl/hre_swap_port.sv
rtl/hre_swap_staging.sv
rtl/hre_swap_entries.sv
rtl/hre_swap.sv
tb/models/INVx2_ASAP7_75t_L.v
tb/models/AO22x2_ASAP7_75t_L.v
tb/models/ICGx4_ASAP7_75t_L.v
tb/models/fakeram7_64x256.v
tb/unit/hre_swap_tb.sv
