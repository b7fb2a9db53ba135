# ==============================================================================
# power_breakdown.tcl    Standard-cell power by clock-tree part
# ==============================================================================

# Sourced by scripts/idle_power.tcl with the design and parasitics read.
# Every instance is sorted into one part once, and each window then adds up
# instance power by part.

namespace eval ::breakdown {
  variable buffer_masters   {^(BUF|HB|INV|CKINV)}
  variable register_masters {SDF* DFF* ASYNC_DFF* DHL* DLL*}
  variable physical_masters {TAPCELL* FILLER* DECAP*}
  variable tolerance_pct    0.1

  variable roots
  variable sinks
  variable clocked_masters {}
  variable parts {}
  variable unclassified {}
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc ::breakdown::is_buffer {master} {
  variable buffer_masters
  return [regexp $buffer_masters $master]
}

proc ::breakdown::is_register {master} {
  variable register_masters
  foreach pattern $register_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc ::breakdown::is_root_gate {inst} {
  return [expr {[string match u_clkctl.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]}]
}

proc ::breakdown::signal_net {inst output} {
  foreach term [$inst getITerms] {
    set wanted [expr {$output ? [$term isOutputSignal] : [$term isInputSignal]}]
    if {$wanted && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# Root of a clock net, traced upward through buffers and synthesis gates:
# a root gate's name, free for the clk trunk and clk_free, pclk, or ? where
# the trace ends elsewhere
proc ::breakdown::root {net} {
  variable roots
  set visited {}
  set label ?
  for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists roots($name)]} {
      set label $roots($name)
      break
    }
    lappend visited $name
    if {$name in {clk clk_trunk clk_free}} {
      set label free
      break
    }
    if {$name eq "pclk"} {
      set label pclk
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_root_gate $inst]} {
      set label [$inst getName]
      break
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [signal_net $inst 0]
    } else {
      break
    }
  }
  foreach name $visited {
    set roots($name) $label
  }
  return $label
}

# First loads below a net that are not buffers, as {kind instance} with kind
# root_gate, gate, register or macro for a clock pin and data otherwise
proc ::breakdown::sinks {net} {
  variable sinks
  set name [$net getName]
  if {[info exists sinks($name)]} {
    return $sinks($name)
  }
  set sinks($name) {}
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$term getMTerm] getName]
    if {[is_buffer $master_name]} {
      set output [signal_net $inst 1]
      if {$output ne "NULL"} {
        lappend found {*}[sinks $output]
      }
    } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
      lappend found [list [expr {[is_root_gate $inst] ? "root_gate" : "gate"}] [$inst getName]]
    } elseif {[is_register $master_name] && $pin eq "CLK"} {
      lappend found [list register [$inst getName]]
    } elseif {[$master isBlock] && $pin eq "clk"} {
      lappend found [list macro [$inst getName]]
    } else {
      lappend found [list data [$inst getName]]
    }
  }
  set sinks($name) $found
  return $found
}

proc ::breakdown::where {root} {
  switch -- $root {
    free { return "on the free clock" }
    pclk { return "on pclk" }
  }
  return "behind $root"
}

# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

# Part of an alignment cell, from the first loads below it
proc ::breakdown::alignment_part {inst} {
  set output [signal_net $inst 1]
  if {$output eq "NULL"} {
    return ""
  }
  set kinds {}
  foreach sink [sinks $output] {
    dict lappend kinds {*}$sink
  }
  set root [root [signal_net $inst 0]]
  if {$root eq "?"} {
    return ""
  }
  if {[dict exists $kinds root_gate]} {
    set gates [lsort -unique [dict get $kinds root_gate]]
    return [list "alignment ahead of root gate" [join $gates ", "]]
  }
  if {[dict exists $kinds gate]} {
    return [list "alignment ahead of synthesis gates" [where $root]]
  }
  if {[dict exists $kinds register] || [dict exists $kinds macro]} {
    return [list "alignment at registers" [where $root]]
  }
  return ""
}

