# Disparity estimator

`disparity_estimator` is the 3D recursive-search disparity estimator of a
stereo-to-multiview TV processor, built as one hard macro on IHP SG13G2. For
each 1080p60 stereo pair it estimates a left-referenced and a
right-referenced disparity field, each in a downward and an upward meandering
pass, one 8x8 block decision every 18 cycles of a 148.5 MHz pixel clock. It
holds eight SRAMs (four 64x64 window banks, four 256x16 record stores) and
about 30,000 placed cells.

![layout](runs/layout.png)

**Release 1.3 is commit e1b819a, signed off**, and is the release in force.
The block is rebuilt from synthesis with release 1.2's APB change in the
RTL, to recover power and area without giving back margin, in the same
outline, with the same pins and limits (runs/18, runs/19 and runs/21;
physical plan, Clock power, Tie cells, Spare groups and Timing ECO). The
clock tree is built from smaller buffers and balanced again, ties are shared
by up to 8 pins within 100 um, and 72 spare groups are placed. Power at the
workload is 57.49 mW, 11.5% under release 1.2's 64.94 mW.

A clean checkout of e1b819a ran `make signoff` from an empty build folder to
SIGNOFF PASS in 3 hours 40 minutes (31 checks passed; DRC on the kit's main
and extra rules, 0 markers; every project check in the target passed), and
`signoff run --release` passed on the same build (31 checks, record 22 of 22
against run 21's figures). That build's layout is byte for byte run 21's,
the working build's layout of record then (runs/22). Later commits add
records and `make antenna-strict`, a stricter antenna check that fails on
this layout (open items).

Since release 1.3 the flow puts an antenna diode in front of every SRAM
input and beside every gate that an SRAM output drives (physical plan,
Antenna diodes), because the kit's antenna deck read strictly put three of
release 1.3's SRAM inputs over the ratio. Run 24 built that flow (commit
8a5bcc5) from an empty build folder, and `make signoff` of commit c571e1c on
that build reached SIGNOFF PASS (30 checks, DRC 0 markers on 862 rules),
with every project check in the target passing (runs/24). `make
antenna-strict`, which is not part of the target, now marks one gate, on an
input port's net, at 203.0 (open items). The layout picture, the views under
`views/` and the figures below are run 24's. It is not a release: no
clean-checkout build and no `signoff run --release` has run on it.

**Release 1.2 is commit 80cb66e, signed off**, the previous release.
It is release 1.1's layout with one functional change made as an ECO on its
routed database: after an APB reset the APB side ignores the configuration
acknowledge until edge 18, as the interface specification has it
(Configuration after an APB reset). One `sg13g2_and2_1` was added and four
nets were routed (runs/15 to runs/17). A clean checkout of 80cb66e ran `make
signoff` to SIGNOFF PASS in 2 hours 56 minutes, and `signoff run --release`
passed on the same build. Release 1.2 is built from its own commit, where
`rtl/`, `tb/` and `flow/` rebuild release 1.1's database and `eco/` applies
the change. Since then the change is part of `rtl/apb_registers.sv` and the
testbench. `eco/` stays in the repository as the record of that metal-level
change (its patches, netlist edit, held-net route, declared layout changes
and sign-off configuration) and as the template of the next one. It is not
part of the build: its patches no longer apply to `rtl/`, and its edit names
nets of release 1.1's netlist.

Release 1.1 is commit 160ea89 (runs/14_release.rst) and release 1.0 is
commit 6150182 (runs/12_release.rst), each signed off and buildable from its
own commit.

## Targets and results

