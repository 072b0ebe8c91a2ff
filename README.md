# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC decoder.
It is one flat ASAP7 block at 800 MHz with three detector lanes and seven
SRAM macros, built from hand-written Verilog with the project's own Yosys
and OpenROAD Tcl flow.

![Routed design, cells coloured by lane and unit](doc/images/routed.png)

The picture (`make image`) shows run 23's routed design, release 1.1's
layout, with every standard cell coloured by its lane and unit and the
routing left out. The window buffers and the profile table stand at the
top, the survivor memories at the bottom, and each lane's loop registers
sit in 17 columns of short strips between them. Gates that synthesis left
without a hierarchical name take the unit of the cells that they connect
to, so their colours are approximate.

**Status: signed off, release 1.1.** Release 1.1 is commit `8ece327`
(local tag `release-1.1`). Run 24 built it from a fresh clone with an
empty build folder: the flow (`make THREADS=14 views clock-report`, at
commit `af62ce8`, whose flow sources `8ece327` keeps) repeated run 23's
databases and views byte for byte, and after the clone moved to
`8ece327`, which adds only documents, views and the sign-off record, `make
signoff THREADS=14 SIGNOFF_ARGS=--release` rebuilt nothing but the clock
report and ended `SIGNOFF PASS sassuolo_sd: 31 passed; not applicable:
frozen, antenna, levels`, with `faults` 5 of 5 and `record` 21 of 21. The
project's own checks passed beside it (`5 passed, 0 failed`): the scan
shift simulation of all nine chains, the four-state reset simulation, the
final-database check (outline, utilization, SLVT share, slice columns,
chains) and the clock gating share. The pending list is empty. Release
1.0 (commit `0168a42`) stays as its notes below say.

## Targets and results

Figures come from run 24, the release run of commit `8ece327`
(`runs/14_release_1_1.rst`), whose databases equal run 23's. The sign-off
figures are in `runs/signoff.csv`, written by `signoff run --record` from
run 23 and matched by run 24's `record` check.

| target (specification) | measured | source |
|---|---|---|
| lanes: 4 planned, 3 accepted | 3 (nearer 51,000 cells) | `runs/01_lane_count.rst` |
| throughput: 750 real symbols per 1,000 cycles a lane | 2,250 with 3 lanes (750 a lane) | sign-off `bench`, `goals` |
| about 51,000 placed cells | 65,807 synthesized, 71,769 placed and routed (with trees, 2,066 hold cells, repair buffers and taps) | run 23 |
| 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +18.0 ps at SS in `func` (loop stage 1 to 2), +6.35 ns in `shift` | sign-off `slack` |
| hold met at every corner | +6.1 ps at FF, +7.9 ps at TT, +12.2 ps at SS, in both modes, with no ECO change | sign-off `slack` |
| port budgets (500, 750, 625 ps; 2.0 ns; 3.0 ns in shift) | `sdc`, `constrained` and `exceptions` pass; port register skew 13.7 ps at SS against 62.5 ps | sign-off |
| outline frozen with the RTL | die 175.554 x 146.610 um (25,738 um2), core 172.854 x 143.910 um; 56.0% at the floorplan, 59.9% routed | `goals`, `scripts/check_floorplan.tcl` |
| signal routing M1 to M7, M8 and M9 for power | 0 router violations, 0 shorts, 0 opens, no signal above M7 | sign-off `routing` |
| DRC and LVS: no class beyond a stock block's | `drc` and `lvs` pass (the deck ran on 54 of 270 windows, which sign-off draws) | sign-off |
| static IR drop at most 2% a rail | VDD 1.51%, VSS 1.60% (11.2 mV), with 16 um bump pads on the M9 straps | sign-off `ir` |
| power on the workload | 55.2 mW at TT, 40.3 mW of it in the macros (an estimate, typical-only macro views) | sign-off `power` |
| slew, capacitance, fanout | 0 pins over at SS, TT and FF; worst slew 301 ps against 320 ps | sign-off `electrical` |
| clock slew at most 60 ps at TT | 57.1 ps, 0 of 15,201 register clock pins over | sign-off `clocks` |
| clock skew | `clk` insertion 351 ps at SS, whole spread 80 ps, loop registers 23.7 ps against the 45 ps budget (15.6 ps at FF) | `scripts/clock_report.tcl` |
| SLVT at most 25% of cells | 0.6% | `scripts/check_floorplan.tcl` |
| loop registers in bit-slice columns through routing | all 4,347 in their columns | `scripts/check_floorplan.tcl` |
| full scan, nine chains | eight chains of 1,861 or 1,862 flops on `clk`, one of 310 on `ctl_clk`, ordered along the clock trees, all flushed in the final database | `scripts/scan_shift_sim.sh` |
| clock gating throughout | 271 gates, 69.57% of flops behind a gate against the floor of 69.5% | `scripts/clock_gating_report.tcl` |
| testbench on the RTL | 10 runs pass, coverage 100% of lines and branches, mutants 30 of 30 | sign-off `bench`, `coverage`, `mutants` |
| bench on the netlists | `gatesim` 20 of 20 items | sign-off |
| logic of the final netlist | `equiv`, `rtl`, `structure` and `crossings` pass | sign-off |
| own fault cases | `faults` 5 of 5 caught: the reset of `out_valid` (bench and four-state simulation), a cut scan chain, an ungrouped column register and a chain ending on a synchronizer's first stage | sign-off `faults` |
| no control output unknown after reset | 39 passed, 0 failed | `scripts/four_state_sim.sh` |
| flow time | 76.6 minutes from an empty build folder to the views on 15 cores (49 of detailed routing, at a peak of 30 GB), and 18.3 minutes of sign-off with the release bars and own checks | `runs/14_release_1_1.rst` |

