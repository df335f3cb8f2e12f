# Arakan-RBB

Arakan-RBB is the receive baseband of a four-port UHF RFID reader in IHP
SG13G2 at a 128 MHz core clock. Each port partition (rx_port, placed four
times) removes DC from its ADC's 12-bit I/Q samples, steers the RF vector
modulator with an LMS leakage canceller, decimates by eight and correlates
against Miller subcarrier templates over 17 frequency and phase hypotheses.
The top (arakan_rbb) combines the ports by maximal-ratio combining, classifies
each Gen2 slot, runs the Q-algorithm scheduler that issues transmit commands,
and keeps an inventory of up to 1,024 EPC records that a host reads over
AHB-Lite.

![Routed arakan_rbb of release 3.0, with its four rx_port partitions](runs/arakan_rbb_routed.png)

## Status

Release 3.0 is release 2.0's function, pins, pin order, clocks and power
structure on a smaller outline. The top is 3,386.88 um by 1,693.44 um
(5.74 mm2, 11.4% below release 2.0's 6.47 mm2) and each partition 606.72 um
by 1,459.08 um (0.885 mm2, 12.8% below 1.015 mm2). The outline is derived
from the SRAM sizes, the channel and the planned densities (Arakan-RBB
Specification, section 9), and both levels are laid out again on it from
release 2.0's RTL (runs J1 to J11, runs/area_release30.rst). Release 2.0's
floorplan left the partition's die half empty and the top's strip and
lower east column at 46% and 36% density (run A1,
runs/floorplan_release20.rst); release 3.0 fills them to 71.5%, 54.3% and
48.0% (run A2, layout J10).

rx_port is signed off on the new outline. One make signoff on a fresh clone
of commit 466c6a3 gave SIGNOFF PASS for it (30 checks passed, 13.77 mW,
setup +0.266 ns, hold +0.096 ns, run Q3), and the sign-off command's release
run gave SIGNOFF PASS with 31 checks passed and record 18 of 18 (run R10).

The top is not signed off. Its whole sign-off in the same make signoff (run
Q4, layout J10) passed 30 checks, among them power (87.85 mW against
89.8), the die area goal, coverage, mutants, IR drop, DRC, LVS and
equivalence, and failed slack: setup -0.073 ns on u_port0's reg_rdata bus
into the always-on u_core_bridge and hold -0.028 ns on a scan path into
combine, which the clock ECO's repair had left positive without sign-off's
5% derates. Every one of the project's own checks passed on that layout (run
Q5). The layout of commit fb0e4e0 (run J11) repairs both with wider margins
in the ECO: sign-off's slack, electrical and clocks checks pass on it (run
S1, setup +0.192 ns and hold +0.058 ns), and its power and IR checks run alone give 32.89 mW in the top's own cells
(32.78 mW on J10), about 87.97 mW with the partitions at 13.77 mW each, and
0.132% of IR drop (run S2). Its whole sign-off, a make
signoff of its commit on a fresh clone and the top's release run were not
run, so release 3.0 is not released and the tag v3.0 is not set.

| Area | Release 2.0 | Release 3.0 | Target |
|---|---|---|---|
| Top die | 6,474,817 um2 (3,598.56 x 1,799.28 um) | 5,735,478 um2 (3,386.88 x 1,693.44 um) | at most 5,827,000 um2, 2:1 |
| Partition die | 1,015,384 um2 (660.00 x 1,538.46 um) | 885,253 um2 (606.72 x 1,459.08 um) | at most 913,800 um2 |
| Top core, partition core | 6,393,002 and 982,006 um2 | 5,658,489 and 853,900 um2 | recorded |
| Top's own cells, partition's cells | 537,044 and 487,299 um2 | 548,257 (J10; 604,427 in J11) and 489,206 um2 | recorded |
| Density: partition, strip, east column | 60.0%, 46.1%, 36.1% | 71.5%, 54.3%, 48.0% (J10) | planned 71%, at most 60%, at most 45% |

The figures of this file come from the build of commit 466c6a3 (runs J10, A2,
Q3 to Q5) unless a run named says otherwise. Commit fb0e4e0 changes the
top's layout (run J11), and its figures name runs J11, S1 and S2; the later
commits add run records and documents and change no layout. runs/runs.rst lists every run.

Closed:

