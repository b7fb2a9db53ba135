# ==============================================================================
# common.tcl    Kit views, corner and checked SDC for the stages
# ==============================================================================

set platform $::env(FLOW_PLATFORM)
set lib_dir  $::env(FLOW_LIB_DIR)

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# Technology, the three Vt flavours of the cells and the two SRAM abstracts
proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# Liberty at the slow corner (SS, 0.63 V, 100 C)
proc read_kit_liberty {} {
  global lib_dir platform
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]] 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every STA warning while the SDC is read stops the stage. A pattern that
# matches nothing only warns in OpenSTA, and would silently drop a constraint.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "[llength $warnings] STA warnings while reading $file:\n[join $warnings \n]"
  }
}

# Parasitics estimate from the platform's layer values
proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
}

# The technology LEF gives the cuts no resistance, so extraction alone would
# take every via as a short. Each cut gets the platform estimator's value in
# ohms, which the sign-off's own extraction sets too.
proc set_cut_resistance {} {
  foreach {layer ohms} {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6 8.2   V7 8.2
    V8 6.3   V9 6.3
  } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Unconstrained endpoints, unclocked registers, loops and the like stop the stage
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup is not clean:\n$messages"
  }
}
