# Disparity estimator

`disparity_estimator` is the 3D recursive-search disparity estimator of a
stereo-to-multiview TV processor, built as one hard macro on IHP SG13G2. For
each 1080p60 stereo pair it estimates a left-referenced and a
right-referenced disparity field, each in a downward and an upward meandering
pass, one 8x8 block decision every 18 cycles of a 148.5 MHz pixel clock. It
holds eight SRAMs (four 64x64 window banks, four 256x16 record stores) and
about 30,000 placed cells.

![layout](runs/layout.png)

**Release 1.2** is release 1.1's layout with one functional change, made as
an ECO on its routed database. After an APB reset the APB side now ignores the
configuration acknowledge until edge 18, as the interface specification has
it (Configuration after an APB reset). One `sg13g2_and2_1` was added in free
sites beside its pins, and only its three nets and one beside them were
routed; no other cell moved or changed (runs/15 and runs/16, physical plan, Functional ECO after
release 1.1). Release 1.2 is built from its own commit, where `rtl/`, `tb/`
and `flow/` rebuild release 1.1's database and `eco/` applies the change.
Since then the change is part of `rtl/apb_registers.sv` and the testbench,
and the next full build takes it in. `eco/` stays in the repository as the
record of that metal-level change (its patches, netlist edit, held-net
route, declared layout changes and sign-off configuration) and as the
template of the next one. It is not part of the build: its patches no
longer apply to `rtl/`, and its edit names nets of release 1.1's netlist.

**Release 1.2 is commit 80cb66e, signed off.** A clean checkout of it, with
an empty build folder, rebuilt release 1.1's database byte for byte and the
ECO's layout equal to run 16's, and ran `make signoff` to the end in
2 hours 56 minutes (runs/17):

- `signoff run` on the ECO's configuration ended in SIGNOFF PASS, with 32
  checks passed. DRC ran the kit's main and extra rules with 0 markers.
- The record check compared 22 figures with `runs/signoff.csv`, and all 22
  were equal.
- Every project check passed, the views' check and the layout difference
  among them.
- `signoff run --release` on the same build passed, with nothing open.

**Release 1.1 is commit 160ea89, signed off**, and stays the previous
release (runs/14_release.rst). A clean checkout of it ran `make signoff` to
SIGNOFF PASS in 3 hours 32 minutes, and `signoff run --release` passed on the
same build. Release 1.0 is commit 6150182 (runs/12_release.rst). Each stays
buildable from its own commit.

## Targets and results

