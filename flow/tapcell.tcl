# ==============================================================================
# tapcell.tcl    Rows cut around macros, well taps
# ==============================================================================

source [file dirname [info script]]/common.tcl
set out $::env(FLOW_OUT)

read_db $out/2_3_pins.odb

# Rows stop 2 um short of every macro, and slivers under 2 um that the cut
# leaves are removed, since the grid cannot reach them. Each row segment
# starts and ends on a tap, so short rows in the channels and beside the list
# SRAM are tied too, and taps repeat every 25 um in a checkerboard.
set halo $::env(FLOW_MACRO_HALO)
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 2.0

write_db $out/2_floorplan.odb
