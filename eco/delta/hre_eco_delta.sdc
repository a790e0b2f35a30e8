# Timing of the delta against the 1.0 layout it goes into. Its cells land in
# free rows away from each other, so it is synthesized to a shorter clock
# than the block's and with a fanout bound, which leaves room for the wires.
# Register outputs of the start design arrive after their clock-to-output
# and a tap buffer, the ports after their budget and buffer, and the old
# D-pin nets late in the cycle, so that the gates in front of those D pins
# stay one level deep.
create_clock -name clk_core -period 800 [get_ports {clk_swap clk_free}]
create_clock -name clk_cfg -period 1600 [get_ports clk_config]
set_max_fanout 8 [current_design]

set_input_delay -clock clk_core 180 [get_ports *_qn*]
set_input_delay -clock clk_core 460 [get_ports {rst_n swp_in_cmd*}]
set_input_delay -clock clk_core 560 [get_ports *_d]
set_input_delay -clock clk_core 560 [get_ports {*_d[*]}]
set_output_delay -clock clk_core 150 [all_outputs]
