Runs K1 to K4: partition grid, corner parasitics, via resistance and SRAM clocks
================================================================================

Runs K1 to K4 rebuilt both levels to GDS after the first whole sign-off runs
(X1, X2) to take the partition grid to Metal5, to find why the top's
sign-off setup slack lay 0.40 ns below flat timing, and to bring the east
column's SRAM clocks back into their window. Each run is ``make final`` at 8
threads with the commit named below; K2 and K4 were followed by the
sign-off command's slack, electrical and clock checks alone (``--only``),
K4 also by the clock report and flat timing.

=====  ========  ==========================================================
Run    Commit    Change
=====  ========  ==========================================================
K1     eb1d4cb   rx_port alone: core Metal5 straps between rails
K2     6fd8958   stage reports and routed repair on corner-scaled wires
K3     e2089de   the kit's via resistances, routed SRAM clock resizing
K4     2366414   slow-corner SRAM aim, 0.1 ns setup margin, new views
=====  ========  ==========================================================

1 Partition grid on Metal5 (run K1)
-----------------------------------

The partition's grid had Metal5 straps only over its SRAMs, because straps
along the rails had been joined to Metal1 over their whole length and walled
off the vertical tracks (run L1). Metal5 runs along the rails in this kit,
so a strap between two rails crosses no rail, and joined to TopMetal1 alone
it needs no via below Metal5. Straps of 1.2 um now lie midway between rails,
one pair every 20 rows (75.6 um, the TopMetal1 pitch). A first try with
1.8 um straps offset by a whole number of rows put each strap over a rail of
the other supply, and the grid generator stopped with 40 unrepaired Metal1
channels (PDN-0179), because the rails' via stacks to TopMetal1 could not
keep their spacing to the strap. The IR budget needs no Metal5 at all (X1
read 0.064% without it), so the pitch is set by the track supply: the pair
takes 4.3% of the Metal5 tracks.

===============================  ================  ================
Figure                           X1 (no core M5)   K1 (core M5)
===============================  ================  ================
Metal5 routing resource          237,000           226,889
Global route overflow            49                35
Router violations                0                 0
Setup and hold, flow (ns)        +0.512, +0.101    +0.499, +0.075
===============================  ================  ================

The static drop of the partition on the final grid (K4) is 0.066%, against 0.064% without the core straps (X1), so the straps neither cost nor gain drop.

2 Sign-off setup against flat timing (runs X2 and K2)
-----------------------------------------------------

Sign-off read the top's setup at +0.067 ns (X2) and flat timing at
+0.464 ns (F1). The worst path at sign-off runs from the register answer of
port 0 (reg_rdata[29]) across the die to u_core_bridge.cack_rdata[29]:

::

  sign-off  u_port0/reg_rdata[29] (rx_port)    3.5659  arrival at the pin
            rebuffer4413/X (sg13g2_buf_1)      1.0237  200 fF, slew 1.26 ns
            _20488_/Y (sg13g2_nand3_1)         1.4772
            clock_trunk_always_on_branch/X     0.5246  capture clock, 0.236 pF
            slack                              0.0670
  flat      u_port0/output1594/X               3.4032
            rebuffer4413/X                     0.9611
            _20488_/Y                          1.2707
            clock_trunk_always_on_branch/X     0.6785  capture clock, 0.297 pF
            slack                              0.7434

The same path in the flow's own timing read +0.745 ns on nominal wires,
+0.321 ns once its capacitance was scaled as sign-off scales it, and
+0.316 ns with the kit's via resistances as well. The gap of 0.68 ns is thus
made of three parts:

=================================================  ==========
Cause                                              Share (ns)
=================================================  ==========
slow-corner capacitance, 1.12 times nominal         0.42
capture clock: the trunk branch read 0.21 pF        0.25
nominal at sign-off against 0.30 pF in the flow
partition model against its netlist                 0.16 at the pin, none at the end
=================================================  ==========

The derates are the same 5% in both. The flow, the flat check and the views
had all read nominal wires at every corner, so nothing in the flow saw the
first part. The stage reports, the flat checks and the views now read one
extraction scaled to each corner, and the routed repair extracts with the
slow corner's rules (coupling and fringe capacitance scaled by 1.12). The
second part stays a difference between two extractors, so the routed repair
keeps 0.1 ns of setup in hand.

In K2 the routed repair started from +0.097 ns on the scaled wires and
reached +0.399 ns, and sign-off's setup slack rose from +0.067 to +0.478 ns.
Sign-off's electrical check then failed on two SRAM data inputs:

::

  fail slew/func/fast_1p32V_m40C: 2 pins over; worst
    u_inventory.u_sram_record1.u_macro/A_DIN[27] 0.4046 ns (at most 0.38)

