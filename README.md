# Disparity estimator

`disparity_estimator` is the 3D recursive-search disparity estimator of a
stereo-to-multiview TV processor, built as one hard macro on IHP SG13G2. For
each 1080p60 stereo pair it estimates a left-referenced and a
right-referenced disparity field, each in a downward and an upward meandering
pass, one 8x8 block decision every 18 cycles of a 148.5 MHz pixel clock. It
holds eight SRAMs (four 64x64 window banks, four 256x16 record stores) and
about 30,000 placed cells.

![layout](runs/layout.png)

**Release 1.0 is commit 6150182, signed off.** A clean checkout of it,
started with an empty build folder, ran `make signoff` to the end in 3 hours
32 minutes on this machine (runs/12_release.rst, build A):

- `signoff run` ended in SIGNOFF PASS, with 31 checks passed. DRC ran the
  kit's main and extra rules with 0 markers.
- The record check compared 22 figures with `runs/signoff.csv`, and all 22
  were equal.
- Every project check passed, the views' check among them.
- `signoff run --release` on the same build passed, with nothing open.

The layout is run 11's (runs/11_clock_balance.rst): run 10's routed base,
with an ECO that buffers the `pix_clk` port at its pin and balances three
early registers.

## Targets and results

Measured on the release 1.0 build (run 12, a clean checkout of commit 6150182), unless the row says otherwise. Its layout is run 11's, with the same figures to the last digit (flow and ECO of ad3dac2; figures in `runs/signoff.csv`).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| cycles per block (workload) | 18 | 18.000 | `signoff` bench, `+test=workload`, run 12 (release) | 6150182 |
| row cycles x 540 (frame) | 2,475,000 | 4,320 x 540 = 2,332,800 | same | 6150182 |
| spatial loop, decision to cost | 10 cycles | 7 (row turns 7), netlist simulation of the final netlist | `make final-scripts`, run 12 (release) | 6150182 |
| OFFSETS | 1 to 3 | 3 built; 1 and 2 pass the bench | `make offsets` | b62e358 |
| placed cells | about 30,000 | 23,805 synthesized; 29,543 at first placement (run 01); 34,084 placed at release 1.0 with ties, taps, tree and repair | `signoff` size and placement, run 12 (release) | 6150182 |
| die area (outline goal) | 1,836,730 to 1,836,732 um2 | 1,836,731 um2 (2347.38 x 782.46 um), core 2327.04 x 759.78 um | `signoff` goals, run 12 (release) | 6150182 |
| utilization as specified | 46% | 45.87% (53.01% with every cell but fill) | `make final-scripts`, run 12 (release) | 6150182 |
| setup, every mode and corner | >= 0 | +0.2619 ns (func slow), +1.4756 (typ), +1.9571 (fast); shift +4.3687; TNS 0 | `signoff`, run 12 (release) | 6150182 |
| hold, every mode and corner | >= 0 | +0.0551 ns (shift fast), +0.0581 (func fast), +0.1138 (typ), +0.1927 (slow); TNS 0 | `signoff`, run 12 (release) | 6150182 |
| transition, every pin | 0.64 ns (SDC) | 0 over (electrical 19 of 19), worst 0.6304 ns; run 08 had 1,720 over at slow | `signoff` electrical, run 12 (release) | 6150182 |
| capacitance, fanout | Liberty | 0 over | `signoff` electrical, run 12 (release) | 6150182 |
| global-route overflow | 0 | 0 | run 12 (release) flow, base as run 10 | 6150182 |
| static IR drop | 3% per rail | 0.12% (1.40 mV) at 65.2 mW | `signoff` ir, run 12 (release) | 6150182 |
| LVS | clean | pass (11 of 11) | `signoff` lvs, run 12 (release) | 6150182 |
| DRC (main and extra rules) | clean | 0 markers, 862 rules (6,503 s); density not checked by `signoff` | `signoff` drc, run 12 (release 1.0) | 6150182 |
| pix_clk register skew (own check) | 0.35 ns | 0.269 ns at slow, 0.127 at fast | `make final-scripts`, run 12 (release) | 6150182 |
| SRAM clock ahead of its registers | about 0.5 ns (0.3 to 0.7) | 0.451 to 0.586 ns at slow | `make final-scripts`, run 12 (release) | 6150182 |
| scan chains | 8, none mixing clocks | 8 chains (416 + 7 x 622 = 4,770 flip-flops), shift simulated | `make final-scripts`, run 12 (release) | 6150182 |
| four-state reset | no unknown control output | 0 unknown samples, final netlist | `make final-scripts`, run 12 (release) | 6150182 |
| views against flat timing (own check) | 35 ps | 5.2 ps at slow, 4.4 typical, 5.0 fast (run 10: 95 ps) | `make views-check`, run 12 (release) | 6150182 |

The placed-cell estimate of the statement of work is about 30,000. The
specification's size check has a ceiling of 60,000 cells (`cells`), twice
the estimate, because synthesis settings alone move the count by about
half. Its check counts 22,841 synthesized cells (without buffers) and
passes.

Every transition is held to 0.64 ns by the SDC, clock pins included, and
`signoff`'s electrical check reads it at every pin in each mode and corner.
No separate clock-path limit is set, so the project has no clock-slew
script; `signoff`'s clocks check also holds the registers' clock pins to
150 ps at the typical corner.


