Arakan-RBB Integration Notes
============================

Arakan-RBB is delivered as one hardened block, arakan_rbb, which holds four
placed copies of the port partition rx_port. It sits beside the analog front
end, with every wide interface on its south edge in the front end's pin order.
These notes give what a chip integrator needs at the block's boundary. Pin
functions and registers are in the Arakan-RBB Interface, and the plan behind
them in the Arakan-RBB Specification.


1 Outline and pin order
-----------------------

The outline is a 2:1 rectangle of 3,598.56 um by 1,799.28 um (6.47 mm2), with
its long edges north and south. It is derived in the Arakan-RBB
Specification, section 9, from the synthesis at HYPOTHESES = 17, and is
frozen with the sign-off limits.

The pins are placed on three edges as listed below. Within each group the
order runs west to east on the south edge and north to south on the west edge,
and bus bits run from bit 0 upwards.

=====  ==============================================================================================================
Edge   Pins in order
=====  ==============================================================================================================
south  port 0 (adc_clk0, adc_valid0, adc_data0, canc_code0), then ports 1, 2 and 3 alike
south  tx_cmd_data, tx_cmd_valid, tx_cmd_ready
south  hclk, hresetn, then hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hwdata, hready, hrdata, hreadyout, hresp
north  core_clk alone, at the centre of the edge
west   core_rst_n, scan_en, test_mode, scan_in, scan_out, north of port 0
=====  ==============================================================================================================

Each port's pins stand directly below that partition's own ADC and canceller
pins. The transmit and AHB-Lite pins stand at the south end of the east column,
east of port 3, so their paths do not cross a channel between partitions. The
south and north pins are on Metal4 and the west-edge pins on Metal3, at a
2.52 um pitch. Exact positions are those of the block's LEF.


2 Clocks at the boundary
------------------------

The block takes three clock groups, all asynchronous to each other. None is
generated or divided inside the block.

==========  ===========  ============  ========================  ====================================================
Clock       Frequency    Source        Insertion at the block    Notes
==========  ===========  ============  ========================  ====================================================
core_clk    128 MHz      chip clock    5.1 ns max, 4.8 planned   north-edge centre, feeds a trunk to six regional gates
adc_clk0-3  32 MHz       each ADC      3.0 ns max, 1.5 planned   forwarded with the data, unknown phase to core_clk
hclk        50 MHz       AHB fabric    4.6 ns max                AHB-Lite slave and report queue read side
==========  ===========  ============  ========================  ====================================================

Skew inside the block is at most 0.7 ns on core_clk and 0.5 ns on adc_clk and
hclk. The measured insertion of each clock is given by the block's Liberty view
and by the clock report of the final run, and is entered below once the block
is routed.

======================================  ================
Figure                                  Value
======================================  ================
core_clk insertion, mean of registers   from final run
core_clk skew, all levels               from final run
adc_clk insertion, each port            from final run
hclk insertion                          from final run
======================================  ================

The chip's clock tree must balance to the core_clk insertion of the block's
view, because every port budget at the boundary other than the ADC inputs
counts from the mean clock arrival at the block's registers. The ADC inputs
count from adc_clk at the pin, because that clock is forwarded with the data.


3 Port timing at the boundary
-----------------------------

The external delays below are those that the block is closed against. All
times are at the slow corner in func mode, and each external delay is counted
from the clock named.

=================================  ==========  ======================  ===================================
Ports                              Clock       Input delay             Output delay
=================================  ==========  ======================  ===================================
adc_dataN, adc_validN              adc_clkN    1.5 ns min, 14 ns max   (at the pin clock)
canc_codeN                         core_clk                            3.5 ns
tx_cmd_data, tx_cmd_valid          core_clk                            3.9 ns
tx_cmd_ready                       core_clk    3.9 ns
AHB-Lite inputs, hresetn included  hclk        9 ns
hrdata, hreadyout, hresp           hclk                                10 ns
scan_in, scan_out                  chain's     40% of the period       40% of the period
=================================  ==========  ======================  ===================================

