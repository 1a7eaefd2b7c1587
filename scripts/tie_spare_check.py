"""Tie cells and spare groups of a placed or final DEF: tie fanout and distance, spare content and wiring."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_common import ROOT, CheckError, Report, main_wrapper, need_file

GROUP_CELLS = {
    "nand2_1": "sg13g2_nand2_2", "nand2_2": "sg13g2_nand2_2",
    "nor2_1": "sg13g2_nor2_2", "nor2_2": "sg13g2_nor2_2",
    "inv_1": "sg13g2_inv_2", "inv_2": "sg13g2_inv_2",
    "and2": "sg13g2_and2_1", "mux2": "sg13g2_mux2_1",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
    "flop": "sg13g2_sdfrbpq_1",
}
SPARE_NAME = re.compile(r"^spare_x(\d+)y(\d+)_(\w+)$")
SCAN_PORT = re.compile(r"^scan_(in|out|en)(\[\d+\])?$")


def read_settings(paths, names):
    """The flow's export lines for names, from the given makefiles."""
    found = {}
    for path in paths:
        for line in need_file(path, "flow settings").read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(\S+)\s*$", line)
            if match and match.group(1) in names:
                if match.group(1) in found and found[match.group(1)] != match.group(2):
                    raise CheckError(f"{match.group(1)} is set twice, to {found[match.group(1)]} and {match.group(2)}")
                found[match.group(1)] = match.group(2)
    return found


