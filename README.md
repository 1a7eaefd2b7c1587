# Disparity estimator

`disparity_estimator` is the 3D recursive-search disparity estimator of a
stereo-to-multiview TV processor, built as one hard macro on IHP SG13G2. For
each 1080p60 stereo pair it estimates a left-referenced and a
right-referenced disparity field, each in a downward and an upward meandering
pass, one 8x8 block decision every 18 cycles of a 148.5 MHz pixel clock. It
holds eight SRAMs (four 64x64 window banks, four 256x16 record stores) and
about 30,000 placed cells.

![placement](runs/layout.png)

**Status: signed off.** `signoff run signoff/disparity_estimator.toml`
ended in SIGNOFF PASS on run 08 (29 checks passed; not applicable: frozen,
rebuilt, levels and faults, which this configuration does not use, and
record, since that run wrote its figures to `runs/signoff.csv` with
`--record`; a later run compares against them). The final layout is run 08 (runs/08_final.rst):
the flow of commit 2f28317 to `6_final`, then the scripted ECO on the routed
database (`make eco`), then `signoff run signoff/disparity_estimator.toml`
in full, both modes (`func`, `shift`) at the slow, typical and fast corners
(`build/signoff_full`, figures recorded in `runs/signoff.csv`).

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| cycles per block (workload) | 18 | 18.000 | `signoff` bench, `+test=workload`, run 08 | c7516a8 |
| row cycles x 540 (frame) | 2,475,000 | 4,320 x 540 = 2,332,800 | same | c7516a8 |
| spatial loop, decision to cost | 10 cycles | 7 (row turns 7), final netlist | `make final-scripts`, run 08 | c7516a8 |
| OFFSETS | 1 to 3 | 3 built; 1 and 2 pass the bench | `make offsets` | b62e358 |
| placed cells | about 30,000 | 29,543 at first placement; 32,869 placed at run 08 (taps, tree, repair) | runs/01, runs/08 | 60706b5, c7516a8 |
| utilization as specified | 46% | 45.83% (52.09% with every cell but fill) | `make final-scripts`, run 08 | c7516a8 |
| outline | 3:1 | die 2347.38 x 782.46 um, core 2327.04 x 759.78 um | RTL freeze | 23bd8aa |
| setup, func, slow, placed | WNS >= -0.34 ns | +0.003 ns after place repair | run 08 flow | c7516a8 |
| setup, every mode and corner | >= 0 | +0.1555 ns (func slow); TNS 0 | `signoff`, run 08 | c7516a8 |
| hold, every mode and corner | >= 0 | +0.0245 ns (fast), +0.0626 (typ), +0.1083 (slow); TNS 0 | `signoff`, run 08 | c7516a8 |
| slew, capacitance, fanout | Liberty, SDC | 0 over (electrical 19 of 19) | `signoff`, run 08 | c7516a8 |
| global-route overflow | 0 | 0 | run 08 flow | c7516a8 |
| static IR drop | 3% per rail | 0.12% VDD, 0.12% VSS at 64.4 mW | `signoff` ir, run 08 | c7516a8 |
| LVS | clean | pass (11 of 11) | `signoff` lvs, run 08 | c7516a8 |
| DRC (main and extra rules) | clean | 0 markers (front, back, wells, extra 0 to 5; 8,958 s); density not checked by `signoff` | `signoff` drc, run 08 | c7516a8 |
| pix_clk register skew (own check) | 0.35 ns | 0.338 ns at slow, 0.210 at fast | `make final-scripts`, run 08 | c7516a8 |
| SRAM clock ahead of its registers | about 0.5 ns (0.3 to 0.7) | 0.452 to 0.572 ns at slow | `make final-scripts`, run 08 | c7516a8 |
| scan chains | 8, none mixing clocks | 8 chains, 4,770 flip-flops, shift simulated | `make final-scripts`, run 08 | c7516a8 |
| four-state reset | no unknown control output | 0 unknown samples, final netlist | `make final-scripts`, run 08 | c7516a8 |

