Runs B7, J20, A4, W6, J21 and Q12 to Q15: the Q step after a failed EPC capture
===============================================================================

One fault of the RTL at commit ff69358 (release 3.0 and its records), in
the top's scheduler, is mended, and the top is laid out and signed off
again with the mend. No ECO or metal change stands outside the flow for it.

1 The fault
-----------

At QCFG.Q = 0, tags whose replies sum within one phase lane in every data
window pass the collision rule (Arakan-RBB Specification, section 5.3), so
their RN16 slot is classed SINGLE and the ACK carries an RN16 that none of
them sent. The EPC capture then ends without a SINGLE class and the
scheduler sent NAK with Qfp unchanged, so the next QUERY again carried
Q = 0: the reader sent QUERY, ACK and NAK for ever and read no tag. Qfp
also reaches 0 from a higher Q through empty slots.

The mend (commit 83fa371): in q_scheduler's S_RESULT state, an EPC result
other than SINGLE raises Qfp by C, as a collided slot does, before the NAK
(Specification, section 5.4, step 6 and the Qfp table). SLOT_STATS still
counts the RN16 result, SINGLE. The top bench's Q-algorithm reference
raises its Qfp after an ACK that was followed by NAK.

2 Tests (run B7)
----------------

test=core_reset ends with the case: three tags at amplitudes 1, 0.9 and 0.8
and phases of 69, 35 and 61 degrees (tag seed 60), QCFG.Q = 0, C = 8/16,
M = 2, W = 16, S = 64, FREQ_BASE = FREQ_STEP = 0x1000, COLL_LIMIT = 4, the
reply timeout derived from the reply timing, THR_CHAN from the bench's
calibration, and THR_DETECT at half of the calibrated value (below). The
test asks for the ACK of an RN16 of none of the three tags (else it fails as
unusable stimulus), then NAK, then a QUERY with Q = 1, and then one report
of each tag within 15 ms.

All in the project's simulator at the boundary bench's settings (seed 1,
PORT_BOUNDARY_CHECKS), on commit 83fa371's bench:

==========================================  ===================================================
Run                                         Result
==========================================  ===================================================
make boundary-bench: test=core_reset        0 errors; Q 1 after the NAK, all three tags
                                            reported
make boundary-bench: the other eight runs   0 errors each
make boundary-bench: case                   refused: the QUERY after the NAK carries Q 0
boundary_bench_nak_keeps_q (the RTL         (reference: 1), "after the NAK of slot 0 the design
without the step)                           sent 10040000, expected QUERY with Q 1", no report
make boundary-bench: the three older cases  refused, as before
test=preamble, test=reset_settings          0 errors each (58 s and 47 s)
==========================================  ===================================================

make boundary-bench took 119 s of wall time; test=core_reset alone takes
about 135 s, about 4.8 ms of simulated time more than before the case.

The draw was chosen from a sweep of 14 seeds and phase sets, each tag at 20
to 70 degrees into one of the four quadrants, all three tags in the same
one. At THR_DETECT as calibrated (a quarter of the weakest window energy of
one ideal reply at phase 0), later slots with one tag of amplitude 0.8
near 45 degrees off the lanes ended EMPTY, which the bench's slot classes
from the air count as COLLIDED: of the 14 draws, 3 passed, 5 were unusable
stimulus, 5 failed on that disagreement, and one was stopped before its
end.
The weakest tag alone then has about a third of the calibrated energy, so
the case sets THR_DETECT to an eighth of it. At that setting:

=====================================  =====  ====================================================
Draws (seed: phases in degrees)        Count  Result with the mend
=====================================  =====  ====================================================
95: 222 250 244; 60: 69 35 61;         7      the sum decoded as one RN16, ACK, NAK, QUERY with
21: 27 43 50; 18: 59 59 48;                   Q = 1, all three tags read
17: 110 110 123; 22: 120 128 130;
77: 63 65 41
49: 144 116 146; 2: 156 123 136;       5      the sum classed COLLIDED, so the case is not
24: 249 224 210; 70: 153 150 123;             reached (refused as unusable stimulus)
9: 221 219 238
89: 122 134 129; 47: 46 30 29          2      ACK, NAK and QUERY with Q = 1 as required; two
                                              tags read, the third not within 15 ms
=====================================  =====  ====================================================

In the draw of seed 47 the unread tag (amplitude 1, 46 degrees) was
acknowledged with its own RN16 six times and sent its EPC each time, and no
report followed, so its EPC capture did not end SINGLE at FREQ_STEP =
0x1000. The draw of seed 89 was not traced. Neither is a fault of the Q
step, and neither was mended; both are listed as weaknesses in the README.

3 Layout (run J20)
------------------

The working build laid the top out again from commit 83fa371 at 8 threads
(make final views images clock-images, 24 minutes). rx_port's synthesis
gave the same netlist, and its layout and views stayed byte for byte.

