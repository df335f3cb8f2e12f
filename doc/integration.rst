Arakan-RBB Integration Notes
============================

Arakan-RBB is delivered as one hardened block, arakan_rbb, which holds four
placed copies of the port partition rx_port. It sits beside the analog front
end, with every wide interface on its south edge in the front end's pin order.
These notes give what a chip integrator needs at the block's boundary. Pin
functions and registers are in the Arakan-RBB Interface and the plan behind
them in the Arakan-RBB Specification. The views handed over, and their
rebuild by ``make views``, are listed in section 4.


1 Placement, outline and pin order
----------------------------------

The block is placed in orientation R0, with its south edge facing the analog
front end, so that the pins of ports 0 to 3 meet the front end in port order
from west to east. The abstract declares no symmetry. A mirrored or rotated
block would reverse the port order or turn the wide interfaces away from the
front end.

The outline is a 2:1 rectangle of 3,386.88 um by 1,693.44 um (5.74 mm2), with
its long edges north and south. Release 3.0 took it 11.4% below release
2.0's 3,598.56 um by 1,799.28 um (6.47 mm2), with the same function, pins,
pin order, clocks and power structure. It is derived in the Arakan-RBB
Specification, section 9, from the SRAM sizes and the planned densities, and
its area is bounded by the sign-off limits. The core spans x = 7.68 to
3,379.20 um and y = 7.56 to 1,685.88 um.

The four partitions stand in a row along the south edge, above three rows of
port buffers and separated by channels of 39.84 um. They are listed below in
the block's own coordinates.

========  ======  ===============  ===================
Instance  Orient  Origin (um)      Size (um)
========  ======  ===============  ===================
u_port0   R0      7.68, 18.90      606.72 x 1,459.08
u_port1   R0      654.24, 18.90    606.72 x 1,459.08
u_port2   R0      1,300.80, 18.90  606.72 x 1,459.08
u_port3   R0      1,947.36, 18.90  606.72 x 1,459.08
========  ======  ===============  ===================

A strip north of the partitions holds the clock trunk and the combining
logic, and the east column beside port 3 holds the top's six SRAMs
(Arakan-RBB Specification, section 9.3). The abstract obstructs Metal1 to
TopMetal1 over the whole outline, and TopMetal2 carries the block's supply
straps (section 5). The chip therefore routes no signal across the block.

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
2.52 um pitch. Exact positions are those of the block's LEF, and the
Arakan-RBB Interface, section 8, lists them. Every pin of release 3.0 stands
in release 2.0's order, on the same edge and layer, and every position moved
with the outline: the port pins with their partitions, the host pins with the
east column, core_clk to the new centre of the north edge and the west-edge
pins with the new height.


2 Clocks at the boundary
------------------------

The block takes three clock groups, all asynchronous to each other. None is
generated or divided inside the block. Each clock enters at a pin of its own,
as listed below with its frequency in each mode.

==========  =====  ===================  ========  ========  =============================================
Clock       Edge   Pin x (um)           func      shift     Source and use
==========  =====  ===================  ========  ========  =============================================
core_clk    north  1,693.44             128 MHz   25 MHz    chip clock, feeds a trunk to six regional gates
adc_clk0-3  south  203.04, 849.60,      32 MHz    25 MHz    each ADC, forwarded beside its data, unknown
                   1,496.16, 2,142.72                       phase to core_clk
hclk        south  2,753.76             50 MHz    25 MHz    AHB fabric, AHB-Lite slave and report queue
                                                            read side
==========  =====  ===================  ========  ========  =============================================

The insertion of each clock from its pin to the block's registers is given
below, as read by the clock report of run J7 on release 3.0's layout (slow
corner, func mode, latest rising arrival with derates) against the limits of
the Arakan-RBB Specification, section 7.2. The insertion runs from the earliest to the
latest register.

==========  =========  ===============  =================  =========  ==========
Clock       Registers  Insertion (ns)   Limit (ns)         Skew (ns)  Limit (ns)
==========  =========  ===============  =================  =========  ==========
core_clk    18,769     2.831 to 3.323   5.1, 4.8 planned   0.492      0.7
adc_clk0-3  301 each   0.752 to 0.779   3.0, 1.5 planned   0.026      0.5
hclk        229        0.474 to 0.493   4.6                0.019      0.5
==========  =========  ===============  =================  =========  ==========

