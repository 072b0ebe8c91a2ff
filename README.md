# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC
decoder. It is one flat ASAP7 block at 800 MHz, built from hand-written
Verilog with the project's own Yosys and OpenROAD Tcl flow, in two
configurations of the same sources: three detector lanes with seven SRAM
macros, and a four-lane derivative with nine macros for 1.2 GBaud. Release
1.3 adds an output-stall event to both blocks as a functional ECO on their
signed-off layouts, so that the modem's firmware can see when the decoder
holds the detector back.

![Routed three-lane design, cells coloured by lane and unit](doc/images/routed.png)

The picture (`make image`) shows run 27's routed three-lane block with
every standard cell coloured by its lane and unit. The window buffers and
the profile table stand at the top, the survivor memories at the bottom,
and each lane's loop registers sit in 17 columns between them. Gates that
synthesis left without a hierarchical name take the unit of the cells that
they connect to, so their colours are approximate.

**Status: release 1.2 (commit `c094bf2`, run 27) is the current release,
signed off for both blocks with sign-off's release bars. Release 1.3 is in
progress and not signed off.** Its patched RTL passes the bench, coverage
and mutants (run 28). In run 31 both output-stall ECOs passed every
sign-off check without the release bars but `rebuilt`, which ran before
their views were committed; the views and recorded figures are committed
now. The release run, with both blocks and both ECOs built from a fresh
clone and signed off with the release bars, has not been made. Each
figure names its run; the ECO figures of run 31 come from the stage as
committed in this README's commit (three-lane trial 21 ran an earlier
script whose views trial 22 of the committed one matched byte for byte).

![Three-lane output-stall ECO, new cells ringed](doc/images/eco_out_stall_3lane.png)

The second picture (`make out-stall-image`) shows run 31's trial 21 at
three lanes: released cells grey, the 146 new cells of the ECO ringed.

## Targets and results

The three-lane and four-lane figures are release 1.2's, and the ECO
columns are what release 1.3's work has measured so far. Each figure
names the run that measured it.