- The outline of release 3.0 (Arakan-RBB Specification, section 9):
  flow/common/outline.tcl derives both levels' die and core from the SRAM
  sizes in the kit's abstracts, the channel, the margins and the planned
  densities, and the layout settings take them from it. The floorplan use
  of release 2.0 and of release 3.0 by region (area by use, cells by unit,
  density, global route use) is measured by `make floorplan-use` (runs A1,
  A2).
- Both levels laid out on it with release 2.0's function, pins and pin
  order: the floorplan and pin order check of both final layouts passes
  against release 2.0's pin order, and the rewritten pin order differs only
  in the positions (doc/pin_order.rst). The partition's north pins stand
  2.40 um apart (2.88 um before) to fit the narrower edge, and its leaf
  clock clusters span 100 um at most.
- Finding G1: the SRAM clocks are trimmed before the routed repair, which
  then repairs hold into the SRAMs on the clocks that stay (rx_port's hold at sign-off +0.096 ns in runs Q3 and R10, against +0.013 ns
  in release 2.0).
- Finding G2: the top's clock ECO brings each top region to the partitions'
  mean register arrival on extracted wires, and the clock report holds the
  overall skew to 0.55 ns (0.428 ns in run Q5 and 0.432 ns on J11; 0.660 ns in release 2.0).
- Finding G3: every SRAM clock chain has a feed cell, is hung 0.35 ns early
  and trimmed on the routed layout, with one more cell where the buffer
  alone leaves it early; the 14 means lie from 0.234 to 0.288 ns and
  snapshot bank 1 at 0.234 ns (0.297 to 0.298 ns before).
- Finding G4: the table of releases below names each release's commit
  beside its tag.
- rx_port: SIGNOFF PASS on the new outline (runs Q3, R10), 13.77 mW, 1.3%
  below release 2.0, with every target met.
- The top's whole sign-off of J10 passed every check but slack (run Q4), and
  every one of the project's own checks passed on it (run Q5): the clock
  report with every figure in target, flat timing in all eight scenes, scan
  shift through all 25 chains, the four-state reset check, the model check,
  both testbenches and the floorplan and pin order check.

Open, and weaknesses that the runs show:

- The top is not signed off (see above): the whole sign-off of J11, a make
  signoff of its commit on a fresh clone, the top's release run, the tag
  v3.0 and a whole CI run of the final commit remain. CI's flow, flow gate,
  scan shift, reset, floorplan and equivalence steps were run at its thread
  count on each ECO fix and passed (run C9 and its re-runs).
- The ECO's repair margins of 0.4 ns for setup and 0.25 ns for hold added
  4,322 cells to the top, whose own cells now take 604,427 um2 (548,257 um2
  in J10, 56.4% of its free core): their power on the
  workload is 32.89 mW, 0.12 mW more than on J10 (run S2), within the power
  target by the sum with the partitions, not yet by a whole run.
- The top's own units have no local gates. Two gated versions (59 and 14
  gates) missed setup at global route by up to 1.94 ns (run H4), and the
  top meets its power target through the partitions (Arakan-RBB
  Specification, section 15.5).
- The denser partition leaves less setup slack: +0.136 ns in the flow on the
  correlator's accumulators (+0.516 ns in release 2.0). The region west of
  its SRAM pair is the tightest for routing (run A2), and the top's east
  column holds the router's tightest gcell (138%).
- The index SRAM's clock mean (0.288 ns) lies in its window but 38 ps from
  the middle, because the top's ECO trims only pins outside 0.2 to 0.3 ns.
- The routed SRAM step and the top's clock ECO judge each trial on
  extracted wires, and a trial's route lands up to 0.1 ns from the next
  one's at the same cells (runs J6, J7); the final route is measured before
  each stage ends, and the clock report judges it.
- The outline starts above the requirement's 62% utilization (the
  partition's cells at synthesis, their scan flops and its SRAMs fill 72.4%
  of its core), because the area recovery asks for the smaller die.
- Every gated clock slows the sign-off simulator: the top's configuration
  allows the tools three times their time-outs (patience = 3). CI took
  about 53 minutes in release 2.0 (runs C7, C8), over the aim of 30
  minutes, and release 3.0's whole CI time is not yet measured (run C9 was
  stopped at its failed check).
