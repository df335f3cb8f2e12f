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

![Routed arakan_rbb of release 2.0, with its four rx_port partitions](runs/arakan_rbb_routed.png)

## Status

Release 2.0 is release 1.3's function with its power cut at the cause: the
registers that were clocked on every cycle at load duties mostly under 2%
(runs P1, P2, runs/power_release13.rst). rtl/ and tb/ hold release 1.3's
function directly, and both levels are laid out again from them. Each
partition puts its banks of low load duty behind 11 local clock gates below
its regional gate (Arakan-RBB Specification, section 15), and the top's tree
is balanced against the partitions' deeper one. A scripted ECO on the top's
routed database mends the two clock figures that the routed top missed.

Both levels are signed off. One make signoff on a fresh clone of commit
e97965b gave SIGNOFF PASS for rx_port (30 checks passed, 13.95 mW, 48% below
release 1.3, run Y4) and for the top with all four partitions placed (31
checks passed, 88.0 mW, 37% below release 1.3, run Y5), and every one of the
project's own checks passed on the same layouts (run Y6). The sign-off
command's release runs on that build gave SIGNOFF PASS for rx_port (run R8,
31 checks passed) and for the top (run R9, 32 checks passed, record 17 of 17).

| Power on the sign-off workload | Release 1.3 | Release 2.0 | Target |
|---|---|---|---|
| rx_port | 26.86 mW (U1) | 13.95 mW (Y4) | at most 21.5 mW |
| Top with four partitions | 139.9 mW (U2) | 88.03 mW (Y5, own cells 32.2 mW) | at most 111.9 mW |
| Top, all ports shut while transmitting | 10.58 mW (W1) | 9.56 mW (W3) | recorded |

The figures of this file come from the build of commit e97965b (runs Y4 to
Y6, R8, R9) unless a run named says otherwise; the later commits add run
records and documents and change no layout. runs/runs.rst lists every run,
and runs/power_release20.rst tells how release 2.0 got there.

Closed:

- Release 1.3's function in rtl/ and tb/ (commit 38b40e2): the patches of
  its functional ECO are applied in place, the top's sign-off bench runs all
  twelve tests of the locked testbench, and the ECO's patches, layout steps,
  configuration and views left main. Releases 1.2 and 1.3 build from their
  tags (below).
- The power breakdown of release 1.3 by group, unit and region, with each
  unit's register load duty (runs P1, P2, runs/power_release13.rst, written
  by scripts/power_breakdown.py), and the Specification's section 15 on power:
  what consumes it, each measure with its estimate, the local gates below the
  regional ones in the clock structure and in shift, and the registers that
  stay clocked on every cycle.
- Local clock gates in rx_port: 11 library integrated gates behind the
  clock_gate wrapper (10 below the port's regional gate, 1 on adc_clk) over
  2,833 of the partition's 3,854 register bits. Each enable covers every load
  of its bank, each gate is held open by its reset synchronizer while the
  reset is asserted, and scan_en opens every gate in shift. The registers on
  the SRAM pins stay on the regional clock, so the SRAMs' early clocks keep
  their offsets.
- Layouts of both levels from the new RTL. The top's tree is balanced to the
  partitions' deeper one (buffer chains below the combine and sched gates,
  pads on the always-on branch): overall core_clk skew 0.660 ns. The power
  targets stand in both sign-off configurations as goals on power_mw.
- The top's clock ECO (flow/arakan_rbb/eco.tcl, runs N1 to N3): on the
  routed database, u_port0's trunk branch and tap cell are sized from
  measured arrivals, and u_inventory.u_sram_record2's clock gets one buffer
  more. The six regional gates now arrive within 0.050 ns (0.279 ns before)
  and record2's clock leads its registers by 0.235 ns (0.327 ns before),
  with the overall skew unchanged.
- rx_port: SIGNOFF PASS, 30 checks passed, 13.95 mW on the workload, setup
  +0.624 ns, hold +0.013 ns (run Y4, every figure equal to run Y1's).
- arakan_rbb: SIGNOFF PASS, 31 checks passed, with all four partitions
  placed: 88.0 mW on the workload with its partitions (32.2 mW in its own
  cells), setup +0.182 ns, hold +0.050 ns, coverage 96.9% of lines and
  94.5% of branches, mutants 86.7% and 90% (run Y5, 3,907 s).
- The project's own checks on the final layouts (run Y6, runs/clock_report.txt):
  the clock report with every figure in target, flat timing in every mode and
  corner (worst setup +0.112 ns, hold +0.016 ns), all 50 gating checks,
  regional and local, present and positive in both modes at both corners,
  98.8% of core_clk registers behind a regional gate, scan shift through all
  25 chains, the four-state reset check, the model check, both testbenches in
  the project's simulator, and the floorplan and pin order check of both
  final layouts with the pin order unchanged.
- Views of both levels renewed (views/, checked by [[rebuilt]]), the power for
  the chip's budget in the Arakan-RBB Integration Notes, section 5, pictures
  of both layouts and of core_clk's trees (runs/), and the design review's
  findings F1 to F3 and P1 to P6 (doc/design_review.rst).
- CI of release 2.0 passed in 3,191 s (run C7, the last landing) and in
  3,201 s on a fresh clone of commit 3fe9810 (run C8), within the hour.

Open, and weaknesses that the runs show:

- The top's own units have no local gates. Two gated versions (59 and 14
  gates) missed setup at global route by up to 1.94 ns on paths from gated
  registers into the combiner and into the partitions' register ports (run
  H4), and release 2.0 meets the top's target through the partitions
  (Arakan-RBB Specification, section 15.5).