# Part of one instance as {part where}, or an empty list
proc ::breakdown::part_of {inst db_inst enable_buffers} {
  variable physical_masters
  variable clocked_masters
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set master_name [$master getName]

  if {[$master isBlock]} {
    return {"SRAM macros" ""}
  }
  foreach pattern $physical_masters {
    if {[string match $pattern $master_name]} {
      return {"tap and filler cells" ""}
    }
  }

  # Clock trunk and gates
  if {$name in {clk_trunk_buf clk_free_buf}} {
    return {"clk trunk" ""}
  }
  if {[is_root_gate $db_inst]} {
    return [list "root gate" $name]
  }
  if {[string match clkbal_* $name]} {
    return [alignment_part $db_inst]
  }
  if {[string match ICG* $master_name]} {
    set root [root [[$db_inst findITerm CLK] getNet]]
    return [expr {$root eq "?" ? {} : [list "synthesis clock gates" [where $root]]}]
  }

  # Registers
  if {[is_register $master_name]} {
    set term [$db_inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      return {}
    }
    set root [root [$term getNet]]
    return [expr {$root eq "?" ? {} : [list "registers" [where $root]]}]
  }

  # Buffers
  if {[string match scan_en_tree_* $name] || [dict exists $enable_buffers $name]} {
    return {"scan-enable tree" ""}
  }
  if {[is_buffer $master_name]} {
    set clock_buffer [regexp {^(clkbuf_|clkload|portskew_)} $name]
    set trunk 0
    set output [signal_net $db_inst 1]
    if {$output ne "NULL"} {
      foreach sink [sinks $output] {
        switch -- [lindex $sink 0] {
          data      {}
          root_gate { set trunk 1 }
          default   { set clock_buffer 1 }
        }
      }
    }

    # Repair buffers ahead of the root gates belong to the trunk
    if {$trunk} {
      return {"clk trunk" ""}
    }
    if {!$clock_buffer} {
      return {"other logic" ""}
    }
    set root [root [signal_net $db_inst 0]]
    return [expr {$root eq "?" ? {} : [list "clock-tree buffers" [where $root]]}]
  }

  # A cell with a register clock pin that no part above took stays
  # unclassified instead of being counted as logic
  if {[$inst liberty_cell] eq "NULL"} {
    return {}
  }
  if {![dict exists $clocked_masters $master_name]} {
    dict set clocked_masters $master_name \
      [llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]]
  }
  return [expr {[dict get $clocked_masters $master_name] ? {} : {"other logic" ""}}]
}

# Part and threshold flavour of every instance, keyed by the STA instance
proc ::breakdown::classify {} {
  variable parts
  variable unclassified
  set block [ord::get_db_block]

  # Buffers below the mode inputs
  set enable_buffers {}
  foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
          dict set enable_buffers [$inst getName] 1
          set output [signal_net $inst 1]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
  }

  set parts {}
  set unclassified {}
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set part [part_of $inst $db_inst $enable_buffers]
    if {![llength $part]} {
      lappend unclassified [$db_inst getName]
    }
    set flavour [regsub {^.*_ASAP7_75t_} [[$db_inst getMaster] getName] ""]
    dict set parts $inst [list $part $flavour]
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc ::breakdown::row_order {a b} {
  set order {
    "clk trunk" "root gate" "alignment ahead of root gate" "alignment ahead of synthesis gates"
    "alignment at registers" "clock-tree buffers" "synthesis clock gates" "registers"
    "scan-enable tree" "other logic" "tap and filler cells"
  }
  set rank_a [lsearch -exact $order [lindex $a 0]]
  set rank_b [lsearch -exact $order [lindex $b 0]]
  if {$rank_a != $rank_b} {
    return [expr {$rank_a - $rank_b}]
  }
  set places {"on the free clock" "1" "on pclk" "2"}
  set where_a [string map $places [regsub {^behind } [lindex $a 1] "0 "]]
  set where_b [string map $places [regsub {^behind } [lindex $b 1] "0 "]]
  return [string compare $where_a $where_b]
}

proc ::breakdown::format_row {label values total} {
  lassign $values count internal switching leakage sum
  set share -
  if {$total > 0.0} {
    set share [format %.2f [expr {100.0 * $sum / $total}]]
  }
  return [format "%-82s %7d %11.4f %11.4f %11.4f %11.4f %7s" $label $count \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $sum}] $share]
}

proc ::breakdown::add {sums key values} {
  upvar $sums table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0.0 0.0 0.0}
  }
  set sum {}
  foreach old [dict get $table $key] new [list 1 {*}$values] {
    lappend sum [expr {$old + $new}]
  }
  dict set table $key $sum
}