- The east column holds more cells than its plan: 48.0% on J10 and 52.6%
  on J11 against at most 45% planned from release 2.0's cells, and J11's
  strip reaches 60.0%, the plan's bound (run A2, and make floorplan-use on
  J11).
- Surviving sampled mutants, whose testbench cannot change while it is
  locked: in rx_port a read of SRAM bank 1
  held off (12), the correlator's saturation that never acts at W <= 127
  (13), and pass_bank between an overrun and the next capture (110) (run
  Q3); in the top a product bit of port 1's decimator that moves no decision
  (7), the reset synchronizer's hold-open signal held off (19), which only a
  simulation whose reset is low from time zero shows, dc_remove's difference
  never reset (22), the combine region's busy term held on (25), and two
  control survivors in inventory (90) and q_scheduler's inv_ports (111)
  (run Q4).
- Sizing for power on paths with slack is not applied (Specification,
  section 15.2), and the snapshot buffer's fill and pass counters (84 bits a
  partition) stay on every cycle (section 15.4).
- The weaknesses that release 1.3 listed still hold: the top's shift mode is
  timed with the partitions' functional models (flat timing covers it),
  align_error is tested only by the boundary bench, the partition's model is
  optimistic on core_rst_n's recovery, an overrun-edge transfer is in no run,
  and section 14 of the Specification lists the design's known limitations.

## Targets and results

