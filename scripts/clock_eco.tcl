# ==============================================================================
# clock_eco.tcl    Clock-tree corrections on the extracted wires of the route
# ==============================================================================

# Sourced by the ECO stage after scripts/clock_report.tcl and
# scripts/port_skew.tcl, with both corners loaded and the routed wires'
# SPEF read. Two faults of the routed tree that the tree stage's estimates
# did not show (runs r18):
#
# - The tree builder can hang a register on a net of the tree's middle
#   level, whose other loads are the next level's buffers. The register then
#   sees that net's long wire (g_lane[1].u_lane.s5_weight[0][0], 100 um from
#   its driver, 76.7 ps at TT against the 60 ps clock-pin limit). Such a
#   register moves to the nearest leaf net among its net's other loads.
# - A branch-alignment buffer can drive a long wire to its clock gate (a
#   BUFx2 at 100 ps of slew and 98 ps of delay at SS), so that the whole
#   gated group arrives late and its port registers miss the port-skew
#   window (u_fmem.write_data_q[2][120], +57.5 ps at SS against 46.9). The
#   weakest driver on such a register's clock path, where its output slew
#   at SS is over slew_ps, is sized up one size at a time until the register
#   lies inside the window, and a size is kept only where no more port
#   registers end outside the window and setup slack is not lost.
#   Only a buffer whose registers all lie in the late register's group is
#   a candidate: in r20 a shared trunk buffer (clkbuf_1_1_0_clk_free) was
#   sized for one group and cost 38.9 ps of setup elsewhere.

set clock_eco_count 0

# A clock buffer's output net and the loads that are clock buffers
proc clock_eco_buffer_loads {net} {
  set buffers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match clkbuf_* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Register clock pins on a net that also drives tree buffers, with their
# slew at SS over limit_ps: a list of {pin term net slew}
proc registers_on_middle_nets {limit_ps} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$term getNet]
    if {$net eq "NULL" || ![llength [clock_eco_buffer_loads $net]]} {
      continue
    }
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    if {$slew > $limit_ps} {
      lappend found [list $pin $term $net $slew]
    }
  }
  return $found
}

# Each such register moves to the nearest leaf net among its net's loads
proc adopt_leaf_nets {limit_ps} {
  global clock_eco_count
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set moves {}
  foreach entry [registers_on_middle_nets $limit_ps] {
    lassign $entry pin term net slew
    set inst [$term getInst]
    # Leaf buffers among the net's loads: their own nets drive no buffer
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach buffer [clock_eco_buffer_loads $net] {
      set out [[$buffer findITerm Y] getNet]
      if {$out eq "NULL" || [llength [clock_eco_buffer_loads $out]]} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {(abs($bx - $x) + abs($by - $y)) / $dbu}]
      if {$distance < $best_distance} {
        set best $out
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock eco: [$inst getName] on [$net getName] at [format %.1f $slew] ps, no leaf net among its loads, left as it is"
      continue
    }
    lappend moves [get_full_name $pin] [$net getName] [$best getName] \
      [format "clock eco: %s on middle-level net %s at %.1f ps, moved to leaf net %s, %.1f um away" \
        [get_full_name [$pin instance]] [$net getName] $slew [$best getName] $best_distance]
  }
  foreach {pin_name from to text} $moves {
    disconnect_pin $from $pin_name
    connect_pin $to $pin_name
    incr clock_eco_count
    puts $text
  }
  puts "clock eco: [expr {[llength $moves] / 4}] registers moved from middle-level nets to leaf nets"
}

