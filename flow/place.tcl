# ==============================================================================
# place.tcl    Electrical repair, detailed placement and reports
# ==============================================================================

source [file dirname [info script]]/common.tcl
set out $::env(FLOW_OUT)

read_kit_liberty
read_db $out/3_stitch.odb
read_checked_sdc $::env(FLOW_SDC)
set_kit_rc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# Repair may pick SLVT, whose share is counted in the figures
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Scan enable tree
# scan_en reaches every flip-flop and clock gate. Left to repair, it became
# a chain of twenty buffers whose last nets were over the transition limit
# (runs r15), so it gets a placed tree of its own ahead of repair.
source [file dirname [info script]]/../scripts/scan_enable_tree.tcl
build_enable_tree scan_en {
  {BUFx6f_ASAP7_75t_R  24}
  {BUFx8_ASAP7_75t_R   10}
  {BUFx12f_ASAP7_75t_R 8}
}

# Every switching port gets its own buffer. Repair leaves nets under case
# analysis alone, so the mode pins are freed for repair, and the constraints
# are then read again as written.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
set enable_slew [check_enable_tree scan_en SE 320.0]
read_checked_sdc $::env(FLOW_SDC)

# Setup repair at SS with ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# Buffers from repair take their supplies by the rules that the grid stored
global_connect
estimate_parasitics -placement

write_db $out/3_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report $out/3_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]
set cells 0
set flops 0
set slvt 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDFH* $name]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um2}]

set handle [open $out/3_place.figures w]
puts $handle [format "%-22s %s" stage 3_place]
puts $handle [format "%-22s %d" cells $cells]
puts $handle [format "%-22s %d" scan_flops $flops]
puts $handle [format "%-22s %d" tap_cells $taps]
puts $handle [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $handle [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-22s %.1f" core_area_um2 $core_area]
puts $handle [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $handle [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
puts $handle [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $handle [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $handle [format "%-22s %.1f" scan_enable_slew_ps $enable_slew]
close $handle

# The specification allows at most 35% SLVT cells
set slvt_limit 35.0
if {100.0 * $slvt / $cells > $slvt_limit} {
  error [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $slvt / $cells}] $slvt_limit]
}
