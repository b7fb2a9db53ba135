# ==============================================================================
# compare_views.tcl    Port timing of the block or of its views, one corner
# ==============================================================================

source [file dirname [info script]]/../flow/views_common.tcl
set out    $::env(FLOW_OUT)
set views  $::env(VIEWS_OUT)
set side   $::env(COMPARE_SIDE)
set tag    [string toupper $::env(COMPARE_CORNER)]
set corner [string tolower $tag]
set result $::env(COMPARE_OUT)

read_views_liberty $tag

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The block is the final database on its extracted wires. The view is a
# wrapper whose ports drive the pins of one instance of the LEF abstract,
# timed by the late model in max analysis and the early one in min.
proc read_block {} {
  global out
  read_db $out/6_final.odb
}

proc read_view {} {
  global out views platform corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/acrux_das.lef
  read_liberty -max $views/acrux_das_$corner.lib
  read_liberty -min $views/acrux_das_${corner}_early.lib

  set master [[ord::get_db] findMaster acrux_das]
  if {$master eq "NULL"} {
    error "no acrux_das in $views/acrux_das.lef"
  }

  # Bus ranges of the abstract's signal pins
  set ranges {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$term getName] -> base index]} {
      if {[dict exists $ranges $base]} {
        lassign [dict get $ranges $base] direction low high
        dict set ranges $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set ranges $base [list $direction $index $index]
      }
    } else {
      dict set ranges [$term getName] [list $direction {} {}]
    }
  }

  set declarations {}
  set connections {}
  dict for {name range} $ranges {
    lassign $range direction low high
    set width [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $width$name;"
    lappend connections "    .$name\($name\)"
  }
  set netlist $out/views_compare_wrapper_$corner.v
  write_text $netlist [join [list \
    "module acrux_das_wrapper ([join [dict keys $ranges] {, }]);" \
    {*}$declarations \
    "  acrux_das u_block (" \
    [join $connections ",\n"] \
    "  );" \
    "endmodule" ""] \n]
  read_verilog $netlist
  link_design acrux_das_wrapper

  # Every pin of the abstract has a port in the model
  foreach pin [get_pins u_block/*] {
    if {[$pin liberty_port] eq "NULL"} {
      error "[get_full_name $pin] of the abstract has no port in the model"
    }
  }
}

if {$side eq "block"} {
  read_block
} elseif {$side eq "view"} {
  read_view
} else {
  error "COMPARE_SIDE is block or view, not $side"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Both sides read the functional SDC without driving cells, with every
# input at its clock's edge, so that the setup slack at an input is the
# latest arrival that it allows and the negated hold slack the earliest.
# The model already carries the block's derates, so the view is not derated
# again.
read_views_sdc $out/views_compare_${side}_$corner.sdc
zero_input_delays
if {$side eq "block"} {
  read_spef $out/6_final.spef
} else {
  unset_timing_derate
}

# Interfaces
set interfaces {
  axi   {axi_*}
  desc  {desc_*}
  res   {res_*}
  apb   {apb_*}
  irq   {irq}
  reset {rst_n presetn}
  scan  {scan_in* scan_out*}
}

# ------------------------------------------------------------------------------
# Port figures in ps
# ------------------------------------------------------------------------------

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Pin properties come from one timing update, far faster than a path search
# for each port. An untimed port reads INF.
proc port_figure {port property {sign 1}} {
  set value [get_property [sta::get_port_pin_error port [get_ports $port]] $property]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.2f [expr {$sign * $value}]]
  }
  return "-"
}

proc port_arrival {port side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property [sta::get_port_pin_error port [get_ports $port]] arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return "-"
  }
  return [format %.2f [tcl::mathfunc::$side {*}$values]]
}

# The properties need the timing graph, which a report builds
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# A port that reaches no timing check reads a slack of exactly 0 in the
# block and none in the view
proc input_figures {port} {
  set setup [port_figure $port slack_max]
  set hold  [port_figure $port slack_min -1]
  if {$setup == 0.0 && $hold == 0.0} {
    return {- -}
  }
  return [list $setup $hold]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set rows {}
dict for {interface patterns} $interfaces {
  foreach port [port_names $patterns] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      lassign [input_figures $port] setup hold
      lappend rows [list $interface $port setup $setup]
      lappend rows [list $interface $port hold $hold]
    } else {
      lappend rows [list $interface $port output_max [port_arrival $port max]]
      lappend rows [list $interface $port output_min [port_arrival $port min]]
    }
  }
}

# The outputs again at 20 fF, two to four times the SDC's loads, where the
# model's tables are read away from the load they were set at. A load set
# after the SPEF is timed wrongly until the SPEF is read again.
set_load 20 [all_outputs]
if {$side eq "block"} {
  read_spef $out/6_final.spef
}
dict for {interface patterns} $interfaces {
  foreach port [port_names $patterns] {
    if {[get_property [get_ports $port] direction] eq "output"} {
      lappend rows [list $interface $port output_max_20ff [port_arrival $port max]]
      lappend rows [list $interface $port output_min_20ff [port_arrival $port min]]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# The block's earliest and latest rising arrival over the register clock
# pins. The view's is the model's clock tree path behind the arrival at
# the instance's clock pin.
proc model_tree_paths {file clock} {
  set text [read_text $file]
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "no pin $clock in $file"
  }

  # A non-greedy match over the whole file takes minutes in Tcl
  set body [string range $text $start [string first "\n    \}\n" $text $start]]
  set found {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "no ${type}_clock_tree_path on $clock in $file"
    }
    dict set found $type [expr {$value * 1e-12}]
  }
  return $found
}

foreach clock {clk pclk} {
  if {$side eq "block"} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late  [get_property $pin arrival_max_rise]
    }
    set earliest [expr {[tcl::mathfunc::min {*}$early] * 1e-12}]
    set latest   [expr {[tcl::mathfunc::max {*}$late] * 1e-12}]
  } else {
    set pin [get_pins u_block/$clock]
    set paths [model_tree_paths $views/acrux_das_$corner.lib $clock]
    set earliest [expr {[get_property $pin arrival_min_rise] * 1e-12 + [dict get $paths min]}]
    set latest   [expr {[get_property $pin arrival_max_rise] * 1e-12 + [dict get $paths max]}]
  }
  lappend rows [list clock $clock insertion_min [ps $earliest]]
  lappend rows [list clock $clock insertion_max [ps $latest]]
}

set handle [open $result w]
puts $handle "# $side $corner"
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
