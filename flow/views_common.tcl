# ==============================================================================
# views_common.tcl    Shared procedures of the view sessions
# ==============================================================================

source [file dirname [info script]]/common.tcl

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# A model or comparison session loads exactly one corner. With SS and FF in
# one session write_timing_model gives the fast view the slow clock-to-output.
proc read_views_liberty {tag} {
  global lib_dir platform
  if {$tag ni {SS FF}} {
    error "unknown corner $tag, expected SS or FF"
  }
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_*.lib]] 0]
    }
  }

  # The SRAM views are typical only and serve both corners
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The functional SDC without its driving cells. The top level times its own
# drivers into the model's pin capacitance, so a driving cell counted into
# the arcs would be counted twice (on the clock pins about 25 ps).
proc read_views_sdc {copy} {
  set text [read_text sdc/acrux_das_func.sdc]
  if {[regsub {\nset_driving_cell [^\n]*\n} $text "\n" text] != 1} {
    error "no single set_driving_cell in sdc/acrux_das_func.sdc"
  }
  write_text $copy $text

  # The port budgets are not part of the model, so the clocks are ideal
  # while the SDC is read and propagated afterwards, which leaves the input
  # delays without a reference pin inside the block
  set ::clock_tree_built 0
  read_checked_sdc $copy
  set_propagated_clock [all_clocks]
}

# Every input arrives at its clock's edge. The APB clock times the APB
# ports, the bridge's reset and the last scan chain, as in the SDC.
proc zero_input_delays {} {
  foreach port [all_inputs -no_clocks] {
    set clock clk
    foreach pattern {apb_* presetn {scan_in\[15\]}} {
      if {[string match $pattern [get_full_name $port]]} {
        set clock pclk
      }
    }
    set_input_delay 0 -clock $clock $port
  }
}
