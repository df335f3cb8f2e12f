Runs H1 to H4, W1 to W3, Y1 to Y6, N1 to N3, R7 to R9: power recovery of release 2.0
=====================================================================================

Release 2.0 keeps release 1.3's function and puts register banks of low load
duty behind local clock gates below the regional gates (Arakan-RBB
Specification, section 15). The runs below took the partition from 26.86 mW
(run P1) to 13.95 mW on the sign-off workload, and the top with its four
partitions from 139.9 mW (run U2) to 88.04 mW. Each power figure is the
sign-off command's power check (func mode, typical corner, the final
netlist's activity on test=workload).

1 Gates on every bank (run H1)
------------------------------

The first partition put a gate on every bank of at least 8 bits, 69 gates
(65 on core_clk, 4 on adc_clk), and reached 10.39 mW (run H1, sign-off power
check on the layout of that RTL), with sequential power down from 18.20 to
5.13 mW and clock power from 6.05 to 2.61 mW.

The same RTL made the simulator slow. The partition's testbench ran at
1.1 ms of simulated time per second against 3.2 ms/s for release 1.3, and the
top's, with 59 more gates in its own units, at about 0.19 ms/s. A profile of
the top's run put over 45% of the time in the simulator's trigger and clock
region evaluation, so the cost grows with the number of gated clocks and the
size of their enable logic. test=full, which takes 351 ms of simulated time,
then gave no verdict within the sign-off's 10 minutes.

2 Gates merged by enable (runs H2, H3)
--------------------------------------

The partition's banks were merged by enable into 11 gates (Specification,
section 15.3), and enables built on wide compares were dropped. The
partition's testbench then ran at 2.4 to 2.9 ms/s, and the top's test=full in
344 s (run H3, twelve runs passing in the top's bench). The whole sign-off
run of that partition (run H2) passed 29 checks; it failed only the committed
views and the recorded figures, which a release run renews.

::

  rx_port, run H2 (whole sign-off run on the layout of commit 5af087f)
  power_mw 13.955   sequential 7.955   clock 3.377   combinational 2.600
  setup +0.624 ns   hold +0.013 ns   29 passed; failed: rebuilt, record

The merge gave up 3.6 mW of the 16.5 mW that the 69 gates had saved, against
a target of 21.5 mW.

3 Gates in the top's units (run H4)
-----------------------------------

The top's own units were gated as well, with 59 gates and then with 14. Both
layouts missed setup at global route, by 1.06 and 1.94 ns (run H4). The
failing paths were the combiner's estimate update and the bridge's register
write data to the four partitions, whose launch registers sat behind local
gates, deeper in the tree than the registers they feed:

::

  route_check: setup worst slack -1.943 ns at global route
  u_port0/reg_wdata[14] (rx_port)   9.08   11.02   -1.94 (VIOLATED)
  u_port1/reg_wdata[14] (rx_port)   9.03   10.95   -1.92 (VIOLATED)

Release 2.0 therefore leaves the top's own units on their regional clocks,
as in release 1.3, and reaches the top's target through the partitions. The
top's tree is built in two passes (the trees behind local gates first, then
the regional trees, which balance those gates by the delay behind them), and
its combine and sched regions and always-on branch are brought to the
partitions' mean register arrival by a buffer chain below each regional gate
and the always-on branch's pads. Overall core_clk skew then came to 0.660 ns.

4 Transmit window (runs W1, W2)
-------------------------------

``make transmit-power`` takes the first stretch of test=workload in which the
reader transmits for at least 1,000 core_clk cycles with all four port gates
shut (the first Query, 1,201 cycles from 11,448 ns), dumps it from a
gate-level run of both final netlists, and gives it to the layout tool's
report_power at the typical corner. Every pin was annotated from the dump.

==================  =================  =================
Figure              Release 1.3 (W1)   Release 2.0 (W2)
==================  =================  =================
Total               10.58 mW           9.56 mW
Sequential          5.30 mW            4.77 mW
Clock               5.25 mW            4.77 mW
==================  =================  =================

W1 ran on release 1.3's rebuilt layouts (P1, P2), W2 on the layouts of commit
152319f in the working build folder, not on the build of the Y runs.

5 Release build (runs Y1 to Y3)
-------------------------------

