Runs B6, J12, E1 and J13: the port's busy term and the Q-algorithm
==================================================================

Two faults of the RTL were found on release 3.0's layout (commit c3b50bf)
and are mended before its sign-off. Both levels are laid out again with the
mends (run J13). No ECO or metal change stands outside the flow for them.

1 A port's gate closed on a sample still in the canceller
---------------------------------------------------------

A sample that the FIFO delivered shortly before the port's registered
cap_run fell was still in dc_remove or lms_canceller when stat_busy fell, and
the region's gate stopped with the update half done. The next register
access to the closed port, or the next capture, finished it, so canc_code
changed outside a capture (Arakan-RBB Specification, section 4.3). At the
top, with every port updating on every sample, a PORT_ID read 40 cycles into
the next transmission moved the codes.

Three commits mend it, each found by a test of the one before:

==========  ==================================================================
Commit      busy term added to port_control, and what it closed
==========  ==================================================================
ad3c221     a sample in dc_remove's update or in any canceller stage
            (sample_busy): samples 1 to 6 cycles short of their code change
            at the fall
5609627     fifo_valid in sample_busy: a sample leaving the FIFO in the cycle
            after the fall, which had no term, so the gate skipped an edge
8328412     the registered cap_run in place of the active capture under it:
            a lone sample delivered on the edge of the fall, with no capture
            active, waited at the FIFO output until a register access
==========  ==================================================================

busy and the region's enable register each add an edge, so a term keeps
the gate open until the third edge after it falls. The registered cap_run
bridges the edges between the fall and fifo_valid, fifo_valid the edge
before dc_remove's update, and the stage terms the rest. Specification
sections 4.8 and 7.1 list the terms.

2 The Q-algorithm never left QCFG.Q = 0
---------------------------------------

q_scheduler loaded Qfp and Q from QCFG.Q at every QUERY. At Q = 0 a round
has one slot, so the round ended before an adjust could act, and two tags
colliding in slot 0 were never read. Commit ad3c221 loads Qfp from QCFG.Q
only at the first QUERY after CTRL.run is set or QCFG is written, and every
other QUERY carries round(Qfp) (Specification, section 5.4).

3 Tests (run B6)
----------------

Each mend has a test inside an existing run, and a case under tests/cases/
that undoes it and must fail. The top's bench keeps its twelve runs.

==========================================  =============  ==================================================
Case                                        Run            Line that refuses the undone mend
==========================================  =============  ==================================================
port_bench_sample_not_busy                  rx_port canc   canc_code 01c01 60 cycles after the registered
                                                           cap_run fall, expected 017ff
port_bench_sample_leaving_fifo              rx_port canc   lone sample, fall at latency - 7: canc_code moved
                                                           7 cycles after the registered cap_run fall
port_bench_busy_without_run                 rx_port canc   lone sample, fall at latency - 7: canc_code fe3fa
                                                           20 cycles after the registered cap_run fall,
                                                           expected fe3fc
boundary_bench_sample_not_busy              top gating     port 0 canc_code changed to 04bfd 53 cycles into
                                                           the transmission of 20000000, expected 047fe
boundary_bench_q_every_query                top core_reset after the collided slot 0 the design sent
                                                           10040000, expected QUERY with Q 1
==========================================  =============  ==================================================

The partition's bench models the top's region enable (open decision,
pending request and stat_busy through an enable register) in test=canc, and
places the fall with 1 to 7 cycles left before the code change. The top's
test=gating sets LMS_CFG = 0, LOOP_GAIN = 0x7F7F and ADC noise on all four
ports and reads PORT_ID about 40 cycles into each of three transmissions.
Its hold window starts 8 cycles after the command's transfer, because the
transfer can come 2 cycles after a port's registered fall and the code may
move 6 cycles after that. test=core_reset reads two tags that collide in
slot 0 at Q = 0, C = 15 and M = 4, and the next QUERY must carry Q = 1.

The Q scoreboard follows the new rule. test=preamble now sets C = 0, so that
its tag stays in the first slot of each round, as it did when every QUERY
reloaded Q; its checks are unchanged. expect_idle in the partition's bench
holds stat_busy to the cap_run input.

4 Layouts (runs J12, E1 and J13)
--------------------------------

Run J12 laid both levels out from commit ad3c221 (make final views images
clock-images, LAYOUT_THREADS=8). The sign-off command's slack, electrical
and clocks checks passed on it alone (run E1): rx_port setup +0.648 ns and
hold +0.066 ns, the top setup +0.177 ns and hold +0.079 ns. The two later
busy terms then changed the partition, and run J13 laid both levels out
again from commit 8328412.

