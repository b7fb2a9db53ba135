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
# gates in the second row and flops in the row below, with the trunk
# buffers in the top row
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
# Synthesis clock gates
# ------------------------------------------------------------------------------

# Each gate from synthesis goes to the centroid of its registers, so that
# its branch is one local tree. The SRAM wrapper gates stay where placed.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $root_gates} {
    continue
  }
  if {[string match *u_clk_gate* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "$moved synthesis clock gates placed at their registers"

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

# The clk pin drives one BUFx16f, whose net (clk_trunk) takes the root gates
# and a second BUFx16f. That one drives clk_free, every other clk sink. The
# builder is given clk_free and the gate outputs only, so every gated branch
# starts one buffer from the pin instead of three levels down an H-tree.
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set clock_net [$block findNet clk]
set trunk_net [odb::dbNet_create $block clk_trunk]
set free_net [odb::dbNet_create $block clk_free]
$trunk_net setSigType CLOCK
$free_net setSigType CLOCK
set trunk_buffer [odb::dbInst_create $block $trunk_master clk_trunk_buf]
set free_buffer [odb::dbInst_create $block $trunk_master clk_free_buf]

set sinks [$clock_net getITerms]
foreach term $sinks {
  set inst [$term getInst]
  $term disconnect
  if {$inst in $root_gates} {
    $term connect $trunk_net
  } else {
    $term connect $free_net
  }
}
[$trunk_buffer findITerm A] connect $clock_net
[$trunk_buffer findITerm Y] connect $trunk_net
[$free_buffer findITerm A] connect $trunk_net
[$free_buffer findITerm Y] connect $free_net
place_row [list $trunk_buffer $free_buffer] $pin_x [expr {[$core yMax] - $row_height}]
puts "clock trunk: [llength $root_gates] root gates on clk_trunk, [expr {[llength $sinks] - [llength $root_gates]}] sinks on clk_free"

# Root gates to ICGx5 L and the others to ICGx2 L. An ICGx1 root gate
# alone took 136 ps with its branch as load.
foreach gate $root_gates {
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
    incr swapped
  }
}
puts "root gates to ICGx5_ASAP7_75t_L, $swapped clock gates to ICGx2_ASAP7_75t_L"

set_placement_padding -global -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# One tree for each of clk_free, pclk and every gate output. Given nets, the
# builder balances no latency between them, which the alignment below does.
set clock_nets {clk_free pclk}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -clk_nets [join $clock_nets " "]

# Buffers that legalization left across an SRAM from their sinks
source [file dirname [info script]]/../scripts/clock_relocate.tcl
relocate_clock_buffers clkbuf_* 20.0

read_built_sdc $::env(FLOW_SDC)
free_scan_enable
estimate_parasitics -placement

source [file dirname [info script]]/../scripts/clock_report.tcl
write_clock_report $out/4_cts.tree.clock.rpt 4_cts_tree

# ------------------------------------------------------------------------------
# Branch alignment
# ------------------------------------------------------------------------------

# Every group of registers is delayed to the latest group mean at SS. The
# first pass places HB4xp67 only where a group is over 250 ps short, and
# one stage each, because two in series came to 452 ps instead of 180.
# BUFx2 R passes (about 22 ps a stage in place) close the rest, with the
# stage estimate lowered as the groups come closer.
source [file dirname [info script]]/../scripts/clock_balance.tcl
set target [clock_group_summary "before alignment"]
set pass 0
foreach {cell stage_ps} {
  HB4xp67_ASAP7_75t_R 250
  BUFx2_ASAP7_75t_R   34
  BUFx2_ASAP7_75t_R   30
  BUFx2_ASAP7_75t_R   28
} {
  incr pass
  clock_balance_pass $target $cell $stage_ps p$pass
  estimate_parasitics -placement
  clock_group_summary "after alignment pass $pass"
}
puts "alignment: $clock_balance_count cells"

set_placement_padding -global -left 0 -right 0
detailed_placement
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
write_clock_report $out/4_cts.aligned.clock.rpt 4_cts_aligned

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# A register on a port path may lie at most 5% of the period (46.9 ps) from
# the registers' mean clock arrival at each corner. After alignment a few
# lie just outside (runs r07), and the same registers were outside on the
# extracted wires of the routed database (runs r11). Those beyond 35 ps
# move to a nearby leaf net of their branch, or get a buffer ahead of the
# clock pin (early) or the SLVT flavour of their leaf buffer (late).
source [file dirname [info script]]/../scripts/port_skew.tcl
align_port_registers 35.0 20.0 40.0 BUFx2_ASAP7_75t_R
set_placement_padding -global -left 0 -right 0
detailed_placement
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
write_clock_report $out/4_cts.ports.clock.rpt 4_cts_ports

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup first, at both corners. The RTL may still miss the period by a
# wide margin, so the total is worked only on the worst tenth of endpoints.
repair_timing -setup -repair_tns 10 -max_passes $::env(FLOW_REPAIR_PASSES)

# Hold, worst at FF, with a margin for the difference to extracted wires.
# The HB delay cells are allowed for hold repair alone, where one cell
# covers a deficit that would take a chain of buffers.
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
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

write_clock_report $out/4_cts.clock.rpt 4_cts
