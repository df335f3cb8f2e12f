Run F1: clock report and flat timing of the routed levels
=========================================================

1 What was run
--------------

Run F1 is the flow from synthesis to GDS of both levels at commit 87a414f
(make final), followed by the project's clock report and flat timing on the
final netlists, with the partitions linked into the top and each copy's
extracted parasitics read by instance path.

2 Clock report
--------------

The core_clk figures by region are given below (slow corner, func mode,
latest rising arrival with derates).

==========  =========  ===============  ==========  ======
Region      Registers  Insertion (ns)   Skew (ns)   Result
==========  =========  ===============  ==========  ======
always-on   228        2.754            0.066       pass
combine     2,994      2.347            0.171       pass
port0       3,551      2.354            0.067       pass
port1       3,551      2.370            0.067       pass
port2       3,551      2.288            0.067       pass
port3       3,551      2.364            0.067       pass
sched       1,301      2.470            0.105       pass
overall     18,727     2.754            0.578       pass
==========  =========  ===============  ==========  ======

The six regional gates' clock pins arrive between 1.070 and 1.142 ns, a
spread of 0.072 ns against 0.25 ns. Of the core_clk registers, 98.8% (18,499
of 18,727) sit behind a regional gate. adc_clk0 to adc_clk3 show 0.498 ns of
insertion and 0.015 ns of skew, and hclk 0.596 ns and 0.031 ns. All 24
gating checks (six gates, two corners, two modes) are present, with a worst
setup slack of 3.604 ns (u_port1, func, slow) and a worst hold slack of
0.763 ns (u_gate_sched, fast).

Twelve of the fourteen core_clk SRAM clock pins lie in the window of 0.2 to
0.3 ns ahead of their registers. Two do not, so the report fails:

::

  u_inventory.u_sram_index.u_macro/A_CLK   2.061  72  0.319  0.346  0.363  FAIL
  u_report_queue.u_sram.u_macro/A_CLK      2.198  40  0.179  0.197  0.215  FAIL
  clock_report: FAIL (2 figures out of target or missing)

Both sit in the east column, whose feed wires detour round the crowded
corridor west of the record SRAMs; their offsets were 0.24 to 0.28 ns at the
tree and moved after routing. Re-tuning the two feeds on the routed layout is
open.

3 Flat timing
-------------

Flat timing over the top and the four partitions passed in every scene.

==========  ===========  ==========
Scene       Setup (ns)   Hold (ns)
==========  ===========  ==========
func_slow   +0.464       +0.105
func_fast   +2.927       +0.070
shift_slow  +1.731       +0.105
shift_fast  +5.114       +0.070
==========  ===========  ==========

Both checks refused their bad inputs in tests/cases, as they must.