Run J13 routed both levels to GDS with 0 router violations, and rx_port's
slack, electrical and clocks checks pass on it (setup +0.466 ns, hold
+0.107 ns). The top's clocks check failed on two clock pins:

::

  fail slew/func/typ_1p20V_25C: 237.41 ps (at most 150),
       u_collision_detect.crc[3]$_DFFE_PP1P_/CLK; 2 of 4787 pins over

Both pins hang on one leaf inverter (sg13g2_inv_16 at x 2863 um, y 816 um)
whose two registers stand 940 um apart, at y 578 um and 1,240 um. The top's
tree builder had no bound on a cluster's span, so a cluster took two
stragglers of the combine region. The partition met the same fault in run J7
and bounds its clusters to 100 um; the top now does too
(flow/arakan_rbb/config.mk).

J13 also left the report queue's SRAM clock 0.514 ns ahead of its registers,
outside 0.2 to 0.3 ns. The tree stage had hung it from the sched tree's root,
the only net of that tree with room, at 0.564 ns, and neither the routed trim
nor the clock ECO's one cell behind the buffer could delay it without slowing
the pin's edge past 0.2 ns. The pin's own edge was already 0.254 ns with the
buffer alone. The clock ECO's SRAM step now also tries a cell ahead of the
buffer, which keeps driving the pin, and pairs of cells ahead and behind,
and it holds a trial's slew to 0.2 ns or to the pin's own slew before the
trials, whichever is larger.

Run J14 laid the top out again with both changes. The clocks check then
passed, but the ECO's SRAM step still refused every trial for the index and
report queue SRAMs (0.378 and 0.404 ns), since the slew of the buffer's own
input, 0.248 ns before any trial, stood above the bar. The bar counts that
slew too from run J15 on, which rebuilt only the top's ECO and final stages:

::

  eco: u_report_queue.u_sram.u_macro/A_CLK 0.404 ns, early, slew at most 0.247 ns
  eco: u_report_queue.u_sram.u_macro/A_CLK now with sg13g2_buf_4 ahead and none behind the buffer, 0.258 ns

On J15 the top's slack, electrical and clocks checks pass (run E2: setup
+0.421 ns, hold +0.106 ns), but the clock report found SRAM bank 0 of every
partition 0.316 ns ahead of its registers. The partition's routed SRAM trim
had refused every extra cell on the same slew bar, although the pin and its
buffer already stood at 0.23 ns and a cell behind the buffer brought it to
0.254 ns. flow/common/route_sram_clock.tcl takes the same bar, and run J16
lays both levels out again from the partition's routing stage.

In run J16 the partition's one more cell still found no trial: every cell
behind the buffer that gave the delay drove the pin itself and slowed its
edge from 0.215 to 0.234 ns. The trim also tries a cell ahead of the
buffer since run J17, which stopped on a fault of that script (a trial list
without a lead cell named), and its trials showed that every cell that
delays bank 0 enough leaves 0.227 to 0.246 ns of slew at the slow corner.
Sign-off bounds a clock pin's slew to 0.15 ns at the typical corner, where
edges run 1.68 times faster than at the slow one (0.114 against 0.192 ns at
an SRAM clock pin in run E2), about 0.25 ns at the slow corner, so the
one-more-cell step keeps to 0.24 ns from run J18 on. The trims before it
keep to 0.2 ns.

Run J18 laid both levels out from commit 6396739 (partition from its routing
stage, top from its floorplan). Its figures:

==========================================  ===========  ===========  ===========
Figure                                      J12          J15          J18
==========================================  ===========  ===========  ===========
rx_port setup, sign-off's slack check       +0.648 ns    +0.466 ns    +0.466 ns
rx_port hold                                +0.066 ns    +0.107 ns    +0.104 ns
Top setup                                   +0.177 ns    +0.421 ns    +0.345 ns
Top hold                                    +0.079 ns    +0.106 ns    +0.136 ns
Clocks check, top                           pass         pass         pass
SRAM clock means (clock report)             0.203 to     bank 0 at    0.224 to
                                            0.266 ns     0.316 ns     0.281 ns
core_clk skew overall                       0.424 ns     0.307 ns     0.347 ns
Regional gates' spread                      0.250 ns     0.108 ns     0.228 ns
==========================================  ===========  ===========  ===========

J12's layout predates the last two busy terms, and J13 to J17 each left one
of the misses above. The rows of J12 and J15 come from runs E1 and E2, and
J18's from run E3 and the clock report of make clock-report on it.

The top's power with all four ports shut while the reader transmits is
9.30 mW on J18 (make transmit-power, run W5), against 9.94 mW on J10 (W4).

5 Sign-off (runs Q6 to Q11)
---------------------------

