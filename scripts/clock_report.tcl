# ==============================================================================
# clock_report.tcl    Clock insertion delay and skew at registers
# ==============================================================================

# Sourced in a session whose SDC has read /opt/signoff/sdc.tcl, with the
# tree built and parasitics estimated. Latencies are the midpoint of the
# early and late arrival at each clock pin, as for the port budgets.

# Registers on port paths may lie this far from their clock's mean
set port_skew_pct   5.0
set port_skew_floor 30.0

proc clock_stats {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0.0 0.0 0.0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

# Registers that a port reaches or that reach a port, as a dict of names
proc port_registers {} {
  set mode_pins {scan_en test_mode}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $mode_pins} {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    if {[$pin instance] ne "NULL"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[$pin instance] ne "NULL"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}

proc write_clock_report {file stage} {
  global port_skew_pct port_skew_floor

  # Every register and macro clock pin, by clock and corner, in ps
  set macro_masters [::clock_arrival::macros]
  set latencies [::clock_arrival::latencies]

  set port_registers [port_registers]

  set handle [open $file w]
  puts $handle "Clock insertion delay and skew, $stage"
  puts $handle ""
  puts $handle [format "%-6s %-4s %-16s %6s %9s %9s %9s %9s" \
    clock corner sinks count min_ps mean_ps max_ps skew_ps]

  set outliers {}
  dict for {clock pins} $latencies {
    set period [expr {[[sta::find_clock $clock] period] * 1e12}]
    set limit [expr {max($port_skew_pct / 100.0 * $period, $port_skew_floor)}]
    set groups {}
    dict for {pin corners} $pins {
      set inst [$pin instance]
      set name [get_full_name $inst]
      set kind registers
      if {[[$inst cell] name] in $macro_masters} {
        set kind macros
      }
      dict for {corner seconds} $corners {
        set ps [expr {$seconds * 1e12}]
        dict lappend groups $corner $kind $ps
        if {$kind eq "registers" && [dict exists $port_registers $name]} {
          dict lappend groups $corner port $name $ps
        }
      }
    }
    dict for {corner entries} $groups {
      set values [dict create registers {} macros {} port {}]
      set port_names {}
      set index 0
      while {$index < [llength $entries]} {
        set kind [lindex $entries $index]
        if {$kind eq "port"} {
          lappend port_names [lindex $entries [expr {$index + 1}]]
          dict lappend values port [lindex $entries [expr {$index + 2}]]
          incr index 3
        } else {
          dict lappend values $kind [lindex $entries [expr {$index + 1}]]
          incr index 2
        }
      }
      lassign [clock_stats [dict get $values registers]] count low mean high
      set register_mean $mean
      foreach kind {registers macros port} {
        lassign [clock_stats [dict get $values $kind]] count low mean high
        if {!$count} {
          continue
        }
        set label [dict get {registers registers macros macros port "port registers"} $kind]
        puts $handle [format "%-6s %-4s %-16s %6d %9.1f %9.1f %9.1f %9.1f" \
          $clock $corner $label $count $low $mean $high [expr {$high - $low}]]
      }

      # Port registers against the mean of all registers
      set worst 0.0
      set outside 0
      foreach name $port_names ps [dict get $values port] {
        set offset [expr {$ps - $register_mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
        if {abs($offset) > $limit} {
          incr outside
          lappend outliers [format "%-6s %-4s %8.1f  %s" $clock $corner $offset $name]
        }
      }
      puts $handle [format "%-6s %-4s %-16s %6d %9.1f ps worst offset, limit %.1f ps, %d outside" \
        $clock $corner "port skew" [llength $port_names] $worst $limit $outside]
    }
  }

  if {[llength $outliers]} {
    puts $handle ""
    puts $handle "Port registers outside the limit (clock, corner, offset from the mean in ps)"
    foreach line [lrange [lsort $outliers] 0 99] {
      puts $handle $line
    }
  }
  close $handle
}
