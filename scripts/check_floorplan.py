"""Holds the placed design and the flow settings to the floorplan and scan targets (openroad -python)."""
import argparse
import json
import os
import re
import sys

import odb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = 8


def read_settings(path, overrides):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    for item in overrides:
        name, value = item.split("=", 1)
        settings[name] = value
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def utilization(block):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return area / (core.dx() * core.dy()), area / micron**2, core.dx() * core.dy() / micron**2


def check_macros(checker, block, geometry):
    micron = block.getDbUnitsPerMicron()
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            placed[inst.getName()] = inst
    roles = {
        "W0": r"u_bank0[./]u_sram[./]u_macro", "W1": r"u_bank1[./]u_sram[./]u_macro",
        "W2": r"u_bank2[./]u_sram[./]u_macro", "W3": r"u_bank3[./]u_sram[./]u_macro",
        "T0": r"u_store[./]u_temporal0[./]u_macro", "T1": r"u_store[./]u_temporal1[./]u_macro",
        "T2": r"u_store[./]u_temporal2[./]u_macro", "A": r"u_store[./]u_above[./]u_macro",
    }
    checker.check("eight SRAMs", len(placed) == 8, f"{len(placed)} found")
    for role, pattern in roles.items():
        plan = geometry["macros"][role]
        names = [name for name in placed if re.search(f"(^|[./]){pattern}$", name)]
        if len(names) != 1:
            checker.check(f"SRAM {role}", False, f"{len(names)} instances match {pattern}")
            continue
        inst = placed[names[0]]
        box = inst.getBBox()
        halo = inst.getHalo()
        where = (box.xMin() / micron, box.yMin() / micron)
        checker.check(f"SRAM {role} place", inst.getMaster().getName() == plan["master"]
                      and abs(where[0] - plan["x"]) < 1e-3 and abs(where[1] - plan["y"]) < 1e-3
                      and inst.getPlacementStatus() == "FIRM",
                      f"{names[0]} at {where[0]:.3f} {where[1]:.3f}, planned {plan['x']:.3f} {plan['y']:.3f}")
        checker.check(f"SRAM {role} orientation", inst.getOrient() == plan["orient"],
                      f"{inst.getOrient()}, planned {plan['orient']}")
        margins = [] if halo is None else [-halo.xMin(), -halo.yMin(), halo.xMax(), halo.yMax()]
        checker.check(f"SRAM {role} halo", margins == [round(plan["halo"] * micron)] * 4,
                      f"{[m / micron for m in margins]} um, planned {plan['halo']} um")

        # No row may enter the halo
        margin = round(plan["halo"] * micron)
        keep = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        intruders = []
        for row in block.getRows():
            edge = row.getBBox()
            if edge.xMin() < keep[2] and keep[0] < edge.xMax() and edge.yMin() < keep[3] and keep[1] < edge.yMax():
                intruders.append(row.getName())
        checker.check(f"SRAM {role} keep-out", not intruders, f"rows {intruders[:3]}" if intruders else "")


def check_pins(checker, block, geometry):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong = []
    for pin in geometry["pins"]:
        bterm = block.findBTerm(pin["name"])
        if bterm is None or not bterm.getBPins():
            wrong.append(f"{pin['name']} missing")
            continue
        box = bterm.getBBox()
        layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        on_edge = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                   "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[pin["edge"]]
        if not on_edge or layers != {pin["layer"]}:
            wrong.append(f"{pin['name']} ({box.xMin() / micron:.2f}, {box.yMin() / micron:.2f}) {sorted(layers)}")
    signals = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    checker.check("pins on their edges", not wrong and len(signals) == len(geometry["pins"]),
                  f"{len(geometry['pins'])} planned, {len(signals)} ports" + (f", wrong: {wrong[:4]}" if wrong else ""))


