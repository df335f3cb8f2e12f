Runs J1 to J7 and A2: area recovery of release 3.0
===================================================

Release 3.0 lays both levels out again on the outline of the Arakan-RBB
Specification, section 9: a 3,386.88 um by 1,693.44 um top (5,735,478 um2,
11.4% below release 2.0) holding four partitions of 606.72 um by 1,459.08 um
(885,253 um2, 12.8% below). flow/common/outline.tcl derives both from the
SRAM sizes, the channel, the margins and the planned densities, and the
RTL is release 2.0's. The runs below were made in the working build at
LAYOUT_THREADS=8, each from the stage whose inputs changed; run J7 is the
layout that the release signs off.

1 Partition on the new outline (runs J1 to J4)
----------------------------------------------

Run J1 routed the partition on the new outline with release 2.0's scripts:
0 router violations, setup +0.256 ns, but hold -0.111 ns at the fast corner
into SRAM bank 1's address pins, and bank 1's clock only 0.184 ns ahead of
its registers, outside 0.2 to 0.3 ns.

::

  u_snapshot.mem_addr[1][3]/CLK          0.762   launch clock (fast)
  u_snapshot.u_sram_bank1.u_macro/A_CLK  0.809   capture clock
  library hold time                      0.505
  slack                                 -0.111   (VIOLATED)

Two causes stood behind it. The routed step that trims the SRAM clocks ran
after the routed repair, so hold into the SRAMs was repaired against clocks
that then moved; this is also why release 2.0 kept only 0.013 ns at the same
pins (finding G1). And the tree stage hung bank 1 at 0.290 ns on estimated
wires, routing took 0.115 ns off it, and the routed step can only delay a
pin. Run J2 aimed the tree stage at 0.35 ns; no tree net gave more than
0.290 ns by the nearest-miss rule. Run J3 counts a shortfall three times
over, which picked a net with 0.414 and 0.459 ns; routed, they came to
0.451 and 0.479 ns, and the buffer's sizes and places brought them only to
0.345 and 0.381 ns. Run J4 adds one more cell between the buffer and the pin
where the buffer alone leaves a pin early: 0.236 and 0.275 ns, with the SRAM
trim before the repair, setup +0.340 ns and hold +0.098 ns. Its floorplan
check failed on the north pin order, because at release 2.0's 2.88 um pitch
the status pins ran past the corner of the narrower edge; release 3.0 sets
the north pins 2.40 um apart.

2 Top on the new outline (runs J5 and J6)
-----------------------------------------

Run J5 laid out the top on J4's partition. Global routing passed with setup
+0.358 ns (tightest gcell 130%, 1.9% of the die above 100%), and the routed
top left each of its regions late against the partitions' mean register
arrival of 2.583 ns: the always-on registers at 3.225 ns, combine at 2.779
and sched at 2.958 ns. The tree stage balances them on estimated wires, and
the always-on tree runs 1.5 mm from the strip down the east column. The
clock ECO now takes off the end of each region's delay chain the stages that
bring its mean nearest the partitions' (5 of the always-on branch's 7 pads,
2 of combine's 5 buffers, all 3 of sched's), measured on extracted wires.

==========================  =========  ========  ==========================
Figure (run J5)             Routed     ECO       After the repair
==========================  =========  ========  ==========================
always-on mean (ns)         3.225      2.550     -
combine mean (ns)           2.779      2.569     -
sched mean (ns)             2.958      2.666     -
setup, flow (ns)            +0.197     +0.016    +0.184
hold, flow (ns)             +0.045     -0.019    +0.045
overall core_clk skew (ns)  -          -         0.272
==========================  =========  ========  ==========================

The regions' new arrivals cost setup on the always-on registers that
capture the sched region's read data (u_core_bridge.cack_rdata, +0.02 ns)
and hold on scan paths between regions (u_collision_detect.slot_bits[10],
-0.02 ns), so the ECO ends with the routed repair at the routing stage's
margins.

