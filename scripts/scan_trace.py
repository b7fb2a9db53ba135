# ==============================================================================
# scan_trace.py    Scan chains traced in a database, with inversions
# ==============================================================================

import re
import sys

from openroad import Design, Tech

SCAN_FLOP = "SDFH"
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_plan(path):
    plan = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            plan.setdefault(int(row["chain"]), []).append((row["instance"], row["domain"]))
    return plan


# Loads of a net reached through buffers and inverters, with the number of
# inversions on the way; scan outputs come back as their names
def reach(net, inversions=0, depth=0):
    if depth > 64:
        raise RuntimeError(f"buffer path from {net.getName()} is over 64 cells deep")
    found = [(term.getName(), None, inversions) for term in net.getBTerms()
             if term.getName().startswith("scan_out")]
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith(SCAN_FLOP):
            if term.getMTerm().getName() == "SI":
                found.append((inst.getName(), inst, inversions))
        elif BUFFER.match(master) or INVERTER.match(master):
            outputs = [other.getNet() for other in inst.getITerms()
                       if other.isOutputSignal() and other.getNet() is not None]
            step = 1 if INVERTER.match(master) else 0
            for output in outputs:
                found.extend(reach(output, inversions + step, depth + 1))
    return found


def main(database, plan_table, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    plan = read_plan(plan_table)

    problems = []
    rows = []
    for chain in sorted(plan):
        expected = plan[chain]
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            problems.append(f"chain {chain}: scan_in[{chain}] has no net")
            continue
        net = port.getNet()
        inversions = 0
        visited = []
        end = None
        while True:
            targets = reach(net)
            if len(targets) != 1:
                names = " ".join(name for name, _, _ in targets[:4]) or "nothing"
                problems.append(f"chain {chain}: after {len(visited)} flops the path reaches {names}")
                break
            name, inst, extra = targets[0]
            inversions += extra
            if inst is None:
                end = name
                break
            visited.append(name)
            if len(visited) > len(expected) + 1:
                problems.append(f"chain {chain}: longer than planned")
                break
            inversions += 1
            net = inst.findITerm("QN").getNet()

        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {end}")
        if visited != [name for name, _ in expected]:
            mismatch = next((index for index, pair in enumerate(zip(visited, expected)) if pair[0] != pair[1][0]),
                            min(len(visited), len(expected)))
            problems.append(f"chain {chain}: differs from the stitch plan at position {mismatch} "
                            f"({len(visited)} traced, {len(expected)} planned)")
        rows.append((chain, expected[0][1], len(visited), inversions % 2))

    for problem in problems:
        print(problem)
    if problems:
        sys.exit(f"{len(problems)} scan chain problems")

    with open(target, "w") as handle:
        handle.write("chain\tdomain\tlength\tinverted\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    for row in rows:
        print(f"chain {row[0]:2d} on {row[1]:4s} {row[2]:4d} flops, {'inverting' if row[3] else 'not inverting'}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python scan_trace.py DB.odb STITCH.tsv CHAINS.tsv")
    main(*sys.argv[1:])
