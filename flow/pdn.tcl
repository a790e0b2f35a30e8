# Power grid: rails on M1 and M2, straps on M5 to M7, top grid on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M9 straps are the block's supply pins; each rail has one
# every 20 um, so the feed segments on them stay within 50 um of each other.
# An SRAM draws its whole current through one node of its stripes. With M7
# every 21.6 um and M8 and M9 every 40 um a rail, some macros had no M7
# strap of one rail above them and the current ran along M6 and M7: up to
# 230 mV of drop. At the pitches below every macro has M7 straps of both
# rails over it, and a macro alone drops about 8 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 20.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing of the design rules, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: M5 and M6 straps over the M4 supply stripes of each macro,
# M5 dense enough that no stripe runs over 1 um to a via
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.216 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid sram -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen
