# ==============================================================================
# leakage_recovery.tcl    Threshold-flavour swaps for standard-cell leakage
# ==============================================================================

# Sourced in a session with the ss and ff scenes, the built-tree SDC and
# parasitics loaded. Cells change flavour in place, since the three flavours
# share footprint and pins. recover_leakage returns 1 when its swaps are
# kept and 0 when all of them were reverted.
#
# The refresh script must restore the parasitics of the whole design (the
# ECO stage reads its SPEF again). It runs before the first and the final
# figures, because the swaps are timed on placement estimates of their nets.

# RVT delay is 1.24 to 1.37 times LVT at SS in the kit's tables, and an SDFH
# loses 33 to 43 ps of clock-to-Q and setup time from L to R
namespace eval ::leakage {
  variable clock_names      {^(clkbuf_|clkload|clkbal_|portskew_|clk_trunk_buf$|clk_free_buf$)}
  variable skipped_masters  {ICG* TAPCELL* FILLER* DECAP*}
  variable register_masters {SDF* DFF* ASYNC_DFF* DHL* DLL*}
  variable delay_ratio      0.4
  variable register_guard   45.0
  variable other_guards     {150.0 100.0 60.0 40.0 25.0}
  variable trial_limit      400
  variable tolerance        0.001

  variable db_insts
  variable sta_insts
  variable original
  variable current
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc ::leakage::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc ::leakage::lower {master} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    return ""
  }
  return $stem[dict get {SL L L R} $flavour]
}

proc ::leakage::flavour {master} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
  return $flavour
}

