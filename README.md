# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC decoder.
It is one flat ASAP7 block at 800 MHz with three detector lanes and seven
SRAM macros, built from hand-written Verilog with the project's own Yosys
and OpenROAD Tcl flow.

![Routed design](doc/images/routed.png)

The picture (`make image`) shows the first routed database, run 10 of
`runs/runs.rst`, whose router was capped at two iterations and left 19,711
violations: M5 in red, M4 in orange, M6 in violet, cell outlines in grey.
The window buffers and the profile table lie at the top, the survivor
memories at the bottom, and the lane logic between them carries the
densest routing. `doc/images/placed.png` shows the placed design of run 5.

**Status: not signed off.** The RTL is frozen at commit `63177c3` with the
outline below. `make signoff` rebuilds everything from a clean checkout
and runs the whole sign-off beside the project's own checks. Its first
run (run 9) passed global routing without overflow, but uncapped detailed
routing left 56,254 violations after its first iteration of 101 minutes
and was stopped. A pass capped at two iterations (run 10) then went
through fill, views and the whole `signoff run`, on a dirty database with
19,711 router violations. That run ended `SIGNOFF FAIL`: it fails
`slack`, `electrical`, `clocks`, `ir`, `drc`, `lvs` and `routing`, and the
function, logic, power, constraint and placement checks pass. Its figures
are in `runs/signoff.csv`, written by `signoff run --record`. Open items are listed in
`signoff/pending` and below.

## Targets and results

Figures come from runs 9 and 10, `make route` and `make signoff` on a
fresh clone (commit `4a73e85`, with the stage scripts of commit
`fff8da6`), on the RTL of commit `63177c3`. Run 10 is sign-off's own
figure on extracted parasitics of a dirty routed database, so its timing
and drop figures show that database, not the design's reach. Run 9's
figures are the flow's own on global-route parasitics.

| target (specification) | measured | source |
|---|---|---|
| lanes: 4 planned, 3 accepted | 3 (nearer 51,000 cells) | `runs/01_lane_count.rst` |
| throughput: 750 real symbols per 1,000 cycles a lane | 2,250 with 3 lanes (750 a lane) | sign-off `bench`, `goals` |
| about 51,000 placed cells | 66,516 synthesized, 68,068 placed, 76,541 routed (with tree and repair buffers) | runs 9 and 10 |
| 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | +0.1 ps after global route and repair; -98.9 ps on the capped routed database (449 endpoints) | run 9; run 10, sign-off `slack` |
| hold met at FF | -27.1 ps at FF after global route; -32.9 ps at FF, -28.5 ps at SS on the capped database, mostly scan-in pins | run 9; run 10, sign-off `slack` |
| port budgets (500, 750, 625 ps; 2.0 ns; 3.0 ns in shift) | sign-off `sdc`, `constrained` and `exceptions` pass | run 10 |
| outline 1.2:1 at 56% starting utilization | frozen: die 175.554 x 146.610 um (25,738 um2), core 172.854 x 143.910 um (24,875 um2, 1.201:1); 56.1% at the floorplan, 61.4% routed | run 10, `doc/specification.rst` |
| signal routing M1 to M7, M8 and M9 for power | no signal wire above M7; 19,711 router violations after two capped iterations | run 10, `scripts/check_floorplan.tcl` |
| static IR drop at most 2% a rail | 17.4% on VDD, 12.5% on VSS, fed at 50 um bump pitch | run 10, sign-off `ir` |
| SLVT at most 25% of cells | 2.4% | run 10, `scripts/check_floorplan.tcl` |
| loop registers in bit-slice columns through routing | all 4,347 and the 232 column hold buffers inside their columns after routing | run 10, `scripts/check_floorplan.tcl` |
| full scan, nine chains | eight chains of 1,862 flops on `clk`, one of 310 on `ctl_clk`, all flushed in the final database | run 10, `scripts/scan_shift_sim.sh` |
| clock trees | `clk` insertion 358 ps, skew 113 ps at SS (208 and 68 ps at FF); `ctl_clk` 158 and 12 ps at SS; 6 clock pins over 60 ps slew at TT | run 10, `scripts/clock_report.tcl`, sign-off `clocks` |
| testbench on the RTL | 9 of 9 runs pass; coverage (90% lines and branches) and mutants pass | run 10 and CI |
| bench on the netlists | `gatesim` 18 of 18 items (synthesized and final netlist, three random starts and all ones) | run 10 |
| logic of the final netlist | `equiv`, `rtl`, `structure` and `crossings` pass | run 10 |
| placement, macros, grid, power | pass; 57.7 mW on the workload | run 10 |
| DRC and LVS | fail on the capped router's shorts and spacing errors (946 shorts in LVS); 10 M2 wires of the database are missing from the GDS | run 10, sign-off `drc`, `lvs` |
| no control output unknown after reset | 39 passed, 0 failed | `scripts/four_state_sim.sh`, run 10 |

## Closed and open

Closed: the specification with its bit-exact reference model, the full-size
RTL at three lanes, frozen with its outline, the self-checking testbench
(nine runs, throughput measured), coverage and mutants in CI, the
constraints of both modes, the flow through global routing with scan
flops, clock gates, nine stitched scan chains, designed clock trees and
every loop register in its bit-slice column, the clock-domain crossings
listed for sign-off, and `make signoff` run end to end from a clean
checkout to a first, dirty GDS (run 10).

Open, with the figure and cause in `signoff/pending`:

- Detailed routing does not converge within a working session: run 9's
  first iteration took 101 minutes on eight threads and left 56,254
  violations, most on M2 and M3 (`runs/06_detailed_route.rst`), and two
  capped iterations still left 19,711 (`runs/07_capped_route.rst`). The
  grid's 13,000 rail stacks from M2 to M8 are a candidate cause, not yet
  proven. So the routed database, GDS and views are dirty.
- The static drop is 17.4% on VDD against 2%. The M8 straps are too thin
  to carry current between the M9 straps, so the grid needs a redesign.
- The GDS lacks 10 M2 wires of the database, which DRC and LVS report.
- Hold at FF is 27 ps short on global-route parasitics and 33 ps on the
  capped routed database. The ECO stage (`flow/eco.tcl`) repairs hold on a
  clean routed database and passes a capped one on, so it has not run
  yet.
- The floorplan leaves the macros' M4 pins between tracks. The
  detailed-route stage moves each macro onto the tracks by under one pitch,
  which belongs in the floorplan.
- Legalizing each repair moves cells across the whole design (13,400 um in
  total after global routing), which cost 266 ps of setup before the
  threshold swaps recovered it. Only new and resized cells should move.
- Narrow control registers are not behind clock gates.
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
- Stages are rebuilt when an input file is newer, not when its content
  changes, so a fresh checkout rebuilds every stage.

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
and make restarts from the stage whose inputs changed.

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
