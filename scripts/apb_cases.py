#!/usr/bin/env python3
# Build and run the APB reset cases, then print the tables
import collections
import concurrent.futures
import csv
import os
import pathlib
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
HERE = PROJECT / "scripts/sim"
BUILD = PROJECT / "build/scripts/apb_cases"
JOBS = 4

# Release 1.1's unit, which make apb-cases writes by taking the change back, and the unit in rtl/
RTL = {
    "released": PROJECT / "build/scripts/apb_cases/apb_registers_release_1_1.sv",
    "fixed": PROJECT / "rtl/apb_registers.sv",
}
SYNC = {
    "exact": PROJECT / "rtl/sync_cell.sv",
    "late": HERE / "sync_cell_late.sv",
}
COMMON = [
    PROJECT / "rtl/reset_sync.sv",
    PROJECT / "rtl/clock_gate.sv",
    PROJECT / "scripts/sim/sg13g2_slgcp_1.v",
]

# Pixel edges come phase_ps after APB edges
CLOCKS = {
    "specified": (20000, 6734, [0, 1700, 3400, 5100]),
    "equal": (20000, 20000, [0, 1000, 5000, 10000, 15000, 19000]),
    "slowest": (20000, 26600, [0, 5000, 13000, 21000]),
}
LATE_PERCENT = 50
LATE_SEEDS = [1, 2, 3, 4]


def build(rtl, sync):
    target = BUILD / f"{rtl}_{sync}.vvp"
    sources = [HERE / "apb_reset_cases_tb.sv", RTL[rtl], SYNC[sync]] + COMMON
    subprocess.run(["iverilog", "-g2012", "-o", str(target), "-s", "apb_reset_cases_tb"] + [str(s) for s in sources],
                   check=True, stderr=subprocess.DEVNULL)
    return target


def simulate(job):
    rtl, sync, clock, phase, seed, reset_edges = job
    apb_ps, pix_ps, _ = CLOCKS[clock]
    arguments = ["vvp", "-n", str(BUILD / f"{rtl}_{sync}.vvp"), f"+apb_ps={apb_ps}", f"+pix_ps={pix_ps}",
                 f"+phase_ps={phase}", f"+late_seed={seed}", f"+late_percent={LATE_PERCENT if sync == 'late' else 0}",
                 f"+reset_edges={reset_edges}"]
    output = subprocess.run(arguments, check=True, capture_output=True, text=True).stdout
    if "DONE" not in output or "SETUP_FAIL" in output:
        raise RuntimeError(f"run {job} did not finish cleanly")
    cases = []
    for line in output.splitlines():
        if line.startswith("CASE "):
            fields = dict(item.split("=", 1) for item in line.split()[1:])
            fields.update(rtl=rtl, sync=f"{sync}" if reset_edges == 4 else f"{sync}, reset {reset_edges} edges",
                          clock=clock, phase=phase, seed=seed)
            cases.append(fields)
    return cases


def span(values):
    values = sorted(set(int(v) for v in values if int(v) != -99))
    if not values:
        return "-"
    if len(values) == 1:
        return str(values[0])
    return f"{values[0]}..{values[-1]}" if len(values) > 3 else ",".join(str(v) for v in values)


def edges(values):
    values = sorted(set(values))
    return ",".join(str(v) for v in values) if values else "none"


def apply_tables(cases):
    print("\nAPB reset cut, then APPLY completing at edge k (over all cut points and phases)")
    groups = collections.defaultdict(list)
    for case in cases:
        if case["kind"] == "apply":
            groups[(case["clock"], case["sync"], case["rtl"])].append(case)
    for key in sorted(groups):
        rows = collections.defaultdict(list)
        for case in groups[key]:
            rows[int(case["done"])].append(case)
        print(f"\n  clocks {key[0]}, sync {key[1]}, {key[2]} RTL ({len(groups[key])} cases)")
        print("    k   cases  refused  a:lost  b:stale  c:twice  ack sync rise  take    busy clear (read)")
        for k in sorted(rows):
            group = rows[k]
            accepted = [c for c in group if c["refused"] == "0"]
            print(f"    {k:<3} {len(group):>5}  {sum(c['refused'] == '1' for c in group):>7}"
                  f"  {sum(c['lost'] == '1' for c in group):>6}  {sum(c['stale'] == '1' for c in group):>7}"
                  f"  {sum(c['double'] == '1' or c['doubleland'] == '1' for c in group):>7}"
                  f"  {span(c['acksyncrise'] for c in accepted):>13}  {span(c['take'] for c in accepted):>6}"
                  f"  {span(c['busyread'] for c in accepted):>8}")


def fetch_tables(cases):
    print("\nPixel reset whose fetch request reaches the APB side at edge j, APPLY at edge k in the wait")
    groups = collections.defaultdict(list)
    for case in cases:
        if case["kind"] == "fetch":
            groups[(case["clock"], case["sync"], case["rtl"])].append(case)
    for key in sorted(groups):
        rows = collections.defaultdict(list)
        for case in groups[key]:
            rows[(int(case["done"]), int(case["j"]))].append(case)
        print(f"\n  clocks {key[0]}, sync {key[1]}, {key[2]} RTL ({len(groups[key])} cases)")
        print("    k   j   cases  a:lost  b:stale  c:twice  apply take  busy clear  fetch start  fetch take  busy clear")
        for k, j in sorted(rows):
            group = rows[(k, j)]
            print(f"    {k:<3} {j:<3} {len(group):>5}  {sum(c['lost'] == '1' for c in group):>6}"
                  f"  {sum(c['stale'] == '1' for c in group):>7}"
                  f"  {sum(c['redundant'] == '1' or c['doubleland'] == '1' for c in group):>7}"
                  f"  {span(c['take'] for c in group):>10}  {span(c['busyread'] for c in group):>10}"
                  f"  {span(c['fetchstart'] for c in group):>11}  {span(c['fetchtake'] for c in group):>10}"
                  f"  {span(c['fetchbusyread'] for c in group):>10}")


