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

# A gate whose registers spread beyond one cluster is copied for each
# cluster of at most 24 registers within 40 um (half perimeter), and every
# copy stands at its cluster's centre (scripts/clock_gate_split.tcl). The
# SRAM wrapper gates stay where placed.
source [file dirname [info script]]/../scripts/clock_gate_split.tcl
split_clock_gates $root_gates 24 40.0 ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L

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

# Root gates to ICGx5 L and the SRAM wrapper gates to ICGx4 L. An ICGx1
# root gate alone took 136 ps with its branch as load, and an ICGx2
# wrapper gate 86 ps to its SRAM's clock pin.
foreach gate $root_gates {
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
}
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    incr swapped
  }
}
puts "root gates to ICGx5_ASAP7_75t_L, $swapped clock gates to ICGx4_ASAP7_75t_L"

# The enables of the gate copies reach across their gate's old spread
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# One tree for each of clk_free, pclk and the root gates' outputs, whose
# sinks are the registers and the gate copies. Given nets, the builder
# balances no latency between them, which the alignment below does. A gate
# copy drives its cluster directly.
set clock_nets {clk_free pclk}
foreach gate $root_gates {
  lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -clk_nets [join $clock_nets " "]

# The tree builder's own rule doubled the spacing on every layer, and the
# detailed router counted the pin connections of those nets beside the M1
# and M2 rails against it (review finding I9). Double spacing is given
# here on M4 to M7 only, where clock wires run, and only to the trunk and
# the tree's upper nets, whose loads are all clock buffers or gates. Leaf
# nets keep the default rule.
create_ndr -name clock_upper -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads 0
  set upper 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    incr loads
    set load [$term getInst]
    if {!([string match BUF* [[$load getMaster] getName]] || $load in $root_gates)} {
      set upper 0
      break
    }
  }
  if {$upper && $loads} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_upper]
    incr upper_nets
  }
}
puts "clock_upper rule on $upper_nets trunk and upper tree nets"

# The free tree's root buffer stood beside clk_free_buf, one stage for
# nothing: clk_free_buf drives the first level itself
set root_buffer [$block findInst clkbuf_0_clk_free]
set root_net [[$root_buffer findITerm Y] getNet]
set loads {}
foreach term [$root_net getITerms] {
  if {![$term isOutputSignal]} {
    lappend loads $term
  }
}
foreach term $loads {
  $term disconnect
  $term connect $free_net
}
odb::dbInst_destroy $root_buffer
odb::dbNet_destroy $root_net

# Lane registers spread over the whole die, so the lane trees are the
# deepest and their groups the latest (367.9 ps at SS against 224 to 340
# for the rest, runs r21). Their buffers take the SLVT flavour, which
# lowers the target that every other group is aligned to.
set fast 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_*g_lane* [$inst getName]] && [regsub {_L$} $master {_SL} faster]} {
    $inst swapMaster [$db findMaster $faster]
    incr fast
  }
}
puts "lane trees: $fast buffers to SLVT"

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
# stage estimate lowered as the groups come closer. Stages that a whole
# subtree needs go ahead of its root once (scripts/clock_balance.tcl).
source [file dirname [info script]]/../scripts/clock_balance.tcl
set target [clock_group_summary "before alignment"]
set pass 0
foreach {cell stage_ps} {
  HB4xp67_ASAP7_75t_R 250
  BUFx2_ASAP7_75t_R   34
  BUFx2_ASAP7_75t_R   30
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
