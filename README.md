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

Main holds release 3.0 with one change of the RTL: an EPC capture that does
not end SINGLE raises Qfp by C before its NAK, as a collided slot does
(Arakan-RBB Specification, section 5.4, step 6). The top is laid out again
with it (layout J20, runs/nak_q.rst), and rx_port's layout and views are
release 3.0's, byte for byte. Pins, pin order, outline, clocks and power
structure are release 3.0's. No release is tagged for main: release 3.0
(tag v3.0) is the latest release, and its section below describes it.

Release 3.0 is release 2.0's function, pins, pin order, clocks and power
structure on a smaller outline. The top is 3,386.88 um by 1,693.44 um
(5.74 mm2, 11.4% below release 2.0's 6.47 mm2) and each partition 606.72 um
by 1,459.08 um (0.885 mm2, 12.8% below 1.015 mm2). The outline is derived
from the SRAM sizes, the channel and the planned densities (Specification,
section 9), and both levels are laid out on it (runs J1 to J11,
runs/area_release30.rst, runs J12 to J19, runs/busy_q_release30.rst, and
run J20). Release 2.0's floorplan left the partition's die half empty and
the top's strip and lower east column at 46% and 36% density (run A1,
runs/floorplan_release20.rst); main's layout fills them to 71.2%, 60.4% and
49.9% (run A4, layout J20).

Both levels of main are signed off. One `make signoff` on a fresh clone of
commit a55a8af into an empty build folder rebuilt both levels to GDS with
their views (layout J21, whose final DEFs and views equal those of layout
J20, from which the committed views and pictures were written) and gave
SIGNOFF PASS for rx_port (29 checks passed, run Q12) and for the top with
all four partitions placed (30 checks passed, run Q13); the
project's own checks on the same build passed (run Q14). The clone had no
locked limits beside it, so the sign-off's lock check had nothing to
compare there and stood not applicable; `signoff run --only lock` on the
same clone with the locked limits beside it passed at both levels (run
Q15). runs/signoff.csv is recorded from Q12 and Q13. No release run was
made of main.

| Area | Release 2.0 | Release 3.0 | Main | Target |
|---|---|---|---|---|
| Top die | 6,474,817 um2 (3,598.56 x 1,799.28 um) | 5,735,478 um2 (3,386.88 x 1,693.44 um) | as release 3.0 | at most 5,827,000 um2, 2:1 |
| Partition die | 1,015,384 um2 (660.00 x 1,538.46 um) | 885,253 um2 (606.72 x 1,459.08 um) | as release 3.0 | at most 913,800 um2 |
| Top core, partition core | 6,393,002 and 982,006 um2 | 5,658,489 and 853,900 um2 | as release 3.0 | recorded |
| Top's own cells, partition's cells | 537,044 and 487,299 um2 | 591,846 and 486,927 um2 (Q10, Q9) | 597,720 and 486,927 um2 (Q13, Q12) | recorded |
| Density: partition, strip, east column | 60.0%, 46.1%, 36.1% | 71.2%, 60.4%, 48.3% (A3) | 71.2%, 60.4%, 49.9% (A4) | planned 71%, at most 60%, at most 45% |

The figures of this file come from the make signoff of commit a55a8af on a
fresh clone (runs Q12 to Q14, layout J21, equal to J20) and from run W6 on
J20 unless a run named says otherwise. The later commits add run records
and documents and change no layout. runs/runs.rst lists every run.

Closed:

- After an ACK whose EPC capture does not end SINGLE, the scheduler raises
  Qfp by C before the NAK, as after a collided slot, so tags whose replies
  sum into one RN16 that none of them sent draw a larger Q and are read
  (Specification, section 5.4, step 6). test=core_reset reads three such
  tags at Q = 0, and a case without the step fails (runs/nak_q.rst).
- A port's clock gate stays open while a sample is in DC removal or the
  canceller. stat_busy holds while the registered cap_run is high, while
  a sample leaves the FIFO, and while it is in dc_remove's update or in any
  canceller stage, so canc_code settles within 6 cycles of the registered
  cap_run fall and then holds through the transmission and any register
  access, a CANC_FORCE load aside (Specification, sections 4.3 and 4.8).
  test=canc of the partition's bench models the top's region enable and
  drops cap_run with 1 to 7 cycles left before a code change, and the top's
  test=gating reads PORT_ID during three transmissions with every port
  updating on every sample; three cases that drop a busy term fail
  (runs/busy_q_release30.rst).
- The Q-algorithm carries Qfp from round to round. QCFG.Q loads it only at
  the first QUERY after CTRL.run is set or QCFG is written, and every other
  QUERY carries round(Qfp) (Specification, section 5.4). test=core_reset
  reads two tags that collide in slot 0 at Q = 0, and a case that loads
  QCFG.Q at every QUERY fails.
