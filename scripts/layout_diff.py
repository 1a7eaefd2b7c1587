"""Changes of an ECO's final DEF against its base DEF, each held to a declared list."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import ROOT, CheckError, Report, main_wrapper, need_file

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                     "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
COUNTED_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
UNCOUNTED_SECTIONS = {"PROPERTYDEFINITIONS"}
COMPONENT_PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_ATTRIBUTES = {"EEQMASTER", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "GENERATE", "FOREIGN",
                        "MASKSHIFT", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "XTALK",
                  "FREQUENCY", "PROPERTY", "SHIELDNET", "FIXEDBUMP", "VOLTAGE"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}

INSTANCE_KINDS = ["added", "removed", "moved", "resized", "changed"]
NET_KINDS = ["net added", "net removed", "connected", "rerouted"]
FILL_KINDS = ["fill added", "fill removed", "fill moved", "fill resized"]
OTHER_KINDS = ["supply", "section"]

# Words of each declared line after its kind: required, allowed
DECLARED_WORDS = {"added": (2, 2), "removed": (1, 2), "moved": (1, 1), "resized": (1, 2),
                  "net added": (1, 1), "net removed": (1, 1), "connected": (1, 1), "rerouted": (1, 1),
                  "fill added": (0, 0), "fill removed": (0, 0), "fill moved": (0, 0), "fill resized": (0, 0)}


def glob(text):
    """Shell-style * and ? only, so that the brackets of bus names match themselves."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in text) + r"\Z")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(path):
    """(line, words) of every DEF statement; section headers and END lines come as their own.
    A file that ends inside a statement gives (line, None) last."""
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts or parts[0].startswith("#"):
                continue
            if not words:
                start = number
                if parts[0] == "END" or (len(parts) == 1 and parts[0] in UNCOUNTED_SECTIONS):
                    yield number, parts
                    continue
            if ";" not in parts[:-1]:
                words += parts
                if parts[-1] == ";":
                    yield start, words
                    words = []
                continue
            for part in parts:
                if not words:
                    start = number
                words.append(part)
                if part == ";":
                    yield start, words
                    words = []
    if words:
        yield start, None


def statement_key(words):
    """Name of a statement that has one, else its whole text."""
    if words[0] in ("-", "ROW") and len(words) > 1:
        return words[1]
    return " ".join(words)


def until_next(words, index):
    """Index of the + or ; that ends the attribute starting at index."""
    end = index + 1
    while words[end] not in ("+", ";"):
        end += 1
    return end


def point_text(point):
    x, y, extension = point
    return f"( {x} {y} )" if extension is None else f"( {x} {y} {extension} )"


def read_path(words, index, elements, special, status):
    """Adds the wire segments, vias and patches of one path to elements; returns the index after it."""
    layer = words[index]
    index += 1
    style = [status] if status != "ROUTED" else []
    style.append(layer)
    if special:
        style.append(words[index])
        index += 1
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            style += words[index + 1:index + 3]
            index += 3
    else:
        while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if words[index] == "TAPER":
                style.append("TAPER")
                index += 1
            else:
                style += words[index:index + 2]
                index += 2
    prefix = " ".join(style)
    point = None
    mask = ""
    used = False
    while True:
        word = words[index]
        if word == "(":
            if words[index + 3] == ")":
                values = words[index + 1:index + 3]
                extension = None
                index += 4
            elif words[index + 4] == ")":
                values = words[index + 1:index + 3]
                extension = int(words[index + 3])
                index += 5
            else:
                raise CheckError(f"a routing point {' '.join(words[index:index + 5])} that is not ( x y [extension] )")
            if point is None and "*" in values:
                raise CheckError(f"the first point of a path on {layer} repeats an earlier coordinate")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            new = (x, y, extension)
            if point is not None:
                low, high = sorted([point, new], key=lambda item: (item[0], item[1]))
                elements.add(f"{prefix}{mask} {point_text(low)} {point_text(high)}")
                mask = ""
                used = True
            point = new
        elif word == "MASK":
            mask = f" MASK {words[index + 1]}"
            index += 2
        elif word in ("NEW", "+", ";"):
            break
        elif point is None:
            raise CheckError(f"{word} on {layer} before any routing point")
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise CheckError(f"a RECT {' '.join(words[index:index + 7])} that is not ( dx1 dy1 dx2 dy2 )")
            left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
            elements.add(f"{prefix}{mask} RECT ( {point[0] + left} {point[1] + bottom} "
                         f"{point[0] + right} {point[1] + top} )")
            mask = ""
            used = True
            index += 7
        elif word == "VIRTUAL":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"a VIRTUAL {' '.join(words[index:index + 5])} that is not ( x y )")
            x = point[0] if words[index + 2] == "*" else int(words[index + 2])
            y = point[1] if words[index + 3] == "*" else int(words[index + 3])
            new = (x, y, None)
            low, high = sorted([point, new], key=lambda item: (item[0], item[1]))
            elements.add(f"{prefix} VIRTUAL {point_text(low)} {point_text(high)}")
            point = new
            used = True
            index += 5
        else:
            via = [word]
            index += 1
            if words[index] in ORIENTS:
                via.append(words[index])
                index += 1
            if special and words[index] == "DO":
                via += words[index:index + 7]
                index += 7
            elements.add(f"{' '.join(via)}{mask} ( {point[0]} {point[1]} )")
            mask = ""
            used = True

            # Points after a via lie on its other layer, which only the LEF names, so the via name marks them
            prefix = f"{prefix} {word}"
    if point is None:
        raise CheckError(f"a path on {layer} without a routing point")
    if not used:
        elements.add(f"{prefix} {point_text(point)}")
    return index


