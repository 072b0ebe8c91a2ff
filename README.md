# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC decoder.
It is one flat ASAP7 block at 800 MHz with three detector lanes and seven
SRAM macros, built from hand-written Verilog with the project's own Yosys
and OpenROAD Tcl flow.

![Placed design](doc/images/placed.png)

The picture shows the placed design of run 5 (see `runs/runs.rst`): the
three lane bands with their column strips, the window buffers at the top,
the profile table on the north edge and the survivor memories at the south
edge. No routed picture exists yet.

**Status: not signed off.** The RTL is frozen at commit `63177c3` with the
outline below. `make signoff` rebuilds everything from a clean checkout
and runs the whole sign-off beside the project's own checks. Its first
run (run 9) passed global routing without overflow, but uncapped detailed
routing left 56,254 violations after its first iteration of 101 minutes
and was stopped. A capped pass of two iterations (run 10) then hands a
dirty routed database to fill, views and the whole `signoff run`; it was
still routing when this README was written, so there is no GDS or whole
sign-off figure yet. Open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from run 9, `make route` on a fresh clone (commit `4a73e85`,
with the stage scripts of commit `340f2a2`), on the RTL of commit
`63177c3`, except where the row says otherwise. Flow figures are the
flow's own, on estimated or global-route parasitics, and are not sign-off
figures. Rows marked "trial" come from `signoff --only` on run 7's
global-route database after fill (no detailed routing).

| target (specification) | measured | source |
|---|---|---|
| lanes: 4 planned, 3 accepted | 3 (nearer 51,000 cells) | `runs/01_lane_count.rst` |
| throughput: 750 real symbols per 1,000 cycles a lane | 2,250 with 3 lanes (750 a lane) | bench run `workload`, `signoff --only design,bench,goals` |
| about 51,000 placed cells | 66,516 synthesized, 68,068 placed | run 9 (as run 5) |
| 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | +0.1 ps after global route and repair (placement -23.8 ps, clock tree 0.0 ps) | run 9, `runs/06_detailed_route.rst` |
| hold met at FF | -27.1 ps at FF, -18.6 ps at SS after global route; left to the ECO stage | run 9 |
| port budgets (500, 750, 625 ps; 2.0 ns; 3.0 ns in shift) | written in `constraints/`; `signoff --early` passes `sdc`, `constrained`, `exceptions` | CI |
| outline 1.2:1 at 56% starting utilization | frozen: die 175.554 x 146.610 um (25,738 um2), core 172.854 x 143.910 um (24,875 um2, 1.201:1); 56.1% at the floorplan, 57.8% after placement | run 9, `doc/specification.rst` |
| signal routing M1 to M7, M8 and M9 for power | global route on M2 to M7 without overflow; grid on M8 and M9; detailed routing stopped with 56,254 violations after its first iteration | run 9 |
| static IR drop at most 2% a rail | not analysed; feed points written (`signoff/power_sources.toml`) | |
| SLVT at most 25% of cells | 1.2% after placement | run 9 |
| loop registers in bit-slice columns through routing | all 4,347 in their column strips after placement; after routing not measured | run 9, `scripts/check_floorplan.tcl` |
| full scan, nine chains | eight chains of 1,862 flops on `clk`, one of 310 on `ctl_clk`; all nine flushed in the filled trial database | `scripts/scan_shift_sim.sh`, trial |
| clock trees | `clk` insertion 369 ps, skew 81 ps at SS (212 and 43 ps at FF); `ctl_clk` 168 and 12 ps at SS | run 9, `scripts/clock_report.tcl` |
| testbench on the RTL | 9 of 9 runs pass; coverage passes (90% lines and branches); mutants pass | CI |
| bench on the netlists | `gatesim` 18 of 18 items pass (synthesized and final netlist, three random starts and all ones) | trial |
| logic of the final netlist | `equiv`, `rtl`, `structure` and `crossings` pass | trial |
| placement, macros, grid | pass | trial |
| no control output unknown after reset | 39 passed, 0 failed | `scripts/four_state_sim.sh` |

## Closed and open

Closed: the specification with its bit-exact reference model, the full-size
RTL at three lanes, frozen with its outline, the self-checking testbench
(nine runs, throughput measured), coverage and mutants in CI, the
constraints of both modes, the flow through global routing with scan
flops, clock gates, nine stitched scan chains, designed clock trees and
every loop register in its bit-slice column, and the clock-domain
crossings listed for sign-off.

Open, with the figure and cause in `signoff/pending`:

- Detailed routing does not converge within a working session: run 9's
  first iteration took 101 minutes on eight threads and left 56,254
  violations, most on M2 and M3 (`runs/06_detailed_route.rst`). The grid's
  13,000 rail stacks from M2 to M8 are a candidate cause, not yet proven.
  So no clean routed database, GDS, views, IR drop or whole `signoff run`
  exist yet.
- Hold at FF is 27 ps short on global-route parasitics. The ECO stage
  (`flow/eco.tcl`) repairs hold on the routed database, untested so far.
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
