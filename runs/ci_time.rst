Run C1: where continuous integration spends its time
====================================================

CI (``.ci/run``, which calls ``make ci``) took 2,692 s on the landing of
commit 5e29cbb, against an aim of 30 minutes. Its steps then ran one after
another: the sign-off command's lock, design, bench, coverage and mutant
checks of the partition and then of the top, the flow to GDS of both levels,
the flow gate, the pictures, ``--early`` on both placed layouts, the
equivalence proof and the project's own checks. The mutant checks alone rerun
the bench once for each of 50 mutants a level, and took about 12 and 20
minutes.

None of the steps repeats another's work, and each reads only its own inputs
until the flow has finished: the function checks read the RTL and the bench,
the flow the RTL and the layout scripts. ``make ci`` now starts the function
checks of both levels in the background (4 threads each) and runs the flow
(4 threads) beside them. Once the flow has finished, the equivalence proof
runs beside the floorplan, scan shift and reset checks. Each step writes its
wall time and exit status to build/ci_times.txt, and nothing that CI checked
before was dropped.

Run C1 is ``.ci/run`` on a fresh clone of commit 2366414 into an empty
build folder, with an empty HOME and only PATH, PDK_ROOT and TERM set. It passed in
1,320 s of wall time (22 minutes), set by the top's function checks:

::

  flow to final: 574 s, exit 0
  flow gate: 5 s, exit 0
  images: 12 s, exit 0
  early rx_port: 27 s, exit 0
  early arakan_rbb: 32 s, exit 0
  floorplan check: 4 s, exit 0
  scan shift and reset: 8 s, exit 0
  equivalence: 16 s, exit 0
  function checks rx_port: 759 s, exit 0
  function checks arakan_rbb: 1320 s, exit 0

==========================================  ===========  ===========
Figure                                      Before       C1
==========================================  ===========  ===========
CI wall time                                2,692 s      1,320 s
Threads at once, at most                    4            12
Steps left out                              none         none
==========================================  ===========  ===========

The mutant checks (757 s and 1,318 s) remain the longest steps. They grow
with each run that the bench gains, since every mutant reruns the bench.

Run C7: CI of release 2.0
-------------------------

CI on the landing of commit 0a5ae66, the first with the gated partitions and
without the functional ECO's stages, passed in 3,191 s (53 minutes): within
the hour that finding F3 of the design review asks for, and over the aim of
30 minutes. CI keeps no output of a run that passes, so the times of its
steps, which that run wrote to its own build/ci_times.txt, are not on
record, and which step set the wall time was not measured.

Run C8: CI of release 2.0 with the clock ECO
--------------------------------------------

``.ci/run`` on a fresh clone of commit 3fe9810 into an empty build folder,
with an empty HOME and only PATH, PDK_ROOT and TERM set, passed in 3,201 s
(53 minutes), within the hour and over the aim of 30 minutes. Its steps'
times (build/ci_times.txt):

::

  testbenches in the simulator: 36 s, exit 0
  function checks rx_port: 165 s, exit 0
  flow to final: 538 s, exit 0
  flow gate: 3 s, exit 0
  images: 9 s, exit 0
  early rx_port: 16 s, exit 0
  early arakan_rbb: 20 s, exit 0
  floorplan check: 4 s, exit 0
  scan shift and reset: 5 s, exit 0
  equivalence: 11 s, exit 0
  function checks arakan_rbb: 3201 s, exit 0

The top's function checks (lock, design, bench, coverage and mutants on 12
jobs) set the wall time alone: every other step ended within the first
13 minutes. Their bench runs take about 400 s in all with the gated
partitions (the sign-off's bench note in runs Y5 and R9), and each sampled
mutant reruns that bench, so the time follows the simulator's speed on the
gated clocks (Arakan-RBB Specification, section 15.5).

Run C10: CI trial of release 3.0
--------------------------------

``.ci/run`` on a fresh clone of commit 63c7c70 into an empty build folder,
with an empty HOME and only PATH, PDK_ROOT and TERM set, passed in 3,194 s
(exit 0). The steps that had ended when the first record was written took:

::

  testbenches in the simulator: 35 s, exit 0
  function checks rx_port: 150 s, exit 0
  flow to final: 590 s, exit 0

The flow gate, the pictures, the early sign-off of both levels, the floorplan
check, scan shift and the reset check, and the equivalence proofs also passed.
The top's function checks set the wall time, as in C8. Their own time line
of build/ci_times.txt was not kept, since the trial's folder was lost with
its machine. CI on the landing of commit c3b50bf, which changed only
documents from 63c7c70, passed in 3,105 s.

CI on the landing of commit 0aec650 passed in 5,511 s. The top's whole
sign-off of run Q7 (12 jobs) ran on the same machine throughout it, so that
time counts two runs sharing the cores, and it is not compared with the
hour. Nothing else ran on the machine at the next landing.
