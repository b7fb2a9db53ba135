# ==============================================================================
# scan_enable_tree.tcl    Placed buffer tree of a test-mode input
# ==============================================================================

# Sourced after global placement. The loads of the port's net are split by
# location into compact clusters, each driven by a buffer at its centroid,
# and the buffers are clustered again, level by level, until the port drives
# few enough. The enable is static in functional operation, so RVT cells
# serve and only the transition limit sizes the tree.

# Pins of a net other than its driver, as OpenDB terminals
proc enable_tree_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

proc enable_tree_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {term x y} at the median of its wider side until every
# part holds at most the given number of pins
proc enable_tree_split {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]

  # Parts a whole number of clusters wide keep the clusters even
  set clusters [expr {int(ceil([llength $entries] / double($limit)))}]
  set half [expr {int(ceil($clusters / 2.0)) * [llength $entries] / $clusters}]
  return [concat [enable_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [enable_tree_split [lrange $sorted $half end] $limit]]
}

# levels: a list of {cell fanout}, from the leaves up. The last level is
# repeated until one buffer drives the tree, which the port's own input
# buffer then feeds.
proc build_enable_tree {port levels} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set net [[$block findBTerm $port] getNet]
  set loads [enable_tree_loads $net]
  set total [llength $loads]
  set level 0
  set buffers 0

  while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] cell fanout
    if {$level > 0 && [llength $loads] == 1} {
      break
    }
    set entries {}
    foreach term $loads {
      lappend entries [list $term {*}[enable_tree_location $term]]
    }

    set drivers {}
    set index 0
    foreach cluster [enable_tree_split $entries $fanout] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $cluster {
        lassign $entry term x y
        lappend pins [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set center [list [expr {$sum_x / [llength $cluster] / $dbu}] [expr {$sum_y / [llength $cluster] / $dbu}]]
      set name ${port}_tree_${level}_$index
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location $center \
        -buffer_name $name -net_name $name

      # The buffer takes a numbered name, so it is found through its load
      set buffer [[[[lindex $cluster 0 0] getNet] getFirstOutput] getInst]
      lappend drivers [$buffer findITerm A]
      incr index
      incr buffers
    }
    puts "enable tree $port: level $level, $index buffers of $cell for [llength $loads] pins"
    set loads $drivers
    incr level
  }
  puts "enable tree $port: $buffers buffers in $level levels for $total pins"
}

# Worst transition at the pins that the port's tree feeds, which must stay
# within the limit, because no later repair sees these nets as timed
proc check_enable_tree {port pin_name limit_ps} {
  set block [ord::get_db_block]
  set worst 0.0
  set worst_pin ""
  foreach inst [$block getInsts] {
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/$pin_name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$inst getName]/$pin_name
    }
  }
  puts [format "enable tree %s: worst transition %.1f ps at %s" $port $worst $worst_pin]
  if {$worst > $limit_ps} {
    error [format "enable tree %s: %.1f ps at %s, over %.0f ps" $port $worst $worst_pin $limit_ps]
  }
  return $worst
}
