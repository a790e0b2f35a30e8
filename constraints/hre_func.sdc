# Functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Crossings between clk_core and clk_cfg stay single-cycle timed paths. The
# parent may hold clk_cfg only within 40 ps of clk_core at the block's pins,
# so each direction takes that offset on top of the larger jitter: 40 + 40
# ps setup and 8 + 40 ps hold.
set_clock_uncertainty -setup 80 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 80 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 48 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 48 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Scan off. The root muxes pass clk_core and clk_cfg, the regional gates
# follow their enable flops, and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports rmp_*]
set_load 10 [get_ports swp_* -filter "direction == output"]
set_load 6 [get_ports axil_* -filter "direction == output"]
set_load 6 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# West request port
set_input_delay {*}$core -max 450 [get_ports req_*]
set_input_delay {*}$core -min 0 [get_ports req_*]

# East remapped request port
set_output_delay {*}$core -max 400 [get_ports rmp_*]
set_output_delay {*}$core -min 0 [get_ports rmp_*]

# East swap port
set_input_delay {*}$core -max 500 [get_ports swp_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports swp_* -filter "direction == input"]
set_output_delay {*}$core -max 450 [get_ports swp_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports swp_* -filter "direction == output"]

# North AXI4-Lite port
set_input_delay {*}$cfg -max 900 [get_ports axil_* -filter "direction == input"]
set_input_delay {*}$cfg -min 0 [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$cfg -max 900 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$cfg -min 0 [get_ports axil_* -filter "direction == output"]

# Reset, scan controls and scan_clk, half a cycle of their clock. Chains 0
# to 6 run on clk_core flops and chain 7 on clk_cfg flops. The root muxes
# shut scan_clk out in this mode.
set core_controls [get_ports {rst_n scan_clk scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 500 $core_controls
set_input_delay {*}$core -min 0 $core_controls
set_input_delay {*}$cfg -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$cfg -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]
