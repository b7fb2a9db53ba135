# ==============================================================================
# global_place.tcl    Timing-driven global placement at SS
# ==============================================================================

source [file dirname [info script]]/common.tcl
set out $::env(FLOW_OUT)

read_kit_liberty
read_db $out/2_scan.odb
read_checked_sdc $::env(FLOW_SDC)
set_kit_rc
check_constrained

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Pins and macros are fixed by the floorplan. The density target leaves room
# for the buffers that repair adds and for the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
global_placement \
  -timing_driven \
  -skip_io \
  -density $::env(FLOW_PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/3_gpl.odb
