Runs Z4 to Z6, R3 and R4: make signoff and release of commit 0828c51
====================================================================

Runs Z4 (rx_port), Z5 (arakan_rbb) and Z6 (the project's own checks) are one
``make signoff LAYOUT_THREADS=8`` on a fresh clone of commit 0828c51 into an
empty build folder. The commit adds to the signed-off layout of runs Z1 to
Z3 (runs/signoff_final.rst) only verification and records: the partition's
testbench without its race and with the exact result count (run B3), the
top's testbench against its survivors (run B4), both testbenches in the
project's simulator among the own checks (runs B2 and B3), and the model
check's path option (run M1). The final DEFs of both levels equal those of
Z1 and Z2 byte for byte, and so do runs/signoff.csv and the clock report.

=============================  ==========  ======
Step                           Wall time   Exit
=============================  ==========  ======
layout and views               387 s       0
sign-off rx_port (Z4)          594 s       0
sign-off arakan_rbb (Z5)       1,823 s     0
floorplan check                3 s         0
clock report                   43 s        0
flat timing                    40 s        0
scan shift                     3 s         0
reset check                    1 s         0
model check                    63 s        0
boundary bench                 17 s        0
partition bench                0 s         0
total                          2,974 s     0
=============================  ==========  ======

The partition's bench in the simulator took under a second for its ten
runs, which the step's timer in whole seconds reads as 0.

1 Sign-off
----------

::

  SIGNOFF PASS rx_port: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS arakan_rbb: 31 passed; not applicable: frozen, faults, record

Some lines of the reports:

::

  Z4  PASS  gatesim      20 of 20 items passed, 177 s
      PASS  mutants      2 of 2 items passed, 304 s
            note: survivor 13 (all): rtl/port/correlator.v:147: '~acc_i[25]' stuck at 1
            note: survivor 32 (all): rtl/port/correlator.v:148: 'acc_q[25:23] == 3'b000' stuck at 1
            note: survivor 109 (control): rtl/port/snapshot_buffer.v:130: u_snapshot.pass_bank stuck at 0
  Z5  PASS  bench        17 of 17 items passed
      PASS  gatesim      18 of 18 items passed, 515 s
      PASS  mutants      2 of 2 items passed, 1136 s
            90 % (at least 85), 27 of 30 caught
            85 % (at least 70), 17 of 20 caught (5 others proved equivalent)
            note: survivor 6, 21, 22 (all), 90, 108, 113 (control)
      PASS  ir           0.14558 % (at most 1.5), 1.75 mV at sram_clock9011_feed_buf
      PASS  drc          3 of 3 items passed, 1820 s
      PASS  levels       1 of 1 items passed, 0 s

The top's coverage rose to 95.9% of lines and 93.2% of branches, and its
runs took 14.4 s together. Every other figure equals that of Z1 and Z2.
runs/function_closure.rst, section 5, gives the reason for each of the
top's six survivors.

2 The project's own checks (run Z6)
-----------------------------------

Every own check passed, and each refused its bad input under tests/cases:

::

  flat_timing: PASS     (setup +0.201 ns func slow, hold +0.059 ns func fast)
  model_check: PASS
  boundary-bench: tests/cases/boundary_bench_no_align refused as it must be
  port-bench: tests/cases/port_bench_count_abort refused as it must be

3 An earlier make signoff (run W1)
----------------------------------

Run W1 was the same command on commit 7b627bf, which carried the
partition's mended testbench but not yet the top's new checks. It passed at
both levels and in every own check, in 3,105 s, with the same layouts and
figures.

4 Release runs R3 and R4
------------------------

Runs R3 and R4 are ``signoff run --release -j 8`` of rx_port and then of the
top, on the build of runs Z4 to Z6 with the figures that Z4 and Z5 recorded.
A release admits no open item and compares every recorded figure. Both
passed, R3 in about 6 minutes and R4 in about 17:

::

  R3  PASS  rebuilt      7 of 7 items passed
      PASS  gatesim      20 of 20 items passed
      PASS  mutants      2 of 2 items passed
      PASS  record       18 of 18 items passed
      SIGNOFF PASS rx_port: 31 passed; not applicable: frozen, levels, faults
  R4  PASS  rebuilt      7 of 7 items passed
      PASS  gatesim      18 of 18 items passed
      PASS  mutants      2 of 2 items passed
      PASS  levels       1 of 1 items passed
      PASS  record       17 of 17 items passed
      SIGNOFF PASS arakan_rbb: 32 passed; not applicable: frozen, faults

R3's report gives the partition's static IR drop as 0.052% and its coverage
as 99.8% of lines and 98.9% of branches, as in Z1. Z4's report folder was
emptied by R3, so those two figures are read from R3.

5 CI on a fresh clone (run C3)
------------------------------

Run C3 is .ci/run on a fresh clone of commit 0f6ed6e with an empty HOME and
no lock folder beside the clone, so the lock check read as not applicable.
It passed in 760 s at 4 threads. Its final DEFs of both levels equal those
of Z4 and Z5.

::

  testbenches in the simulator: 18 s, exit 0
  function checks rx_port: 159 s, exit 0
  flow to final: 429 s, exit 0
  equivalence: 12 s, exit 0
  function checks arakan_rbb: 760 s, exit 0

