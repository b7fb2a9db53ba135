# ==============================================================================
# constant_outputs.tcl    Constant output ports driven from beside the port
# ==============================================================================

# The AXI attribute outputs (axi_arcache, axi_arprot and others) are
# constants: synthesis gives each a BUFx2 behind one shared tie cell, and
# placement puts those buffers beside the tie cell, wherever their ports are.
# In r18 and r19 the buffers of axi_arcache[0] and [1] stood at the east edge
# and drove 256 um of wire to their ports on the west edge, 325 ps at SS
# against the 320 ps limit, and repair_design leaves a net with a constant
# driver alone. Each such buffer over distance_um from its port moves beside
# the port, with a tie cell of its own beside it.

proc tie_far_constant_outputs {distance_um} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # One buffer drives the port, and a tie cell drives the buffer
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers $term
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set tie ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
        set tie [$term getInst]
      }
    }
    if {$tie eq ""} {
      continue
    }

    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / $dbu}]
    if {$distance <= $distance_um} {
      continue
    }

    # The nearest point of the core to the port; legalization finds the sites
    set near_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set near_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - $dbu)}]
    incr moved
    set name [$bterm getName]
    set new_tie [odb::dbInst_create $block [$tie getMaster] eco_tie_$moved]
    set new_net [odb::dbNet_create $block eco_tie_net_$moved]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        [$new_tie findITerm [[$term getMTerm] getName]] connect $new_net
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $new_net
    $buffer setLocation [expr {int($near_x)}] [expr {int($near_y)}]
    $buffer setPlacementStatus PLACED
    $new_tie setLocation [expr {int($near_x)}] [expr {int($near_y)}]
    $new_tie setPlacementStatus PLACED
    puts [format "constant output: %s, %s moved %.1f um to its port, with tie cell eco_tie_%d" \
      $name [$buffer getName] $distance $moved]

    # A tie cell left without loads goes, with its net
    set loads 0
    foreach term [$input getITerms] {
      if {![$term isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      puts "constant output: [$tie getName] has no load left and is removed"
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $input
    }
  }
  puts "constant output: $moved buffers moved beside their ports"
}
