Runs P1 and P2: power of release 1.3 by group, unit and region
==============================================================

Release 1.3 was rebuilt from the commit tagged v1.3 (5ec1a5f), both levels
and the top's functional ECO, into an empty build folder, and the sign-off
command's power check was run alone on each level
(``signoff run signoff/rx_port.toml --only power`` for P1, and the same for
arakan_rbb_eco for P2). Both gave the figures of runs U1 and U2: rx_port
26.865 mW, against 26.86 mW in U1, and the top's own cells 32.413 mW. Run
alone, the top's check found no whole run of the partition, so its figure
leaves the four partitions out. With them at P1's figure the top takes
32.413 + 4 x 26.865 = 139.87 mW, as in U2 (139.9 mW).

The tables are written by scripts/power_breakdown.py from each run's
report.json, power/instances.tsv and activity/activity.tcl. Cells without a
unit in their name (the flattened logic, repair buffers and the ports'
buffers) stand in one row. The load duty is the share of core_clk cycles in
which a register bit takes a new value, from the toggle count of its Q pin on
the workload: the mean over the unit's bits and the largest of any one bit.
A bank's own duty lies between its busiest bit's and the sum over its bits.

Findings
--------

* Registers take most of the power: 18.2 of 26.9 mW in the partition and
  22.7 of 32.4 mW in the top's own cells are sequential, nearly all of it
  internal power at the clock pins. A register clocked at 128 MHz takes
  about 4.7 uW whether or not it loads.
* The clock trees take 6.0 mW in the partition and 9.1 mW in the top, mostly
  wire switching, and every leaf toggles on every cycle while its region is
  open.
* Load duties are low. The correlator's 1,871 registers change in 0.6% of
  cycles on average and no bit in more than 3%. Only the decimator, the
  canceller and dc_remove reach about a quarter of the cycles, the rate of
  the samples. At the top no unit averages above 1.4%.
* The SRAMs take 0.02 mW in the partition and less than 0.01 mW at the top,
  and the combinational logic 2.6 and 0.5 mW. Neither can give the 20% that
  the release asks for.

Run P1: rx_port
---------------

::

  Power of rx_port on the workload, from run P1 (release 1.3, commit 5ec1a5f)
  
  Groups (sign-off figures):
    internal_power_mw           19.859
    switching_power_mw           6.999
    leakage_power_mw             0.006
    clock_power_mw               6.054
    sequential_power_mw         18.200
    combinational_power_mw       2.587
    macro_power_mw               0.023
    power_mw                    26.865
    workload_ns               230993.0
    workload_energy_nj          6205.5
  
  row                                          region                        cells   regs gates   int mW    sw mW  leak mW  total mW duty mean duty max
  unit u_correlator                            port gate                      1871   1871     0    8.800    0.026   0.0013     8.828    0.0063   0.0298
  clock tree                                   -                               882      0     0    1.115    4.933   0.0002     6.048         -        -
  unit u_control                               port gate                       528    528     0    2.758    0.028   0.0004     2.786    0.0117   0.9972
  logic (flattened, unattributed)              -                             24391      0     0    0.829    1.755   0.0030     2.587         -        -
  unit u_decimator                             port gate                       379    379     0    2.028    0.135   0.0003     2.164    0.1433   0.4764
  unit u_canceller                             port gate                       275    275     0    1.450    0.051   0.0002     1.501    0.0820   0.4968
  unit u_snapshot                              port gate                       526    304     0    1.436    0.007   0.0002     1.444    0.0066   0.0386
  unit u_dc_remove                             port gate                       133    133     0    0.682    0.032   0.0001     0.714    0.1082   0.4968
  unit u_fifo                                  port gate, adc_clk (write)      267    267     0    0.583    0.025   0.0002     0.608    0.0442   0.9970
  unit u_capture                               adc_clk                          91     91     0    0.137    0.005   0.0001     0.142    0.0327   0.1271
  sram u_snapshot.u_sram_bank0                 port gate                         1      0     0    0.013    0.000   0.0002     0.013         -        -
  unit u_core_reset                            port gate                         3      2     0    0.011    0.000   0.0000     0.011    0.0000   0.0000
  sram u_snapshot.u_sram_bank1                 port gate                         1      0     0    0.010    0.000   0.0002     0.010         -        -
  unit u_gate                                  port gate                         1      0     1    0.004    0.002   0.0000     0.005         -        -
  unit u_adc_reset                             adc_clk                           3      2     0    0.003    0.000   0.0000     0.003    0.0000   0.0000
  fill, taps and diodes                        -                             35124      0     0   -0.000    0.000   0.0000     0.000         -        -
  sum of instances                                                                                                            26.865

