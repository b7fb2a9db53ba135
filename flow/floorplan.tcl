# ==============================================================================
# floorplan.tcl    Core outline, rows and tracks from the netlist
# ==============================================================================

source [file dirname [info script]]/common.tcl
set out $::env(FLOW_OUT)

read_kit_lefs
read_kit_liberty
read_verilog $out/1_synth.v
link_design acrux_das
read_checked_sdc $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twins, because the swap
# comes after the floorplan and would otherwise push utilization up by
# several points.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(FLOW_UTILIZATION) / 100.0}]
set aspect      $::env(FLOW_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# Width on the site grid, height on whole row pairs, so both wells end alike
set site_width 0.054
set row_height 0.270
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_area / $core_width / (2 * $row_height))}]

puts [format "core from %.0f%% utilization: %.3f x %.3f um" $::env(FLOW_UTILIZATION) $core_width $core_height]

# The outline is held at the size of the RTL freeze, whatever the netlist
# of a later synthesis adds or saves
if {$::env(FLOW_CORE_WIDTH) ne ""} {
  set core_width  $::env(FLOW_CORE_WIDTH)
  set core_height $::env(FLOW_CORE_HEIGHT)
}

set margin $::env(FLOW_DIE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Signals stay at or below M7, because M8 and M9 carry the supply straps
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

write_db $out/2_1_init.odb