| target | three lanes | four lanes | three lanes ECO | four lanes ECO |
|---|---|---|---|---|
| lanes: 4 planned, 3 accepted, 750 real symbols per 1,000 cycles a lane | 3 lanes, 2,250 (run 27) | 4 lanes, 3,000 (run 27) | 3 lanes, 2,250 (run 28) | 4 lanes, 3,000 (run 28) |
| about 51,000 placed cells | 65,807 synthesized, 72,207 placed and routed with 2,169 hold cells (run 27) | 85,408 synthesized, 94,213 placed and routed with 3,054 hold cells (run 27) | 65,745 synthesized; 18 registers and clock gates and 86 gates copied, 19 released gates removed, 31 delay cells and 8 buffers added (run 31, trial 21) | 85,694 synthesized; 18 registers and clock gates and 87 gates copied, 20 released gates removed, 37 delay cells and 11 buffers added (run 31, trial 9) |
| setup at SS, 0.63 V, 100 C, 800 MHz, 5% OCV, 35 ps uncertainty (ECO: at least +10 ps) | +23.6 ps (run 27) | +18.4 ps (run 27) | +23.3 ps (run 31, trial 21) | +18.4 ps (run 31, trial 9) |
| hold at FF, 8 ps uncertainty, both modes (ECO: at least +5 ps at FF and TT) | +8.7 ps with no ECO change (run 27) | +8.9 ps with no ECO change (run 27) | +8.8 ps at FF, +18.0 ps at TT, both modes (run 31, trial 21) | +6.4 ps at FF, +14.2 ps at TT, both modes (run 31, trial 9) |
| port budgets: 500 ps in and 750 ps out west, 625 ps east, 2.0 ns north, 3.0 ns in shift | met, port registers 17.3 ps from the mean `clk` arrival at SS (run 27) | met, 38.4 ps from the mean (run 27) | met, port-register skew 14.3 ps at SS in sign-off, 19.0 ps from the mean in the stage's clock report (run 31, trial 21) | met, port-register skew 38.7 ps at SS (run 31, trial 9) |
| outline 1.2 to 1 at 56%, frozen | die 175.554 x 146.610 um, `goals` 6 of 6 (run 27) | die 197.478 x 164.970 um, `goals` 6 of 6 (run 27) | as released, `frozen` and `goals` 8 of 8 pass (run 31, trial 21) | as released, `frozen` and `goals` pass (run 31, trial 9) |
| signal routing M1 to M7, M8 and M9 for power | 0 router violations, 0 overflow (run 27) | 0 router violations, 0 overflow (run 27) | 0 router violations, `routing` passes with 0 violations (run 31, trial 21) | 0 router violations, `routing` passes with 0 violations (run 31, trial 9) |
| DRC and LVS, no class beyond a stock block's | pass (run 27) | pass (run 27) | pass (run 31, trial 21) | pass (run 31, trial 9) |
| static IR drop at most 2% a rail | VDD 1.51%, VSS 1.60%, 50 um bump pitch (run 27) | VDD 1.32%, VSS 1.38%, 45 um bump pitch (run 27) | VDD 1.51%, VSS 1.60% (run 31, trial 21) | VDD 1.32%, VSS 1.38% (run 31, trial 9) |
| SLVT at most 25% of cells | 1.0% (run 27) | 0.9% (run 27) | 1.0% of 72,333 cells (run 31, trial 21) | 0.9% of 94,348 cells (run 31, trial 9) |
| loop registers in their bit-slice columns through routing | 4,347 of 4,347 (run 27) | 5,796 of 5,796 (run 27) | 4,347 of 4,347 (run 31, trial 21) | 5,796 of 5,796 (run 31, trial 9) |
| loop-register skew within the 45 ps budget at SS | 22.6 ps (run 27) | 26.7 ps (run 27) | 22.6 ps (run 31, trial 21) | 26.7 ps (run 31, trial 9) |
| full scan in nine chains, clock gating throughout | every chain flushed, gating share at or above its floor (run 27) | every chain flushed, gating share at or above its floor (run 27) | every chain flushed, core chains of 1,863, gating share at or above its floor (run 31, trial 21) | every chain flushed, core chains of 2,438 and 2,439, gating share at or above its floor (run 31, trial 9) |
| power on the workload at TT (estimate, typical-only macro views) | 55.2 mW (run 27) | 70.6 mW (run 27) | 55.2 mW (run 31, trial 21) | 70.6 mW (run 31, trial 9) |
| testbench, coverage and mutants | pass, mutants 30 of 30 (run 27) | pass, mutants 30 of 30, control 19 of 20 (run 27) | pass, 12 runs, 100% of lines and branches, mutants 30 of 30, control 20 of 20 (run 28) | pass, 100% of lines and branches, mutants 100%, control 19 of 20 (run 31, trial 9) |
| ECO: no start cell moved, at most 1,000 nets rerouted, 30 minutes at 14 threads | not an ECO | not an ECO | 0 moved, 342 nets rerouted (sign-off); 28.4 minutes beside the four-lane ECO (run 31, trial 22, same views as trial 21) | 0 moved, 334 nets rerouted (sign-off); 33.9 minutes beside the three-lane ECO, 35.1 alone but for a sign-off run (run 31, trials 9 and 8) |
| sign-off with the release bars, own checks | `SIGNOFF PASS sassuolo_sd: 31 passed`, 5 passed (run 27) | `SIGNOFF PASS sassuolo_sd_4lane: 31 passed`, 5 passed (run 27) | without release bars: `SIGNOFF FAIL`, 30 passed, only `rebuilt` failed, on views not yet committed; own checks 4 of 4 pass (run 31, trial 21) | without release bars: `SIGNOFF FAIL`, 30 passed, only `rebuilt` failed, on views not yet committed; own checks 4 of 4 pass (run 31, trial 9) |

The figures of every release, with how to build each one again, are in
the [Release notes](doc/release_notes.rst).

## Closed and open

Closed:

- The specification with its bit-exact reference model, and the RTL at
  three lanes, frozen with its outline and changed since only by the
  define `SASSUOLO_SD_LANES` (default 3, with the three-lane netlist
  unchanged by it).
- Clock gating throughout by a stated rule, the self-checking testbench
  with the unclipped LLR case, coverage and mutants in CI, and the
  constraints of both modes.
