Arakan-RBB Interface
====================

Arakan-RBB is seen from outside through its ADC and canceller ports, the
transmit command port, an AHB-Lite slave and the scan pins. Inside, each of the
four rx_port partitions is seen by the top through its register slave, its
capture control, its result stream and its status. This document gives every
pin of both levels, every register, and the protocols on them. The algorithms
behind them are in the Arakan-RBB Specification.


1 Top-level pins (arakan_rbb)
-----------------------------

The pins are listed by edge, in placement order. All wide interfaces are on
the south edge, west to east. In the Clock column, async marks a reset or
static input with no clock.

==================  ===  =====  ==========  =====================================================================
Pin                 Dir  Width  Clock       Description
==================  ===  =====  ==========  =====================================================================
adc_clk0            in   1                  ADC clock of port 0, forwarded with its data, 32 MHz
adc_valid0          in   1      adc_clk0    sample valid
adc_data0           in   24     adc_clk0    I in [23:12], Q in [11:0], two's complement
canc_code0          out  20     core_clk    {code_i[9:0], code_q[9:0]}, two's complement, to the vector modulator
adc_clk1 .. 3       in   1                  ports 1 to 3, same as port 0, in port order west to east
adc_valid1 .. 3     in   1      adc_clkN
adc_data1 .. 3      in   24     adc_clkN
canc_code1 .. 3     out  20     core_clk
tx_cmd_data         out  32     core_clk    transmit command word (section 5.5)
tx_cmd_valid        out  1      core_clk    command valid
tx_cmd_ready        in   1      core_clk    encoder ready
hclk                in   1                  AHB clock, 50 MHz
hresetn             in   1      hclk        AHB reset, active low, released synchronously to hclk
hsel                in   1      hclk        AHB-Lite slave select
haddr               in   32     hclk        byte address, bits [11:0] decoded
htrans              in   2      hclk        transfer type
hwrite              in   1      hclk        write
hsize               in   3      hclk        transfer size, only 3'b010 (word) is legal
hburst              in   3      hclk        ignored
hprot               in   4      hclk        ignored
hwdata              in   32     hclk        write data
hready              in   1      hclk        previous transfer complete on the bus
hrdata              out  32     hclk        read data, registered
hreadyout           out  1      hclk        transfer done, registered
hresp               out  1      hclk        0 OKAY, 1 ERROR, registered
core_clk            in   1                  core clock, 128 MHz, the only pin on the north edge
core_rst_n          in   1      async       core reset, active low (west edge)
scan_en             in   1      async       scan shift enable, 0 in func (west edge)
test_mode           in   1      async       reset synchronizer bypass, 0 in func (west edge)
scan_in             in   25     shift       scan chain inputs (west edge)
scan_out            out  25     shift       scan chain outputs (west edge)
==================  ===  =====  ==========  =====================================================================

The south edge therefore carries 184 port pins, 34 transmit pins and 115
AHB-Lite pins, the west edge 53 pins and the north edge one.


2 Partition pins (rx_port)
--------------------------

The partition has one parameter, HYPOTHESES (default 17), which the top does
not override. Its pins are listed below. Outputs are registered at the
source, and core_clk signals are on the port's gated clock inside.

