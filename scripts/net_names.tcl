# ==============================================================================
# net_names.tcl    Nets renamed apart from instances of the same name
# ==============================================================================

# insert_buffer numbers buffer and net names apart, so one tree's buffer and
# another tree's net can end up with one name (the enable tree's
# scan_en_tree_0_01 in r18). A Verilog reader refuses such a netlist, and a
# SPEF reader takes the net's nodes (name:index) for pins of the instance and
# drops them (STA-1652 on the enable tree's nets in the ECO of r18). The
# extraction, the ECO and the final stage each rename such nets the same way,
# so the SPEF and the database agree.
proc rename_nets_apart_from_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  return $renamed
}
