Runs B1 to B4 and G1: the testbenches, the canceller run's reset, the boundary bench
====================================================================================

1 The partition's testbench (run B1)
------------------------------------

The partition was tested only where it stands in the top, through the top's
pins, and 5 of its 30 sampled mutants could not be reached there (run V1:
23 of 30 and 13 of 20 caught). It now has a testbench of its own,
tb/rx_port_tb.sv, written from the Arakan-RBB Specification, section 4, and
the Arakan-RBB Interface, which drives only the partition's pins and checks
every output at every cycle where the documents define it. The results
(corr_valid, corr_data, corr_hyp, corr_win, corr_last) are compared bit for
bit with the reference model in key order, canc_code step by step with the
model's codes, and reg_ack, reg_rdata and stat_* against their protocol and
register rules. The top's testbench keeps its nine runs.

The table lists the ten runs of the partition's testbench.

============  ==================================================================
Run           Adds
============  ==================================================================
workload      three captures (S/W 64/8, 128/16, 32/4) behind a two-entry skid;
              throughput figures over 2,102 samples
canc          DC removal and LMS in six settings with both saturations,
              CANC_FORCE at the pins two cycles after reg_ack, CANC_READ
backpressure  random, toggling and long-low corr_ready
capture       flush, complete and empty captures, abort mid-window, restart,
              cap_stop at, below and above the windows filled
restart       48 restarts, one on each cycle of a window's dump period
settings      W of 5, 33, 100 and 127 across snapshot sizes; pin changes of
              cap_slen_log2, cap_wlen and cap_windows during a capture
registers     reset values and every field bit of the 16 registers, reserved
              and read-only registers, held and back-to-back requests
overrun       corr_ready held low: STATUS[14], stat_windows held, clear at
              the next cap_start
stall         a faster ADC clock (DROPPED plus SAMPLES_RUN), gaps under 64
              cycles, an ADC clock stopped during a capture
reset         core_rst_n during a capture, two-flop release in both clocks,
              reset with the ADC clock stopped, test_mode release
============  ==================================================================

The runs take 0.58 s of simulation together. From the whole run Z1 of
runs/signoff_final.rst:

::

  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed      lines 99.8%, branches 98.9%
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed      28 of 30 (93.3%), 19 of 20 (95%)

Three mutants survive, and no test at the partition's pins can reach them.
Survivors 13 and 32 hold the correlator's 24-bit saturation (sat_i, sat_q)
stuck, and that saturation never acts, because a window holds at most 128
samples of magnitude 32,768, below 2^23 (Arakan-RBB Specification, section
14). Survivor 109 holds pass_bank at 0 on an overrun, and after an overrun
no snapshot is closed and no read is in flight until the next cap_start,
which sets pass_bank to 0 in both designs.