Measured on run 24, the build of the flow of commit 8a5bcc5 from an empty
build folder, signed off at commit c571e1c, unless the row says otherwise.
Its figures are in `runs/signoff.csv`, and runs/24 sets them against
release 1.3's (run 21, whose figures release 1.3's clean build matched).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| cycles per block (workload) | 18 | 18.000 | `signoff` bench, `+test=workload`, run 24 | c571e1c |
| row cycles x 540 (frame) | 2,475,000 | 4,320 x 540 = 2,332,800 | same | c571e1c |
| pass start at width 240, every stream ready (plan) | 500 cycles | 486 | same | c571e1c |
| spatial loop, decision to cost | 10 cycles | 7 (row turns 7), netlist simulation of the final netlist | `make final-scripts`, run 24 | c571e1c |
| OFFSETS | 1 to 3 | 3 built; 1 and 2 pass the bench | `make offsets` | b62e358 |
| power at the workload (project goal) | 58.4 mW (release 1.2: 64.94) | 57.53 mW: macros 21.56, sequential 16.60, clock network 9.14, combinational 10.24 (release 1.3: 57.49) | `signoff` power and goals, `make power-report`, run 24 | c571e1c |
| placed cells | about 30,000 | 33,098 (release 1.3: 31,346), of them 943 ties, 792 spare cells and 1,803 antenna diodes (1,748 at the SRAMs); 23,880 synthesized | `signoff` size and placement, run 24 | c571e1c |
| cell area | reported against release 1.2 | 574,274 um2 (release 1.3: 564,763; release 1.2: 621,864), of it 6,844 in ties and 12,019 in spare groups | `signoff` placement, `make tie-spare-check`, run 24 | c571e1c |
| tie cells | up to 8 pins within 100 um (physical plan) | 943 ties (release 1.2: 4,611), 6,479 tied pins, largest fanout 8, farthest pin 93.3 um; 1,084 antenna diodes on tie nets set aside | `make tie-spare-check`, run 24 | c571e1c |
| spare groups | one per 150 um square outside the SRAM halos | 72 groups of 11 cells, every input tied, outputs open, no spare flop on a chain or a clock net | `make tie-spare-check`, run 24 | c571e1c |
| die area (outline goal) | 1,836,730 to 1,836,732 um2 | 1,836,731 um2 (2347.38 x 782.46 um), core 2327.04 x 759.78 um; outline and every pin equal to release 1.2's | `signoff` goals, `make boundary-compare`, run 24 | c571e1c |
| utilization as specified | 46% | 46.35% (50.27% with every cell but fill) | `make final-scripts`, run 24 | c571e1c |
| setup, every mode and corner | >= 0; func slow at least +0.20 ns | +0.2963 ns (func slow), +1.3332 (typ), +1.8843 (fast); shift +4.5142; TNS 0 | `signoff`, run 24 | c571e1c |
| hold, every mode and corner | >= 0 | +0.0511 ns (worst, shift fast, `scan_in[2]` to a `u_bank2` scan input), func +0.0554 (fast), +0.1045 (typ), +0.2143 (slow); TNS 0 | `signoff`, run 24 | c571e1c |
| transition, capacitance, fanout | 0.64 ns (SDC), Liberty | 0 over (electrical 19 of 19); closest an SRAM output at 60.55 of 64 fF | `signoff` electrical, run 24 | c571e1c |
| global-route overflow | 0 | 0 | flow, run 24 | 8a5bcc5 |
| static IR drop | 3% per rail | 0.15% (1.77 mV) at 57.5 mW | `signoff` ir, run 24 | c571e1c |
| LVS | clean | pass (11 of 11) | `signoff` lvs, run 24 | c571e1c |
| antenna ratio, kit's deck read strictly (own check) | 200 | 1 input over: 203.0 on the hold buffer of the `cur_data[4]` input (missed); no SRAM gate over (run 21: 227.7, 215.5 and 205.8 on three SRAM inputs); `signoff`'s antenna check and the flow's pass | `make antenna-strict`, run 24 | c571e1c |
| DRC (main and extra rules) | clean | 0 markers, 862 rules | `signoff` drc, run 24 | c571e1c |
| pix_clk register skew (own check) | 0.35 ns | 0.298 ns at slow, 0.147 at fast | `make final-scripts`, run 24 | c571e1c |
| clock balance from the tree stage | the ECO makes no clock edit | spread 0.283 ns after the tree, 0.300 after global route, 0.300 at the ECO's first measurement, at its 0.30 ns guard; no clock edit (run 21: 0.302 and six buffers) | flow logs, run 24 | 8a5bcc5 |
| clock nets on the trunk rule | every net above the leaves, 0.42 um kept | 869 of 869 nets (102.8 mm); 0 of 7,504 segments closer than 0.42 um | `make clock-rule`, run 24 | c571e1c |
| leaf clock nets | the four long `u_sequencer` leaves shorter (0.64 to 1.18 mm) | longest leaf 421 um (a `u_sequencer` group); the groups' long wires are trunk nets on the rule | `make power-report`, run 24 | c571e1c |
| u_current register array density | under 80% (89% on run 13) | 78.7% of the line clock net's box (90.3% on release 1.2's final DEF) | `make cell-density`, run 24 | c571e1c |
| SRAM clock ahead of its registers | about 0.5 ns (0.3 to 0.7) | 0.443 to 0.629 ns at slow | `make final-scripts`, run 24 | c571e1c |
| scan chains | 8, none mixing clocks | 8 chains (416 + 7 x 622 = 4,770 flip-flops), shift simulated; spare flops on none | `make final-scripts`, run 24 | c571e1c |
| views against flat timing (own check) | 35 ps | func 4.8 ps at slow, 4.0 typical, 2.5 fast; shift 4.8, 4.0, 2.5 | `make views-check`, run 24 | c571e1c |
| LEF antenna data (own check) | every signal pin | 288 of 288 pins equal the database's cells | `make views-check`, run 24 | c571e1c |
| four-state reset | no unknown control output | 0 unknown samples, final netlist | `make final-scripts`, run 24 | c571e1c |
| APB settle wait (design review E1) | specification's edges | acknowledge, fetch and status checked at APB edges 2 to 20 after an APB reset, at the specified and at equal clocks | `signoff` bench, run 24 | c571e1c |
| coverage and mutants | release 1.2's | lines 100%, branches 99.7%, mutants 100% (30 of 30), control 100% (20 of 20), mutant 105 caught; mutant 30 (offset clamp) reported equivalent, run 21's only survivor | `signoff` coverage and mutants, run 24 | c571e1c |