Run J6, with the 2.40 um pitch, stopped in the ECO: the report queue's SRAM
clock was left at 0.306 ns by the routed step, whose one extra cell moved it
by 0.1 ns or more, past the window, and the ECO's own step found no cell
nearer. The routed step now tries each extra cell behind the buffer as it
stands and behind faster buffers, and then the buffer's sizes and places
again; the ECO leaves a pin that no cell brings nearer as it is and says so,
for the clock report to judge.

3 The release layout (run J7)
-----------------------------

Both levels routed with 0 router violations. In the routed step the queue's
pin found no pair within the slew limit at its buffer's input, and the
top's ECO brought the index and queue pins from 0.352 and 0.373 ns to 0.251
and 0.241 ns with one more buffer each. The ECO took 4, 1 and 2 stages off
the always-on, combine and sched chains (always-on from 3.449 to 2.890 ns
against the partitions' 2.904 ns).

=================================  ==============  ==============  ============
Figure                             Release 2.0     Run J7          Target
=================================  ==============  ==============  ============
rx_port setup and hold, flow (ns)  +0.516, +0.016  +0.423, +0.101  -
top setup and hold, flow (ns)      -               +0.310, +0.038  -
flat setup and hold (ns)           +0.112, +0.016  +0.310, +0.038  positive
overall core_clk skew (ns)         0.660           0.492           at most 0.55
worst region skew (ns)             0.202           0.349           at most 0.7
core_clk insertion (ns)            3.313           3.323           at most 5.1
regional gates' spread (ns)        0.050           0.087           at most 0.25
SRAM clock means (ns)              0.228 to 0.298  0.215 to 0.251  0.2 to 0.3
snapshot bank 1 mean (ns)          0.297 to 0.298  0.246           toward 0.25
=================================  ==============  ==============  ============

The clock report is runs/clock_report.txt. The partition's own skew rose
from 0.202 to 0.341 ns: a few leaves of the SRAM read registers and of
port_control's offer registers arrive up to 0.37 ns after the partition's
mean, on long leaf wires west of the SRAM pair, where the partition is
densest. It lies within the region bound and the overall window, and is
listed as a weakness. The floorplan and pin order check of both final
layouts passed against release 2.0's committed pin order (pin_order_south,
_north and _west for both levels), and the pin order rewritten from J7
differs from release 2.0's in the x and y columns only (622 rows).

4 Floorplan use after (run A2)
------------------------------

make floorplan-use on run J7 gives the after side of run A1
(runs/floorplan_release20.rst). Density is standard-cell area over the
region's free area; route use is the estimate from the guide file of
section 5 of that record, which runs above the router's own figures and
compares only between the two runs.

============================================  ============================  ============================
Figure                                        Release 2.0                   Release 3.0
============================================  ============================  ============================
top die (um2)                                 6,474,817                     5,735,478
top core (um2)                                6,393,002                     5,658,489
top standard cells (um2)                      537,044                       540,708
strip area (um2) and density                  838,320, 46.1%                699,500, 54.1%
east column area (um2) and density            407,036, 36.1%                343,769, 45.9%
port buffer rows density                      11.3%                         16.2%
top whole-level density                       42.1%                         50.5%
rx_port die (um2)                             1,015,384                     885,253
rx_port core (um2)                            982,006                       853,900
rx_port standard cells (um2)                  487,299                       489,297
rx_port density                               60.0%                         71.5%
rx_port band, west, south, north of the pair  64.1, 63.0, 59.7, 59.1%       74.0, 73.6, 71.3, 71.1%
top route use, Metal2 to TopMetal1            34.7, 43.2, 29.8, 18.9, 4.8%  42.6, 52.9, 33.0, 22.3, 5.0%
rx_port route use, Metal2 to Metal5           61.0, 62.6, 49.6, 22.9%       68.6, 72.3, 58.7, 25.8%
router's usage, top (all layers)              25.42%                        30.51%
router's usage, rx_port (all layers)          31.22%                        33.56%
============================================  ============================  ============================

The region west of the partition's SRAM pair is the tightest (estimated
Metal4 use 112.7%, and the router's tightest gcell there at 119%); detailed
routing still ended with 0 violations at both levels.
