# ==============================================================================
# extract.tcl    Parasitics of the routed wires, for the ECO and leakage
# ==============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes only the SPEF
source [file dirname [info script]]/common.tcl
set out $::env(FLOW_OUT)

set source 5_route
if {[info exists ::env(FLOW_EXTRACT_SOURCE)]} {
  set source $::env(FLOW_EXTRACT_SOURCE)
}
read_db $out/$source.odb

# The SPEF names nets as the ECO stage will, apart from instances
source [file dirname [info script]]/../scripts/net_names.tcl
puts "extract: [rename_nets_apart_from_instances] nets renamed apart from instances"
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$source.spef