The table below holds release 3.0's targets against the figures of the make
signoff run of commit 466c6a3 on a fresh clone (runs Q3 to Q5) unless the run
named says otherwise. Each figure names the run that made it
(runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area, top with all four partitions placed | at most 5,827,000 um2 | 5,735,478 um2 | Q4 |
| Die area, rx_port | at most 913,800 um2 | 885,253 um2 | Q3 |
| Power on the workload, rx_port | at most 14.2 mW (2% over 13.95) | 13.77 mW | Q3 |
| Power on the workload, top with partitions | at most 89.8 mW (2% over 88.03) | 87.85 mW on J10, about 87.97 mW (own cells 32.89 mW, partitions at 13.77 mW) on J11 | Q4, S2 |
| Worst setup slack at sign-off | at least +0.10 ns at each level | rx_port +0.266 ns; top -0.073 ns on J10 (missed), +0.192 ns on J11 | Q3, Q4, S1 |
| Worst hold slack at sign-off | at least +0.03 ns at each level | rx_port +0.096 ns; top -0.028 ns on J10 (missed), +0.058 ns on J11 | Q3, Q4, S1 |
| Setup and hold in func and shift, slow and fast, flat | positive | all eight scenes positive, worst setup +0.136 ns, hold +0.039 ns | Q5 |
| core_clk insertion, all registers | at most 5.1 ns | 3.106 ns | Q5 |
| core_clk skew overall, every region | at most 0.55 ns, 0.7 ns | 0.428 ns, at most 0.237 ns a region | Q5 |
| Regional gates' clock arrival spread | at most 0.25 ns | 0.153 ns | Q5 |
| core_clk registers behind a regional gate | at least 90% | 98.8% | Q5 |
| Gating checks, regional and local, both corners, both modes | all present, positive | 200 of 200, worst setup 1.943 ns, hold 0.435 ns | Q5 |
| SRAM clock ahead of its registers, each mean | 0.2 to 0.3 ns | 14 of 14, from 0.234 to 0.288 ns (runs/clock_report.txt) | Q5 |
| adc_clk insertion and skew | 3.0 ns, 0.5 ns | 0.855 ns, 0.013 ns | Q5 |
| hclk insertion and skew | 4.6 ns, 0.5 ns | 0.528 ns, 0.013 ns | Q5 |
| Pins and pin order | order as released, positions with the outline | order unchanged at both levels, 622 positions moved | Q5 |
| Channels between partitions | at most 40 um | 39.84 um | Q5 |
| Router violations, DRC, LVS | 0, no marker | 0 and pass at both levels | Q3, Q4 |
| Static IR drop, per level | at most 1.5% | rx_port 0.033%, top 0.131% (J10), 0.132% (J11) | Q3, Q4 |
| cycles_per_sample, dropped_samples | 4.00, 0 | 4.00 and 0 at both levels | Q3, Q4 |
| Coverage, lines and branches | at least 90% | rx_port 99.8% and 98.6%, top 96.9% and 94.5% | Q3, Q4 |
| Mutants caught | 85% and 70% | rx_port 93.3% and 95%, top 86.7% and 90% | Q3, Q4 |
| Equivalence of the final netlists with the RTL | proved | both levels | Q3, Q4 |
| Scan shift, four-state reset check | every chain, no unknown | 25 chains, 28 outputs known | Q5 |
| Cells of rx_port | about 26,500 | 26,382, of them 11 local gates | Q3 |
| Cells of the top's own logic | about 24,000 | 23,430 after synthesis, no local gates | Q4 |
| Power, all ports shut while transmitting | recorded | 9.94 mW on J10 (9.56 mW in release 2.0) | W4, W3 |
| CI wall time | within an hour | not measured for release 3.0: run C9 was stopped at its failed reset check, and run C10 on commit 63c7c70 passed every step that had ended (flow 590 s) while the top's function checks still ran | C9, C10 |

Power by group on the workload (typical corner), as the sign-off runs' power
check gives it. The top's groups count its own cells, and its SRAM row adds
the four partitions at their own runs' figure.

| Group | rx_port, release 2.0 (Y4) | rx_port, release 3.0 (Q3) | Top, release 2.0 (Y5) | Top, release 3.0 (Q4, J10) |
|---|---|---|---|---|
| Internal | 10.04 mW | 10.02 mW | 24.56 mW | 24.74 mW |
| Switching | 3.91 mW | 3.74 mW | 7.64 mW | 8.03 mW |
| Leakage | 0.006 mW | 0.006 mW | 0.009 mW | 0.009 mW |
| Clock tree and clock pins | 3.38 mW | 3.29 mW | 9.06 mW | 9.60 mW |
| Registers | 7.96 mW | 7.94 mW | 22.69 mW | 22.71 mW |
| Combinational | 2.60 mW | 2.52 mW | 0.46 mW | 0.47 mW |
| SRAMs, and at the top the four partitions | 0.02 mW | 0.02 mW | 55.82 mW | 55.08 mW |
| Total | 13.95 mW | 13.77 mW | 88.03 mW | 87.85 mW |

## Releases

| Release | Tag | Commit | What it is |
|---|---|---|---|
| 3.0 | not set | - | the area recovery, not yet signed off at the top (this file) |
| 2.0 | v2.0 | cea70c0 | the power recovery of release 1.3 |
| 1.3 | v1.3 | 5ec1a5f | the top's functional ECO |
| 1.2 | v1.2 | 0f6ed6e | release 1.1's layout with the added verification |
| 1.1 | v1.1 | 6d822d6 | the first signed-off layout |
| 1.0 | v1.0 | f9b4dbe | the first hand-off, not signed off |

A tagged commit adds the records of its release runs to the build that they
judged and changes no layout. Each release builds from its commit: check it
out and run `make signoff` (with `make eco` first for release 1.3, as below).

## Release 3.0

Release 3.0 is the area recovery of release 2.0, with the same function,
RTL, ports, pin order, HYPOTHESES = 17, 14 SRAMs, clock and mode structure,
trunk with six regional gates, 11 local gates in each partition, workload
and hand-off. What changed:

- The outline: 11.4% less die at the top and 12.8% less in each partition,
  from flow/common/outline.tcl, and pins that move with it.
- The SRAM clocks are hung 0.35 ns early through a feed cell and trimmed on
  the routed layout before the routed repair, with one more cell where the
  buffer alone leaves a pin early.
- The partition's leaf clock clusters span 100 um at most, and its north
  pins stand 2.40 um apart.
- The top's clock ECO also brings each top region to the partitions' mean
  register arrival, ends no scan chain on a register that takes an SRAM's
  read data, and repairs the paths between regions and the reset's shift
  path after its edits, to 0.4 ns of setup and 0.25 ns of hold in its own
  view, since sign-off's derates took 0.24 ns more on the slowest paths.
- Scan stitching follows buffers between a synchronizer's two stages.
- New report: `make floorplan-use`, the floorplan use by region.

The build that was signed off whole is commit 466c6a3, rebuilt by one `make
signoff` on a fresh clone into an empty build folder in 5,268 s (layouts and
views 717 s, rx_port's sign-off 441 s, the top's 3,935 s, the own checks
175 s; runs Q3 to Q5, runs/area_release30.rst, section 6). Its final
databases, netlists and views equal, byte for byte, those of the working
build at that commit, and runs/signoff.csv is recorded from it, the top's
rows with the two slack misses. rx_port's release run (R10) ran on a fresh
clone of commit 004b193, whose partition equals 466c6a3's byte for byte.
Commit fb0e4e0 mends the top's two misses in the ECO (run J11), the layout
that the repository now builds; its views and pictures are committed, and
its sign-off so far is runs S1 and S2.
Earlier builds of release 3.0 were signed off the same way and failed:
commit 6eaee49 on the partition's clock slew (run Q1), and commit 004b193's
top on the reset check in a CI trial (runs Q2 and C9).

## Release 2.0

Release 2.0 is the power recovery of release 1.3, with the same function,
ports, pins, pin order, outline, workload, SRAMs and partition placement.
What changed:

- rtl/ and tb/ hold release 1.3's function; the ECO's patches left main.
- Each rx_port has 11 local clock gates below its regional gate (the
  correlator's lanes and results, port_control's settings, offers and
  counts, the decimator's held input and sums, the canceller's products and
  estimate, dc_remove, the FIFO's words on adc_clk), and each reset
  synchronizer gives the signal that holds its gates open in reset.
- The layout builds the top's tree in two passes and balances the top's
  regions against the partitions' registers. The SRAM clocks are hung
  0.30 ns early on chains of sharp slew and trimmed on the routed layout
  from measured offsets. A clock net's gates move behind a buffer of their
  own when its fanout would exceed 8.
- A scripted ECO stage on the top's routed database (make eco-arakan_rbb,
  before the final stage) sizes a late trunk branch and adds a buffer to an
  early SRAM clock, each chosen from measured arrivals.
- New checks and reports: the power breakdown, the clock report's local
  gates and gating checks, the transmit-window power, and the clock tree
  pictures.

Its build is commit e97965b, rebuilt by one `make signoff` on a fresh clone
into an empty build folder (runs Y4 to Y6, runs/power_release20.rst,
sections 7 and 8): layouts and views in 447 s, rx_port's sign-off in 551 s
and the top's in 3,907 s, 5,081 s in all with the own checks. The final
databases, netlists and views equal, byte for byte, those from which the
committed views and pictures were written, and runs/signoff.csv is recorded
from it (commit 9898287). The sign-off command's release runs on that build
gave SIGNOFF PASS for rx_port (run R8, 31 checks passed, record 18 of 18)
and for the top (run R9, 32 checks passed, record 17 of 17, 4,047 s). The tag v2.0 marks
commit cea70c0, which adds to the build the records of these runs; it
changes no layout.

Release 2.0's first build, commit 152319f, was signed off the same way
(runs Y1 to Y3) before the clock ECO, with the two clock report misses
that the ECO mends.

## Release 1.3

Release 1.3 is the hand-off of the top after its functional ECO, with
rx_port as in release 1.2 (runs U1 to U3, R5 and R6,
runs/signoff_release13.rst). Its RTL and testbench changes stood as patches
applied to a copy of the sources, and the ECO as scripted stages on release
1.2's routed layout. Both leave main with release 2.0, whose rtl/ and tb/
hold release 1.3's function directly. The tag v1.3 (commit 5ec1a5f) keeps
everything that builds release 1.3: check it out and run `make eco` for the
layouts, `make eco-views` for the top's views and `make signoff` for the
whole sign-off of rx_port and of the top after its ECO (configuration
signoff/arakan_rbb_eco.toml). Release 1.2 builds from the tag v1.2 (commit
0f6ed6e) with `make final views` and `make signoff`.

## Release 1.2

Release 1.2 is the hand-off of the layout of release 1.1, unchanged byte for
byte, with the verification added since: the partition's testbench without
its race and with the exact result count, the top's testbench that catches
four more of its sampled mutants, both testbenches in the project's
simulator, and the model check's differences explained (runs M1, B2 to B4).
Its release build is commit 0828c51, rebuilt on a fresh clone (runs Z4 to
Z6, runs/signoff_release.rst). The tag v1.2 marks commit 0f6ed6e, which
adds to it the records of these runs. The release runs on that build gave SIGNOFF
PASS for rx_port (run R3, 31 checks passed) and for arakan_rbb (run R4, 32
passed). Nothing stands open at the release beyond the weaknesses listed
under Status.

## Release 1.1

Release 1.1 is the hand-off of the layout that runs Z1 and Z2 signed off:
the RTL and testbenches, constraints, flow, the committed views in views/
and the notes in doc/, with the GDS, netlists, parasitics and constraints
that `make views` builds. Its release build is commit 592a1b9, rebuilt on a
fresh clone (runs Z1 to Z3). The tag v1.1 marks commit 6d822d6, which adds to it the
stage report's mend (f42bffc, which changes no layout) and the records of
these runs.

The sign-off command's release runs on the release build gave SIGNOFF PASS
for rx_port (run R1, 31 checks passed) and for arakan_rbb (run R2, 32
passed). Nothing stands open at the release beyond the weaknesses listed
under Status.

## Release 1.0

Release 1.0 was the hand-off of commit f9b4dbe, tagged v1.0. Its release runs
gave SIGNOFF FAIL at both levels (runs V1 and V2, 30 checks passed at each),
on the items then open: the partition's mutants (23 of 30 and 13 of 20,
tested through the top's pins only), the top's gate-level test=canc from two
random starts, and the top's levels check, which asks the partition's run to
pass. Six of its 14 SRAM clock offsets lay outside 0.2 to 0.3 ns (run V3).
Release 1.1 closes all four (runs/signoff_closure.rst for 1.0).

## Building and testing

The test command, which CI runs on a clean checkout, is

    .ci/run

It calls `make ci`: the sign-off command's lock, design, bench, coverage and
mutant checks of rx_port and of the top beside the flow, which builds both
levels to GDS at full size; then the flow gate on both final stages, the
pictures, `signoff run --early` on both placed layouts, the equivalence
proofs of both final netlists, the floorplan check of the placed and final
layouts, the scan shift and four-state reset checks, and both testbenches in
the project's simulator, the top's with its boundary scoreboards (`make
boundary-bench port-bench`). Each step's wall time goes to
build/ci_times.txt.

The partition's sign-off runs its own testbench (tb/rx_port_tb.sv), and the
top's runs tb/arakan_rbb_tb.sv, in which the partitions stand as RTL. Both
check their outputs against the reference model in tb/model/. The top's
boundary scoreboards of the partitions and the combiner (tb/agents/) are
compiled only with PORT_BOUNDARY_CHECKS defined, since a sign-off bench may
not reach inside the design; `make boundary-bench` runs eleven of the twelve
tests with them (test=full takes the simulator too long there). The sign-off
command runs both testbenches in Verilator.

`make floorplan-use` reports each level's final layout by floorplan region
(area by use, cells by unit, density and global route use) in
build/floorplan_use/, or another build's with USE_BUILD=FOLDER.
`make final` builds both levels to GDS and the partition's views under
build/ (the top after its clock ECO on the routed database, `make
eco-arakan_rbb`), and `make views` writes the hand-off views of both levels into
build/LEVEL/views/. `make images` and `make clock-images` draw the layouts
and core_clk's trees. `make model-check` compares the partition's models
with flat timing at its pins, `make pin-order` writes the pin order from the
final layouts, `make views-commit` copies the abstracts and models into
views/, and `make transmit-power` gives the top's power with all four ports
shut while the reader transmits. `make signoff` rebuilds both levels and
runs the whole sign-off of rx_port and of the top with their figures
recorded in runs/signoff.csv, and then the project's own checks on them;
the release runs follow as `signoff run signoff/LEVEL.toml --release` on
the same build, since a release run compares its figures with the record
and may not write it.
Layout runs repeat exactly at a fixed thread count; the committed views were
written at LAYOUT_THREADS=8, and a fresh clone rebuilt them byte for byte.

The project needs the machine's `signoff` command (the sign-off), the tools
listed in tools/README.rst for synthesis, layout, simulation and equivalence,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD (pictures),
Verilator, KLayout with its Python module (pictures), Python 3 and the IHP
SG13G2 kit under `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | plan, floorplan and clocking, algorithms, budgets |
| doc/interface.rst | pins, registers, protocols, latencies, pin order |
| doc/integration.rst | notes for chip integration, hand-off views |
| views/README.rst | the committed abstracts and models |
| doc/design_review.rst | review findings and the runs that cover them |
| runs/runs.rst | runs table and run records |
| tools/README.rst | tool versions and which tool runs each step |
