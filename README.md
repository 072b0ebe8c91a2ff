# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC decoder.
It is one flat ASAP7 block at 800 MHz with three detector lanes and seven
SRAM macros, built from hand-written Verilog with the project's own Yosys
and OpenROAD Tcl flow.

![Routed design, cells coloured by lane and unit](doc/images/routed.png)

The picture (`make image`) shows run 17's routed design, which run 18
repeats, with every standard cell coloured by its lane and unit and the
routing left out. The window buffers and the profile table stand at the
top, the survivor memories at the bottom, and each lane's loop registers
sit in 17 columns of short strips between them. Gates that synthesis left
without a hierarchical name take the unit of the cells that they connect
to, so their colours are approximate.

**Status: signed off, release 1.0.** Release 1.0 is commit `0168a42`.
Run 18 built it from a fresh clone with an empty build folder by `make
signoff THREADS=14`, and `signoff run --release` ended `SIGNOFF PASS
sassuolo_sd: 30 passed; not applicable: frozen, antenna, levels, faults`.
The project's own checks passed beside it: the scan shift simulation of
all nine chains, the four-state reset simulation, the final-database
check (outline, utilization, SLVT share, slice columns, chains) and the
clock gating share. The pending list is empty. Run 18 repeats run 17
exactly: every database from synthesis to the final one is equal byte for
byte, and so are the committed views. Run 19 built commit `76369a4`,
whose layout is release 1.0's, again from a fresh clone on a replaced
machine, and `signoff run` ended `SIGNOFF PASS` with the same figures, the
committed views rebuilt equal and all 21 recorded figures matched
(`runs/12_replaced_machine.rst`).

## Targets and results

Figures come from run 18, the release run of commit `0168a42`
(`runs/11_release.rst`), and equal run 17's (`runs/10_routable_columns.rst`),
whose databases run 18 repeats, and run 19 of commit `76369a4` on a
replaced machine repeats them (`runs/12_replaced_machine.rst`). The
sign-off figures are in `runs/signoff.csv`, written by `signoff run
--record` from run 17 and matched by the sign-off runs of runs 18 and 19.

| target (specification) | measured | source |
|---|---|---|
| lanes: 4 planned, 3 accepted | 3 (nearer 51,000 cells) | `runs/01_lane_count.rst` |
| throughput: 750 real symbols per 1,000 cycles a lane | 2,250 with 3 lanes (750 a lane) | sign-off `bench`, `goals` |
| about 51,000 placed cells | 65,807 synthesized, 77,973 placed and routed (with trees, 7,877 hold buffers, repair buffers and taps) | run 18 |
| 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +14.7 ps at SS in `func` (loop stage 1 to 2), +6.35 ns in `shift` | run 18, sign-off `slack` |
| hold met at every corner | +0.8 ps at FF, +5.4 ps at TT, +12.1 ps at SS, in both modes | run 18, sign-off `slack` |
| port budgets (500, 750, 625 ps; 2.0 ns; 3.0 ns in shift) | `sdc`, `constrained` and `exceptions` pass; port register skew 53.4 ps at SS against 62.5 ps | run 18, sign-off |
| outline frozen with the RTL | die 175.554 x 146.610 um (25,738 um2), core 172.854 x 143.910 um; 56.0% at the floorplan, 61.8% routed | run 18, `goals`, `scripts/check_floorplan.tcl` |
| signal routing M1 to M7, M8 and M9 for power | 0 router violations, 0 shorts, 0 opens, no signal above M7 | run 18, sign-off `routing` |
| DRC and LVS: no class beyond a stock block's | `drc` and `lvs` pass (the deck ran on 54 of 270 windows, which sign-off draws) | run 18, sign-off |
| static IR drop at most 2% a rail | VDD 1.52%, VSS 1.60% (11.2 mV), with 16 um bump pads on the M9 straps | run 18, sign-off `ir` |
| power on the workload | 55.3 mW at TT, 40.3 mW of it in the macros (an estimate, typical-only macro views) | run 18, sign-off `power` |
| slew, capacitance, fanout | 0 pins over at SS, TT and FF; worst slew 306 ps against 320 ps | run 18, sign-off `electrical` |
| clock slew at most 60 ps at TT | 55.5 ps, 0 of 15,201 register clock pins over | run 18, sign-off `clocks` |
| clock skew | `clk` insertion 351 ps at SS, whole spread 80 ps, loop registers 22.4 ps against the 45 ps budget (17.2 ps at FF) | run 18, `scripts/clock_report.tcl` |
| SLVT at most 25% of cells | 0.6% | run 18, `scripts/check_floorplan.tcl` |
| loop registers in bit-slice columns through routing | all 4,347 in their columns | run 18, `scripts/check_floorplan.tcl` |
| full scan, nine chains | eight chains of 1,861 or 1,862 flops on `clk`, one of 310 on `ctl_clk`, all flushed in the final database | run 18, `scripts/scan_shift_sim.sh` |
| clock gating throughout | 271 gates, 69.57% of flops behind a gate against the floor of 69.5% | run 18, `scripts/clock_gating_report.tcl` |
| testbench on the RTL | 10 runs pass, coverage 100% of lines and branches, mutants 30 of 30 | sign-off `bench`, `coverage`, `mutants` |
| bench on the netlists | `gatesim` 20 of 20 items | run 18 |
| logic of the final netlist | `equiv`, `rtl`, `structure` and `crossings` pass | run 18 |
| no control output unknown after reset | 39 passed, 0 failed | `scripts/four_state_sim.sh`, run 18 |
| flow time | 52 min to global route, 110 min of detailed routing, 213 minutes from a clean checkout to the end of sign-off (run 19: 128 minutes of detailed routing, 213 in all) | run 18, `runs/11_release.rst`; run 19 |