The placed-cell estimate of the statement of work is about 30,000. The
specification's size check has a ceiling of 60,000 cells (`cells`), twice
the estimate, because synthesis settings alone move the count by about
half. Its check counts 22,915 synthesized cells (without buffers) and
passes.

Every transition is held to 0.64 ns by the SDC, clock pins included, and
`signoff`'s electrical check reads it at every pin in each mode and corner.
No separate clock-path limit is set, so the project has no clock-slew
script; `signoff`'s clocks check also holds the registers' clock pins to
150 ps at the typical corner.


## Hand-off views

`make views` builds the views for chip integration into `build/views` from
the timing ECO's final database, and `make signoff` builds and checks them.
The LEF abstract and the Liberty models are committed under `views/` as
generated files, at present from run 24's layout; every full sign-off run
compares them with the ones just built, and `make boundary-compare` holds the
LEF's outline and pins to release 1.2's (`views/boundary_release_1_2.txt`).
From an empty build folder, `make eco views` built them in about an hour and
a half on 8 threads (run 24).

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
`make density`, `make antenna-strict` (the project's own checks and measurements, each with a
`-bad` twin that shows it failing), `make flow-test` (the flow's checks on
broken inputs).

`make signoff` builds the design from a clean checkout through
synthesis, placement (with the spare groups and shared ties), the clock tree,
routing, the final database and GDS and the timing ECO (`make eco`). Then it
builds the views and checks them (`make views views-check`), compares the
LEF's boundary with release 1.2's (`make boundary-compare`), runs `signoff
run` in full (`signoff/disparity_estimator.toml`), splits the power
(`make power-report`), runs the project's checks on the final layout (`make
final-scripts`: loop, scan shift, four-state reset, utilization, clock skew,
the clock trunk rule, ties and spares, and the density of `u_current`'s
register array, on the netlist and DEF written from the final database), and
measures the GDS's density (`make density`). Each new check's `-bad` twin
runs in the same target. `make apb-cases` works design review case E1 through
at several clocks on release 1.1's APB unit and on the present one. `make
signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. In run 24, from
an empty build folder on 8 threads, synthesis through the clock tree took 9
minutes and global route through the views 81 (41 of them the ECO's two
rounds). `make signoff` on that layout took 1 hour 56 minutes, 6,251 s of it
DRC with the kit's extra rules. `make density` measures 8 of 9 layers
outside the kit's global rules (no fill, as before; run 24).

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
| `signoff/` | the sign-off configuration, the specification's limits, and the list of open items (`pending`) while any is open |
| `doc/` | plan, interface specification, design review, integration notes |
| `views/` | LEF and Liberty views of the signed-off layout, generated by `make views` |
| `runs/` | run records and the table of runs |

