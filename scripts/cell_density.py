"""Cover of a clock net's box and of the densest windows over u_current's register array by standard cells."""
import argparse
import os
import re
import sys
from pathlib import Path

import numpy

from check_common import ROOT, CheckError, Report, main_wrapper, need_file, run

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_LEFS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
CELL_LEFS = [PLATFORM / "lef/sg13g2_stdcell.lef",
             SRAM_LEFS / "RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
             SRAM_LEFS / "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"]
NET = "clknet_0_u_current/g_slot[0].g_line[4].line_clk"
FILL = re.compile(r"^sg13g2_fill_")
FLOP = re.compile(r"^sg13g2_s?df")
SWAPPED = {"E", "W", "FE", "FW"}


def plain(name):
    return name.replace("\\", "")


def lef_masters(paths):
    """Size in um and class of every macro of the cell LEFs."""
    masters = {}
    for path in paths:
        name = None
        for line in need_file(path, "cell LEF").read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = [None, None, ""]
            elif name and words[:1] == ["SIZE"] and masters[name][0] is None:
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif name and words[:1] == ["CLASS"] and not masters[name][2]:
                masters[name][2] = " ".join(words[1:])
            elif name and words == ["END", name]:
                name = None
    return {name: (width, height, kind) for name, (width, height, kind) in masters.items() if width is not None}


def statements(lines, section):
    """Statements of one DEF section, each joined from its lines up to its semicolon."""
    found = False
    current = []
    for line in lines:
        if not found:
            if line.startswith(section + " "):
                found = True
            continue
        if line.startswith("END " + section):
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    if not found:
        raise CheckError(f"the DEF has no {section} section")
    raise CheckError(f"the DEF's {section} section has no END")


def read_def(path, masters, net_name):
    lines = need_file(path, "DEF").read_text().splitlines()
    units = [line for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise CheckError(f"no UNITS DISTANCE MICRONS in the head of {path}")
    micron = float(units[0].split()[3])

    # Rows give the site grid of the raster
    rows = []
    for line in lines:
        if line.startswith("ROW "):
            words = line.split()
            if len(words) < 13 or words[6] != "DO" or words[8:11] != ["BY", "1", "STEP"]:
                raise CheckError(f"unparsed ROW line '{line}'")
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif line.startswith("COMPONENTS "):
            break
    if not rows:
        raise CheckError(f"the DEF {path} has no ROW")
    steps = {row[4] for row in rows}
    if len(steps) != 1:
        raise CheckError(f"rows step by {sorted(steps)}, not by one site width")
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=None)
    if not row_height:
        raise CheckError("the DEF has a single row height")
    site = (steps.pop() / micron, row_height / micron)
    grid_origin = (rows[0][0] / micron, rows[0][1] / micron)
    core = (min(row[0] for row in rows) / micron, min(row[1] for row in rows) / micron,
            max(row[0] + row[2] * row[4] for row in rows) / micron, (max(row[1] for row in rows) + row_height) / micron)

    cells = {}
    missing = set()
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        if words[:1] != ["-"] or len(words) < 3:
            raise CheckError(f"unparsed component '{statement[:120]}'")
        name, master = plain(words[1]), words[2]
        if master not in masters:
            missing.add(master)
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise CheckError(f"component {name} ({master}) is not placed")
        width, height, kind = masters[master]
        if place.group(4) in SWAPPED:
            width, height = height, width
        x, y = int(place.group(2)) / micron, int(place.group(3)) / micron
        cells[name] = (master, kind, (x, y, x + width, y + height))
    if missing:
        raise CheckError(f"no LEF size for masters {sorted(missing)}")
    if not cells:
        raise CheckError(f"no component in {path}")

    terminals = None
    if net_name:
        for statement in statements(lines, "NETS"):
            words = statement.split(None, 2)
            if len(words) > 1 and plain(words[1]) == net_name:
                header = statement.split(" + ", 1)[0]
                terminals = re.findall(r"\( (\S+) (\S+) \)", header)
                break
        if terminals is None:
            raise CheckError(f"net {net_name} is not in the DEF; name its new net by --net, or give --net none")
    return micron, site, grid_origin, core, cells, terminals


def def_from_database(database, build):
    build.mkdir(parents=True, exist_ok=True)
    out = build / (database.stem + ".def")
    script = build / "write_def.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_def {{{out}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], build / "write_def.log", 900)
    return need_file(out, "DEF written from the database")


def overlap(box, cell):
    width = min(box[2], cell[2]) - max(box[0], cell[0])
    height = min(box[3], cell[3]) - max(box[1], cell[1])
    return width * height if width > 0 and height > 0 else 0.0


def cover(box, counted):
    area = (box[2] - box[0]) * (box[3] - box[1])
    return sum(overlap(box, cell) for cell in counted) / area