The trunk brings core_clk to the six regional gates' clock pins within
0.087 ns of each other (J7, limit 0.25 ns), and 98.8% of the core_clk
registers sit behind a gate.

The constraints set no source latency. Every port budget other than the ADC
inputs counts from the edge at the block's register of mean arrival. The
chip's clock tree must therefore treat the core_clk pin as a sink with the
block's own insertion behind it, and balance the chip registers that talk to
the block against that insertion. The same holds for hclk and the AHB fabric's
registers. Each Liberty view carries the insertion on its clock pins
(section 4), and the chip balances to the view that it integrates rather
than to the figures above. The budgets of section 3 hold no allowance for
skew or jitter between the chip's registers and that mean edge, so both come
out of the chip's share.

The ADC clocks need no balance, because the ADC inputs count from adc_clkN at
the pin. The chip routes each ADC clock beside its data so that the window of
section 3 holds at the block's pins.


3 Port timing at the boundary
-----------------------------

The external delays below are those that the block is closed against. All
times are at the slow corner in func mode. Each delay counts from the edge of
the clock named at the block's register of mean arrival, except the ADC
inputs, which count from adc_clkN at the pin.

=================================  ==========  ====================  ===================
Ports                              Clock       Input delay (ns)      Output delay (ns)
=================================  ==========  ====================  ===================
adc_dataN, adc_validN              adc_clkN    1.5 to 14.0, at pin
canc_codeN                         core_clk                          0.0 to 3.5
tx_cmd_data, tx_cmd_valid          core_clk                          0.0 to 3.9
tx_cmd_ready                       core_clk    0.0 to 3.9
AHB-Lite inputs, hresetn included  hclk        0.0 to 9.0
hrdata, hreadyout, hresp           hclk                              0.0 to 10.0
scan bits 5p to 5p+3, 20 to 23     core_clk    0.0 to 3.125          0.0 to 3.125
scan bits 5p+4                     adc_clkp    0.0 to 3.125          0.0 to 3.125
scan bit 24                        hclk        0.0 to 3.125          0.0 to 3.125
core_rst_n                         none        asynchronous
scan_en, test_mode                 none        static in each mode
=================================  ==========  ====================  ===================

An input delay gives the earliest and the latest change of the signal at the
pin after the edge. An output delay is the time that the chip needs from the
pin to its capturing register, setup included, and its minimum of 0 ns means
that the chip's own path must cover that register's hold time. In shift every
clock runs at 25 MHz and the same budgets hold, except that each scan pin has
16 ns (40% of the 40 ns period) and the ADC inputs count from the mean arrival
at the adc_clk registers, because no sample is captured.

Every input is timed with an sg13g2_buf_4 driver and every output with a 10 fF
load. The chip's own timing with the block's models (section 4) puts its real
drivers and loads in their place.

hresetn is timed as an hclk input with recovery and removal checks, because it
is released synchronously to hclk and used directly, so the chip launches its
release from a register on hclk within the window above. core_rst_n is
asynchronous in both directions. Its path inside the block to every
synchronizer is bounded to 7.8 ns and its hold is not timed, so the chip owes
it no timing. Crossings between the clock groups lie inside the block, each
bounded there by set_max_delay of one core_clk period at most.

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

Release 2.0 hands over both levels from their own layouts, built from rtl/
by the flow; the views of release 1.3's top, which came from its functional
ECO, stand at the commit tagged v1.3.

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
pin of the four partitions (make model-check, run Z3 on commit 592a1b9, and
run U3 on the top after its ECO, which gave the same largest differences).
The table below gives, for each mode and corner,
the largest difference in worst slack through one pin group, the model's less
the flat figure, where a positive figure means the model is optimistic.