One ``make signoff LAYOUT_THREADS=8`` on a fresh clone of commit 152319f,
into an empty build folder, with only PATH, PDK_ROOT, HOME, TERM and TMPDIR
set, rebuilt both levels and their views in 395 s, and the layouts and views
equalled, byte for byte, those of the working build from which the committed
views were written.

::

  layout and views: 395 s, exit 0
  sign-off rx_port: 623 s, exit 0
  sign-off arakan_rbb: 5637 s, exit 0

==================================  ===========  ===========  ===========  ===========
Figure                              rx_port 1.3  rx_port 2.0  top 1.3      top 2.0
==================================  ===========  ===========  ===========  ===========
Verdict                             PASS (U1)    PASS (Y1)    PASS (U2)    PASS (Y2)
Checks passed                       30           30           32           31
power_mw                            26.86        13.95        139.9        88.04
sequential_power_mw                 18.20        7.95         22.71 (own)  22.69 (own)
clock_power_mw                      6.05         3.38         9.19 (own)   9.06 (own)
combinational_power_mw              2.59         2.60         0.51 (own)   0.46 (own)
Setup slack (ns)                    +0.462       +0.624       +0.192       +0.178
Hold slack (ns)                     +0.099       +0.013       +0.061       +0.050
==================================  ===========  ===========  ===========  ===========

The top's group figures marked "own" are its own cells, without the
partitions (run P2 for release 1.3). The top's sign-off counts each rx_port
at the 13.95 mW of run Y1.

The project's own checks ran on the same layouts in the working build of
commit 152319f (run Y3): the clock report, flat timing, scan shift, reset
check, model check, both testbenches in the project's simulator and the
floorplan check. All passed but the clock report, which misses two figures:

::

  spread of 6 gates                            0.279  FAIL
  u_inventory.u_sram_record2.u_macro/A_CLK   2.627   60   0.302   0.327   0.364  FAIL

The port bench's case ``port_bench_count_abort`` passed where it must fail,
because the counts now sit behind a local gate that its mutation left shut;
the case was mended in commit b6808a1 to open the gate as well, and was
then refused as it must be. The make signoff run reached these own checks only after the top's sign-off, with the case still unmended, so the figures above come from the working build. Both levels' sign-off runs gave SIGNOFF PASS: rx_port 30 checks passed, the top 31, with coverage 96.9% of lines and 94.5% of branches and mutants 86.7% and 90% at the top.

Power by unit of the partition after the change:

::

  Power of rx_port on the workload, from run Y1 (release 2.0, commit 152319f)
  
  Groups (sign-off figures):
    internal_power_mw           10.039
    switching_power_mw           3.910
    leakage_power_mw             0.006
    clock_power_mw               3.377
    sequential_power_mw          7.955
    combinational_power_mw       2.600
    macro_power_mw               0.023
    power_mw                    13.955
    workload_ns               230993.0
    workload_energy_nj          3223.5
  
  row                                          region                        cells   regs gates   int mW    sw mW  leak mW  total mW duty mean duty max
  clock tree                                   -                               658      0     0    1.494    1.830   0.0003     3.325         -        -
  logic (flattened, unattributed)              -                             24648      0     0    0.830    1.767   0.0030     2.600         -        -
  unit u_decimator                             port gate                       382    380     2    1.669    0.140   0.0003     1.809    0.1430   0.4764
  unit u_control                               port gate                       531    528     3    1.769    0.024   0.0004     1.793    0.0117   0.9972
  unit u_snapshot                              port gate                       526    304     0    1.433    0.006   0.0002     1.439    0.0066   0.0386
  unit u_canceller                             port gate                       278    276     2    0.942    0.050   0.0002     0.992    0.0835   0.4968
  unit u_correlator                            port gate                      1873   1871     2    0.722    0.026   0.0013     0.749    0.0063   0.0298
  unit u_fifo                                  port gate, adc_clk (write)      268    267     1    0.584    0.024   0.0002     0.608    0.0442   0.9970
  unit u_dc_remove                             port gate                       134    133     1    0.418    0.033   0.0001     0.451    0.1082   0.4968
  unit u_capture                               adc_clk                          91     91     0    0.137    0.007   0.0001     0.144    0.0327   0.1271
  sram u_snapshot.u_sram_bank0                 port gate                         1      0     0    0.013    0.000   0.0002     0.013         -        -
  unit u_core_reset                            port gate                         3      2     0    0.011    0.000   0.0000     0.011    0.0000   0.0000
  sram u_snapshot.u_sram_bank1                 port gate                         1      0     0    0.010    0.000   0.0002     0.010         -        -
  unit u_gate                                  port gate                         1      0     1    0.004    0.004   0.0000     0.008         -        -
  unit u_adc_reset                             adc_clk                           3      2     0    0.003    0.000   0.0000     0.003    0.0000   0.0000
  fill, taps and diodes                        -                             34882      0     0   -0.000    0.000   0.0000     0.000         -        -
  sum of instances                                                                                                            13.955