==========================================  ===========================
Figure                                      Top, J20
==========================================  ===========================
Cells after synthesis                       23,380 (release 3.0: 23,481)
Flow's final view: setup, hold              +0.428 ns, +0.183 ns
Router violations after the clock ECO       0
Overall core_clk skew                       0.375 ns (at most 0.55)
Regional gates' spread                      0.171 ns (at most 0.25)
SRAM clock means                            0.233 to 0.288 ns
Registers behind a regional gate            98.8%
==========================================  ===========================

The clock figures come from make clock-report on J20
(runs/clock_report.txt). Commit a55a8af holds J20's views, pictures and
clock report.

Floorplan use (run A4): make floorplan-use on J20, beside run A3 on
release 3.0's final layout J18 (runs/busy_q_release30.rst, section 7).

============================================  ===========  ===========
Figure                                        J18 (A3)     J20 (A4)
============================================  ===========  ===========
top standard cells (um2)                      591,846      597,720
strip density (plan at most 60%)              60.4%        60.4%
east column density (plan at most 45%)        48.3%        49.9%
port buffer rows density                      12.6%        13.0%
top whole-level density                       55.3%        55.8%
============================================  ===========  ===========

rx_port's layout is J18's, so its figures stand as in A3.

Power with all four ports shut while the reader transmits (make
transmit-power on J20, run W6): 9.46 mW over a window of 1,201 core_clk
cycles (9.30 mW on J18, run W5); both bad cases refused.

4 Sign-off (runs J21 and Q12 to Q15)
------------------------------------

A fresh clone of commit a55a8af into an empty build folder, with
``make signoff LAYOUT_THREADS=8 SIGNOFF_RUN_ARGS="--record -j 12"``: exit 0
after 11,866 s. Its layout step (run J21) took 2,112 s; its final DEFs of
both levels and the top's views equal J20's byte for byte, and the clock
report equals runs/clock_report.txt. The GDS differs from J20's, as it did
between earlier builds of one layout.

::

  Q12  SIGNOFF PASS rx_port: 29 passed; not applicable: lock, frozen, levels, faults, record
       1,097 s
  Q13  SIGNOFF PASS arakan_rbb: 30 passed; not applicable: lock, frozen, faults, record
       8,121 s (drc 5,332 s, mutants 8,113 s from the start)

The clone had no locked limits beside it, so the lock check of Q12 and Q13
had nothing to compare and stood not applicable (it passed in Q9 and Q10,
whose clone had them). With the limits placed beside the same clone,
``signoff run signoff/LEVEL.toml --only lock`` passed at both levels (run
Q15, 2 of 2 locked files each).

==========================================  ==============  ==============  ==============
Figure                                      rx_port (Q12)   Top (Q13)       Top, release
                                                                            3.0 (Q10)
==========================================  ==============  ==============  ==============
Setup slack, worst over modes and corners   +0.466 ns       +0.374 ns       +0.345 ns
Hold slack                                  +0.104 ns       +0.165 ns       +0.136 ns
Power on the workload                       13.554 mW       86.677 mW       86.430 mW
Internal, switching, leakage                9.637, 3.910,   24.677, 7.776,  24.529, 7.677,
                                            0.006 mW        0.010 mW        0.009 mW
Clock, registers, combinational             2.966, 7.956,   9.215, 22.726,  8.930, 22.693,
                                            2.608 mW        0.520 mW        0.590 mW
SRAMs (top: with the four partitions)       0.023 mW        54.217 mW       54.217 mW
Static IR drop                              0.037%          0.103%          0.079%
Coverage, lines and branches                99.84%, 98.63%  96.92%, 94.70%  96.92%, 94.70%
Mutants, all and control                    93.3%, 95%      90%, 85%        90%, 85%
Cells after synthesis                       26,438          23,370          23,481
Standard-cell area                          486,927 um2     597,720 um2     591,846 um2
Die area                                    885,253 um2     5,735,478 um2   5,735,478 um2
==========================================  ==============  ==============  ==============

rx_port's figures equal Q9's. The top's sampled mutants that survive are
7, 19, 25, 90, 110 and 111, as in Q10 (runs/busy_q_release30.rst, section
6); 110 and 111 now sit at lines 318 and 391 of q_scheduler.v.

The own checks on the same build (run Q14), in make signoff's order:

::

  final-check    check_floorplan: rx_port passed, arakan_rbb passed (pin order
                 235 and 387 pins, none missing)
  clock-report   PASS: overall skew 0.375 ns, gate spread 0.171 ns, 98.8% behind
                 a regional gate, SRAM means 0.233 to 0.288 ns
  flat-timing    PASS: func_slow setup +0.367, hold +0.225; func_fast hold +0.109;
                 shift_slow setup +1.458; shift_fast hold +0.109 ns; none failing
  scan-shift     PASS (5 chains in rx_port, 25 in the top)
  reset-check    PASS (7 and 28 outputs known over 256 cycles)
  model-check    PASS
  boundary-bench 0 errors in each of its eleven tests
  port-bench     0 errors in each of its ten tests

Every own check refused its bad cases under tests/cases, among them
boundary_bench_nak_keeps_q. runs/signoff.csv is recorded from Q12 and Q13.