=====  ======  =================  ===================  ===================
Mode   Corner  Setup, core_rst_n  Setup, other pins    Hold
=====  ======  =================  ===================  ===================
func   slow    +0.465 ns          -0.156 to +0.042 ns  -0.523 to +0.085 ns
func   typ     +0.297 ns          -0.140 to +0.038 ns  -0.312 to +0.081 ns
func   fast    +0.200 ns          -0.123 to +0.032 ns  -0.171 to +0.061 ns
shift  slow    +1.133 ns          -0.539 to +0.578 ns  -0.524 to +0.085 ns
shift  typ     +0.739 ns          -0.343 to +0.369 ns  -0.335 to +0.081 ns
shift  fast    +0.518 ns          -0.206 to +0.250 ns  -0.227 to +0.061 ns
=====  ======  =================  ===================  ===================

The model is optimistic on core_rst_n, and the gap is the partition's own
clock latency (run M1, the worst paths of both views read whole). The
model's recovery arc is the reset's delay inside the partition plus the
registers' recovery time less the clock's delay from the partition's clock
pin to those registers, since a timing model has no other place to keep
that latency. The top bounds core_rst_n with set_max_delay
-ignore_clock_latency, which in flat timing counts no clock latency at the
registers, but cannot take back the latency already inside the arc. At func
slow that latency is about 0.5 ns of adc_clk (u_port0's reset synchronizer
and the other adc_clk registers of the reset); at shift slow, where the
reset reaches every register through the test bypass, it is up to about
1.3 ns of core_clk behind the trunk's tap and the regional gate (u_port1:
flat slack 3.206 ns, model 4.339 ns). A chip that times
core_rst_n as a clocked recovery check with propagated clocks gets the same
figure from the model as from flat timing; a chip that keeps a bound without
latency must time the partition flat, or add the partition's insertion delay
to the model's figure. The flat slack there is at least 2.806 ns. In
shift, the ADC inputs count from the mean clock arrival at the adc_clk
registers, which lie inside the partition. The model hides them, so with the
model these inputs count from the clock at its source. The worst setup slack
over all other groups agrees within 0.002 ns (0.199 ns with the model against
0.201 ns flat, both on u_port0/reg_rdata at func slow). The worst hold slack
is 0.103 ns with the model against 0.190 ns flat, on u_port0/scan_in at func
fast, so there the model is the more pessimistic.

The top's sign-off reads one Liberty model of rx_port for each corner, the
functional one, because it takes one model of a block a corner. Its shift
mode therefore times the partitions' pins by their functional arcs, and the
partition's own shift arcs (its scan and ADC paths at 40 ns) are judged at
the top by flat timing alone, which reads the partitions' netlists and
parasitics in each mode (make flat-timing). For the top after its ECO, flat
timing gave the following worst slacks in shift (run U3).

======  ===========  ==========
Corner  Setup (ns)   Hold (ns)
======  ===========  ==========
slow    +0.672       +0.183
fast    +4.757       +0.063
======  ===========  ==========

A chip that times the block in shift with the functional models gets the
same verdict at the partitions' pins only where the two modes' arcs agree;
timing the partitions flat, or with the shift models of views/rx_port/, is
the check.


5 Power
-------

The block has one supply, VDD and VSS, with no power domain and no power
switch. Its supply pins are the top's TopMetal2 straps, as the abstract and
the top's grid give them. They run east to west over the whole core width,
from x = 7.68 to 3,379.20 um, and are listed below by the lower edge of each
strap.

===  =========  ==========  ==================================  =================================
Net  Layer      Width (um)  y of the straps (um)                Use
===  =========  ==========  ==================================  =================================
VSS  TopMetal2  5.0         35.06, then every 75.6 to 1,622.66  core grid, over the whole die
VDD  TopMetal2  5.0         72.86, then every 75.6 to 1,660.46  core grid, over the whole die
VSS  TopMetal2  2.0         6.86                                port buffer rows, south core edge
VDD  TopMetal2  2.0         10.86                               port buffer rows, south core edge
===  =========  ==========  ==================================  =================================

TopMetal2 is the kit's top metal, and nothing of the chip's can cross the
straps above them. The chip grid must join every strap, the narrow south pair
included, at the block's west and east edges on TopMetal2, and must place no
other shape on TopMetal2 over the block. The straps stop at the core edges,
7.68 um inside the outline, and each joint reaches across that margin.

