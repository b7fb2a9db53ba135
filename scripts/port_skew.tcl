# ==============================================================================
# port_skew.tcl    Clock arrival of the port registers moved toward the mean
# ==============================================================================

# Sourced after scripts/clock_report.tcl and scripts/clock_balance.tcl in a
# session with the tree built, the SDC read as built, both corners loaded and
# parasitics estimated. The port budgets count from the mean clock arrival
# at the registers, and a register on a port path may lie at most 5% of the
# period (46.9 ps) from that mean at each corner. The tree leaves a few port
# registers just outside. Each is moved to the nearest leaf net of its own
# branch (the same clock gate, or the free clock) whose registers lie near
# the mean at both corners. An early one with no such net gets one buffer
# ahead of its clock pin where a delay cell is given: insert_buffer crashes
# in legalization once incremental global routing has started (SIGFPE in
# Opendp::pointOffMacro), so the routing stages give none. A late one with
# no such net has its leaf buffer changed to the SLVT flavour.

set port_skew_count 0

# Offsets from the register mean at each corner, {name {corner ps}} for
# the port registers whose worst offset exceeds window_ps
proc port_skew_outliers {window_ps} {
  set ports [port_registers]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  set counts {}
  dict for {pin corners} $latencies {
    dict for {corner seconds} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $seconds * 1e12 : $seconds * 1e12}]
    }
  }
  set found {}
  dict for {pin corners} $latencies {
    set name [get_full_name [$pin instance]]
    if {![dict exists $ports $name]} {
      continue
    }
    set offsets {}
    set outside 0
    dict for {corner seconds} $corners {
      set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
      set offset [expr {$seconds * 1e12 - $mean}]
      dict set offsets $corner $offset
      if {abs($offset) > $window_ps} {
        set outside 1
      }
    }
    if {$outside} {
      dict set found $name [list $pin $offsets]
    }
  }
  return $found
}

# Buffers go in ahead of the moves: a buffer inserted after a pin was
# reconnected in the same session stops the estimator (EST-0104).
proc align_port_registers {window_ps target_ps radius_um delay_cell} {
  global port_skew_count
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {ss 0.0 ff 0.0}
  set counts {ss 0 ff 0}
  dict for {pin corners} $latencies {
    dict for {corner seconds} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds * 1e12}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]

  # Leaf nets: branch, register count, centroid and mean offsets
  set leaves {}
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [$net getName]
    lassign [$inst getLocation] x y
    if {![dict exists $leaves $key]} {
      dict set leaves $key [list [clock_branch $inst] 0 0.0 0.0 0.0 0.0]
    }
    lassign [dict get $leaves $key] branch n sx sy sss sff
    set oss [expr {[dict get $corners ss] * 1e12 - [dict get $means ss]}]
    set off [expr {[dict get $corners ff] * 1e12 - [dict get $means ff]}]
    dict set leaves $key [list $branch [incr n] [expr {$sx + $x / $dbu}] [expr {$sy + $y / $dbu}] \
      [expr {$sss + $oss}] [expr {$sff + $off}]]
  }

  # A leaf net takes at most a few moved registers, since each adds load
  # that the net's delay estimate above does not include
  set most_added 4
  set added {}
  set early {}
  set moves {}
  set late_leaves {}
  dict for {name entry} [port_skew_outliers $window_ps] {
    lassign $entry pin offsets
    set text [join [lmap {corner offset} $offsets {format "%s %+.1f" $corner $offset}] ", "]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set branch [clock_branch $inst]
    set current [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]

    # Nearest leaf net of the same branch within the target at both corners
    set best ""
    set best_distance $radius_um
    dict for {key leaf} $leaves {
      lassign $leaf leaf_branch n sx sy sss sff
      if {$key eq $current || $leaf_branch ne $branch || $branch eq "?"} {
        continue
      }
      if {[dict exists $added $key] && [dict get $added $key] >= $most_added} {
        continue
      }
      if {abs($sss / $n) > $target_ps || abs($sff / $n) > $target_ps} {
        continue
      }
      set distance [expr {abs($sx / $n - $x) + abs($sy / $n - $y)}]
      if {$distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict incr added $best
      lassign [dict get $leaves $best] leaf_branch n sx sy sss sff
      lappend moves [get_full_name $pin] $current $best [format "port skew: %s (%s) moved to %s, %.1f um away, mean ss %+.1f ff %+.1f" \
        $name $text $best $best_distance [expr {$sss / $n}] [expr {$sff / $n}]]
      continue
    }
    set late 0
    dict for {corner offset} $offsets {
      if {$offset > $window_ps} { set late 1 }
    }
    if {$late} {
      lappend late_leaves $name $current $text
    } else {
      lappend early $name [get_full_name $pin] $x $y $text
    }
  }

  foreach {name pin_name x y text} $early {
    if {$delay_cell eq ""} {
      puts "port skew: $name early ($text), no leaf net of its branch near the mean, left as it is"
      continue
    }
    incr port_skew_count
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin_name] -location [list $x $y] \
      -buffer_name portskew_$port_skew_count -net_name portskew_$port_skew_count
    puts "port skew: $name early ($text), $delay_cell ahead of its clock pin"
  }
  foreach {pin_name current best text} $moves {
    incr port_skew_count
    disconnect_pin $current $pin_name
    connect_pin $best $pin_name
    puts $text
  }

  # A late register with no such net: its leaf buffer takes the SLVT
  # flavour of its cell, which moves every register of that leaf earlier
  set swapped {}
  foreach {name net_name text} $late_leaves {
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    set cell_name [[$driver getInst] getName]
    set master [[[$driver getInst] getMaster] getName]
    if {$cell_name in $swapped} {
      puts "port skew: $name late ($text), on leaf buffer $cell_name, now $master"
      continue
    }
    set faster [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
    if {[string match ICG* $master] || $faster eq $master} {
      puts "port skew: $name late ($text), no leaf net of its branch near the mean and no faster leaf buffer, left as it is"
      continue
    }
    replace_cell [get_cells $cell_name] $faster
    lappend swapped $cell_name
    incr port_skew_count
    puts "port skew: $name late ($text), leaf buffer $cell_name from $master to $faster"
  }

  puts "port skew: $port_skew_count changes"
}
