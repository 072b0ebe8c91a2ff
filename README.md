# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC decoder.
It is one flat ASAP7 block at 800 MHz with three detector lanes and seven
SRAM macros, built from hand-written Verilog with the project's own Yosys
and OpenROAD Tcl flow.

![Routed design](doc/images/routed.png)

The picture (`make image`) shows the routed database of runs 11 and 12 of
`runs/runs.rst` (run 12 repeats run 11 and drew the same picture), whose
router was capped at two iterations: M5 in red, M4 in orange, M6 in
violet, M7 in teal, cell outlines in grey. The window buffers and the
profile table lie at the top, the survivor memories at the bottom, and the
lane logic between them carries the densest routing.
`doc/images/placed.png` shows the placed design of run 5.

**Status: not signed off.** The RTL is frozen at commit `63177c3` with the
outline below. `make signoff` rebuilds everything from a clean checkout
and runs the whole sign-off beside the project's own checks. Detailed
routing has not yet been run to zero violations: each of its first two
iterations routes every net of the design and takes an hour or more on 14
threads, so a routed database within one working session comes from a
router capped at two iterations. Run 12, the committed flow rebuilt on a
fresh machine, repeated run 11 exactly: 9,282 router violations left there
against 19,711 in run 10. Its whole `signoff run` ended `SIGNOFF OPEN`
with 22 checks passed, the static drop among them (1.59%), and `routing`,
`drc`, `lvs`, `slack`, `clocks` and `electrical` open. Its figures are in
`runs/signoff.csv`, written by `signoff run --record`. Run 12's ECO stage
had dropped the router's 156,477 patches from the database; with them
kept (run 14, the same routed database), sign-off's routing markers fell
from 46,321 to 8,320 and its DRC keeps 425 markers, all in tiles that
hold router violations. Open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from run 12 (`runs/09_fresh_machine.rst`): the flow of commit
`64ae259` rebuilt from synthesis, routed with the router capped at two
iterations, then ECO pass-through, fill, views and `make signoff`, on the
RTL of commit `63177c3`. Sign-off's timing figures are on extracted
parasitics of a dirty routed database, so they show that database, not
the design's reach. The global-route figures are the flow's own. The
global-route stage has changed since (run 13, delay cells for hold), and
that change has not yet been routed. Run 14 took run 12's routed
database through the ECO stage of commit `d76e3d6`, which keeps the
router's patches, and ran sign-off's `drc`, `lvs` and `routing` on it.

| target (specification) | measured | source |
|---|---|---|
| lanes: 4 planned, 3 accepted | 3 (nearer 51,000 cells) | `runs/01_lane_count.rst` |
| throughput: 750 real symbols per 1,000 cycles a lane | 2,250 with 3 lanes (750 a lane) | sign-off `bench`, `goals` |
| about 51,000 placed cells | 66,516 synthesized, 67,804 placed, 76,793 routed (with tree, repair buffers and taps) | run 12 |
| 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | 0.0 ps after global route and repair; -97.7 ps on the capped routed database (420 endpoints) | run 12, flow and sign-off `slack` |
| hold met at FF | -15.6 ps at FF after global route and -15.0 ps on the capped database, on one scan-in pin; +5.0 ps at global route with the delay cells of run 13 | run 12, sign-off `slack`; run 13 |
| port budgets (500, 750, 625 ps; 2.0 ns; 3.0 ns in shift) | sign-off `sdc`, `constrained` and `exceptions` pass | run 12 |
| outline 1.2:1 at 56% starting utilization | frozen: die 175.554 x 146.610 um (25,738 um2), core 172.854 x 143.910 um (24,875 um2, 1.201:1); 56.1% at the floorplan, 61.6% routed | run 12, `doc/specification.rst` |
| signal routing M1 to M7, M8 and M9 for power | no signal wire above M7; 9,282 router violations after two capped iterations, 8,320 sign-off routing markers | run 12, `scripts/check_floorplan.tcl`; run 14, sign-off `routing` |
| static IR drop at most 2% a rail | 1.59% (11.1 mV), with 16 um bump pads on the M9 straps | run 12, sign-off `ir` |
| power on the workload | 57.7 mW, register files at their Liberty figures | run 12, sign-off `power` |
| SLVT at most 25% of cells | 2.9% | run 12, `scripts/check_floorplan.tcl` |
| loop registers in bit-slice columns through routing | all 4,569 inside their columns after routing | run 12, `scripts/check_floorplan.tcl` |
| full scan, nine chains | eight chains of 1,862 flops on `clk`, one of 310 on `ctl_clk`, all flushed in the final database | run 12, `scripts/scan_shift_sim.sh` |
| clock trees | `clk` insertion 362 ps, skew 79 ps at SS (211 and 48 ps at FF); `ctl_clk` 159 and 13 ps at SS; 8 clock pins over 60 ps slew at TT | run 12, `scripts/clock_report.tcl`, sign-off `clocks` |
| testbench on the RTL | 9 of 9 runs pass; coverage (90% lines and branches) and mutants pass | run 12 and CI |
| bench on the netlists | `gatesim` 18 of 18 items (synthesized and final netlist) | run 12 |
| logic of the final netlist | `equiv`, `rtl`, `structure` and `crossings` pass | run 12 |
| placement, macros, grid | pass | run 12 |
| DRC and LVS | open on the capped router's shorts and spacing errors: 12 DRC rules with 2 to 222 markers each, 663 shorts in LVS; the router's patches now reach the GDS | run 14, sign-off `drc`, `lvs` |
| no control output unknown after reset | 39 passed, 0 failed | `scripts/four_state_sim.sh`, run 12 |

