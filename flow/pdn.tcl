# ==============================================================================
# pdn.tcl    Power grid from M1 rails to M9 supply pins
# ==============================================================================

source [file dirname [info script]]/common.tcl
set out $::env(FLOW_OUT)

read_db $out/2_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# Upper straps, with the block's supply pins on M9. M7 runs north to south
# and feeds the M6 straps at every crossing, so that the thin M5 straps
# carry current only between neighbouring M6 straps. Without M7, M8 landed
# on the M5 straps through via stacks, whose M6 and M7 landings broke the
# rule deck (M6.W.2, V7.M7.EN.1), and the static drop over the SRAM row
# reached 5% of the supply (runs r13).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.000 -pitch 10.80 -offset 2.00
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.80 -offset 3.14
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 4.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 cut spacing of the rule deck between
# M6 and M7, and the GDS check between M8 and M9, so both get a wider cut
# pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro, so M5 straps run
# over every SRAM and join them to the M6 straps of the core grid. They run
# at twice the core's density, since the nine SRAMs draw about half the
# block's current through them.
set halo $::env(FLOW_MACRO_HALO)
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.00
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_pdn.odb
