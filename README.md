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
edge.

**Status: not signed off.** No whole `signoff run` has been made yet. The
RTL, testbench, reference model, constraints and the flow through placement
are in place; clock tree, routing and the hand-off views are scripted but
not yet run to a clean routed database. Open items are listed in
`signoff/pending` and below.

## Targets and results

Figures come from commit `95310d6` (flow and constraints) on the RTL of
commit `63177c3`, except where the row says otherwise. Placement figures
are the flow's own, on estimated parasitics with ideal clocks, and are not
sign-off figures.

| target (specification) | measured | source |
|---|---|---|
| lanes: 4 planned, 3 accepted | 3 (nearer 51,000 cells) | `runs/01_lane_count.rst` |
| throughput: 750 real symbols per 1,000 cycles a lane | 2,250 with 3 lanes (750 a lane) | bench run `workload`, `signoff --only design,bench` |
| about 51,000 placed cells | 66,516 synthesized, 68,068 placed | run 5, `runs/03_placed.rst` |
| 800 MHz at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | worst slack -23.8 ps, TNS -243 ps after placement (goal at this stage: no worse than -62 ps) | run 5 |
| hold met at FF | -1.0 ps at FF and +7.0 ps at SS after the clock tree and repair, estimated parasitics; setup -24.2 ps at SS | run 6, `runs/04_clock_tree.rst` |
| port budgets (500, 750, 625 ps; 2.0 ns; 3.0 ns in shift) | written in `constraints/`, `signoff --early` passes `sdc`, `constrained`, `exceptions` | `signoff --early` on run 5 |
| outline 1.2:1 at 56% starting utilization | core 172.854 x 143.910 um (1.201:1), die 175.554 x 146.610 um, 56.1% at the floorplan, 57.8% after placement | run 5 |
| signal routing M1 to M7, M8 and M9 for power | grid on M8 and M9; signal routing not run | |
| static IR drop at most 2% a rail | not analysed | |
| SLVT at most 25% of cells | 1.2% after placement | run 5 |
| loop registers in bit-slice columns through routing | all 4,347 loop registers in their column strips after placement; after routing not measured | run 5 |
| full scan, nine chains | eight chains of 1,862 flops on `clk`, one of 310 on `ctl_clk`, each flushed by `scripts/scan_shift_sim.sh` | `3_3_stitch.odb` of run 5 |
| testbench on the RTL | 9 of 9 runs pass in 8.3 s; coverage passes (90% lines and branches); mutants pass | `signoff --only bench`, `coverage`, `mutants` |
| no control output unknown after reset | 39 passed, 0 failed | `scripts/four_state_sim.sh` |

## Closed and open

Closed: the specification with its bit-exact reference model, the full-size
RTL at three lanes, the self-checking testbench (nine runs, throughput
measured), coverage and mutants in CI, the constraints of both modes, and
the flow through detailed placement with scan flops, clock gates, nine
stitched scan chains and every loop register in its bit-slice column, at a
placed worst slack within 5% of the period.

Open, with the figure and cause in `signoff/pending`:

- No routed database or GDS yet, so no whole `signoff run` and no IR drop
  figure. The back-end scripts are in `flow/backend.mk`. The clock tree
  step has run on the placed design (run 6), and a trial global route
  (run 7) reached no overflow with setup repaired to +0.1 ps at SS and
  hold 1.2 ps short at FF on global-route parasitics. Detailed routing had
  not finished.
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

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the function (lock, design, bench, coverage, mutants), the model self-test, the four-state reset simulation, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan flops, power grid, slice placement, global placement, scan chains, detailed placement and repair, in `build/sassuolo_sd` |
| `make cts route eco finish views` | clock tree, routing, ECO, fill and the hand-off views |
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
