"""Layer density of the final GDS beside the kit's density rules, for the chip team's fill."""
import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import namedtuple

from check_common import PDK, ROOT, CheckError, Report, main_wrapper, need_file

TOP = "disparity_estimator"
KLAYOUT_TECH = PDK / "libs.tech/klayout"
LAYER_PROPERTIES = KLAYOUT_TECH / "tech/sg13g2.lyp"
RULE_VALUES = [KLAYOUT_TECH / "tech/drc/rule_decks/sg13g2_tech_default.json",
               KLAYOUT_TECH / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]
DEFAULT_GDS = ROOT / "build/flow/results/ihp-sg13g2/disparity_estimator/eco/6_final.gds"

# Layers as the kit's density deck forms them: drawing joined with the added purposes, less slits.
# Limits are keys of the deck's rule values, with the rule names and sections of the layout rules.
Layer = namedtuple("Layer", "name added cut required global_keys window_keys window_size_key rules")
METAL_WINDOW = ("MFil_h", "MFil_k")
LAYERS = [
    Layer("Activ", ("filler", "mask"), (), True, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "AFil_g_w",
          "AFil.g, g1, g2, g3 (5.6)"),
    Layer("GatPoly", ("filler",), (), True, ("GFil_g", None), (None, None), None, "GFil.g (5.9)"),
    Layer("Metal1", ("filler",), ("slit",), True, ("M1_j", "M1_k"), METAL_WINDOW, "MFil_h_w",
          "M1.j, k (5.16), M1Fil.h, k (5.18)"),
]
for number in range(2, 6):
    LAYERS.append(Layer(f"Metal{number}", ("filler",), ("slit",), True, ("Mn_j", "Mn_k"), METAL_WINDOW, "MFil_h_w",
                        f"M{number}.j, k (5.17), M{number}Fil.h, k (5.18)"))
LAYERS += [
    Layer("TopMetal1", ("filler",), ("slit",), True, ("TM1_c", "TM1_d"), (None, None), None, "TM1.c, d (5.22)"),
    # TopMetal2 stays with the chip, so the block may leave it empty
    Layer("TopMetal2", ("filler",), ("slit",), False, ("TM2_c", "TM2_d"), (None, None), None, "TM2.c, d (5.25)"),
]

# Die outline in order of preference
BOUNDARY_LAYERS = ["prBoundary.drawing", "prBoundary.boundary"]


def kit_layers():
    """Layer name and purpose (Metal1.drawing) to GDS layer and datatype, from the kit's layer properties."""
    need_file(LAYER_PROPERTIES, "kit layer properties")
    numbers = {}
    for properties in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and match:
            numbers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    wanted = BOUNDARY_LAYERS + [f"{layer.name}.{purpose}" for layer in LAYERS
                                for purpose in ("drawing",) + layer.added + layer.cut]
    missing = [name for name in wanted if name not in numbers]
    if missing:
        raise CheckError(f"{', '.join(missing)} not found in {LAYER_PROPERTIES}")
    return numbers


def kit_rules():
    """The deck's rule values: its defaults, overridden by the process values where given."""
    values = {}
    for path in RULE_VALUES:
        values.update(json.loads(need_file(path, "kit rule values").read_text())["drc_rules"])
    keys = {key for layer in LAYERS for key in layer.global_keys + layer.window_keys + (layer.window_size_key,)}
    missing = sorted(key for key in keys if key is not None and key not in values)
    if missing:
        raise CheckError(f"rule values {missing} not found in {RULE_VALUES}")
    return values


def window_starts(low, high, size, step):
    """Window origins along one axis: stepped from the low edge, with the last window flush with the high
    edge. An axis shorter than the window gets one window, which the die then clips."""
    if high - low <= size:
        return [low]
    starts = []
    position = low
    while position + size <= high:
        starts.append(position)
        position += step
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def percent(value):
    return "-" if value is None else f"{100 * value:.0f}"


def judge(low, high, minimum, maximum):
    marks = []
    if minimum is not None and low < minimum:
        marks.append("below")
    if maximum is not None and high > maximum:
        marks.append("above")
    return "+".join(marks) or "within"


def limits(minimum, maximum):
    if minimum is None and maximum is None:
        return "none"
    if maximum is None:
        return f">= {percent(minimum)}"
    return f"{percent(minimum)} to {percent(maximum)}"


