# ==============================================================================
# clock_group_delays.tcl    Clock group insertion delay and alignment share
# ==============================================================================

# The groups are those of the branch alignment (scripts/clock_balance.tcl).
# Without CLOCK_SPEF the database must be placed, and its wires are
# estimated as in the tree stage. FLOW_OUT takes the fast-corner SRAM views.

source [file dirname [info script]]/../flow/corners.tcl
set scripts [file dirname [info script]]

set design $::env(CLOCK_DESIGN)
set spef   [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report $::env(CLOCK_REPORT)

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

read_corner_liberty
read_db $design

# Nets named as in the SPEF of the extraction
if {$spef ne ""} {
  source $scripts/net_names.tcl
  rename_nets_apart_from_instances
}
read_built_sdc $::env(FLOW_SDC)
free_scan_enable
set_kit_rc
set_clock_rc
if {$spef ne ""} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

source $scripts/clock_report.tcl
source $scripts/clock_balance.tcl
source $scripts/power_breakdown.tcl

# ------------------------------------------------------------------------------
# Alignment delay
# ------------------------------------------------------------------------------

# Latency of a rising clock at a pin at SS in ps, midway between early and late
proc rise_latency {pin} {
  global latency_cache
  set name [get_full_name $pin]
  if {![info exists latency_cache($name)]} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk ss]} {
      error "no clk arrival at $name"
    }
    set latency_cache($name) [expr {[dict get $times clk ss] * 1e12}]
  }
  return $latency_cache($name)
}

proc sta_pin {term} {
  return [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
}

# Alignment cells on the clock path of a register pin and their delay in
# ps. Each run of clkbal cells counts from the input of its first cell to
# the pin that its last cell drives, so the wires inside and after the run
# are included and the wire into it is not.
proc alignment_delay {pin} {
  set term [sta::sta_to_db_pin $pin]
  set cells {}
  set delay 0.0
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] in {clk clk_trunk pclk}} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clkbal_* [$inst getName]]} {
      set end $term
      while {[string match clkbal_* [$inst getName]]} {
        lappend cells [$inst getName]
        set term [$inst findITerm A]
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
      }
      set delay [expr {$delay + [rise_latency [sta_pin $end]] - [rise_latency [sta_pin $term]]}]
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set term [$inst findITerm CLK]
    } elseif {[::breakdown::is_buffer $master]} {
      set term [$inst findITerm A]
    } else {
      break
    }
    if {$term eq "NULL"} {
      break
    }
  }
  return [list $cells $delay]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set rows {}
set branches {}
dict for {key entries} [clock_groups ss] {
  set cells {}
  set delays 0.0
  foreach entry $entries {
    lassign [alignment_delay [lindex $entry 0]] path delay
    lappend cells {*}$path
    set delays [expr {$delays + $delay}]
  }
  set count [llength $entries]
  set mean [group_mean $entries]
  set aligned [expr {$delays / $count}]
  set cells [llength [lsort -unique $cells]]

  set inst [sta::sta_to_db_inst [[lindex $entries 0 0] instance]]
  set root [::breakdown::root [[$inst findITerm [get_property [lindex $entries 0 0] lib_pin_name]] getNet]]
  set root [expr {$root eq "free" ? "free clock" : [string map {\\ ""} $root]}]
  lappend rows [list [string map {\\ ""} $key] $root $count $mean $cells $aligned]

  set totals [expr {[dict exists $branches $root] ? [dict get $branches $root] : {0 0 0.0 0.0 0}}]
  lassign $totals groups registers sum_mean sum_aligned sum_cells
  dict set branches $root [list [incr groups] [incr registers $count] [expr {$sum_mean + $mean * $count}] \
    [expr {$sum_aligned + $aligned * $count}] [expr {$sum_cells + $cells}]]
}

set handle [open $report w]
puts $handle "Clock groups of clk at SS, [file tail $design], $parasitics"
puts $handle ""
puts $handle "Mean insertion delay and its part in the alignment cells, by branch."
puts $handle ""
puts $handle [format "%-40s %6s %9s %7s %9s %9s %7s" branch groups sinks cells mean_ps align_ps share_%]
foreach root [lsort [dict keys $branches]] {
  lassign [dict get $branches $root] groups registers sum_mean sum_aligned sum_cells
  set mean [expr {$sum_mean / $registers}]
  set aligned [expr {$sum_aligned / $registers}]
  puts $handle [format "%-40s %6d %9d %7d %9.1f %9.1f %7.1f" $root $groups $registers $sum_cells \
    $mean $aligned [expr {100.0 * $aligned / $mean}]]
}
puts $handle ""
puts $handle "Each group, behind a synthesis gate (gate) or on one leaf net (net)."
puts $handle ""
puts $handle [format "%-56s %-40s %9s %9s %7s %9s %7s" group branch sinks mean_ps cells align_ps share_%]
foreach row [lsort -index 0 $rows] {
  lassign $row key root count mean cells aligned
  puts $handle [format "%-56s %-40s %9d %9.1f %7d %9.1f %7.1f" $key $root $count $mean $cells $aligned \
    [expr {100.0 * $aligned / $mean}]]
}
close $handle
puts "clock group delays: [llength $rows] groups written to $report"
