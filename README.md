# Sassuolo-SD

Sassuolo-SD is the soft-output list sequence detector of an E-band
backhaul modem. It takes whitened samples from the equalizer, detects the I
and Q rails as PAM-4 sequences with a breadth-first list search over a
six-symbol interference history, and sends max-log LLRs to the LDPC
decoder. It is one flat ASAP7 block at 800 MHz, built from hand-written
Verilog with the project's own Yosys and OpenROAD Tcl flow, in two
configurations of the same sources: three detector lanes with seven SRAM
macros, and a four-lane derivative with nine macros for 1.2 GBaud.
Revision 0x02 (release 1.3) adds an output-stall event, so that the
modem's firmware can see when the decoder holds the detector back, keeps a
radius event that a core reset follows, and times the scan shift mode on
every register.

![Routed three-lane design, cells coloured by lane and unit](doc/images/routed.png)

The picture (`make image`) shows run 32's routed three-lane block of
revision 0x02 with every standard cell coloured by its lane and unit. The
window buffers and the profile table stand at the top, the survivor
memories at the bottom, and each lane's loop registers sit in 17 columns
between them. Gates that synthesis left without a hierarchical name take
the unit of the cells that they connect to, so their colours are
approximate.

**Status: release 1.3 (revision 0x02, commit `e0acc0d`, local tag
`release-1.3`) is the current release, signed off for both blocks with
sign-off's release bars.** Run 32 laid out the three-lane block from its
RTL and signed it off (`SIGNOFF PASS sassuolo_sd: 31 passed`, own checks
5 of 5). Runs 33 and 34 routed the four-lane block, ran the ECO stage's
register move and threshold swap on it (design review S17 and S18), and
swapped one clock buffer to its faster flavour in the finish stage (S19);
sign-off with the release bars then ended `SIGNOFF PASS sassuolo_sd_4lane: 31 passed` (own checks 5 of 5). Release 1.2
(commit `c094bf2`, revision 0x01) is the one before it.

## Targets and results

Each figure names the run that measured it. Run 32 is revision 0x02, laid
out from commit `a63d422`'s RTL with the flow of commit `1a6424e`; run 33
routed its four-lane block with the same flow (commit `a7772aa`), and run
34 ran the ECO, finish and view stages of commit `5934d33` on that route.
Release 1.2's figures (revision 0x01, run 27) are in the release notes.

| target | three lanes, revision 0x02 | four lanes, revision 0x02 |
|---|---|---|
| lanes: 4 planned, 3 accepted, 750 real symbols per 1,000 cycles a lane | 3 lanes, 2,250 (run 32) | 4 lanes, 3,000 (run 34) |
| about 51,000 placed cells | 65,745 synthesized, 72,461 placed and routed with 2,417 hold cells (865 tree, 71 global route, 1,481 delay cells) (run 32) | 85,694 synthesized, 95,089 placed and routed with 2,595 hold cells (443 tree, 137 global route, 2,015 delay cells) (runs 32 to 34) |
| setup at SS, 0.63 V, 100 C, 800 MHz, 5% OCV, 35 ps uncertainty | +22.8 ps (run 32) | +29.0 ps (run 34) |
| hold at FF, 8 ps uncertainty, both modes, every register timed in shift | +6.2 ps at FF, +19.4 ps at TT, +22.6 ps at SS, the same in both modes; shift mode now times 79,343 endpoints against 63,784 in run 27 (run 32) | +9.2 ps at FF in both modes, +19.6 ps at TT (+18.4 ps in shift, at a scan enable), +32.3 ps at SS; 103,173 endpoints against 82,928 in run 27 (run 34) |
| port budgets: 500 ps in and 750 ps out west, 625 ps east, 2.0 ns north, 3.0 ns in shift | met, port registers 18.0 ps from the mean `clk` arrival at SS (run 32) | met, 33.0 ps from the mean at SS (run 34) |
| outline 1.2 to 1 at 56%, frozen | die 175.554 x 146.610 um, 60.1% after routing (run 32) | die 197.478 x 164.970 um, 60.5% after routing (run 34) |
| signal routing M1 to M7, M8 and M9 for power | 0 router violations, 0 overflow, 30.9 GB peak (run 32) | 0 router violations, 0 overflow, 38.8 GB peak, and 42.6 GB for the ECO stage's reroute (runs 33 and 34) |
| DRC and LVS, no class beyond a stock block's | pass (run 32) | pass (run 34) |
| static IR drop at most 2% a rail | VDD 1.52%, VSS 1.60%, 50 um bump pitch (run 32) | VDD 1.32%, VSS 1.38%, 45 um bump pitch (run 34) |
| SLVT at most 25% of cells | 1.2% of 72,460 cells (run 32) | 0.9% of 95,088 cells (run 34) |
| loop registers in their bit-slice columns through routing | 4,347 of 4,347 (run 32) | 5,796 of 5,796 (run 34) |
| loop-register skew within the 45 ps budget at SS | 21.7 ps (run 32) | 28.0 ps (run 34) |
| clock slew at TT at most 60 ps | met (run 32) | met, 59.5 ps at the worst of 19,821 register clock pins (run 34) |
| full scan in nine chains, clock gating throughout | every chain flushed, chains of 1,863 and 313, 10,586 of 15,217 flops gated (69.6%, floor 69.5%) (run 32) | every chain flushed, chains of 2,438 or 2,439 and 313, 13,707 of 19,821 flops gated (69.2%, floor 69.0%) (run 34) |
| power on the workload at TT (estimate, typical-only macro views) | 55.2 mW (run 32) | 70.7 mW (run 34) |
| testbench, coverage and mutants | pass, 12 runs, 100% of lines and branches, mutants 100% (run 32) | bench passes, 12 runs (run 34) |
| sign-off with the release bars, own checks | `SIGNOFF PASS sassuolo_sd: 31 passed` with the release bars (faults 7 of 7, record 23 of 23), own checks 5 passed (run 32) | `SIGNOFF PASS sassuolo_sd_4lane: 31 passed` with the release bars (faults 7 of 7, record 23 of 23), own checks 5 passed (run 34) |