def read_liberty(path):
    """Tie cells (output function "0" or "1", no input) and clock pins, from the cells' own pins."""
    ties, clocks = {}, defaultdict(set)
    depth = 0
    cell = pin = None
    pins = {}
    for line in need_file(path, "Liberty").read_text().splitlines():
        text = line.split("/*")[0]
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
        if match and depth == 1:
            cell, pins = match.group(1), {}
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        if match and depth == 2 and cell:
            pin = match.group(1)
            pins[pin] = {}
        if depth == 3 and pin:
            attribute = re.match(r"\s*(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute:
                pins[pin][attribute.group(1)] = attribute.group(2).strip()
        depth += text.count("{") - text.count("}")
        if depth < 0:
            raise CheckError(f"unbalanced braces in {path}")
        if depth == 2:
            pin = None
        if depth == 1 and cell:
            inputs = [name for name, values in pins.items() if values.get("direction") == "input"]
            constant = [(name, values["function"]) for name, values in pins.items()
                        if values.get("direction") == "output" and values.get("function") in ("0", "1")]
            if constant and not inputs:
                ties[cell] = (constant[0][0], "high" if constant[0][1] == "1" else "low")
            clocks[cell] = {name for name, values in pins.items() if values.get("clock") == "true"}
            cell = None
    if not ties:
        raise CheckError(f"no tie cell found in {path}")
    return ties, clocks


def read_lef(paths):
    """Each macro's size, class and its pins' direction and bounding box, in microns."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        for line in need_file(path, "LEF").read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "box": None}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                xs, ys = values[0::2], values[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                old = pin["box"] or box
                pin["box"] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            elif in_port and words[0] == "END":
                in_port = False
            elif pin is not None and words[0] == "END" and len(words) > 1:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                if macro["size"] is None:
                    raise CheckError(f"macro {words[1]} in {path} has no SIZE")
                macro = None
    return macros


def def_sections(path):
    text = need_file(path, "DEF").read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")

    def body(name):
        match = re.search(rf"^\s*{name} (\d+) ;\s*\n(.*?)^\s*END {name}\s*$", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        statements = [statement.strip() for statement in re.split(r";\s*\n", match.group(2)) if statement.strip()]
        if len(statements) != int(match.group(1)):
            raise CheckError(f"{path}: {name} declares {match.group(1)} items, {len(statements)} were read")
        return statements
    return int(units.group(1)), body("COMPONENTS"), body("PINS"), body("NETS")


def parse_components(statements, macros):
    components = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)\s*(.*)$", statement, re.S)
        if not match:
            raise CheckError(f"unread component statement: {statement[:80]}")
        name, master, rest = match.groups()
        if master not in macros:
            raise CheckError(f"component {name} is a {master}, which no LEF defines")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {"master": master, "place": place.groups() if place else None}
    return components


def parse_nets(statements, components, macros):
    """Each net's pins as (component or PIN, pin name), and whether it is a clock net."""
    nets = {}
    for statement in statements:
        header = statement.split("+", 1)[0]
        match = re.match(r"- (\S+)\s*(.*)$", header, re.S)
        if not match:
            raise CheckError(f"unread net statement: {statement[:80]}")
        name, rest = match.groups()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip():
            raise CheckError(f"net {name}: unread connection text {rest[:80]}")
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in components:
                raise CheckError(f"net {name} names component {instance}, which COMPONENTS does not hold")
            if pin not in macros[components[instance]["master"]]["pins"]:
                raise CheckError(f"net {name} names pin {pin} of {instance}, which its LEF does not hold")
        nets[name] = {"pins": pins, "clock": "+ USE CLOCK" in statement}
    return nets


def pin_centre(component, pin, macros, units):
    """A pin's bounding box centre in DEF units, for the orientations that the rows use."""
    if component["place"] is None:
        raise CheckError("unplaced component")
    _, x, y, orient = component["place"]
    macro = macros[component["master"]]
    width, height = macro["size"]
    box = macro["pins"][pin]["box"]
    if box is None:
        raise CheckError(f"pin {pin} of {component['master']} has no shape")
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    flips = {"N": (px, py), "FS": (px, height - py), "S": (width - px, height - py), "FN": (width - px, py)}
    if orient not in flips:
        raise CheckError(f"orientation {orient} is not handled")
    fx, fy = flips[orient]
    return int(x) + fx * units, int(y) + fy * units


def check(report, args):
    settings = read_settings([Path(path) for path in args.settings], {"TIE_MAX_FANOUT", "TIE_MAX_DISTANCE"})
    max_fanout = args.max_fanout if args.max_fanout is not None else settings.get("TIE_MAX_FANOUT")
    max_distance = args.max_distance if args.max_distance is not None else settings.get("TIE_MAX_DISTANCE")
    if max_fanout is None or max_distance is None:
        raise CheckError(f"TIE_MAX_FANOUT and TIE_MAX_DISTANCE are not both set in {' '.join(args.settings)}")
    max_fanout, max_distance = int(max_fanout), float(max_distance)

    ties, clock_pins = read_liberty(args.liberty)
    macros = read_lef(args.lef)
    units, component_text, pin_text, net_text = def_sections(args.def_file)
    components = parse_components(component_text, macros)
    nets = parse_nets(net_text, components, macros)
    report.say(f"{args.def_file}: {len(components)} components, {len(nets)} nets; "
               f"limits {max_fanout} pins and {max_distance:g} um from a tie")

    net_of = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            net_of[(instance, pin)] = name
    failures = []

    # Ties
    tie_nets = {}
    rows = []
    diodes = 0
    for name, component in sorted(components.items()):
        if component["master"] not in ties:
            continue
        port, polarity = ties[component["master"]]
        net_name = net_of.get((name, port))
        if net_name is None:
            failures.append(f"tie {name} drives no net")
            continue
        tie_nets[net_name] = (name, polarity)
        pins = nets[net_name]["pins"]
        ports = [pin for instance, pin in pins if instance == "PIN"]
        others = [(instance, pin) for instance, pin in pins if instance not in ("PIN", name)]
        inputs = [(instance, pin) for instance, pin in others
                  if macros[components[instance]["master"]]["pins"][pin]["direction"] == "INPUT"]
        drivers = [item for item in others if item not in inputs]
        # An antenna diode is no load, as sign-off counts fanout
        loads = [item for item in inputs if macros[components[item[0]]["master"]]["class"] != "CORE ANTENNACELL"]
        diodes += len(inputs) - len(loads)
        if drivers:
            failures.append(f"tie net {net_name} also has the output {drivers[0][0]}/{drivers[0][1]}")
        if ports:
            rows.append((name, polarity, len(loads) + len(ports), None, f"port {ports[0]}"))
            continue
        if not loads:
            failures.append(f"tie {name} drives nothing")
            continue
        source = pin_centre(component, port, macros, units)
        distances = []
        for instance, pin in loads:
            x, y = pin_centre(components[instance], pin, macros, units)
            distances.append(((abs(x - source[0]) + abs(y - source[1])) / units, f"{instance}/{pin}"))
        furthest = max(distances)
        rows.append((name, polarity, len(loads), furthest[0], furthest[1]))
        if len(loads) > max_fanout:
            failures.append(f"tie {name} drives {len(loads)} pins, over {max_fanout}")
        if furthest[0] > max_distance:
            failures.append(f"tie {name} reaches {furthest[1]} at {furthest[0]:.1f} um, over {max_distance:g} um")
    measured = [row for row in rows if row[3] is not None]
    if not measured:
        raise CheckError("the DEF has no tie cell with loads")
    worst_fanout = max(row[2] for row in measured)
    worst_distance = max(measured, key=lambda row: row[3])
    fanouts = Counter(row[2] for row in measured)
    report.say(f"ties: {len(rows)} ({len(rows) - len(measured)} on ports), "
               f"{sum(row[2] for row in measured)} tied pins, worst fanout {worst_fanout}, "
               f"worst distance {worst_distance[3]:.1f} um ({worst_distance[0]} to {worst_distance[4]}), "
               f"{diodes} antenna diodes on tie nets set aside")
    report.say("fanout  ties")
    for fanout in sorted(fanouts):
        report.say(f"{fanout:6d}  {fanouts[fanout]}")

    # Spare groups
    groups = defaultdict(dict)
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match and component["master"] not in ties:
            groups[(int(match.group(1)), int(match.group(2)))][match.group(3)] = name
        elif name.startswith("spare_") and component["master"] not in ties:
            failures.append(f"{name} is named as a spare but not as spare_xNyM_CELL")
    if not groups:
        failures.append("the DEF has no spare group")
    chained = set()
    if args.chains:
        for line in need_file(args.chains, "scan chain list").read_text().splitlines():
            if line.startswith("  "):
                chained.add(line.strip())
            elif not re.match(r"chain \d+ ", line):
                raise CheckError(f"unread line in {args.chains}: {line}")
        if not chained:
            raise CheckError(f"{args.chains} lists no flop")
    spare_rows = []
    for key in sorted(groups):
        members = groups[key]
        prefix = f"spare_x{key[0]}y{key[1]}"
        content = {role: components[name]["master"] for role, name in members.items()}
        if content != GROUP_CELLS:
            missing = sorted(set(GROUP_CELLS) - set(content))
            extra = sorted(set(content) - set(GROUP_CELLS))
            wrong = sorted(role for role in set(content) & set(GROUP_CELLS) if content[role] != GROUP_CELLS[role])
            failures.append(f"{prefix} content differs: missing {missing}, extra {extra}, other master {wrong}")
        for role, name in sorted(members.items()):
            component = components[name]
            master = macros[component["master"]]
            if component["place"] is None:
                failures.append(f"{name} is not placed")
            for pin, shape in master["pins"].items():
                if shape["use"] in ("POWER", "GROUND"):
                    continue
                net_name = net_of.get((name, pin))
                if shape["direction"] == "INPUT":
                    if net_name not in tie_nets:
                        kind = "clock input" if pin in clock_pins.get(component["master"], set()) else "input"
                        failures.append(f"{name}/{pin} ({kind}) is on {net_name or 'no net'}, not on a tie net")
                    elif role == "flop" and tie_nets[net_name][1] != "low":
                        failures.append(f"{name}/{pin} is tied {tie_nets[net_name][1]}, not low")
                elif net_name is not None:
                    failures.append(f"spare output {name}/{pin} is on net {net_name}")
                if net_name is not None:
                    ports = [port for instance, port in nets[net_name]["pins"] if instance == "PIN"]
                    if any(SCAN_PORT.match(port) for port in ports):
                        failures.append(f"{name}/{pin} is on scan port {ports[0]}")
                    if nets[net_name]["clock"]:
                        failures.append(f"{name}/{pin} is on clock net {net_name}")
            if name in chained:
                failures.append(f"{name} is in the scan chain list {args.chains}")
        roles = " ".join(role for role in GROUP_CELLS if role in members)
        places = [components[name]["place"] for name in members.values() if components[name]["place"]]
        xs = [int(place[1]) / units for place in places] or [0]
        ys = [int(place[2]) / units for place in places] or [0]
        spare_rows.append((prefix, len(members), min(xs), min(ys), max(xs) - min(xs) + max(ys) - min(ys), roles))
    report.say(f"spare groups: {len(groups)} with {sum(row[1] for row in spare_rows)} cells, checked for "
               f"{len(GROUP_CELLS)} cells a group, inputs on tie nets (the flop's low), outputs open, "
               f"no clock or scan port, and absence from {args.chains or 'a chain list (none given)'}")

    # Tables into the report file only
    report.lines.append("")
    report.lines.append(f"{'group':<12} {'cells':>5} {'left_um':>9} {'bottom_um':>9} {'spread_um':>9}  content")
    for prefix, count, x, y, spread, roles in spare_rows:
        report.lines.append(f"{prefix:<12} {count:5d} {x:9.2f} {y:9.2f} {spread:9.2f}  {roles}")
    report.lines.append("")
    report.lines.append(f"{'tie':<28} {'polarity':<8} {'pins':>4} {'far_um':>7}  furthest pin")
    for name, polarity, count, distance, furthest in rows:
        shown = f"{distance:7.1f}" if distance is not None else "      -"
        report.lines.append(f"{name:<28} {polarity:<8} {count:4d} {shown}  {furthest}")
    report.lines.append("")

    report.say(f"breaches: {len(failures)}")
    for failure in failures[:30]:
        report.say(f"  {failure}")
    if failures:
        raise CheckError(f"{len(failures)} breaches of the tie and spare rules, first: {failures[0]}")


def main():
    flow = ROOT / "flow"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--chains", help="the flow's scan_chains.txt")
    parser.add_argument("--settings", nargs="+", default=[str(flow / "config.mk"), str(flow / "backend.mk")],
                        help="makefiles with the export lines of TIE_MAX_FANOUT and TIE_MAX_DISTANCE")
    parser.add_argument("--max-fanout", type=int)
    parser.add_argument("--max-distance", type=float)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report(args.report, "tie_spare_check: ties and spare groups")
    return main_wrapper(lambda rep: check(rep, args), report)


if __name__ == "__main__":
    sys.exit(main())