Every input is timed with an sg13g2_buf_4 driver and every output with a 10 fF
load. hresetn is timed as an hclk input with recovery and removal checks,
because it is released synchronously to hclk and used directly. core_rst_n is
asynchronous, and its path to every synchronizer inside is bounded to 7.8 ns.
scan_en and test_mode are static in each mode. Each scan pin is timed against
the clock of its chain (Arakan-RBB Interface, section 2).
Crossings between the clock groups lie inside the block, each bounded there by
set_max_delay of one core_clk period at most.

Latencies in cycles at the boundary are listed in the Arakan-RBB Interface,
section 6.


4 Hand-off views
----------------

Both levels are handed over as GDS, LEF, Liberty, netlist, SPEF and SDC, all
written by ``make views`` from each level's final database, the partition's
before the top is laid out and the top's after its final stage. The table
below lists the views of one level, LEVEL being rx_port or arakan_rbb.

========================  =======  =====  ==========  ================================================  ==============================================
File                      Level    Mode   Corner      Built                                             Checked against
========================  =======  =====  ==========  ================================================  ==============================================
final/6_final.gds         both     any    any         final stage of the layout flow                    sign-off's DRC and LVS
LEVEL.lef                 both     any    any         abstract of the final database, closed up to      sign-off's check of the partition's abstract
                                                      the top routing layer, supply pins on the straps  against its layout, at the top; committed copy
LEVEL_MODE_CORNER.lib     both     func,  slow, typ,  one session for each mode and corner, from        flat timing of both levels (make model-check);
                                   shift  fast        the extracted layout, without input drivers       committed copy
LEVEL.v                   both     any    any         netlist of the final database                     equal to the final stage's netlist, which the
                                                                                                        equivalence checker proves against the RTL
LEVEL_CORNER.spef         both     any    slow, typ,  one extraction with the kit's via resistances,    every loaded net annotated in the flat timing
                                          fast        capacitance scaled by 1.12, 1 and 0.88            of make model-check
LEVEL_MODE.sdc            both     func,  any         the mode's constraints after the clock tree,      no source command and no path of the build
                                   shift              with input drivers, written out alone             machine (make views)
rx_port_CORNER_clock.tcl  rx_port  func   slow, typ,  delay from core_clk to the clock gate             read by the top's trunk; not checked
                                          fast
========================  =======  =====  ==========  ================================================  ==============================================

Each model is written in a session with one corner alone, because a session
with several corners loaded gives the fast model the slow clock-to-output and
hides hold misses. Each is written from the constraints without the input
driving cell, which a model would otherwise count into every arc. The models
carry the clock insertion of the level on each clock pin, setup and hold on
every input that reaches a register, and a delay on every output. The top's
models are written with the partition's models of the same mode and corner.
core_rst_n at both levels and hresetn at the top end only on asynchronous
reset pins, so their checks are recovery and removal, and core_rst_n has no
removal check because its hold is not timed.

The two modes differ in case analysis and clock periods, as listed below.

=====  ====================================  ==========================================
Mode   Case analysis                         Clocks
=====  ====================================  ==========================================
func   scan_en = 0, test_mode = 0            core_clk 128 MHz, adc_clk 32 MHz, hclk 50 MHz
shift  scan_en = 1, test_mode = 1            every clock at 25 MHz
=====  ====================================  ==========================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for cells, -55 C for SRAMs). Hold is closed at the fast corner
and setup at the slow corner, both with 5% derates on cells and nets. SRAM
figures rest on the kit's Liberty models at the same corners.

The partition's models were compared with flat timing of both levels at every
pin of the four partitions. The table below gives, for each mode and corner,
the largest difference in worst slack through one pin group, the model's less
the flat figure, where a positive figure means the model is optimistic.

=====  ======  =================  ===================  ===================
Mode   Corner  Setup, core_rst_n  Setup, other pins    Hold
=====  ======  =================  ===================  ===================
func   slow    +0.385 ns          -0.181 to +0.033 ns  -0.464 to +0.052 ns
func   typ     +0.244 ns          -0.102 to +0.010 ns  -0.257 to +0.040 ns
func   fast    +0.160 ns          -0.043 to +0.019 ns  -0.134 to +0.031 ns
shift  slow    +1.119 ns          -0.487 to +0.513 ns  -0.465 to +0.052 ns
shift  typ     +0.694 ns          -0.308 to +0.324 ns  -0.295 to +0.040 ns
shift  fast    +0.458 ns          -0.192 to +0.216 ns  -0.197 to +0.031 ns
=====  ======  =================  ===================  ===================

