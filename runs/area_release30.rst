Runs J1 to J11, A2 and the sign-off of the area recovery
========================================================

Release 3.0 lays both levels out again on the outline of the Arakan-RBB
Specification, section 9: a 3,386.88 um by 1,693.44 um top (5,735,478 um2,
11.4% below release 2.0) holding four partitions of 606.72 um by 1,459.08 um
(885,253 um2, 12.8% below). flow/common/outline.tcl derives both from the
SRAM sizes, the channel, the margins and the planned densities, and the
RTL is release 2.0's. The runs below were made in the working build at
LAYOUT_THREADS=8, each from the stage whose inputs changed. Run J10 is the
layout that the whole sign-off judged (section 6), and run J11 its repair.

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

3 Clock slew in the partition (runs J7, Q1 and J8)
--------------------------------------------------

Run J7 routed both levels with 0 router violations and every figure of the
clock report in target (overall skew 0.492 ns), and the top's ECO brought
the index and queue SRAM clocks from 0.352 and 0.373 ns to 0.251 and 0.241
ns with one more buffer each. The first make signoff on a fresh clone of
commit 6eaee49 (run Q1) then failed the partition's clocks check:

::

  FAIL  clocks  14 of 16 items passed
    fail slew/func/typ_1p20V_25C: 272.62 ps (at most 150),
         u_snapshot.rdata_bank0[19]$_DFF_PP0_/CLK; 1 of 3854 pins over

The leaf net clknet_leaf_141 drove seven registers under SRAM bank 0 and one
in the band above it, 220 um away, whose wire ran round the SRAM (0.354 ns of
slew at the slow corner, against 0.26 ns at its neighbours). The same
register set the partition's skew of 0.341 ns. Run J8 bounds each leaf
cluster to a span of 100 um: the partition's core_clk skew fell to 0.136 ns
and its largest register clock slew to 0.100 ns at the slow corner, with
flow setup +0.136 ns on the correlator's accumulators and hold +0.096 ns.

4 The release layout (runs J8 to J10)
-------------------------------------

The top's synthesis takes the partition's model, and with J8's model it came
out 20 cells smaller and its placement's timing repair put a buffer between
the reset synchronizer's two stages, where scan stitching found no second
stage and stopped. Stitching now follows buffers to the second stage. The
top of run J8 then ended its ECO at hold -0.020 ns on scan paths between
regions and on tx_cmd_data, where the repair had read +0.080 ns: the port
budgets still counted from the register of mean arrival that the regions'
move had displaced, and the repair's slow-corner wires read hold 0.1 ns
kinder than the fast corner. Run J9 reads the constraints again before the
ECO's repair and repairs hold to 0.15 ns there.

Two checks then failed on J9. The four-state reset check found scan_out[20]
unknown for all 256 cycles: chain 20 ended on u_inventory.record_q2[15],
which takes a record SRAM's read data on every cycle and so holds the
model's unknown until the SRAM is written. The ECO now lets such a chain
end trade places with the register before it (u_q_scheduler.qfp[3]). After
that ECO's repair, flat timing found the reset's shift path through the
synchronizers' bypass at -0.149 ns against its 7.8 ns bound (core_rst_n
through 50 buffers to u_collision_detect.slot_bits[47]/RESET_B, 7.670 ns),
a path that the functional constraints leave untimed. Run J10 repairs it
once more under the shift constraints (+0.224 ns).

Both levels of run J10 routed with 0 router violations. The ECO took all 7 of the
always-on branch's pads, 1 of combine's and 2 of sched's buffers (always-on
from 3.694 to 2.765 ns against the partitions' 2.827 ns).

====================================  ==============  ==============  ============
Figure                                Release 2.0     Run J10         Target
====================================  ==============  ==============  ============
rx_port setup and hold, flow (ns)     +0.516, +0.016  +0.136, +0.096  -
top setup and hold, flow (ns)         -               +0.164, +0.061  -
flat setup and hold, all scenes (ns)  +0.112, +0.016  +0.136, +0.039  positive
overall core_clk skew (ns)            0.660           0.428           at most 0.55
worst region skew (ns)                0.202           0.237           at most 0.7
core_clk insertion (ns)               3.313           3.106           at most 5.1
regional gates' spread (ns)           0.050           0.153           at most 0.25
SRAM clock means (ns)                 0.228 to 0.298  0.234 to 0.288  0.2 to 0.3
snapshot bank 1 mean (ns)             0.297 to 0.298  0.234           toward 0.25
====================================  ==============  ==============  ============

