# ==============================================================================
# clock_relocate.tcl    Clock buffers moved beside the sinks they drive
# ==============================================================================

# The tree builder places its buffers at the taps of its own topology, and a
# tap over an SRAM is legalized to the nearest free row, often in another
# channel between the SRAMs. The leaf net then crosses the SRAM and its
# registers see a slow edge (runs r15: 65 to 80 ps at TT against 60). Each
# buffer whose loads lie far from it is moved onto the load nearest their
# centroid, and legalization later finds it a site there.

proc clock_buffer_loads {inst} {
  set term [$inst findITerm Y]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach load [[$term getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [$load getInst]
    }
  }
  return $loads
}

proc relocate_clock_buffers {pattern limit_um} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set limit [expr {$limit_um * $dbu}]
  set moved 0

  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }

    # Only buffers that drive sinks move. A branch point of the tree stays
    # where the builder balanced it, and dummy loads go with their buffer.
    set loads {}
    set dummies {}
    set branch 0
    foreach load [clock_buffer_loads $inst] {
      set name [$load getName]
      if {[string match clkload* $name]} {
        lappend dummies $load
      } elseif {[string match clkbuf_* $name]} {
        set branch 1
      } else {
        lappend loads $load
      }
    }
    if {$branch || ![llength $loads]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [$load getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y
    if {abs($x - $center_x) + abs($y - $center_y) <= $limit} {
      continue
    }

    # The load nearest the centroid stands in a row, never on an SRAM
    set nearest ""
    set best 1e30
    foreach load $loads {
      if {[[$load getMaster] isBlock]} {
        continue
      }
      lassign [$load getLocation] lx ly
      set distance [expr {abs($lx - $center_x) + abs($ly - $center_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $load
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign [$nearest getLocation] nx ny
    if {abs($x - $nx) + abs($y - $ny) <= $limit} {
      continue
    }
    foreach cell [concat [list $inst] $dummies] {
      $cell setLocation $nx $ny
      $cell setPlacementStatus PLACED
    }
    incr moved
    puts [format "clock relocate: %s moved %.1f um to %s" [$inst getName] \
      [expr {(abs($x - $nx) + abs($y - $ny)) / $dbu}] [$nearest getName]]
  }
  puts "clock relocate: $moved moves of buffers over $limit_um um from their loads"
}