proc ::leakage::pins {sinst} {
  set pins {}
  set iterator [$sinst pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Any output carrying a clock puts the cell on the clock network
proc ::leakage::drives_clock {sinst} {
  foreach pin [pins $sinst] {
    if {[$pin is_driver] && [sta::pin_property $pin clocks] ne ""} {
      return 1
    }
  }
  return 0
}

# Cells that may move down, sorted by name
proc ::leakage::collect {} {
  variable clock_names
  variable skipped_masters
  variable db_insts
  variable sta_insts
  variable original
  variable current
  set db [ord::get_db]
  set db_insts {}
  set sta_insts {}
  set original {}
  foreach sinst [get_cells *] {
    set inst [sta::sta_to_db_inst $sinst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set target [lower $master_name]
    if {$target eq "" || [$inst isDoNotTouch] || [$master isBlock]
        || [matches $master_name $skipped_masters]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $clock_names $name] || [drives_clock $sinst]} {
      continue
    }
    set target_master [$db findMaster $target]
    if {$target_master eq "NULL" || [sta::find_liberty_cell $target] eq "NULL"
        || [$target_master getWidth] != [$master getWidth]
        || [$target_master getHeight] != [$master getHeight]} {
      continue
    }
    dict set db_insts $name $inst
    dict set sta_insts $name $sinst
    dict set original $name $master_name
  }
  set current $original
  return [lsort [dict keys $original]]
}

# Worst setup and hold slack over the cell's pins and both scenes, and the
# worst setup slack at the outputs of the cells that it drives, in ps. A
# slower output slew also reaches paths that only pass one of its loads (up
# to 4 ps on failing endpoints at SS when only the cell's own pins were
# checked). Pin slacks follow the swaps incrementally and matched a full
# update within 0.0001 ps on 2,000 swaps.
proc ::leakage::slacks {name} {
  variable sta_insts
  set setup 1e30
  set hold 1e30
  set side 1e30
  foreach pin [pins [dict get $sta_insts $name]] {
    set value [sta::pin_property $pin slack_max]
    if {[string is double -strict $value] && $value < $setup} {
      set setup $value
    }
    set value [sta::pin_property $pin slack_min]
    if {[string is double -strict $value] && $value < $hold} {
      set hold $value
    }
    if {![$pin is_driver] || [$pin net] eq "NULL"} {
      continue
    }
    set iterator [[$pin net] pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {![$load is_load] || [$load is_top_level_port]} {
        continue
      }
      foreach output [pins [$load instance]] {
        if {[$output is_driver]} {
          set value [sta::pin_property $output slack_max]
          if {[string is double -strict $value] && $value < $side} {
            set side $value
          }
        }
      }
    }
    $iterator finish
  }
  return [list $setup $hold $side]
}

proc ::leakage::acceptable {before after setup_margin hold_margin} {
  variable tolerance
  lassign $before setup hold side
  lassign $after new_setup new_hold new_side
  return [expr {$new_setup >= min($setup, $setup_margin) - $tolerance
                && $new_hold >= min($hold, $hold_margin) - $tolerance
                && $new_side >= min($side, $setup_margin) - $tolerance}]
}

# A swap leaves the nets of the cell without their estimated wires (an input
# net read 0 fF against 0.164 fF), so they are estimated again
proc ::leakage::swap {name master} {
  variable db_insts
  variable sta_insts
  [dict get $db_insts $name] swapMaster [[ord::get_db] findMaster $master]
  if {[est::have_estimated_parasitics]} {
    foreach pin [pins [dict get $sta_insts $name]] {
      set net [$pin net]
      if {$net ne "NULL"} {
        est::estimate_parasitic_net $net
      }
    }
  }
}

proc ::leakage::revert_all {} {
  variable original
  variable current
  set count 0
  foreach name [lsort [dict keys $original]] {
    if {[dict get $current $name] ne [dict get $original $name]} {
      swap $name [dict get $original $name]
      dict set current $name [dict get $original $name]
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Worst and total slack of each scene after a full timing update. The
# incremental worst slack went stale after 50 swaps and reverts (FF setup
# read -285.7 ps against 129.8 ps in a full update), so the global checks
# never rely on it.
proc ::leakage::figures {} {
  sta::delays_invalid
  set figures {}
  foreach scene {ss ff} {
    dict set figures $scene setup     [sta::worst_slack -corner $scene -max]
    dict set figures $scene hold      [sta::worst_slack -corner $scene -min]
    dict set figures $scene setup_tns [sta::total_negative_slack -corner $scene -max]
    dict set figures $scene hold_tns  [sta::total_negative_slack -corner $scene -min]
  }
  return $figures
}

# Standard-cell leakage at SS in watts
proc ::leakage::standard_leakage {} {
  set scene [sta::find_scene ss]
  set total 0.0
  foreach sinst [get_cells *] {
    if {![[[sta::sta_to_db_inst $sinst] getMaster] isBlock]} {
      set total [expr {$total + [lindex [sta::instance_power $sinst $scene] 2]}]
    }
  }
  return $total
}

# Figures after a refresh, and the checks that fail against the first
# figures as {scene type limit value}. A refresh that fails leaves nothing
# to check, which counts as a failed check.
proc ::leakage::check {refresh before setup_margin hold_margin} {
  variable tolerance
  if {[catch {uplevel #0 $refresh} message]} {
    puts "leakage: refresh failed: $message"
    return [list {} refresh]
  }
  set after [figures]
  set failed {}
  foreach scene {ss ff} {
    foreach {type margin} [list setup $setup_margin hold $hold_margin] {
      set limit [expr {min([dict get $before $scene $type], $margin)}]
      set value [dict get $after $scene $type]
      if {$value < $limit - $tolerance} {
        lappend failed [list $scene $type $limit $value]
      }
    }
  }
  return [list $after $failed]
}

# ------------------------------------------------------------------------------
# Swap passes
# ------------------------------------------------------------------------------

# Swaps every named cell one flavour down and reverts each one whose pins
# fall below min(before, margin), until the kept cells all pass. A failing
# path holds every swapped cell on it, so all of them go back.
proc ::leakage::batch {label names slacks setup_margin hold_margin} {
  variable current
  set start [clock milliseconds]
  foreach name $names {
    swap $name [lower [dict get $current $name]]
  }
  set kept $names
  set reverted {}
  while {[llength $kept]} {
    set failed {}
    foreach name $kept {
      if {![acceptable [dict get $slacks $name] [slacks $name] $setup_margin $hold_margin]} {
        lappend failed $name
      }
    }
    if {![llength $failed]} {
      break
    }
    set failing {}
    foreach name $failed {
      swap $name [dict get $current $name]
      dict set failing $name 1
    }
    set kept [lmap name $kept {
      if {[dict exists $failing $name]} {
        continue
      }
      set name
    }]
    lappend reverted {*}$failed
  }
  foreach name $kept {
    dict set current $name [lower [dict get $current $name]]
  }
  puts [format "leakage: %-28s %6d swapped %6d reverted %7.1f s" $label [llength $names] \
    [llength $reverted] [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $reverted
}

# One cell at a time, largest setup slack first
proc ::leakage::trials {names slacks setup_margin hold_margin} {
  variable current
  variable trial_limit
  set start [clock milliseconds]
  set order {}
  foreach name $names {
    lappend order [list $name [lindex [dict get $slacks $name] 0]]
  }
  set order [lsort -real -decreasing -index 1 [lsort -index 0 $order]]
  set tried 0
  set kept 0
  foreach item [lrange $order 0 [expr {$trial_limit - 1}]] {
    set name [lindex $item 0]
    set before [slacks $name]
    if {[lindex $before 0] < $setup_margin} {
      continue
    }
    incr tried
    set master [dict get $current $name]
    swap $name [lower $master]
    if {![acceptable $before [slacks $name] $setup_margin $hold_margin]} {
      swap $name $master
    } else {
      dict set current $name [lower $master]
      incr kept
    }
  }
  puts [format "leakage: %-28s %6d tried   %6d kept     %7.1f s" "single trials, [llength $names] left" \
    $tried $kept [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Swapped cells on the paths that break a check or driving one of their
# cells, and swapped registers that share a clock net with the path's own
# registers, whose clock pin load moves the path's clock arrival
proc ::leakage::culprits {failed} {
  variable original
  variable current
  set on_paths {}
  set ends {}
  foreach failure $failed {
    lassign $failure scene type limit
    set delay [dict get {setup max hold min} $type]
    # Path objects do not outlive the next timing query, so their pins are
    # taken first
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $limit \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path startpoint] [get_property $path endpoint]
      foreach point [get_property $path points] {
        lappend on_paths [get_property $point pin]
      }
    }
  }
  set names {}
  foreach pin $on_paths {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set names [$inst getName] 1
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict set names [[$driver getInst] getName] 1
        }
      }
    }
  }
  foreach end $ends {
    if {[$end is_top_level_port]} {
      continue
    }
    foreach pin [pins [$end instance]] {
      if {![$pin is_load] || [sta::pin_property $pin clocks] eq "" || [$pin net] eq "NULL"} {
        continue
      }
      foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        dict set names [[$term getInst] getName] 1
      }
    }
  }
  set swapped {}
  foreach name [lsort [dict keys $names]] {
    if {[dict exists $original $name] && [dict get $current $name] ne [dict get $original $name]} {
      lappend swapped $name
    }
  }
  return $swapped
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc ::leakage::report_swaps {} {
  variable original
  variable current
  variable register_masters
  set counts {}
  foreach name [dict keys $original] {
    set from [dict get $original $name]
    set to [dict get $current $name]
    if {$from eq $to} {
      continue
    }
    set kind "[flavour $from] to [flavour $to]"
    set class [expr {[matches $from $register_masters] ? "sequential" : "other"}]
    dict incr counts "$kind $class"
    dict incr counts "$kind total"
    dict incr counts "total $class"
    dict incr counts "total total"
  }
  puts "leakage: swaps by kind and cell class"
  puts [format "  %-10s %10s %10s %10s" kind sequential other total]
  foreach kind {"SL to L" "SL to R" "L to R" total} {
    set row [format "  %-10s" $kind]
    foreach class {sequential other total} {
      append row [format " %10d" [expr {[dict exists $counts "$kind $class"] ? [dict get $counts "$kind $class"] : 0}]]
    }
    puts $row
  }
}

proc ::leakage::report_slacks {before after setup_margin hold_margin} {
  puts "leakage: worst and total slack (ps)"
  puts [format "  %-10s %10s %10s %10s %12s %12s" check before after limit tns_before tns_after]
  foreach scene {ss ff} {
    foreach {type margin} [list setup $setup_margin hold $hold_margin] {
      puts [format "  %-10s %10.2f %10.2f %10.2f %12.1f %12.1f" "$scene $type" \
        [dict get $before $scene $type] [dict get $after $scene $type] \
        [expr {min([dict get $before $scene $type], $margin)}] \
        [dict get $before $scene ${type}_tns] [dict get $after $scene ${type}_tns]]
    }
  }
}

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

proc recover_leakage {setup_margin_ps hold_margin_ps {refresh {estimate_parasitics -placement}}} {
  set start [clock milliseconds]
  foreach scene {ss ff} {
    if {[sta::find_scene $scene] eq "NULL"} {
      error "leakage recovery needs the ss and ff scenes, $scene is not loaded"
    }
  }

  if {[catch {uplevel #0 $refresh} message]} {
    puts "leakage: FAILED, refresh failed before any swap: $message"
    return 0
  }
  set before [::leakage::figures]
  set leakage_before [::leakage::standard_leakage]
  set names [::leakage::collect]
  puts "leakage: [llength $names] cells may move down a flavour"

  # Passes from the widest slack down
  set period 1e30
  foreach clock [all_clocks] {
    set period [expr {min($period, [get_property $clock period])}]
  }
  # With every cell on a path swapped, the path slows by at most the delay
  # ratio times its own delay (period less slack), hence this slack floor
  set ratio $::leakage::delay_ratio
  set floor [expr {($ratio * $period + $setup_margin_ps) / (1.0 + $ratio)}]
  set passes [list "setup slack over [format %.0f $floor] ps" $floor all \
                   "registers, [format %.0f $::leakage::register_guard] ps over margin" \
                   [expr {$setup_margin_ps + $::leakage::register_guard}] registers]
  foreach guard $::leakage::other_guards {
    lappend passes "all, [format %.0f $guard] ps over margin" [expr {$setup_margin_ps + $guard}] all
  }

  set tried {}
  foreach {label threshold class} $passes {
    set slacks {}
    set selected {}
    foreach name $names {
      set master [dict get $::leakage::current $name]
      if {[dict exists $tried $name $master] || [::leakage::lower $master] eq ""
          || ($class eq "registers" && ![::leakage::matches $master $::leakage::register_masters])} {
        continue
      }
      set values [::leakage::slacks $name]
      if {[lindex $values 0] >= $threshold} {
        dict set slacks $name $values
        lappend selected $name
        dict set tried $name $master 1
      }
    }
    ::leakage::batch $label $selected $slacks $setup_margin_ps $hold_margin_ps
  }

  # Cells left with slack over the margin are tried one at a time
  set slacks {}
  set remaining {}
  foreach name $names {
    if {[::leakage::lower [dict get $::leakage::current $name]] eq ""} {
      continue
    }
    set values [::leakage::slacks $name]
    if {[lindex $values 0] >= $setup_margin_ps} {
      dict set slacks $name $values
      lappend remaining $name
    }
  }
  ::leakage::trials $remaining $slacks $setup_margin_ps $hold_margin_ps

  # Global checks on the refreshed parasitics. Cells on failing paths are
  # reverted twice at most before everything goes back.
  set arguments [list $before $setup_margin_ps $hold_margin_ps]
  lassign [::leakage::check $refresh {*}$arguments] after failed
  for {set attempt 1} {$attempt <= 2 && [llength $failed] && $failed ne "refresh"} {incr attempt} {
    set culprits [::leakage::culprits $failed]
    puts "leakage: [llength $failed] failing checks, [llength $culprits] swapped cells on their paths reverted"
    if {![llength $culprits]} {
      break
    }
    foreach name $culprits {
      ::leakage::swap $name [dict get $::leakage::original $name]
      dict set ::leakage::current $name [dict get $::leakage::original $name]
    }
    lassign [::leakage::check $refresh {*}$arguments] after failed
  }

  set kept 1
  if {[llength $failed]} {
    foreach failure $failed {
      if {$failure ne "refresh"} {
        lassign $failure scene type limit value
        puts [format "leakage: %s %s slack %.2f ps is below %.2f ps" $scene $type $value $limit]
      }
    }
    set count [::leakage::revert_all]
    catch {uplevel #0 $refresh}
    set after [::leakage::figures]
    puts "leakage: FAILED, all $count swaps reverted"
    set kept 0
  }

  set leakage_after [::leakage::standard_leakage]
  ::leakage::report_swaps
  ::leakage::report_slacks $before $after $setup_margin_ps $hold_margin_ps
  puts [format "leakage: standard-cell leakage at SS %.4f mW before, %.4f mW after (%.1f%% saved)" \
    [expr {1e3 * $leakage_before}] [expr {1e3 * $leakage_after}] \
    [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]]
  puts [format "leakage: run time %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $kept
}