The clock report is runs/clock_report.txt. The index SRAM's mean (0.288 ns)
lies in the window but 38 ps from its middle, since the ECO trims only
pins outside 0.2 to 0.3 ns. The floorplan and pin order check of both final
layouts passed against release 2.0's committed pin order (pin_order_south,
_north and _west of both levels), and the pin order rewritten from the
final layouts differs from release 2.0's in the x and y columns only (622
rows).


5 Floorplan use after (run A2)
------------------------------

make floorplan-use on run J10 gives the after side of run A1
(runs/floorplan_release20.rst). Density is standard-cell area over the
region's free area; route use is the estimate from the guide file of
section 5 of that record, which runs above the router's own figures and
compares only between the two runs.

============================================  ============================  ============================
Figure                                        Release 2.0                   Release 3.0
============================================  ============================  ============================
top die (um2)                                 6,474,817                     5,735,478
top core (um2)                                6,393,002                     5,658,489
top standard cells (um2)                      537,044                       548,257
strip area (um2) and density                  838,320, 46.1%                699,500, 54.3%
east column area (um2) and density            407,036, 36.1%                343,769, 48.0%
port buffer rows density                      11.3%                         14.1%
top whole-level density                       42.1%                         51.2%
rx_port die (um2)                             1,015,384                     885,253
rx_port core (um2)                            982,006                       853,900
rx_port standard cells (um2)                  487,299                       489,206
rx_port density                               60.0%                         71.5%
rx_port band, west, south, north of the pair  64.1, 63.0, 59.7, 59.1%       74.8, 72.7, 71.4, 71.1%
top route use, Metal2 to TopMetal1            34.7, 43.2, 29.8, 18.9, 4.8%  41.5, 51.8, 35.9, 21.9, 5.3%
rx_port route use, Metal2 to Metal5           61.0, 62.6, 49.6, 22.9%       68.5, 71.7, 57.6, 25.1%
router's usage, top (all layers)              25.42%                        29.88%
router's usage, rx_port (all layers)          31.22%                        32.99%
============================================  ============================  ============================

