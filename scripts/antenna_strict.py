"""Antenna ratios of the final GDS under a stricter reading of the kit's antenna deck.

The kit's antenna deck counts a gate as protected once its net reaches any diffusion, even where only
a higher metal joins them, so a gate whose net is joined to its driver only on a higher layer is
never judged on the lower ones. The sign-off tool's closing notes (ihp-sg13g2) give three edits of
that deck that drop this, and this check applies them to a run-time copy in the build folder (the
kit's file is read, never changed or committed), runs it on the final GDS and holds every marked
gate to the kit's ratio limit. Each edit must match the kit's deck exactly once, or the check fails.
Every marked gate is named by the placed instance (cell or SRAM) whose outline holds it.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from check_common import PDK, ROOT, CheckError, Report, main_wrapper, need_file, run

DECK = PDK / "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_LEF = PDK / "libs.ref/sg13g2_sram/lef"
LEFS = [PLATFORM / "lef/sg13g2_stdcell.lef", SRAM_LEF / "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
        SRAM_LEF / "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"]
FINAL = ROOT / "build/flow/results/ihp-sg13g2/disparity_estimator/eco"

# (pattern, replacement) of the closing notes' edits, each to match once
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"(?m)^ *script_dir = .*$", None),
]


def strict_deck(source, target):
    text = need_file(source, "the kit's antenna deck").read_text()
    for pattern, replacement in EDITS:
        found = len(re.findall(pattern, text))
        if found != 1:
            raise CheckError(f"the edit '{pattern}' matches the kit's antenna deck {found} times, not once")
        if replacement is None:
            replacement = f"script_dir = '{Path(source).parent}'"
        text = re.sub(pattern, lambda _: replacement, text)
    Path(target).write_text(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in need_file(path, "LEF").read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_outlines(def_path, sizes):
    """(name, master, x0, y0, x1, y1) in um of every placed component but fill and decap."""
    text = need_file(def_path, "DEF").read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not body:
        raise CheckError(f"{def_path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    outlines = []
    for statement in body.group(1).split(";\n"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            continue
        if words[2] not in sizes:
            raise CheckError(f"no LEF size for {words[2]} ({words[1]})")
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(place.group(1)) / scale, int(place.group(2)) / scale
        outlines.append((words[1].replace("\\", ""), words[2], x0, y0, x0 + width, y0 + height))
    if not outlines:
        raise CheckError(f"no placed component in {def_path}")
    return outlines


def markers(lyrdb):
    """{gate box: (rules, worst cumulative or layer ratio)} from the deck's report."""
    root = ElementTree.parse(need_file(lyrdb, "the deck's report")).getroot()
    items = root.find("items")
    if items is None:
        raise CheckError(f"{lyrdb} has no items section")
    gates = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        boxes = [value for value in values if value.startswith("polygon:")]
        ratios = [float(match.group(1)) for value in values
                  for match in [re.match(r"\[#(?:sum_\w+|\w+_ratio)\] float: (\S+)", value)] if match]
        if not boxes or not ratios:
            raise CheckError(f"a marker of {rule} in {lyrdb} has no polygon or no ratio: {values[:3]}")
        points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-\d.]+,[-\d.]+", boxes[0])]
        box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
               max(y for _, y in points))
        rules, worst = gates.get(box, ([], 0.0))
        gates[box] = (rules + [rule], max(worst, max(ratios)))
    return gates


def body(report, args):
    gds = need_file(args.gds, "GDS")
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    deck = build / "antenna_strict.drc"
    lyrdb = build / "antenna_strict.lyrdb"
    log = build / "antenna_strict.log"
    lyrdb.unlink(missing_ok=True)
    strict_deck(args.deck, deck)
    report.say(f"deck: {args.deck} with the closing notes' three edits, written to {deck}")
    seconds = run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={lyrdb}"], log, args.timeout)
    # The deck prints no line at its end; its report must exist and parse (markers() below), and
    # its log must show it ran its rules.
    if "Executing rule" not in log.read_text(errors="replace"):
        raise CheckError(f"the deck's log {log} shows no rule run")
    report.say(f"GDS {gds}, top cell {args.top}: deck run in {seconds:.0f} s")
    gates = markers(lyrdb)
    outlines = placed_outlines(args.def_file, lef_sizes(args.lef))
    rows = []
    for box, (rules, worst) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        holders = [f"{name} ({master})" for name, master, x0, y0, x1, y1 in outlines
                   if x0 <= x <= x1 and y0 <= y <= y1]
        rows.append((x, y, worst, len(rules), ", ".join(holders) or "no placed instance"))
    report.say(f"marked gates: {len(rows)} ({sum(len(rules) for rules, _ in gates.values())} markers), "
               f"limit {args.limit:g}")
    if rows:
        report.say(f"{'gate at (um)':>22}  {'ratio':>7}  {'rules':>5}  instance")
        for x, y, worst, count, holder in rows:
            report.say(f"({x:9.3f}, {y:8.3f})  {worst:7.1f}  {count:5d}  {holder}")
    over = [row for row in rows if row[2] > args.limit]
    if over:
        raise CheckError(f"{len(over)} gates over the ratio of {args.limit:g}, worst {over[0][2]:.1f} "
                         f"in {over[0][4]}")
    report.say(f"no gate over the ratio of {args.limit:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=FINAL / "6_final.gds")
    parser.add_argument("--def", dest="def_file", default=FINAL / "6_final.def")
    parser.add_argument("--top", default="disparity_estimator")
    parser.add_argument("--deck", type=Path, default=DECK, help="the kit's antenna deck")
    parser.add_argument("--lef", type=Path, nargs="+", default=LEFS, help="LEFs of the cells and SRAMs")
    parser.add_argument("--limit", type=float, default=200.0, help="largest ratio (the kit's)")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--build", default=ROOT / "build/scripts/antenna_strict")
    parser.add_argument("--report", default=ROOT / "build/scripts/antenna_strict.txt")
    args = parser.parse_args()
    report = Report(args.report, "Antenna ratios of the final GDS, kit's deck read strictly")
    return main_wrapper(lambda report: body(report, args), report)


if __name__ == "__main__":
    sys.exit(main())
