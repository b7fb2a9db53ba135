# ==============================================================================
# clock_gate_split.tcl    Synthesis clock gates split by register cluster
# ==============================================================================

# Synthesis gives one clock gate to each enable, however far apart its
# registers lie. A gate over a whole lane drove a five-level tree of its
# own below a three-level root tree, 566 ps from the pin at SS (runs r21).
# Each such gate is copied once for every cluster of its registers, and a
# copy takes the same clock, enable and scan enable as the original, so
# every register is gated exactly as before. The copies stand at their
# cluster's centre and become sinks of the root tree, so the distance is
# covered once, by the root tree, and each copy drives its cluster alone.

# Registers of a set split at the median of the longer side of their box
# until each part has at most size registers within a box of span um
proc split_clusters {entries size span} {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $size && $width + $height <= $span} {
    return [list $entries]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index [lsort -index 0 $entries]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_clusters [lrange $sorted $half end] $size $span]]
}

proc split_clock_gates {root_gates size span small_master large_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set small [$db findMaster $small_master]
  set large [$db findMaster $large_master]

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $root_gates
        && ![string match *u_clk_gate* [$inst getName]]} {
      lappend gates [list [$inst getName] $inst]
    }
  }

  set copies 0
  set split 0
  foreach pair [lsort -index 0 $gates] {
    set gate [lindex $pair 1]
    set name [lindex $pair 0]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }

    # Clock pins below the gate, with their instance centres
    set entries {}
    set nested 0
    foreach term [$output getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        set nested 1
      }
      set box [$inst getBBox]
      lappend entries [list "[$inst getName]/[[$term getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $term]
    }
    if {$nested || ![llength $entries]} {
      continue
    }

    set clusters [split_clusters $entries $size $span]
    set index 0
    foreach cluster $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $cluster {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set x [expr {round($sum_x / [llength $cluster] * $dbu)}]
      set y [expr {round($sum_y / [llength $cluster] * $dbu)}]
      set master [expr {[llength $cluster] > $size / 2 ? $large : $small}]

      if {$index == 0} {
        set copy $gate
        $copy swapMaster $master
      } else {
        set copy [odb::dbInst_create $block $master ${name}_split_$index]
        set net [odb::dbNet_create $block [$output getName]_split_$index]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach entry $cluster {
          set term [lindex $entry 3]
          $term disconnect
          $term connect $net
        }
        incr copies
      }

      # Scan enable from the cluster's own branch of the scan-enable tree,
      # since the branch at the gate's old place can lie across the die
      foreach entry $cluster {
        set enable [[[lindex $entry 3] getInst] findITerm SE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
          [$copy findITerm SE] disconnect
          [$copy findITerm SE] connect [$enable getNet]
          break
        }
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
    if {$index > 1} {
      incr split
    }
  }
  puts "clock gate split: $split gates split into $copies more copies (clusters of at most $size registers within $span um)"
  return $copies
}