A fresh clone of commit 6396739 into an empty build folder built both levels
with make signoff's own layout step (make final images views,
LAYOUT_THREADS=8). Its final DEFs and views equal the working build's J18
byte for byte. The clone was then brought to commit ed747c9, which adds only
those views, the pictures and the clock report, and `make signoff
LAYOUT_THREADS=8 SIGNOFF_RUN_ARGS="--record -j 12"` found the layout up to
date and ran the sign-off (runs Q6 and Q7). The top's run shared the
machine with CI's run of the landing, which took 5,511 s.

::

  Q6  SIGNOFF PASS rx_port: 30 passed; not applicable: frozen, levels, faults, record
      setup +0.466 ns, hold +0.104 ns, 13.55 mW, coverage 99.844% and 98.635%,
      mutants 28 of 30 and 19 of 20, IR 0.037%, 947 s
  Q7  SIGNOFF PASS arakan_rbb: 31 passed; not applicable: frozen, faults, record
      setup +0.345 ns, hold +0.136 ns, 86.43 mW, 7,405 s

The session ended during that make signoff's own checks (run Q8), after the
floorplan and pin order check had passed and while the clock report ran.

Since that make signoff did not build its own layout, it was made again
from the start: a fresh clone of commit 0aec650 (the records of Q6 and Q7,
no layout change) into an empty build folder, the same command. Its layout
step (run J19) took 1,682 s, and its final DEFs of both levels and the
partition's fast view equal J18's byte for byte.

::

  Q9   SIGNOFF PASS rx_port: 30 passed; not applicable: frozen, levels, faults, record
       1,010 s
  Q10  SIGNOFF PASS arakan_rbb: 31 passed; not applicable: frozen, faults, record
       7,688 s (drc 4,843 s, mutants 7,677 s from the start)

==========================================  ==============  ==============
Figure                                      rx_port (Q9)    Top (Q10)
==========================================  ==============  ==============
Setup slack, worst over modes and corners   +0.466 ns       +0.345 ns
Hold slack                                  +0.104 ns       +0.136 ns
Power on the workload                       13.554 mW       86.430 mW
Internal, switching, leakage                9.637, 3.910,   24.529, 7.677,
                                            0.006 mW        0.009 mW
Clock, registers, combinational             2.966, 7.956,   8.930, 22.693,
                                            2.608 mW        0.590 mW
SRAMs (top: with the four partitions)       0.023 mW        54.217 mW
Static IR drop                              0.037%          0.079%
Coverage, lines and branches                99.84%, 98.63%  96.92%, 94.70%
Mutants, all and control                    93.3%, 95%      90%, 85%
Cells after synthesis                       26,438          23,481
Standard-cell area                          486,927 um2     591,846 um2
Die area                                    885,253 um2     5,735,478 um2
==========================================  ==============  ==============

Every figure of Q9 and Q10 equals Q6's and Q7's, the simulators' run times aside. The top's mutants that
survive are 7, 19, 25, 90, 110 and 111, as in Q7. The top's standard-cell
area is 591,846 um2 against 548,257 um2 of run Q4 (commit 466c6a3); its
final layout holds 3,391 delay cells (dlygate4sd1, sd2 and sd3) of the
hold repair, and the growth between the two layouts was not broken down by
cell.

The own checks on the same build (run Q11), in make signoff's order:

::

  final-check    check_floorplan: rx_port passed, arakan_rbb passed (pin order
                 235 and 387 pins, channels 39.84 um, die ratio 2.000)
  clock-report   PASS: overall skew 0.347 ns, gate spread 0.228 ns, 98.8% behind
                 a regional gate, SRAM means 0.224 to 0.281 ns (runs/clock_report.txt)
  flat-timing    PASS: func_slow setup +0.367, hold +0.225; func_fast hold +0.109;
                 shift_slow setup +1.586; shift_fast hold +0.109 ns; none failing
  scan-shift     PASS (5 chains in rx_port, 25 in the top)
  reset-check    PASS (7 and 28 outputs known over 256 cycles)
  model-check    PASS: the partition's models against flat timing at every pin
                 group; largest differences core_rst_n setup (1.311 ns in
                 shift_slow) and scan_in or adc_data hold (-0.677 ns), the
                 kinds explained in run M1
  boundary-bench 0 errors in each of its eleven tests
  port-bench     0 errors in each of its ten tests

Every own check refused its bad cases under tests/cases, the three added
for the busy and Q repairs among them. make signoff ended with exit 0 after
10,984 s.

runs/signoff.csv holds the record of Q9 and Q10 (commit ba31984), and
signoff/pending is empty.

6 Surviving mutants (runs Q9 and Q10)
-------------------------------------