Release 1.1 was held to these targets of its own, against release 1.0:

| figure | release 1.0 (run 18) | target | release 1.1 | |
|---|---|---|---|---|
| hold cells added by the flow | 7,877 | at most 2,000 | 2,066 (814 at the tree, 37 at global route, 1,215 delay cells) | missed by 66 |
| standard-cell area | 12,172 um2 | lower | 11,702 um2 | met |
| power on the workload at TT | 55.26 mW | lower | 55.17 mW | met |
| hold at FF, both modes, before any ECO | -5.1 ps (after swaps +0.8 ps) | at least +5 ps | +6.1 ps, and the ECO stage changed nothing | met |
| hold at TT, both modes | +5.4 ps | at least +5 ps | +7.9 ps | met |
| setup at SS in `func` | +14.7 ps | at least +10 ps | +18.0 ps | met |
| loop-register skew at SS | 22.4 ps | within 45 ps | 23.7 ps | met |
| every other sign-off figure and goal | pass | pass | pass, at the frozen outline with all 4,347 loop registers in their columns | met |

## Closed and open

Closed: the specification with its bit-exact reference model, the RTL at
three lanes frozen with its outline, clock gating throughout by a stated
rule, the self-checking testbench with the unclipped LLR case, coverage
and mutants in CI, the constraints of both modes, the whole flow from
synthesis to a routed GDS without a router violation, signed off with
sign-off's release bars at the release run of release 1.1 with the
project's own checks passing, and the project's own fault cases named in
sign-off's `faults` check. The hand-off views (GDS, abstract LEF, Liberty
at SS and FF, netlist, SPEF, SDC) build with `make views` and are
described in `doc/integration.rst`.

A mutant that drops the synchronized reset from the clock gate enable of
the distributor's `oldest` register survives every test, and it is proven
equal to the design. The first reset edge clears `open_number` and every
`outstanding` entry, so at the second edge the gate opens whenever
`oldest` is not 0, and the reset loads 0. Until then `oldest` reaches only
the next value of `in_ready`, which the same reset edge clears, so no
output can differ. `make formal-oldest` proves this by k-induction on a
model in which each clock gate is an enable flop, from an all-zero start,
with `scan_en` low and every reset held for at least two edges (the
integration notes ask for four), and searches the model with the gate
latches to 15 cycles. `make formal-oldest-faults` shows the proof failing
on a one-edge reset and on a dropped reset branch. Both run in CI.

Open:

