# ==============================================================================
# views_model.tcl    Liberty timing models of the block at one corner
# ==============================================================================

source [file dirname [info script]]/views_common.tcl
set out    $::env(FLOW_OUT)
set views  $::env(VIEWS_OUT)
set tag    $::env(VIEWS_CORNER)
set corner [string tolower $tag]

read_views_liberty $tag
read_db $out/6_final.odb

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_views_sdc $out/views_func_model.sdc
zero_input_delays

# One extraction serves every corner: the platform's rules hold a single
# process corner, and the sign-off extracts with the same rules
read_spef $out/6_final.spef

# ------------------------------------------------------------------------------
# Port timing, derated and plain
# ------------------------------------------------------------------------------

# write_timing_model leaves out set_timing_derate and writes one
# clock-to-output table, the late one, whose value at the port's load was
# 20 to 30 ps over the timing of the block. Each arc is therefore set from
# the block's own timing below. The ports are timed ahead of the model,
# because a path search after write_timing_model crashes the session.
proc port_pin {name} {
  return [sta::get_port_pin_error port [get_ports $name]]
}

proc measure_ports {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set figures [get_full_name $port] $property [get_property [port_pin [get_full_name $port]] $property]
    }
  }
  foreach port [all_outputs] {
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      dict set figures [get_full_name $port] $property [get_property [port_pin [get_full_name $port]] $property]
    }
  }

  # Clock insertion over the register clock pins
  foreach clock {clk pclk} {
    set pins [all_registers -clock_pins -clock $clock]
    foreach edge {rise fall} {
      set early {}
      set late {}
      foreach pin $pins {
        lappend early [get_property $pin arrival_min_$edge]
        lappend late  [get_property $pin arrival_max_$edge]
      }
      dict set figures $clock registers_min_$edge [tcl::mathfunc::min {*}$early]
      dict set figures $clock registers_max_$edge [tcl::mathfunc::max {*}$late]
    }
  }
  return $figures
}

# The resets are bounded by set_max_delay -ignore_clock_latency, so their
# setup arc is the data delay and setup time alone, without clock latency
set bounded {}
foreach port {rst_n presetn} {
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] 0]
    if {$path eq "" || ![$path is_path_delay]} {
      error "$port has no bounded path"
    }
    set reach [expr {([$path data_arrival_time] + [$path margin]) * 1e12}]
    set start [get_property [port_pin $port] arrival_max_$edge]
    dict set bounded $port $edge [expr {$reach - $start}]
  }
}

# Port loads in fF, without the wire inside the block
set loads {}
foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  if {$load <= 0.0 || $load > 1000.0} {
    error "[get_full_name $port] has a load of $load fF"
  }
  dict set loads [get_full_name $port] $load
}

set derated [measure_ports]
unset_timing_derate
set plain [measure_ports]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set library acrux_das_$corner
set raw $out/views_${library}.raw.lib
write_timing_model -library_name $library -cell_name acrux_das $raw

# ------------------------------------------------------------------------------
# Arcs from the block's timing
# ------------------------------------------------------------------------------

proc figure {figures port property} {
  set value [dict get $figures $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$port has no $property"
  }
  return $value
}

# Change of a slack from the plain to the derated timing
proc derate_shift {port property} {
  global derated plain
  return [expr {[figure $derated $port $property] - [figure $plain $port $property]}]
}

# Linear interpolation of a one-index table at load, in fF
proc table_at {index values load} {
  set points [llength $index]
  for {set point 1} {$point < $points - 1} {incr point} {
    if {$load <= [lindex $index $point]} {
      break
    }
  }
  set low_load  [lindex $index [expr {$point - 1}]]
  set high_load [lindex $index $point]
  set low  [lindex $values [expr {$point - 1}]]
  set high [lindex $values $point]
  return [expr {$low + ($high - $low) * ($load - $low_load) / ($high_load - $low_load)}]
}