## Closed and open

Closed: the specification with its bit-exact reference model, the full-size
RTL at three lanes, frozen with its outline, the self-checking testbench
(nine runs, throughput measured), coverage and mutants in CI, the
constraints of both modes, the flow through global routing with scan
flops, clock gates, nine stitched scan chains, designed clock trees and
every loop register in its bit-slice column, the clock-domain crossings
listed for sign-off, `make signoff` run end to end from a clean checkout
(runs 10 and 12), the mesh power grid with its drop met (run 12), macros
on the M4 tracks from the floorplan on, legalization that moves only new
and resized cells, a GDS stream-out that keeps every wire and patch of the
database (runs 12 and 14), and stage rebuilds by content.

Open, with the figure and cause in `signoff/pending`:

- Detailed routing has not been run to zero violations. Its first
  iteration took 59 minutes on 14 threads and left 39,333 violations in
  run 12 (56,254 in run 10), most of them on M2, and the second took 94
  minutes and left 9,282. The flow up to global routing takes two hours,
  so an uncapped run does not fit in a working session after a full
  rebuild; it can start at once from a kept global-route database, which
  the content-based rebuild keeps.
- The routed database, GDS and views are therefore dirty, and sign-off
  leaves `routing`, `drc`, `lvs`, `slack`, `clocks` and `electrical` open
  on them (run 14 with the router's patches kept: 8,320 routing markers,
  12 DRC rules with 2 to 222 markers each, 663 LVS shorts).
- Hold at FF is 15.0 ps short on one scan-in pin in run 12. The delay
  cells that the global-route stage now adds met hold at global route in
  run 13, but have not been routed yet.
- The ECO stage reroutes the nets that it changes, and this router version
  then routes every net again, so an ECO that adds cells costs a whole
  detailed route; timing has to be met before detailed routing.
- The M5 straps over the macros are added by the detailed-route stage, as
  they were in runs 11 and 12. They belong in the grid stage.
- Narrow control registers (pointers, counters, state machines) are not
  behind clock gates.
- One mutant survives the testbench: the write clock of a window buffer
  inverted. Writes then land half a cycle early, which no port shows,
  because no read ever meets a write on one address.
- The core reset runs do not tell apart a core side of the profile
  handshake that the core reset clears, because the core then serves the
  command again and its read word has no reset. The design keeps that side
  on the control reset, as design review finding R9 asks.
- About 95% of the LLRs of the workload cases are clipped at 31, because
  the four final paths agree on most delivered levels. LLR magnitudes are
  therefore tested mainly by the corner case.
- The four-lane configuration passes the testbench (3,000 symbols per
  1,000 cycles) and synthesizes, but it has not been placed.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the function (lock, design, bench, coverage, mutants), the model self-test, the four-state reset simulation, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan flops, power grid, slice placement, global placement, scan chains, detailed placement and repair, in `build/sassuolo_sd` |
| `make cts global-route route eco finish views` | clock tree, global routing and repair, detailed routing, ECO, fill and the hand-off views |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` beside the scan shift simulation of the final database, the four-state simulation and `scripts/check_floorplan.tcl` on the final database (outline, utilization, SLVT share, slice columns, chains) |
| `make image`, `make clock-report`, `make power-sources` | the layout picture, the clock trees' skew and insertion delay at both corners, and the bump feed points for the drop analysis |
| `tb/run_bench.sh` | the testbench's nine runs, outside the sign-off tool |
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