==============  ===  =====  ==========  =======================================================================
Pin             Dir  Width  Clock       Description
==============  ===  =====  ==========  =======================================================================
core_clk        in   1                  core clock, gated inside by u_gate
core_rst_n      in   1      async       core reset, active low, synchronized inside
core_clk_en     in   1      core_clk    gate enable from clock_control, straight to the gate's enable pin
adc_clk         in   1                  ADC clock
adc_valid       in   1      adc_clk     sample valid
adc_data        in   24     adc_clk     I in [23:12], Q in [11:0]
canc_code       out  20     core_clk    {code_i, code_q}
reg_req         in   1      core_clk    register request, level
reg_write       in   1      core_clk    1 write, 0 read
reg_addr        in   4      core_clk    word index of the 16 port registers
reg_wdata       in   32     core_clk    write data
reg_ack         out  1      core_clk    one-cycle acknowledge
reg_rdata       out  32     core_clk    read data, valid with reg_ack
cap_run         in   1      core_clk    level, the DSP advances only while high
cap_start       in   1      core_clk    one-cycle pulse, new capture at sample 0
cap_stop        in   1      core_clk    one-cycle pulse, load cap_windows as the new lower window count
cap_windows     in   10     core_clk    capture length in windows, sampled with cap_start and with cap_stop
cap_slen_log2   in   4      core_clk    snapshot length S = 2^cap_slen_log2, 5 to 9
cap_wlen        in   7      core_clk    window length W in decimated samples, 4 to 127
corr_valid      out  1      core_clk    result valid
corr_data       out  48     core_clk    {sat_24(acc_i), sat_24(acc_q)}
corr_hyp        out  6      core_clk    hypothesis h
corr_win        out  10     core_clk    window index since cap_start
corr_last       out  1      core_clk    last result of the capture
corr_ready      in   1      core_clk    result taken, registered at the top
stat_busy       out  1      core_clk    region busy term
stat_adc_stall  out  1      core_clk    no FIFO sample for 64 core cycles while cap_run is high
stat_windows    out  10     core_clk    complete windows filled since cap_start
scan_en         in   1      async       scan shift enable, also the gate's SCE
test_mode       in   1      async       reset synchronizer bypass
scan_in         in   5      shift       chains 0 to 3 on core_clk, chain 4 on adc_clk
scan_out        out  5      shift       tied 0 in RTL, stitched in layout
==============  ===  =====  ==========  =======================================================================

In the top, port p connects to scan_in and scan_out bits 5p to 5p+4, so bits
5p to 5p+3 are its core_clk chains and bit 5p+4 its adc_clk chain. Bits 20 to
23 are the top's own core_clk chains and bit 24 its hclk chain, and
scan_out[24:20] is tied 0 in the RTL.


3 AHB-Lite slave
----------------

The slave is a 32-bit AHB-Lite slave on hclk that decodes haddr[11:0].

