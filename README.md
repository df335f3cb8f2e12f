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

![Routed arakan_rbb after the functional ECO of release 1.3, with its four rx_port partitions](runs/arakan_rbb_eco_routed.png)

## Status

Release 1.3 is the top of release 1.2 with three faults fixed by a
functional ECO on its routed layout: Gen2 Miller replies are decoded after
their preamble, a report flags a full inventory, and the reset values let a
host that sets only CTRL.run read tags (Arakan-RBB Functional ECO). rx_port
is unchanged.

Both levels are **signed off** by the sign-off command. One `make signoff`
on a fresh clone of commit a2ecf18 (runs U1 to U3,
runs/signoff_release13.rst) rebuilt both levels of release 1.2 from the
frozen RTL, equal byte for byte to runs Z4 and Z5, then the ECO and its
views, and gave SIGNOFF PASS for rx_port (30 checks passed) and for the top
after its ECO with all four partitions placed (32 passed). Every one of the
project's own checks passed on the ECO but the boundary bench, whose
test=backpressure failed in the simulator on a scoreboard rule for captures
that the reader cuts; the testbench fix of commit 9718a0d, compiled only
with the boundary checks, mended it, and run B5 passed every own check on
the same layout. signoff/pending is empty.

Closed:

- RTL of both levels at full size (HYPOTHESES = 17), the specification,
  interface, integration notes with the pin order, and the design review
  table (doc/). The RTL stays frozen at commit 8efc9d1, and release 1.3's
  changes to collision_detect, q_scheduler and inventory stand in
  eco/rtl.patch.
- The functional ECO as scripted stages on the released layout (eco/,
  doc/eco.rst): 34 registers added, the data logic of 226 registers rebuilt,
  725 released cells removed and 1,519 added, no released cell moved or
  resized, 3,906 nets routed again, in 203 s against 295 s for a full layout
  of the top (runs U2, C4). The frozen check holds ports, pins, pin order,
  outline and placement against release 1.2's layout.
- Two self-checking testbenches. The top's has twelve runs, three of them
  new: every preamble offset that the search bound allows at both TRext
  settings, a flipped preamble bit and noise ahead of the pilot
  (test=preamble), a host that writes only CTRL.run (test=reset_settings),
  and 1,025 tags with the full flag, records at 512 and above and INV_COUNT
  (test=full). The partition's own has ten runs at its pins. Coverage and
  both mutant bars pass at both levels (rx_port 28 of 30 and 19 of 20, top
  28 of 30 and 17 of 20), and the gate-level runs pass from every start (U1,
  U2). Both testbenches also pass in the project's simulator, the top's with
  its boundary scoreboards (B5).
- Flow to GDS at both levels with 0 router violations; DRC, LVS, IR, slack,
  clock and electrical checks pass at both levels (U1, U2).
- The clock structure after the ECO: six regional gates within 0.174 ns of
  each other, insertion and skew within their targets in every region, all
  14 SRAM clock offsets within 0.2 to 0.3 ns, every gating check present and
  positive (run U3, runs/clock_report.txt).
