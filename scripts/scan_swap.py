# ==============================================================================
# scan_swap.py    Scan flip-flops in place of plain ones
# ==============================================================================

import re
import sys

import odb
from openroad import Design, Tech

PLAIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SCAN = "SDFHx{drive}_ASAP7_75t_{vt}"
ASYNC_RESETS = ("rst_n", "presetn")


def main(source, target, table):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = design.getDb()

    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        sys.exit("scan_en has no net")
    scan_enable = scan_enable.getNet()

    # --------------------------------------------------------------------------
    # Swap
    # --------------------------------------------------------------------------

    # SI takes the flop's own QN until the chains are stitched after
    # placement. That adds no cell and no load on a shared net, and the
    # function is unchanged while scan_en is low.
    flops = [inst for inst in block.getInsts() if PLAIN.match(inst.getMaster().getName())]
    swapped = []
    for inst in flops:
        drive, vt = PLAIN.match(inst.getMaster().getName()).groups()
        master = db.findMaster(SCAN.format(drive=drive, vt=vt))
        if master is None:
            sys.exit(f"no scan twin for {inst.getMaster().getName()}")

        name = inst.getName()
        nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
                if term.getNet() is not None and not term.getMTerm().getSigType() in ("POWER", "GROUND")}
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)

        scan = odb.dbInst_create(block, master, name)
        scan.setOrient(orient)
        scan.setLocation(*location)
        scan.setPlacementStatus(status)
        for pin in ("D", "CLK", "QN"):
            if pin in nets:
                scan.findITerm(pin).connect(nets[pin])
        scan.findITerm("SE").connect(scan_enable)
        if "QN" in nets:
            scan.findITerm("SI").connect(nets["QN"])
        else:
            scan.findITerm("SI").connect(nets["D"])
        swapped.append(scan)

    # Clock gates that synthesis inserted have SE tied low. In shift every
    # gate must pass the clock, so their SE joins scan_en like the root gates.
    gates = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        enable = inst.findITerm("SE")
        if enable.getNet() is None or enable.getNet() != scan_enable:
            enable.disconnect()
            enable.connect(scan_enable)
            gates += 1
    print(f"{len(swapped)} flip-flops swapped, {gates} clock gates given scan_en")

    design.evalTclString("global_connect")

    # --------------------------------------------------------------------------
    # Clock domain and synchronizer first stages
    # --------------------------------------------------------------------------

    def driver(net):
        for term in net.getITerms():
            if term.isOutputSignal():
                return term
        return None

    # Walk up the clock net through clock gates and buffers to a clock port
    def clock_root(net):
        for _ in range(64):
            ports = [term.getName() for term in net.getBTerms()]
            if ports:
                return ports[0]
            term = driver(net)
            if term is None:
                return "none"
            inst = term.getInst()
            pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
            upstream = inst.findITerm(pin)
            if upstream is None or upstream.getNet() is None:
                return "none"
            net = upstream.getNet()
        return "none"

    domain = {scan.getName(): clock_root(scan.findITerm("CLK").getNet()) for scan in swapped}

    # A first stage is the first flop of a synchronizer wrapper, or any flop
    # that samples a flop of the other domain or an asynchronous reset pin
    # through buffers and inverters only
    def data_source(net):
        for _ in range(16):
            ports = [term.getName() for term in net.getBTerms()]
            if ports:
                return ("port", ports[0])
            term = driver(net)
            if term is None:
                return ("none", "")
            inst = term.getInst()
            if inst.getName() in domain:
                return ("flop", inst.getName())
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            if len(inputs) != 1 or inputs[0].getNet() is None:
                return ("logic", inst.getName())
            net = inputs[0].getNet()
        return ("none", "")

    rows = []
    for scan in swapped:
        name = scan.getName()
        kind, source = data_source(scan.findITerm("D").getNet())
        first = name.endswith("meta_q_reg") or \
            (kind == "port" and source in ASYNC_RESETS) or \
            (kind == "flop" and domain[source] != domain[name])
        rows.append((name, scan.getMaster().getName(), domain[name], int(first)))

    with open(table, "w") as handle:
        handle.write("instance\tmaster\tdomain\tfirst_stage\n")
        for row in sorted(rows):
            handle.write("\t".join(str(field) for field in row) + "\n")

    counts = {}
    for _, _, clock, first in rows:
        counts.setdefault(clock, [0, 0])
        counts[clock][0] += 1
        counts[clock][1] += first
    for clock, (total, firsts) in sorted(counts.items()):
        print(f"domain {clock}: {total} scan flip-flops, {firsts} synchronizer first stages")
    left = [inst.getName() for inst in block.getInsts() if PLAIN.match(inst.getMaster().getName())]
    if left or "none" in counts:
        sys.exit(f"{len(left)} plain flip-flops left, {counts.get('none', [0])[0]} without a clock port")

    design.writeDb(target)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python scan_swap.py IN.odb OUT.odb DOMAINS.tsv")
    main(sys.argv[1], sys.argv[2], sys.argv[3])