The figures of every release, with how to build each one again, are in
the [Release notes](doc/release_notes.rst).

## Closed and open

Closed:

- The specification with its bit-exact reference model, and the RTL of
  revision 0x02, frozen with its outline. The define `SASSUOLO_SD_LANES`
  (default 3) selects the lane count.
- Clock gating throughout by a stated rule, the self-checking testbench
  with the unclipped LLR case and the cases of revision 0x02, coverage and
  mutants in CI, and the constraints of both modes, with every register
  timed in the shift mode.
- The flow from synthesis to a routed GDS without a router violation,
  and the hand-off views (GDS, abstract LEF, Liberty at SS and FF,
  netlist, SPEF, SDC), built by `make views`.
- Releases 1.0, 1.1, 1.2 and 1.3 (both blocks), each signed off with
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

- The tree step's split of slow clock leaves (`flow/cts.tcl`) can still
  take registers on two sides of a leaf's driver (design review S17); only
  the ECO stage mends its result, at the cost of a reroute of the whole
  die. The split is left as it is so that run 32's three-lane block, in
  which neither the ECO stage nor the finish stage's clock swap changes
  anything (no register clock pin above 53.6 ps of slew at SS), stays the
  one that the flow builds.
- The four-lane block meets the clock slew limit at TT by 0.46 ps (59.542
  ps at `taps[64]_reg` of lane 0, run 34), after the finish stage swapped
  that leaf's `BUFx12` to its SLVT flavour (design review S19). The leaf's
  far registers are 64.5 ps at SS, under the ECO stage's 70 ps threshold,
  so no register was moved there; a move would cost another reroute of the
  whole die.
- Hold at FF in the three-lane block fell from +8.7 ps (run 27) to +6.2
  ps (run 32), on a profile-table address input, with 2,417 hold cells
  against 2,169. It meets the sign-off bar, but not the 4 to 6 ps that a
  top timing the block flat may lose (see the hold item below).