- The flow adds 2,066 hold cells, 66 more than the 2,000 aimed at for
  release 1.1. Run 22, with delay cells under 15 ps at global route for
  every input, needed 1,583 but routed at +4.3 ps at FF; the data and
  macro inputs lose up to 12.6 ps of hold in routing, where their capture
  clock's gated branch gains wire delay, and run 23's margin of 18 ps for
  them took 483 cells more (`runs/14_release_1_1.rst`). Tightening the
  gated branches of the slots against their launch branches, or a margin
  by endpoint rather than by kind of input, has not been tried.
- Hold at FF passes by 6.1 ps. Sign-off's help on closing (section asap7,
  at 20,000 cells and more) reports that a top which times a block flat
  read hold inside it 4 to 6 ps worse than the block alone, so such a top
  may read as little as a picosecond or two at FF.
- The ECO stage cannot add cells locally. On run 22's routed database one
  delay cell made the detailed router work over the whole die (13.7
  minutes and 32 GB for its first iteration, 1,462 spacing violations on
  M1 and M2 in a clean database) and stop in its third iteration with
  DRT-1231 on a pin that the ECO had not touched. The stage therefore
  swaps threshold flavours only, and adds delay cells when
  `ECO_DELAY_CELLS=1`. Destroying the wires of the nets that DRT-1231
  names and routing again, as sign-off's help on closing suggests, has not
  been tried.
- Findings C2 to C5 of the review of the chain order
  (`doc/design_review.rst`) stay open in the flow: long scan links are
  mended by the repair of global route rather than buffered when the
  chains are ordered; the stitch's own guard against a chain ending on a
  synchronizer's first stage does not match the register's name, so only
  the floorplan check and sign-off's `crossings` hold that rule; unloaded
  buffers are removed in handle order; and a hold endpoint at an output
  port would stop the delay-cell step.
- The core reset runs do not tell apart a core side of the profile
  handshake that the core reset clears, because the core then serves the
  command again and its read word has no reset. The design keeps that side
  on the control reset, as design review finding R9 asks.
- The four-lane configuration passes the testbench and synthesizes, but
  it has not been placed, and the frozen outline holds three lanes.

## Release notes

### Release 1.1

Release 1.1 is commit `8ece327`, signed off by run 24 with
sign-off's release bars. The RTL, the testbench, the constraints, the
outline and the floorplan are those of release 1.0; only the back end of
the flow changed:

- the scan chains are ordered again after the clock tree, walking each
  clock tree depth first, so that consecutive flops share a leaf or its
  parent (links across leaf parents fell from 11,198 to 442), in eight
  balanced chains on `clk` and one on `ctl_clk`
  (`runs/13_scan_order.rst`, reviewed in `doc/design_review.rst`);
- each macro is clocked one tree level earlier, which brought the macros
  from 17 to 28 ps after the mean register arrival at FF (the clock-tree
  stage's estimate on release 1.0's tree) to -1.6 to +5.3 ps (the final
  clock report of run 23);
- the hold repair after the tree has a margin of 10 ps, and global route
  puts a delay cell before each macro input, and each register input
  whose launch clock leaves its capture leaf, that is under 15 ps (scan
  inputs) or 18 ps (data and macro inputs) at FF and has 100 ps of setup
  slack, margins set from the hold that routing took in run 22;
- the ECO stage swaps threshold flavours only, unless `ECO_DELAY_CELLS=1`;
- sign-off's `faults` check plants the project's own fault cases: the
  reset of `out_valid` (bench and four-state simulation) always, and a cut
  scan chain, an ungrouped column register and a chain ending on a
  synchronizer's first stage at a release.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| hold cells added by the flow | 7,877 | 2,066 |
| cells placed and routed | 77,973 | 71,769 |
| standard-cell area | 12,172 um2 | 11,702 um2 |
| power on the workload at TT | 55.26 mW | 55.17 mW |
| setup at SS | +14.7 ps | +18.0 ps |
| hold at FF, TT, SS | +0.8, +5.4, +12.1 ps | +6.1, +7.9, +12.2 ps |
| threshold swaps of the ECO stage | 19 | 0 |
| port register skew at SS | 53.4 ps | 13.7 ps |
| clock slew at TT | 55.5 ps | 57.1 ps |
| loop register skew at SS | 22.4 ps | 23.7 ps |
| wire length | 546,160 um | 543,337 um |