The model is optimistic on core_rst_n. Its recovery arc is timed against the
partition's clock pin, while the top's bound on core_rst_n leaves clock
latency out, so the two views do not time the same check, and the size of the
gap is not yet explained. The flat slack there is at least 2.902 ns. In
shift, the ADC inputs count from the mean clock arrival at the adc_clk
registers, which lie inside the partition. The model hides them, so with the
model these inputs count from the clock at its source. The worst slack over all groups agrees within 0.03 ns (setup
0.206 ns against 0.207 ns on reg_rdata, hold 0.530 ns against 0.559 ns on
scan_in, both at func slow).


5 Power
-------

The block has one supply, VDD and VSS, with no power domain and no power
switch. The grid of each level is listed below.

=========  ==========  ==============================  ==========================================
Level      Layer       Straps                          Use
=========  ==========  ==============================  ==========================================
rx_port    Metal1      rails                           standard cells
rx_port    Metal5      2.0 um every 14 rows            core grid
rx_port    Metal5      2.0 um every 10.08 um           over each SRAM's pin edge
rx_port    TopMetal1   4.0 um every 75.6 um            the partition's supply pins
top        Metal1      rails                           standard cells
top        Metal5      as in the partition             over each SRAM's pin edge
top        TopMetal1   4.0 um every 75.6 um            core grid
top        TopMetal2   5.0 um every 75.6 um            the block's supply pins, over the whole die
top        TopMetal2   one 2.0 um pair                 along the south core edge, for the port buffer rows
=========  ==========  ==============================  ==========================================

The top's TopMetal2 straps cross the partitions and join their TopMetal1
supply pins. Every SRAM's Metal4 supply bars (VDD!, VDDARRAY! and VSS!) are
crossed by the Metal5 straps over its pin edge.

Static IR drop is limited to 3% per rail inside the block, split as 1.5% for
the partition and 1.5% for the top, because the drops of the levels add. The
drop of the chip's own grid up to the TopMetal2 straps comes on top of this
and is the integrator's.


6 Transmit encoder rule
-----------------------

The block does not see the air interface. It learns that a transmission has
ended from tx_cmd_ready alone, so the outside transmit encoder must obey the
following rule.

* It accepts a command (tx_cmd_valid and tx_cmd_ready high on one core_clk
  edge) only while it is idle.
* It drops tx_cmd_ready in the cycle after the transfer.
* It holds tx_cmd_ready low until the command's last bit has left the antenna.

The transmission starts at the transfer. tx_cmd_valid stays high for one cycle
after the transfer, in which the rule keeps tx_cmd_ready low, and that cycle is
never taken as a second transfer. The block starts receiving only after
tx_cmd_ready has been seen high again, at least 2 cycles after the transfer, so
an encoder that raises ready early makes the ports listen to its own
transmission. The block keeps at most one command outstanding.


7 What the integrator must provide
----------------------------------

* core_clk at 128 MHz to the north-edge pin, balanced to the block's view.
* Each ADC's clock forwarded beside its data, with data and valid changing 1.5
  to 14 ns after the clock at the pin.
* hclk at 50 MHz, and hresetn held low for at least one hclk period and
  released synchronously to hclk.
* core_rst_n of any width that meets the reset pulse width of the library's
  flip-flops. Its assertion and release may be asynchronous. The core side
  stays not ready until the hclk side has confirmed its own clear, so a short
  pulse is still seen by both domains.
* scan_en and test_mode held at 0 in functional operation, and both at 1 with
  every clock at 25 MHz in scan shift.
* A transmit encoder that follows section 6.
* A host that reads STATUS[0] before its first core-side access after either
  reset, writes QCFG.M, THR_DETECT and THR_CHAN before it sets CTRL.run, and
  drains RQ_DATA fast enough for its read rate (5 words a tag).
* The RF vector modulator on canc_code, which changes only while the port
  receives.
* Supply at the TopMetal2 straps, with the chip grid's drop budgeted outside
  the block's 3%.