- `tb/run_bench.sh` is locked and runs the locked bench of release 1.2,
  whose `regmap` run expects revision 0x01 and fails on revision 0x02 (4
  failures, the first three on the `ID` word, seen on this commit's RTL). The bench of the
  current RTL is the locked bench with `tb/sassuolo_sd_tb.patch`, which
  sign-off's `bench` check runs.
- The output-stall ECO on release 1.2's routed databases
  (`eco/out_stall`, with its sign-off configurations) runs at commit
  `1c12a8f` and is outside the build and CI. Its findings S1 to S3, S5
  and S7 to S14 of the design review concern that stage only, among them
  S13 (new wires keep only the LEF's spacing to released clock wires).
- The flow adds 2,417 hold cells to the three-lane block (run 32; 2,169
  in release 1.2's run 27), against the 2,000 aimed at for release 1.1,
  and added 3,054 to release 1.2's four-lane block. Run 22 needed 1,583 with delay cells under 15 ps for
  every input, but routed at +4.3 ps at FF. `make hold-loss` shows that
  most inputs lose under 11 ps in routing, so a margin by endpoint for
  data inputs, in place of 18 ps for all of them, may save cells. Neither
  that nor tightening the gated branches of the slots against their
  launch branches has been tried.
- Hold at FF passes by 6.2 ps in the three-lane block (run 32). Sign-off's help on closing (section asap7, at 20,000
  cells and more) reports that a top which times a block flat reads hold
  inside it 4 to 6 ps worse than the block alone.
- The flow's ECO stage (`flow/eco.tcl`) swaps threshold flavours, moves
  registers off clock nets with a slow edge, and adds delay cells only
  when `ECO_DELAY_CELLS=1`. Any change of connectivity makes the detailed
  router work over the whole die: on run 22's routed database one delay
  cell took 13.7 minutes and 32 GB for the first iteration and stopped in
  the third with DRT-1231 on a pin that the ECO had not touched, and run
  34's one register move took 182 minutes and 42.6 GB to route clean.
  The finish stage's clock swap (S19) checks the final wires at TT; a
  clock pin that a swap cannot bring under the limit is left to sign-off
  with a warning.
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
`$FLOW_HOME/platforms/asap7`, and `patch`, with which make writes the
patched bench. `.ci/run` installs `make` and `xvfb` from
Debian's packages and checks that the EDA tools and Python are on the path.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: the patched bench, sign-off checks of the function (lock, design, bench, coverage, mutants), the four-lane configuration's design and bench checks (held to 4 lanes and 3,000 symbols per 1,000 cycles), the model self-test, the four-state reset simulation, the formal check of the `oldest` gate with its two faults, the flow through global placement with its checks (the constraint check of both modes, seen failing on shift constraints that hold `scan_en` at 1, the column check seen failing on a register taken out of its column, the chain check seen failing on a chain that ends on a synchronizer's first stage, and the stitch's chain-end guard seen failing with the old name pattern), and `signoff run --early` on the placed database |
| `make place` | three lanes: synthesis, floorplan, scan flops, power grid, slice placement, global placement, scan chains, detailed placement and repair, in `build/sassuolo_sd` |
| `make cts global-route route eco finish views` | clock tree, global routing and repair, detailed routing (under a memory cap of `ROUTE_MEMORY_CAP_GB`, 44 by default), the ECO stage (registers moved off clock nets with a slow edge, threshold swaps), fill, the clock driver swaps for clock slew at TT and the hand-off views |
| `make VARIANT=4lane ...` | any target for four lanes: `design_4lane.json`, `build/sassuolo_sd_4lane`, `signoff/sassuolo_sd_4lane.toml`, `views/4lane` |
| `make signoff THREADS=14` | every level from a clean checkout (both blocks), then `signoff run` on each beside the project's own checks (scan shift simulation, four-state simulation, final-database check, clock gating report). The clock tree and routing stages repeat exactly at a fixed `THREADS`. `SIGNOFF_ARGS=--release` adds the release bars, and `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` in a run of its own |
| `make views`, `make handoff-views`, `make slice-place` | the hand-off views, their copy into `views/`, and the slice placement on its own (see the integration notes) |
| `make image`, `make clock-report`, `make clock-gating-report`, `make power-sources` | the layout picture, the clock trees' skew and insertion delay at both corners, the share of flops behind a clock gate, and the bump feed points for the drop analysis |
| `make long-paths`, `make long-paths-placed`, `make hold-loss` | the long paths between units by name at global placement and after placement, and the hold lost at FF in routing by kind of endpoint |
| `make bench-sources`, `signoff run signoff/sassuolo_sd.toml --only bench` | the patched bench in `build/bench`, and its twelve runs |
| `python3 model/generate_cases.py`, `scripts/scan_shift_sim.sh` | the case data in `tests/cases` written again, and a shift through all nine chains of a stitched netlist |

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
