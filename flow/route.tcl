# ==============================================================================
# route.tcl    Detailed route, fill cells and supply connections
# ==============================================================================

source [file dirname [info script]]/corners.tcl
set out $::env(FLOW_OUT)

read_kit_liberty
read_db $out/5_1_grt.odb

# Detailed routing runs at its own pinned thread count
set_thread_count $::env(FLOW_ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Signals stay on M2 to M7, as set for global route
set_routing_layers -signal M2-M7 -clock M4-M7

# The count is the router's own after its last iteration
set violations_file $out/5_route.drc.rpt
utl::teeStringBegin
detailed_route \
  -output_drc $violations_file \
  -save_guide_updates \
  -verbose 1
set messages [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
if {![llength $counts]} {
  error "no violation count in the detailed route output"
}
set violations [lindex $counts end]

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires. Each gap takes the flavour of its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

set handle [open $out/5_route.figures w]
puts $handle [format "%-22s %d" router_violations $violations]
close $handle

# Remaining violations do not stop the flow: they are counted in the
# figures, and the sign-off routing check fails on each of them
if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations, see $violations_file"
}
write_db $out/5_route.odb