Sign-off's mutant check caught 28 of 30 and 19 of 20 at rx_port and 27 of
30 and 17 of 20 at the top, above the bars of 85% and 70%. Nine mutants
survive. The reasons below were read from the RTL and the mutants'
descriptions; none was traced in a simulation, and no test was added for
them in release 3.0, so each stands as a miss of the testbenches.

=========  =====  ===========================================================
Level      No.    Reason read from the RTL
=========  =====  ===========================================================
rx_port    12     snapshot bank 1 also reads during a write (A_REN held
                  with A_WEN); the snapshot buffer uses no read data of a
                  write cycle
rx_port    13     the saturation test of one correlator lane's I sum sees
                  the sign bit as 1; the bench's signals never reach the
                  saturation bound (the same mutant survived since
                  release 1.2)
rx_port    110    an overrun sets pass_bank to bank 0, where the design
                  keeps it; a difference needs a pass after an overrun that
                  left pass_bank at bank 1, which no run of the partition's
                  bench makes
top        7      bit 5 of port 1's decimator product is 0; only the high
                  bits of a lane reach a result, and no decision moves
top        19     port 1's local gates are not held open while its core
                  reset is asserted; no output of the bench differs after
                  the reset
top        25     the combine region's busy term is 1, so its gate never
                  closes; only power shows it
top        90     an insert adds one record SRAM read that no output uses
                  (as in run B4)
top        110    nak_sent is set when S_NEXT returns to S_IDLE; S_IDLE
                  leads only to S_NEXT, which clears nak_sent before S_TX
                  reads it, so the mutant is equivalent to the design
top        111    inv_ports loads on a slot_valid in any state, not only in
                  S_CAPTURE; a slot_valid outside a capture needs a reader
                  stop in the cycle where the slot ends, with an insert
                  still waiting (as 108 in run B4); no run makes that
=========  =====  ===========================================================

7 Floorplan use of the final layout (run A3)
--------------------------------------------

make floorplan-use on the working build of layout J18 (equal to J19),
beside run A2 on J10 (runs/area_release30.rst, section 5). The route use
is the estimate from the guide file, which compares only between runs.

============================================  ============================  ============================
Figure                                        J10 (run A2)                  J18 (run A3)
============================================  ============================  ============================
top standard cells (um2)                      548,257                       591,846
strip density (plan at most 60%)              54.3%                         60.4%
east column density (plan at most 45%)        48.0%                         48.3%
port buffer rows density                      14.1%                         12.6%
top whole-level density                       51.2%                         55.3%
rx_port standard cells (um2)                  489,206                       486,927
rx_port density (plan 71%)                    71.5%                         71.2%
rx_port band, west, south, north of the pair  74.8, 72.7, 71.4, 71.1%       73.2, 72.7, 70.9, 71.0%
top route use, Metal2 to TopMetal1            41.5, 51.8, 35.9, 21.9, 5.3%  42.1, 52.9, 32.6, 22.3, 5.1%
rx_port route use, Metal2 to Metal5           68.5, 71.7, 57.6, 25.1%       71.1, 75.2, 57.4, 24.3%
router's usage, top (all layers)              29.88%                        30.50%
router's usage, rx_port (all layers)          32.99%                        36.15%
============================================  ============================  ============================

The top's cells grew by 43,589 um2 from J10 to J18, and the strip holds
most of it: buffers and delay cells take 62,414 um2 of its 422,262 um2
(94,490 um2 and 8,579 cells over the level, 2,879 of them dlygate4sd1).
The strip now stands 0.4 points over its planned density and the east
column 3.3 points over; both routed with 0 violations. The router's
tightest gcells are 136% of what detailed routing can fill in the east
column at the top (1.4% of the die above 100%) and 112% at the
partition's east edge beside its SRAM pair (0.8%). J10's cells were not counted by kind, so the
growth is not split between the repairs of the later layouts.

8 Release runs (runs R11 and R12)
---------------------------------

``signoff run signoff/LEVEL.toml --release -j 12`` for rx_port and
``-j 14`` for the top, one after the other, on the build of runs J19 and
Q9 to Q11, at commit ba31984, whose runs/signoff.csv holds the record of
Q9 and Q10 (a release run compares its figures
with the record, and refuses to write it in the same run):

::

  R11  SIGNOFF PASS rx_port: 31 passed; not applicable: frozen, levels, faults
       record 18 of 18, 742 s
  R12  SIGNOFF PASS arakan_rbb: 32 passed; not applicable: frozen, faults
       record 17 of 17, 5,861 s (drc without the kit's extra rules, as
       the release bars give it above 10,000 cells)

Every figure of Q9 and Q10 came again (setup +0.466 and +0.345 ns, hold
+0.104 and +0.136 ns, 13.55 and 86.43 mW), and the same nine mutants
survived. Nothing stood open, and signoff/pending is empty.