def check_scan(checker, block, first_stage):
    # Spare flops stay out of the chains
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?dfrbpq?_\d$", inst.getMaster().getName())
             and not inst.getName().startswith("spare_")]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    stray = [name for name in plain if not re.search(first_stage, name)]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    checker.check("scan flops", not stray and scan,
                  f"{len(scan)} scan flops, {len(plain)} synchronizer first stages"
                  + (f", not scanned: {stray[:4]}" if stray else ""))

    def through_buffer(net, forward):
        """The net beyond a buffer on this net, if the net's only load (or driver) is one."""
        terms = [t for t in net.getITerms() if (t.isInputSignal() if forward else t.isOutputSignal())]
        if len(terms) == 1 and terms[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            other = terms[0].getInst().findITerm("X" if forward else "A")
            return other.getNet()
        return net

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            checker.check(f"scan chain {chain}", False, "scan_in or scan_out unconnected")
            continue
        end_net = through_buffer(scan_out.getNet(), False)
        net = through_buffer(scan_in.getNet(), True)
        length = 0
        fault = ""
        while net is not None and net.getId() != end_net.getId():
            loads = [t for t in net.getITerms() if t.getMTerm().getName() == "SCD"]
            if len(loads) != 1:
                fault = f"net {net.getName()} feeds {len(loads)} scan inputs"
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                fault = f"{inst.getName()} is in two chains"
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        if net is None and not fault:
            fault = "chain ends on an open output"
        ends_ok = not fault and length > 0
        checker.check(f"scan chain {chain}", ends_ok, fault or f"{length} flops, scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)
    checker.check("every scan flop chained", len(seen) == len(scan), f"{len(seen)} of {len(scan)}")
    pixel = lengths[1:]
    checker.check("pixel chains balanced", pixel and max(pixel) - min(pixel) <= 1, f"lengths {pixel}")


def check_layers(checker, block, settings):
    tech = block.getDataBase().getTech()
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    checker.check("signal routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                  and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high) and high == SIGNAL_LAYERS[-1],
                  f"{low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    signal_pin_layers = {shape.getTechLayer().getName() for bterm in block.getBTerms()
                         if bterm.getSigType() not in ("POWER", "GROUND")
                         for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
    checker.check("signal pins on signal layers", signal_pin_layers <= set(SIGNAL_LAYERS), str(sorted(signal_pin_layers)))
    supply_pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
            supply_pins[bterm.getName()] = layers
    checker.check("supply pins on TopMetal1", set(supply_pins) == {"VDD", "VSS"}
                  and all(layers == {SUPPLY_PIN_LAYER} for layers in supply_pins.values()),
                  str({name: sorted(layers) for name, layers in supply_pins.items()}))
    top = [net.getName() for net in block.getNets() for wire in net.getSWires() for box in wire.getWires()
           if not box.isVia() and box.getTechLayer().getName() == "TopMetal2"]
    checker.check("TopMetal2 left free", not top, f"{len(top)} shapes" if top else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="database after the floorplan (2_floorplan.odb)")
    parser.add_argument("--placed", required=True, help="database after global placement (3_3_place_gp.odb)")
    parser.add_argument("--geometry", required=True, help="geometry.json of floorplan.py")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE, in place of config.mk's")
    args = parser.parse_args()

    settings = read_settings(args.config, args.setting)
    geometry = json.load(open(args.geometry))
    target = geometry["target_utilization"]
    checker = Checker()

    _, floorplan = load(args.floorplan)
    value, cells, core = utilization(floorplan)
    checker.check("utilization at the floorplan", abs(value - target) <= 0.01,
                  f"{cells:.0f} / {core:.0f} um2 = {value:.2%}, target {target:.0%} +- 1")

    _, placed = load(args.placed)
    check_macros(checker, placed, geometry)
    check_pins(checker, placed, geometry)
    check_scan(checker, placed, settings.get("SYNC_FIRST_STAGE", "$^"))
    check_layers(checker, placed, settings)

    print(f"check_floorplan: {'FAIL, ' + str(checker.failures) + ' failed' if checker.failures else 'PASS'}")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