The grid of each level below the supply pins is listed below.

=========  ==========  ==============================  ==========================================
Level      Layer       Straps                          Use
=========  ==========  ==============================  ==========================================
rx_port    Metal1      rails                           standard cells
rx_port    Metal5      1.2 um every 75.6 um            core grid, midway between rails
rx_port    Metal5      2.0 um every 10.08 um           over each SRAM's pin edge
rx_port    TopMetal1   4.0 um every 75.6 um            the partition's supply pins
top        Metal1      rails                           standard cells
top        Metal5      as in the partition             over each SRAM's pin edge
top        TopMetal1   4.0 um every 75.6 um            core grid
top        TopMetal2   5.0 um every 75.6 um            the block's supply pins, over the whole die
top        TopMetal2   one 2.0 um pair                 along the south core edge, for the port buffer rows
=========  ==========  ==============================  ==========================================

The top's TopMetal2 straps cross the partitions and join their TopMetal1
supply pins. The partition's core Metal5 straps join TopMetal1 only. Every
SRAM's Metal4 supply bars (VDD!, VDDARRAY! and VSS!) are crossed by the Metal5
straps over its pin edge.

Static IR drop is limited to 3% per rail inside the block. Because the drops
of the levels add, the limit is shared between them, and each level's sign-off
limits hold its own share. The shares and the measured drops are given below.

==========  =======  ===========  ==========================================
Level       Share    Static drop  Run
==========  =======  ===========  ==========================================
rx_port     1.5%     0.037%       Q12, sign-off's IR check on commit a55a8af
arakan_rbb  1.5%     0.103%       Q13, sign-off's IR check on commit a55a8af
==========  =======  ===========  ==========================================

Release 2.0 draws less power, because the partitions' registers of low
load duty sit behind local clock gates (Arakan-RBB Specification, section
15), and release 3.0 keeps that on the smaller outline. For the chip's
power budget the figures below hold, on the sign-off
workload at the typical corner (1.2 V, 25 C), with each partition counted at
the figure of its own run, whose workload is the partition's own testbench.

============================================  ===========  ===========  ===========  ===========  ================
Figure                                        Release 1.3  Release 2.0  Release 3.0  Main         Run
============================================  ===========  ===========  ===========  ===========  ================
rx_port, each                                 26.86 mW     13.95 mW     13.55 mW     13.55 mW     Y4, Q9, Q12
Top with its four partitions                  139.9 mW     88.0 mW      86.43 mW     86.68 mW     Y5, Q10, Q13
Top, ports shut, reader transmitting          10.58 mW     9.56 mW      9.30 mW      9.46 mW      W1, W3, W5, W6
============================================  ===========  ===========  ===========  ===========  ================

In release 2.0 the pins, the pin order, the outline and the supply pins of
both levels were those of release 1.3. In run Z2 the top drew 140.3 mW on the sign-off
workload, each partition counted with the 26.9 mW of its own run (Z1).
The drop of the chip's own grid up to the TopMetal2 straps comes on top of the block's 3% and is the
integrator's.


6 Reset
-------

Both resets are active low and asserted asynchronously, and every register of
the block has an asynchronous reset. The two resets are independent, and
either may be asserted alone at any time, in mid-traffic included (Arakan-RBB
Specification, section 11). What each one resets and how it is released are
given below.

==========  ====================================  ====================================  ====================================
Reset       Resets                                Release inside the block              Required of the chip
==========  ====================================  ====================================  ====================================
core_rst_n  every core_clk register of both       two-flop synchronizers into           any width that meets the flip-flops'
            levels and every adc_clk register     core_clk in clock_control and in      reset pulse width, asserted and
                                                  each partition, and into each         released asynchronously
                                                  adc_clk in its partition
hresetn     every hclk register, SCRATCH and the  used directly                         low for at least one hclk period,
            report queue's read pointer                                                 released synchronously to hclk
                                                                                        (section 3)
==========  ====================================  ====================================  ====================================

