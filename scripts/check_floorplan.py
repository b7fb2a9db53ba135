# ==============================================================================
# check_floorplan.py    Placed database against floorplan and scan targets
# ==============================================================================

import os
import re
import sys

from openroad import Design, Tech

# Edge of each port, by name prefix
SIDES = [
    ("axi_", "west"),
    ("desc_", "west"),
    ("res_", "east"),
    ("apb_", "north"),
    ("irq", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("pclk", "north"),
    ("presetn", "north"),
    ("scan_", "south"),
    ("test_mode", "south"),
]
CLOCK_PORTS = ("clk", "rst_n", "pclk", "presetn")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
PLAIN_FLOP = re.compile(r"^DFFHQN")
SCAN_FLOP = re.compile(r"^SDFH")
UTILIZATION_TOLERANCE = 2.0

# Chains 0 to 14 on clk, chain 15 on pclk
CHAIN_CLOCKS = ["clk"] * 15 + ["pclk"]
ASYNC_RESETS = ("rst_n", "presetn")
FIRST_STAGE = re.compile(r"meta_q_reg(\[\d+\])?$")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18s} {detail}")
        if not passed:
            self.failed += 1


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "domain"]:
            raise ValueError(f"{path} has the header {' '.join(header)}")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["domain"]))
    return {chain: [(name, domain) for _, name, domain in sorted(rows)] for chain, rows in chains.items()}


def driver(net):
    return next((term for term in net.getITerms() if term.isOutputSignal()), None)


def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


# Up a clock net through clock gates, buffers and inverters to its port
def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms()]
        if ports:
            return ports[0]
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        upstream = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else single_input(inst)
        net = upstream.getNet() if upstream is not None else None
    return None


# Port or flip-flop that feeds a net through buffers and inverters only
def data_source(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms()]
        if ports:
            return ports[0]
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        if SCAN_FLOP.match(inst.getMaster().getName()):
            return inst
        upstream = single_input(inst)
        net = upstream.getNet() if upstream is not None else None
    return None


