# ==============================================================================
# clock_balance.tcl    Delay chains that align the gated clock branches
# ==============================================================================

# Sourced after scripts/clock_report.tcl in a session with the tree built,
# the SDC read as built and parasitics estimated. Registers are grouped by
# the clock gate above them. A gate's group is delayed by a chain ahead of
# its CLK pin. The free clock and the root gates' own registers are grouped
# by leaf net, behind one BUFx4 that takes the net's registers.

set clock_balance_count 0

# Clock gate above a register through buffers only, or free for the clk pin
proc clock_branch {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    return ?
  }
  set net [$term getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return ?
    }
    if {[$net getName] eq "clk"} {
      return free
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ?
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input NULL
    foreach candidate [$cell getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} {
      return ?
    }
    set net [$input getNet]
  }
  return ?
}

# Clock pins of clk by group, each entry a pin and its latency in ps
proc clock_groups {corner} {
  set block [ord::get_db_block]
  set latencies [dict get [::clock_arrival::latencies] clk]
  set root_gates {}
  foreach inst [$block getInsts] {
    if {[string match u_clkctl.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend root_gates [$inst getName]
    }
  }

  set groups {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners $corner]} {
      continue
    }
    set ps [expr {[dict get $corners $corner] * 1e12}]
    set key [clock_branch [sta::sta_to_db_inst [$pin instance]]]

    # An SRAM pin is delayed at its wrapper gate, with the wrapper's registers
    if {$key eq "?"} {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set key [[$driver getInst] getName]
      }
    }
    if {$key eq "?" || $key eq "free" || $key in $root_gates} {
      set key "net:[[[sta::sta_to_db_pin $pin] getNet] getName]"
    } else {
      set key "gate:$key"
    }
    dict lappend groups $key [list $pin $ps]
  }
  return $groups
}

proc group_mean {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $entries]}]
}

# Latest group mean at SS, which every group is delayed towards
proc clock_group_summary {label} {
  set means {}
  dict for {key entries} [clock_groups ss] {
    lappend means [group_mean $entries]
  }
  set latest [tcl::mathfunc::max {*}$means]
  puts [format "%s: %d clock groups, mean latency %.1f to %.1f ps" \
    $label [llength $means] [tcl::mathfunc::min {*}$means] $latest]
  return $latest
}

proc insert_chain {pin cell count tag location} {
  global clock_balance_count
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name clkbal_$tag -net_name clkbal_$tag
    incr clock_balance_count
  }
}

# Cell that drives a clock pin's net, and the pin of that cell on the
# clock path: A of a buffer, CLK of a gate
proc clock_parent {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        return [list $term NULL]
      }
      return [list $term [$driver getInst]]
    }
  }
  return [list NULL NULL]
}

# Tree cells from a group's gate or leaf buffer up to the pin
proc group_path {key} {
  set block [ord::get_db_block]
  if {[string match gate:* $key]} {
    set inst [$block findInst [string range $key 5 end]]
  } else {
    set inst [[[$block findNet [string range $key 4 end]] getFirstOutput] getInst]
  }
  set path {}
  for {set depth 0} {$inst ne "NULL" && $depth < 40} {incr depth} {
    lappend path [$inst getName]
    set inst [lindex [clock_parent $inst] 1]
  }
  return $path
}

# One pass: every group short of the target by a whole stage or more gets
# that many stages of cell. Stages that all groups below a tree cell need
# go ahead of that cell once, so a chain serves a whole subtree: the free
# clock's registers take one chain at the root of their tree, not one at
# each leaf net. What a group needs beyond its subtree's share goes ahead
# of its gate, or ahead of its registers behind a BUFx4 on a leaf net.
proc clock_balance_pass {target_ps cell stage_ps tag} {
  global clock_balance_count
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set before $clock_balance_count

  # Stages each group needs, and its path of tree cells up to the pin
  set groups [clock_groups ss]
  set needs {}
  dict for {key entries} $groups {
    set count [expr {int(floor(($target_ps - [group_mean $entries]) / $stage_ps))}]
    if {$count <= 0} {
      continue
    }
    dict set needs $key $count
  }

  # Each tree cell takes the fewest stages that any group below it needs,
  # counting groups that need none
  set shared {}
  set paths {}
  dict for {key entries} $groups {
    set count [expr {[dict exists $needs $key] ? [dict get $needs $key] : 0}]
    set path [group_path $key]
    dict set paths $key $path
    foreach name $path {
      if {![dict exists $shared $name] || [dict get $shared $name] > $count} {
        dict set shared $name $count
      }
    }
  }

  # Stages ahead of each tree cell beyond those ahead of its parent, from
  # the pin down, sorted by name so that runs repeat
  set chains {}
  foreach name [lsort [dict keys $shared]] {
    set inst [$block findInst $name]
    lassign [clock_parent $inst] term parent
    set above 0
    if {$parent ne "NULL" && [dict exists $shared [$parent getName]]} {
      set above [dict get $shared [$parent getName]]
    }
    set count [expr {[dict get $shared $name] - $above}]
    if {$count > 0 && $term ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend chains [list "$name/[[$term getMTerm] getName]" $count [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
    }
  }
  set index 0
  foreach chain $chains {
    incr index
    lassign $chain pin count location
    insert_chain $pin $cell $count ${tag}_$index $location
  }

  # The rest of each group's need
  dict for {key count} $needs {
    set path [dict get $paths $key]
    set count [expr {$count - [dict get $shared [lindex $path 0]]}]
    if {$count <= 0} {
      continue
    }
    incr index
    if {[string match gate:* $key]} {
      set gate [string range $key 5 end]
      lassign [[$block findInst $gate] getLocation] x y
      insert_chain $gate/CLK $cell $count ${tag}_$index [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      continue
    }

    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [dict get $groups $key] {
      set pin [lindex $entry 0]
      lappend pins $pin
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    if {[llength $pins] == 1} {
      insert_chain [lindex $pins 0] $cell $count ${tag}_$index $center
      continue
    }

    # The BUFx4 counts as the first stage, and the chain goes ahead of it
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [string range $key 4 end] -load_pins $pins \
      -location $center -buffer_name clkbal_${tag}_$index -net_name clkbal_${tag}_$index
    incr clock_balance_count
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    insert_chain [$buffer getName]/A $cell [expr {$count - 1}] ${tag}_$index $center
  }
  puts "alignment pass $tag: [expr {$clock_balance_count - $before}] cells of $cell toward $target_ps ps"
}
