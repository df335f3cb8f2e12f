Runs Y1, Y2 and V1 to V3: make signoff and the release build
============================================================

1 Runs Y1 and Y2
----------------

Runs Y1 (rx_port) and Y2 (arakan_rbb) are one ``make signoff LAYOUT_THREADS=8``
on a fresh clone of commit 03ab94d into an empty build folder. It rebuilt
both levels to GDS with their views, ran the whole sign-off of the partition
and then of the top with ``--record``, and then the project's own checks. The
layouts were byte-equal to those of run K4 (final DEFs and every committed
view), so the committed views passed the rebuilt check.

=============================  ==========  ======
Step                           Wall time   Exit
=============================  ==========  ======
layout and views               538 s       0
sign-off rx_port (Y1)          1,351 s     0
sign-off arakan_rbb (Y2)       2,659 s     1
floorplan check                4 s         0
clock report                   68 s        2
flat timing                    61 s        0
scan shift                     6 s         0
reset check                    1 s         0
model check                    87 s        0
=============================  ==========  ======

Y1 ended ``SIGNOFF OPEN rx_port (not signed off): 29 passed; open: mutants``,
with DRC, LVS, gate-level runs from every start, slack, IR and the goals
passing:

::

  PASS  gatesim      18 of 18 items passed, 1012 s
  PASS  ir           2 of 2 items passed, 1098 s
  PASS  drc          3 of 3 items passed, 1192 s
  OPEN  mutants      0 of 2 items passed, 1346 s
        fail all: 76.667 % (at least 85), 23 of 30 caught
        fail control: 65 % (at least 70), 13 of 20 caught

Y2 ended ``SIGNOFF FAIL arakan_rbb (not signed off): 28 passed; failed:
gatesim, crossings; open: levels``. Its mutants met both bars (86.7% and
70%). Two checks failed:

::

  FAIL  crossings    6 of 7 items passed, 160 s
        fail synchroniser/u_csr.host_active: u_report_queue.write_pointer_gray[9]
        to u_report_queue.u_sync_write_pointer.meta[9]: stage 1 of 2 must feed one
        flip-flop of its own clock and nothing else, and feeds scan_out[24]
  FAIL  gatesim      16 of 18 items passed, 606 s
        fail synth/test=canc: fails from seed2, seed3: BENCH ERROR 87531.0 ns:
        port 0 consumed 1951 samples but only 1952 were sent after the mark,
        2 of them lost

The crossing failure is a fault of the scan stitching. It keeps each
synchronizer's first stage directly ahead of its second, but its name pattern
missed bus bits, whose brackets the database keeps escaped (meta\[9\]), so
the report queue's write pointer synchronizers were chained as plain
registers and the hclk chain ended on meta[9]. The pattern was mended in
commit 7d5f7aa.

The gate-level failure comes from the bench. After a reset with the ADC
clocks stopped, the bench expects exactly two samples to be lost before the
first capture. From the random starts seed2 and seed3 the port took one
sample more, and the bit-accurate comparison then failed. The same run on
the RTL from a random start (seed 7) shows it too, so it does not come from
the layout. The register that decides it is not found yet, and the run stays
in as a listed miss (signoff/pending).

The clock report failed on the two SRAM clock offsets of run K4 (hash index
0.192 ns, record 1 0.313 ns); every other figure of it passed.

=================================  ===========  ===========
Figure                             Y1 rx_port   Y2 top
=================================  ===========  ===========
Setup slack, sign-off (ns)         +0.536       +0.338
Hold slack, sign-off (ns)          +0.101       +0.071
Static IR drop                     0.066%       0.117%
Power on the workload              25.6 mW      135.2 mW
Router violations                  0            0
Mutants, all and control           76.7%, 65%   86.7%, 70%
Synthesized cells                  26,287       23,266 own
=================================  ===========  ===========

Y1's and Y2's figures were recorded in runs/signoff.csv.


2 The release build (runs V1 to V3)
-----------------------------------

The release build is commit f9b4dbe, which carries the scan fix and the views
written from it, laid out at 8 threads on a fresh clone into an empty build
folder (``make final views``, 471 s). Its layouts gave the committed views
byte for byte. A release run compares its figures with runs/signoff.csv and
cannot record them, so the figures of the release build were first written
by runs of the checks that make them alone (``--only bench, size, placement,
routing, slack, exceptions, constrained, power --record``), the top's power
again once the partition's run had ended, since the top counts each copy of
the partition with the power of the partition's own run.

Run V3 is the project's own checks on the release build:

=====================  ======  ==============================================
Check                  Result  Figures
=====================  ======  ==============================================
floorplan check        pass    utilization 64.4% and 62.1%, channels 39.84 um,
                               every pin in the committed order
clock report           fail    6 of 14 SRAM offsets out, every other figure in
flat timing            pass    setup +0.102 ns, hold +0.060 ns, 8 scenes
scan shift             pass    25 chains, longest 1,131
reset check            pass    rx_port and top, RTL and netlist
model check            pass    setup within 0.002 ns at the worst group
=====================  ======  ==============================================

The clock report is kept whole in runs/clock_report.txt.

Runs V1 and V2 are ``signoff run --release -j 8`` of rx_port and then of the
top on the release build. Both end in SIGNOFF FAIL, because a release admits
no open item; each fails only on items of signoff/pending.

::

  V1  FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
                         fail control: 65 % (at least 70), 13 of 20 caught
      SIGNOFF FAIL rx_port (not signed off): 30 passed; failed: mutants
  V2  FAIL  gatesim      fail synth/test=canc: fails from seed2, seed3
                         fail final/test=canc: fails from seed2, seed3
      FAIL  levels       fail rx_port: build/signoff/rx_port/report.json says FAIL
      SIGNOFF FAIL arakan_rbb (not signed off): 30 passed; failed: gatesim, levels

The crossing check, which failed in Y2, passes in V2 (7 of 7), as do DRC,
LVS, slack, IR, the top's mutants, the rebuilt views and the record of
figures at both levels.

=================================  ===========  ===========
Figure                             V1 rx_port   V2 top
=================================  ===========  ===========
Setup slack, sign-off (ns)         +0.444       +0.146
Hold slack, sign-off (ns)          +0.080       +0.074
Static IR drop                     0.050%       0.100%
Power on the workload              25.9 mW      136.4 mW
Router violations                  0            0
Mutants, all and control           76.7%, 65%   86.7%, 70%
Synthesized cells                  26,287       23,215 own
Wall time                          978 s        1,414 s
=================================  ===========  ===========

The top's setup slack fell from +0.338 ns (Y2) to +0.146 ns with the new scan
order, which moved the top's placement. It is still 1.9% of the period.