# Scan inputs and scan outputs that a net reaches through buffers and inverters
def scan_loads(net, depth=0):
    found = [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out")]
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if SCAN_FLOP.match(master) and term.getMTerm().getName() == "SI":
            found.append(inst)
        elif PASS_THROUGH.match(master) and depth < 64:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(scan_loads(output.getNet(), depth + 1))
    return found


def main(path, chain_path):
    report = Report()
    settings = {}
    for key in ("FLOW_UTILIZATION", "FLOW_MACRO_HALO"):
        if key not in os.environ:
            report.check("settings", False, f"{key} is not set")
            return report
        settings[key] = float(os.environ[key])

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    to_dbu = block.getDbUnitsPerMicron()
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # --------------------------------------------------------------------------
    # Utilization
    # --------------------------------------------------------------------------

    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    utilization = 100.0 * used / (core.dx() * core.dy())
    target = settings["FLOW_UTILIZATION"]
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the core, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    # --------------------------------------------------------------------------
    # Macros
    # --------------------------------------------------------------------------

    problems = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if not (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()):
            problems.append(f"{name} leaves the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            problems.append(f"{name} is off the manufacturing grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report.check("macros legal", len(macros) == 9 and not problems,
                 f"{len(macros)} macros" + (": " + "; ".join(problems[:5]) if problems else ", inside the core, on grid, apart"))

    # Halo on every macro, and no row inside it
    halo = int(round(settings["FLOW_MACRO_HALO"] * to_dbu))
    problems = []
    for inst in macros:
        box = inst.getHalo()
        if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < halo:
            problems.append(f"{inst.getName()} has no {settings['FLOW_MACRO_HALO']} um halo")
            continue
        outer = inst.getBBox()
        x0, y0 = outer.xMin() - halo, outer.yMin() - halo
        x1, y1 = outer.xMax() + halo, outer.yMax() + halo
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < x1 and x0 < rbox.xMax() and rbox.yMin() < y1 and y0 < rbox.yMax():
                problems.append(f"row {row.getName()} enters the keep-out of {inst.getName()}")
                break
    report.check("macro halos", not problems,
                 "; ".join(problems[:5]) if problems else f"{settings['FLOW_MACRO_HALO']} um halo and no rows on all {len(macros)}")

    # --------------------------------------------------------------------------
    # Macro orientations
    # --------------------------------------------------------------------------

    # Pair b: u_fm<b> mirrored on the west, u_fm<b+4> upright on the east,
    # both on the south edge of the core, pins facing across the channel
    banks = {}
    lists = []
    for inst in macros:
        found = re.search(r"(^|\.)u_fm(\d)\.", inst.getName())
        if found:
            banks[int(found.group(2))] = inst
        elif inst.getMaster().getName() == "fakeram_256x64":
            lists.append(inst)
    problems = []
    if sorted(banks) != list(range(8)) or len(lists) != 1:
        problems.append("u_fm0..u_fm7 and one list SRAM not found")
    else:
        for pair in range(4):
            west, east = banks[pair], banks[pair + 4]
            if west.getOrient() != "MY" or east.getOrient() != "R0":
                problems.append(f"pair {pair} is {west.getOrient()}/{east.getOrient()}, not MY/R0")
            if not west.getBBox().xMax() < east.getBBox().xMin():
                problems.append(f"u_fm{pair} is not west of u_fm{pair + 4}")
            for inst in (west, east):
                if inst.getBBox().yMin() != core.yMin():
                    problems.append(f"{inst.getName()} is not on the south edge")
            between = [other.getName() for other in macros if other not in (west, east)
                       and west.getBBox().xMax() < other.getBBox().xMin() < east.getBBox().xMin()]
            if between:
                problems.append(f"{' '.join(between)} sits in the channel of pair {pair}")
        if lists[0].getOrient() != "MY":
            problems.append(f"list SRAM is {lists[0].getOrient()}, pins not facing east")
    report.check("macro orientation", not problems,
                 "; ".join(problems[:5]) if problems else "four face-to-face pairs on the south edge, list facing east")

    # --------------------------------------------------------------------------
    # Ports
    # --------------------------------------------------------------------------

    def edge_of(box):
        distances = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }
        return min(distances, key=distances.get), min(distances.values())

    feature_west = min((inst.getBBox().xMin() for inst in banks.values()), default=die.xMax())
    problems = []
    signal_ports = 0
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        signal_ports += 1
        wanted = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
        pins = list(term.getBPins())
        if wanted is None:
            problems.append(f"{name} has no side")
            continue
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            problems.append(f"{name} is not placed")
            continue
        box = pins[0].getBBox()
        side, distance = edge_of(box)
        if side != wanted or distance > 0:
            problems.append(f"{name} is on the {side} edge, not the {wanted}")
        if name in CLOCK_PORTS:
            middle = (die.xMin() + die.xMax()) / 2
            if abs((box.xMin() + box.xMax()) / 2 - middle) > 0.1 * die.dx():
                problems.append(f"{name} is not in the middle of the north edge")
        if wanted == "south" and box.xMax() > feature_west:
            problems.append(f"{name} is not west of the memory row")
    report.check("port sides", not problems,
                 "; ".join(problems[:5]) if problems else f"{signal_ports} ports on their edges")

    # --------------------------------------------------------------------------
    # Layers
    # --------------------------------------------------------------------------

    tech_db = block.getTech()
    top = tech_db.findRoutingLayer(block.getMaxRoutingLayer())
    bottom = tech_db.findRoutingLayer(block.getMinRoutingLayer())
    problems = []
    if top is None or top.getName() != SIGNAL_LAYERS[-1]:
        problems.append(f"top signal layer is {top.getName() if top else 'unset'}")
    if bottom is None or bottom.getName() not in SIGNAL_LAYERS:
        problems.append(f"bottom signal layer is {bottom.getName() if bottom else 'unset'}")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    problems.append(f"{term.getName()} on {box.getTechLayer().getName()}")
    report.check("signal layers", not problems,
                 "; ".join(problems[:5]) if problems else
                 f"signals routed on {bottom.getName()} to {top.getName()}, pins within M1 to M7")

    problems = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        terms = list(net.getBTerms()) if net else []
        layers = {box.getTechLayer().getName() for term in terms for pin in term.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{net_name} pins on {', '.join(sorted(layers)) or 'nothing'}")
    report.check("supply pins", not problems, "; ".join(problems) if problems else "VDD and VSS pins on M9 only")

    # Every supply pin of every instance on its net
    problems = []
    for inst in insts:
        for term in inst.getITerms():
            kind = term.getMTerm().getSigType()
            if kind in ("POWER", "GROUND"):
                net = term.getNet()
                if net is None or net.getSigType() != kind:
                    problems.append(f"{inst.getName()}/{term.getMTerm().getName()}")
    report.check("supply connected", not problems,
                 f"{len(problems)} open, e.g. {' '.join(problems[:3])}" if problems else "every instance supply pin on VDD or VSS")

    # --------------------------------------------------------------------------
    # Scan
    # --------------------------------------------------------------------------

    plain = [inst.getName() for inst in insts if PLAIN_FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in insts if SCAN_FLOP.match(inst.getMaster().getName())]
    scan_enable = block.findBTerm("scan_en")
    # SE may reach a flop through repair buffers, so only an open SE counts
    unswitched = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() is None]
    report.check("scan flops", bool(scan) and not plain and not unswitched and scan_enable is not None,
                 f"{len(scan)} scan flip-flops, {len(plain)} plain left, {len(unswitched)} with SE open")

    # Every clock gate passes the clock in shift, so no SE may be tied
    def tied(term):
        net = term.getNet()
        if net is None:
            return True
        drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
        return not net.getBTerms() and (not drivers or drivers[0].startswith("TIE"))
    gates = [inst for inst in insts if inst.getMaster().getName().startswith("ICG")]
    held = [inst.getName() for inst in gates if tied(inst.findITerm("SE"))]
    report.check("clock gate SE", bool(gates) and not held,
                 f"{len(gates)} clock gates, {len(held)} with SE tied or open")

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    try:
        planned = read_chains(chain_path)
    except (OSError, ValueError, KeyError) as error:
        report.check("scan chains", False, f"chain table not read: {error}")
        return report

    # Each chain traced from scan_in to scan_out in the database
    ports = sorted(term.getName() for term in block.getBTerms() if term.getName().startswith(("scan_in", "scan_out")))
    wanted = sorted([f"scan_in[{index}]" for index in range(len(CHAIN_CLOCKS))]
                    + [f"scan_out[{index}]" for index in range(len(CHAIN_CLOCKS))])
    problems = [] if ports == wanted else [f"scan ports are {len(ports)}, not {len(wanted)}"]
    traced = {}
    for index in range(len(CHAIN_CLOCKS)):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port is not None else None
        chain = []
        seen = set()
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                names = " ".join(load if isinstance(load, str) else load.getName() for load in loads[:3])
                problems.append(f"chain {index} reaches {names or 'nothing'} after {len(chain)} flops")
                break
            if isinstance(loads[0], str):
                if loads[0] != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {loads[0]}")
                break
            inst = loads[0]
            if inst.getName() in seen:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        traced[index] = chain

    on_chain = [inst.getName() for chain in traced.values() for inst in chain]
    off_chain = len({inst.getName() for inst in scan} - set(on_chain))
    twice = len(on_chain) - len(set(on_chain))
    if off_chain or twice:
        problems.append(f"{off_chain} scan flip-flops on no chain, {twice} on two")
    if sorted(planned) != list(range(len(CHAIN_CLOCKS))):
        problems.append(f"chain table lists chains {' '.join(str(chain) for chain in sorted(planned))}")
    differ = [str(index) for index, chain in traced.items()
              if [inst.getName() for inst in chain] != [name for name, _ in planned.get(index, [])]]
    if differ:
        problems.append(f"chains {' '.join(differ)} differ from the chain table")
    report.check("scan chains", not problems,
                 "; ".join(problems[:5]) if problems else
                 f"{len(traced)} chains traced from scan_in to scan_out as tabled, {len(on_chain)} flip-flops")

    # Domain of every chained flop from its clock pin, not from the table
    domains = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in scan}
    problems = []
    for index, chain in traced.items():
        clocks = sorted({str(domains[inst.getName()]) for inst in chain})
        if clocks != [CHAIN_CLOCKS[index]]:
            problems.append(f"chain {index} on {' and '.join(clocks) or 'no clock'}, not {CHAIN_CLOCKS[index]}")
    mislabelled = [name for rows in planned.values() for name, domain in rows
                   if name in domains and domains[name] != domain]
    if mislabelled:
        problems.append(f"{len(mislabelled)} flops tabled on the wrong clock, e.g. {mislabelled[0]}")
    report.check("chain domains", not problems,
                 "; ".join(problems[:5]) if problems else "chains 0 to 14 on clk only, chain 15 on pclk only")

    lengths = [len(traced[index]) for index, clock in enumerate(CHAIN_CLOCKS) if clock == "clk"]
    report.check("chain balance", bool(lengths) and min(lengths) > 0 and max(lengths) - min(lengths) <= 1,
                 f"clk chains {min(lengths)} to {max(lengths)} flops long, pclk chain {len(traced[15])}")

    # A first stage is the first flop of a synchronizer wrapper, or any flop
    # that samples an asynchronous reset pin or a flop of the other clock
    def first_stage(inst):
        source = data_source(inst.findITerm("D").getNet())
        if FIRST_STAGE.search(inst.getName()):
            return True
        if isinstance(source, str):
            return source in ASYNC_RESETS
        return source is not None and domains.get(source.getName()) != domains[inst.getName()]

    firsts = sum(first_stage(inst) for inst in scan)
    ending = [f"chain {index} on {chain[-1].getName()}" for index, chain in traced.items()
              if chain and first_stage(chain[-1])]
    report.check("chain ends", firsts > 0 and not ending,
                 "; ".join(ending[:5]) if ending else
                 f"no chain ends on one of the {firsts} synchronizer first stages")

    return report


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python check_floorplan.py STITCHED.odb CHAINS.tsv")
    result = main(sys.argv[1], sys.argv[2])
    sys.exit(1 if result.failed else 0)