# Adds up the window's instance power by part and appends the table to
# file. The check compares the standard-cell sum with report_power (cells,
# in W) and returns 1 when it passes.
proc power_breakdown {window cells file} {
  variable ::breakdown::parts
  variable ::breakdown::unclassified
  variable ::breakdown::tolerance_pct
  if {![dict size $parts]} {
    ::breakdown::classify
  }

  set rows {}
  set flavours {}
  set macros {}
  set missing {}
  set standard {}
  set scene [sta::cmd_scene]
  dict for {inst entry} $parts {
    lassign $entry part flavour
    set values [sta::instance_power $inst $scene]
    if {[lindex $part 0] eq "SRAM macros"} {
      ::breakdown::add macros macros $values
      continue
    }
    ::breakdown::add standard cells $values
    if {[llength $part]} {
      ::breakdown::add rows $part $values
    } else {
      ::breakdown::add missing unclassified $values
    }
    if {[lindex $part 0] ne "tap and filler cells"} {
      ::breakdown::add flavours $flavour $values
    }
  }
  set standard [dict get $standard cells]
  set total [lindex $standard 4]

  set handle [open $file a]
  puts $handle "Standard-cell power by part, $window window, SS corner (mW)"
  puts $handle ""
  puts $handle [format "%-82s %7s %11s %11s %11s %11s %7s" part cells internal switching leakage total share_%]
  foreach key [lsort -command ::breakdown::row_order [dict keys $rows]] {
    lassign $key part where
    set label [string map {\\ ""} [expr {$where eq "" ? $part : "$part, $where"}]]
    puts $handle [::breakdown::format_row $label [dict get $rows $key] $total]
  }
  if {[dict exists $missing unclassified]} {
    puts $handle [::breakdown::format_row "unclassified" [dict get $missing unclassified] $total]
  }
  puts $handle [::breakdown::format_row "standard cells" $standard $total]
  if {[dict exists $macros macros]} {
    puts $handle [::breakdown::format_row "SRAM macros, not in the sum" [dict get $macros macros] 0.0]
  }

  # Sum of the parts against report_power
  set classified 0.0
  dict for {key values} $rows {
    set classified [expr {$classified + [lindex $values 4]}]
  }
  set difference [expr {$cells > 0.0 ? 100.0 * abs($classified - $cells) / $cells : 100.0}]
  set passed [expr {$difference <= $tolerance_pct && ![llength $unclassified]}]
  set check [format "parts %.4f mW, report_power %.4f mW, difference %.3f%% (limit %.1f%%), %d instances unclassified" \
    [expr {1e3 * $classified}] [expr {1e3 * $cells}] $difference $tolerance_pct [llength $unclassified]]
  puts $handle ""
  puts $handle "check: $check"

  # Leakage by threshold flavour
  puts $handle ""
  puts $handle "Standard-cell leakage by threshold flavour, $window window (mW)"
  puts $handle ""
  puts $handle [format "%-8s %7s %11s %7s" flavour cells leakage share_%]
  set leakage [lindex $standard 3]
  foreach {flavour label} {R RVT L LVT SL SLVT} {
    if {[dict exists $flavours $flavour]} {
      lassign [dict get $flavours $flavour] count internal switching cell_leakage
      puts $handle [format "%-8s %7d %11.4f %7.2f" $label $count [expr {1e3 * $cell_leakage}] \
        [expr {$leakage > 0.0 ? 100.0 * $cell_leakage / $leakage : 0.0}]]
      dict unset flavours $flavour
    }
  }
  dict for {flavour values} $flavours {
    lassign $values count internal switching cell_leakage
    puts $handle [format "%-8s %7d %11.4f %7.2f" other $count [expr {1e3 * $cell_leakage}] \
      [expr {$leakage > 0.0 ? 100.0 * $cell_leakage / $leakage : 0.0}]]
  }
  puts $handle ""
  puts $handle ""
  close $handle

  if {$passed} {
    puts "BREAKDOWN $window: $check"
  } else {
    puts "BREAKDOWN FAIL: $window window, $check"
    foreach name [lrange [lsort $unclassified] 0 19] {
      puts "BREAKDOWN unclassified: $name"
    }
  }
  return $passed
}
