# Disparity estimator

`disparity_estimator` is the 3D recursive-search disparity estimator of a
stereo-to-multiview TV processor, built as one hard macro on IHP SG13G2. For
each 1080p60 stereo pair it estimates a left-referenced and a
right-referenced disparity field, each in a downward and an upward meandering
pass, one 8x8 block decision every 18 cycles of a 148.5 MHz pixel clock. It
holds eight SRAMs (four 64x64 window banks, four 256x16 record stores) and
about 30,000 placed cells.

![layout](runs/layout.png)

**Status: not signed off at this commit.** The last signed-off layout is
run 08, built by the flow of commit c7516a8: `signoff run
signoff/disparity_estimator.toml` ended in SIGNOFF PASS on it (29 checks
passed; not applicable: frozen, rebuilt, levels, faults and record), and
the project's own checks passed on it (runs/08_final.rst). Since then both
modes' SDCs hold every transition to 0.64 ns (the physical plan derives
the limit). Run 08's layout misses that limit on 1,720 pins at the slow
corner, and the first closure run under it, run 09, missed setup by
0.706 ns before its ECO and 0.449 ns after the first ECO round, because a
fan-out pass by gain had lengthened the wires by half (runs/09). That pass
is taken out at this commit, and a layout of this commit's flow reached
global route with +0.083 ns and the wire length of run 08 (run 09a), but
has not been routed and signed off. The misses stand in `signoff/pending`.
Release 1.0 has not been declared.

## Targets and results

Measured on run 08, the signed-off layout, unless the row says otherwise.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| cycles per block (workload) | 18 | 18.000 | `signoff` bench, `+test=workload`, run 08 | c7516a8 |
| row cycles x 540 (frame) | 2,475,000 | 4,320 x 540 = 2,332,800 | same | c7516a8 |
| spatial loop, decision to cost | 10 cycles | 7 (row turns 7), netlist simulation of the final netlist | `make final-scripts`, run 08 | c7516a8 |
| OFFSETS | 1 to 3 | 3 built; 1 and 2 pass the bench | `make offsets` | b62e358 |
| placed cells | about 30,000 | 23,805 synthesized; 29,543 at first placement; 32,869 placed at run 08 with 4,611 ties, taps, tree and repair | `signoff` size, runs/01, runs/08 | 60706b5, c7516a8 |
| die area (outline goal) | 1,836,730 to 1,836,732 um2 | 1,836,731 um2 (2347.38 x 782.46 um), core 2327.04 x 759.78 um | RTL freeze; `signoff` figure die_area_um2, run 08 | 23bd8aa, c7516a8 |
| utilization as specified | 46% | 45.83% (52.09% with every cell but fill) | `make final-scripts`, run 08 | c7516a8 |
| setup, every mode and corner | >= 0 | +0.1555 ns (func slow); TNS 0 | `signoff`, run 08 | c7516a8 |
| hold, every mode and corner | >= 0 | +0.0245 ns (fast), +0.0626 (typ), +0.1083 (slow); TNS 0 | `signoff`, run 08 | c7516a8 |
| transition, every pin | 0.64 ns (SDC) | run 08: 1,720 pins over at slow, 100 at typical; run 09: 959 / 395 / 198 at slow / typical / fast before its ECO | `signoff` electrical, runs 08 and 09 | 7f8d41b, f473d84 |
| capacitance, fanout | Liberty | 0 over | `signoff` electrical, run 08 | c7516a8 |
| global-route overflow | 0 | 0 | run 08 flow | c7516a8 |
| static IR drop | 3% per rail | 0.12% VDD, 0.12% VSS at 64.4 mW | `signoff` ir, run 08 | c7516a8 |
| LVS | clean | pass (11 of 11) | `signoff` lvs, run 08 | c7516a8 |
| DRC (main and extra rules) | clean | 0 markers (8,958 s); density not checked by `signoff` | `signoff` drc, run 08 | c7516a8 |
| pix_clk register skew (own check) | 0.35 ns | 0.338 ns at slow, 0.210 at fast | `make final-scripts`, run 08 | c7516a8 |
| SRAM clock ahead of its registers | about 0.5 ns (0.3 to 0.7) | 0.452 to 0.572 ns at slow | `make final-scripts`, run 08 | c7516a8 |
| scan chains | 8, none mixing clocks | 8 chains (416 + 7 x 622 = 4,770 flip-flops), shift simulated | `make final-scripts`, run 08 | c7516a8 |
| four-state reset | no unknown control output | 0 unknown samples, final netlist | `make final-scripts`, run 08 | c7516a8 |
| views against flat timing (own check) | 35 ps | +28.1 ps slow, -25.2 typical, +21.9 fast | `make views-check`, run 08 layout | 65372e0 |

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
files, at present from run 08's layout; every full sign-off run compares
them with the ones just built. To build the views of run 08, point
`VIEWS_RESULTS` at that run's `eco` results folder.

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
renews `runs/signoff.csv`. A run took about 4 hours on 8 threads at run 08,
2.5 of them in `signoff`'s DRC with the extra rules.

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

- This commit's flow has no closed layout. Run 09 missed setup (-0.706 ns
  before its ECO, -0.449 after one round of 75 minutes), slew (959 pins
  over at slow) and clock-pin slew (2 pins at 171 ps at typical), and was
  stopped in its ECO. Its cause, the fan-out pass by gain, is removed; run
  09a of the new flow reached global route at +0.083 ns with the wire length
  of run 08. Routing, the ECO and a full sign-off run of it are the next
  work. If the hub-to-bank select paths cannot reach run 08's +0.155 ns
  there, a select register for each bank is the planned change.
- The committed views are those of run 08. Every full sign-off run compares
  them with the views of its own layout, so `rebuilt` stays pending until a
  layout of this flow is closed.
- Release 1.0 needs a `make signoff` from a clean checkout that ends in
  SIGNOFF PASS with the record compared, and `signoff run --release` on the
  same build; neither has been run.
- The clock nets are routed without the tree's non-default rules, since hold
  repair at global route stopped with GRT-0183 on a clock-gate root that
  kept its rule.
- The Liberty models carry no derate and agree with flat timing within
  35 ps; hold through the model on the `pix_clk` outputs can read up to
  28 ps better than flat. There is no model of the shift mode, and the LEF
  has no antenna data.
- Metal and active density are not checked by `signoff`'s DRC, and the macro
  carries no fill. `make density` measures 8 of 9 layers outside the kit's
  global rules (Metal2 11.8%, Metal4 10.2% against 35 to 60%, TopMetal2
  empty); fill is left to the chip (integration notes).
- Worst hold on run 08 is +0.0245 ns at the fast corner (bank write data
  into its SRAM); the ECO's hold margin is 0.05 ns against its own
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
- An ECO round took 7 to 22 minutes at run 08 and 75 minutes at run 09
  (330 nets rerouted), most of it in detailed routing and extraction.
- The count of 384 nets over the limit on run 08 comes from mapping
  `signoff`'s 1,720 pins to nets in a session of OpenSTA that is not part
  of the project's scripts.