def hazard_list(cases):
    print("\nCases with a hazard (first 40 of each group)")
    groups = collections.defaultdict(list)
    for case in cases:
        hazard = (case["lost"] == "1" or case["stale"] == "1" or case.get("double") == "1"
                  or case["doubleland"] == "1" or case.get("redundant") == "1")
        if hazard:
            groups[(case["kind"], case["clock"], case["sync"], case["rtl"])].append(case)
    if not groups:
        print("  none")
    for key in sorted(groups):
        print(f"\n  {key[0]} cases, clocks {key[1]}, sync {key[2]}, {key[3]} RTL: {len(groups[key])}")
        for case in groups[key][:40]:
            keys = ["phase", "seed", "cut", "state", "ackfallpix", "ackfallapb", "k", "j", "done", "refused", "take",
                    "staleedge", "busyread", "fetchstart", "fetchtake", "episodes", "lost", "dropped", "stale", "double",
                    "doubleland", "redundant", "finaltag"]
            print("    " + " ".join(f"{k}={case[k]}" for k in keys if k in case))


def claims(cases):
    print("\nFigures for the specification's claims")
    apply_cases = [c for c in cases if c["kind"] == "apply"]
    kinds = sorted(set(c["sync"] for c in cases))
    for clock in CLOCKS:
        for sync in kinds:
            for rtl in RTL:
                group = [c for c in apply_cases if (c["clock"], c["sync"], c["rtl"]) == (clock, sync, rtl)]
                if not group:
                    continue
                accepted = [c for c in group if c["refused"] == "0"]
                at4 = [c for c in accepted if c["done"] == "4"]
                print(f"\n  clocks {clock}, sync {sync}, {rtl} RTL")
                print(f"    earliest APPLY completion edge: {min(int(c['done']) for c in group)}")
                print(f"    APPLY at edge 4: copied at pixel edge {span(c['land'] for c in at4)} after it,"
                      f" ack synchronized at edge {span(c['acksyncrise'] for c in at4)},"
                      f" taken at edge {span(c['take'] for c in at4)}, busy reads clear from a read loaded at edge"
                      f" {span(c['busyread'] for c in at4)}")
                print(f"    after the take, pixel acknowledge drops at pixel edge {span(c['ackdrop'] for c in accepted)};"
                      f" busy first reads clear at APB edge {span(c['readafterdrop'] for c in accepted)} after that drop")
                print(f"    pixel acknowledge high at an APPLY completion: {sum(c['ackpix'] == '1' for c in group)} cases;"
                      f" synchronized acknowledge high there: {sum(c['acksync'] == '1' for c in group)} cases;"
                      f" APPLY refused: {sum(c['refused'] == '1' for c in group)} cases")
                falls = [c for c in group if c["ackfallpix"] != "-99"]
                if falls:
                    worst = max(falls, key=lambda c: float(c["ackfallapb"]))
                    apb_ps, pix_ps, _ = CLOCKS[clock]
                    print(f"    pixel acknowledge last falls after the reset fell: at most pixel edge"
                          f" {max(int(c['ackfallpix']) for c in falls)},"
                          f" {float(worst['ackfallapb']):.2f} APB periods"
                          f" ({float(worst['ackfallapb']) * apb_ps / pix_ps:.2f} pixel periods) after it"
                          f" (ack rose after the fall in {sum(c['ackrose'] == '1' for c in falls)} cases)")
    fetch_cases = [c for c in cases if c["kind"] == "fetch"]
    for clock in CLOCKS:
        for sync in kinds:
            for rtl in RTL:
                group = [c for c in fetch_cases if (c["clock"], c["sync"], c["rtl"]) == (clock, sync, rtl)]
                starts = [int(c["fetchstart"]) for c in group if c["fetchstart"] != "-99"]
                if group:
                    print(f"  fetch, clocks {clock}, sync {sync}, {rtl} RTL: earliest fetch start edge"
                          f" {min(starts) if starts else '-'}, fetch rise check"
                          f" {sum(c['fetchrise'] != c['j'] for c in group)} cases off the target edge")


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    for rtl in RTL:
        for sync in SYNC:
            build(rtl, sync)
    jobs = []
    for rtl in RTL:
        for clock, (_, _, phases) in CLOCKS.items():
            for phase in phases:
                jobs.append((rtl, "exact", clock, phase, 0, 4))
                for seed in LATE_SEEDS:
                    jobs.append((rtl, "late", clock, phase, seed, 4))

    # Outside the specified limits: a reset of one edge, and a pixel clock three times slower than the APB clock
    if "--short-reset" in sys.argv:
        for rtl in RTL:
            for phase in CLOCKS["equal"][2]:
                jobs.append((rtl, "exact", "equal", phase, 0, 1))
    if "--outside" in sys.argv:
        CLOCKS["outside"] = (20000, 60000, [0, 7000, 13000, 30000, 47000])
        for rtl in RTL:
            for phase in CLOCKS["outside"][2]:
                jobs.append((rtl, "exact", "outside", phase, 0, 4))
    cases = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=JOBS) as pool:
        for result in pool.map(simulate, jobs):
            cases.extend(result)
    # Every case, for lookups that the tables leave out
    names = sorted(set().union(*(case.keys() for case in cases)))
    with open(BUILD / "cases.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=names, restval="")
        writer.writeheader()
        writer.writerows(cases)

    apply_tables(cases)
    fetch_tables(cases)
    hazard_list(cases)
    claims(cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
