# ==============================================================================
# eco.tcl    Timing and port-skew ECO on the routed database
# ==============================================================================

# The routed wires are extracted with the platform's rules, as the sign-off
# run does on its own, and timed from that SPEF. The port registers are moved toward the mean clock
# arrival (scripts/port_skew.tcl), setup and then hold are repaired at both
# corners, and only the new and changed cells move: every other cell is
# locked during legalization. The wires of each net whose pins changed or
# moved are removed, and global and detailed routing then route those nets
# again incrementally.

source [file dirname [info script]]/corners.tcl
set out $::env(FLOW_OUT)
set scripts [file dirname [info script]]/../scripts

read_corner_liberty
read_db $out/5_route.odb

# Nets named as in the SPEF of flow/extract.tcl
source $scripts/net_names.tcl
puts "eco: [rename_nets_apart_from_instances] nets renamed apart from instances"
read_built_sdc $::env(FLOW_SDC)
free_scan_enable
set_kit_rc
set_clock_rc

source $scripts/clock_report.tcl
source $scripts/clock_balance.tcl
source $scripts/port_skew.tcl
source $scripts/clock_eco.tcl
source $scripts/constant_outputs.tcl
source $scripts/flow_figures.tcl

# Extracted in a session of its own (flow/extract.tcl), since extraction
# drops the router's patches from the database in memory. One rule set
# serves both corners, as in the sign-off's extraction.
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_route.spef
}

write_slack_summary $out/5_eco.before.rpt
write_clock_report $out/5_eco.before.clock.rpt 5_eco_before

# Nothing to do: the routed database goes on unchanged, without another
# detailed route
set clean [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
                 && [sta::max_slew_violation_count] == 0
                 && [llength [dict keys [port_skew_outliers 35.0]]] == 0
                 && [llength [registers_on_middle_nets 60.0]] == 0}]
if {$clean} {
  puts "eco: timing, slew, port skew and the clock tree are met on the extracted wires, no change"
  set handle [open $out/5_eco.figures w]
  puts $handle [format "%-22s %s" router_violations [figure_from $out/5_route.figures router_violations]]
  puts $handle [format "%-22s %d" eco_nets_rerouted 0]
  close $handle
  write_db $out/5_eco.odb
  exit
}

# ------------------------------------------------------------------------------
# Snapshot of the routed state
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Pins of each signal net, and place and master of each instance
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Clock tree: registers on a middle-level net of the tree move to a leaf
# net, the weakest driver ahead of a late port register's group is sized
# up, and the port registers still outside 35 ps move to another leaf net
# (scripts/clock_eco.tcl, scripts/port_skew.tcl)
adopt_leaf_nets 60.0
speed_late_port_groups 35.0 70.0
align_port_registers 35.0 20.0 40.0 ""

# Constant outputs whose buffer stands over 200 um from its port get it
# moved beside the port with a tie cell of its own (scripts/constant_outputs.tcl)
tie_far_constant_outputs 200.0

# The repairs below time the nets that they create on the placement
# estimate, and every routed net on its extracted wires: the estimate is
# made for all nets once the clock edits are done (an estimate kept across
# pin moves stops the estimator, EST-0104), and the SPEF is then read again
# over it. Without an estimate, the new nets had no wires at all (EST-0027),
# and in r19's first ECO two slew buffers that looked free made a setup path
# 47 ps late once routed.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_route.spef
}

# Slew and capacitance first: global routing left a few dozen data pins
# over the 320 ps transition limit after its own repair (runs r10). The
# nets that the repairs create are timed on the placement estimate, and the
# router draws them anew, so slew is repaired with a 20% margin and setup
# with 5 ps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes $::env(FLOW_REPAIR_PASSES)
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN_PS)

# Unchanged cells are locked while the new, resized and moved ones are
# legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name]
      && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that are new, whose pins changed, or that touch a cell that moved or
# was resized lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $now} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [llength [$block getInsts]] instances, $rerouted nets to route again"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route of the touched nets, fill and supplies
# ------------------------------------------------------------------------------

set_thread_count $::env(FLOW_ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# The trunk and upper tree nets keep their double spacing on M4 to M7
# (flow/cts.tcl). The tree builder's own rule, on every layer, had to be
# taken off here before r21, because the router counted its pin
# connections beside the M1 and M2 rails against it (review finding I9).
# The router can stop with DRT-1231 on a pin that has no access point, on a
# net that the ECO did not touch. That net loses its wires too and the route
# is run again, at most five times. Returns the router's last marker count.
proc route_with_retry {violations_file} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $violations_file -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    # The error itself says only DRT-1231, and the pins are named in the log
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $messages]]
    if {$attempt >= 5 || ![llength $pins]} {
      error "detailed route after the ECO failed: $message"
    }
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      set term [[ord::get_db_block] findITerm $pin]
      if {$term eq "NULL"} {
        error "detailed route after the ECO failed on $pin, which the database does not name"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: $pin had no access point, the wires of [$net getName] removed"
    }
    puts "eco: route repeated, attempt [expr {$attempt + 1}]"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
  if {![llength $counts]} {
    error "no violation count in the detailed route output"
  }
  return [lindex $counts end]
}

# Signal nets that the router's marker file names
proc marker_nets {violations_file} {
  set handle [open $violations_file]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $nets} {
      lappend nets $name
    }
  }
  return $nets
}

set violations_file $out/5_eco.drc.rpt
set violations [route_with_retry $violations_file]

# The router can end with a few markers at rerouted nets that its later
# passes no longer move (r19: 15, shorts and end-of-line keep-outs on M2
# and M3 and cut spacing on V5). The nets that the markers name lose their
# wires and are routed again, at most three times.
for {set pass 1} {$violations > 0 && $pass <= 3} {incr pass} {
  set nets [marker_nets $violations_file]
  if {![llength $nets]} {
    break
  }
  file copy -force $violations_file $out/5_eco.drc.pass$pass.rpt
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router's marker names $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $violations markers left, the wires of [llength $nets] nets removed, clean-up route $pass"
  set violations [route_with_retry $violations_file]
}

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

set handle [open $out/5_eco.figures w]
puts $handle [format "%-22s %d" router_violations $violations]
puts $handle [format "%-22s %d" eco_nets_rerouted $rerouted]
close $handle
if {$violations > 0} {
  puts "WARNING: detailed route after the ECO left $violations violations, see $violations_file"
}
write_db $out/5_eco.odb
