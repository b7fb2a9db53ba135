# ==============================================================================
# synth.tcl    Yosys synthesis of acrux_das at the SS corner
# ==============================================================================

yosys -import

set out       $::env(FLOW_OUT)
set rtl       $::env(FLOW_RTL)
set lib_dir   $::env(FLOW_LIB_DIR)
set period_ps $::env(FLOW_PERIOD_PS)

# ABC's target is what a stage leaves for logic: the period less the setup
# uncertainty (28 ps) and the scan flop's clock-to-QN and setup (about 140 ps
# together at SS), under the 5% late derate
set logic_ps [expr {round(($period_ps - 28 - 140) / 1.05)}]

# ------------------------------------------------------------------------------
# Cell and macro views
# ------------------------------------------------------------------------------

# Logic maps to LVT and RVT at SS. SLVT is left to timing repair, so that its
# share stays under the specification's limit.
set map_libs {}
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend map_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

# The RVT sequential view holds the clock gate of the das_icg wrapper
set gate_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib]
foreach lib [concat $map_libs $seq_lib $gate_lib $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Cells that mapping must not pick: tiny drive strengths that repair only
# replaces, and DFFHQx4, whose Q output has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ------------------------------------------------------------------------------
# Read the RTL
# ------------------------------------------------------------------------------

set sources [list $rtl/das_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
  if {[file tail $file] ne "das_pkg.sv"} {
    lappend sources $file
  }
}
set defines {}
if {[info exists ::env(FLOW_LANES)] && $::env(FLOW_LANES) ne ""} {
  lappend defines -D DAS_LANES=$::env(FLOW_LANES)
}
read_slang -D SYNTHESIS {*}$defines --keep-hierarchy --ignore-assertions --top acrux_das {*}$sources
setattr -unset init
hierarchy -check -top acrux_das

# Register arrays become flip-flops before any pass can merge their words.
# Merged into wider words, they took names of other words and bits than the
# RTL's, and the comparison with the RTL failed on 956 registers (runs r15).
yosys proc
memory_collect
memory_map
opt_clean

# ------------------------------------------------------------------------------
# Generic synthesis, one module at a time
# ------------------------------------------------------------------------------

# Carry chains become Kogge-Stone prefix adders. The kit's full-adder map is
# left out, because its FAx1 and HAxp5 cells are slow at SS and would keep ABC
# from restructuring the adder trees. ABC runs once, after flop mapping.
synth -top acrux_das -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flip-flops are named after the register they hold, for scan and reports
yosys rename -wire -suffix _reg t:*DFF*

# Register enables become clock gates. Groups of fewer than four flops keep a
# feedback mux, because the gate and its tree cost more than the mux.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle

set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}

# Delay-driven mapping with buffering and sizing against the logic budget
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash"
puts $handle "dch"
puts $handle "map -D $logic_ps -B 0.9"
puts $handle "topo"
puts $handle "stime -c"
puts $handle "buffer -c"
puts $handle "upsize -D $logic_ps -c"
puts $handle "dnsize -D $logic_ps -c"
close $handle

abc -D $logic_ps -script $abc_script {*}$abc_libs {*}$dont_use_args -constr $constr
opt_clean -purge
setundef -zero

# ------------------------------------------------------------------------------
# Report by unit, then flatten
# ------------------------------------------------------------------------------

set stat_libs {}
foreach lib [concat $map_libs $seq_lib $gate_lib $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/1_synth.hier.stat stat {*}$stat_libs -top acrux_das

flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

tee -q -o $out/1_synth.flat.stat stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