Run 08's layout was built from the files of commit c7516a8; later commits
change no input of a flow stage (the stage stamps hash them), so `make`
at a later commit reads that layout as up to date.

The SDC sets no clock-path slew limit, so there is no script of clock slew
at the tree's pins; `signoff`'s clocks check holds the registers' clock pins
to 150 ps at the typical corner and passes.

## RTL freeze

The RTL is frozen at commit 23bd8aa, with a die of 2347.38 x 782.46 um and a
core of 2327.04 x 759.78 um (46% utilization as the plan counts it). Any later
RTL change names its reason in its commit.

## Tools

The project needs the installed `signoff` command (the sign-off: only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3
with numpy, on the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Running

The test command, which CI (`.ci/run`) calls:

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through global placement (which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. Other targets: `make loop`, `make scan-sim`, `make xcheck`,
`make offsets`, `make utilization`, `make clock-skew` (the project's own
checks, each with a `-bad` twin that shows it failing), `make flow-test`
(the flow's checks on broken inputs).

`make signoff` builds the design from a clean checkout through synthesis,
placement, the clock tree, routing, the final database and GDS (`make
backend`) and the ECO (`make eco`), then runs `signoff run` in full and the
project's checks on the final layout (`make final-scripts`: loop, scan
shift, four-state reset, utilization and clock skew on the netlist written
from the ECO's database). It takes about 3 hours on 8 threads, most of it in
`signoff`'s DRC with the extra rules.

The design has one level, so there is no flat-timing script.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated vectors (see its README) |
| `flow/` | constraints by mode, ORFS settings and hooks, floorplan generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run records and the table of runs |

## Open items and known weaknesses

- Metal and active density are not checked (`signoff`'s DRC says so), and
  the macro carries no metal fill: fill and density are left to the chip.
- `make signoff` from a clean clone was started at commit d8995bc; it
  reproduced run 08's figures through the ECO (global route func +0.154 ns,
  shift +3.812 ns; ECO clean after two rounds at setup +0.155 ns, hold
  +0.025 ns at fast), and its sign-off run had not finished when this was
  written.
- The limits' planned cell count (`cells = 60000`) is twice the statement of
  work's "about 30,000 placed cells". `signoff`'s size check bounds the
  synthesized cells by 1.5 times it and passes (it counts 22,841 of the
  60,000);
  the design itself has 32,869 placed cells at run 08.
- The hub-to-bank current-block paths are the worst setup paths in every
  run: the slot select of the current buffer fans out through eight levels
  of small buffers, and a 1x gate at the hub drives the wire to the bank
  (1.09 ns slew, under the Liberty limit). Run 08 meets it by 0.155 ns at the
  slow corner; a duplicated select register per bank would give more margin,
  but would be an RTL change after freeze that no failing check calls for.
- Worst hold is +0.0245 ns at the fast corner (bank write data into its
  SRAM); the ECO's hold margin is 0.05 ns against its own extraction.
- The read data registers are not guided to their SRAM pins; in run 05 one
  was placed 350 um away. Timing closes with the early SRAM clock.
- 4,611 tie cells, one per tied pin (reset pins of data flip-flops and
  SRAM test inputs), count among the placed cells.
- Two mutants survive the signoff draw: an offset clamp constant that only
  OFFSETS 1 and 2 can show (caught by `make offsets`), and a bit of the
  pixel side's settle counter whose mutant still settles in 15 cycles after
  every reset.
- `signoff`'s equivalence check compares the layout with scan_en and
  test_mode at 0 and leaves the scan outputs out; the scan path is covered
  only by the project's scan shift simulation (`make scan-sim`), which
  flushes a pattern through each chain and does not check capture.
- An ECO round takes 7 to 22 minutes for a handful of changed cells (run 08:
  1,315 s and 428 s), most of it in detailed routing and extraction.
