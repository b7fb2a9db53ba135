# ==============================================================================
# flow_figures.tcl    Cell mix, area, slack and route figures
# ==============================================================================

# Sourced in a session with both corners loaded and parasitics estimated.
# Fill and tap cells count towards utilization but not as cells.

set slvt_limit_pct 35.0

# First value after a name in a figures or report file, or "n/a"
proc figure_from {file name} {
  if {![file exists $file]} {
    return n/a
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^$name\\s+(\\S+)" $text -> value]} {
    return $value
  }
  return n/a
}

proc write_final_figures {file stage grt_report route_figures} {
  global slvt_limit_pct
  set block [ord::get_db_block]
  set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]

  set cells 0
  set flops 0
  set slvt 0
  set lvt 0
  set rvt 0
  set taps 0
  set fill 0
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      incr taps
      set physical_area [expr {$physical_area + $area}]
    } elseif {[string match FILLER* $name]} {
      incr fill
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      switch -glob -- $name {
        *_SL { incr slvt }
        *_L  { incr lvt }
        *_R  { incr rvt }
      }
      if {[string match SDFH* $name]} {
        incr flops
      }
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
  set die_area [expr {[$die dx] * [$die dy] * $to_um2}]
  set slvt_pct [expr {100.0 * $slvt / $cells}]

  set handle [open $file w]
  puts $handle [format "%-22s %s" stage $stage]
  puts $handle [format "%-22s %d" cells $cells]
  puts $handle [format "%-22s %d" scan_flops $flops]
  puts $handle [format "%-22s %d" tap_cells $taps]
  puts $handle [format "%-22s %d" fill_cells $fill]
  puts $handle [format "%-22s %.1f" lvt_pct [expr {100.0 * $lvt / $cells}]]
  puts $handle [format "%-22s %.1f" rvt_pct [expr {100.0 * $rvt / $cells}]]
  puts $handle [format "%-22s %.1f" slvt_pct $slvt_pct]
  puts $handle [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $handle [format "%-22s %.1f" macro_area_um2 $macro_area]
  puts $handle [format "%-22s %.1f" core_area_um2 $core_area]
  puts $handle [format "%-22s %.1f" die_area_um2 $die_area]
  puts $handle [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
  foreach corner {ss ff} {
    puts $handle [format "%-22s %.1f" wns_${corner}_ps [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%-22s %.1f" tns_${corner}_ps [sta::total_negative_slack -corner $corner -max]]
    puts $handle [format "%-22s %.1f" hold_wns_${corner}_ps [sta::worst_slack -corner $corner -min]]
  }
  puts $handle [format "%-22s %s" grt_overflow [figure_from $grt_report overflow]]
  puts $handle [format "%-22s %s" router_violations [figure_from $route_figures router_violations]]
  close $handle

  if {$slvt_pct > $slvt_limit_pct} {
    error [format "SLVT share %.1f%% is over %.0f%%" $slvt_pct $slvt_limit_pct]
  }
}
