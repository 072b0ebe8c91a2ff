# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC decoder.
It is one flat ASAP7 block at 800 MHz with three detector lanes and seven
SRAM macros, built from hand-written Verilog with the project's own Yosys
and OpenROAD Tcl flow. A four-lane derivative with nine macros is built
from the same sources as a second hard block (see Four-lane derivative
below).

![Routed three-lane design, cells coloured by lane and unit](doc/images/routed.png)

The picture (`make image`) shows run 27's routed three-lane design, the
release 1.2 build, with every standard cell coloured by its lane and unit
and the routing left out. The window buffers and the profile table stand
at the top, the survivor memories at the bottom, and each lane's loop
registers sit in 17 columns of short strips between them. Gates that
synthesis left without a hierarchical name take the unit of the cells
that they connect to, so their colours are approximate.

**Status: release 1.2, both blocks.** Release 1.2 holds the three-lane
block and the four-lane derivative, built by one flow. Run 27
(`runs/16_release_1_2.rst`) built both from a fresh clone of commit
`269ec74` with empty build folders at 14 threads, each detailed route
alone under the memory cap, and recorded their figures with `--record`
sign-off runs. The clone then moved to the release commit `c094bf2`,
which changes no flow source (views, pictures, the sign-off record and
documents), so make rebuilt nothing there but the clock reports, and
`make signoff THREADS=14 SIGNOFF_ARGS=--release` ended `SIGNOFF PASS
sassuolo_sd: 31 passed` and `SIGNOFF PASS sassuolo_sd_4lane: 31 passed`
(not applicable: frozen, antenna, levels), each with `faults` 5 of 5,
`record` 21 of 21 and `lock` passed, and the project's own checks `5
passed, 0 failed` beside each. The sign-off pending list is empty. These
README figures are from run 27 and describe commit `c094bf2`, whose
documents the next commits complete. The flow now meets hold at FF with margin before any
ECO in both blocks (+8.7 ps and +8.9 ps), and setup at SS by +23.6 ps and
+18.4 ps. Release 1.1 (`8ece327`) and release 1.0 (`0168a42`) stay as their
notes say, except that their checkouts now fail the current lock.

## Targets and results

The two tables below keep release 1.1's figures against the
specification and run 25's rebuild of main. Release 1.2's figures for
both blocks, from run 27, are in the release 1.2 notes.

Figures in the first two tables come from run 24, the release run of
commit `8ece327` (`runs/14_release_1_1.rst`), whose databases equal run
23's. Release 1.1's sign-off figures are in `runs/signoff.csv` at that
commit, written by `signoff run --record` from run 23 and matched by run
24's `record` check. On main that file now holds run 25's three-lane
figures and run 26's four-lane figures, each written by a `--record` run.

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

Main's three-lane block, rebuilt by run 25, against release 1.1:

| figure | release 1.1 (run 24) | main (run 25) |
|---|---|---|
| setup at SS in `func` | +18.0 ps | +11.1 ps |
| hold at FF, TT, SS, both modes | +6.1, +7.9, +12.2 ps | +5.5, +10.7, +13.9 ps |
| setup in `shift` | +6.35 ns | +6.35 ns |
| hold cells added by the flow | 2,066 | 2,164 (821 at the tree, 40 at global route, 1,303 delay cells) |
| scan links buffered at the chain order | none | 333 (324 links and 9 chain ends over 20 um) |
| cells placed and routed, standard-cell area | 71,769, 11,702 um2 | 72,191, 11,732 um2 |
| power on the workload at TT | 55.17 mW | 55.17 mW |
| static drop VDD, VSS | 1.51%, 1.60% | 1.51%, 1.60% |
| clock slew at TT, port register skew at SS | 57.1 ps, 13.7 ps | 56.5 ps, 14.2 ps |
| detailed routing | 48.7 min, 30 GB | 53.8 min in the router (beside other runs), 30.6 GB |

## Closed and open

Closed: the specification with its bit-exact reference model, the RTL at
three lanes frozen with its outline (changed since only by the define
`SASSUOLO_SD_LANES`, default 3, that selects the lane count, and with the
three-lane netlist unchanged by it), clock gating throughout by a stated
rule, the self-checking testbench with the unclipped LLR case, coverage
and mutants in CI, the constraints of both modes, the whole flow from
synthesis to a routed GDS without a router violation, signed off with
sign-off's release bars at the release runs of release 1.1 and of release
1.2 (both blocks) with the project's own checks passing, and the project's own fault cases named in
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

- The flow adds 2,169 hold cells to the three-lane block in release 1.2
  (run 27), 169 more than the 2,000 aimed at for release 1.1, and 3,054
  to the four-lane block. Run 22, with delay cells under 15 ps for every
  input, needed 1,583 but routed at +4.3 ps at FF (`runs/14_release_1_1.rst`).
  `make hold-loss` now shows that most inputs lose under 11 ps in routing,
  so a margin by endpoint for data inputs, in place of 18 ps for all of
  them, may save cells. It has not been tried. Tightening the gated
  branches of the slots against their launch branches has not been tried
  either.
- Hold at FF passes by 8.7 ps in the three-lane block and 8.9 ps in the
  four-lane block. Sign-off's help on closing (section asap7, at 20,000
  cells and more) reports that a top which times a block flat read hold
  inside it 4 to 6 ps worse than the block alone, so such a top may read
  about 3 ps at FF.
- The ECO stage cannot add cells locally. On run 22's routed database one
  delay cell made the detailed router work over the whole die (13.7
  minutes and 32 GB for its first iteration, 1,462 spacing violations on
  M1 and M2 in a clean database) and stop in its third iteration with
  DRT-1231 on a pin that the ECO had not touched. The stage therefore
  swaps threshold flavours only, and adds delay cells when
  `ECO_DELAY_CELLS=1`. Destroying the wires of the nets that DRT-1231
  names and routing again, as sign-off's help on closing suggests, has not
  been tried.
- Findings C2 to C5 of the review of the chain order are fixed in main
  (runs 25 and 26). The delay-cell step's skip of port endpoints (C5) has
  not been reached by any run, since no port endpoint comes near the
  margin.
- The core reset runs do not tell apart a core side of the profile
  handshake that the core reset clears, because the core then serves the
  command again and its read word has no reset. The design keeps that side
  on the control reset, as design review finding R9 asks.
- At four lanes one drawn control mutant survives: lane 0's
  `buffer_release` stuck at 1 (`rtl/search_loop.v`, stage 7). It changes
  no output beat, only single cycles of `in_ready`, which the locked
  testbench does not check, so no case data can kill it (finding E1 in
  `doc/design_review.rst`, `runs/16_release_1_2.rst`). A check in the
  `workload` run at four lanes that every refused beat opens a window at
  least 27 numbers above the oldest undelivered one would kill it, and
  needs a change to the locked testbench and a stated rule for `in_ready`.

## Four-lane derivative

The four-lane derivative is the configuration that the specification
plans: four lanes and nine macros, 3,000 real symbols per 1,000 cycles
(1.2 GBaud, 4.8 Gb/s at 800 MHz). It is built from the same RTL,
testbench, constraints and flow scripts as the three-lane block. Its
design description `design_4lane.json` sets the define
`SASSUOLO_SD_LANES` to 4, `make VARIANT=4lane` builds it in
`build/sassuolo_sd_4lane`, and `signoff/sassuolo_sd_4lane.toml` signs it
off against the locked `signoff/sassuolo_sd_4lane.limits.toml`. The cell
and top module keep the name `sassuolo_sd`, and the hand-off views are in
`views/4lane`.

![Routed four-lane design, cells coloured by lane and unit](doc/images/routed_4lane.png)

**Status: released in release 1.2 (run 27).** Run 26
(`runs/15_four_lane.rst`) was its first pass, with the flow sources of
commit `1cb59dc`. Run 27 built it again with the hold fix and signed it
off with the release bars (`runs/16_release_1_2.rst`; its figures are in
the release 1.2 notes). The outline is fixed at die 197.478 x 164.970 um
(32,578 um2), which the locked limits now hold as a goal, and core
194.778 x 162.270 um (31,606 um2). The picture is run 27's layout, and
the table below is run 26's.

| figure | three-lane release 1.1 (run 24) | four-lane first pass (run 26) |
|---|---|---|
| synthesized cells, placed cells, hold cells | 65,807 / 71,769 / 2,066 | 85,408 / 94,174 / 3,045 (1,159 at the tree, 71 at global route, 1,815 delay cells) |
| die and core, utilization at the floorplan and routed | 175.554 x 146.610 um; 56.0% / 59.9% | 197.478 x 164.970 um, core 194.778 x 162.270 um; 56.0% / 60.3% |
| setup at SS in `func`, after placement and routed | +18.0 ps routed | -0.0 ps after placement, +9.8 ps routed |
| hold at FF, TT and SS in both modes | +6.1 / +7.9 / +12.2 ps | +5.4 / +16.9 / +28.7 ps, the same in both modes |
| shift mode setup | +6.35 ns | +6.31 ns |
| router violations, global-route overflow | 0 / 0 | 0 / 0 |
| static drop VDD, VSS; bump pitch | 1.51% / 1.60%; 50 um | 1.32% / 1.38%; 45 um (estimate at the floorplan 1.33% / 1.39%) |
| power on the workload at TT | 55.17 mW | 70.6 mW (an estimate, typical-only macro views) |
| clock slew at TT, loop-register skew at SS | 57.1 ps / 23.7 ps | 58.3 ps / 28.0 ps |
| SLVT share, loop registers in columns | 0.6% / 4,347 of 4,347 | 0.8% / 5,796 of 5,796 |
| chains, clock gating share | 9 chains / 69.57% | 9 chains (8 of 2,436 or 2,437 flops on `clk`, 310 on `ctl_clk`) / 69.15% (floor 69.0% at four lanes) |
| detailed-route time and peak memory | 49 min / 30 GB | 63.5 min / 37.9 GB (34.9 GB in the first iteration), alone under a 44 GB cap |
| sign-off verdict and failing checks | SIGNOFF PASS | `SIGNOFF FAIL sassuolo_sd_4lane: 30 passed; failed: record` (no recorded figures yet), then `SIGNOFF PASS sassuolo_sd_4lane: 30 passed; not applicable: frozen, antenna, levels, record` in a `--record` run of its own, which wrote its figures to `runs/signoff.csv` |

The numbers in this table come from run 26's sign-off (`runs/15_four_lane.rst`),
except the hold-cell and cell counts, which are read from its final
database, and the route time and memory, which come from the route log and
the memory cap.

Closed for the derivative: its design description, sign-off
configuration and outline; the bench in CI (4 lanes read from the
identification register, 3,000 symbols per 1,000 cycles); the floorplan by
the plan's rule with all 5,796 loop registers in their columns through
routing; the long paths budgeted before placement and reported by name
(`make long-paths`, `make long-paths-placed`); the bump pitch chosen from
the drop estimate; setup after placement at -0.0 ps against the -62.5 ps
allowed; nine chains ordered along the trees and flushed by the shift
simulation; a route with no violation under the memory cap; and a whole
sign-off run in both modes that passed, with its figures recorded.

Open for the derivative:

- The surviving control mutant at four lanes (see Closed and open above).
- Lane 0's beat registers keep the least slack of the named long paths
  (33.7 ps after placement in runs 26 and 27), since the placer draws them
  towards the packer.
- Its power and drop rest on the macros' typical-only views, and the
  drop on the bump plan that the integration notes state (45 um, VDD on
  the core centre; the estimate reaches 1.8% with the array off that
  lattice).

## Release notes

### Release 1.2

Release 1.2 is commit `c094bf2` (local tag `release-1.2`). It holds both
blocks: `sassuolo_sd` with three lanes and the four-lane derivative
(`make VARIANT=4lane`, four lanes, nine macros, 3,000 real symbols per
1,000 cycles, 1.2 GBaud). Changes since release 1.1:

- the define `SASSUOLO_SD_LANES` (default 3) selects the lane count, and
  `design_4lane.json` sets it to 4; the three-lane netlist is unchanged by it;
- the chain-order fixes C2 to C5 of the design review: long scan links
  buffered at the chain order through the resizer, one chain-end guard
  for the stitch and the order, buffers removed in name order, and port
  endpoints skipped by the delay-cell step and the hold table;
- the hold fix (E2): global route keeps 22 ps of hold at FF before a
  chain head launched by a `scan_in` port and before a scan link into a
  split clock leaf from outside it, the two kinds of endpoint that lost
  13.8 and 14.9 ps in routing, and repairs setup to 10 ps above zero;
- `make hold-loss`, the hold lost in routing by kind of endpoint;
- no case data was added: the four-lane control mutant that survives
  cannot be reached by stimulus (E1, below).

| figure (run 27 unless said) | release 1.1 (run 24) | three lanes | run 26 (four lanes) | four lanes |
|---|---|---|---|---|
| sign-off with the release bars | PASS, faults 5 of 5 | `SIGNOFF PASS sassuolo_sd: 31 passed`, faults 5 of 5, record 21 of 21, lock passed, nothing pending | not run | `SIGNOFF PASS sassuolo_sd_4lane: 31 passed`, faults 5 of 5 (the three layout faults planted at four lanes), record 21 of 21, lock passed, nothing pending |
| synthesized / placed and routed / hold cells | 65,807 / 71,769 / 2,066 | 65,807 / 72,207 / 2,169 (821 tree, 41 global route, 1,307 delay cells) | 85,408 / 94,174 / 3,045 | 85,408 / 94,213 / 3,054 (1,159 tree, 70 global route, 1,825 delay cells) |
| setup at SS in `func`: after placement, at global route, routed | +18.0 ps routed | -, +10.2 ps, +23.6 ps | -0.0, +0.1, +9.8 ps | -0.0, +10.0, +18.4 ps |
| hold at FF before the ECO stage, after it | +6.2 ps, nothing to repair | +8.7 ps, nothing to repair | +1.9 ps, +5.4 ps after 1 swap | +8.9 ps, nothing to repair |
| hold at FF, sign-off, both modes | +6.1 ps | +8.7 ps | +5.4 ps | +8.9 ps |
| router violations, global-route overflow | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| power on the workload at TT (estimate) | 55.17 mW | 55.18 mW | 70.6 mW | 70.6 mW |
| static drop VDD, VSS; bump pitch | 1.51%, 1.60%; 50 um | 1.51%, 1.60%; 50 um | 1.32%, 1.38%; 45 um | 1.32%, 1.38%; 45 um, VDD on the core centre |
| clock: loop-register skew at SS, port registers from the mean at SS | 23.7 ps, 20.2 ps | 22.6 ps, 17.3 ps | 28.0 ps, 38.6 ps | 26.7 ps, 38.4 ps |
| SLVT share; loop registers in columns | 0.6%; 4,347 of 4,347 | 1.0%; 4,347 of 4,347 | 0.8%; 5,796 of 5,796 | 0.9%; 5,796 of 5,796 |
| die, `goals` | 175.554 x 146.610 um | 175.554 x 146.610 um, 6 of 6 | 197.478 x 164.970 um | 197.478 x 164.970 um, 6 of 6 |
| standard-cell area, wire length | 11,702 um2, 543,337 um | 11,734 um2, 544,080 um | 15,306 um2, 718,810 um | 15,309 um2, 718,830 um |
| mutants: all, control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (the survivor of E1) |
| detailed route: time, peak | 48.7 min, 30 GB | 46.1 min, 30.5 GB | 63.5 min, 37.9 GB | 61.4 min, 37.9 GB |
| flow to the views; sign-off with own checks | 76.6 min; 18.3 min | 75 min (08:37 to 09:52); 19.2 min (13:23 to 13:42, beside the four-lane sign-off and a CI run) | about 100 min | 141 min (08:37 to 10:58, its route waited 38 min for the three-lane route); 26.8 min (13:24 to 13:51, beside the three-lane sign-off and a CI run) |

Both blocks rebuild from a fresh clone of `c094bf2` with `build/` an empty
folder (about 10 GB free for both): `make signoff THREADS=14
SIGNOFF_ARGS=--release` for the three-lane block and `make VARIANT=4lane
signoff THREADS=14 SIGNOFF_ARGS=--release` for the derivative. Run the two
detailed routes one after the other (30 and 38 GB). `git checkout
release-1.2` names the commit where the tag is kept.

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
commit where the tag is kept. The four-lane limits
(`signoff/sassuolo_sd_4lane.limits.toml`) joined the lock after this
release, so its checkout no longer passes the current lock. Beside the
lock, `signoff lock` there ends `LOCK FAIL` (1 of 4 locked files missing),
and `signoff run` fails its `lock` check (`SIGNOFF FAIL sassuolo_sd (not
signed off): 0 passed; failed: lock` with `--only lock`), so a rebuild's
sign-off fails on `lock` whatever its other checks give. Without the lock
beside the checkout, `lock` is not applicable (`LOCK N/A`) and the rest
of the sign-off judges the rebuild. Neither case was followed by a whole
rebuild and sign-off (`runs/16_release_1_2.rst`).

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
with a detailed-route peak of 31 GB. Its checkout no longer passes the
current lock: beside it, `signoff lock` ends `LOCK FAIL`, since the
four-lane limits joined the lock after the release, and a rebuild's
sign-off fails on `lock`. Without the lock beside it, `lock` is not
applicable and the other checks judge the rebuild, as for release 1.1.
Its figures are kept in `runs/11_release.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the function (lock, design, bench, coverage, mutants), the four-lane configuration's design and bench checks (held to 4 lanes and 3,000 symbols per 1,000 cycles), the model self-test, the four-state reset simulation, the formal check of the `oldest` gate with its two faults, the flow through global placement with its checks (the column check seen failing on a register taken out of its column, the chain check seen failing on a chain that ends on a synchronizer's first stage, and the stitch's chain-end guard seen failing with the old name pattern), and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan flops, power grid, slice placement, global placement, scan chains, detailed placement and repair, in `build/sassuolo_sd` |
| `make VARIANT=4lane ...` | any target for the four-lane derivative: `design_4lane.json`, `build/sassuolo_sd_4lane`, `signoff/sassuolo_sd_4lane.toml`, `views/4lane` |
| `make cts global-route route eco finish views` | clock tree, global routing and repair, detailed routing (under a memory cap of `ROUTE_MEMORY_CAP_GB`, 44 by default, which stops the router with a message), ECO, fill and the hand-off views |
| `make signoff THREADS=14` | everything above from a clean checkout, then the whole `signoff run` beside the scan shift simulation of the final database, the four-state simulation, `scripts/check_floorplan.tcl` on the final database (outline, utilization, SLVT share, slice columns, chains) and the clock gating report; `THREADS` sets the threads of the clock tree and routing stages, whose results repeat exactly at a fixed count (runs 17 to 23 used 14); `SIGNOFF_ARGS=--release` adds sign-off's release bars, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` in a run of its own |
| `make image`, `make clock-report`, `make clock-gating-report`, `make power-sources` | the layout picture, the clock trees' skew and insertion delay at both corners, the share of flops behind a clock gate, and the bump feed points for the drop analysis |
| `make long-paths`, `make long-paths-placed` | the long paths between units by name, at global placement and after placement (`doc/floorplan.rst`) |
| `make hold-loss` | the hold lost at FF from global route to the routed database, by input and by launch (port, into a split clock leaf, other), from the endpoints under 20 ps |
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
