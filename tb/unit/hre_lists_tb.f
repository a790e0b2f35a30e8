tb/models/ICGx4_ASAP7_75t_L.v
rtl/hre_pkg.sv
rtl/hre_clock_gate.sv
rtl/hre_lists_cell.sv
rtl/hre_lists_count.sv
rtl/hre_lists_first.sv
rtl/hre_lists_queue.sv
rtl/hre_lists_requests.sv
rtl/hre_lists_array.sv
rtl/hre_lists.sv
tb/unit/hre_lists_tb.sv
