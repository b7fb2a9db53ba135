# ==============================================================================
# acrux_das_func.sdc    Functional mode constraints, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 938   [get_ports clk]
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

# Scan enable and test mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode low selects the synchronized resets instead of the pins
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5  [get_ports axi_* -filter "direction == output"]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# AXI read master
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 375 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 375 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

# Descriptor stream
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core_clock -max 420 $desc_inputs
set_input_delay  {*}$core_clock -min 0   $desc_inputs
set_output_delay {*}$core_clock -max 420 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0   [get_ports desc_ready]

# Result stream
set res_outputs [get_ports res_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 470 [get_ports res_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports res_ready]
set_output_delay {*}$core_clock -max 470 $res_outputs
set_output_delay {*}$core_clock -min 0   $res_outputs

# Scan ports carry no functional data, so they get half a period. Chains
# 0 to 14 shift clk registers, chain 15 the pclk registers.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 469 $core_scan_in
set_input_delay  {*}$core_clock -min 0   $core_scan_in
set_output_delay {*}$core_clock -max 469 $core_scan_out
set_output_delay {*}$core_clock -min 0   $core_scan_out

# APB, interrupt and the pclk scan chain, half of pclk
set apb_inputs  [get_ports {apb_* scan_in[15]} -filter "direction == input"]
set apb_outputs [get_ports {apb_* irq scan_out[15]} -filter "direction == output"]
set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n only enters its two-flop synchronizer, which samples it at any phase.
# The pin is given an arrival on clk so that the path is timed at all, and is
# then bounded to one period without clock latency. Hold against an
# unrelated edge has no meaning.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn enters the bridge's reset synchronizer on pclk, bounded alike
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay 938 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# The bridge and the registers exchange a request and an acknowledge through
# two-flop synchronizers, and the held address, data and read value are
# sampled only after the handshake. Each crossing is bounded to one clk
# period, so that held values settle before the handshake can arrive.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning on these bounded paths
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