Each reset reaches the other domain only through a two-flop synchronizer, as a
synchronous clear (core_clear_h in hclk, host_clear in core_clk), and never as
an asynchronous reset there. Every gate enable is 1 during and after reset, so
the synchronizers behind the regional gates see their clock. A synchronizer
releases only on edges of its own clock, and the logic of a clock that is
stopped at release stays in reset until the clock runs.

At power-up both resets are held low with every clock running, and they may
be released in either order. The steps after each release are listed below
(Arakan-RBB Interface, section 6).

==================================================  ==========================================
Event                                               Latency
==================================================  ==========================================
core_rst_n released to STATUS[0] = 1                7 core_clk edges, then 6 hclk edges
hresetn released to STATUS[0] = 1                   8 hclk edges, 9 if a synchronizer resolves late
first AHB transfer after hresetn rises              accepted in the first hclk cycle
inventory clear walk after core_rst_n is released   512 core_clk cycles, rounds start after it
==================================================  ==========================================

No port accepts a transfer while the logic behind it is in reset, and the
domain that is not in reset recovers without outside help. The behaviour at
the boundary is given below.

==========================  ========================================  ========================================
Boundary                    core_rst_n low alone                      hresetn low alone
==========================  ========================================  ========================================
canc_codeN                  0                                         unaffected, captures go on
tx_cmd_*                    tx_cmd_valid low, a command on offer      commands go on
                            is lost and the encoder sees no transfer
adc_dataN, adc_validN       samples discarded                         samples taken while the port runs
AHB hclk-side registers     OKAY, with STATUS[0] = 0 and              slave in reset, hreadyout high and
                            RQ_LEVEL = 0, SCRATCH kept                hresp OKAY
AHB core-side addresses     two-cycle ERROR, also for an access       a request in flight is withdrawn, and a
                            already waiting whose answer has not      write may or may not take effect
                            reached the hclk side
after release               core side ready at STATUS[0] = 1, old     core-side addresses answer ERROR until
                            records cleared by the clear walk         STATUS[0] = 1
report queue                emptied                                   emptied, new reports dropped and counted
                                                                      in RQ_DROPS until the core side is ready
==========================  ========================================  ========================================

The project's reset check (make reset-check) holds and releases both resets
with every clock running, on the RTL and on the netlists of the layout, and
fails if any control output is then unknown.


7 Transmit encoder rule
-----------------------

The block does not see the air interface. It learns that a transmission has
ended from tx_cmd_ready alone, so the outside transmit encoder must obey the
following rule.

* It accepts a command (tx_cmd_valid and tx_cmd_ready high on one core_clk
  edge) only while it is idle.
* It drops tx_cmd_ready in the cycle after the transfer.
* It holds tx_cmd_ready low until the command's last bit has left the antenna.
* It sends the command's first bit no earlier than the Gen2 T2 minimum after
  the end of a tag reply. The block can offer an ACK before the tag's dummy 1
  has ended (Arakan-RBB Specification, section 14).

The transmission starts at the transfer. tx_cmd_valid stays high for one cycle
after the transfer, in which the rule keeps tx_cmd_ready low, and that cycle is
never taken as a second transfer. The block starts receiving only after
tx_cmd_ready has been seen high again, at least 2 cycles after the transfer, so
an encoder that raises ready early makes the ports listen to its own
transmission. The block keeps at most one command outstanding.


8 Scan test
-----------

Every register of the block is a scan flop on one of 25 chains. A chain stays
within one clock domain and never ends on a synchronizer's first stage. The
chains are listed below with their lengths from the floorplan check of run
Z3 on commit 592a1b9, where p is the port number (0 to 3).

=========================  ==========  ========  ==========================
scan_in and scan_out bits  Level       Clock     Flops per chain (Z3)
=========================  ==========  ========  ==========================
5p to 5p+3                 u_portp     core_clk  887, 888, 888, 888
5p+4                       u_portp     adc_clkp  301
20 to 23                   arakan_rbb  core_clk  1,130, 1,131, 1,131, 1,131
24                         arakan_rbb  hclk      229
=========================  ==========  ========  ==========================