The partition's power now comes from this testbench's workload run (26.9 mW
in Z1, against 25.9 mW from the top's workload in V1).

One point of the documents was left open by the testbench. A result that
transfers at the pins on the edge that samples cap_start or a low cap_run is
left out of RESULTS and LAST_RESULT, and the Interface did not say whether
it counts as sent, so the testbench accepted either count there. Run B3
(section 4) closes it.

2 The canceller run from random starts (run G1)
-----------------------------------------------

The top's gate-level run of test=canc failed from the random starts seed2 and
seed3 (runs Y2, V2), and the RTL did the same from a random start (seed 7).
The run held every ADC clock stopped from time 0 until its first capture.
Where a port's adc_clk reset synchronizer powered up at 0, the fall of
core_rst_n gave its registers no reset edge, and with no adc_clk edge they
kept their power-up values through the reset. The FIFO's write pointer was
one of them. The core side synchronized that value, flushed up to it, and
then delivered a stale entry as sample 0, so the port consumed one sample
more than the model allowed.

============  =========================  ==========================  ======
Start, port   u_adc_reset.sync at 0 ns   u_fifo.write_gray at 0 ns   Result
============  =========================  ==========================  ======
zero, all     0                          0                           pass
ones, all     1                          f                           pass
seed 2, 0     0                          8                           fail
seed 2, 2     0                          0                           pass
seed 3, 1     0                          8                           fail
seed 3, 3     0                          a                           fail
seed 7, 2     0                          6                           fail
seed 7, 3     0                          3                           fail
============  =========================  ==========================  ======

In silicon the reset level holds those registers whatever their clock does,
so this is an effect of the stimulus in a two-state simulation, and the
testbench is at fault. The Arakan-RBB Integration Notes, section 6, hold both
resets low with every clock running at power-up, which the run did not do.
The run now keeps every clock running while the resets are low and stops the
ADC clocks 3 ns before core_rst_n rises, so each adc_clk domain is still
released with its clock stopped, and the rule of exactly two lost samples
stays as it was. test=canc passed on the RTL from the zero start, from all
ones and from random starts 1, 2, 3 and 7, and on the synthesized and final
netlists from all ones and seeds 1 to 3, before the whole run Z2, where the
top's gate-level check passed (18 of 18).

The case shows a limit of the simulation that every run from a random start
shares: a register behind a reset synchronizer is cleared there only by a
falling reset edge or an edge of its own clock, so a run that stops a clock
through a reset must start it at least once while the reset is low.

3 The boundary bench (run B2)
-----------------------------

The top's testbench holds bit-exact scoreboards of every partition's
correlator outputs and of the combiner's sums, and in test=latency a forced
older window key on u_port1's corr_win that must make the crossbar drop it
and the key that port 1 passed, raise align_error (SLOT_STATS[24]), keep it
through a clear of the counts, and let the next slot read the tag. They are
compiled only with PORT_BOUNDARY_CHECKS defined, because they look inside
the design, which the sign-off bench may not. Until now no target ran them.
``make boundary-bench`` runs all nine tests with the define from seed 1, and
CI and ``make signoff`` call it. Run B2 is that target on commit bf25721
(14 s wall, the ten runs side by side):

::

  boundary-bench: workload checks done: 0 errors
  boundary-bench: latency checks done: 0 errors
  ...                                   (all nine: 0 errors)
  boundary-bench: tests/cases/boundary_bench_no_align refused as it must be

The case patches the crossbar so that it never raises align_error; its run
of test=latency then fails with:

::

  BENCH ERROR 518351.0 ns: SLOT_STATS 00000101: align_error not set by the forced key
  BENCH ERROR 763431.0 ns: SLOT_STATS after its clear with align_error set: read 120 expected 01000000 seen 00000000
  BENCH FAIL

The simulator exits 0 on a failing bench, since the bench reports by
$display, so the target counts a run as passed only with exit 0 and the
bench's own pass line. align_error stays outside the sign-off bench, and so
outside its coverage and mutant checks.

4 The partition's testbench in the simulator (run B3)
-----------------------------------------------------

The sign-off command runs the partition's testbench in Verilator. Run in the
project's own simulator (four states, seeds 1 to 3), test=workload failed at
every seed:

::

  BENCH ERROR 195706.2 ns: missed offer 5/4 not repeated by cycle 25052
  BENCH ERROR 195714.0 ns: stat_busy low with result 89 of 1020 outstanding

The port was right to stop, since it had overrun. The cause was a race in
the testbench. Its result taker, which stands for the top's crossbar with a
two-entry skid popped every 4 cycles, counted a transfer from p_valid, which
the monitor's block at the same falling edge renews. Where the monitor ran
first, the taker counted the offer being shown rather than the one that had
transferred, held corr_ready low too often, and the pass fell behind the
fill. The taker now counts from copies sampled at the rising edge (s_valid,
s_ready). All ten runs then passed in the simulator at seeds 1 to 3, and in
sign-off's bench, coverage and mutant checks with the same figures as in Z1
(bench_cycles 29,536, lines 99.8%, branches 98.9%, mutants 28 of 30 and 19
of 20, the same three survivors; ``signoff run --only
lock,design,bench,coverage,mutants``, 136 s).

The same change makes the result count exact. The Arakan-RBB Interface now
gives the outcome where a transfer meets the end of a capture (section 7): a
result that transfers on an edge that samples cap_start high or cap_run low
is left out of RESULTS and LAST_RESULT, and combine_xbar drops it as well.
The testbench now requires RESULTS to equal the results sent in clean
cycles, and LAST_RESULT the last of them, where before it accepted any count
up to those sent at an abort. test=capture and test=restart have such
transfers (1 and 40 at seed 1), and both passed. A transfer on the edge
after which the port detects an overrun is also left out of the count,
which the Interface states from the RTL, but no run makes that case:
test=overrun holds corr_ready low.

``make port-bench`` now runs the partition's ten tests in the simulator, in
CI and in ``make signoff``, beside the boundary bench (16 s for both, commit
7192e8c). Its case patches the port to count a result taken at an abort, and
test=restart then fails:

::

  BENCH ERROR 407427.0 ns: restarts: RESULTS 710, 691 sent and 40 more at an abort

5 The top's testbench against its surviving mutants (run B4)
------------------------------------------------------------

The top's mutant check in run Z2 caught 26 of 30 and 14 of 20, exactly at
the control bar. Each of its ten survivors was read, applied by hand to a
copy of the RTL and run in the simulator, and the testbench gained the
checks below, each taken from the Arakan-RBB Specification or Interface.

=============  ==============================================================
Test           Adds
=============  ==============================================================
gating         unmapped core addresses (0x130, 0x1FC, 0x300, 0x3FC) answer
               ERROR after at least 5 wait states, and a port register read
               next answers OKAY with its value
backpressure   every ADC clock on port 3's edges, and all masked ports must
               have sent the same number of results when cap_run falls; a
               fourth read whose insert waits behind a clear walk requested
               late in its EPC capture, past the start of the next capture
               on ports 0 and 1, and whose report must name ports 0 to 3
latency        port 2 reads the tag alone on the lanes of frequency index 1;
               ports 0 and 1 read it together on frequency index 2 with
               THR_CHAN above every pilot result, so that each estimate is
               set in the detection window; each zone read must draw its ACK
               on the first QUERY
=============  ==============================================================

Run B4 is ``signoff run --only lock,design,bench,coverage,mutants`` on
commit 87cc9e1 (595 s for the mutants, -j 6). It caught 27 of 30 (90%) and
17 of 20 (85%), against 26 and 14 in Z2. Lines rose to 95.9% and branches
to 93.2%, and the runs took 15.4 s together. The equal result count holds
because the four ports are one design fed on the same edges, and the
crossbar drives each port's corr_ready from that port's own skid. The
Interface does not state it as a rule, so the check stands only with the
clocks aligned.

=====  =========  =============================================================
No.    Verdict    Reason
=====  =========  =============================================================
9      caught     latency: port 2 alone never draws the ACK (the run ends at
                  its watchdog)
94     caught     backpressure: ports 0 and 1 sent 583 and 582 results
105    caught     backpressure: the same check
110    caught     latency: the zone read of ports 0 and 1 ends COLLIDED, so
                  the first QUERY draws no ACK
6      survives   one LSB of port 1's decimated Q samples now and then; only
                  bits 23:16 of a lane reach LAST_RESULT, and no decision
                  moves
21     survives   the record SRAM's rule matters only for records 512 and
                  above, which needs 513 stored tags (about 130 ms of
                  simulated time, past the bench's time limit)
22     survives   the combine region's gate stays open; it closes only when
                  idle and flushed, so only power shows the change
90     survives   on a new tag's insert it adds one SRAM read that no output
                  uses, and the write that follows overrides it
108    survives   inv_ports would load on a slot_valid outside a capture,
                  which only a reader stop in the one cycle where the slot
                  ends can give, with an insert still waiting behind a clear
                  walk; no run makes that coincidence
113    survives   the bridge applies its decode rule for cack_error while
                  idle, where access_addr still holds the address just
                  answered, so the value it writes is the one held
=====  =========  =============================================================

The hand-applied copies of 108 and 113 first put the change where the
mutant's text reads, and failed the new checks. The mutated netlist of the
sign-off command showed that 113 forces the match of the decode state in
cack_error's logic, behind the wait state's, and 108 that of the capture
state in inv_ports's logic; with those readings both are as the table says.

