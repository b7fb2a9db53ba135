# ==============================================================================
# idle_power.tcl    Standard-cell power of the busy and idle windows
# ==============================================================================
#
# Run by scripts/idle_power.sh, which passes the design, the optional SPEF,
# the two window VCDs and their scope in POWER_* variables.

source [file dirname [info script]]/../flow/common.tcl

set design    $::env(POWER_DESIGN)
set spef      $::env(POWER_SPEF)
set scope     $::env(POWER_SCOPE)
set limit_pct 15.0
set min_share 90.0

# Breakdown by clock-tree part, only when a table file is named
set breakdown ""
if {[info exists ::env(POWER_BREAKDOWN)]} {
  set breakdown $::env(POWER_BREAKDOWN)
}
if {$breakdown ne ""} {
  source [file dirname [info script]]/power_breakdown.tcl
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

# OpenSTA propagates activity only from the top inputs and through flip-flops,
# so the SRAM outputs and the logic behind them would keep no activity, VCD
# or not. The SRAM views are therefore read without their output arcs, which
# makes the read data pins start points that take their activity from the
# VCD. Their loads then see an ideal slew.
proc matching_brace {text open} {
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $i } }
    }
  }
  error "unbalanced braces in the SRAM view"
}

proc drop_bus_arcs {text bus} {
  set start [string first "bus($bus)" $text]
  if {$start < 0} {
    error "no bus $bus in the SRAM view"
  }
  set open  [string first "\{" $text $start]
  set close [matching_brace $text $open]
  set group [string range $text $open $close]
  set arcs 0
  while {[set arc [string first "timing()" $group]] >= 0} {
    set group [string replace $group $arc [matching_brace $group [string first "\{" $group $arc]]]
    incr arcs
  }
  if {$arcs == 0} {
    error "no timing arcs on bus $bus in the SRAM view"
  }
  return [string replace $text $open $close $group]
}

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]] 0]
  }
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  set handle [open $lib_dir/$ram.lib]
  set text [read $handle]
  close $handle
  set copy $::env(POWER_WORK)/$ram.lib
  set handle [open $copy w]
  puts -nonewline $handle [drop_bus_arcs $text rd_out]
  close $handle
  read_liberty $copy
}
# Nets named like instances are renamed as in the netlist that the
# workload run used (scripts/net_names.tcl); the final stage has done so
# already, earlier stages have not
if {[file extension $design] eq ".odb"} {
  read_db $design
  source [file dirname [info script]]/net_names.tcl
  rename_nets_apart_from_instances
} else {
  read_kit_lefs
  read_verilog $design
  link_design acrux_das
}
read_checked_sdc $::env(POWER_SDC)

# A placed database without a SPEF gets the placement estimate, so that wire
# load is not left out altogether
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {[file extension $design] eq ".odb" && $unplaced == 0} {
  set_kit_rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none, pin capacitance only"
}
puts "POWER parasitics: $parasitics"

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# Share of the nets whose driver, a cell output or an input port, took its
# activity from the VCD
proc annotated_share {} {
  set drivers [concat [get_pins -quiet -filter "direction == output" */*] [all_inputs]]
  set annotated 0
  foreach driver $drivers {
    if {[lindex [get_property $driver activity] end] eq "vcd"} {
      incr annotated
    }
  }
  return [list $annotated [llength $drivers]]
}

# Groups of report_power, each as internal, switching, leakage and total
# power in watts
proc power_groups {} {
  utl::teeStringBegin
  report_power -digits 6
  set text [utl::teeStringEnd]
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  return $groups
}

# Group and SRAM lines for scripts/power_report.py, in watts
proc print_breakdown {window groups} {
  dict for {group values} $groups {
    puts "GROUP $window $group [join $values]"
  }
  foreach inst [get_cells -quiet -filter "ref_name =~ fakeram_*" *] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts "SRAM $window [get_full_name $inst] [get_property $inst ref_name] [join $values]"
  }
}

set results {}
foreach window {busy idle} {
  set vcd $::env(POWER_[string toupper $window]_VCD)
  puts "POWER $window window: $vcd"
  read_vcd -scope $scope $vcd
  lassign [annotated_share] annotated driven
  set share [expr {$driven ? 100.0 * $annotated / $driven : 0.0}]
  puts [format "POWER %s nets annotated: %d of %d (%.1f%%)" $window $annotated $driven $share]
  set groups [power_groups]
  if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    puts "POWER FAIL: no power report for the $window window"
    exit 1
  }
  set total [lindex [dict get $groups Total] end]
  set macros [lindex [dict get $groups Macro] end]
  set cells [expr {$total - $macros}]
  puts [format "POWER %s standard cells: %.4f mW (total %.4f mW, SRAM macros %.4f mW)" $window \
    [expr {1e3 * $cells}] [expr {1e3 * $total}] [expr {1e3 * $macros}]]
  print_breakdown $window $groups
  if {$breakdown ne ""} {
    power_breakdown $window $cells $breakdown
  }
  dict set results $window [list $cells $share]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign [dict get $results busy] busy_power busy_share
lassign [dict get $results idle] idle_power idle_share
if {$busy_share < $min_share || $idle_share < $min_share} {
  puts [format "POWER FAIL: annotated share %.1f%% busy, %.1f%% idle, below %.0f%%" $busy_share $idle_share $min_share]
  exit 1
}
if {$busy_power <= 0.0} {
  puts "POWER FAIL: no standard-cell power in the busy window"
  exit 1
}
set ratio [expr {100.0 * $idle_power / $busy_power}]
puts [format "POWER busy %.4f mW, idle %.4f mW, ratio %.2f%% (limit %.0f%%)" \
  [expr {1e3 * $busy_power}] [expr {1e3 * $idle_power}] $ratio $limit_pct]
if {$ratio > $limit_pct} {
  puts "POWER FAIL"
  exit 1
}
puts "POWER PASS"