class Raster:
    """Covered area over a site grid, integrated so that any window's cover is exact for cells on sites."""

    def __init__(self, region, site, origin, counted):
        self.site = site
        x0 = origin[0] + numpy.floor((region[0] - origin[0]) / site[0]) * site[0]
        y0 = origin[1] + numpy.floor((region[1] - origin[1]) / site[1]) * site[1]
        columns = int(numpy.ceil((region[2] - x0) / site[0] - 1e-9))
        rows = int(numpy.ceil((region[3] - y0) / site[1] - 1e-9))
        self.x = x0 + site[0] * numpy.arange(columns + 1)
        self.y = y0 + site[1] * numpy.arange(rows + 1)
        covered = numpy.zeros((columns, rows))
        for cell in counted:
            if cell[2] <= self.x[0] or cell[0] >= self.x[-1] or cell[3] <= self.y[0] or cell[1] >= self.y[-1]:
                continue
            first_column = max(0, int((cell[0] - self.x[0]) / site[0] + 1e-9))
            last_column = min(columns - 1, int(numpy.ceil((cell[2] - self.x[0]) / site[0] - 1e-9)) - 1)
            first_row = max(0, int((cell[1] - self.y[0]) / site[1] + 1e-9))
            last_row = min(rows - 1, int(numpy.ceil((cell[3] - self.y[0]) / site[1] - 1e-9)) - 1)
            lefts = self.x[first_column:last_column + 1]
            bottoms = self.y[first_row:last_row + 1]
            widths = numpy.clip(numpy.minimum(lefts + site[0], cell[2]) - numpy.maximum(lefts, cell[0]), 0, None)
            heights = numpy.clip(numpy.minimum(bottoms + site[1], cell[3]) - numpy.maximum(bottoms, cell[1]), 0, None)
            covered[first_column:last_column + 1, first_row:last_row + 1] += numpy.outer(widths, heights)
        self.integral = numpy.zeros((columns + 1, rows + 1))
        self.integral[1:, 1:] = covered.cumsum(axis=0).cumsum(axis=1)

    def at(self, xs, ys):
        """Covered area below and left of every (x, y): bilinear inside a site, which is exact."""
        def split(values, grid, pitch):
            index = numpy.clip(numpy.floor((values - grid[0]) / pitch + 1e-9).astype(int), 0, len(grid) - 2)
            return index, numpy.clip((values - grid[index]) / pitch, 0.0, 1.0)
        column, fx = split(numpy.asarray(xs), self.x, self.site[0])
        row, fy = split(numpy.asarray(ys), self.y, self.site[1])
        along_x = (1 - fx)[:, None] * self.integral[column, :] + fx[:, None] * self.integral[column + 1, :]
        return (1 - fy)[None, :] * along_x[:, row] + fy[None, :] * along_x[:, row + 1]

    def densest(self, region, width, height):
        """Largest cover of a width x height window inside region, and its lower left corner. The cover is
        bilinear between site lines, so the maximum lies where a window edge meets one."""
        def starts(grid, low, high, size):
            if high - low < size - 1e-9:
                raise CheckError(f"a window of {width:.2f} x {height:.2f} um does not fit in the array box "
                                 f"{high - low:.2f} um across")
            candidates = numpy.concatenate([grid, grid - size, [low, high - size]])
            return numpy.unique(candidates[(candidates >= low - 1e-9) & (candidates <= high - size + 1e-9)])
        xs = starts(self.x, region[0], region[2], width)
        ys = starts(self.y, region[1], region[3], height)
        area = (self.at(xs + width, ys + height) - self.at(xs, ys + height) - self.at(xs + width, ys)
                + self.at(xs, ys)) / (width * height)
        best = numpy.unravel_index(numpy.argmax(area), area.shape)
        return float(area[best]), float(xs[best[0]]), float(ys[best[1]])


def window_size(text):
    parts = text.lower().split("x")
    if len(parts) == 1:
        parts = parts * 2
    try:
        width, height = float(parts[0]), float(parts[1])
    except ValueError:
        raise argparse.ArgumentTypeError(f"window {text} is not SIZE or WIDTHxHEIGHT in um")
    if width <= 0 or height <= 0 or len(parts) != 2:
        raise argparse.ArgumentTypeError(f"window {text} is not SIZE or WIDTHxHEIGHT in um")
    return width, height