* Only aligned word transfers (hsize = 3'b010, haddr[1:0] = 0) are legal.
  Any other size or alignment ends in the two-cycle ERROR response.
* A transfer is taken in an address phase where hsel, hready and htrans[1] are
  high. IDLE and BUSY transfers get a zero-wait OKAY.
* Every NONSEQ or SEQ transfer has at least one wait state, because hreadyout,
  hresp and hrdata are registered. hburst and hprot are ignored, and a burst is
  served as single transfers.
* An hclk-side register answers after one wait state.
* A core-side address waits, with hreadyout low, for the handshake to
  core_clk and back (section 6).
* The ERROR response takes two cycles, the first with hreadyout low and hresp
  high, the second with both high.
* A transfer in the first hclk cycle after hresetn rises is accepted.

A core-side access ends in ERROR while STATUS[0] is 0, that is, while the
hclk side has not seen core_rst_n released or the core side has not seen
hresetn released. An unmapped address ends in ERROR. A write to a read-only
register is ignored and answers OKAY.


4 Registers
-----------

4.1 Address map
~~~~~~~~~~~~~~~

The registers below sit at word-aligned byte addresses of haddr[11:0]. Side
tells which clock domain answers. Fields and the remaining reset values are
given in the sections named.

====================  ============  =====  ======  =====================================================
Address               Name          Side   Access  Reset
====================  ============  =====  ======  =====================================================
0x000                 ID            hclk   RO      0x4152_4B42
0x004                 STATUS        hclk   RO      see 4.2
0x008                 RQ_DATA       hclk   RO      0 (pops the report queue)
0x00C                 RQ_LEVEL      hclk   RO      0
0x010                 SCRATCH       hclk   RW      0x0000_0000
0x014 .. 0x0FC        unmapped      hclk   none    ERROR response
0x100                 CTRL          core   RW      see 4.3
0x104                 CAPCFG        core   RW      see 4.3
0x108                 CAPCFG2       core   RW      see 4.3
0x10C                 QCFG          core   RW      see 4.3
0x110                 THR_DETECT    core   RW      see 4.3
0x114                 THR_CHAN      core   RW      see 4.3
0x118                 COLL_LIMIT    core   RW      0x0000_0004
0x11C                 INV_COUNT     core   RO      0
0x120                 SLOT_STATS    core   RO      0 (clears when written)
0x124                 ROUNDS        core   RO      0
0x128                 CYCLES        core   RO      0 (answered by core_bridge)
0x12C                 RQ_DROPS      core   RO      0
0x130 .. 0x1FC        unmapped      core   none    ERROR response
0x200 + 0x40p + 4i    PORTp reg i   core   4.4     per port register table
0x300 .. 0x3FC        unmapped      core   none    ERROR response
0x400 .. 0xFFC        unmapped      hclk   none    ERROR response
====================  ============  =====  ======  =====================================================

4.2 hclk-side registers
~~~~~~~~~~~~~~~~~~~~~~~

The fields of the hclk-side registers are given below.

==========  ========  =========================================================================================
Register    Bits      Meaning
==========  ========  =========================================================================================
ID          [31:0]    0x4152_4B42
STATUS      [0]       core side ready, set once the hclk side has seen core_rst_n released and the core side hresetn
STATUS      [1]       report queue not empty
STATUS      [2]       queue overflow, sticky, set when a report is dropped for lack of room
RQ_DATA     [31:0]    a read pops one word, oldest first. An empty queue reads 0 and pops nothing
RQ_LEVEL    [9:0]     words in the queue as seen from hclk. A write with bit 2 set clears STATUS[2]
SCRATCH     [31:0]    free for software
==========  ========  =========================================================================================

STATUS[2] is cleared only by a write to 0x00C with bit 2 set and by hresetn.
Other bits of all hclk-side registers read 0.

4.3 Scheduler registers
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler registers live in q_scheduler on sched_clk and are reset by
core_rst_n. Their fields are listed below, and bits not listed read 0.

==========  ========  ==============  ======================================================================
Register    Bits      Reset           Meaning
==========  ========  ==============  ======================================================================
CTRL        [0]       0               run, inventory rounds while 1
CTRL        [7:4]     0xF             read-zone port mask, bit p for port p
CTRL        [8]       0               write 1 to clear the inventory, reads 0
CAPCFG      [3:0]     6               snapshot length S = 2^slen_log2, written values clamped to 5 to 9
CAPCFG      [14:8]    8               window length W, at least H/8, written values below 4 read 4
CAPCFG      [25:16]   40              RN16 capture length in windows
CAPCFG2     [9:0]     264             EPC capture length in windows
CAPCFG2     [25:16]   0               reply timeout in windows after cap_start, 0 turns it off
QCFG        [3:0]     2               Q loaded when the rounds start
QCFG        [11:8]    5               C in sixteenths
QCFG        [17:16]   0               session
QCFG        [18]      0               target
QCFG        [19]      0               dr of QUERY
QCFG        [21:20]   0               M of QUERY, only 1 (M = 2), 2 (M = 4) and 3 (M = 8) are received
THR_DETECT  [31:0]    0x0010_0000     detection threshold on e, unsigned
THR_CHAN    [31:0]    0x0000_4000     channel estimate threshold on ``|r_i| + |r_q|``, unsigned
COLL_LIMIT  [5:0]     4               collided if more reply windows than this change best hypothesis
INV_COUNT   [10:0]    0               records held, 0 to 1024
SLOT_STATS  [7:0]     0               empty slots, wraps
SLOT_STATS  [15:8]    0               single slots, wraps
SLOT_STATS  [23:16]   0               collided slots, wraps
ROUNDS      [31:0]    0               rounds started, wraps
CYCLES      [31:0]    0               free-running core_clk count on the always-on branch, wraps
RQ_DROPS    [31:0]    0               reports dropped for a full queue, wraps
==========  ========  ==============  ======================================================================

The reset value of QCFG.M selects FM0, which the ports do not receive, so M
must be written before CTRL.run is set. SLOT_STATS counts the slot results of
RN16 captures, and a write of any data clears all three counts. INV_COUNT,
ROUNDS, CYCLES and RQ_DROPS ignore writes.

4.4 Port registers
~~~~~~~~~~~~~~~~~~

Each port holds 16 registers at word index i of its reg_addr, which the AHB
sees at 0x200 + 0x40p + 4i. A write to a read-only or reserved register is
ignored and acknowledged. Counters 8, 9, 10 and 13 clear when written, with any
data.

===  ===========  ======  ===============  =======================================================================
Idx  Name         Access  Reset            Fields
===  ===========  ======  ===============  =======================================================================
0    PORT_ID      RO      0x5250_0000 + H  H = HYPOTHESES (0x5250_0011 at the default)
1    DC_CFG       RW      0x0000_000A      [3:0] dc_shift k, 1 to 15
2    LMS_CFG      RW      0x0000_000C      [3:0] mu_shift, 0 to 15
3    LOOP_GAIN    RW      0x0000_007F      [7:0] h_i, [15:8] h_q, signed loop phase estimate
4    FREQ_BASE    RW      0x0000_0A3D      [15:0] frequency word of frequency index 0
5    FREQ_STEP    RW      0x0000_0042      [15:0] frequency word step between frequency indexes
6    CANC_READ    RO      0                [19:0] canc_code as driven
7    CANC_FORCE   RW      0                [19:0] code to load, [31] write 1 to load w_i and w_q, self-clearing
8    SAMPLES_RUN  RO      0                samples consumed from the FIFO while cap_run is high, wraps
9    CYCLES_RUN   RO      0                core cycles with cap_run high, wraps
10   DROPPED      RO      0                samples discarded by the FIFO write side for lack of room while running
11   STATUS       RO      0                [0] cap_run, [1] capture active, [2] pass active, [3] stat_adc_stall,
                                           [13:4] stat_windows, [14] overrun, sticky
12   LAST_RESULT  RO      0                corr_data[47:16] of the last result sent
13   RESULTS      RO      0                results sent since reset, wraps
14   reserved     RO      0
15   reserved     RO      0
===  ===========  ======  ===============  =======================================================================

Values outside the ranges given are not supported. STATUS[14] sets on an
overrun and clears at the next cap_start. A write returns reg_rdata = 0.

4.5 Report format
~~~~~~~~~~~~~~~~~

Every tag read puts one report of 5 words into the queue, in the order below.

====  ========================================================================
Word  Contents
====  ========================================================================
0     header {8'hA5, new, port_mask[3:0], 9'b0, record_index[9:0]}
1     record[127:96], PC and the first 16 EPC bits
2     record[95:64]
3     record[63:32]
4     record[31:0], the last 16 EPC bits and the CRC
====  ========================================================================

new is 1 for an EPC not held before, and port_mask is the comb_mask of the
capture. A report is written whole or not at all.


5 Protocols
-----------

5.1 Register slave (reg_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requester raises reg_req with reg_write, reg_addr and reg_wdata stable and
holds them until it sees reg_ack. The port answers with reg_ack high for
exactly one cycle, and reg_rdata is valid in that cycle. The requester drops
reg_req in the cycle after it sees reg_ack, and a new request may start one
cycle later. The port registers reg_req, so reg_ack comes in the second cycle
after reg_req rises, and a write takes effect at the acknowledge. The same
protocol is used by core_bridge towards the sched target (sched_req,
sched_ack).

The one exception is hresetn. core_bridge then withdraws a request before its
acknowledge, and the target may still complete it and send one late
acknowledge, which core_bridge ignores.

A request to a closed port opens its gate through core_bridge's pending bit.
The request is served normally, and the port's DSP state and canc_code do not
change, because cap_run stays low.

5.2 Capture control (cap_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cap_* signals come from registers in q_scheduler.

* cap_run is a level. The port's DSP advances only while it is high, and its
  fall aborts the capture (Arakan-RBB Specification, section 4.7).
* cap_start is a one-cycle pulse, sent only while cap_run is high and at least
  one cycle after cap_run rose. It starts a capture at sample 0 and samples
  cap_windows, cap_slen_log2 and cap_wlen.
* cap_stop is a one-cycle pulse during a capture. It samples cap_windows as the
  new window count, and the port uses max(cap_windows, stat_windows).
* cap_slen_log2 and cap_wlen are static from cap_start to the end of the
  capture. cap_windows matters only in the cycles of cap_start and cap_stop.

A cap_start while a capture is active restarts the capture at sample 0. A
cap_stop with no capture active is ignored. cap_run, cap_start and cap_stop go
to every port, and cap_run_p is low for a port outside the read zone.

5.3 Result stream (corr_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~

corr_valid, corr_data, corr_hyp, corr_win and corr_last come from registers in
the port, and corr_ready from a register in combine_xbar. A result transfers on
a core_clk edge where corr_valid and corr_ready are both high. While corr_valid
is high and corr_ready low, the result is held unchanged. corr_ready may be
high without corr_valid. Because corr_ready is registered, combine_xbar keeps a
two-entry skid per port and lowers corr_ready early enough that no result is
lost.

Within one capture, keys arrive in increasing order of (corr_win, corr_hyp),
with corr_hyp running 0 to H-1 in every window. corr_last is 1 on exactly one
result per completed capture, the last one. An aborted capture sends no
corr_last.

5.4 Status (stat_*)
~~~~~~~~~~~~~~~~~~~

stat_busy, stat_adc_stall and stat_windows are registered. stat_windows is the
number of complete windows filled since cap_start and never decreases within a
capture. It is cleared at cap_start.

5.5 Transmit commands (tx_cmd_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tx_cmd_* is a valid and ready interface on core_clk. A command transfers on an
edge where tx_cmd_valid and tx_cmd_ready are both high. tx_cmd_valid and
tx_cmd_data come from registers, and tx_cmd_data is stable while tx_cmd_valid
is high. tx_cmd_valid stays high until the transfer. tx_cmd_ready enters a
register and never reaches tx_cmd_valid combinationally.

The outside encoder must obey the following rule. It accepts a command only
while idle, drops tx_cmd_ready in the cycle after the transfer, and holds it
low until the command's last bit has left the antenna. The transmission starts
at the transfer. The block takes the first cycle in which tx_cmd_ready is high
again, at least 2 cycles after the transfer, as the end of the transmission.

The command word carries the opcode in tx_cmd_data[31:28]. Bits not listed are
0.

========  ===========  ===================================================================================
Opcode    Command      Fields
========  ===========  ===================================================================================
1         QUERY        [27:24] Q, [23:22] session, [21] target, [20] dr, [19:18] M
2         QUERYREP     [23:22] session
3         QUERYADJUST  [23:22] session, [1:0] updn (2'b01 up, 2'b11 down, 2'b00 unchanged)
4         ACK          [15:0] RN16
5         NAK          none
========  ===========  ===================================================================================


6 Latencies
-----------

The latencies below are counted in cycles of the clock named. Rows marked
open hold a rule whose cycle count is taken from the frozen RTL and entered
by the integrator.

============================================  ==========  ==================================================
Path                                          Cycles      Rule
============================================  ==========  ==================================================
open decision to gate passing an edge         2 core      decision at edge k, enable at k+1, gate at k+2
cap_run rise to first sample delivered        3 core +    3-cycle wait, then one discard a cycle (flush)
                                              flush
FIFO stall flag                               64 core     cycles without a sample while cap_run is high
adc_clk pin to FIFO write                     open        pin register, then FIFO write
reg_req to reg_ack, port open                 2 core      reg_req registered in the port
reg_req to reg_ack, port closed               open        plus up to 2 while the gate opens
AHB hclk-side register                        2 hclk      one wait state, then the data phase ends
AHB read of RQ_DATA                           5 hclk      four wait states for the pop
AHB core-side register                        open        about 10 hclk, two toggles through two flops each
AHB ERROR                                     2 hclk      after the address phase
tx_cmd_ready sampled high to tx_done          2 core      first sample at least 2 cycles after the transfer
tx_done to cap_run rising                     3 core      ports opened, then cap_run two cycles later
cap_run rising to cap_start                   1 core      cap_start in the cycle after cap_run
last combined set to tx_cmd_valid             open        fixed part of the T2 budget
core_rst_n release to STATUS[0] = 1           open        about 7 core and 6 hclk, through both clears
hresetn release to STATUS[0] = 1              open        about 4 core and 7 hclk, hclk to core and back
inventory clear walk                          512 core    one hash word a cycle
============================================  ==========  ==================================================


7 Requests that meet
--------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed by the table below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - AHB clear of a counter (SLOT_STATS, port counters 8, 9, 10 and 13) in the cycle of a scheduler or port update
     - The write wins. The counter reads 0 and the update of that cycle is lost.
   * - AHB write of CAPCFG or CAPCFG2 window counts, S or W in mid-capture
     - The capture in progress keeps its settings. The new values are sampled at the next tx_done.
   * - AHB write of THR_DETECT, THR_CHAN, COLL_LIMIT or the reply timeout in mid-capture
     - The new value acts from the next cycle, in the capture in progress.
   * - AHB write of QCFG during rounds
     - Q is loaded only when rounds start. C acts at the next update. Session, target, dr and M go into the next QUERY.
   * - AHB write of CTRL.run = 0 in mid-slot
     - A command already decided (an ACK or NAK included) goes out, a running capture is aborted, and no new capture or slot starts.
   * - AHB write of CTRL[8] during a round
     - The clear runs after the inventory access in progress, and a pending insert waits for it.
   * - Report to a full queue
     - The whole report is dropped, RQ_DROPS counts it and STATUS[2] sets.
   * - Clear of STATUS[2] and a new overflow in one hclk cycle
     - STATUS[2] stays set.
   * - RQ_DATA read on an empty queue
     - Reads 0 and pops nothing.
   * - RQ_DATA read while a report is being written
     - The order is free. The read sees the words synchronized so far, in order.
   * - Two masked ports present different keys
     - The older key is dropped with align_error, and the newer waits for the other ports.
   * - Port results outside comb_mask
     - Accepted and dropped.
   * - Port dropped from comb_mask while a set waits for it
     - The set completes with the remaining ports.
   * - Register access to a closed port
     - The gate opens and the access completes. DSP state and canc_code do not change.
   * - Register access and a capture in one port
     - The order is free, and both complete.
   * - cap_stop after a port has passed the new count
     - The port keeps its filled windows, max(cap_windows, stat_windows).
   * - cap_stop count as sent by q_scheduler
     - At least the largest stat_windows of the running ports plus 2, so no port has passed it.
   * - cap_run falls with a pass or results in flight
     - The port and combine_xbar discard them, and busy stays high until they have.
   * - cap_start in the cycle where cap_run falls
     - cap_run wins and no capture starts.
   * - core_rst_n during a core-side AHB access
     - The access ends in ERROR.
   * - core_rst_n while tx_cmd_valid is high
     - tx_cmd_valid drops and the command is lost. The encoder sees no transfer.
   * - hresetn during a core-side AHB access
     - The hclk side is reset. The core side withdraws the target request, so a write in flight may or may not take effect, and the late answer is discarded. New requests wait for that answer or 127 core cycles.
   * - Either reset with words in the queue
     - Both pointers clear and the queue is empty, so no stale word is read.
   * - AHB access in the first hclk cycle after hresetn or core_rst_n rises
     - An hclk-side register answers OKAY. A core-side address answers ERROR until STATUS[0] is 1.
   * - tx_cmd_ready high while no command is offered
     - No effect.
