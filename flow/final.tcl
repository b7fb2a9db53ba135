# ==============================================================================
# final.tcl    Final database, netlist, DEF, reports and figures
# ==============================================================================

source [file dirname [info script]]/corners.tcl
set out $::env(FLOW_OUT)
set scripts [file dirname [info script]]/../scripts

read_corner_liberty
read_db $out/$::env(FLOW_FINAL_SOURCE).odb
read_built_sdc $::env(FLOW_SDC)
set_kit_rc
set_clock_rc

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Nets that share a name with an instance are renamed (scripts/net_names.tcl).
# After the ECO stage none are left; the route as the router left it has them.
source $scripts/net_names.tcl
set block [ord::get_db_block]
set renamed [rename_nets_apart_from_instances]
puts "final: $renamed nets renamed apart from instances"

# The netlist leaves out the cells without logic, for gate simulation
set physical {TAPCELL_ASAP7_75t_R}
foreach vt {L R SL} {
  lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical $out/6_final.v
write_def $out/6_final.def

# The database and the DEF are written before extraction, which drops the
# router's patches
write_db $out/6_final.odb

# Reports are timed on the routed wires, extracted with the platform's rules
# (one rule set for every corner), as the sign-off run does again on its own
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_final.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report $out/6_final.rpt
write_slack_summary $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

source $scripts/clock_report.tcl
write_clock_report $out/6_final.clock.rpt 6_final

source $scripts/flow_figures.tcl
set route_figures $out/5_eco.figures
if {$::env(FLOW_FINAL_SOURCE) eq "5_route"} {
  set route_figures $out/5_route.figures
}
write_final_figures $out/6_final.figures 6_final $out/5_1_grt.rpt $route_figures
