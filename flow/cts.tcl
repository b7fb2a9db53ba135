# ==============================================================================
# cts.tcl    Clock tree, repair at SS and FF, legalization
# ==============================================================================

source [file dirname [info script]]/corners.tcl
set out $::env(FLOW_OUT)

read_corner_liberty
read_db $out/3_place.odb
read_checked_sdc $::env(FLOW_SDC)
set_kit_rc
set_clock_rc

set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Root gates at the clock pin
# ------------------------------------------------------------------------------

# The root gates and their enable flops form one cluster under the clk pin,
# gates in the top row and flops in the row below, so the tree starts from
# the middle of the north edge and every gated branch has the same trunk.
# The builder still clocks the gates about 450 ps ahead of the registers,
# so each enable has only half a period to reach its gate.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [expr {round(0.270 * $to_dbu)}]
set site_width [expr {round(0.054 * $to_dbu)}]

proc place_row {insts x_middle y} {
  global site_width
  set width 0
  foreach inst $insts {
    incr width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  }
  set x [expr {$x_middle - $width / 2}]
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  }
}

set root_gates {}
set enable_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clkctl.* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend root_gates $inst
  } elseif {[regexp {^u_clkctl\.en_.*_reg$} $name]} {
    lappend enable_flops $inst
  }
}
# Sorted by name, gates and flops pair up (lanes, pf, rd, sched)
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set root_gates [by_name $root_gates]
set enable_flops [by_name $enable_flops]
if {![llength $root_gates] || [llength $root_gates] != [llength $enable_flops]} {
  error "expected one enable flop per root gate, found [llength $root_gates] gates and [llength $enable_flops] flops"
}

# An inverter or buffer between an enable flop and its gate joins the flops
set enable_cells $enable_flops
foreach gate $root_gates {
  foreach term [[[$gate findITerm ENA] getNet] getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      lappend enable_cells $inst
    }
  }
}
set top [expr {[$core yMax] - 2 * $row_height}]
place_row $root_gates $pin_x $top
place_row $enable_cells $pin_x [expr {$top - $row_height}]
puts "[llength $root_gates] root gates and [llength $enable_cells] enable cells placed under the clk pin"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement

# Each SRAM hangs alone behind its wrapper gate, so the builder makes no
# macro tree: the gate is clocked like any other clock gate, and the latency
# balancing pads its branch to the registers' insertion delay. The SRAM
# pins stay connected, because taken off their nets during the build they
# hid those branches from the balancing, which then clocked the SRAMs
# 450 ps ahead of their address registers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

read_built_sdc $::env(FLOW_SDC)
free_scan_enable
estimate_parasitics -placement

# Setup first, at both corners. The RTL may still miss the period by a
# wide margin, so the total is worked only on the worst tenth of endpoints.
repair_timing -setup -repair_tns 10 -max_passes $::env(FLOW_REPAIR_PASSES)

# Hold, worst at FF, with a margin for the difference to extracted wires
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN_PS)

# Hold buffers crowd the register banks, where the one-site padding can
# leave no legal spot. Legalization is then repeated without padding.
if {[catch {detailed_placement} message]} {
  puts "legalization with padding failed, repeated without: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/4_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report $out/4_cts.rpt
write_slack_summary $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

source [file dirname [info script]]/../scripts/clock_report.tcl
write_clock_report $out/4_cts.clock.rpt 4_cts