Measured on the ECO's layout in the working build (run 16, the flow of
commit 3e2d5b6), unless the row says otherwise. Its figures are in
`runs/signoff.csv`; runs/16 sets them against release 1.1's (run 14).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| cycles per block (workload) | 18 | 18.000 | `signoff` bench, `+test=workload`, run 16 | 3e2d5b6 |
| row cycles x 540 (frame) | 2,475,000 | 4,320 x 540 = 2,332,800 | same | 3e2d5b6 |
| spatial loop, decision to cost | 10 cycles | 7 (row turns 7), netlist simulation of the final netlist | `make final-scripts`, run 16 | 3e2d5b6 |
| OFFSETS | 1 to 3 | 3 built; 1 and 2 pass the bench | `make offsets` | b62e358 |
| placed cells | about 30,000 | 23,805 synthesized; 29,543 at first placement (run 01); 34,038 placed on run 16 with ties, taps, tree, repair and the ECO's gate | `signoff` size and placement, run 16 | 3e2d5b6 |
| die area (outline goal) | 1,836,730 to 1,836,732 um2 | 1,836,731 um2 (2347.38 x 782.46 um), core 2327.04 x 759.78 um | `signoff` goals, run 16 | 3e2d5b6 |
| utilization as specified | 46% | 45.87% (52.96% with every cell but fill) | `make final-scripts`, run 16 | 3e2d5b6 |
| setup, every mode and corner | >= 0 | +0.2403 ns (func slow), +1.4200 (typ), +1.9280 (fast); shift +4.2748; TNS 0 | `signoff`, run 16 | 3e2d5b6 |
| hold, every mode and corner | >= 0 | +0.0552 ns (shift fast), +0.0598 (func fast), +0.1189 (typ), +0.2108 (slow); TNS 0 | `signoff`, run 16 | 3e2d5b6 |
| transition, every pin | 0.64 ns (SDC) | 0 over (electrical 19 of 19), worst 0.6267 ns | `signoff` electrical, run 16 | 3e2d5b6 |
| capacitance, fanout | Liberty | 0 over | `signoff` electrical, run 16 | 3e2d5b6 |
| global-route overflow | 0 | 0 | run 14 (release 1.1) flow; the ECO routes four nets only | 160ea89 |
| static IR drop | 3% per rail | 0.12% (1.40 mV) at 64.9 mW | `signoff` ir, run 16 | 3e2d5b6 |
| LVS | clean | pass (11 of 11) | `signoff` lvs, run 16 | 3e2d5b6 |
| DRC (main and extra rules) | clean | 0 markers, 862 rules (5,699 s) on the ECO's layout; density not checked by `signoff` | `signoff` drc, run 17 (release 1.2) | 80cb66e |
| pix_clk register skew (own check) | 0.35 ns | 0.257 ns at slow, 0.139 at fast | `make final-scripts`, run 16 | 3e2d5b6 |
| clock balance from the tree stage | ECO makes no clock edit | spread 0.279 ns after the tree, 0.266 after global route (run 14), 0.265 on the final layout (slow, flow's estimates); 0 edits by either ECO | flow logs, runs 14 and 16 | 3e2d5b6 |
| clock nets on a non-default rule | every trunk net, 0.42 um kept | 692 clock nets (96.2 mm) and the ECO's 4 nets, leaves on the default rule; 0 of 7,136 segments closer than 0.42 um to another net | `make clock-rule` on run 16's DEF | 3e2d5b6 |
| SRAM clock ahead of its registers | about 0.5 ns (0.3 to 0.7) | 0.462 to 0.573 ns at slow | `make final-scripts`, run 16 | 3e2d5b6 |
| scan chains | 8, none mixing clocks | 8 chains (416 + 7 x 622 = 4,770 flip-flops), shift simulated | `make final-scripts`, run 16 | 3e2d5b6 |
| four-state reset | no unknown control output | 0 unknown samples, final netlist | `make final-scripts`, run 16 | 3e2d5b6 |
| views against flat timing (own check) | 35 ps | func 4.5 ps at slow, 4.5 typical, 3.5 fast; shift 4.6, 4.5, 3.5 | `make views-check`, run 16 | 3e2d5b6 |
| LEF antenna data (own check) | every signal pin | 288 of 288 pins equal the database's cells | `make views-check`, run 16 | 3e2d5b6 |
| ECO extent | one gate, its nets, nothing moved | 1 cell added, 0 removed, 0 resized, 0 moved, 4 nets rerouted (the gate's 3 and the busy NOR's output); fill changed only in the gate's gap | `signoff` frozen and goals, `make layout-diff`, run 16 | 3e2d5b6 |
| APB settle wait (design review E1) | specification's edges | acknowledge, fetch and status checked at APB edges 2 to 20 after an APB reset, at the specified and at equal clocks; each inverted bit of `apb_settle_q` fails the `apb_reset` run | ECO bench, run 15 | dbea56a |
| mutant 105 (settle counter) | caught by a phase-independent check | caught in 11 of 12 bench runs by the settle sweep; the workload run has no sweep | ECO bench on the mutated RTL, run 15 | dbea56a |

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
the functional ECO's final database, and `make signoff` builds and checks them. The LEF
abstract and the Liberty models are committed under `views/` as generated
files, at present from the ECO's layout (run 16); every full sign-off run
compares them with the ones just built. From a clean checkout, `make feco
views` builds them in about an hour and a half on 8 threads.

| view | built file | committed |
|---|---|---|
| layout, SRAMs merged | `build/views/disparity_estimator.gds` | no |
| abstract | `build/views/disparity_estimator.lef` | `views/disparity_estimator.lef` |
| timing models, func, slow / typical / fast | `build/views/disparity_estimator_{slow,typ,fast}.lib` | `views/` |
| timing models, shift, slow / typical / fast | `build/views/disparity_estimator_shift_{slow,typ,fast}.lib` | `views/` |
| netlist for simulation and timing | `build/views/disparity_estimator.v` | no |
| netlist for LVS, with supplies | `build/views/disparity_estimator.pg.v` | no |
| parasitics of each sign-off corner | `build/views/disparity_estimator_{slow,typ,fast}.spef` | no |
| constraints of each mode and corner | `build/views/disparity_estimator_{func,shift}_{slow,typ,fast}.sdc` | no |

`make views-check` holds the views to the database and to each other, the
LEF's antenna figures included (its `-bad` twin removes an arc, moves a pin,
changes one pin's gate area and drops another's diffusion area). The integration notes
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

It runs the model's self-checks, `signoff run --only
lock,design,bench,coverage,mutants` on the RTL and testbench (`make bench`),
the flow through global placement (which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan
check. Other targets: `make loop`, `make scan-sim`, `make xcheck`,
`make offsets`, `make utilization`, `make clock-skew`, `make clock-rule`,
`make views-check`, `make apb-cases`,
`make density` (the project's own checks and measurements, each with a
`-bad` twin that shows it failing), `make flow-test` (the flow's checks on
broken inputs).

`make signoff` builds the design from a clean checkout through
synthesis, placement, the clock tree, routing, the final database and GDS and
the timing ECO (`make eco`). Then it builds the views and checks them (`make views
views-check`), runs `signoff run` in full (`signoff/disparity_estimator.toml`)
and the project's checks on the final layout (`make final-scripts`: loop,
scan shift, four-state reset, utilization, clock skew and the clock trunk
rule on the netlist and DEF written from the final database), and measures
the GDS's density (`make density`). `make apb-cases` works design review case
E1 through at several clocks on release 1.1's APB unit and on the present one.
`make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. From an empty build folder it took 3 hours 32 minutes
on 8 threads for release 1.1, most of it in `signoff run` (2 hours 4 minutes), and
most of that DRC with the kit's extra rules (runs/14).