To rebuild release 1.1, check out `8ece327` into a fresh clone,
point `build/` at an empty folder with about 5 GB free, and run `make
signoff THREADS=14 SIGNOFF_ARGS=--release`. Run 24 took 76.6 minutes to the views and 18.3
minutes of sign-off on 15 cores; `git checkout release-1.1` names the
commit where the tag is kept.

### Release 1.0

Release 1.0 is commit `0168a42`, signed off by run 18 with sign-off's
release bars (`SIGNOFF PASS`, 30 passed, nothing pending). It contains the
RTL of three detector lanes, frozen with its outline at commit `3da9e03`,
with full scan in nine chains and clock gating throughout; the
specification, the reference model, the testbench with its ten runs and
the constraints of the `func` and `shift` modes; the flow from synthesis
to GDS, whose every stage repeats exactly at 14 threads (run 18 equals run
17 byte for byte); and its hand-off views. To rebuild it, check out
`0168a42` into a fresh clone, point `build/` at an empty folder with about
5 GB free, and run `make signoff THREADS=14 SIGNOFF_ARGS=--release`. On
15 cores this took 178 minutes to the views and 35 minutes of sign-off,
with a detailed-route peak of 31 GB. Its checkout still passes `signoff
lock` against the current lock. Its figures are kept in the first column
above and in `runs/11_release.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the function (lock, design, bench, coverage, mutants), the model self-test, the four-state reset simulation, the formal check of the `oldest` gate with its two faults, the flow through global placement with its checks (the column check seen failing on a register taken out of its column, and the chain check seen failing on a chain that ends on a synchronizer's first stage), and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan flops, power grid, slice placement, global placement, scan chains, detailed placement and repair, in `build/sassuolo_sd` |
| `make cts global-route route eco finish views` | clock tree, global routing and repair, detailed routing, ECO, fill and the hand-off views |
| `make signoff THREADS=14` | everything above from a clean checkout, then the whole `signoff run` beside the scan shift simulation of the final database, the four-state simulation, `scripts/check_floorplan.tcl` on the final database (outline, utilization, SLVT share, slice columns, chains) and the clock gating report; `THREADS` sets the threads of the clock tree and routing stages, whose results repeat exactly at a fixed count (runs 17 to 23 used 14); `SIGNOFF_ARGS=--release` adds sign-off's release bars, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` in a run of its own |
| `make image`, `make clock-report`, `make clock-gating-report`, `make power-sources` | the layout picture, the clock trees' skew and insertion delay at both corners, the share of flops behind a clock gate, and the bump feed points for the drop analysis |
| `make views`, `make handoff-views`, `make slice-place` | the hand-off views, their copy into `views/`, and the slice placement on its own (see `doc/integration.rst`) |
| `make formal-oldest`, `make formal-oldest-faults` | the proof that the `oldest` gate mutant equals the design, and the proof seen failing on its two faults |
| `tb/run_bench.sh` | the testbench's ten runs, outside the sign-off tool |
| `python3 model/generate_cases.py` | writes the testbench cases in `tests/cases` again |
| `scripts/scan_shift_sim.sh` | shifts a pattern through all nine scan chains of a stitched netlist |

`build/` may be a link to a folder elsewhere. Each stage saves a database,
and make restarts from the stage whose inputs changed in content. Each
source has a checksum stamp in `$(OUT)/stamps`, so a fresh checkout over a
kept build folder rebuilds nothing. To keep a stage despite an edit, give
make `-o` with the stage's output or with the source's stamp.

The project needs these tools of the machine: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. `.ci/run` installs `make` and `xvfb` from
Debian's packages and checks that the rest are present.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the block specification: data flow, bit-exact arithmetic, units, memories, clocks, lane count |
| `doc/interface.rst` | ports, registers, handshakes, resets and what happens where requests meet |
| `doc/floorplan.rst` | outline, lane bands, macros, loop columns, pins, power grid and scan chains, derived |
| `doc/integration.rst` | views, clocks, port budgets, test and power for chip integration |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `runs/runs.rst` | the table of flow runs, with a record of each run that decided something |