def box_text(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"


def body(report, args):
    if args.database:
        database = Path(os.path.abspath(need_file(args.database, "database")))
        report.say(f"database {database}")
        layout = def_from_database(database, Path(os.path.abspath(args.build)))
    else:
        layout = Path(os.path.abspath(need_file(args.def_file, "DEF")))
    report.say(f"DEF {layout}")
    net_name = None if args.net == "none" else args.net
    masters = lef_masters(args.lef)
    micron, site, origin, core, cells, terminals = read_def(layout, masters, net_name)

    # Counted: every standard cell but fill; the SRAMs are not cells of the rows
    counted = [box for master, kind, box in cells.values() if not kind.startswith("BLOCK") and not FILL.match(master)]
    fills = sum(1 for master, _, _ in cells.values() if FILL.match(master))
    macros = sum(1 for _, kind, _ in cells.values() if kind.startswith("BLOCK"))
    taps = sum(1 for _, kind, _ in cells.values() if kind == "CORE WELLTAP")
    report.say(f"cells counted: {len(counted)} standard cells (ties, antenna diodes and {taps} tap cells among them); "
               f"left out: {fills} fill cells (sg13g2_fill_*) and {macros} macros")
    report.say(f"core (rows' extent) {box_text(core)} um: cells cover {100 * cover(core, counted):.1f}% "
               f"(not held to the limit)")

    figures = []
    windows = list(args.window or [])
    if net_name:
        boxes = []
        for instance, pin in terminals:
            if instance == "PIN":
                raise CheckError(f"net {net_name} connects port {pin}; the box of a port's net is not measured")
            if plain(instance) not in cells:
                raise CheckError(f"net {net_name} connects {plain(instance)}, which is not a placed component")
            boxes.append(cells[plain(instance)][2])
        if not boxes:
            raise CheckError(f"net {net_name} connects no instance")
        net_box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        report.say(f"net {net_name}: {len(boxes)} instances, box of their outlines {box_text(net_box)} um")
        figures.append((f"box of net {net_name}", net_box, cover(net_box, counted), args.limit))
        if not args.window:
            windows.insert(0, (net_box[2] - net_box[0], net_box[3] - net_box[1]))
    if not windows:
        windows = [(50.0, 50.0)]
    elif not args.window:
        windows.append((50.0, 50.0))

    # Register array: the box of the group's flip-flops
    flops = [box for name, (master, _, box) in cells.items() if name.startswith(args.array + "/") and FLOP.match(master)]
    if not flops:
        raise CheckError(f"no flip-flop of {args.array} in the DEF")
    array = (min(b[0] for b in flops), min(b[1] for b in flops), max(b[2] for b in flops), max(b[3] for b in flops))
    report.say(f"{args.array} register array: {len(flops)} flip-flops in {box_text(array)} um "
               f"({array[2] - array[0]:.2f} x {array[3] - array[1]:.2f} um), cells cover {100 * cover(array, counted):.1f}%")
    raster = Raster(array, site, origin, counted)
    for width, height in windows:
        value, x, y = raster.densest(array, width, height)
        figures.append((f"densest {width:.2f} x {height:.2f} um window in the array", (x, y, x + width, y + height), value,
                        args.window_limit))

    report.say("")
    report.say(f"{'figure':<72} {'box (um)':<38} {'cover':>7}  limit")
    for label, box, value, limit in figures:
        held = f"{100 * limit:.1f}%" if limit is not None else "not held"
        report.say(f"{label:<72} {box_text(box):<38} {100 * value:6.1f}%  {held}")
    report.say("")
    over = [(label, value, limit) for label, box, value, limit in figures if limit is not None and value > limit]
    for label, value, limit in over:
        report.say(f"{label}: {100 * value:.1f}% is over the limit of {100 * limit:.1f}%")
    if over:
        raise CheckError(f"{len(over)} of {len(figures)} figures over their limit")
    if not any(limit is not None for *_, limit in figures):
        raise CheckError("no figure is held to a limit")
    report.say("every figure held to a limit is within it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="placed or final DEF")
    layout.add_argument("--database", help="OpenROAD database, written out as DEF into --build first")
    parser.add_argument("--net", default=NET, help="net whose box is measured, or none")
    parser.add_argument("--array", default="u_current", help="instance whose flip-flops bound the windows")
    parser.add_argument("--window", type=window_size, action="append",
                        help="window SIZE or WIDTHxHEIGHT in um (default: the net's box and 50)")
    parser.add_argument("--limit", type=float, default=0.80, help="largest cover of the net's box, as a fraction")
    parser.add_argument("--window-limit", type=float, default=None,
                        help="largest cover of any window, as a fraction (windows are reported, not held, without it)")
    parser.add_argument("--lef", type=Path, nargs="+", default=CELL_LEFS, help="LEFs of the cells and macros")
    parser.add_argument("--build", default=ROOT / "build/scripts/cell_density")
    parser.add_argument("--report", default=ROOT / "build/scripts/cell_density.txt")
    args = parser.parse_args()
    report = Report(args.report, f"cell density: cover of {args.net}'s box and of windows over {args.array}'s "
                                 f"flip-flops, limit {100 * args.limit:.1f}%")
    return main_wrapper(lambda report: body(report, args), report)


if __name__ == "__main__":
    sys.exit(main())