- The flow from synthesis to a routed GDS without a router violation,
  and the hand-off views (GDS, abstract LEF, Liberty at SS and FF,
  netlist, SPEF, SDC), built by `make views`.
- Releases 1.0, 1.1 and 1.2 (both blocks), each signed off with
  sign-off's release bars and the project's own checks, and from release
  1.1 on with the project's fault cases in sign-off's `faults` check.
- A mutant that drops the synchronized reset from the clock gate enable
  of the distributor's `oldest` register survives every test. `make
  formal-oldest` proves it equal to the design by k-induction on a model
  in which each clock gate is an enable flop, with `scan_en` low and every
  reset held for at least two edges (the integration notes ask for four).
  `make formal-oldest-faults` shows the proof failing on a one-edge reset
  and on a dropped reset branch. Both run in CI.

Open:

- Release 1.3 is not signed off: the release run (a fresh clone, both
  blocks and both ECOs built, sign-off with the release bars) has not been
  made, and release 1.3 is not tagged. The ECO stage routes its changed
  nets in a scratch session with the released wires held as special
  wires, reads the copied routes with the router's checker and lets the
  router mend the nets that its markers name (design review S14); both
  ECOs then passed sign-off's `routing` and `drc` (run 31).
- The ECO stage's time alone at 14 threads is not measured for the
  committed stage: 28.4 minutes at three lanes and 33.9 at four, each
  beside the other ECO (run 31, trials 22 and 9), and 35.1 minutes at four
  lanes nearly alone before the last change (trial 8). The four-lane stage
  is likely over the 30-minute target.
- Hold at FF inside the four-lane ECO is +6.4 ps (release 1.2: +8.9 ps),
  above the ECO's 5 ps bar but not above the 4 to 6 ps that a top timing
  the block flat may lose (see the hold item below).
- In the ECO's scratch route the new wires keep only the LEF's spacing to
  released clock wires, not the clock's double-spacing rule (design
  review S13).
- The flow adds 2,169 hold cells to the three-lane block (run 27), 169
  more than the 2,000 aimed at for release 1.1, and 3,054 to the
  four-lane block. Run 22 needed 1,583 with delay cells under 15 ps for
  every input, but routed at +4.3 ps at FF. `make hold-loss` shows that
  most inputs lose under 11 ps in routing, so a margin by endpoint for
  data inputs, in place of 18 ps for all of them, may save cells. Neither
  that nor tightening the gated branches of the slots against their
  launch branches has been tried.
- Hold at FF passes by 8.7 ps (three lanes) and 8.9 ps (four lanes).
  Sign-off's help on closing (section asap7, at 20,000 cells and more)
  reports that a top which times a block flat reads hold inside it 4 to 6
  ps worse than the block alone, so such a top may read about 3 ps.
- The flow's ECO stage cannot add cells locally. On run 22's routed
  database one delay cell made the detailed router work over the whole
  die (13.7 minutes and 32 GB for its first iteration, 1,462 spacing
  violations on M1 and M2 in a clean database) and stop in its third
  iteration with DRT-1231 on a pin that the ECO had not touched, so the
  stage swaps threshold flavours only and adds delay cells only when
  `ECO_DELAY_CELLS=1`. Destroying the wires of the nets that block such a
  pin and routing again, as sign-off's help on closing suggests, has not
  been measured yet. The output-stall ECO's layout stage is the first to
  do it.
- The port-endpoint skip of the delay-cell step (finding C5 of the chain
  order review) has not been reached by any run, since no port endpoint
  comes near the margin.
- The core reset runs do not tell apart a core side of the profile
  handshake that the core reset clears, because the core then serves the
  command again and its read word has no reset. The design keeps that
  side on the control reset, as design review finding R9 asks.
- At four lanes one drawn control mutant survives: lane 0's
  `buffer_release` stuck at 1 (`rtl/search_loop.v`, stage 7). It changes
  no output beat, only single cycles of `in_ready`, which the locked
  testbench does not check, so no case data can kill it (finding E1). A
  check in the `workload` run at four lanes that every refused beat opens
  a window at least 27 numbers above the oldest undelivered one would kill
  it, and needs a change to the locked testbench and a stated rule for
  `in_ready`.
- In the four-lane block, lane 0's beat registers keep the least slack of
  the named long paths (33.7 ps after placement in runs 26 and 27), since
  the placer draws them towards the packer.
- Power and drop rest on the macros' typical-only views. The four-lane
  drop also rests on the bump plan of the integration notes (45 um, VDD
  on the core centre), and the estimate reaches 1.8% with the array off
  that lattice.

## Tools

The project needs these tools of the machine: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and `patch` and `rsync`, with which make
writes the ECO's patched sources. `.ci/run` installs `make` and `xvfb` from
Debian's packages and checks that the EDA tools and Python are on the path.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the function (lock, design, bench, coverage, mutants), the four-lane configuration's design and bench checks (held to 4 lanes and 3,000 symbols per 1,000 cycles), the model self-test, the four-state reset simulation, the formal check of the `oldest` gate with its two faults, the flow through global placement with its checks (the column check seen failing on a register taken out of its column, the chain check seen failing on a chain that ends on a synchronizer's first stage, and the stitch's chain-end guard seen failing with the old name pattern), and `signoff run --early` on the placed database |
| `make place` | three lanes: synthesis, floorplan, scan flops, power grid, slice placement, global placement, scan chains, detailed placement and repair, in `build/sassuolo_sd` |
| `make cts global-route route eco finish views` | clock tree, global routing and repair, detailed routing (under a memory cap of `ROUTE_MEMORY_CAP_GB`, 44 by default), ECO swaps, fill and the hand-off views |
| `make VARIANT=4lane ...` | any target for four lanes: `design_4lane.json`, `build/sassuolo_sd_4lane`, `signoff/sassuolo_sd_4lane.toml`, `views/4lane` |
| `make out-stall` | the three-lane output-stall ECO: patches a copy of the sources into `build/out_stall/src` and makes `build/sassuolo_sd_out_stall` from the block's final database |
| `make VARIANT=4lane out-stall` | the four-lane output-stall ECO, in `build/sassuolo_sd_4lane_out_stall` |
| `make signoff THREADS=14` | every level from a clean checkout (both blocks and both ECOs), then `signoff run` on each beside the project's own checks (scan shift simulation, four-state simulation, final-database check, clock gating report). The clock tree and routing stages repeat exactly at a fixed `THREADS`. `SIGNOFF_ARGS=--release` adds the release bars, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` in a run of its own |
| `make views`, `make handoff-views`, `make slice-place` | the hand-off views, their copy into `views/`, and the slice placement on its own (see the integration notes) |
| `make image`, `make clock-report`, `make clock-gating-report`, `make power-sources` | the layout picture, the clock trees' skew and insertion delay at both corners, the share of flops behind a clock gate, and the bump feed points for the drop analysis |
| `make long-paths`, `make long-paths-placed`, `make hold-loss` | the long paths between units by name at global placement and after placement, and the hold lost at FF in routing by kind of endpoint |
| `tb/run_bench.sh`, `python3 model/generate_cases.py`, `scripts/scan_shift_sim.sh` | the testbench's ten runs outside sign-off, the case data in `tests/cases` written again, and a shift through all nine chains of a stitched netlist |

`.ci/run` runs `make ci`. `build/` may be a link to a folder elsewhere.
Each stage saves a database, and each source has a checksum stamp, so make
restarts from the stage whose inputs changed in content, and a fresh
checkout over a kept build folder rebuilds nothing. To keep a stage
despite an edit, give make `-o` with the stage's output or its source's
stamp. The detailed routes of the two blocks need about 30 and 38 GB, so
run them one after the other.

## Documents

- [Release notes](doc/release_notes.rst): every release, its figures and
  how to build it again
- [Sassuolo-SD block specification](doc/specification.rst): data flow,
  bit-exact arithmetic, units, memories, clocks and lane count
- [Sassuolo-SD interface](doc/interface.rst): ports, registers, resets and
  what happens where requests meet
- [Sassuolo-SD floorplan](doc/floorplan.rst): outline, lane bands, macros,
  loop columns, pins, power grid and scan chains
- [Integration notes](doc/integration.rst): views, revisions, clocks,
  port budgets, test and power for chip integration
- [Design review](doc/design_review.rst): review findings, their fixes and
  the tests that cover them
- [Runs](runs/runs.rst): the table of flow runs, with a record of each run
  that decided something