def read_net(words, special):
    """(name, pins, wiring, attributes) of one statement of NETS or SPECIALNETS."""
    name = words[1]
    index = 2
    pins = set()
    while words[index] == "(":
        close = words.index(")", index)
        pins.add(" ".join(words[index + 1:close]))
        index = close + 1
    wiring = set()
    attributes = []
    while words[index] == "+":
        key = words[index + 1]
        if key in WIRING or (special and key == "SHIELD"):
            index += 2
            status = key
            if key == "SHIELD":
                status = f"SHIELD {words[index]}"
                index += 1
            index = read_path(words, index, wiring, special, status)
            while words[index] == "NEW":
                index = read_path(words, index + 1, wiring, special, status)
        elif special and key in SPECIAL_SHAPES:
            end = until_next(words, index + 1)
            wiring.add(" ".join(words[index + 1:end]))
            index = end
        elif key in NET_ATTRIBUTES:
            end = until_next(words, index + 1)
            attributes.append(" ".join(words[index + 1:end]))
            index = end
        else:
            raise CheckError(f"net {name} has + {key}, which this check does not read")
    if words[index] != ";" or index != len(words) - 1:
        raise CheckError(f"net {name} has {words[index]} where its statement should end")
    return name, frozenset(pins), frozenset(wiring), tuple(sorted(attributes))