- The Interface, Specification and Integration Notes state the AHB read
  data of writes, the host's FREQ_STEP at 160 kHz, and the missing
  sentences on port bits, cap_start, late offers, the miss count,
  CYCLES_RUN, the zone mask, the start of a round, CANC_FORCE, a core reset
  during an access and the encoder's T2 duty.
- The outline of release 3.0 (Specification, section 9):
  flow/common/outline.tcl derives both levels' die and core from the SRAM
  sizes in the kit's abstracts, the channel, the margins and the planned
  densities, and the layout settings take them from it. The floorplan use
  of release 2.0 and of release 3.0 by region (area by use, cells by unit,
  density, global route use) is measured by `make floorplan-use` (runs A1,
  A2).
- Both levels are laid out on it with release 2.0's pins and pin order: the
  floorplan and pin order check of both final layouts passes against
  release 2.0's pin order, and the rewritten pin order differs only in the
  positions (doc/pin_order.rst). The partition's north pins stand 2.40 um
  apart (2.88 um before) to fit the narrower edge, and the leaf clock
  clusters of both levels span 100 um at most.
- Finding G1: the SRAM clocks are trimmed before the routed repair, which
  then repairs hold into the SRAMs on the clocks that stay.
- Finding G2: the top's clock ECO brings each top region to the partitions'
  mean register arrival on extracted wires, and the clock report holds the
  overall skew to 0.55 ns (0.660 ns in release 2.0).
- Finding G3: every SRAM clock chain has a feed cell, is hung 0.35 ns early
  and trimmed on the routed layout, and the top's clock ECO adds a cell
  ahead of or behind the buffer of a pin still outside 0.2 to 0.3 ns.
- Finding G4: the table of releases below names each release's commit
  beside its tag.
- Both levels: SIGNOFF PASS on the new outline (runs Q12 and Q13), rx_port
  at 13.55 mW (2.8% below release 2.0) and the top with its partitions at
  86.68 mW (1.5% below), with every target met. The project's own checks
  pass on the same build (run Q14).

Open, and weaknesses that the runs show:

- CI misses both its aim of 30 minutes and the hour. A whole run of main
  (commit 40090bc) took 6,798 s (run C11), and CI on that commit's landing
  6,976 s. The top's mutant check sets the time: it runs test=full, which
  reads 1,025 tags over 351 ms of simulated time, four times one after
  another (twice with no mutant on, then in each of two rounds of mutants),
  at 1,209 s to 1,467 s each in the mutated bench (runs/ci_time.rst). No
  check or test is left out of CI to shorten it.
- The top's own units have no local gates. Two gated versions (59 and 14
  gates) missed setup at global route by up to 1.94 ns (run H4), and the
  top meets its power target through the partitions (Specification,
  section 15.5).
- The region west of the partition's SRAM pair is the tightest for routing
  (run A2), and the top's east column holds the router's tightest gcell.
- The routed SRAM step and the top's clock ECO judge each trial on
  extracted wires, and a trial's route lands up to 0.1 ns from the next
  one's at the same cells (runs J6, J7); the final route is measured before
  each stage ends, and the clock report judges it.
- The tree stage hangs an SRAM clock only from a tree net with room for it.
  In runs J13 to J15 the index and report queue SRAMs found none nearer
  than 0.5 ns early, and the clock ECO brings them into their window with
  an extra cell.
- The outline starts above the requirement's 62% utilization (the
  partition's cells at synthesis, their scan flops and its SRAMs fill 72.4%
  of its core), because the area recovery asks for the smaller die.
- Every gated clock slows the sign-off simulator: the top's configuration
  allows the tools three times their time-outs (patience = 3).
- The final layout's strip and east column stand over their planned
  densities: 60.4% against at most 60% and 49.9% against at most 45% (run
  A4, runs/nak_q.rst, section 3). The top's cells grew by 49,463 um2 from
  J10 (run A2), most of it buffers and delay cells in the strip (runs A3
  and A4), and both levels still route with 0 violations.
- The Q step after a failed EPC capture is tested at one draw of three
  tags (runs/nak_q.rst, section 2). In a sweep of 14 draws with that step,
  5 never reached the case (the sum was classed COLLIDED), and in 2 one tag
  stayed unread for 15 ms: in one of them the design acknowledged that tag
  with its own RN16 six times and never decoded its EPC at FREQ_STEP =
  0x1000 (46 degrees off the lanes); the other was not traced. The case
  sets THR_DETECT to an eighth of the calibrated reply energy, since at a
  quarter a lone reply of amplitude 0.8 near 45 degrees ended EMPTY, and
  the bench's slot classes from the air count such a slot as COLLIDED.