Run P2: the top's own cells
---------------------------

::

  Power of arakan_rbb on the workload, from run P2 (release 1.3, commit 5ec1a5f)
  
  Groups (sign-off figures):
    internal_power_mw           24.581
    switching_power_mw           7.824
    leakage_power_mw             0.009
    clock_power_mw               9.188
    sequential_power_mw         22.713
    combinational_power_mw       0.510
    macro_power_mw               0.002
    power_mw                    32.413
    workload_ns              5800191.0
    workload_energy_nj        188003.7
  
  row                                          region                        cells   regs gates   int mW    sw mW  leak mW  total mW duty mean duty max
  clock tree                                   -                               799      0     0    1.848    7.292   0.0003     9.140         -        -
  unit u_mrc_combiner                          combine                        1851   1851     0    8.784    0.078   0.0013     8.864    0.0121   0.1290
  unit u_combine_xbar                          combine                         758    758     0    3.443    0.013   0.0005     3.456    0.0088   0.1290
  unit u_q_scheduler                           sched                           637    637     0    3.279    0.000   0.0004     3.279    0.0000   0.0020
  unit u_inventory                             sched                          1552    613     0    3.137    0.000   0.0005     3.138    0.0000   0.0007
  unit u_collision_detect                      combine                         409    409     0    1.986    0.002   0.0003     1.989    0.0027   0.0645
  unit u_core_bridge                           always on, hclk (host)          145    145     0    0.774    0.004   0.0001     0.778    0.0138   1.0000
  logic (flattened, unattributed)              -                             23357      0     0    0.114    0.429   0.0030     0.547         -        -
  unit u_report_queue                          sched, hclk (read)              382    126     0    0.438    0.000   0.0001     0.438    0.0000   0.0000
  unit u_tx_interface                          always on                        72     72     0    0.375    0.000   0.0000     0.375    0.0000   0.0001
  unit u_ahb_slave                             hclk                             85     85     0    0.178    0.000   0.0001     0.178    0.0001   0.0016
  unit u_csr                                   hclk                             80     79     0    0.157    0.000   0.0001     0.157    0.0000   0.0000
  unit u_clock_control                         always on                        12     11     0    0.060    0.000   0.0000     0.060    0.0000   0.0001
  unit u_gate_combine                          always on                         1      0     1    0.004    0.002   0.0000     0.006         -        -
  unit u_gate_sched                            always on                         1      0     1    0.004    0.002   0.0000     0.005         -        -
  sram u_inventory.u_sram_record1              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_inventory.u_sram_record3              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_inventory.u_sram_record0              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_inventory.u_sram_record2              sched                             1      0     0    0.000    0.000   0.0004     0.000         -        -
  sram u_report_queue.u_sram                   sched, hclk (read)                1      0     0    0.000    0.000   0.0003     0.000         -        -
  sram u_inventory.u_sram_index                sched                             1      0     0    0.000    0.000   0.0002     0.000         -        -
  fill, taps and diodes                        -                             59817      0     0   -0.000    0.000   0.0000     0.000         -        -
  partition u_port0                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  partition u_port1                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  partition u_port2                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  partition u_port3                            -                                 1      0     0    0.000    0.000   0.0000     0.000         -        -
  sum of instances                                                                                                            32.413