Power by unit of the top's own cells after the change (run Y2):

::

  note: instances sum to 32.218 mW against power_mw 88.037 mW (the partitions' own runs are added at the top)
  Power of arakan_rbb on the workload, from run Y2 (release 2.0, commit 152319f)
  
  Groups (sign-off figures):
    internal_power_mw           24.564
    switching_power_mw           7.645
    leakage_power_mw             0.009
    clock_power_mw               9.065
    sequential_power_mw         22.693
    combinational_power_mw       0.458
    macro_power_mw              55.821
    power_mw                    88.037
    workload_ns              5800191.0
    workload_energy_nj        510633.2
  
  row                                          region                        cells   regs gates   int mW    sw mW  leak mW  total mW duty mean duty max
  clock tree                                   -                               791      0     0    1.807    7.201   0.0003     9.009         -        -
  unit u_mrc_combiner                          combine                        1851   1851     0    8.787    0.062   0.0013     8.849    0.0121   0.1290
  unit u_combine_xbar                          combine                         758    758     0    3.442    0.013   0.0005     3.456    0.0088   0.1290
  unit u_q_scheduler                           sched                           637    637     0    3.277    0.000   0.0004     3.277    0.0000   0.0020
  unit u_inventory                             sched                          1552    613     0    3.133    0.000   0.0005     3.134    0.0000   0.0007
  unit u_collision_detect                      combine                         409    409     0    1.990    0.002   0.0003     1.992    0.0027   0.0645
  unit u_core_bridge                           always on, hclk (host)          145    145     0    0.772    0.004   0.0001     0.776    0.0138   1.0000
  logic (flattened, unattributed)              -                             22905      0     0    0.103    0.352   0.0028     0.458         -        -
  unit u_report_queue                          sched, hclk (read)              382    126     0    0.438    0.000   0.0001     0.438    0.0000   0.0000
  unit u_tx_interface                          always on                        72     72     0    0.375    0.000   0.0000     0.375    0.0000   0.0001
  unit u_ahb_slave                             hclk                             85     85     0    0.178    0.000   0.0001     0.178    0.0001   0.0016
  unit u_csr                                   hclk                             80     79     0    0.157    0.000   0.0001     0.157    0.0000   0.0000
  unit u_clock_control                         always on                        12     11     0    0.060    0.000   0.0000     0.060    0.0000   0.0001
  unit u_gate_combine                          always on                         6      0     1    0.026    0.006   0.0000     0.032         -        -
  unit u_gate_sched                            always on                         7      0     1    0.018    0.005   0.0000     0.024         -        -
  sram u_inventory.u_sram_record1              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_inventory.u_sram_record3              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_inventory.u_sram_record0              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_inventory.u_sram_record2              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_report_queue.u_sram                   sched, hclk (read)                1      0     0    0.000    0.000   0.0003     0.000         -        -
  sram u_inventory.u_sram_index                sched                             1      0     0    0.000    0.000   0.0002     0.000         -        -
  fill, taps and diodes                        -                             60045      0     0   -0.000    0.000   0.0000     0.000         -        -
  partition u_port0                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  partition u_port1                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  partition u_port2                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  partition u_port3                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  sum of instances                                                                                                            32.218

6 Release run (run R7)
----------------------

``signoff run signoff/rx_port.toml --release`` on the same layouts gave SIGNOFF
PASS for rx_port, 31 checks passed, with every figure equal to the record of
run Y1 (record 18 of 18). The top's release run was made only after the
clock ECO (run R9, section 9).

7 Clock ECO of the top (runs N1 to N3)
--------------------------------------

The clock report's two misses of run Y3 were mended by a scripted stage on
the top's routed database (flow/arakan_rbb/eco.tcl, make eco-arakan_rbb,
run before the final stage). The stage locks every other cell, routes only
the nets of the cells that it changes, and judges each trial by arrivals
measured on extracted wires, as the clock report measures them (latest
rising arrivals at the slow corner in func mode). All three runs started
from the same routed database, which the working build rebuilt byte for
byte from commit 0a5ae66's inputs.