proc numbers {line} {
  if {![regexp {\("([^"]*)"\)} $line -> text]} {
    error "no numbers in $line"
  }
  set found {}
  foreach value [split $text ,] {
    lappend found [string trim $value]
  }
  return $found
}

proc values_line {line values} {
  regexp {^(\s*values\(")} $line -> head
  set formatted {}
  foreach value $values {
    lappend formatted [format %.5f $value]
  }
  return "$head[join $formatted ,]\");"
}

# Target of each delay or constraint table of a group, in ps
proc group_targets {pin type} {
  global bounded derated
  set targets {}
  foreach edge {rise fall} {
    switch $type {
      setup_rising {
        if {[dict exists $bounded $pin]} {
          dict set targets ${edge}_constraint [list value [dict get $bounded $pin $edge]]
        } else {
          set shift [expr {-[derate_shift $pin slack_max_$edge]}]
          dict set targets ${edge}_constraint [list shift $shift]
        }
      }
      hold_rising {
        set shift [expr {-[derate_shift $pin slack_min_$edge]}]
        dict set targets ${edge}_constraint [list shift $shift]
      }
      late_edge - early_edge {
        set side [expr {$type eq "late_edge" ? "max" : "min"}]
        dict set targets cell_$edge [list at_load [figure $derated $pin arrival_${side}_$edge]]
      }
      min_clock_tree_path - max_clock_tree_path {
        set side [string range $type 0 2]
        dict set targets cell_$edge [list value [figure $derated $pin registers_${side}_$edge]]
      }
      default {
        error "timing type $type on $pin"
      }
    }
  }
  return $targets
}

proc patch_group {pin type lines load} {
  set targets [group_targets $pin $type]
  set table ""
  set index {}
  set patched {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\((scalar|\w+)\) \{} $line -> name]} {
      set table $name
    }
    if {[regexp {^\s*timing_type : } $line] && $type in {late_edge early_edge}} {
      set line [regsub {: \w+;} $line {: rising_edge;}]
    }
    if {[regexp {^\s*index_1\(} $line]} {
      set index [numbers $line]
    }
    if {[dict exists $targets $table] && [regexp {^\s*values\(} $line]} {
      lassign [dict get $targets $table] kind value
      set values [numbers $line]
      switch $kind {
        value   { set values [list $value] }
        shift   { set values [lmap old $values {expr {$old + $value}}] }
        at_load {
          set offset [expr {$value - [table_at $index $values $load]}]
          set values [lmap old $values {expr {$old + $offset}}]
        }
      }
      set line [values_line $line $values]
    }
    lappend patched $line
  }
  return $patched
}

# The late model keeps the late clock-to-output tables, the early model the
# early ones, and both carry every other arc
foreach side {late early} {
  set lines {}
  set pin ""
  set load 0.0
  set group {}
  foreach line [split [read_text $raw] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
      set pin $name
    }
    if {[regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_load] && [dict exists $loads $pin]} {
      set load [expr {[dict get $loads $pin] + $pin_load}]
    }
    if {[regexp {^      timing\(\) \{} $line]} {
      set group [list $line]
      continue
    }
    if {[llength $group]} {
      lappend group $line
      if {$line ne "      \}"} {
        continue
      }
      if {![regexp {timing_type : (\w+);} [join $group \n] -> type]} {
        error "timing group without a type on $pin"
      }
      if {$type eq "rising_edge"} {
        set type ${side}_edge
      }
      lappend lines {*}[patch_group $pin $type $group $load]
      set group {}
      continue
    }
    lappend lines $line
  }
  set text [join $lines \n]

  # write_timing_model lists VDD and VSS as signal inputs. They become the
  # supply pins of the LEF abstract, at the corner's nominal voltage.
  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "no nom_voltage in $raw"
  }
  set maps "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
  set text [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps"]

  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set body {\n(\s*)pin\("?PIN"?\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*[0-9.]+\s*;\s*\}}
    set body [string map [list PIN $supply] $body]
    set supply_group "\n\\1pg_pin($supply) {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}"
    if {[regsub $body $text $supply_group text] != 1} {
      error "no plain $supply pin in $raw"
    }
  }

  set name $library
  if {$side eq "early"} {
    set name ${library}_early
    set text [regsub {library \(\w+\)} $text "library ($name)"]
  }
  set header "/* $name.lib    Generated by flow/views_model.tcl from 6_final.odb, do not edit */\n"
  write_text $views/$name.lib $header$text
}
file delete $raw