3 Via resistance (run K3)
-------------------------

The flow read a slew of 0.14 ns at that pin where sign-off read 0.40 ns. The
net's capacitance agreed (0.194 pF against 0.191 pF), but its resistance did
not: 623 ohms in 17 segments in the flow, 2,014 ohms in 48 at sign-off. The
platform's wire settings give each via on Via1 to Via4 2 ohms and TopVia1
0.4 ohms, a tenth of the technology LEF's 20 and 4 ohms, which sign-off
uses. Every cut layer now takes the LEF's value in estimates and extraction.
With it, the top's routed repair started from -0.389 ns and reached
+0.018 ns, and the router left two same-net notches of 0.04 um on TopMetal1
that none of its passes mended:

::

  violation type: Metal Spacing  srcs: net:u_inventory.req_record\[70\]
    bbox = (3062.0400, 1000.0000) - (3062.6800, 1000.0400) on Layer TopMetal1
  violation type: Metal Spacing  srcs: net:net6587
    bbox = (3114.4800, 1129.7800) - (3115.1200, 1129.8200) on Layer TopMetal1

A net named in a router marker is now confined to Metal2 to Metal5 and
routed again, which cleared both on the K3 database in one round. Rerouting
them without the confinement only moved the notch to another net.

4 SRAM clocks (runs F1, K2 to K4)
---------------------------------

Two causes moved the east column's SRAM clock offsets after the tree. The
tree stage aimed each SRAM at the mean of every register in the fan-in and
fan-out of its pins, through any logic, while the clock report counts only
the registers on the pins through buffers and delay cells (hash index 75
against 72 registers, report queue 55 against 40). Both now count the
report's set. The tree stage also estimated nominal wires and took the mean
of early and late arrivals, where the report reads latest arrivals on the
slow corner's wires; the tree stage now does the same. What remains is the
difference between the tree stage's estimate of the long feed wires and
their routes (up to 0.08 ns), so after the routed repair each SRAM clock pin
outside 0.215 to 0.285 ns gets the buffer and feed sizes that bring it
nearest 0.25 ns on the extracted wires, and only those cells are legalized
and routed again.

=====================  ===========  ======  ======  =====  =====
SRAM clock pin         window (ns)  F1      K2      K3     K4
=====================  ===========  ======  ======  =====  =====
hash index             0.2 to 0.3   0.346   0.268   0.293  0.192
record 0               0.2 to 0.3   0.284   0.268   0.311  0.250
record 1               0.2 to 0.3   0.244   0.333   0.301  0.313
record 2               0.2 to 0.3   0.291   0.268   0.354  0.266
record 3               0.2 to 0.3   0.241   0.190   0.280  0.297
report queue           0.2 to 0.3   0.197   0.306   0.334  0.225
=====================  ===========  ======  ======  =====  =====

F1, K2 and K4 are the clock report's figures; K3 those that the resizing
read on the routed top before it acted (it then brought record 1 to 0.267,
record 2 to 0.204 and the report queue to 0.301 ns, and left record 0 at
0.310 ns).
In K4 the resizing brought
the partition's second bank from 0.122 to 0.256 ns, but on the hash index
and record 1 no size reached the window (best 0.196 and 0.313 ns), because
the feed inverter drives the long wire and each size step moves the offset
by 0.04 to 0.15 ns. These two stay open after three attempts (register set,
slow-corner aim, routed resizing).

5 Sign-off checks of K4
-----------------------

=================================  ===========  ===========  ==========
Figure                             X1, X2       K4           Limit
=================================  ===========  ===========  ==========
rx_port setup, sign-off (ns)       +0.512       +0.536       positive
rx_port hold, sign-off (ns)        +0.101       +0.101       positive
rx_port static IR drop             0.064%       0.066%       1.5%
top setup, sign-off (ns)           +0.067       +0.338       positive
top hold, sign-off (ns)            +0.063       +0.072       positive
top electrical items               19 of 19     19 of 19     all
flat setup, func slow (ns)         +0.464       +0.220       positive
flat hold, fast (ns)               +0.070       +0.042       positive
gate arrival spread (ns)           0.072        0.070        0.25
core_clk insertion, skew (ns)      2.754 0.578  2.385 0.410  5.1, 0.7
=================================  ===========  ===========  ==========

Flat timing now reads the same corner-scaled wires as sign-off, which made
it the more pessimistic of the two. The top's worst setup path at sign-off
is now u_port1 to u_core_bridge.cack_error (+0.338 ns), and the worst hold
path u_core_bridge.cack_rdata[28] to u_q_scheduler.sched_rdata[4]
(+0.072 ns, fast).
