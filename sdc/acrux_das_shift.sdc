# ==============================================================================
# acrux_das_shift.sdc    Scan shift mode constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# After the tree is built the flow sources this file again with
# clock_tree_built set, and every clock is then propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram views are typical only, so their delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable high selects SI on every scan flip-flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode high hands both resets to their pins, so the tester controls them
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts. Reset paths are
# timed in the functional mode, and through the reset pins in test mode the
# port gating made rst_n to axi_arvalid a port-to-port path with no budget
# left in the shift period (runs r13).
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival, half the shift period
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# In test mode each reset pin drives its domain's resets directly, so both
# are timed like the data inputs of their domain. Chain 15 shifts the pclk
# registers.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs  [concat [get_ports {rst_n desc_* axi_* res_*} -filter "direction == input"] $core_scan_in]
set core_outputs [concat [get_ports {desc_* axi_* res_*} -filter "direction == output"] $core_scan_out]
set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set apb_inputs  [get_ports {presetn apb_* scan_in[15]} -filter "direction == input"]
set apb_outputs [get_ports {apb_* irq scan_out[15]} -filter "direction == output"]
set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Chains never cross domains, and the functional crossings go through
# two-flop synchronizers. The tester's two clocks are not aligned, so each
# crossing is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the unaligned clocks has no meaning on these bounded paths
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