## Open items and known weaknesses

- `make antenna-strict` fails on run 24. It runs the kit's antenna deck with
  the edits that sign-off's closing notes give, so that a gate whose net
  reaches its driver only through a higher metal is judged on the lower
  layers too. One input is over the ratio of 200: the hold buffer on
  `cur_data[4]`'s net (`hold9059`, 203.0), whose driver is outside the
  block. Inside the block that net has no diffusion, and its own wire takes
  the gate over the ratio, which the LEF's antenna data (gate and diffusion
  areas only) does not show the chip (integration notes). The closing notes
  let a ratio of up to 220 stand, but the project's check keeps the kit's
  200, so this is a miss. The flow places no diode at the gates on input
  port nets, which is the fix. The three SRAM inputs over the ratio on run
  21 (227.7, 215.5, 205.8) have diodes since run 24, and no SRAM gate is
  marked (runs/24). Sign-off's antenna check and the flow's are OpenROAD's
  `check_antennas`, which passes all of them (tool: it does not judge these
  gates so), so sign-off's verdict does not include this; the project's
  check stands in (`signoff/pending`) and is not part of `make signoff`.
  Runs 23 and 24 tried sign-off's antenna check again with `signoff` 1.6d,
  with the same result.
- The SRAM diodes stand at most 39.2 um beyond the 40 um halo from their
  pins (the plan allows 40 um), because legalization moved them along the
  window SRAMs' crowded pin rows. Whether the router joins each diode near
  its pin on a low layer is judged only by `make antenna-strict` on the GDS.
- The tree stage's balance (0.24 ns) leaves little room for routing. On run
  24 the ECO measured a register spread of 0.300 ns at its first
  extraction, exactly its 0.30 ns guard, and made no clock edit. On run 21
  it measured 0.302 ns and gave six `u_sequencer` registers a
  `sg13g2_buf_4` each. A tighter target is no cure: at 0.20 ns a trial read
  0.331 ns after the tree stage. The `u_sequencer` gate groups span 0.22 to
  0.30 ns by themselves, since their long leaves were split, and a group is
  balanced only as a whole (runs/21). Balancing inside such a group is not
  done.
- Setup at the slow corner is +0.2963 ns on run 24. The ECO repairs to at
  least its 0.22 ns target, and its rounds, not the target, decide how far
  above it the result lands: run 21's single round stopped at +0.2266 ns,
  run 24's two rounds reached +0.2963.
- The clock's register spread is judged against the project's own 0.35 ns
  and the ECO's 0.30 ns, which are not a specification's target. The leaf
  nets stay on the default rule; the longest is 421 um.
- The clock balance costs 191 `sg13g2_buf_2` delay buffers at the roots of
  register groups, 0.75 mW of the 9.13 mW clock network (run 19's power
  report).
- Sign-off's power weighs the SRAM clock pin's states by independent duties
  of A_MEN, A_WEN and A_REN, while A_MEN is their OR, and reads about 2.8 mW
  (estimate) under the accesses' own energy (runs/18). Both releases are
  measured the same way, so the saving stands, but the absolute figure is
  low by that much. The workload frame is only three block rows high, so the
  record stores' accesses per block are those of a small frame.