- Hand-off views of both levels, the committed abstracts and models in
  views/ (the top's of release 1.3 in views/arakan_rbb_eco/), and the model
  check against flat timing.
- Equivalence of the ECO's final netlist with the patched RTL, the scan
  shift through all 25 chains, the four-state reset check, flat timing in
  every mode and corner, and the floorplan and pin order check with the pin
  order unchanged (U2, U3).
- CI on a fresh clone, with the released layouts and the ECO at full size,
  passed in 2,907 s on commit 0157098 (run C6).
- The sign-off command's release runs of release 1.3: SIGNOFF PASS for
  rx_port (run R5, 31 checks passed) and for the top after its ECO (run R6,
  33 passed), every recorded figure equal.

Open, and weaknesses that the runs show:

- test=full reads 1,025 tags in 261 s of Verilator time (run U2), where the
  sign-off command asks for 40 s over all runs together. It is the only run
  that reaches the record SRAMs at 512 and above and the full flag, so it
  stays, and the top's mutant check takes 4,688 s (U2). CI took 48 minutes
  against an aim of 30 minutes (run C6), most of it in that mutant check:
  about 10 minutes to compile its bench, 11 for the runs without a mutant
  and 27 for the mutants, test=full the longest run in both.
- The top's sign-off times the partitions in shift mode by their functional
  models, because it reads one model of a block for each corner; the
  partition's shift arcs at the top are judged by flat timing alone, which
  gave +0.672 ns setup and +0.183 ns hold at the slow corner and +4.757 ns
  and +0.063 ns at the fast corner (run U3, Arakan-RBB Integration Notes,
  section 4).
- Five of the top's sampled mutants survive, each with its reason in
  runs/signoff_release13.rst: a decimated sample's LSB that moves no
  decision (6), the combine region's gate held open (22), a record read on
  insert that no output uses (90), inv_ports loaded on a slot_valid outside a
  capture (108) and a bridge error rule applied while idle (113). Three of
  the partition's survive: the correlator's saturation never acts at
  W <= 127, and pass_bank is unread between an overrun and the next capture.
- Fourteen endpoints of inventory's hash (probe_start, tag) were left
  undecided by the ECO's solver within its resource limit and keep their
  released logic; the equivalence proof of the final netlist settles them.
- The Arakan-RBB Specification, section 14, lists the design's known
  limitations after release 1.3: the collision rule with close lanes,
  replies that start off the window grid, an ACK offered before the tag's
  dummy 1 ends, the saturation that cannot act, and the testbench's short
  command holds.
- align_error (SLOT_STATS[24]) is tested only with the top testbench's
  boundary scoreboards (`make boundary-bench`), which the sign-off bench
  does not use, so the sign-off command's coverage and mutant checks do not
  see it.
- The partition's model gives core_rst_n's recovery up to 1.133 ns more
  slack than flat timing, and the scan inputs and adc_valid up to 0.524 ns
  less hold slack (run Z6, release 1.2). Neither changes a verdict (run M1,
  Arakan-RBB Integration Notes, section 4).
- A result that transfers on the edge after which the port detects an
  overrun is left out of RESULTS and LAST_RESULT; the Arakan-RBB Interface
  states this from the RTL, but no run makes the case (run B3).

Two layout choices depart from the plan. The core_clk trunk is a star of
branch buffers from one root rather than an H-tree, because its six ends are
not symmetric. The four record SRAMs are paired by half (records 0 with 2, 1
with 3) instead of EPC 0 with 1 and 2 with 3, because the plan's pairing
overflowed the east column by 13,906 tracks (run T1).

## Targets and results

The table below holds the specification's targets against the measured
figures of the top after its ECO and of rx_port, from the make signoff run
of commit a2ecf18 (runs U1 to U3) unless the run named says otherwise. Each
figure names the run that made it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk period | 7.8125 ns | sign-off setup +0.192 ns, hold +0.061 ns at the top | U2 |
| Setup and hold in func and shift, slow and fast | positive | flat: all eight scenes positive, worst setup +0.204 ns, hold +0.063 ns | U3 |
| core_clk insertion, all registers | at most 5.1 ns | 2.581 ns | U3 |
| core_clk skew, overall | at most 0.7 ns | 0.396 ns | U3 |
| Regional gates' clock arrival spread | at most 0.25 ns | 0.174 ns | U3 |
| core_clk registers behind a regional gate | at least 90% | 98.8% | U3 |
| Gating checks, both corners, both modes | all present, positive | 24 of 24, worst setup 3.123 ns, hold 0.619 ns | U3 |
| SRAM clock ahead of its registers | 0.2 to 0.3 ns | 14 of 14 in, 0.225 to 0.286 ns | U3 |
| adc_clk insertion and skew | 3.0 ns, 0.5 ns | 0.583 ns, 0.018 ns | U3 |
| hclk insertion and skew | 4.6 ns, 0.5 ns | 0.529 ns, 0.021 ns | U3 |
| Plain channels between partitions | at most 40 um | 39.84 um | U3 |
| Die | 2:1, 62% starting utilization | 3,598.56 x 1,799.28 um, as released | U2 |
| Pins, pin order, outline and released placement | unchanged by the ECO | 0 changes; 725 released cells removed, 0 moved or resized | U2 (frozen) |
| Router violations | 0 | 0 at both levels | U1, U2 |
| cycles_per_sample | at most 4.00 | 4.00 at both levels | U1, U2 (test=workload) |
| dropped_samples | 0 | 0 at both levels | U1, U2 (test=workload) |
| Reply end to tx_cmd_valid at 320 kHz | at most 8,000 cycles | 211 cycles from the end of the data | U2 (test=latency) |
| Cells of rx_port | about 26,500 | 26,287 | U1 |
| Cells of the top's own logic | about 24,000 | 23,445 | U2 |
| Coverage, lines and branches | at least 90% | rx_port 99.8% and 98.9%, top 96.9% and 95.2% | U1, U2 |
| Mutants caught | 85% and 70% | rx_port 93.3% and 95%, top 93.3% and 85% | U1, U2 |
| Setup and hold at sign-off, every mode and corner | positive | rx_port +0.462 / +0.099 ns, top +0.192 / +0.061 ns | U1, U2 |
| Static IR drop, per level | at most 1.5% | rx_port 0.052%, top 0.146% | U1, U2 |
| DRC and LVS | no marker | 0 markers and pass at both levels | U1, U2 |
| Power on the sustained workload | (recorded) | rx_port 26.9 mW, top 139.9 mW | U1, U2 |
| CI wall time | about 30 minutes | 48 minutes, the top's function checks the longest step | C6 |

## Release 1.3

Release 1.3 is the hand-off of the top after its functional ECO, with
rx_port as in release 1.2. Its build is commit a2ecf18, rebuilt on a fresh
clone (runs U1 to U3, runs/signoff_release13.rst): the flow rebuilds release
1.2's layouts from the frozen RTL, `make eco` applies eco/rtl.patch and
eco/tb.patch to a copy of the sources and replaces the changed logic on the
released layout, and `make eco-views` writes the top's views. The sign-off
configuration of the top is signoff/arakan_rbb_eco.toml, with the same
limits as the top's and a [frozen] table against release 1.2's layout.
The latest commits add to the build of a2ecf18 the boundary scoreboard's
fix (9718a0d), the records of these runs and the documents; the final DEFs
of both levels are unchanged. The release runs of the sign-off command on
the build of commit 0157098 gave SIGNOFF PASS for rx_port (run R5, 31 checks
passed) and for the top after its ECO (run R6, 33 passed), with every figure
recorded by U1 and U2 (runs/signoff_release13.rst, section 8). The tag v1.3
marks the commit that records these runs. Nothing stands open at the
release beyond what Status lists.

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
mutant checks of rx_port and of the top after its ECO beside the flow, which
builds both levels of release 1.2 to GDS at full size and then the ECO; the
flow gate on both final stages, the pictures, `signoff run --early` on both
placed layouts, the equivalence proofs of the final netlists and of the
ECO's, the frozen check of the ECO, the floorplan check of both layouts, and
on the ECO the scan shift and four-state reset checks and both testbenches in
the project's simulator, the top's with its boundary scoreboards (`make
boundary-bench port-bench`). Each step's wall time goes to
build/ci_times.txt.

The partition's sign-off runs its own testbench (tb/rx_port_tb.sv), and the
top's runs the patched copy of tb/arakan_rbb_tb.sv, in which the partitions
stand as RTL. Both check their outputs against the reference model in
tb/model/. The top's boundary scoreboards of the partitions and the combiner
(tb/agents/) are compiled only with PORT_BOUNDARY_CHECKS defined, since a
sign-off bench may not reach inside the design; `make boundary-bench` runs
eleven of the twelve tests with them (test=full takes the simulator about a
quarter of an hour). The sign-off command runs both testbenches in
Verilator, and `make port-bench` runs the partition's in the project's
simulator as well.

`make final` builds both levels of release 1.2 to GDS and the partition's
views under build/, and `make views` writes the hand-off views of both
levels into build/LEVEL/views/. `make eco` then builds the functional ECO
under build/arakan_rbb_eco/ (Arakan-RBB Functional ECO), `make eco-views`
its views, `make eco-views-commit` copies its abstract and models into
views/arakan_rbb_eco/, and `make eco-frozen` writes the frozen exceptions.
The own checks take the top from the ECO with TOP_DIR=arakan_rbb_eco and
SOURCE_ROOT=build/arakan_rbb_eco/src/. `make model-check` compares the
partition's models with flat timing at its pins, `make pin-order` writes the
pin order from the final layouts, and `make views-commit` copies the
abstracts and models into views/. `make signoff` rebuilds every level and
the ECO, runs the whole sign-off of rx_port and of the top after its ECO
with their figures recorded in runs/signoff.csv, and then the project's own
checks on them. Layout runs repeat exactly at a fixed thread count; the
committed views were written at LAYOUT_THREADS=8.

The project needs the machine's `signoff` command (the sign-off), the tools
listed in tools/README.rst for synthesis, layout, simulation and equivalence,
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD (pictures),
Verilator, KLayout, z3, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | plan, floorplan and clocking, algorithms, budgets |
| doc/interface.rst | pins, registers, protocols, latencies, pin order |
| doc/integration.rst | notes for chip integration, hand-off views |
| doc/eco.rst | the functional ECO of release 1.3 and how it is built |
| views/README.rst | the committed abstracts and models |
| doc/design_review.rst | review findings and the runs that cover them |
| runs/runs.rst | runs table and run records |
| tools/README.rst | tool versions and which tool runs each step |
