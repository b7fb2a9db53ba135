# ==============================================================================
# global_route.tcl    Global route, congestion, antennas and timing
# ==============================================================================

source [file dirname [info script]]/corners.tcl
set out $::env(FLOW_OUT)

read_corner_liberty
read_db $out/4_cts.odb
read_built_sdc $::env(FLOW_SDC)
free_scan_enable
set_kit_rc
set_clock_rc

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# M1 serves pin access only, M8 and M9 carry the supply straps
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 carry the cell pins and their end-of-line keep-outs, and the first
# detailed route left most of its violations there, so global routing leaves
# them more of their tracks than the layers above
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 $::env(FLOW_GRT_ADJUSTMENT)

# Congestion is allowed here only so that its report and picture are
# written. The stage fails below on any overflow.
set congestion $out/5_1_grt.congestion.rpt
file delete -force $congestion
utl::teeStringBegin
global_route \
  -congestion_report_file $congestion \
  -congestion_iterations 50 \
  -allow_congestion \
  -verbose
set messages [utl::teeStringEnd]

set overflow -1
foreach line [split $messages \n] {
  if {[regexp {^Total\s+(.*)$} $line -> columns]} {
    set overflow [lindex $columns end]
  }
}
if {![string is integer -strict $overflow]} {
  error "no overflow total in the global route report"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode, so the
# check is run for the record and jumpers are the only repair there is
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  set antenna_nets [check_antennas]
}

# ------------------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------------------

# The tree stage repaired on placement estimates. The routed guides give
# other wire lengths and layers, and slack moved by tens of ps in both
# directions at this stage (runs r09), so slew, setup and hold are repaired
# again here, and the nets that the repair and legalization touched are
# routed again incrementally. On the extracted wires of r11 the worst hold
# path at FF was 25 ps worse than on these estimates, mostly on one late
# leaf clock that the tree stage now speeds up, so hold is repaired here
# with a 15 ps margin.
estimate_parasitics -global_routing
write_slack_summary $out/5_1_grt.before_repair.rpt

set scripts [file dirname [info script]]/../scripts
source $scripts/clock_report.tcl
write_clock_report $out/5_1_grt.before_repair.clock.rpt 5_1_grt_before_repair

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set_placement_padding -global -left 1 -right 1
# The extracted wires of r13 left 97 data pins over the 320 ps transition
# limit at SS where these estimates left 31. In r15, with a 20% margin, 60
# were still over, and the worst setup path ran through an INVx1 estimated
# at 24 fF and 255 ps, just inside the margin, whose routed net came to
# 30 fF and 323 ps. Across the design the routed wires are lighter than
# these estimates (88% of their capacitance on a sample of 900 nets), so the
# misses are single nets that routing lengthened behind weak drivers, and
# the margin is raised to 35% to resize those drivers here.
repair_design -slew_margin 35
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Setup is repaired with 10 ps in hand for the same nets
set setup_margin_ps 10
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $::env(FLOW_REPAIR_PASSES)
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin $::env(FLOW_GRT_HOLD_MARGIN_PS)
global_route -start_incremental
if {[catch {detailed_placement} message]} {
  puts "legalization with padding failed, repeated without: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
global_route -end_incremental -congestion_report_file $out/5_1_grt.incremental.rpt

# Hold buffers legalized away from their loads cost setup: with a 15 ps hold
# margin the first such run ended at -55 ps, behind a hold buffer that drove
# 24 fF (runs r14). Setup is repaired once more on the rerouted nets, and hold
# then only where that broke it, with no margin.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $::env(FLOW_REPAIR_PASSES)
repair_timing -hold -hold_margin 0
global_route -start_incremental
if {[catch {detailed_placement} message]} {
  puts "legalization with padding failed, repeated without: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Timing with global route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

set report $out/5_1_grt.rpt
write_slack_summary $report
set handle [open $report a]
puts $handle [format "%-22s %10d" overflow $overflow]
puts $handle [format "%-22s %10d" antenna_nets $antenna_nets]
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# A failed route is kept under another name, so that make never takes it
# for a finished stage
if {$overflow != 0 || $antenna_nets > 0} {
  write_db $out/5_1_grt.failed.odb
  error "global route left $overflow overflow and $antenna_nets antenna nets, see $congestion"
}
write_db $out/5_1_grt.odb
write_clock_report $out/5_1_grt.clock.rpt 5_1_grt
