# ==============================================================================
# place_pins.py    Port placement by interface and edge
# ==============================================================================

import re
import sys

from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

SIDE_LAYER = "M4"     # horizontal, for the west and east edges
TOP_LAYER = "M5"      # vertical, for the north and south edges
TRACK_PITCH = 0.048   # both layers
TRACK_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
APB_PITCH = 0.960     # north edge
CLOCK_PITCH = 2.400   # clocks and resets, apart from each other and the bus
SCAN_PITCH = 0.960    # south edge
EDGE_CLEARANCE = 1.0  # from the core corners


def bit_order(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    to_dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / to_dbu

    die = block.getDieArea()
    core = block.getCoreArea()
    die_x0, die_y0, die_x1, die_y1 = (um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax()))
    core_x0, core_y0, core_x1, core_y1 = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))

    def snap(value):
        return TRACK_OFFSET + TRACK_PITCH * round((value - TRACK_OFFSET) / TRACK_PITCH)

    # --------------------------------------------------------------------------
    # Ports by interface
    # --------------------------------------------------------------------------

    ports = sorted((term.getName() for term in block.getBTerms()), key=bit_order)

    def with_prefix(*prefixes):
        return [name for name in ports if name.startswith(prefixes)]

    def direction(name):
        return block.findBTerm(name).getIoType()

    axi_read = [name for name in with_prefix("axi_r") if not name.startswith("axi_ar")]
    axi_address = with_prefix("axi_ar")
    descriptor = with_prefix("desc_")
    result = with_prefix("res_")
    apb_in = [n for n in with_prefix("apb_") if direction(n) == "INPUT"]
    apb_out = [n for n in with_prefix("apb_") if direction(n) == "OUTPUT"] + with_prefix("irq")
    clocks = ["clk", "rst_n", "pclk", "presetn"]
    scan = with_prefix("scan_", "test_mode")

    assigned = axi_read + axi_address + descriptor + result + apb_in + apb_out + clocks + scan
    missing = sorted(set(ports) - set(assigned))
    if missing:
        sys.exit(f"ports without an edge: {' '.join(missing)}")

    # --------------------------------------------------------------------------
    # Positions
    # --------------------------------------------------------------------------

    places = []

    def spread(names, low, high):
        pitch = (high - low) / max(len(names), 1)
        if pitch < 2 * TRACK_PITCH:
            sys.exit(f"{len(names)} pins do not fit between {low:.1f} and {high:.1f} um")
        return [snap(low + (index + 0.5) * pitch) for index in range(len(names))]

    # West edge, south to north: R channel beside the memory row, then the
    # AR channel, then the descriptor stream beside the list SRAM
    west = axi_read + axi_address + descriptor
    for name, y in zip(west, spread(west, core_y0 + EDGE_CLEARANCE, core_y1 - EDGE_CLEARANCE)):
        places.append((name, SIDE_LAYER, die_x0, y))

    # East edge above the memory row, where the output stage sits
    macro_top = max(um(inst.getBBox().yMax()) for inst in block.getInsts()
                    if inst.getMaster().getName() == "fakeram_256x128")
    for name, y in zip(result, spread(result, macro_top + EDGE_CLEARANCE, core_y1 - EDGE_CLEARANCE)):
        places.append((name, SIDE_LAYER, die_x1, y))

    # North edge: clocks and resets in the middle, APB inputs west of them,
    # APB outputs and the interrupt east of them
    middle = (die_x0 + die_x1) / 2
    for index, name in enumerate(clocks):
        places.append((name, TOP_LAYER, snap(middle + (index - 1.5) * CLOCK_PITCH), die_y1))
    west_start = middle - 1.5 * CLOCK_PITCH - CLOCK_PITCH
    for index, name in enumerate(reversed(apb_in)):
        places.append((name, TOP_LAYER, snap(west_start - index * APB_PITCH), die_y1))
    east_start = middle + 1.5 * CLOCK_PITCH + CLOCK_PITCH
    for index, name in enumerate(apb_out):
        places.append((name, TOP_LAYER, snap(east_start + index * APB_PITCH), die_y1))
    if west_start - len(apb_in) * APB_PITCH < core_x0 or east_start + len(apb_out) * APB_PITCH > core_x1:
        sys.exit("APB pins do not fit on the north edge")

    # South edge, west of the memory row
    row_west = min(um(inst.getBBox().xMin()) for inst in block.getInsts()
                   if inst.getMaster().getName() == "fakeram_256x128")
    scan_high = row_west - 4 * EDGE_CLEARANCE
    if core_x0 + EDGE_CLEARANCE + len(scan) * SCAN_PITCH > scan_high:
        sys.exit("scan pins do not fit west of the memory row")
    for index, name in enumerate(scan):
        places.append((name, TOP_LAYER, snap(core_x0 + EDGE_CLEARANCE + (index + 0.5) * SCAN_PITCH), die_y0))

    # --------------------------------------------------------------------------
    # Placement
    # --------------------------------------------------------------------------

    # Pins centred on the die edge are moved inward by half their depth, which
    # the placer reports once a pin
    design.evalTclString("suppress_message PPL 70")
    for name, layer, x, y in places:
        size = f"{PIN_DEPTH} {PIN_WIDTH}" if layer == SIDE_LAYER else f"{PIN_WIDTH} {PIN_DEPTH}"
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} "
                             f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}} "
                             f"-force_to_die_boundary -placed_status")

    print(f"west {len(west)}, east {len(result)}, north {len(apb_in) + len(apb_out) + len(clocks)}, "
          f"south {len(scan)} pins placed")
    design.writeDb(target)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python place_pins.py IN.odb OUT.odb")
    main(sys.argv[1], sys.argv[2])