## Hand-off views

`make views` builds the views for chip integration into `build/views` from
the ECO's final database, and `make signoff` builds and checks them. The LEF
abstract and the Liberty models are committed under `views/` as generated
files, at present from run 11's layout; every full sign-off run compares
them with the ones just built. From a clean checkout, `make eco views`
builds them in about an hour and a half on 8 threads.

| view | built file | committed |
|---|---|---|
| layout, SRAMs merged | `build/views/disparity_estimator.gds` | no |
| abstract | `build/views/disparity_estimator.lef` | `views/disparity_estimator.lef` |
| timing models, func, slow / typical / fast | `build/views/disparity_estimator_{slow,typ,fast}.lib` | `views/` |
| netlist for simulation and timing | `build/views/disparity_estimator.v` | no |
| netlist for LVS, with supplies | `build/views/disparity_estimator.pg.v` | no |
| parasitics of each sign-off corner | `build/views/disparity_estimator_{slow,typ,fast}.spef` | no |
| constraints of each mode and corner | `build/views/disparity_estimator_{func,shift}_{slow,typ,fast}.sdc` | no |

`make views-check` holds the views to the database and to each other (its
`-bad` twin removes an arc and moves a pin). The integration notes
(`doc/integration.rst`) tell the chip team how to place, connect, time and
test the block from these views.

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
`make offsets`, `make utilization`, `make clock-skew`, `make views-check`,
`make density` (the project's own checks and measurements, each with a
`-bad` twin that shows it failing), `make flow-test` (the flow's checks on
broken inputs).

`make signoff` builds the design from a clean checkout through synthesis,
placement, the clock tree, routing, the final database and GDS and the ECO
(`make eco`), then the views and their check (`make views views-check`),
runs `signoff run` in full and the project's checks on the final layout
(`make final-scripts`: loop, scan shift, four-state reset, utilization and
clock skew on the netlist written from the ECO's database), and measures
the GDS's density (`make density`). `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. From an empty build folder it took 3 hours 32
minutes on 8 threads for release 1.0: 55 minutes to the base's GDS, 31
for the ECO, 2 for the views, and the rest in `signoff run`, most of it
DRC with the kit's extra rules (runs/12).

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
| `views/` | LEF and Liberty views of the signed-off layout, generated by `make views` |
| `runs/` | run records and the table of runs |

## Open items and known weaknesses

- The clock tree builder hung three `pix_clk` registers on level-3 trunk
  nets, one leaf buffer ahead of the rest (0.396 ns of spread in the ECO's
  extraction). The ECO delays each with a buffer of its own and buffers the
  `pix_clk` port at its pin (runs/11). The balance is judged at the slow
  corner only, and against the check's own limit of 0.35 ns, which is not a
  specification's target. The clock nets are routed without the tree's
  non-default rules: hold repair at global route stopped with GRT-0183 on
  a clock-gate root that kept its rule.
- The Liberty models carry no derate, there is no model of the shift mode,
  and the LEF has no antenna data.
- Run 09, with a fan-out pass by gain before placement repair, lengthened
  the wires by half and missed setup by 0.706 ns; the pass was removed
  (runs/09).
- Metal and active density are not checked by `signoff`'s DRC, and the macro
  carries no fill. `make density` measures 8 of 9 layers outside the kit's
  global rules on run 12 (Metal2 11.9%, Metal4 10.2% against 35 to 60%,
  TopMetal2 empty); fill is left to the chip (integration notes).
- Worst hold on run 11 is +0.0551 ns (shift, fast corner, scan input into a
  bank register); the ECO's hold margin is 0.05 ns against its own
  extraction.
- The read data registers are not guided to their SRAM pins; in run 05 one
  was placed 350 um away. Timing closes with the early SRAM clock.
- 4,611 tie cells, one per tied pin (reset pins of data flip-flops and
  SRAM test inputs), count among the placed cells.
- One mutant of the sign-off draw survives: an offset clamp constant that
  only OFFSETS 1 and 2 can show (caught by `make offsets`). The settle
  counter's mutant (105) is caught by the bench's check of the first beat
  after an apply, but only when the apply lands outside the one cycle in
  five in which the mutated counter reads settled (10 of the 12 bench runs),
  so a changed bench or clock phase could let it through. The APB side's
  own settle wait is specified but not checked to the edge.
- `signoff`'s equivalence check compares the layout with scan_en and
  test_mode at 0 and leaves the scan outputs out; 33 of 15,953 compare
  points rest on 20,000 random cycles. The scan path is covered only by the
  project's shift simulation (`make scan-sim`), which does not check capture,
  and no test patterns exist.
- Crosstalk, electromigration and dynamic IR drop were not analysed.
- An ECO round took 7 to 22 minutes at run 08, 75 at run 09 (330 nets
  rerouted), 17 to 33 at run 10 and 23 at run 11 (one round), most of it
  in detailed routing and extraction.
- The count of 384 nets over the limit on run 08 comes from mapping
  `signoff`'s 1,720 pins to nets in a session of OpenSTA that is not part
  of the project's scripts.
