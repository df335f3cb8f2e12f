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

Run C11: CI of main
-------------------

``.ci/run`` on a fresh clone of commit 40090bc into an empty build folder,
with an empty HOME and only PATH, PDK_ROOT and TERM set, passed in 6,798 s
(113 minutes, exit 0). Every step that CI runs passed, and none was left out.
Its steps' times (build/ci_times.txt):

::

  testbenches in the simulator: 147 s, exit 0
  function checks rx_port: 324 s, exit 0
  flow to final: 2457 s, exit 0
  flow gate: 11 s, exit 0
  images: 28 s, exit 0
  early rx_port: 54 s, exit 0
  early arakan_rbb: 60 s, exit 0
  floorplan check: 10 s, exit 0
  scan shift and reset: 14 s, exit 0
  equivalence: 29 s, exit 0
  function checks arakan_rbb: 6798 s, exit 0

Beside it, for its first 37 minutes, the machine ran a 90-second profile of
the sign-off bench's test=full and a build of that bench, one thread at a
time, which was stopped before it ended. Nothing else ran. CI on the landing
of the same commit, on its own machine, passed in 6,976 s, and CI on the
landing of release 3.0's last commit (ff69358) in 6,393 s.

The top's function checks set the wall time. The sign-off command runs its
design, bench, coverage and mutant checks side by side, and the mutant check
is the last to end. Its course in C11, in seconds from the start of CI, from
the times of the files in its output folder:

==================================================  =============  ========
Step of the top's mutant check                      From, to       Length
==================================================  =============  ========
Reading the RTL and drawing the mutants             5 to 38        33
Building and compiling the mutated bench            39 to 755      716
The bench with no mutant on, as built               755 to 2041    1,286
The same from random initial values                 2041 to 3250   1,209
First round of mutants                              3271 to 5166   1,895
Proofs and the second round (replacements)          5150 to 6776   1,626
==================================================  =============  ========

Test=full, which reads 1,025 tags over 351 ms of simulated time, sets each of
the last four steps. In the mutated bench it runs at 240 to 296 us of
simulated time a second, against 416 us/s in the unmutated bench of the bench
check (846 s). Both runs with no mutant on take it in full (1,279 s and 1,209
s). Ten of the first round's mutants reach it after the eleven other runs and
run it in full (1,289 s to 1,467 s each): four survive, a proof then shows
four equivalent, one is set aside by rule and test=full catches one. Three
replacements of those set aside or proved equivalent reach it in the second
round (1,189 s to 1,388 s each): two survive and a proof shows the third
equivalent. The four runs of test=full one after another take about 5,300 s of
the check's 6,793 s. Even at the speed of the unmutated bench (846 s a run),
four such runs and the bench's build would take about 4,100 s, over the hour
(arithmetic on C11's figures, not a run).

CI therefore misses both its aim of 30 minutes and the hour: 6,798 s is 53
minutes over the hour. The mutant check's steps and their order are the
sign-off command's, and test=full is the only run that fills both SRAM pairs
and reads records at index 512 and above. Nothing in the project was changed
to shorten it.