- GRT-0183 (run 09) came from a trunk net in `u_current`'s register array,
  where cells covered 97% of the net's box (89% on run 13, 78.7% on run 19).
  The densest 50 um window of the array is still 92.6% full (`make
  cell-density` reports it without holding it to the limit).
- The Liberty models carry no derate. In the `shift` models, `scan_en` and
  `test_mode` take the scan inputs' budget, a constraint that `signoff`
  never times; their fast hold slack is 34 and 38 ps.
- The LEF's antenna data gives gate and diffusion areas only, with no
  partial metal area or maximum ratio for the block's own wire.
- Metal and active density are not checked by `signoff`'s DRC, and the macro
  carries no fill. `make density` measures 8 of 9 layers outside the kit's
  global rules on run 13 (Metal2 11.8%, Metal4 10.4% against 35 to 60%,
  TopMetal2 empty); fill is left to the chip (integration notes).
- Hold is +0.0500 ns at the fast corner (release 1.2: +0.0552 ns). The
  ECO's hold guard holds data pins to 0.05 ns on its own extraction, and the
  worst endpoint is now a scan input in shift mode, which the ECO does not
  time (it times the func mode only).
- The read data registers are not guided to their SRAM pins; in run 05 one
  was placed 350 um away. Timing closes with the early SRAM clock.
- The flow steps that share ties, place spares, size and balance the clock
  (`flow/tie_share.tcl`, `spare_cells.tcl`, `clock_sizing.tcl`,
  `clock_balance.tcl`) have no `-bad` twins of their own. Their results are
  held by `make tie-spare-check`, `make clock-skew`, `make clock-rule` and
  sign-off, each of which has one or is sign-off's.
- On run 21 one mutant of the sign-off draw survived: an offset clamp
  constant that only OFFSETS 1 and 2 can show (caught by `make offsets`).
  On run 24 the sign-off tool (1.6d) reports that mutant (30) proved
  equivalent, and catches every other mutant of its draw. The settle
  counter's mutant (105) is caught in 11 of the 12 bench runs by the settle
  sweep, whatever the counter's phase; the workload run has no sweep, so
  that it stays the activity for power, and does not catch it.
- The APB side's takes after its reset are checked in the `apb_reset` run
  (runs/15), with these gaps. The edge at which a fetch transfer starts is
  computed but never decides the first beat, so that part catches none of
  the settle counter's faults. A status that lands after the wait is held to
  a window, since the specification gives no pixel edge for a frame's status
  request. `apb_pslverr` samples busy at the end of the setup phase
  (interface specification, APB transfers), but the run does not check
  `APPLY` refusals against that edge. The equal-clock part runs only if the
  part at the specified clocks passes. `make apb-cases` never saw a transfer
  started twice, so its check for one is untested against a real case.
- An APB reset needs at least 4 rising edges of `pix_clk` while
  `apb_presetn` is low (interface specification, Resets). With `pix_clk`
  stopped through the reset, the first `APPLY` after it is accepted but never
  copied, and the pixel side runs on with the previous configuration. No
  bench run stops `pix_clk`, so neither that loss nor the 4-edge bound is
  checked by a project test. Both rest on the handshake logic as read and on
  a unit-level simulation of `apb_registers` that is not in the repository
  (the commit that states the limit gives its cases and results).
- The plan bounds a pass start at width 240 to 500 cycles; the workload run
  measures 486 (`FIGURE pass_start_cycles`), but fails a pass start only
  above 2 x width + 36 = 516 cycles, so the 500-cycle bound is held by the
  recorded figure and not by a failing check.
- The `apb_reset` run now takes about 4 s instead of 0.3 s, because the
  sign-off tool allows 12 bench runs and the new checks went into it.
- Release 1.2's ECO changed base layers, since that layout had no spare
  cells; run 19 carries 72 spare groups. The ECO's route holds every other
  net as special wiring, which carries no rule and no pin access. The ECO's four nets therefore carry the clock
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
