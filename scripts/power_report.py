# ==============================================================================
# power_report.py    Full-load and idle power table, cells and SRAMs apart
# ==============================================================================

import glob
import os
import re
import sys

WINDOWS = ("busy", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")

# report_power's totals are not exact sums of its groups (the idle leakage
# of r15 is 1 uW, 0.05%, over the sum), so sums are checked to 0.1%
SUM_TOLERANCE = 1e-3
SRAM_TOLERANCE = 0.01


class ReportError(Exception):
    pass


def numbers(fields, where):
    try:
        return [float(field) for field in fields]
    except ValueError:
        raise ReportError(f"{where}: not a number in {' '.join(fields)}")


# ------------------------------------------------------------------------------
# Power log of scripts/idle_power.tcl
# ------------------------------------------------------------------------------

def read_power_log(path):
    if not os.path.isfile(path):
        raise ReportError(f"no {path}; scripts/idle_power.sh writes it")
    groups = {window: {} for window in WINDOWS}
    srams = {window: {} for window in WINDOWS}
    facts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{os.path.basename(path)}:{number}"
            if not fields:
                continue
            if fields[0] == "GROUP":
                if len(fields) != 7 or fields[1] not in WINDOWS or fields[2] not in GROUPS:
                    raise ReportError(f"{where}: unparsed line: {line.strip()}")
                groups[fields[1]][fields[2]] = numbers(fields[3:], where)
            elif fields[0] == "SRAM":
                if len(fields) != 8 or fields[1] not in WINDOWS:
                    raise ReportError(f"{where}: unparsed line: {line.strip()}")
                srams[fields[1]][fields[2]] = (fields[3], numbers(fields[4:], where))
            elif line.startswith("POWER parasitics:"):
                facts["parasitics"] = line.split(":", 1)[1].strip()
            elif line.startswith("POWER busy ") and "ratio" in line:
                found = re.search(r"ratio ([\d.]+)% \(limit ([\d.]+)%\)", line)
                if not found:
                    raise ReportError(f"{where}: unparsed line: {line.strip()}")
                facts["ratio"], facts["limit"] = found.groups()
    return groups, srams, facts


def check_log(groups, srams):
    for window in WINDOWS:
        missing = [group for group in GROUPS if group not in groups[window]]
        if missing:
            raise ReportError(f"no {', '.join(missing)} group in the {window} window")
        for group, values in groups[window].items():
            if abs(sum(values[:3]) - values[3]) > SUM_TOLERANCE * max(abs(values[3]), 1e-6):
                raise ReportError(f"{window} {group}: internal, switching and leakage do not add up to the total")
        for part in range(4):
            parts = sum(groups[window][group][part] for group in GROUPS if group != "Total")
            if abs(parts - groups[window]["Total"][part]) > SUM_TOLERANCE * max(abs(groups[window]["Total"][part]), 1e-6):
                raise ReportError(f"{window}: the groups do not add up to the total {PARTS[part]} power")

        # Every macro of the Macro group must be one of the listed SRAMs
        if not srams[window]:
            raise ReportError(f"no SRAM lines in the {window} window")
        listed = sum(values[3] for _, values in srams[window].values())
        macro = groups[window]["Macro"][3]
        if abs(listed - macro) > SRAM_TOLERANCE * max(macro, 1e-6):
            raise ReportError(f"{window}: the SRAM instances give {1e3 * listed:.4f} mW, "
                              f"the Macro group {1e3 * macro:.4f} mW")
    if set(srams["busy"]) != set(srams["idle"]):
        raise ReportError("the two windows list different SRAM instances")
    if sum(values[0] for _, values in srams["busy"].values()) <= 0.0:
        raise ReportError("no SRAM internal power in the busy window, so the SRAM view's power model was not used")


def read_windows(path):
    window = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "FIGURE" and fields[1].endswith("_ns"):
                    window[fields[1]] = float(fields[2])
    return window


# ------------------------------------------------------------------------------
# Liberty of the SRAMs and of the cells at SS
# ------------------------------------------------------------------------------

def liberty_facts(path):
    if not os.path.isfile(path):
        raise ReportError(f"no Liberty {path}")
    text = open(path).read()

    def attribute(name):
        found = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
        return found.group(1).strip() if found else None

    conditions = re.findall(r"operating_conditions\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    energies = set()
    for group in re.finditer(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        values = re.search(r"values\s*\((.*?)\)\s*;?", group.group(2), re.S)
        if values:
            energies.update(float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1)))
    return {
        "voltage": attribute("nom_voltage"),
        "temperature": attribute("nom_temperature"),
        "conditions": conditions,
        "internal_power": len(re.findall(r"\binternal_power\s*\(", text)),
        "leakage": attribute("cell_leakage_power"),
        "leakage_unit": attribute("leakage_power_unit"),
        "energies": sorted(energies),
    }


def sram_models(lib_dir, masters):
    models = {}
    for master in sorted(masters):
        facts = liberty_facts(os.path.join(lib_dir, f"{master}.lib"))
        if facts["internal_power"] == 0 or facts["leakage"] is None:
            raise ReportError(f"{master}.lib has no internal power or no leakage, "
                              "so its SRAM power would be counted as zero")
        models[master] = facts
    return models


def cell_corner(lib_dir):
    found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_SEQ_RVT_SS_*.lib")))
    if not found:
        raise ReportError(f"no SS cell Liberty in {lib_dir}")
    return liberty_facts(found[0])


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def milliwatts(value):
    return f"{1e3 * value:.3f}"


def write_table(power_dir, groups, srams, facts, models, corner, target):
    # Standard cells are the total less the macros, as in the idle-power verdict
    cells = {window: [groups[window]["Total"][part] - groups[window]["Macro"][part] for part in range(4)]
             for window in WINDOWS}
    memory = {window: groups[window]["Macro"] for window in WINDOWS}
    count = len(srams["busy"])

    rows = []
    for part, label in enumerate(("internal", "switching", "leakage")):
        rows.append((f"Standard cells, {label}", cells["busy"][part], cells["idle"][part]))
    rows.append(("Standard cells", cells["busy"][3], cells["idle"][3]))
    for part, label in enumerate(("internal", "switching", "leakage")):
        rows.append((f"SRAM macros ({count}), {label}", memory["busy"][part], memory["idle"][part]))
    rows.append((f"SRAM macros ({count})", memory["busy"][3], memory["idle"][3]))
    rows.append(("Block", groups["busy"]["Total"][3], groups["idle"]["Total"][3]))

    by_master = {}
    for window in WINDOWS:
        for master, values in srams[window].values():
            entry = by_master.setdefault(master, {"count": 0, "busy": 0.0, "idle": 0.0})
            entry[window] += values[3]
    for master in by_master:
        by_master[master]["count"] = sum(1 for name, _ in srams["busy"].values() if name == master)

    window = read_windows(os.path.join(power_dir, "windows.log"))
    lines = [
        f".. power_table.rst    written by scripts/power_report.py from {power_dir}/power.log",
        "",
        f"Power at SS ({corner['voltage']} V, {corner['temperature']} C) in the windows of the workload run, "
        f"parasitics: {facts.get('parasitics', 'not stated')}.",
    ]
    if len(window) == 4:
        lines.append(f"Full load is {window['busy_start_ns']:,.1f} to {window['busy_end_ns']:,.1f} ns, "
                     f"idle {window['idle_start_ns']:,.1f} to {window['idle_end_ns']:,.1f} ns.")
    lines += [
        "",
        "================================ ========== ==========",
        "Part                             Full load  Idle",
        "                                 mW         mW",
        "================================ ========== ==========",
    ]
    for label, busy, idle in rows:
        lines.append(f"{label:32s} {milliwatts(busy):>10s} {milliwatts(idle):>10s}")
    lines.append("================================ ========== ==========")
    if "ratio" in facts:
        lines += ["", f"Idle standard-cell power is {facts['ratio']}% of full load (limit {facts['limit']}%)."]

    lines += [
        "",
        "=================== ====== ========== ==========",
        "SRAM                Count  Full load  Idle",
        "                           mW         mW",
        "=================== ====== ========== ==========",
    ]
    for master in sorted(by_master):
        entry = by_master[master]
        lines.append(f"{master:19s} {entry['count']:6d} {milliwatts(entry['busy']):>10s} {milliwatts(entry['idle']):>10s}")
    lines.append("=================== ====== ========== ==========")

    # The SRAM rows are estimates wherever the macro's view is not the cells' corner
    lines.append("")
    for master, model in sorted(models.items()):
        same = model["voltage"] == corner["voltage"] and model["temperature"] == corner["temperature"]
        flat = len(model["energies"]) <= 2
        verdict = "at the cells' corner" if same else "ESTIMATE, not the cells' corner"
        energies = " and ".join(f"{energy:g}" for energy in model["energies"])
        lines.append(f"{master} ({by_master[master]['count']}): {verdict}. Its Liberty holds "
                     f"{', '.join(model['conditions']) or 'no operating conditions'} "
                     f"({float(model['voltage']):g} V, {float(model['temperature']):g} C) only, "
                     f"{model['internal_power']} internal-power groups with energies of {energies} per event"
                     f"{', flat in slew and load' if flat else ''}, and a leakage of "
                     f"{float(model['leakage']):g} x {model['leakage_unit']}.")

    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main(power_dir, lib_dir):
    try:
        groups, srams, facts = read_power_log(os.path.join(power_dir, "power.log"))
        check_log(groups, srams)
        masters = {master for master, _ in srams["busy"].values()}
        models = sram_models(lib_dir, masters)
        corner = cell_corner(lib_dir)
        target = os.path.join(power_dir, "power_table.rst")
        lines = write_table(power_dir, groups, srams, facts, models, corner, target)
    except ReportError as error:
        print(f"POWER REPORT FAIL: {error}")
        return 1
    print("\n".join(lines))
    print(f"POWER REPORT PASS: {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_report.py POWER_DIR LIB_DIR")
    sys.exit(main(sys.argv[1], sys.argv[2]))
