Run X1: whole sign-off of rx_port
=================================

1 What was run
--------------

Run X1 is the sign-off command's whole run on the routed partition of run F1
(commit 87a414f), in func and shift at the slow, typical and fast corners,
with 8 cores. It took 23 minutes. Its verdict was SIGNOFF FAIL, on the
gate-level simulation from the all-ones start and on the missing record of
figures, with the mutants open.

2 Results
---------

The checks and their results are listed below.

=============  ======  ==============================================================
Check          Result  Figures or cause
=============  ======  ==============================================================
lock, design   PASS
bench          PASS    9 runs; cycles_per_sample 4.00, dropped_samples 0
coverage       PASS    lines 95.9%, branches 93.5%
mutants        open    19 of 30 (63%) and 9 of 20 in control logic (45%)
gatesim        FAIL    12 of 18 items; three runs fail from the all-ones start
size           PASS    24,864 logic cells of 53,000
equiv, rtl     PASS    155 of 12,000 compare points rest on 20,000 random cycles
structure      PASS    11 unread inputs listed (reg_wdata[30:20])
crossings      PASS    237 crossings
placement      PASS    65.6% utilization, 29,407 cells placed
routing        PASS    0 router violations, 1.38 m of wire
antenna, grid  PASS
lvs, drc       PASS    0 markers
slack          PASS    setup +0.512 ns (func, slow), hold +0.101 ns (fast)
clocks         PASS    core_clk latency 1.223 ns, skew 0.089 ns, slew 65 ps
electrical     PASS
power, ir      PASS    26.3 mW on the workload, static drop 0.064% (limit 1.5%)
record         ERROR   runs/signoff.csv did not exist yet
=============  ======  ==============================================================

3 Gate-level simulation from all ones
-------------------------------------

Three runs fail on both the synthesized and the final netlist when every
register, memory and uninitialized testbench variable starts at one. They
pass from the three random starts.

::

  fail synth/test=canc: fails from ones: BENCH ERROR 26011.0 ns: port 0 cap_run still high during transmit
  fail synth/test=backpressure: fails from ones: BENCH ERROR 22339.4 ns: first command ffffffff is not QUERY
  fail synth/test=saturate: fails from ones: BENCH ERROR 23731.0 ns: port 0 cap_run still high during transmit

The cause is under investigation. It stands in signoff/pending, and no RTL
or testbench change has been made for it yet.

4 Not run
---------

The record of figures (runs/signoff.csv) is written by a whole run with
--record, which this run did not have. Density rules were not checked by DRC.
