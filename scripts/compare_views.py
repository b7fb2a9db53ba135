#!/usr/bin/env python3
# ==============================================================================
# compare_views.py    Port timing of the views against the block
# ==============================================================================

import sys
from pathlib import Path

# The model and the block agree to within this, at every port and corner
TOLERANCE_PS = 5.0

CORNERS = ("ss", "ff")
INTERFACES = ("axi", "desc", "res", "apb", "irq", "reset", "scan", "clock")

# Each figure with the worst of its values
FIGURES = {
    "setup":         min,
    "hold":          max,
    "output_max":    max,
    "output_min":    min,
    "output_max_20ff": max,
    "output_min_20ff": min,
    "insertion_min": min,
    "insertion_max": max,
}


def read_figures(path):
    if not path.is_file():
        sys.exit(f"FAIL: {path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in FIGURES or fields[0] not in INTERFACES:
            sys.exit(f"FAIL: {path}:{number} is not a figure line: {line!r}")
        interface, port, figure, value = fields
        figures[(interface, port, figure)] = None if value == "-" else float(value)
    if not figures:
        sys.exit(f"FAIL: {path} holds no figures")
    return figures


def main():
    folder = Path(sys.argv[1])
    failures = []
    rows = []
    worst_ports = []

    for corner in CORNERS:
        block = read_figures(folder / f"block_{corner}.tsv")
        view = read_figures(folder / f"view_{corner}.tsv")

        for key in sorted(set(block) ^ set(view)):
            failures.append(f"{corner} {key[1]} {key[2]}: measured on one side only")

        groups = {}
        for key in sorted(set(block) & set(view)):
            interface, port, figure = key
            if block[key] is None and view[key] is None:
                continue
            if block[key] is None or view[key] is None:
                side = "block" if view[key] is None else "view"
                failures.append(f"{corner} {port} {figure}: timed in the {side} only")
                continue
            difference = view[key] - block[key]
            groups.setdefault((interface, figure), []).append((port, block[key], view[key], difference))
            worst_ports.append((abs(difference), corner, port, figure, block[key], view[key], difference))
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} {port} {figure}: view {view[key]:.2f}, block {block[key]:.2f} ps")

        for interface in INTERFACES:
            for figure, worst in FIGURES.items():
                values = groups.get((interface, figure))
                if not values:
                    continue
                block_worst = worst(value[1] for value in values)
                view_worst = worst(value[2] for value in values)
                largest = max(values, key=lambda value: abs(value[3]))
                rows.append((corner.upper(), interface, figure, len(values),
                             block_worst, view_worst, largest[3], largest[0]))

    # Table in ps
    header = ("Corner", "Interface", "Figure", "Ports", "Block", "View", "Largest diff", "At port")
    lines = [header] + [(row[0], row[1], row[2], str(row[3]), f"{row[4]:.1f}", f"{row[5]:.1f}",
                         f"{row[6]:+.1f}", row[7]) for row in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, line in enumerate(lines):
        print(" ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)

    print()
    print("Largest differences (view minus block, ps):")
    for entry in sorted(worst_ports, reverse=True)[:10]:
        _, corner, port, figure, block_value, view_value, difference = entry
        print(f"  {corner} {port:<20} {figure:<14} block {block_value:9.2f} view {view_value:9.2f} diff {difference:+7.2f}")

    print()
    if failures:
        for failure in failures[:40]:
            print(f"  {failure}")
        if len(failures) > 40:
            print(f"  ... and {len(failures) - 40} more")
        print(f"VIEWS FAIL: {len(failures)} figures differ by more than {TOLERANCE_PS} ps or are timed on one side only")
        return 1
    print(f"VIEWS PASS: every port figure within {TOLERANCE_PS} ps at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