In shift, scan_en and test_mode are both 1 and every clock runs at 25 MHz.
scan_en opens every clock gate through its SCE pin and selects the scan path.
test_mode bypasses every reset synchronizer and lets core_rst_n reach the
registers directly, and both resets must be held high while the chains shift.
Each scan pin is timed against the clock of its chain, with 16 ns at each end
(section 3). The longest chain takes 1,131 shift edges to load or unload.

The project's scan shift check (make scan-shift) reads each chain's length
from the final netlists and drives every clock from one 25 MHz source, with
scan_en and test_mode at 1 and both resets released. It shifts a known pattern
through all 25 chains. A chain passes only when scan_out shows each bit after
exactly its length in shift edges, which flushes every chain from end to end.
Of the test modes only shift is constrained and signed off. No capture mode is
timed, and the hand-off holds no test patterns.


9 What the integrator must provide
----------------------------------

* Placement in R0 with the south edge facing the analog front end, and no
  signal routed across the block (section 1).
* core_clk at 128 MHz to the north-edge pin, with the chip's registers that
  talk to the block balanced to the insertion of the block's view, and hclk
  likewise at 50 MHz (section 2).
* Each ADC's clock forwarded beside its data, with data and valid changing 1.5
  to 14 ns after the clock at the pin.
* hresetn held low for at least one hclk period and released synchronously to
  hclk.
* core_rst_n of any width that meets the reset pulse width of the library's
  flip-flops. Its assertion and release may be asynchronous. The core side
  stays not ready until the hclk side has confirmed its own clear, so a short
  pulse is still seen by both domains.
* scan_en and test_mode held at 0 in functional operation, and both at 1 with
  every clock at 25 MHz and both resets high in scan shift (section 8).
* A transmit encoder that follows section 7.
* A host that reads STATUS[0] before its first core-side access after either
  reset, writes THR_DETECT, THR_CHAN and each port's FREQ_STEP (for example
  0x0148 at 160 kHz) before it sets CTRL.run (and QCFG.M, CAPCFG and
  FREQ_BASE for a BLF other than 160 kHz), and drains RQ_DATA fast enough for
  its read rate (5 words a tag).
* The RF vector modulator on canc_code. The code changes only while the port
  receives and for up to 6 core cycles after, except by a CANC_FORCE load,
  which takes effect whether or not the port receives.
* Supply joined to every TopMetal2 strap at the west and east edges, with the
  chip grid's drop budgeted outside the block's 3% (section 5).


10 Moving from release 2.0 to release 3.0
-----------------------------------------

Release 3.0 changes the outline, the pin positions, the supply straps' extent and the
views, and keeps the function, the pins and their order, the clocks,
the modes, the port budgets, the reset behaviour and the register map of
release 2.0. A chip team that integrated release 2.0 must redo the following.

* Placement of the block: the outline is 3,386.88 um by 1,693.44 um in place
  of 3,598.56 um by 1,799.28 um (section 1), still placed in R0.
* The routes to the pins: every pin keeps its edge, layer and order and moves
  with the outline (core_clk from x = 1,799.52 to 1,693.44 um, the port pins
  with their partitions and the host pins with the east column). The new
  positions are those of the release 3.0 LEF and the Arakan-RBB Interface,
  section 8.
* The power straps: the TopMetal2 supply straps now run from x = 7.68 to
  3,379.20 um, and their y positions are those of section 5. The chip grid
  must join them again at the new west and east edges.
* Timing and clock balance: the chip's timing must be run again with the
  release 3.0 models, and the chip's clock tree balanced to the insertion that
  they carry (section 2).


11 Moving from release 3.0 to main
----------------------------------

Main keeps release 3.0's outline, pins and their positions, pin order,
supply straps, clocks, modes, port budgets and register map, and rx_port's
layout and views. It changes one behaviour of the scheduler: an EPC
capture that does not end SINGLE raises Qfp by C before its NAK, as a
collided slot does (Arakan-RBB Specification, section 5.4). The top is
laid out again with it, so its timing models and the antenna figures of its
LEF are new. A chip team that integrated release 3.0 must run the chip's
timing again with main's models; placement, pin routes and the power grid
stand.