The design has one level, so there is no flat-timing script.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated vectors (see its README) |
| `flow/` | constraints by mode, ORFS settings and hooks, floorplan generator |
| `eco/` | release 1.2's functional ECO on release 1.1's routed database, kept as its record and as the template of the next metal-level change (not part of the build) |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `views/` | LEF and Liberty views of the signed-off layout, generated by `make views` |
| `runs/` | run records and the table of runs |

## Open items and known weaknesses

- The clock's register spread is judged against the project's own 0.35 ns
  and the ECO's 0.30 ns, which are not a specification's target. The leaf
  nets stay on the default rule; four leaves of small `u_sequencer` gated
  groups run 0.64 to 1.18 mm.
- GRT-0183 (run 09) came from a trunk net in `u_current`'s register array,
  where cells cover 97% of the net's box (89% on run 13) and 143 clock nets
  cross it. Run 13 routed 692 nets on the rule without a router error, but a
  netlist that lengthens routes there may meet the same stop of the
  installed router (runs/13).
- The Liberty models carry no derate. In the `shift` models, `scan_en` and
  `test_mode` take the scan inputs' budget, a constraint that `signoff`
  never times; their fast hold slack is 34 and 38 ps.
- The LEF's antenna data gives gate and diffusion areas only, with no
  partial metal area or maximum ratio for the block's own wire.
- Metal and active density are not checked by `signoff`'s DRC, and the macro
  carries no fill. `make density` measures 8 of 9 layers outside the kit's
  global rules on run 13 (Metal2 11.8%, Metal4 10.4% against 35 to 60%,
  TopMetal2 empty); fill is left to the chip (integration notes).
- Worst hold on run 16 is +0.0552 ns (shift, fast corner, scan input into a
  bank register), as on release 1.1.
- The read data registers are not guided to their SRAM pins; in run 05 one
  was placed 350 um away. Timing closes with the early SRAM clock.
- 4,611 tie cells, one per tied pin (reset pins of data flip-flops and
  SRAM test inputs), count among the placed cells.
- One mutant of the sign-off draw survives: an offset clamp constant that
  only OFFSETS 1 and 2 can show (caught by `make offsets`). The settle
  counter's mutant (105) is caught in 11 of the 12 bench runs by the settle
  sweep, whatever the counter's phase; the workload run has no sweep, so
  that it stays the activity for power, and does not catch it.
- The APB side's takes after its reset are checked in the `apb_reset` run
  (runs/15), with these gaps. The edge at which a fetch transfer starts is
  computed but never decides the first beat, so that part catches none of
  the settle counter's faults. A status that lands after the wait is held to
  a window, since the specification gives no pixel edge for a frame's status
  request. The edge at which `apb_pslverr` samples busy is not specified, so
  `APPLY` refusals are not checked. The equal-clock part runs only if the
  part at the specified clocks passes. `make apb-cases` never saw a transfer
  started twice, so its check for one is untested against a real case.
- The `apb_reset` run now takes about 4 s instead of 0.3 s, because the
  sign-off tool allows 12 bench runs and the new checks went into it.
- The layout has no spare cells, so the ECO changed base layers. The
  physical plan sizes spare groups for the next full build (about 60 groups,
  10,000 um2, 0.14 uW) but none are placed.
- The ECO's route holds every other net as special wiring, which carries no
  rule and no pin access. The ECO's four nets therefore carry the clock
  trunk rule themselves, and the busy NOR's output net is routed again with
  the gate's three nets, because its pin sits next to the changed one. The
  ECO's netlist edit finds its nets by the base netlist's generated names
  (`u_apb/_0333_`, `u_apb/_0527_`, `u_apb/_1019_`, `u_apb/_1454_`) and stops
  if they are not as expected.
- `signoff`'s equivalence check compares the layout with scan_en and
  test_mode at 0 and leaves the scan outputs out; 33 of 15,953 compare
  points rest on 20,000 random cycles. The scan path is covered only by the
  project's shift simulation (`make scan-sim`), which does not check capture,
  and no test patterns exist.
- Crosstalk, electromigration and dynamic IR drop were not analysed. The
  clock trunk rule bounds the clock's coupling but was not verified by a
  crosstalk analysis. `make clock-rule` measures the rule's spacing on the
  wires only; vias and the tapered ends at pins are not measured.
- Run 09, with a fan-out pass by gain before placement repair, lengthened
  the wires by half and missed setup by 0.706 ns; the pass was removed
  (runs/09).
- The count of 384 nets over the limit on run 08 comes from mapping
  `signoff`'s 1,720 pins to nets in a session of OpenSTA that is not part
  of the project's scripts.
