# ==============================================================================
# place_macros.py    Feature and list SRAM placement with halos
# ==============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

HALO = float(os.environ["FLOW_MACRO_HALO"])   # keep-out around every macro, um
CHANNEL = 10.8        # between the faces of a pair, write staging and capture
PAIR_GAP = 2 * HALO   # between the backs of two pairs, so no row fits
EAST_GAP = 8.64       # east of the memory row, for the result path
LIST_WEST = 12.96     # west of the list SRAM, for the port registers
MOUTH_DEPTH = 4.32    # soft blockage above each channel

M4_PITCH = 0.048      # pins sit on M4 tracks (offset 0.012 from the die)
M5_PITCH = 0.048      # and are reached from M5 tracks (offset 0.012)
PIN_INSET = 0.012     # fakeram pin centre from the macro's west edge


def snap_down(value, pitch, offset=0.0):
    return offset + pitch * int((value - offset) // pitch)


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    to_dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / to_dbu

    def dbu(value):
        return int(round(value * to_dbu))

    core = block.getCoreArea()
    core_x0, core_y0 = um(core.xMin()), um(core.yMin())
    core_x1, core_y1 = um(core.xMax()), um(core.yMax())

    # --------------------------------------------------------------------------
    # Find the macros
    # --------------------------------------------------------------------------

    banks = {}
    lists = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() == "fakeram_256x128":
            found = re.search(r"(^|\.)u_fm(\d)\.", inst.getName())
            if not found:
                sys.exit(f"feature SRAM {inst.getName()} has no bank number")
            banks[int(found.group(2))] = inst
        elif master.getName() == "fakeram_256x64":
            lists.append(inst)
        else:
            sys.exit(f"unexpected macro {inst.getName()} ({master.getName()})")
    if sorted(banks) != list(range(8)) or len(lists) != 1:
        sys.exit(f"expected u_fm0..u_fm7 and one list SRAM, found {sorted(banks)} and {len(lists)}")

    fm_width = um(banks[0].getMaster().getWidth())
    list_inst = lists[0]
    list_width = um(list_inst.getMaster().getWidth())
    list_height = um(list_inst.getMaster().getHeight())

    # --------------------------------------------------------------------------
    # Memory row along the south edge
    # --------------------------------------------------------------------------

    # Pair b holds bank b of both buffers. Its west macro is mirrored, so the
    # pins of u_fm<b> and u_fm<b+4> face each other across the channel.
    pair_width = 2 * fm_width + CHANNEL
    row_width = 4 * pair_width + 3 * PAIR_GAP
    row_x0 = core_x1 - EAST_GAP - row_width
    if row_x0 - core_x0 < LIST_WEST + list_width + 10.0:
        sys.exit(f"core too narrow: the west region is {row_x0 - core_x0:.1f} um")
    row_y0 = snap_down(core_y0, M4_PITCH)
    if row_y0 < core_y0:
        row_y0 += M4_PITCH

    placed = []
    for pair in range(4):
        west_x = row_x0 + pair * (pair_width + PAIR_GAP)
        east_x = west_x + fm_width + CHANNEL

        # Mirrored: the pin column lands at west_x + width - PIN_INSET
        west_x = snap_down(west_x + fm_width - PIN_INSET, M5_PITCH, 0.012) - fm_width + PIN_INSET
        east_x = snap_down(east_x + PIN_INSET, M5_PITCH, 0.012) - PIN_INSET

        placed.append((banks[pair], west_x, row_y0, "MY"))
        placed.append((banks[pair + 4], east_x, row_y0, "R0"))

    # --------------------------------------------------------------------------
    # List SRAM in the west region, pins facing east
    # --------------------------------------------------------------------------

    list_x = core_x0 + LIST_WEST
    list_x = snap_down(list_x + list_width - PIN_INSET, M5_PITCH, 0.012) - list_width + PIN_INSET
    list_y = snap_down(core_y0 + 0.55 * (core_y1 - core_y0) - list_height / 2, M4_PITCH)
    placed.append((list_inst, list_x, list_y, "MY"))

    for inst, x, y, orient in placed:
        inst.setOrient(orient)
        inst.setLocation(dbu(x), dbu(y))
        inst.setPlacementStatus("FIRM")
        odb.dbBox_create(inst, dbu(HALO), dbu(HALO), dbu(HALO), dbu(HALO))
        box = inst.getBBox()
        print(f"{inst.getName():16s} {orient:3s} ({um(box.xMin()):8.3f}, {um(box.yMin()):8.3f})"
              f" to ({um(box.xMax()):8.3f}, {um(box.yMax()):8.3f})")

    # --------------------------------------------------------------------------
    # Soft blockages at the channel mouths
    # --------------------------------------------------------------------------

    # Cells that do not belong to a bank are kept out of the opening above
    # each channel, where its words and addresses enter. Repair can still
    # place buffers there.
    row_top = row_y0 + um(banks[0].getMaster().getHeight())
    for pair in range(4):
        west = banks[pair].getBBox()
        east = banks[pair + 4].getBBox()
        blockage = odb.dbBlockage_create(block, west.xMax(), dbu(row_top + HALO),
                                         east.xMin(), dbu(row_top + HALO + MOUTH_DEPTH))
        blockage.setSoft()

    design.writeDb(target)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python place_macros.py IN.odb OUT.odb")
    main(sys.argv[1], sys.argv[2])
