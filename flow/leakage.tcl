# ==============================================================================
# leakage.tcl    Threshold flavours swapped for leakage on the routed block
# ==============================================================================

# Every flavour of an ASAP7 cell has the same footprint and pins, so the
# swaps change no placement and no wire, and the SPEF of the ECO's route
# stays valid. Timing is read from it at both corners.
source [file dirname [info script]]/corners.tcl
set out $::env(FLOW_OUT)
set scripts [file dirname [info script]]/../scripts

read_corner_liberty
read_db $out/5_eco.odb
source $scripts/net_names.tcl
puts "leakage: [rename_nets_apart_from_instances] nets renamed apart from instances"
read_built_sdc $::env(FLOW_SDC)
free_scan_enable
set_kit_rc
set_clock_rc
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_eco.spef
}
write_slack_summary $out/5_leak.before.rpt

# A swap keeps its nets' extracted wires, so the SPEF is only read again
# for the step's own figures
source $scripts/leakage_recovery.tcl
proc routed_parasitics {} {
  global out
  foreach corner {ss ff} {
    read_spef -corner $corner $out/5_eco.spef
  }
}
if {![recover_leakage $::env(FLOW_LEAK_SETUP_MARGIN_PS) $::env(FLOW_LEAK_HOLD_MARGIN_PS) routed_parasitics]} {
  puts "leakage: no swap kept, the ECO's database goes on unchanged"
}

write_slack_summary $out/5_leak.rpt
write_db $out/5_leak.odb
