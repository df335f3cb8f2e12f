Runs Z1 to Z3: make signoff of commit 592a1b9
=============================================

Runs Z1 (rx_port), Z2 (arakan_rbb) and Z3 (the project's own checks) are one
``make signoff LAYOUT_THREADS=8`` on a fresh clone of commit 592a1b9 into an
empty build folder. It rebuilt both levels to GDS with their views, ran the
whole sign-off of the partition and then of the top with ``--record``, and
then the project's own checks. The commit carries the partition's own
testbench and the canceller run's power-up reset (runs/function_closure.rst)
and the SRAM clock correction (runs/sram_clock.rst). The rebuilt abstracts
and models equalled the committed ones byte for byte, and so did the final
DEFs of both levels and those of run K5.

=============================  ==========  ======
Step                           Wall time   Exit
=============================  ==========  ======
layout and views               523 s       0
sign-off rx_port (Z1)          877 s       0
sign-off arakan_rbb (Z2)       2,301 s     0
floorplan check                3 s         0
clock report                   71 s        0
flat timing                    70 s        0
scan shift                     6 s         0
reset check                    2 s         0
model check                    88 s        0
total                          3,941 s     0
=============================  ==========  ======

1 Sign-off
----------

Both whole runs passed:

::

  SIGNOFF PASS rx_port: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS arakan_rbb: 31 passed; not applicable: frozen, faults, record

Frozen and faults have nothing to judge in this project, the partition has
no hardened block for levels, and a recording run writes its figures rather
than comparing them. Some lines of the reports:

::

  Z1  PASS  gatesim      20 of 20 items passed, 268 s
      PASS  mutants      2 of 2 items passed, 454 s
            note: survivor 13 (all): rtl/port/correlator.v:147: '~acc_i[25]' stuck at 1
            note: survivor 32 (all): rtl/port/correlator.v:148: 'acc_q[25:23] == 3'b000' stuck at 1
            note: survivor 109 (control): rtl/port/snapshot_buffer.v:130: u_snapshot.pass_bank stuck at 0
      PASS  drc          3 of 3 items passed, 872 s
  Z2  PASS  gatesim      18 of 18 items passed, 646 s
      PASS  lvs          13 of 13 items passed, 994 s
      PASS  mutants      2 of 2 items passed, 1486 s
      PASS  drc          3 of 3 items passed, 2294 s
      PASS  levels       1 of 1 items passed, 0 s

The table gives the main figures of both runs, which runs/signoff.csv holds.

=================================  ============  ============
Figure                             Z1 rx_port    Z2 top
=================================  ============  ============
Setup slack, sign-off (ns)         +0.462        +0.189
Hold slack, sign-off (ns)          +0.099        +0.057
Static IR drop                     0.052%        0.146%
Power on the workload              26.9 mW       140.3 mW
Router violations                  0             0
Mutants, all and control           93.3%, 95%    86.7%, 70%
Lines and branches covered         99.8%, 98.9%  95.0%, 92.5%
Synthesized cells                  26,287        23,171 own
Clock slew at typical, worst       62 ps         111 ps
=================================  ============  ============

The partition's power now comes from its own testbench's workload. The top's
setup slack rose from +0.146 ns (V2) to +0.189 ns and its hold fell from
+0.074 to +0.057 ns, both within what a new placement of the top gives. The
top's worst setup paths are u_core_bridge.cack_rdata[7] and cack_error,
reached from the partitions' register answers.

2 The project's own checks (run Z3)
-----------------------------------

=====================  ======  ==============================================
Check                  Result  Figures
=====================  ======  ==============================================
floorplan check        pass    utilization 62.2% of the free core, channels
                               39.84 um, 387 pins in the committed order
clock report           pass    14 of 14 SRAM offsets within 0.220 to 0.281 ns,
                               gate spread 0.167 ns, insertion 2.559 ns, skew
                               0.376 ns, 24 of 24 gating checks positive
flat timing            pass    setup +0.201 ns, hold +0.059 ns, 8 scenes
scan shift             pass    25 chains, longest 1,131
reset check            pass    rx_port and top, RTL and netlist
model check            pass    setup within 0.002 ns at the worst group
=====================  ======  ==============================================

Each check also refused its bad input under tests/cases, as it must. The
clock report is kept whole in runs/clock_report.txt.

The model check times each pin group of the partition through its model and
flat, and passes when every group has a path in both. Its largest
differences lie on groups with slack to spare. The model gives core_rst_n's
recovery 0.200 to 1.133 ns more slack than flat timing (7.464 against 6.999
ns at func slow, 4.339 against 3.206 ns at shift slow), and the scan inputs
and adc_valid up to 0.524 ns less hold slack than flat timing. Neither
changes a verdict, but an integrator who times the reset through the model
alone sees it optimistic by that much. Section 5 gives the cause of both.

3 After the run
---------------

CI on a fresh clone of commit 592a1b9 stopped at its flow gate. The stage
report of the top's final layout timed scan_out[23] with the written
constraints, whose port budgets keep the reference register chosen before
the routed repair, and read -0.002 ns where sign-off read the path met.
Commit f42bffc has the routed stage reports read the level's constraints
again on the extracted wires, as sign-off does; the top's final report then
reads +0.199 ns setup and +0.059 ns hold. CI on a fresh clone of f42bffc
passed in 1,030 s (run C2, 4 threads), and its final DEFs of both levels
equal those of Z1 and Z2, so the layouts judged here are those of f42bffc.

4 Release runs R1 and R2
------------------------

Runs R1 and R2 are ``signoff run --release -j 8`` of rx_port and then of the
top, on the build of runs Z1 to Z3 with the figures that Z1 and Z2 recorded.
A release admits no open item and compares every recorded figure. Both
passed:

::

  R1  PASS  rebuilt      7 of 7 items passed
      PASS  gatesim      20 of 20 items passed
      PASS  mutants      2 of 2 items passed
      PASS  record       18 of 18 items passed
      SIGNOFF PASS rx_port: 31 passed; not applicable: frozen, levels, faults
  R2  PASS  rebuilt      7 of 7 items passed
      PASS  gatesim      18 of 18 items passed
      PASS  mutants      2 of 2 items passed
      PASS  levels       1 of 1 items passed
      PASS  record       17 of 17 items passed
      SIGNOFF PASS arakan_rbb: 32 passed; not applicable: frozen, faults

R1 took 416 s and R2 1,415 s.

5 The model's differences read whole (run M1)
---------------------------------------------

Run M1 is ``make model-check MODEL_CHECK_PATHS="u_port0/core_rst_n
u_port1/core_rst_n u_port0/adc_valid u_port2/scan_in"`` on the views of runs
Z1 to Z3 (commit 60184b5 with the paths option added to the model check,
72 s). Its table equals Z3's, and it writes the worst setup and hold path
through each named group in both views. A group that names no pin
(u_port9/none) stopped it with an error, as it must.

core_rst_n at func slow, u_port0, the end of each path:

::

  flat   0.293 ^ u_port0/core_rst_n             (partition pin)
         0.588 ^ u_port0/u_adc_reset.sync$_DFF_PN0_/RESET_B
         7.800 max_delay, -0.213 library recovery time    slack 6.999
  model  0.293 ^ u_port0/core_rst_n (rx_port)
         7.800 max_delay, -0.043 library recovery time    slack 7.464

The model's recovery arc against a clock is the largest, over the registers
that the reset reaches, of the reset's delay inside the partition and the
register's recovery time less the clock's latency from the partition's
clock pin to that register. For the synchronizer this is 0.295 + 0.213 -
0.516 ns (its clock arrives at 0.578 ns, the partition's pin at about 0.062
ns), about -0.01 ns, so another adc_clk register sets the arc at 0.043 ns.
The top bounds core_rst_n with set_max_delay -ignore_clock_latency, so flat
timing counts no latency at the register, while the model's arc has already
taken it off. At shift slow the reset reaches every register through the
test bypass, and the worst flat path ends on u_port1's
u_dc_remove.estimate_q[13] at 4.294 ns with 0.300 ns of recovery (slack
3.206 ns). The model's arc is 2.727 ns (slack 4.339 ns); that register's
clock arrives 1.263 ns after the partition's pin, behind the trunk's tap and
the regional gate. The gap lies therefore between the smallest and the
largest clock latency to the reset's registers: it is the partition's own
clock latency, which a Liberty arc cannot hold apart from the data delay.
With a clocked recovery check and propagated clocks the two views agree;
with the bound without latency, flat timing is the one to read.
doc/integration.rst section 4 says so.

adc_valid at shift slow, u_port0: the top's input budget counts from the
mean clock arrival at the adc_clk registers (at_mean_arrival). Flat timing
finds them inside the partition and launches at 0.573 ns; the model hides
them, and the budget counts from the clock's source at 0. The model's setup
slack is thus 0.577 ns larger (24.690 against 24.113 ns) and its hold slack
0.524 ns smaller (1.370 against 1.894 ns). The scan inputs of the adc_clk
chains count from the same reference and differ the same way. This is a
difference of the top's constraints between the two views, not of the
model.