def read_component(words):
    """(name, master, placement, attributes) of one statement of COMPONENTS."""
    name, master = words[1], words[2]
    placement = ("UNPLACED",)
    attributes = []
    index = 3
    while words[index] == "+":
        key = words[index + 1]
        if key in COMPONENT_PLACEMENTS:
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise CheckError(f"component {name} has a placement that is not ( x y ) orient")
            placement = (key, int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in COMPONENT_ATTRIBUTES:
            end = until_next(words, index + 1)
            attributes.append(" ".join(words[index + 1:end]))
            index = end
        else:
            raise CheckError(f"component {name} has + {key}, which this check does not read")
    if words[index] != ";" or index != len(words) - 1:
        raise CheckError(f"component {name} has {words[index]} where its statement should end")
    return name, master, placement, tuple(attributes)


class Layout:
    """Components, nets and special nets of one DEF, and every other statement as text."""

    def __init__(self, path):
        self.components = {}
        self.nets = {}
        self.special = {}
        self.other = defaultdict(list)
        self.units = None
        section = None
        expected = read = 0
        ended = False
        number = 0
        try:
            for number, words in statements(path):
                if words is None:
                    raise CheckError("the file ends inside this statement")
                if ended:
                    raise CheckError("a statement after END DESIGN")
                keyword = words[0]

                # Sections
                if section is not None:
                    if keyword == "END":
                        if words[1:] != [section]:
                            raise CheckError(f"{' '.join(words)} inside {section}")
                        if section in COUNTED_SECTIONS and read != expected:
                            raise CheckError(f"{section} declares {expected} statements and holds {read}")
                        section = None
                        continue
                    read += 1
                    if section == "COMPONENTS":
                        name, master, placement, attributes = read_component(words)
                        if name in self.components:
                            raise CheckError(f"component {name} a second time")
                        self.components[name] = (master, placement, attributes)
                    elif section in ("NETS", "SPECIALNETS"):
                        nets = self.nets if section == "NETS" else self.special
                        name, pins, wiring, attributes = read_net(words, section == "SPECIALNETS")
                        if name in nets:
                            raise CheckError(f"net {name} a second time in {section}")
                        nets[name] = (pins, wiring, attributes)
                    else:
                        self.other[(section, statement_key(words))].append(words)
                    continue

                # Top level
                if keyword == "END":
                    if words[1:] != ["DESIGN"]:
                        raise CheckError(f"{' '.join(words)} outside its section")
                    ended = True
                elif keyword in COUNTED_SECTIONS:
                    if len(words) != 3 or not words[1].isdigit():
                        raise CheckError(f"a {keyword} header without its count")
                    section, expected, read = keyword, int(words[1]), 0
                elif keyword in UNCOUNTED_SECTIONS:
                    section, expected, read = keyword, 0, 0
                elif keyword in HEADER_STATEMENTS:
                    if keyword == "UNITS":
                        self.units = int(words[3])
                    self.other[("header", statement_key(words))].append(words)
                else:
                    raise CheckError(f"top-level statement {keyword}, which this check does not read")
        except CheckError as error:
            raise CheckError(f"{path} line {number}: {error}")
        except (IndexError, ValueError) as error:
            raise CheckError(f"{path} line {number}: statement not read ({type(error).__name__}: {error})")
        if section is not None:
            raise CheckError(f"{path} ends inside {section}")
        if not ended:
            raise CheckError(f"{path} has no END DESIGN")
        if not self.components or not self.nets:
            raise CheckError(f"{path} has no components or no nets")
        if self.units is None:
            raise CheckError(f"{path} has no UNITS DISTANCE")


class Declared:
    """Lines of the declared list, each with the changes that it covers."""

    def __init__(self, path):
        self.lines = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind, rest = words[0], words[1:]
            if kind in ("net", "fill") and rest:
                kind, rest = f"{kind} {rest[0]}", rest[1:]
            if kind not in DECLARED_WORDS:
                raise CheckError(f"{path} line {number}: kind {kind} is not one of {', '.join(DECLARED_WORDS)}")
            least, most = DECLARED_WORDS[kind]
            if not least <= len(rest) <= most:
                count = str(least) if least == most else f"{least} to {most}"
                raise CheckError(f"{path} line {number}: {kind} takes {count} names, not {len(rest)}")
            patterns = [glob(word) for word in rest]
            self.lines.append({"number": number, "text": " ".join(words), "kind": kind,
                               "patterns": patterns, "matched": 0})

    def covering(self, kind, name, master):
        """Number of the first line that covers a change, or None."""
        found = None
        for line in self.lines:
            if line["kind"] != kind:
                continue
            patterns = line["patterns"]
            if patterns and not patterns[0].match(name):
                continue
            if len(patterns) > 1 and not (master and patterns[1].match(master)):
                continue
            line["matched"] += 1
            if found is None:
                found = line["number"]
        return found


def microns(layout, placement):
    if placement[0] == "UNPLACED":
        return "UNPLACED"
    scale = layout.units
    return f"{placement[0]} ( {placement[1] / scale:g} {placement[2] / scale:g} ) {placement[3]}"


def compare_components(base, final, fill_masters, changes):
    def is_fill(master):
        return any(pattern.match(master) for pattern in fill_masters)

    for name in sorted(base.components.keys() - final.components.keys()):
        master, placement, _ = base.components[name]
        kind = "fill removed" if is_fill(master) else "removed"
        changes.append((kind, name, master, f"{master} at {microns(base, placement)}"))
    for name in sorted(final.components.keys() - base.components.keys()):
        master, placement, _ = final.components[name]
        kind = "fill added" if is_fill(master) else "added"
        changes.append((kind, name, master, f"{master} at {microns(final, placement)}"))
    for name, (master, placement, attributes) in base.components.items():
        after = final.components.get(name)
        if after is None or after == (master, placement, attributes):
            continue
        new_master, new_placement, new_attributes = after
        fill = is_fill(master) and is_fill(new_master)
        if new_master != master:
            kind = "fill resized" if fill else "resized"
            changes.append((kind, name, new_master, f"{master} -> {new_master}"))
        if new_placement != placement:
            kind = "fill moved" if fill else "moved"
            changes.append((kind, name, new_master,
                            f"{new_master} {microns(base, placement)} -> {microns(final, new_placement)}"))
        if new_attributes != attributes:
            changes.append(("changed", name, new_master,
                            f"+ {' + '.join(attributes) or '(none)'} -> + {' + '.join(new_attributes) or '(none)'}"))


def difference(before, after, limit=2):
    """Elements gone and new, with a few of each."""
    gone = sorted(before - after)
    new = sorted(after - before)
    text = f"{len(gone)} removed, {len(new)} added"
    examples = [f"- {element}" for element in gone[:limit]] + [f"+ {element}" for element in new[:limit]]
    return text + (": " + "; ".join(examples) if examples else "")


def compare_nets(base, final, changes):
    for name in sorted(base.nets.keys() - final.nets.keys()):
        changes.append(("net removed", name, None, f"{len(base.nets[name][0])} pins"))
    for name in sorted(final.nets.keys() - base.nets.keys()):
        changes.append(("net added", name, None, f"{len(final.nets[name][0])} pins, "
                        f"{len(final.nets[name][1])} wire segments and vias"))
    for name, (pins, wiring, attributes) in base.nets.items():
        after = final.nets.get(name)
        if after is None or after == (pins, wiring, attributes):
            continue
        new_pins, new_wiring, new_attributes = after
        if new_pins != pins:
            changes.append(("connected", name, None, "pins " + difference(pins, new_pins, limit=4)))
        if new_wiring != wiring:
            changes.append(("rerouted", name, None, "wiring " + difference(wiring, new_wiring)))
        if new_attributes != attributes:
            changes.append(("rerouted", name, None, f"+ {' + '.join(attributes)} -> + {' + '.join(new_attributes)}"))


def compare_special(base, final, changes):
    for name in sorted(base.special.keys() | final.special.keys()):
        before = base.special.get(name)
        after = final.special.get(name)
        if before == after:
            continue
        if before is None or after is None:
            changes.append(("supply", name, None, "special net added" if before is None else "special net removed"))
            continue
        for part, label in zip(range(3), ["connections", "wiring", "attributes"]):
            if before[part] != after[part]:
                changes.append(("supply", name, None, f"{label} " + difference(set(before[part]), set(after[part]))))


def parting(before, after):
    """The words where two statements differ, with a little context."""
    start = 0
    while start < min(len(before), len(after)) and before[start] == after[start]:
        start += 1
    end = 0
    while end < min(len(before), len(after)) - start and before[-1 - end] == after[-1 - end]:
        end += 1
    low = max(start - 4, 0)
    return f"{' '.join(before[low:len(before) - end])} -> {' '.join(after[low:len(after) - end])}"


def compare_other(base, final, changes):
    for section, key in sorted(base.other.keys() | final.other.keys()):
        before = base.other.get((section, key), [])
        after = final.other.get((section, key), [])
        if before == after:
            continue
        if len(before) == 1 and len(after) == 1:
            changes.append(("section", f"{section} {key}", None, parting(before[0], after[0])))
            continue
        for words in before:
            if words not in after:
                changes.append(("section", f"{section} {key}", None, "removed " + " ".join(words)[:160]))
        for words in after:
            if words not in before:
                changes.append(("section", f"{section} {key}", None, "added " + " ".join(words)[:160]))


def check(report, args):
    base_path = need_file(args.base, "base DEF")
    final_path = need_file(args.final, "final DEF")
    declared_path = Path(args.declared)
    if not declared_path.is_file():
        raise CheckError(f"declared list {declared_path} is missing")
    declared = Declared(declared_path)
    fill_masters = [glob(pattern) for pattern in args.fill_masters]

    layouts = []
    for label, path in [("base", base_path), ("final", final_path)]:
        layout = Layout(path)
        layouts.append(layout)
        fill = sum(1 for master, _, _ in layout.components.values()
                   if any(pattern.match(master) for pattern in fill_masters))
        wiring = sum(len(net[1]) for net in layout.nets.values())
        special = sum(len(net[1]) for net in layout.special.values())
        report.say(f"{label:<5} {path}")
        report.say(f"      {len(layout.components)} components ({fill} fill), {len(layout.nets)} nets with "
                   f"{wiring} wires and vias, {len(layout.special)} special nets with {special} shapes")
    base, final = layouts
    report.say(f"declared {declared_path}: {len(declared.lines)} lines; fill masters {' '.join(args.fill_masters)}")
    report.say("placements in um, wiring in DEF units")
    if base.units != final.units:
        raise CheckError(f"the base DEF has {base.units} units per micron and the final DEF {final.units}")

    changes = []
    compare_components(base, final, fill_masters, changes)
    compare_nets(base, final, changes)
    compare_special(base, final, changes)
    compare_other(base, final, changes)
    order = INSTANCE_KINDS + NET_KINDS + FILL_KINDS + OTHER_KINDS
    changes.sort(key=lambda change: order.index(change[0]))

    # Each change against the declared list
    undeclared = []
    verdicts = []
    for kind, name, master, detail in changes:
        line = None
        if kind not in OTHER_KINDS and kind != "changed":
            line = declared.covering(kind, plain(name), master)
        verdicts.append(line)
        if line is None:
            undeclared.append(f"{kind} {plain(name)}")

    # Counts
    report.say()
    report.say(f"{'class':<14} {'changes':>8} {'undeclared':>10}")
    for kind in order:
        total = sum(1 for change in changes if change[0] == kind)
        open_count = sum(1 for change, line in zip(changes, verdicts) if change[0] == kind and line is None)
        report.say(f"{kind:<14} {total:>8} {open_count:>10}")

    # Items
    for kind in order:
        items = [(change, line) for change, line in zip(changes, verdicts) if change[0] == kind]
        if not items:
            continue
        report.say()
        report.say(f"{kind}:")
        shown = sorted(items, key=lambda item: item[1] is not None)[:args.show]
        for (_, name, _, detail), line in shown:
            if line is None:
                report.say(f"  UNDECLARED {kind} {plain(name)} {plain(detail)}")
            else:
                report.say(f"  declared   {kind} {plain(name)} {plain(detail)} (line {line})")
        if len(items) > len(shown):
            report.say(f"  ... and {len(items) - len(shown)} more")

    # Declared lines without a change
    unused = [line for line in declared.lines if not line["matched"]]
    failed_lines = []
    if unused:
        report.say()
        report.say("declared lines that matched nothing:")
    for line in unused:
        # A fill line allows a class and a declared edit asserts one, so only the edit fails
        if line["kind"].startswith("fill "):
            report.say(f"  warning: line {line['number']}: {line['text']}")
        else:
            report.say(f"  UNMATCHED line {line['number']}: {line['text']}")
            failed_lines.append(f"line {line['number']} ({line['text']})")

    report.say()
    failures = []
    if undeclared:
        failures.append(f"undeclared changes ({len(undeclared)}): " + ", ".join(undeclared[:5])
                        + (" ..." if len(undeclared) > 5 else ""))
    if failed_lines:
        failures.append(f"declared edits that matched nothing ({len(failed_lines)}): " + ", ".join(failed_lines[:5]))
    if failures:
        raise CheckError("; ".join(failures))
    if changes:
        report.say(f"changes: {len(changes)}, each covered by the declared list")
    else:
        report.say("no change against the base")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--final", required=True, help="DEF of the routed ECO")
    parser.add_argument("--declared", required=True, help="list of the changes that the ECO may make")
    parser.add_argument("--fill-masters", nargs="+", default=["sg13g2_fill_1", "sg13g2_fill_2"],
                        help="masters of the fill class (* and ? match)")
    parser.add_argument("--show", type=int, default=50, help="items listed per class")
    parser.add_argument("--report", default=ROOT / "build/scripts/layout_diff.txt")
    args = parser.parse_args()
    report = Report(args.report, "Layout changes of the final DEF against the base")
    return main_wrapper(lambda report: check(report, args), report)


if __name__ == "__main__":
    sys.exit(main())
