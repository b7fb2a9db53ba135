# ==============================================================================
# corners.tcl    Two-corner views and built-tree constraints
# ==============================================================================

source [file dirname [info script]]/common.tcl

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# Liberty at the slow and the fast corner (FF, 0.77 V, 0 C) in one session.
# The SRAM views are typical only and serve both.
proc read_corner_liberty {} {
  global lib_dir platform
  source $platform/liberty_suppressions.tcl
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_*.lib]] 0]
      }
    }
  }

  # OpenSTA keeps one library of a name, so the fast corner reads a copy
  # of each SRAM view under another library name
  foreach ram {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner ss $lib_dir/$ram.lib
    set handle [open $lib_dir/$ram.lib]
    set text [read $handle]
    close $handle
    set copy $::env(FLOW_OUT)/${ram}_ff.lib
    set handle [open $copy w]
    puts -nonewline $handle [regsub {library\s*\(\s*\w+\s*\)} $text "library (${ram}_ff)"]
    close $handle
    read_liberty -corner ff $copy
  }
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The platform estimates clock wires at the M2 to M7 average (51 ohm/um).
# The tree is routed on M4 to M7, so it is estimated on M5 (19 ohm/um).
proc set_clock_rc {} {
  set_wire_rc -clock -layer M5
}

# Clocks are propagated once the tree exists, and the port budgets then
# count from the registers' mean clock arrival
proc read_built_sdc {file} {
  set ::clock_tree_built 1
  read_checked_sdc $file
}

# Scan shift paths (QN to SI) are timed in the functional session, so that
# hold repair covers them at both corners. Setup on them is far inside the
# period, and scan_en itself is left untimed.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst and total slack of each loaded corner, in ps
proc write_slack_summary {file} {
  set handle [open $file w]
  foreach name [sta::scenes] {
    puts $handle [format "%-22s %10.1f" "setup_wns_${name}_ps" [sta::worst_slack -corner $name -max]]
    puts $handle [format "%-22s %10.1f" "setup_tns_${name}_ps" [sta::total_negative_slack -corner $name -max]]
    puts $handle [format "%-22s %10.1f" "hold_wns_${name}_ps" [sta::worst_slack -corner $name -min]]
    puts $handle [format "%-22s %10.1f" "hold_tns_${name}_ps" [sta::total_negative_slack -corner $name -min]]
  }
  close $handle
}