u_port0's trunk branch buffer (sg13g2_buf_2) drives about 1,400 um of trunk
to its tap buffer (0.284 pF), with a slew of 0.93 ns at the tap's input at
the slow corner; its gate came 0.23 ns after the other partitions'.

==========================  =========  ===========  ============  ==========================
Run                         u_port0    Gate spread  core_clk skew  Result
                            gate (ns)  (ns)         overall (ns)
==========================  =========  ===========  ============  ==========================
Y3 (routed, no ECO)         1.296      0.279        0.660         spread over 0.25
N1 branch size only         0.946      0.120        0.720         overall skew over 0.7
N2 branch and tap buffers   0.875      0.189        0.789         overall skew over 0.7
N3 branch, buffer or delay  1.024      0.050        0.660         clock report passes
   cell as tap
==========================  =========  ===========  ============  ==========================

N1 chose the branch size with the smallest spread of the six gates; the
next size up (sg13g2_buf_4) took 0.35 ns off u_port0's gate and put its
registers 0.06 ns ahead of the earliest region, so the overall skew rose
over 0.7 ns. N2 aimed u_port0's gate at the other five gates' median
(1.050 ns) with the tap buffer's size as well, but no buffer pair came
between 0.875 and 1.3 ns. N3 also offers delay cells as the tap: sg13g2_buf_4
as branch and sg13g2_dlygate4sd1_1 as tap gave 1.024 ns. The chosen
trial and the final layout, routed once more after the trials, agreed
within 0.013 ns in every run. The routes of the long trunk wire differ with
the trials before them: the same pair (sg13g2_buf_4 with the original
sg13g2_buf_8 tap) read 0.938 ns in N1 and 0.832 ns in N2, so each result
stands only as measured on its own final route, and the stage reads the
final one before it ends.

u_inventory.u_sram_record2's clock pin was 0.327 ns ahead of its registers
behind sg13g2_dlygate4sd2_1, and the next delay cell gave 0.023 ns. One cell
more behind its clock buffer was tried in four kinds:

::

  eco:   u_inventory.u_sram_record2.u_macro/A_CLK with sg13g2_buf_1           0.234 ns, slew 0.066 ns
  eco:   u_inventory.u_sram_record2.u_macro/A_CLK with sg13g2_buf_2           0.224 ns, slew 0.049 ns
  eco:   u_inventory.u_sram_record2.u_macro/A_CLK with sg13g2_buf_4           0.195 ns, slew 0.050 ns
  eco:   u_inventory.u_sram_record2.u_macro/A_CLK with sg13g2_dlygate4sd1_1   0.128 ns, slew 0.071 ns
  eco: u_inventory.u_sram_record2.u_macro/A_CLK now behind sg13g2_buf_1, 0.235 ns

The ECO adds one cell and swaps two; the router's last report is empty and
the antenna check finds no violation. The project's own checks on N3's final
layout in the working build (commit 0bbb614):

::

  spread of 6 gates                            0.050  pass
  overall    -                               18769      2.653      3.313    0.660  pass
  u_inventory.u_sram_record2.u_macro/A_CLK            2.719        60     0.210     0.235     0.272  pass
  clock_report: PASS
  func_slow    setup       0.112          0          0          0  pass
  func_fast    hold        0.016          0          0          0  pass
  flat_timing: PASS

The floorplan and pin order check of both final layouts, scan shift through
all 25 chains, the four-state reset check and the model check passed on the
same layout, each with its bad case refused. rx_port's layout and views are
unchanged.

8 Release build after the ECO (runs Y4 to Y6, W3)
-------------------------------------------------

