"""Clock nets of the final layout on their non-default rule, and the rule's spacing kept by the routes."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import ROOT, CheckError, Report, main_wrapper, need_file

ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
BUCKET = 20000
TREE_MASTER = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")  # a diode is no sink: the trunk stays a trunk
OUTPUT_PINS = {"X", "Y", "GCLK"}


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer in ROUTING_LAYERS and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
    missing = [layer for layer in ROUTING_LAYERS if layer not in widths]
    if missing:
        raise CheckError(f"the technology LEF gives no width for {missing}")
    return widths


def sections(text):
    """The DEF's rules, components, special nets and nets, each as its statements."""
    def body(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            raise CheckError(f"the DEF has no {name} section")
        return [statement.strip() for statement in match.group(1).split(";\n") if statement.strip()]
    return body("NONDEFAULTRULES"), body("COMPONENTS"), body("SPECIALNETS"), body("NETS")


def rule_spacing(rules, name):
    for statement in rules:
        if statement.startswith(f"- {name}"):
            spacing = {layer: int(value) for layer, value in
                       re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", statement)}
            widths = {layer: int(value) for layer, value in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
            missing = [layer for layer in ROUTING_LAYERS if layer not in spacing]
            if missing:
                raise CheckError(f"rule {name} gives no spacing on {missing}")
            return spacing, widths
    raise CheckError(f"the DEF defines no rule {name}")


def wire_rectangles(statement, default_widths, rule_widths, special):
    """(layer, x0, y0, x1, y1, tapered) of every wire segment on Metal2 to Metal5."""
    rectangles = []
    for path in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        if layer not in ROUTING_LAYERS:
            continue
        tapered = not special and words[1] == "TAPER"
        width = rule_widths.get(layer, default_widths[layer])
        if special:
            width = int(words[1])
        elif tapered:
            width = default_widths[layer]
        position = words.index("(") if "(" in words else len(words)
        points = []
        x = y = None
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            points.append((x, y, extension))
            position = close + 1
        if special:
            extension = 0
            points = [(x0, y0, extension) for x0, y0, _ in points]
        half = width // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if x0 == x1:
                low, high = sorted([(y0, e0), (y1, e1)])
                rectangles.append((layer, x0 - half, low[0] - low[1], x0 + half, high[0] + high[1], tapered))
            else:
                low, high = sorted([(x0, e0), (x1, e1)])
                rectangles.append((layer, low[0] - low[1], y0 - half, high[0] + high[1], y0 + half, tapered))
    return rectangles


def spacing_between(first, second):
    dx = max(second[1] - first[3], first[1] - second[3], 0)
    dy = max(second[2] - first[4], first[2] - second[4], 0)
    if dx and dy:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def check(report, args):
    text = need_file(args.def_file, "final DEF").read_text()
    default_widths = layer_widths(need_file(args.tech_lef, "technology LEF"))
    rules, components, special_nets, nets = sections(text)
    spacing, rule_widths = rule_spacing(rules, args.rule)
    if args.spacing is not None:
        spacing = {layer: round(args.spacing * 1000) for layer in spacing}
    report.say(f"rule {args.rule}: spacing " + ", ".join(f"{layer} {spacing[layer] / 1000:.2f} um"
                                                       for layer in ROUTING_LAYERS))

    masters = {}
    for statement in components:
        words = statement.split()
        masters[words[1]] = words[2]

    # Clock nets above the leaves, and where each shape lies
    connected = set()
    parsed = []
    for statement in nets:
        header = statement.split("+", 1)[0]
        name = header.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", header)
        connected.update((instance, pin) for instance, pin in pins if instance != "PIN")
        parsed.append((name, pins, statement))
    buckets = defaultdict(list)
    ruled_shapes = []
    trunk_nets = []
    unruled_trunks = []
    ruled_leaves = []
    for name, pins, statement in parsed:
        ruled = f"+ NONDEFAULTRULE {args.rule}" in statement
        if "+ USE CLOCK" in statement:
            nodes = sinks = 0
            for instance, pin in pins:
                master = masters.get(instance, "")
                if instance == "PIN" or pin in OUTPUT_PINS:
                    continue
                if TREE_MASTER.match(master):
                    output = "GCLK" if "gcp" in master else ("Y" if "_inv_" in master else "X")
                    nodes += (instance, output) in connected
                elif ANTENNA_MASTER.match(master):
                    continue
                else:
                    sinks += 1
            if nodes and not sinks:
                trunk_nets.append(name)
                if not ruled:
                    unruled_trunks.append(name)
            elif ruled:
                ruled_leaves.append(name)
        widths = rule_widths if ruled else {}
        for shape in wire_rectangles(statement, default_widths, widths, special=False):
            entry = (name, shape)
            if ruled and not shape[5]:
                ruled_shapes.append(entry)
            layer, x0, y0, x1, y1, _ = shape
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    buckets[(layer, bx, by)].append(entry)
    for statement in special_nets:
        name = statement.split()[1]
        for shape in wire_rectangles(statement, default_widths, {}, special=True):
            layer, x0, y0, x1, y1, _ = shape
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    buckets[(layer, bx, by)].append((name, shape))

    ruled_count = sum(1 for _, _, statement in parsed if f"+ NONDEFAULTRULE {args.rule}" in statement)
    report.say(f"clock nets above the leaves: {len(trunk_nets)}, nets on {args.rule}: {ruled_count}, "
               f"leaf clock nets on it: {len(ruled_leaves)}")
    if not trunk_nets:
        raise CheckError("no clock net above the leaves was found in the DEF")
    if not ruled_shapes:
        raise CheckError(f"no wire of a net on {args.rule} was found in the DEF")

    # Nearest shape of another net beside each ruled segment on its layer
    close = []
    length = 0
    for name, shape in ruled_shapes:
        layer, x0, y0, x1, y1, _ = shape
        length += max(x1 - x0, y1 - y0)
        reach = spacing[layer]
        nearest = None
        for bx in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
            for by in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                for other_name, other in buckets.get((layer, bx, by), []):
                    if other_name == name:
                        continue
                    distance = spacing_between(shape, other)
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, other_name)
        if nearest and nearest[0] < reach - 1:
            close.append((nearest[0], name, layer, shape, nearest[1]))
    report.say(f"{len(ruled_shapes)} wire segments of ruled nets, {length / 1000:.0f} um, tapered segments at pins left out")
    report.say(f"segments closer than the rule to another net's wire: {len(close)}")
    for distance, name, layer, shape, other in sorted(close)[:20]:
        report.say(f"  {name} {layer} ({shape[1] / 1000:.2f}, {shape[2] / 1000:.2f}) is {distance / 1000:.3f} um "
                   f"from {other}, rule {spacing[layer] / 1000:.2f} um")

    failures = []
    if unruled_trunks:
        failures.append(f"{len(unruled_trunks)} clock nets above the leaves are not on {args.rule}: "
                        + ", ".join(unruled_trunks[:5]))
    if close:
        failures.append(f"{len(close)} wire segments of nets on {args.rule} are closer than its spacing to another net")
    if failures:
        raise CheckError("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--spacing", type=float, help="spacing to hold the routes to in place of the rule's (um)")
    parser.add_argument("--report", default=ROOT / "build/scripts/clock_rule.txt")
    args = parser.parse_args()
    report = Report(args.report, "Clock nets on their non-default rule")
    return main_wrapper(lambda report: check(report, args), report)


if __name__ == "__main__":
    sys.exit(main())
