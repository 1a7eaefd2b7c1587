"""Utilization of a layout as the floorplan counts it, against the outline's 46%."""
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import FLOW_RESULTS, ROOT, CheckError, Netlist, Report, main_wrapper, need_file, run

TOP = "disparity_estimator"
PLACED = {"PLACED", "FIRM", "FIXED", "LOCKED", "COVER"}
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}


def netlist_names(path):
    """Flat instance names of the synthesized netlist, as the database spells them without escapes."""
    netlist = Netlist(path)
    if TOP not in netlist.modules:
        raise CheckError(f"no module {TOP} in {path}")
    names = set()
    pending = [(TOP, "")]
    while pending:
        module, prefix = pending.pop()
        for cell, name, _ in netlist.modules[module]:
            if cell in netlist.modules:
                pending.append((cell, prefix + name + "/"))
            else:
                names.add(prefix + name)
    return names


def read_table(path):
    core = None
    masters = {}
    instances = []
    tie_loads = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "core":
            core = [float(value) for value in fields[1:5]]
        elif fields[0] == "master":
            masters[fields[1]] = {"type": fields[2], "sequential": fields[3] == "1", "area": float(fields[4])}
        elif fields[0] == "inst":
            instances.append((fields[1].replace("\\", ""), fields[2], fields[3]))
        elif fields[0] == "tie":
            tie_loads[fields[1].replace("\\", "")] = int(fields[2])
    if core is None or not instances:
        raise CheckError(f"{path} holds no core or no instances")
    return core, masters, instances, tie_loads


def left_out_group(master, kind):
    if kind == "CORE_SPACER" or re.search(r"fill|decap", master):
        return "fill"
    if kind == "CORE_ANTENNACELL" or "antenna" in master:
        return "antenna diodes"
    if re.match(r"sg13g2_(buf|clkbuf)_", master):
        return "buffers"
    if re.match(r"sg13g2_(inv|clkinv)_", master):
        return "inverters"
    if master.startswith("sg13g2_dlygate"):
        return "delay cells"
    return "other cells"


def body(report, args):
    database = Path(os.path.abspath(need_file(args.database, "database")))
    netlist = Path(os.path.abspath(need_file(args.netlist, "synthesized netlist")))
    report.say(f"database {database}")
    report.say(f"netlist  {netlist}")

    table = Path(os.path.abspath(args.build)) / "layout_cells.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.unlink(missing_ok=True)
    seconds = run(["openroad", "-no_init", "-threads", "2", "-exit", ROOT / "scripts/layout_cells.tcl"],
                  Path(args.build) / "layout_cells.log", args.timeout,
                  env={**os.environ, "LAYOUT_DB": str(database), "LAYOUT_TABLE": str(table)})
    core, masters, instances, tie_loads = read_table(need_file(table, "instance table"))
    synthesized = netlist_names(netlist)
    report.say(f"read in {seconds:.0f} s: {len(instances)} instances, {len(synthesized)} in the netlist")

    counted = defaultdict(lambda: [0, 0.0])
    left_out = defaultdict(lambda: [0, 0.0])
    macro_area = 0.0
    plain_area = 0.0
    unplaced = []
    matched = 0
    for name, master_name, status in instances:
        master = masters[master_name]
        area = master["area"]
        if status not in PLACED:
            unplaced.append(name)
        if master["type"].startswith("BLOCK"):
            macro_area += area
            plain_area += area
            continue
        group = left_out_group(master_name, master["type"])
        if group != "fill" and status in PLACED:
            plain_area += area
        if name in synthesized:
            matched += 1
            twin = "sg13g2_s" + master_name[len("sg13g2_"):]
            if master["sequential"] and re.match(r"sg13g2_dfrbpq?_\d$", master_name) and twin in masters:
                counted["plain flops as their scan twins"][0] += 1
                counted["plain flops as their scan twins"][1] += masters[twin]["area"]
            elif master["sequential"] and master_name.startswith("sg13g2_sdf"):
                counted["scan flops"][0] += 1
                counted["scan flops"][1] += area
            else:
                counted["other synthesized cells"][0] += 1
                counted["other synthesized cells"][1] += area
        elif master_name in TIES:
            # Shared ties count once for each load, as the floorplan sized the outline; a tie of the
            # spare groups alone counts nothing
            if name not in tie_loads:
                raise CheckError(f"tie cell {name} has no load count in {table}")
            counted["tie cells, one per load"][0] += tie_loads[name]
            counted["tie cells, one per load"][1] += tie_loads[name] * area
        else:
            left_out[group][0] += 1
            left_out[group][1] += area

    # A netlist whose names do not reach the database would count nothing and leave all out
    if matched < 0.9 * len(synthesized):
        raise CheckError(f"only {matched} of {len(synthesized)} netlist instances found in the database by name")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(area for _, area in counted.values())
    defined = 100 * (cell_area + macro_area) / core_area
    plain = 100 * plain_area / core_area

    report.say()
    report.say("Counted: instances of the synthesized netlist by name, at their final size, every flip-flop at its")
    report.say("scan flip-flop's area, and a tie cell for each tied pin outside the spare cells, as the floorplan gave")
    report.say("them. Left out: every other instance, which the spare groups, timing repair, the clock tree, hold")
    report.say("fixing, antenna repair or fill added.")
    report.say()
    report.say(f"{'group':<36}{'cells':>8}{'area_um2':>14}")
    for group, (count, area) in counted.items():
        report.say(f"{group:<36}{count:>8}{area:>14.1f}")
    report.say(f"{'macros':<36}{'':>8}{macro_area:>14.1f}")
    for group, (count, area) in sorted(left_out.items()):
        report.say(f"{'left out: ' + group:<36}{count:>8}{area:>14.1f}")
    report.say()
    report.say(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area:.1f} um2")
    report.say(f"utilization as defined  ({cell_area:.1f} + {macro_area:.1f}) / {core_area:.1f} = {defined:.2f}%")
    report.say(f"plain utilization       every placed cell and macro but fill, {plain_area:.1f} / {core_area:.1f} "
               f"= {plain:.2f}%")
    if unplaced:
        report.say(f"{len(unplaced)} instances not placed, left out of the plain figure: {unplaced[:4]}")

    if abs(defined - args.target) > args.tolerance:
        raise CheckError(f"utilization {defined:.2f}% is outside {args.target:g}% +- {args.tolerance:g}")
    report.say(f"within {args.target:g}% +- {args.tolerance:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=FLOW_RESULTS / "6_final.odb")
    parser.add_argument("--netlist", default=FLOW_RESULTS / "1_2_yosys.v")
    parser.add_argument("--target", type=float, default=46.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--build", default=ROOT / "build/scripts/utilization")
    parser.add_argument("--report", default=ROOT / "build/scripts/utilization.txt")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    report = Report(args.report, "Utilization of the layout")
    return main_wrapper(lambda report: body(report, args), report)


if __name__ == "__main__":
    sys.exit(main())