One ``make signoff LAYOUT_THREADS=8 SIGNOFF_RUN_ARGS="--record -j 12"`` on a
fresh clone of commit e97965b, into an empty build folder, with only PATH,
PDK_ROOT, HOME, TERM and TMPDIR set, took 5,081 s in all:

::

  layout and views: 447 s, exit 0
  sign-off rx_port: 551 s, exit 0
  sign-off arakan_rbb: 3907 s, exit 0
  final-check: 1 s, exit 0
  clock-report: 41 s, exit 0
  flat-timing: 37 s, exit 0
  scan-shift: 4 s, exit 0
  reset-check: 1 s, exit 0
  model-check: 58 s, exit 0
  boundary-bench: 32 s, exit 0
  port-bench: 2 s, exit 0

The sign-off runs used 12 cores (8 in runs Y1 and Y2), and the layouts 8
threads. The final databases, DEFs and netlists of both levels and every
view under views/ equal, byte for byte, those of the working build from
which the committed views and pictures come (the GDS files differ only in
the date fields of their library and cell records). The clone's
runs/signoff.csv was committed as 9898287; rx_port's figures equal run Y1's.

::

  SIGNOFF PASS rx_port: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS arakan_rbb: 31 passed; not applicable: frozen, faults, record

==================================  ===========  ===========  ===========
Figure                              top Y2       top Y5       rx_port Y4
                                    (no ECO)     (after ECO)
==================================  ===========  ===========  ===========
Verdict, checks passed              PASS, 31     PASS, 31     PASS, 30
power_mw                            88.04        88.03        13.95
clock_power_mw                      9.06 (own)   9.06 (own)   3.38
sequential_power_mw                 22.69 (own)  22.69 (own)  7.95
workload_energy_nj                  510,633      510,598      3,223
Setup slack (ns)                    +0.178       +0.182       +0.624
Hold slack (ns)                     +0.050       +0.050       +0.013
Lines and branches covered          96.9%, 94.5% 96.9%, 94.5% 99.8%, 98.6%
Mutants caught, all and control     86.7%, 90%   86.7%, 90%   93.3%, 95%
Static IR drop                      0.084%       0.084%       0.051%
Router violations, DRC, LVS         0, pass      0, pass      0, pass
Cell area (um2)                     537,041      537,044      487,299
==================================  ===========  ===========  ===========

The top's worst setup path is u_combine_xbar.set_hyp[3] to
u_mrc_combiner.s1_est_q[2] (func, slow), and its worst hold path
u_core_bridge.access_wdata[1] to u_inventory.req_record[78]'s scan input
(func, fast); the partition's worst hold path stays
u_snapshot.mem_addr[0][3] to its SRAM bank's address pin. The surviving
mutants are those of runs Y1 and Y2 (rx_port 12, 13 and 110; the top 7, 19,
22, 25, 90 and 111).

The project's own checks in the same run (Y6) all passed, with their bad
cases refused, and gave the figures of run N3: the clock report of the
clone equals runs/clock_report.txt line for line (gate spread 0.050 ns,
overall core_clk skew 0.660 ns, every SRAM clock offset within 0.2 to
0.3 ns, 200 gating checks present and positive), and flat timing gave setup
+0.112 ns and hold +0.016 ns. make signoff draws no clock-tree pictures;
those committed come from the working build's final DEFs, which equal the
clone's.

``make transmit-power`` on the working build's final layouts (run W3) gave
9.56 mW with all four ports closed while the reader transmits, the figure
of run W2 (9.5597 mW).

9 Release runs (runs R8, R9)
----------------------------

``signoff run signoff/LEVEL.toml --release -j 12`` on the build of runs Y4
to Y6, at commit 9898287, whose runs/signoff.csv holds those runs' record
(a release run compares its figures with the record, and refuses to write
it in the same run):

::

  SIGNOFF PASS rx_port: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS arakan_rbb: 32 passed; not applicable: frozen, faults

rx_port's release run (R8) took 283 s, and its record check passed 18 of 18
figures. The top's (R9) took 4,047 s; its record check passed 17 of 17
figures, every figure of run Y5 came again (setup +0.182 ns, hold +0.050 ns,
88.03 mW), and the same six mutants survived. Nothing stood open, and
signoff/pending is empty since the clock report's row left it with the ECO.