The region west of the partition's SRAM pair is the tightest by the
estimate (Metal4 use 109.4%), and the router's tightest gcells are 112% at
the band's west end in the partition and 138% in the east column at the top
(2.6% of the top's die above 100%); detailed routing still ended with 0
violations at both levels.

6 Sign-off (runs Q1 to Q5, R10, S1 and S2)
------------------------------------------

Each make signoff ran on a fresh clone into an empty build folder with
LAYOUT_THREADS=8 and the sign-off command's record (-j 12), and each rebuilt
the working build's final databases, netlists and views byte for byte.

==========  ========  =======================  ===================================================
Run         Commit    Level                    Result
==========  ========  =======================  ===================================================
Q1          6eaee49   rx_port (J7)             SIGNOFF FAIL, 29 passed; clocks: one clock pin at
                                               272.62 ps of slew at typical against 150 (section 3)
Q2          004b193   rx_port (J8)             SIGNOFF PASS, 30 passed; the top's run was stopped
                                               when the CI trial of the same commit (run C9) failed
                                               the reset check on J9's top (section 4)
Q3          466c6a3   rx_port (J8)             SIGNOFF PASS, 30 passed, 441 s: 13.77 mW, setup
                                               +0.266 ns, hold +0.096 ns, coverage 99.8% and
                                               98.6%, mutants 93.3% and 95%, IR 0.033%
Q4          466c6a3   top (J10)                SIGNOFF FAIL, 30 passed, 3,935 s; slack: setup
                                               -0.073 ns, hold -0.028 ns (below); every other
                                               check passed: 87.85 mW, die 5,735,478 um2,
                                               coverage 96.9% and 94.5%, mutants 86.7% and 90%,
                                               IR 0.131%, 0 DRC markers, LVS, equivalence
Q5          466c6a3   own checks (J10)         all passed: floorplan and pin order, clock report,
                                               flat timing, scan shift, reset check, model check,
                                               both benches
R10         004b193   rx_port, --release       SIGNOFF PASS, 31 passed, record 18 of 18, 354 s
S1          fb0e4e0   top (J11), slack,        all passed: setup +0.192 ns, hold +0.058 ns
                      electrical and clocks
S2          fb0e4e0   top (J11), power and IR  both passed: 32.89 mW in the top's
                                               own cells (32.78 mW on J10),
                                               about 87.97 mW with the
                                               partitions' 13.77 mW each, which
                                               only a whole run adds; IR 0.132%
==========  ========  =======================  ===================================================

The make signoff of commit 466c6a3 took 5,268 s: layouts and views 717 s,
rx_port's sign-off 441 s, the top's 3,935 s and the own checks 175 s. Its
rx_port equals run R10's byte for byte, since no commit after 004b193
changes the partition. Q4's two misses:

::

  fail setup/func/slow_1p08V_125C: -0.073409 ns (at least 0),
       u_port0/reg_rdata[21] to u_core_bridge.cack_rdata[21]$_DFFE_PP0P_/D;
       5 of 10311 endpoints miss, by 0.2793 ns in all
  fail hold/func/fast_1p32V_m40C: -0.028445 ns (at least 0),
       u_clock_control.u_enable_combine.u_flop/Q to u_mrc_combiner.s1_hyp[3]$_DFF_PP0_/SCD;
       13 of 10280 endpoints miss, by 0.1804 ns in all

The setup path runs from u_port0's reg_rdata pin across the die to
u_core_bridge in the east column through weak buffers (slews of 1.0 to 1.2
ns), and the always-on register that captures it now clocks 0.93 ns earlier
than before the ECO. The ECO's repair had left it at +0.164 ns, without
sign-off's 5% derates, which on this slow-slewed path cost more than its
0.1 ns margin. A set_timing_derate in the ECO session changed nothing in the
repair's own figures, so run J11 raises the ECO repair's margins to 0.4 ns
for setup and 0.25 ns for hold: the top's flow setup and hold became +0.438
and +0.163 ns, sign-off's slack, electrical and clocks checks pass on it (run
S1), and every figure of the clock report holds (overall skew 0.432 ns,
gates within 0.157 ns, SRAM means 0.234 to 0.286 ns). The repair added 4,322
cells, and the top's own cell area rose from 548,257 to 604,427 um2 (56.4%
of its free core). Flat timing on J11: setup +0.136 ns, hold +0.096 ns in
all eight scenes; scan shift, the reset check and the floorplan and pin
order check pass.

Not run: the whole sign-off of J11, a make signoff of its commit on a fresh
clone, and the top's release run. Release 3.0 is therefore not signed off at
the top, and the tag v3.0 is not set.

7 CI trials (runs C9 and C10) and the transmit window (run W4)
--------------------------------------------------------------

.ci/run on a fresh clone of commit 004b193 (run C9) passed its flow, flow
gate, pictures, the early sign-off of both placed layouts, the floorplan
check and the equivalence proof, and failed the top's reset check, whose
layout at the CI's thread count ended a scan chain on an SRAM read register
as J9 did. It was stopped there. Its flow and those checks were run again at
the CI's thread count after each fix of the top's ECO (commits baec289,
466c6a3 and fb0e4e0): the flow, the flow gate, scan shift, the reset check,
the floorplan checks and the equivalence proof passed each time. The top's
function checks (bench, coverage, mutants) ran whole in run Q4 and passed.
A second trial, .ci/run on a fresh clone of commit 63c7c70 (run C10, the
flow of the final commit), passed every step that had ended when the
records were written: both testbenches in the simulator (35 s), rx_port's
function checks (150 s), the flow to final (590 s), the flow gate, the
pictures, the early sign-off of both levels, the floorplan check, scan
shift and the reset check, and the equivalence proofs. The top's function
checks then passed too, and the whole trial passed in 3,194 s (exit 0,
runs/ci_time.rst). CI on the landing of commit c3b50bf passed in 3,105 s.

The top's power with all four ports shut while the reader transmits is
9.94 mW on J10 (make transmit-power, run W4), against 9.56 mW in release 2.0
(W3).