- Every gated clock slows the sign-off simulator. With 11 gates a partition,
  the top's test=full takes 344 s against 261 s in release 1.3 (runs H3, U2),
  over the bench's 40 s for all runs, and the top's configuration allows the
  tools three times their time-outs (patience = 3). CI takes 53 minutes
  (runs C7, C8), over the aim of 30 minutes, nearly all of it in the top's
  function checks (runs/ci_time.rst).
- Surviving sampled mutants, whose testbench cannot change while it is
  locked: in rx_port a read of SRAM bank 1 held off (12), the correlator's
  saturation that never acts at W <= 127 (13), and pass_bank between an
  overrun and the next capture (110) (run Y4). Six of the top's survive (run
  Y5): a product bit of port 1's decimator that moves no decision (7), the
  reset synchronizer's hold-open signal held off (19), which only a
  simulation whose reset is low from time zero shows, dc_remove's difference
  never reset (22), the combine region's busy term held on (25), and two
  control survivors in inventory (90) and q_scheduler's inv_ports (111).
- The partition's hold margin is thin: +0.013 ns at the fast corner (Y4).
- Sizing for power on paths with slack, estimated at under 0.3 mW a
  partition (Specification, section 15.2), is not applied: the layout's
  repairs size cells for timing only.
- The clock ECO's trials route the trunk's long wire anew each time, and
  the same cells read 0.1 ns apart after different trials (runs N1, N2);
  the stage measures its final route before it ends, and the clock report
  judges that.
- The snapshot buffer's fill and pass counters (84 bits a partition) stay on
  every cycle (Specification, section 15.4).
- The weaknesses that release 1.3 listed still hold: the top's shift mode is
  timed with the partitions' functional models (flat timing covers it),
  align_error is tested only by the boundary bench, the partition's model is
  optimistic on core_rst_n's recovery, an overrun-edge transfer is in no run,
  and section 14 of the Specification lists the design's known limitations.

## Targets and results

The table below holds release 2.0's targets against the figures of the make
signoff run of commit e97965b on a fresh clone (runs Y4 to Y6) unless the run
named says otherwise. Each figure names the run that made it
(runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power on the workload, rx_port | at most 21.5 mW (20% below 26.86) | 13.95 mW | Y4 |
| Power on the workload, top with partitions | at most 111.9 mW (20% below 139.9) | 88.03 mW | Y5 |
| Worst setup slack at sign-off | at least +0.10 ns at each level | rx_port +0.624 ns, top +0.182 ns | Y4, Y5 |
| Hold slack at sign-off | positive | rx_port +0.013 ns, top +0.050 ns | Y4, Y5 |
| Setup and hold in func and shift, slow and fast, flat | positive | all eight scenes positive, worst setup +0.112 ns, hold +0.016 ns | Y6 |
| core_clk insertion, all registers | at most 5.1 ns | 3.313 ns | Y6 |
| core_clk skew, every region and overall | at most 0.7 ns | at most 0.202 ns a region, 0.660 ns overall | Y6 |
| Regional gates' clock arrival spread | at most 0.25 ns | 0.050 ns | Y6 |
| core_clk registers behind a regional gate | at least 90% | 98.8% | Y6 |
| Gating checks, regional and local, both corners, both modes | all present, positive | 200 of 200, worst setup 1.311 ns, hold 0.422 ns | Y6 |
| SRAM clock ahead of its registers | 0.2 to 0.3 ns | 14 of 14, from 0.228 to 0.298 ns | Y6 |
| adc_clk insertion and skew | 3.0 ns, 0.5 ns | 0.741 ns, 0.026 ns | Y6 |
| hclk insertion and skew | 4.6 ns, 0.5 ns | 0.486 ns, 0.029 ns | Y6 |
| Die, pins and pin order | as released | unchanged, floorplan and pin order check passes | Y6 |
| Router violations, DRC, LVS | 0, no marker | 0 and pass at both levels | Y4, Y5 |
| Static IR drop, per level | at most 1.5% | rx_port 0.051%, top 0.084% | Y4, Y5 |
| cycles_per_sample, dropped_samples | 4.00, 0 | 4.00 and 0 at both levels | Y4, Y5 |
| Coverage, lines and branches | at least 90% | rx_port 99.8% and 98.6%, top 96.9% and 94.5% | Y4, Y5 |
| Mutants caught | 85% and 70% | rx_port 93.3% and 95%, top 86.7% and 90% | Y4, Y5 |
| Equivalence of the final netlists with the RTL | proved | both levels | Y4, Y5 |
| Scan shift, four-state reset check | every chain, no unknown | 25 chains, 28 outputs known | Y6 |
| Cells of rx_port | about 26,500 | 26,382, of them 11 local gates | Y4 |
| Cells of the top's own logic | about 24,000 | 23,455 after synthesis, no local gates | Y5 |
| Power, all ports shut while transmitting | recorded | 9.56 mW (10.58 mW in release 1.3) | W3, W1 |
| CI wall time | within an hour | 3,201 s, the top's function checks 3,201 s of it (48 minutes for release 1.3, run C6) | C8 |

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
the commit that adds to the build the records of these runs; it changes no
layout.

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
