"""Power of a final layout by group, unit, clock gate, SRAM and clock tree, from signoff's power table."""
import argparse
import bisect
import collections
import os
import re
import sys
import tempfile
from pathlib import Path
from types import SimpleNamespace

from check_common import ROOT, CheckError, Report, main_wrapper, need_file, run

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["macros", "sequential", "clock network", "hold buffers", "repair buffers", "logic", "ties", "physical"]
CLOCK_PARTS = ["clock gates", "CTS delay buffers", "on the clock ports", "SRAM clock taps",
               "tree buffers and inverters", "other cells on clock nets"]
PHYSICAL = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "CORE_FEEDTHRU")
REPAIR = re.compile(r"(wire|fanout|rebuffer|load_slew|input|output)\d+$")
BUFFER = re.compile(r"sg13g2_buf_(\d+)$")
BRACE = re.compile(r"[{}]")

# Each window bank reads 6 + 10 times and writes twice in a block (plan, Pipeline and schedule)
BANK_NEED = {"read": 16, "write": 2}


# Database, read under openroad -python
def extract(database, output):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    with open(output, "w") as out:
        out.write(f"U\t{block.getDefUnits()}\n")
        for port in block.getBTerms():
            out.write(f"B\t{port.getName()}\t{port.getNet().getName()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            out.write(f"I\t{inst.getName()}\t{master.getName()}\t{master.getType()}\n")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    mterm = iterm.getMTerm()
                    out.write(f"P\t{inst.getName()}\t{mterm.getName()}\t{mterm.getIoType()}\t{net.getName()}\n")
        for net in block.getNets():
            rule, wire = net.getNonDefaultRule(), net.getWire()
            out.write(f"N\t{net.getName()}\t{rule.getName() if rule else '-'}\t{wire.getLength() if wire else 0}\n")


def read_database(path):
    need_file(path, "database")
    design = SimpleNamespace(ports={}, insts={}, pins=collections.defaultdict(dict), rules={}, lengths={},
                             drivers={}, outputs=collections.defaultdict(list), loads=collections.defaultdict(list))
    with tempfile.TemporaryDirectory() as scratch:
        dump = Path(scratch) / "database.tsv"
        run(["openroad", "-no_init", "-threads", "1", "-exit", "-python", __file__, "--extract", path, dump],
            Path(scratch) / "extract.log", 600)
        for line in open(need_file(dump, "database extract")):
            kind, *fields = line.rstrip("\n").split("\t")
            if kind == "U":
                design.dbu = int(fields[0])
            elif kind == "B":
                design.ports[fields[0]] = fields[1]
            elif kind == "I":
                design.insts[fields[0]] = (fields[1], fields[2])
            elif kind == "P":
                inst, pin, direction, net = fields
                design.pins[inst][pin] = net
                if direction == "OUTPUT":
                    design.drivers[net] = inst
                    design.outputs[inst].append(net)
                else:
                    design.loads[net].append((inst, pin))
            elif kind == "N":
                design.rules[fields[0]], design.lengths[fields[0]] = fields[1], int(fields[2])
    design.lengths = {net: length / design.dbu for net, length in design.lengths.items()}
    return design


# Names: the database escapes a slash inside a name, the table and the activity drop every backslash
def plain(name):
    return name.replace("\\", "")


def parts(name):
    return re.split(r"(?<!\\)/", name)


def unit_of(name):
    levels = parts(name)
    return levels[0] if len(levels) > 1 and levels[0].startswith("u_") else "top level"


# Power table, activity and workload
def read_table(path):
    rows = {}
    with open(need_file(path, "power table")) as table:
        if table.readline().rstrip("\n").split("\t") != HEADER:
            raise CheckError(f"power table {path} does not begin with {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power = [float(value) for value in fields[2:]]
            except ValueError:
                power = []
            # The tool sums its columns in single precision, so a row adds up to about 1e-7 only
            if len(power) != 4 or fields[0] in rows or abs(sum(power[:3]) - power[3]) > 1e-6 * power[3] + 1e-15:
                raise CheckError(f"power table line {number} is malformed, repeated or does not add up: {line}")
            rows[fields[0]] = (fields[1], *power)
    if not rows:
        raise CheckError(f"power table {path} has no rows")
    return rows


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(open(need_file(path, "activity")), 1):
        if line.startswith('set "::so::activity('):
            match = pattern.match(line.strip())
            if not match:
                raise CheckError(f"activity line {number} does not parse: {line.strip()}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CheckError(f"activity {path} holds no pin")
    return activity


def pin_activity(activity, inst, pin):
    """Toggles per second and duty of a pin."""
    key = plain(inst).replace("/", ".") + "." + pin
    if key not in activity:
        raise CheckError(f"the activity has no pin {key}")
    return activity[key]


# The above row is written once a block and read for S2 outside the first row of a pass. A pass that reads
# the temporal stream reads T1 from store r mod 3 and T2 from store min(r + 1, height - 1) mod 3, and
# writes row r into store r mod 3 (plan, Candidate timing and Disparity store; disparity_store.sv).
def workload_need(folder):
    path = need_file(Path(folder) / "frames.hex", "workload frames")
    words = [int(word, 16) for word in open(path).read().split()]
    if len(words) % 12:
        raise CheckError(f"{path} does not hold 12 words a frame")
    blocks, need = 0, collections.Counter()
    for frame in range(0, len(words), 12):
        width, height, mask = words[frame] & 0xFF, words[frame] >> 8 & 0xFF, words[frame + 11]
        for number in range(4):
            blocks += width * height
            need["u_above", "write"] += width * height
            need["u_above", "read"] += width * (height - 1)
            for row in range(height if mask >> number & 1 else 0):
                need[f"u_temporal{row % 3}", "read"] += width
                need[f"u_temporal{min(row + 1, height - 1) % 3}", "read"] += width
                need[f"u_temporal{row % 3}", "write"] += width
    return {key: value / blocks for key, value in need.items()}, blocks


# Liberty
def groups(text, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            brace = BRACE.search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def numbers(text, keyword):
    match = re.search(keyword + r"\s*\(([^;]*)\)\s*;", text)
    return [float(value) for value in re.findall(r"[-\d.eE+]+", match.group(1))] if match else []


def tables(text, *kinds):
    return [dict(slew=numbers(table, "index_1"), load=numbers(table, "index_2"), values=numbers(table, "values"))
            for kind in kinds for _, table in groups(text, kind)]


def read_liberty(path):
    text = open(need_file(path, "Liberty")).read().replace("\\\n", "")
    cells = {}
    for name, body in groups(text, "cell"):
        cell = cells[name] = dict(sequential=bool(re.search(r"\b(ff|latch)\s*\(", body)), inputs=set(),
                                  gate="clock_gating_integrated_cell" in body, clock_pins=set(), capacitance={},
                                  energy=[], transition=[])
        for pin, pin_body in groups(body, "pin"):
            if re.search(r'direction\s*:\s*"?input', pin_body):
                cell["inputs"].add(pin)
            if re.search(r"\bclock\s*:\s*true", pin_body):
                cell["clock_pins"].add(pin)
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body)
            limit = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", pin_body)
            if capacitance:
                cell["capacitance"][pin] = float(capacitance.group(1))
            if limit:
                cell["max_capacitance"] = float(limit.group(1))
            for _, power in groups(pin_body, "internal_power"):
                cell["energy"] += tables(power, "rise_power", "fall_power")
            cell["transition"] += tables(pin_body, "rise_transition", "fall_transition")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not cells or not voltage:
        raise CheckError(f"Liberty {path} holds no cells or no nom_voltage")
    return cells, float(voltage.group(1))


def lookup(table, slew, load):
    """Bilinear in a Liberty table, held at its edges."""
    def position(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, min(max((value - axis[index]) / (axis[index + 1] - axis[index]), 0.0), 1.0)
    (row, x), (column, y) = position(table["slew"], slew), position(table["load"], load)
    value = lambda i, j: table["values"][i * len(table["load"]) + j]
    return ((1 - x) * (1 - y) * value(row, column) + x * (1 - y) * value(row + 1, column)
            + (1 - x) * y * value(row, column + 1) + x * y * value(row + 1, column + 1))


def energy(cell, slew, load):
    return sum(lookup(table, slew, load) for table in cell["energy"]) / len(cell["energy"])


def transition(cell, slew, load):
    return max(lookup(table, slew, load) for table in cell["transition"])


def read_sram_liberty(path):
    """A_CLK energy per cycle (pJ) by the state of (A_MEN, A_WEN, A_REN), and its capacitance."""
    text = open(need_file(path, "SRAM Liberty")).read()
    clock = next((body for pin, body in groups(text, "pin") if pin == "A_CLK"), "")
    states = {}
    for _, power in groups(clock, "internal_power"):
        when = re.search(r'when\s*:\s*"([^"]+)"', power)
        terms = re.findall(r"(!?)\s*(A_[MWR]EN)", when[1] if when else "")
        terms = {name: not negated for negated, name in terms}
        if len(terms) == 3:
            energies = [numbers(table, "values")[0] for _, table in groups(power, "(?:rise|fall)_power")]
            states[terms["A_MEN"], terms["A_WEN"], terms["A_REN"]] = sum(energies)
    capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", clock)
    if (True, False, True) not in states or (True, True, False) not in states or not capacitance:
        raise CheckError(f"SRAM Liberty {path} gives A_CLK no capacitance or no read or write energy")
    return states, float(capacitance.group(1))


def read_wire_caps(path, wanted):
    """Wire capacitance (pF) of the wanted nets, by plain name."""
    names, caps, started = {}, {}, False
    for line in open(need_file(path, "parasitics")):
        if line.startswith("*D_NET"):
            started = True
            _, name, cap = line.split()
            name = plain(names.get(name, name)).replace("|", "/")
            if name in wanted:
                caps[name] = float(cap)
        elif not started and re.match(r"\*\d+ \S+$", line):
            key, name = line.split()
            names[key] = name
    if wanted - caps.keys():
        raise CheckError(f"parasitics {path} lack {len(wanted - caps.keys())} clock nets")
    return caps


# Clock network: the fan-out of each clock port up to register and macro clock pins
def trace_clocks(design, cells, clocks):
    nets, members, sinks, data_pins = {}, {}, {}, []
    for clock in clocks:
        if clock not in design.ports:
            raise CheckError(f"the database has no clock port {clock}")
        queue = [(design.ports[clock], None)]
        while queue:
            net, gate = queue.pop()
            if net in nets:
                if nets[net][0] != clock:
                    raise CheckError(f"clock net {plain(net)} is reached from {nets[net][0]} and {clock}")
                continue
            nets[net] = (clock, gate)
            for inst, pin in design.loads[net]:
                master, kind = design.insts[inst]
                # Antenna diodes on clock nets are physical cells, not part of the tree
                if kind.startswith(PHYSICAL):
                    continue
                cell = cells.get(master)
                if kind != "BLOCK" and cell is None:
                    raise CheckError(f"{plain(inst)} ({master}) on clock net {plain(net)} has no Liberty cell")
                if kind == "BLOCK" or cell["sequential"] and not cell["gate"] and pin in cell["clock_pins"]:
                    sinks[inst] = (clock, gate)
                elif cell["sequential"] or cell["gate"] and pin not in cell["clock_pins"]:
                    data_pins.append(f"{plain(inst)}/{pin}")
                else:
                    members[inst] = (clock, gate)
                    queue += [(output, inst if cell["gate"] else gate) for output in design.outputs[inst]]
    return nets, members, sinks, data_pins


def classify(design, cells, clocks, members):
    port_nets = {design.ports[clock] for clock in clocks}
    group, part = {}, {}
    for inst, (master, kind) in design.insts.items():
        cell, leaf = cells.get(master), parts(inst)[-1]
        if kind == "BLOCK":
            group[inst] = "macros"
        elif kind.startswith(PHYSICAL):
            group[inst] = "physical"
        elif cell is None:
            continue
        elif inst in members:
            group[inst] = "clock network"
            loads = {design.insts[load][1] for net in design.outputs[inst] for load, _ in design.loads[net]}
            part[inst] = ("clock gates" if cell["gate"] else "CTS delay buffers" if leaf.startswith("delaybuf")
                          else "on the clock ports" if set(design.pins[inst].values()) & port_nets
                          else "SRAM clock taps" if "BLOCK" in loads
                          else "tree buffers and inverters" if re.match(r"sg13g2_(buf|inv)_\d+$", master)
                          else "other cells on clock nets")
        elif cell["sequential"]:
            group[inst] = "sequential"
        else:
            group[inst] = ("ties" if not cell["inputs"] else "hold buffers" if leaf.startswith("hold")
                           else "repair buffers" if REPAIR.match(leaf) else "logic")
    return group, part


# Sections
def sums(context, insts):
    return [len(insts), *[sum(context.power[inst][column] for inst in insts) for column in range(4)]]


def section_groups(context, lines):
    members = collections.defaultdict(list)
    for inst, name in context.group.items():
        members[name].append(inst)
        if inst in context.part:
            members[context.part[inst]].append(inst)
    members["combinational"] = members["hold buffers"] + members["repair buffers"] + members["logic"]
    grouped = sum(sums(context, members[name])[4] for name in GROUPS)
    if abs(grouped - context.total) > 1e-9:
        raise CheckError(f"the groups add up to {grouped * 1e3:.6f} mW and the table to {context.total * 1e3:.6f} mW")
    rows = []
    for label in ["macros", "sequential", "clock network", *[f"  {name}" for name in CLOCK_PARTS], "combinational",
                  "  hold buffers", "  repair buffers", "  logic", "ties", "physical"]:
        count, internal, switching, leakage, total = sums(context, members[label.strip()])
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(total), f"{total / context.total:.1%}"])
        context.quotes[label.strip()] = (f"a. {label.strip()}: {count} cells, {mw(internal)} mW internal, "
                                         f"{mw(switching)} mW switching, {mw(total)} mW in all ({rows[-1][-1]})")
    columns = [mw(sum(row[column] for row in context.table.values())) for column in (1, 2, 3, 4)]
    rows.append(["total", len(context.group), *columns, "100.0%"])
    lines += ["a. Power by group (mW)", ""]
    lines += text_table(["group", "cells", "internal", "switching", "leakage", "total", "share"], rows)
    lines += ["", f"The groups add up to the table's total within {abs(grouped - context.total) * 1e9:.3f} nW.", ""]


def section_units(context, lines):
    units = collections.defaultdict(collections.Counter)
    for inst, name in context.group.items():
        units[unit_of(inst)][name] += context.power[inst][3]
    rows = [[unit, *[mw(units[unit][name]) for name in GROUPS], mw(sum(units[unit].values()))]
            for unit in sorted(units, key=lambda unit: -sum(units[unit].values()))]
    lines += ["b. Power by unit (mW); cells outside every u_* instance count as top level", ""]
    lines += text_table(["unit", "macros", "seq", "clock", "hold", "repair", "logic", "ties", "phys", "total"], rows)
    lines += [""]


def section_registers(context, lines):
    flops = [inst for inst, name in context.group.items() if name == "sequential"]
    units, behind = collections.defaultdict(collections.Counter), collections.defaultdict(list)
    for inst in flops:
        gate = context.sinks[inst][1] if inst in context.sinks else None
        units[unit_of(inst)]["gated" if gate else "free" if inst in context.sinks else "none"] += 1
        behind[gate].append(inst)
    rows = [[unit, sum(count.values()), count["gated"], count["free"], count["none"]]
            for unit, count in sorted(units.items(), key=lambda item: -sum(item[1].values()))]
    rows.append(["total", *[sum(row[column] for row in rows) for column in (1, 2, 3, 4)]])
    total = rows[-1]
    context.quotes["registers"] = f"c. {total[1]} registers, {total[2]} behind a gate, {total[3]} on the free clock"
    lines += ["c. Registers by unit, behind a clock gate (sg13g2_slgcp_1) or on the free clock", ""]
    lines += text_table(["unit", "registers", "gated", "free clock", "no clock"], rows) + [""]

    rows = []
    for gate in (inst for inst in context.members if context.part[inst] == "clock gates"):
        clock = context.members[gate][0]
        registers = sum(context.power[inst][3] for inst in behind[gate])
        rows.append([plain(gate), unit_of(gate), clock, len(behind[gate]), uw(registers), uw(context.power[gate][3]),
                     f"{pin_activity(context.activity, gate, 'GATE')[1]:.4f}",
                     f"{pin_activity(context.activity, gate, 'GCLK')[0] / context.activity[clock][0]:.4f}", registers])
    rows.sort(key=lambda row: -row.pop())
    lines += [f"Clock gates ({len(rows)}) by the power of their registers (uW), with the duty of GATE and the toggle "
              "rate of GCLK over the clock's in the workload", ""]
    lines += text_table(["gate", "unit", "clock", "registers", "their uW", "gate uW", "GATE duty", "GCLK/clock"],
                        rows) + [""]


def section_srams(context, lines):
    period, activity = context.options.block_cycles, context.activity
    if "record_valid" not in activity:
        raise CheckError("the activity has no port record_valid to count blocks by")
    blocks = activity["record_valid"][1] * period
    need, workload_blocks = workload_need(context.options.workload)
    enable = sorted({line.strip() for name in ("window_sram.sv", "record_sram.sv")
                     for line in open(ROOT / "rtl" / name) if re.match(r"\s*assign memory_enable\s*=", line)})
    rows, energy_rows = [], []
    for inst, (master, kind) in sorted(context.design.insts.items()):
        if kind != "BLOCK":
            continue
        (_, men), (_, ren), (_, wen) = (pin_activity(activity, inst, pin) for pin in ("A_MEN", "A_REN", "A_WEN"))
        role = parts(inst)[-2]
        wanted = BANK_NEED if role == "u_sram" else {way: need.get((role, way), 0.0) for way in ("read", "write")}
        power = context.power[inst]
        idle = round((men - ren - wen) * period, 3) + 0.0
        rows.append([plain(inst), f"{ren * period:.2f}", f"{wen * period:.2f}", f"{idle:.3f}",
                     f"{ren * period / blocks:.3f}", f"{wen * period / blocks:.3f}", f"{wanted['read']:.3f}",
                     f"{wanted['write']:.3f}", mw(power[0]), mw(power[1]), mw(power[3])])
        # The table's tool takes the chance of each state of A_CLK's power as a product of independent duties
        states, _ = read_sram_liberty(context.options.sram_liberty.format(master=master))
        cycles = pin_activity(activity, inst, "A_CLK")[0] / 2 * 1e-12
        chance = lambda state: ((men if state[0] else 1 - men) * (wen if state[1] else 1 - wen)
                                * (ren if state[2] else 1 - ren))
        independent = sum(chance(state) * value for state, value in states.items()) * cycles
        accesses = (ren * states[True, False, True] + wen * states[True, True, False]) * cycles
        energy_rows.append([plain(inst), f"{states[True, False, True]:.2f}", f"{states[True, True, False]:.2f}",
                            mw(power[0]), mw(independent), mw(accesses), mw(accesses - independent)])
    either = enable and all(re.fullmatch(r"assign memory_enable = read_enable \| write_enable;", line)
                            for line in enable)
    lines += [f"d. SRAM accesses per {period}-cycle block in the workload", "",
              f"Reads are {period} x the duty of A_REN, writes {period} x the duty of A_WEN, and idle cycles "
              f"{period} x the duty of A_MEN less both. window_sram and record_sram drive A_MEN by", ""]
    lines += [f"  {line}" for line in enable] or ["  (no assignment of memory_enable found)"]
    lines += ["", "so an idle cycle cannot occur, and the idle column shows rounding only (a negative figure would be "
              "a read and a write in one cycle)." if either else "so idle cycles can occur; the column assumes that "
              "reads and writes never share a cycle.",
              f"Per block divides by the blocks decided in {period} cycles of the run, {blocks:.4f} ({period} x the "
              "duty of record_valid, with record_ready high).",
              f"Need: each window bank {BANK_NEED['read']} reads and {BANK_NEED['write']} writes a block (plan, "
              "Pipeline and schedule). The above-row store takes one write a block and one S2 read outside the "
              "first row of a pass, and the temporal ring reads T1 from store r mod 3 and T2 from store "
              "min(r + 1, height - 1) mod 3 and writes row r into store r mod 3 in a pass that reads the temporal "
              "stream (plan, Candidate timing and Disparity store; disparity_store). Averaged over the frames of "
              f"{context.options.workload}, {workload_blocks} blocks.", ""]
    lines += text_table(["macro", "reads", "writes", "idle", "reads/block", "writes/block", "need reads",
                         "need writes", "internal", "switching", "total mW"], rows) + [""]
    missing = sum(float(row[-1]) for row in energy_rows)
    lines += ["A_CLK energy per read and write from the SRAM Liberty, and the table's internal power against two "
              "estimates of A_CLK's: with independent duties of A_MEN, A_WEN and A_REN, as the table's tool takes "
              "them, and from the accesses, which never overlap.", ""]
    lines += text_table(["macro", "read pJ", "write pJ", "table mW", "independent mW", "accesses mW", "missing mW"],
                        energy_rows)
    lines += ["", f"The table leaves out about {missing:.3f} mW of SRAM clock power (estimate).", ""]
    context.quotes["srams"] = f"d. the table leaves out about {missing:.3f} mW of SRAM clock power (estimate)"


def section_clock_tree(context, lines):
    design, kinds = context.design, collections.defaultdict(list)
    for inst, (clock, gate) in context.members.items():
        kinds[clock, "gated" if gate else "free", design.insts[inst][0]].append(inst)
    rows = []
    for key, insts in sorted(kinds.items(), key=lambda item: (*item[0][:2], -sums(context, item[1])[4])):
        count, internal, switching, _, total = sums(context, insts)
        rows.append([*key, count, mw(internal), mw(switching), mw(total)])
    lines += ["e. Clock tree", "", "Clock cells by clock, behind a gate or not, and cell (mW)", ""]
    lines += text_table(["clock", "behind", "cell", "count", "internal", "switching", "total"], rows) + [""]

    nets = collections.defaultdict(list)
    for net in context.clock_nets:
        nets["leaf" if any(inst in context.sinks for inst, _ in design.loads[net]) else "trunk"].append(net)
    nets["all"] = nets["trunk"] + nets["leaf"]
    rule, rows = context.options.rule, []
    for kind in ("trunk", "leaf", "all"):
        length = sum(design.lengths[net] for net in nets[kind])
        ruled = [net for net in nets[kind] if design.rules[net] == rule]
        on_rule = sum(design.lengths[net] for net in ruled)
        rows.append([kind, len(nets[kind]), f"{length / 1000:.2f}", len(ruled), f"{on_rule / 1000:.2f}",
                     f"{on_rule / length:.1%}" if length else "-"])
    lines += ["Routed clock wire: trunk nets drive clock cells only, leaf nets register or macro clock pins", ""]
    lines += text_table(["nets", "count", "mm", f"on {rule}", "mm", "share"], rows) + [""]

    rows = []
    for net in sorted(nets["leaf"], key=lambda net: -design.lengths[net])[:context.options.longest]:
        driver, gate = design.drivers[net], context.clock_nets[net][1]
        unit = unit_of(gate) if unit_of(driver) == "top level" and gate else unit_of(driver)
        rows.append([plain(net), f"{design.lengths[net]:.0f}", design.insts[driver][0], unit,
                     plain(gate) if gate else "free clock", len(design.loads[net])])
    lines += ["Longest leaf nets; a driver at the top level takes the unit of the clock gate above it", ""]
    lines += text_table(["net", "um", "driver", "unit", "gate", "loads"], rows) + [""]


def pin_capacitance(context, inst, pin):
    master, kind = context.design.insts[inst]
    if kind == "BLOCK":
        return read_sram_liberty(context.options.sram_liberty.format(master=master))[1]
    return context.cells[master]["capacitance"].get(pin, 0.0)


def resized(context, insts):
    """Liberty estimate (W) of buffers as they are and at the smallest size whose max_capacitance covers the
    load, or that also keeps the output transition within the limit."""
    cells, options, design = context.cells, context.options, context.design
    buffers = sorted((name for name in cells if BUFFER.match(name)), key=lambda name: int(BUFFER.match(name)[1]))
    wire = read_wire_caps(options.spef or Path(options.database).with_name("6_final.spef"),
                          {plain(design.outputs[inst][0]) for inst in insts})
    result = {rule: [0.0, 0.0, collections.Counter()] for rule in ("capacitance", "transition")}
    result["internal"] = 0.0
    for inst in insts:
        net, present = design.outputs[inst][0], design.insts[inst][0]
        load = wire[plain(net)] + sum(pin_capacitance(context, sink, pin) for sink, pin in design.loads[net])
        rate = pin_activity(context.activity, inst, "X")[0] * 1e-12
        estimate = lambda name: (energy(cells[name], options.clock_slew, load)
                                 + 0.5 * cells[name]["capacitance"]["A"] * context.voltage ** 2) * rate
        fits = {"capacitance": lambda name: cells[name]["max_capacitance"] >= load,
                "transition": lambda name: cells[name]["max_capacitance"] >= load
                and transition(cells[name], options.clock_slew, load) <= options.clock_transition}
        result["internal"] += energy(cells[present], options.clock_slew, load) * rate
        for rule, fit in fits.items():
            smallest = next(name for name in buffers if fit(name) or name == present)
            result[rule][0] += estimate(present)
            result[rule][1] += estimate(smallest)
            result[rule][2][present[7:], smallest[7:]] += 1
    return result


def section_savings(context, lines):
    sizes = lambda moves: ", ".join(f"{count} {old} to {new}" for (old, new), count in sorted(moves.items())
                                    if old != new) or "none"
    options, power = context.options, context.power
    lines += ["f. Candidate savings (estimates)", ""]

    tree = [inst for inst in context.members
            if context.part[inst] in ("on the clock ports", "SRAM clock taps", "tree buffers and inverters")
            and BUFFER.match(context.design.insts[inst][0]) and context.design.outputs[inst]]
    estimates = resized(context, tree)
    now, smallest, held = estimates["capacitance"][0], estimates["capacitance"][1], estimates["transition"][1]
    lines += [f"1. Clock buffers of the tree, the ports and the SRAM taps, {len(tree)}, at a smaller size. The table "
              f"gives them {mw(sum(power[inst][0] for inst in tree))} mW internal. The Liberty estimate is "
              f"{mw(now)} mW: {mw(estimates['internal'])} mW internal (energy at {options.clock_slew} ns input "
              "transition and the load from the parasitics and pin capacitances) and the rest the switching of the "
              "input pins, at each buffer's toggle rate.",
              f"   At the smallest sg13g2_buf_* whose max_capacitance covers the load: {mw(smallest)} mW, saving about "
              f"{mw(now - smallest)} mW ({sizes(estimates['capacitance'][2])}); the clock slew would not hold.",
              f"   At the smallest whose output transition also stays within {options.clock_transition} ns: "
              f"{mw(held)} mW, saving about {mw(now - held)} mW ({sizes(estimates['transition'][2])}).",
              f"   Rests on {context.quotes['tree buffers and inverters']}", ""]

    delays = [inst for inst in context.members
              if context.part[inst] == "CTS delay buffers" and context.design.outputs[inst]]
    now, held, moves = resized(context, delays)["transition"] if delays else (0.0, 0.0, {})
    lines += [f"2. CTS delay buffers: {len(delays)} draw {mw(sum(power[inst][3] for inst in delays))} mW, which a tree "
              f"balanced without them saves at most. At the smallest size within the transition they would save "
              f"about {mw(now - held)} mW, with more delay each ({sizes(moves)}).",
              f"   Rests on {context.quotes['CTS delay buffers']}", ""]

    quiet = []
    for inst, (clock, gate) in context.sinks.items():
        if context.group[inst] == "sequential" and not gate:
            data = pin_activity(context.activity, inst, "Q")[0] / (context.activity[clock][0] / 2)
            if data < options.quiet:
                quiet.append((inst, data))
    units = collections.Counter(unit_of(inst) for inst, _ in quiet)
    lines += [f"3. Registers on the free clock whose Q changes in fewer than {options.quiet:.0%} of cycles: "
              f"{len(quiet)} with {mw(sum(power[inst][0] for inst, _ in quiet))} mW internal, most of it from the "
              f"clock. Behind gates open as often as their data changes they would save about "
              f"{mw(sum(power[inst][0] * (1 - data) for inst, data in quiet))} mW, less the gates and their enables "
              f"({', '.join(f'{unit} {count}' for unit, count in units.most_common())}).",
              f"   Rests on {context.quotes['registers']}", ""]

    for number, name in ((4, "repair buffers"), (5, "hold buffers")):
        count, *_, total = sums(context, [inst for inst, group in context.group.items() if group == name])
        lines += [f"{number}. {name.capitalize()}: {count} draw {mw(total)} mW, the most that fewer could save.",
                  f"   Rests on {context.quotes[name]}", ""]
    lines += ["Not a saving: the table's SRAM power rests on independent duties of A_MEN, A_WEN and A_REN, so it "
              "moves with any change of their duties and not with the accesses alone.",
              f"   Rests on {context.quotes['srams']}", ""]


def text_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    line = lambda row: "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                                 for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    return [line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows]


def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def uw(watts):
    return f"{round(watts * 1e6, 1) + 0.0:.1f}"


def analyse(options, report):
    table, activity = read_table(options.table), read_activity(options.activity)
    cells, voltage = read_liberty(options.liberty)
    design = read_database(options.database)
    total = sum(row[4] for row in table.values())
    lines = [f"database {options.database}", f"table {options.table}: {len(table)} instances, {total * 1e3:.3f} mW",
             f"activity {options.activity}: {len(activity)} pins and ports", ""]

    names = {plain(inst): inst for inst in design.insts}
    missing, unknown = sorted(names.keys() - table.keys()), sorted(table.keys() - names.keys())
    if missing or unknown:
        raise CheckError(f"{len(missing)} instances of the database have no row in the power table {missing[:3]}, "
                         f"and {len(unknown)} rows name no instance of it {unknown[:3]}")
    changed = [name for name, inst in names.items() if table[name][0] != design.insts[inst][0]]
    if changed:
        raise CheckError(f"{len(changed)} instances have another cell in the power table, e.g. {changed[0]}")
    clock_nets, members, sinks, data_pins = trace_clocks(design, cells, options.clocks)
    group, part = classify(design, cells, options.clocks, members)
    left = [plain(inst) for inst in design.insts if inst not in group]
    if left:
        raise CheckError(f"{len(left)} instances fit no group, e.g. {left[:3]}")
    context = SimpleNamespace(options=options, table=table, activity=activity, cells=cells, voltage=voltage,
                              design=design, power={inst: table[name][1:] for name, inst in names.items()},
                              total=total, clock_nets=clock_nets, members=members, sinks=sinks, group=group,
                              part=part, quotes={})
    section_groups(context, lines)
    lines += [f"Clock nets reach {len(data_pins)} data pins: {', '.join(data_pins[:5])}", ""] if data_pins else []
    for section in (section_units, section_registers, section_srams, section_clock_tree, section_savings):
        section(context, lines)
    for line in lines:
        report.say(line)


def main():
    flow, pdk = os.environ.get("FLOW_HOME", "/opt/orfs/flow"), os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="signoff's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="signoff's activity/activity.tcl")
    parser.add_argument("--database", required=True, help="final database (.odb) that the table was made from")
    parser.add_argument("--spef", help="its parasitics, by default 6_final.spef beside it")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", default=f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--sram-liberty", default=f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
                        "{master}_typ_1p20V_25C.lib")
    parser.add_argument("--workload", default=ROOT / "tests/cases/workload", help="the workload's case folder")
    parser.add_argument("--clocks", nargs="+", default=["pix_clk", "apb_pclk"])
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the clock trunks")
    parser.add_argument("--block-cycles", type=int, default=18)
    parser.add_argument("--clock-slew", type=float, default=0.1, help="input transition of the estimates (ns)")
    parser.add_argument("--clock-transition", type=float, default=0.15, help="output transition to keep (ns)")
    parser.add_argument("--quiet", type=float, default=0.05, help="share of cycles with a data change")
    parser.add_argument("--longest", type=int, default=10)
    options = parser.parse_args()
    report = Report(options.report, "Power by group, unit, clock gate, SRAM and clock tree from signoff's power table")
    return main_wrapper(lambda report: analyse(options, report), report)


if __name__ == "__main__":
    sys.exit(extract(*sys.argv[2:4]) if sys.argv[1:2] == ["--extract"] else main())