## Closed and open

Closed: the specification with its bit-exact reference model, the RTL at
three lanes frozen with its outline, clock gating throughout by a stated
rule, the self-checking testbench with the unclipped LLR case, coverage
and mutants in CI, the constraints of both modes, and the whole flow from
synthesis to a routed GDS without a router violation, signed off with
sign-off's release bars at run 18 with the project's own checks passing. The hand-off views (GDS,
abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC) build with `make
views` and are described in `doc/integration.rst`.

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

- Hold at FF passes by 0.8 ps and at TT by 5.4 ps. The threshold swaps of
  the ECO stage mended the last 5.1 ps at FF without moving a wire, but
  sign-off's help on closing (section asap7, at 20,000 cells and more)
  reports that a top which times a block flat read hold inside it 4 to 6
  ps worse than the block alone, so such a top may read a miss at FF.
  The swaps cannot add that margin, and an ECO of delay cells with only
  the changed nets routed again has not been run
  (`runs/12_replaced_machine.rst`).
- A rerouting ECO costs more than the whole route on this design (a
  million router violations at 30% of the first iteration in run 17), so
  the ECO stage only swaps threshold flavours. A miss that swaps cannot
  mend needs the flow again from the stage that caused it.
- The clock-tree stage adds 7,877 hold buffers (+3.9% of cell area) for
  6,944 endpoints, the worst of them scan inputs, while the registers of
  `clk` arrive over 80 ps at SS. A tree balanced more tightly across the
  gated branches would need fewer.
- CI took 18.5 minutes on a quiet machine at commit `29dd8c2` (7
  passed, 0 failed), under its aim of 20, and 16.4 minutes at commit
  `76369a4` on the replaced machine beside the start of run 19.
  Synthesis and global placement (16 minutes) are its critical path, so a slower machine or a busy one
  takes it past 20 (24.3 minutes beside a sign-off run).
- The core reset runs do not tell apart a core side of the profile
  handshake that the core reset clears, because the core then serves the
  command again and its read word has no reset. The design keeps that side
  on the control reset, as design review finding R9 asks.
- The four-lane configuration passes the testbench and synthesizes, but
  it has not been placed, and the frozen outline holds three lanes.

## Release notes

Release 1.0 is commit `0168a42`, signed off by run 18 with sign-off's
release bars (`SIGNOFF PASS`, 30 passed, nothing pending). It contains:

- the RTL of three detector lanes, frozen with its outline at commit
  `3da9e03`, with full scan in nine chains and clock gating throughout;
- the specification, the bit-exact reference model, the testbench with
  its ten runs (the clipped and the unclipped LLR cases among them) and
  the constraints of the `func` and `shift` modes;
- the flow from synthesis to GDS, whose every stage repeats exactly at
  14 threads (run 18 equals run 17 byte for byte);
- the hand-off views in `views/` (abstract LEF, Liberty at SS and FF),
  which sign-off's `rebuilt` check compares with the views of each run,
  and `doc/integration.rst` for the GDS, netlist, SPEF and SDC that `make
  views` writes.

To rebuild it, check out `0168a42` into a fresh clone, point `build/` at
an empty folder with about 5 GB free, and run `make signoff THREADS=14
SIGNOFF_ARGS=--release`. On 15 cores this took 178 minutes to the views
and 35 minutes of sign-off, with a detailed-route peak of 31 GB.

What stays open is listed under Closed and open above: the 0.8 ps of hold
margin at FF, the hold buffers of the clock-tree stage, the core-reset
case of finding R9 and the unplaced four-lane configuration. The commits
after the release change no RTL and no flow stage, so they rebuild the
same layout. They make the column check find every loop register by its
prefix (4,347 on run 18's final database, and a failing case in CI), add
the proof of the `oldest` gate mutant, and bring CI to 18.5 minutes.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the function (lock, design, bench, coverage, mutants), the model self-test, the four-state reset simulation, the formal check of the `oldest` gate with its two faults, the flow through global placement with its checks (and the column check seen failing on a register taken out of its column), and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan flops, power grid, slice placement, global placement, scan chains, detailed placement and repair, in `build/sassuolo_sd` |
| `make cts global-route route eco finish views` | clock tree, global routing and repair, detailed routing, ECO, fill and the hand-off views |
| `make signoff THREADS=14` | everything above from a clean checkout, then the whole `signoff run` beside the scan shift simulation of the final database, the four-state simulation, `scripts/check_floorplan.tcl` on the final database (outline, utilization, SLVT share, slice columns, chains) and the clock gating report; `THREADS` sets the threads of the clock tree and routing stages, whose results repeat exactly at a fixed count (runs 17 and 18 used 14); `SIGNOFF_ARGS=--release` adds sign-off's release bars, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` in a run of its own |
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
