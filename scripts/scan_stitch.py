# ==============================================================================
# scan_stitch.py    Scan chains ordered by placement location
# ==============================================================================

import sys

import odb
from openroad import Design, Tech

CORE_CHAINS = 15      # chains 0..14 on clk
APB_CHAIN = 15        # chain 15 on pclk
SCAN_FLOP = "SDFH"


def read_domains(path):
    domains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            domains[row["instance"]] = (row["domain"], row["first_stage"] == "1")
    return domains


def split_even(items, parts):
    size, extra = divmod(len(items), parts)
    pieces = []
    start = 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        pieces.append(items[start:end])
        start = end
    return pieces


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Up the west half of a stripe and back down the east half, so that each
# chain starts and ends at the south edge where the scan ports sit
def stripe_order(flops):
    by_x = sorted(flops, key=lambda inst: (location(inst)[0], location(inst)[1], inst.getName()))
    half = (len(by_x) + 1) // 2
    north = sorted(by_x[:half], key=lambda inst: (location(inst)[1], location(inst)[0]))
    south = sorted(by_x[half:], key=lambda inst: (-location(inst)[1], location(inst)[0]))
    return north + south


def main(source, target, domain_table, chain_table):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()

    domains = read_domains(domain_table)
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SCAN_FLOP)]
    unknown = [inst.getName() for inst in flops if inst.getName() not in domains]
    if unknown:
        sys.exit(f"{len(unknown)} scan flip-flops missing from {domain_table}, e.g. {unknown[0]}")

    # --------------------------------------------------------------------------
    # Chains by domain and location
    # --------------------------------------------------------------------------

    core = [inst for inst in flops if domains[inst.getName()][0] == "clk"]
    apb = [inst for inst in flops if domains[inst.getName()][0] == "pclk"]
    other = len(flops) - len(core) - len(apb)
    if other:
        sys.exit(f"{other} scan flip-flops on neither clk nor pclk")

    stripes = split_even(sorted(core, key=lambda inst: (location(inst)[0], inst.getName())), CORE_CHAINS)
    chains = [stripe_order(stripe) for stripe in stripes]
    chains.append(stripe_order(apb))

    # A synchronizer's first stage never drives a scan output: the nearest
    # flop before it takes the last place instead
    for chain in chains:
        for index in range(len(chain) - 1, -1, -1):
            if not domains[chain[index].getName()][1]:
                chain.append(chain.pop(index))
                break
        if domains[chain[-1].getName()][1]:
            sys.exit("a chain holds only synchronizer first stages")

    # --------------------------------------------------------------------------
    # Scan outputs lose their tie-off drivers
    # --------------------------------------------------------------------------

    def driver(net):
        for term in net.getITerms():
            if term.isOutputSignal():
                return term
        return None

    port_nets = {}
    for index in range(len(chains)):
        for name in (f"scan_in[{index}]", f"scan_out[{index}]"):
            term = block.findBTerm(name)
            if term is None:
                sys.exit(f"port {name} not found")
            if term.getNet() is None:
                term.connect(odb.dbNet_create(block, name + "_net"))
            port_nets[name] = term.getNet()

    # Synthesis ties each scan output low through a buffer. The buffer and,
    # once unused, the tie cell go, and the port joins the last QN net.
    for index in range(len(chains)):
        net = port_nets[f"scan_out[{index}]"]
        stack = [net]
        while stack:
            current = stack.pop()
            term = driver(current)
            loads = [other for other in current.getITerms() if other.isInputSignal()]
            if term is None or loads or (current.getBTerms() and current != net):
                continue
            inst = term.getInst()
            upstream = [other.getNet() for other in inst.getITerms()
                        if other.isInputSignal() and other.getNet() is not None]
            odb.dbInst_destroy(inst)
            for upper in upstream:
                if not upper.getITerms() and not upper.getBTerms():
                    odb.dbNet_destroy(upper)
                else:
                    stack.append(upper)
        if net.getITerms():
            sys.exit(f"scan_out[{index}] is still driven from a cell")

    # --------------------------------------------------------------------------
    # Stitch
    # --------------------------------------------------------------------------

    records = []
    for index, chain in enumerate(chains):
        previous = port_nets[f"scan_in[{index}]"]
        for position, inst in enumerate(chain):
            scan_input = inst.findITerm("SI")
            scan_input.disconnect()
            scan_input.connect(previous)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, inst.getName() + "_qn"))
            previous = output.getNet()
            records.append((index, position, inst.getName(), domains[inst.getName()][0]))
        port = block.findBTerm(f"scan_out[{index}]")
        old = port.getNet()
        port.disconnect()
        port.connect(previous)
        odb.dbNet_destroy(old)

    with open(chain_table, "w") as handle:
        handle.write("chain\tposition\tinstance\tdomain\n")
        for row in records:
            handle.write("\t".join(str(field) for field in row) + "\n")

    lengths = [len(chain) for chain in chains]
    print(f"{len(flops)} scan flip-flops in {len(chains)} chains")
    print(f"clk chains {min(lengths[:CORE_CHAINS])} to {max(lengths[:CORE_CHAINS])} long, "
          f"pclk chain {lengths[APB_CHAIN]} long")
    design.writeDb(target)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: openroad -python scan_stitch.py IN.odb OUT.odb DOMAINS.tsv CHAINS.tsv")
    main(*sys.argv[1:])