# Buffers on the clock path of a register, nearest first, through the
# clock gates up to the clock port
proc clock_path_buffers {inst} {
  set buffers {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers $cell
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

# Stronger buffers of the same flavour, in order of drive
proc stronger_buffers {master} {
  if {![regexp {^BUF(x[0-9]+[a-z]*)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
    return {}
  }
  set sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  set found 0
  set result {}
  foreach candidate $sizes {
    if {$found && [[ord::get_db] findMaster BUF${candidate}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend result BUF${candidate}_ASAP7_75t_$flavour
    }
    if {$candidate eq $size} {
      set found 1
    }
  }
  return $result
}

# Group of a register as the branch alignment keys it: its clock gate,
# or its leaf net where the free clock or a root gate drives it
proc register_group {inst} {
  set branch [clock_branch $inst]
  set root 0
  if {$branch ne "?" && $branch ne "free"} {
    set root [string match u_clkctl.* $branch]
  }
  if {$branch eq "?" || $branch eq "free" || $root} {
    return "net:[[[$inst findITerm CLK] getNet] getName]"
  }
  return "gate:$branch"
}

# True when every register below a buffer, through buffers only, is in
# group; a gate or a macro below it belongs to another group
proc buffer_serves_group {buffer group} {
  set nets [list [[$buffer findITerm Y] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        return 0
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[register_group $inst] ne $group} {
          return 0
        }
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 1
}

# Faster gates for a gate copy that drives its registers directly: larger
# sizes of its flavour, then the SLVT flavour
proc stronger_gates {master} {
  if {![regexp {^ICGx([2-5])_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
    return {}
  }
  set result {}
  if {$flavour eq "L"} {
    for {set bigger [expr {$size + 1}]} {$bigger <= 5} {incr bigger} {
      lappend result ICGx${bigger}_ASAP7_75t_L
    }
    set size [expr {max($size, 4) - 1}]
  }
  for {set bigger [expr {$size + 1}]} {$bigger <= 5} {incr bigger} {
    if {$bigger >= 4} {
      lappend result ICGx${bigger}_ASAP7_75t_SL
    }
  }
  return $result
}

proc speed_late_port_groups {window_ps slew_ps} {
  global clock_eco_count
  set tried {}
  dict for {name entry} [port_skew_outliers $window_ps] {
    # An earlier change may have brought this register inside already
    set outliers [port_skew_outliers $window_ps]
    if {![dict exists $outliers $name]} {
      puts "clock eco: $name inside the window after the changes above"
      continue
    }
    lassign [dict get $outliers $name] pin offsets
    set late 0
    dict for {corner offset} $offsets {
      if {$offset > $window_ps} { set late 1 }
    }
    if {!$late} {
      continue
    }
    # The weakest driver on the path: the buffer with the slowest output
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [register_group $inst]
    set weakest ""
    set worst 0.0
    foreach buffer [clock_path_buffers $inst] {
      if {![buffer_serves_group $buffer $group]} {
        continue
      }
      set slew [expr {[get_property [get_pins [$buffer getName]/Y] slew_max] * 1.0}]
      if {$slew > $worst} {
        set worst $slew
        set weakest $buffer
      }
    }
    if {$weakest ne "" && [$weakest getName] in $tried} {
      puts "clock eco: $name late, behind [$weakest getName], which is sized above"
      continue
    }
    # A split gate copy drives its group alone, so it is the candidate
    # where no buffer of the group is slow
    set sizes {}
    if {$weakest eq "" || $worst <= $slew_ps} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match gate:* $group]
          && [[$driver getInst] getName] eq [string range $group 5 end]} {
        set weakest [$driver getInst]
        set sizes [stronger_gates [[$weakest getMaster] getName]]
        set worst [expr {[get_property [get_pins [$weakest getName]/GCLK] slew_max] * 1.0}]
      }
      if {![llength $sizes] || [$weakest getName] in $tried} {
        puts [format "clock eco: %s late (%s), no clock buffer of its own group on its path over %.0f ps and no faster gate, left as it is" \
          $name [join [lmap {c o} $offsets {format "%s %+.1f" $c $o}] ", "] $slew_ps]
        continue
      }
    } else {
      set sizes [stronger_buffers [[$weakest getMaster] getName]]
    }
    lappend tried [$weakest getName]
    set original [[$weakest getMaster] getName]
    set before [llength [dict keys [port_skew_outliers $window_ps]]]
    set setup_before [sta::worst_slack -max]
    set kept $original
    foreach master $sizes {
      replace_cell [get_cells [$weakest getName]] $master
      set now [port_skew_outliers $window_ps]
      set count [llength [dict keys $now]]
      if {$count > $before || [sta::worst_slack -max] < $setup_before} {
        break
      }
      set kept $master
      if {![dict exists $now $name]} {
        break
      }
    }
    replace_cell [get_cells [$weakest getName]] $kept
    if {$kept ne $original} {
      incr clock_eco_count
    }
    puts [format "clock eco: %s late (%s), %s at %.1f ps of slew from %s to %s" \
      $name [join [lmap {c o} $offsets {format "%s %+.1f" $c $o}] ", "] [$weakest getName] $worst $original $kept]
  }
}