- The partition's bench checks canc_code at most 6 edges after the
  registered cap_run fall, and places its lone sample from the burst
  latency. A change of the FIFO or canceller latency would move that sample
  off the fall's edge without failing the test. expect_idle holds
  stat_busy to cap_run, so while cap_run is high it does not tell whether
  the other busy terms have cleared. The top's Q scoreboard leaves the Q of
  a QUERY sent after a stop and before the next start unchecked, and
  test=preamble sets C = 0 to keep its tag in the first slot.
- Nine sampled mutants survive: rx_port 12, 13 and 110, the top 7, 19, 25,
  90, 110 and 111 (runs Q12 and Q13, the same as in release 3.0's Q9 and
  Q10). Their reasons are read from the RTL (runs/busy_q_release30.rst,
  section 6), and top 110 is equivalent to the design; no test was added
  for the others.
- A host that clears and sets CTRL.run within one command's transmission
  is not seen by the scheduler, and the rounds go on (Specification,
  section 5.4).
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
signoff of commit a55a8af on a fresh clone (runs Q12 to Q14) unless the run
named says otherwise. Each figure names the run that made it
(runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area, top with all four partitions placed | at most 5,827,000 um2 | 5,735,478 um2 | Q13 |
| Die area, rx_port | at most 913,800 um2 | 885,253 um2 | Q12 |
| Power on the workload, rx_port | at most 14.2 mW (2% over 13.95) | 13.55 mW | Q12 |
| Power on the workload, top with partitions | at most 89.8 mW (2% over 88.03) | 86.68 mW | Q13 |
| Worst setup slack at sign-off | at least +0.10 ns at each level | rx_port +0.466 ns, top +0.374 ns | Q12, Q13 |
| Worst hold slack at sign-off | at least +0.03 ns at each level | rx_port +0.104 ns, top +0.165 ns | Q12, Q13 |
| Setup and hold in func and shift, slow and fast, flat | positive | setup +0.367 ns, hold +0.109 ns at worst, none failing | Q14 |
| core_clk insertion, all registers | at most 5.1 ns | 2.621 ns | Q14 |
| core_clk skew overall, every region | at most 0.55 ns, 0.7 ns | 0.375 ns, at most 0.368 ns a region | Q14 |
| Regional gates' clock arrival spread | at most 0.25 ns | 0.171 ns | Q14 |
| core_clk registers behind a regional gate | at least 90% | 98.8% | Q14 |
| SRAM clock ahead of its registers, each mean | 0.2 to 0.3 ns | 14 of 14, from 0.233 to 0.288 ns (runs/clock_report.txt) | Q14 |
| Pins and pin order | order as released, positions with the outline | 235 and 387 pins in order, none missing (doc/pin_order.rst) | Q14 |
| Router violations, DRC, LVS | 0, no marker | 0 and pass at both levels | Q12, Q13 |
| Static IR drop, per level | at most 1.5% | rx_port 0.037%, top 0.103% | Q12, Q13 |
| cycles_per_sample, dropped_samples | 4.00, 0 | 4.00 and 0 at both levels | Q12, Q13 |
| Coverage, lines and branches | at least 90% | rx_port 99.8% and 98.6%, top 96.9% and 94.7% | Q12, Q13 |
| Mutants caught | 85% and 70% | rx_port 93.3% and 95%, top 90% and 85% | Q12, Q13 |
| Equivalence of the final netlists with the RTL | proved | both levels | Q12, Q13 |
| Scan shift, four-state reset check | every chain, no unknown | 25 chains shifted, no unknown output | Q14 |
| Cells of rx_port | about 26,500 | 26,438, of them 11 local gates | Q12 |
| Cells of the top's own logic | about 24,000 | 23,370 after synthesis, no local gates | Q13 |
| Power, all ports shut while transmitting | recorded | 9.46 mW on J20 (9.30 mW in release 3.0, 9.56 mW in release 2.0) | W6, W5, W3 |
| CI wall time | within an hour, aiming at 30 minutes | 6,798 s for commit 40090bc, over both: a miss | C11 |

Power by group on the workload (typical corner), as the sign-off runs' power
check gives it. The top's groups count its own cells, and its SRAM row adds
the four partitions at their own runs' figure.

| Group | rx_port, release 2.0 (Y4) | rx_port, release 3.0 and main (Q9, Q12) | Top, release 2.0 (Y5) | Top, release 3.0 (Q10) | Top, main (Q13) |
|---|---|---|---|---|---|
| Internal | 10.04 mW | 9.64 mW | 24.56 mW | 24.53 mW | 24.68 mW |
| Switching | 3.91 mW | 3.91 mW | 7.64 mW | 7.68 mW | 7.78 mW |
| Leakage | 0.006 mW | 0.006 mW | 0.009 mW | 0.009 mW | 0.010 mW |
| Clock tree and clock pins | 3.38 mW | 2.97 mW | 9.06 mW | 8.93 mW | 9.22 mW |
| Registers | 7.96 mW | 7.96 mW | 22.69 mW | 22.69 mW | 22.73 mW |
| Combinational | 2.60 mW | 2.61 mW | 0.46 mW | 0.59 mW | 0.52 mW |
| SRAMs, and at the top the four partitions | 0.02 mW | 0.02 mW | 55.82 mW | 54.22 mW | 54.22 mW |
| Total | 13.95 mW | 13.55 mW | 88.03 mW | 86.43 mW | 86.68 mW |

## Releases

| Release | Tag | Commit | What it is |
|---|---|---|---|
| 3.0 | v3.0 | 28a411b | the area recovery of release 2.0 with the busy and Q repairs (this file) |
| 2.0 | v2.0 | cea70c0 | the power recovery of release 1.3 |
| 1.3 | v1.3 | 5ec1a5f | the top's functional ECO |
| 1.2 | v1.2 | 0f6ed6e | release 1.1's layout with the added verification |
| 1.1 | v1.1 | 6d822d6 | the first signed-off layout |
| 1.0 | v1.0 | f9b4dbe | the first hand-off, not signed off |

A tagged commit adds the records of its release runs to the build that they
judged and changes no layout. Each release builds from its commit: check it
out and run `make signoff` (with `make eco` first for release 1.3, as below).

## Release 3.0

Release 3.0 is the area recovery of release 2.0, with release 2.0's ports,
pin order, HYPOTHESES = 17, 14 SRAMs, clock and mode structure, trunk with
six regional gates, 11 local gates in each partition, workload and
hand-off. What changed:

- The outline: 11.4% less die at the top and 12.8% less in each partition,
  from flow/common/outline.tcl, and pins that move with it.
- A port's busy term covers the registered cap_run and a sample from the
  FIFO output to the canceller's code, and Qfp carries over from round to
  round (runs/busy_q_release30.rst).
- The SRAM clocks are hung 0.35 ns early through a feed cell and trimmed on
  the routed layout before the routed repair, with one more cell ahead of or
  behind the buffer where the buffer alone leaves a pin early.
- The leaf clock clusters of both levels span 100 um at most, and the
  partition's north pins stand 2.40 um apart.
- The top's clock ECO also brings each top region to the partitions' mean
  register arrival, brings an SRAM clock still outside its window into it
  with a cell ahead of or behind its buffer, ends no scan chain on a
  register that takes an SRAM's read data, and repairs the paths between
  regions and the reset's shift path after its edits, to 0.4 ns of setup
  and 0.25 ns of hold in its own view, since sign-off's derates took
  0.24 ns more on the slowest paths.
- Scan stitching follows buffers between a synchronizer's two stages.
- New report: `make floorplan-use`, the floorplan use by region.

Its build is commit 0aec650, rebuilt by one `make signoff` on a fresh clone
into an empty build folder (runs J19 and Q9 to Q11,
runs/busy_q_release30.rst, section 5): layouts and views in 1,682 s,
rx_port's sign-off in 1,010 s (30 checks passed) and the top's in 7,688 s
(31 checks passed), with the own checks after them. Its final DEFs and
partition views equal, byte for byte, those of layout J18, from which the
committed views and pictures were written, and runs/signoff.csv is recorded
from it (commit ba31984). The sign-off command's release runs on that
build, brought to commit ba31984, gave SIGNOFF PASS for rx_port (run R11, 31 checks passed, record 18
of 18) and for the top (run R12, 32 checks passed, record 17 of 17,
5,861 s). The tag v3.0 marks commit 28a411b, which adds to the build
the records of these runs and documents; it changes no layout.

An earlier make signoff of the same layout (runs Q6 to Q8, from commit
ed747c9 on a clone whose layout an earlier make had built) gave the same
SIGNOFF PASS at both levels with the same figures; the session's end cut
its own checks after the first.

Earlier builds of release 3.0 were signed off the same way and failed:
commit 6eaee49 on the partition's clock slew (run Q1), commit 004b193's top
on the reset check in a CI trial (runs Q2 and C9), and commit 466c6a3's top
on slack (run Q4, mended in the ECO's repair margins). Their records are in
runs/area_release30.rst.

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