def body(report, args):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"the KLayout Python module cannot be imported ({error})")

    gds = need_file(os.path.abspath(args.gds), "GDS")
    numbers = kit_layers()
    rules = kit_rules()
    report.say(f"GDS {gds}")

    # Layout and die
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        found = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CheckError(f"no top cell {args.top} in {gds} (top cells: {found})")
    die = None
    for name in BOUNDARY_LAYERS:
        index = layout.find_layer(*numbers[name])
        if index is not None and not top.bbox_per_layer(index).empty():
            die = top.bbox_per_layer(index)
            die_source = f"{name} {numbers[name][0]}/{numbers[name][1]}"
            break
    if die is None:
        die = top.bbox()
        die_source = "bounding box of the top cell"
    if die.empty() or die.area() == 0:
        raise CheckError(f"top cell {args.top} has an empty outline")
    dbu = layout.dbu
    die_area = die.area()
    report.say(f"top cell {args.top}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um "
               f"= {die_area * dbu * dbu:.0f} um2 from the {die_source}")

    # Windows of the kit's size, stepped by half a window as the kit's density deck steps them
    window_sets = {}
    for size in sorted({rules[layer.window_size_key] for layer in LAYERS if layer.window_size_key}):
        size_dbu = round(size / dbu)
        step_dbu = size_dbu // 2
        windows = [db.Box(x, y, x + size_dbu, y + size_dbu) & die
                   for y in window_starts(die.bottom, die.top, size_dbu, step_dbu)
                   for x in window_starts(die.left, die.right, size_dbu, step_dbu)]
        window_sets[size] = windows
        lefts = sorted({window.left * dbu for window in windows})
        bottoms = sorted({window.bottom * dbu for window in windows})
        report.say(f"{size:g} um windows, step {size / 2:g} um, clipped to the die: {len(windows)} windows at "
                   f"x = {', '.join(f'{value:g}' for value in lefts)} um, "
                   f"y = {', '.join(f'{value:g}' for value in bottoms)} um")

    # Areas by tile, merged inside each tile so that the sums are exact
    tile_um = args.tile
    tiles_expected = (math.ceil(die.width() * dbu / tile_um - 1e-9) * math.ceil(die.height() * dbu / tile_um - 1e-9))

    class Sums(db.TileOutputReceiver):
        def __init__(self, count):
            self.values = [0] * count
            self.tiles = 0

        def put(self, ix, iy, tile, values, dbu, clip):
            self.tiles += 1
            for index, value in enumerate(values):
                self.values[index] += value

    measured = []
    for layer in LAYERS:
        inputs = {}
        for purpose in ("drawing",) + layer.added + layer.cut:
            index = layout.find_layer(*numbers[f"{layer.name}.{purpose}"])
            if index is not None:
                inputs[purpose] = index
        windows = window_sets.get(rules.get(layer.window_size_key), [])
        kept = [purpose for purpose in ("drawing",) + layer.added if purpose in inputs]
        if not kept:
            measured.append((layer, inputs, 0, 0, [0] * len(windows), windows))
            continue

        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.dbu = dbu
        processor.frame = die.to_dtype(dbu)
        processor.tile_origin(die.left * dbu, die.bottom * dbu)
        processor.tile_size(tile_um, tile_um)
        for purpose, index in inputs.items():
            processor.input(purpose, top.begin_shapes_rec(index))
        processor.var("die", die)
        for number, window in enumerate(windows):
            processor.var(f"window{number}", window)
        sums = Sums(2 + len(windows))
        processor.output("sums", sums)
        shapes = "(" + " + ".join(kept) + ")"
        if "slit" in inputs:
            shapes = f"({shapes} - slit)"
        fill = "(filler & _tile).area(die)" if "filler" in inputs else "0"
        window_areas = "".join(f", covered.area(window{number})" for number in range(len(windows)))
        processor.queue(f"var covered = {shapes} & _tile; _output(sums, [covered.area(die), {fill}{window_areas}])")
        processor.execute(f"density of {layer.name}")
        if sums.tiles != tiles_expected:
            raise CheckError(f"{layer.name}: {sums.tiles} tiles measured, {tiles_expected} expected")
        measured.append((layer, inputs, sums.values[0], sums.values[1], sums.values[2:], windows))

    # Table
    report.say()
    report.say(f"{'layer':<10}{'gds layers':<18}{'area_um2':>11}{'fill_um2':>10}{'die%':>7}  {'limit%':<10}"
               f"{'global':<8}{'low%':>6}{'high%':>7}  {'limit%':<10}{'windows':<8}")
    missing = []
    marked = 0
    for layer, inputs, area, fill, window_areas, windows in measured:
        gds_layers = " ".join(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                              for purpose, index in inputs.items() if purpose not in layer.cut)
        minimum, maximum = (None if key is None else rules[key] for key in layer.global_keys)
        density = area / die_area
        global_mark = judge(density, density, minimum, maximum)
        if windows:
            ratios = [covered / window.area() for covered, window in zip(window_areas, windows)]
            window_minimum, window_maximum = (rules[key] for key in layer.window_keys)
            low, high = f"{100 * min(ratios):.2f}", f"{100 * max(ratios):.2f}"
            window_limits = limits(window_minimum, window_maximum)
            window_mark = judge(min(ratios), max(ratios), window_minimum, window_maximum)
        else:
            low, high, window_limits, window_mark = "-", "-", "none", "-"
        marked += global_mark != "within" or window_mark not in ("within", "-")
        report.say(f"{layer.name:<10}{gds_layers or 'none':<18}{area * dbu * dbu:>11.0f}{fill * dbu * dbu:>10.0f}"
                   f"{100 * density:>7.2f}  {limits(minimum, maximum):<10}{global_mark:<8}{low:>6}{high:>7}  "
                   f"{window_limits:<10}{window_mark:<8}")
        if layer.required and area == 0:
            missing.append(layer.name)

    # Sources of the figures
    report.say()
    report.say("area_um2 is the merged drawn area inside the die, with fill and the Activ mask purpose joined and")
    report.say("metal slits cut as the kit's density deck does. fill_um2 is the fill purpose alone. low% and high%")
    report.say("are the lowest and highest window. Layer numbers come from the kit's layer properties, limits from")
    report.say("the rule values of the kit's density deck, with these rules of the SG13G2 Layout Rules:")
    for layer in LAYERS:
        report.say(f"  {layer.name:<10}{layer.rules}")
    report.say(f"{marked} of {len(LAYERS)} layers are outside a limit. The figures are for the chip's fill and are not")
    if any(fill for _, _, _, fill, _, _ in measured):
        report.say("judged here.")
    else:
        report.say("judged here. The layout carries no fill.")

    if missing:
        raise CheckError("; ".join(f"{name} has no shapes in the die" for name in missing))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default=DEFAULT_GDS)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--tile", type=float, default=200.0, help="um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", default=ROOT / "build/scripts/density.txt")
    args = parser.parse_args()
    report = Report(args.report, "Layer density of the layout")
    return main_wrapper(lambda report: body(report, args), report)


if __name__ == "__main__":
    sys.exit(main())
