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
corr_valid      out  1      core_clk    result offer, one cycle
corr_data       out  48     core_clk    {sat_24(acc_i), sat_24(acc_q)}
corr_hyp        out  6      core_clk    hypothesis h
corr_win        out  10     core_clk    window index since cap_start
corr_last       out  1      core_clk    last result of the capture
corr_ready      in   1      core_clk    result taken, registered at the top
stat_busy       out  1      core_clk    region busy term, resets to 1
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
haddr[31:12], hburst and hprot are not used, so the map repeats every 4 KB and
a burst is served as single transfers. A transfer is taken in an address phase
where hsel, hready and htrans[1] are high. IDLE and BUSY transfers get a
zero-wait OKAY. A transfer in the first hclk cycle after hresetn rises is
accepted.

hreadyout, hresp and hrdata are registered, so every NONSEQ or SEQ transfer has
at least one wait state. The data phase of each kind of transfer is given
below.

==========================================  ===========  ==========================================================
Transfer                                    Wait states  Response
==========================================  ===========  ==========================================================
hclk-side register other than RQ_DATA       1            OKAY
RQ_DATA, queue empty or not                 4            OKAY, the pop passes through a registered SRAM output
core-side register                          5 to 7       OKAY, or ERROR from the core side (section 6)
error known at the address phase            0            ERROR, two cycles
==========================================  ===========  ==========================================================

The following errors are known at the address phase: hsize other than
3'b010, haddr[1:0] not 0, an address in 0x014 to 0x0FC or 0x400 to 0xFFC, and
a core-side address while STATUS[0] is 0. The ERROR response then starts in
the first cycle of the data phase, with hresp high and hreadyout low, and ends
in the second, with both high.

The core side answers ERROR for 0x130 to 0x1FC and for 0x300 to 0x3FC, after
the wait states of the handshake. When STATUS[0] falls (core_rst_n) during a
core-side access, the access ends in ERROR at once, unless its answer reached
the hclk side before STATUS[0] fell. In that case it completes with that
answer, OKAY for a mapped register. A write to a read-only register is ignored
and answers OKAY.

hrdata is valid in the last cycle of a read answered OKAY, and reads 0 in the
last cycle of a write answered OKAY. Its value is free in wait states and in
ERROR responses.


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
STATUS      [0]       core side ready, 1 once the hclk side has seen core_rst_n released and the core side hresetn
STATUS      [1]       report queue not empty
STATUS      [2]       queue overflow, sticky, set when a report is dropped for lack of room
RQ_DATA     [31:0]    a read pops one word, oldest first. An empty queue reads 0 and pops nothing
RQ_LEVEL    [9:0]     words in the queue as seen from hclk, 0 to 512. A write with bit 2 set clears STATUS[2]
SCRATCH     [31:0]    free for software
==========  ========  =========================================================================================

STATUS[2] is cleared only by hresetn and by a write to 0x00C with bit 2 set.
A drop that arrives in the cycle of that write keeps it set. Other bits of all
hclk-side registers read 0. STATUS[0] is 0 while the hclk side holds its copy
of the core reset (core_clear_h), which also keeps the queue's read side
empty.

4.3 Scheduler registers
~~~~~~~~~~~~~~~~~~~~~~~

The scheduler registers live in q_scheduler on sched_clk and are reset by
core_rst_n. Their fields are listed below, and bits not listed read 0.

==========  ========  ==============  ======================================================================
Register    Bits      Reset           Meaning
==========  ========  ==============  ======================================================================
CTRL        [0]       0               run, inventory rounds while 1
CTRL        [7:4]     0xF             read-zone port mask, bit p for port p
CTRL        [8]       1               write 1 to clear the inventory, reads 1 while a clear walk runs
CAPCFG      [3:0]     6               snapshot length S = 2^slen_log2, written values clamped to 5 to 9
CAPCFG      [14:8]    50              window length W, at least H/8, written values below 4 read 4
CAPCFG      [25:16]   80              RN16 capture length in windows
CAPCFG2     [9:0]     304             EPC capture length in windows
CAPCFG2     [25:16]   0               reply timeout in windows from cap_start to det_valid, 0 turns it off
QCFG        [3:0]     2               Q of the first QUERY after CTRL.run is set or QCFG is written
QCFG        [11:8]    5               C in sixteenths
QCFG        [17:16]   0               session
QCFG        [18]      0               target
QCFG        [19]      0               dr of QUERY
QCFG        [21:20]   2               M of QUERY, only 1 (M = 2), 2 (M = 4) and 3 (M = 8) are received
QCFG        [22]      0               TRext of QUERY, 1 for a pilot of 16 symbols instead of 4
THR_DETECT  [31:0]    0x0010_0000     detection threshold on e, unsigned
THR_CHAN    [31:0]    0x0000_4000     channel estimate threshold on ``|r_i| + |r_q|``, unsigned
COLL_LIMIT  [5:0]     4               collided if more reply windows than this change best hypothesis
INV_COUNT   [10:0]    0               records held, 0 to 1024
SLOT_STATS  [7:0]     0               empty slots, wraps
SLOT_STATS  [15:8]    0               single slots, wraps
SLOT_STATS  [23:16]   0               collided slots, wraps
SLOT_STATS  [24]      0               align_error, sticky, cleared only by core_rst_n
SLOT_STATS  [31:25]   0               slots with a detection but no preamble (NO_PREAMBLE), wraps
ROUNDS      [31:0]    0               rounds started, wraps
CYCLES      [31:0]    0               free-running core_clk count on the always-on branch, wraps
RQ_DROPS    [31:0]    0               reports dropped for a full or cleared queue, wraps
==========  ========  ==============  ======================================================================

CTRL[8] reads 1 after reset because the clear walk runs once after core_rst_n
is released. The mask CTRL[7:4] is read when the ports of each capture are
opened, so a new mask applies from the next capture, an EPC capture included.

The reset values of QCFG.M, CAPCFG.W and the two capture lengths select M = 4
at 160 kHz, which matches the ports' reset FREQ_BASE (Arakan-RBB
Specification, section 8.2). The reset values of THR_DETECT and THR_CHAN are
starting points only, because the signal scale depends on the front end. The
host therefore sets both, and also each port's FREQ_STEP (for example 0x0148
at 160 kHz), before it sets CTRL.run. QCFG.TRext is sampled at cap_start for
the preamble search and is sent in each QUERY.

SLOT_STATS counts the slot results of RN16 captures only, each slot in one of
its four counts, so a NO_PREAMBLE slot is not counted as collided. A write of
any data to SLOT_STATS clears the four counts and leaves bit 24. INV_COUNT,
ROUNDS, CYCLES and RQ_DROPS ignore writes, and CYCLES is cleared only by
core_rst_n.

4.4 Port registers
~~~~~~~~~~~~~~~~~~

Each port holds 16 registers at word index i of its reg_addr, which the AHB
sees at 0x200 + 0x40p + 4i. They are listed below.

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
7    CANC_FORCE   RW      0                [19:0] code to load, [31] write 1 to load w_i and w_q, reads 0
8    SAMPLES_RUN  RO      0                samples consumed from the FIFO while cap_run is high, wraps
9    CYCLES_RUN   RO      0                core cycles in which the port's registered cap_run is high, wraps
10   DROPPED      RO      0                samples discarded by the FIFO write side for lack of room while running
11   STATUS       RO      0                [0] cap_run, [1] capture active, [2] pass active, [3] stat_adc_stall,
                                           [13:4] stat_windows, [14] overrun, sticky
12   LAST_RESULT  RO      0                corr_data[47:16] of the last result sent
13   RESULTS      RO      0                results sent since reset, wraps
14   reserved     RO      0
15   reserved     RO      0
===  ===========  ======  ===============  =======================================================================

Bits not listed read 0. Values outside the ranges given are not supported. A
write to a read-only or reserved register is ignored and acknowledged.
Counters 8, 9, 10 and 13 clear when written, with any data, and a clear wins
over an increment in the same cycle. DROPPED is the write side's 32-bit Gray count, synchronized into
core_clk, less a base taken at the last clear.

STATUS[1] is high from cap_start until the fill, the pass and the serializer
are all empty, and it falls at once when cap_run falls or on an overrun.
STATUS[2] is high while a snapshot waits for its pass or is being read, and
while SRAM reads or a window dump are in flight. STATUS[14] sets on an overrun
and clears at the next cap_start.

4.5 Report format
~~~~~~~~~~~~~~~~~

Every tag read puts one report of 5 words into the queue, in the order below.

====  ========================================================================
Word  Contents
====  ========================================================================
0     header {8'hA5, new, port_mask[3:0], 8'b0, full, record_index[9:0]}
1     record[127:96], PC and the first 16 EPC bits
2     record[95:64]
3     record[63:32]
4     record[31:0], the last 16 EPC bits and the CRC
====  ========================================================================

new is 1 for an EPC not held before, and port_mask is the comb_mask of the
capture. full (bit 10) is 1 when an unknown EPC found the inventory full with
1,024 records. Its report carries record_index 0x3FF and new = 0, and the EPC
is not stored. A report is written whole or not at all.


5 Protocols
-----------

5.1 Register slave (reg_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The requester raises reg_req with reg_write, reg_addr and reg_wdata stable and
holds them until it sees reg_ack. The port registers reg_req and the fields,
so when reg_req rises at edge k, reg_ack rises at edge k+2 and is high for
exactly one cycle. reg_rdata is valid in that cycle and is 0 for a write. A
write takes effect at the edge where reg_ack rises. The port answers a request
once and then waits until it sees reg_req low, so a request held high after its
acknowledge is not served twice. The requester drops reg_req in the cycle
after it sees reg_ack, and a new request may start one cycle later.

core_bridge uses the same protocol towards the sched target (sched_req,
sched_ack). That target does not register sched_req, so sched_ack rises one
cycle after sched_req.

A request to a closed port or a closed sched region opens its gate through
core_bridge's pending bit, which adds one cycle (section 6). The request is
served normally, and the port's DSP state and canc_code do not change, except
by a CANC_FORCE load. cap_run stays low, and the port's gate closes only after
the last sample of the previous capture has left dc_remove and the canceller
(Arakan-RBB Specification, section 4.8).

The one exception to the protocol is a host reset (section 7). core_bridge then
withdraws a request before its acknowledge. Every target must either
acknowledge within 127 core cycles or not at all once the request has been
withdrawn.

5.2 Capture control (cap_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cap_* signals come from registers in q_scheduler. The port registers all
of them once before use.

* cap_run is a level. The port's DSP advances only while it is high, and its
  fall aborts the capture (Arakan-RBB Specification, section 4.7).
* cap_start is a one-cycle pulse, which q_scheduler sends one cycle after
  cap_run rose. The port accepts it in any cycle with cap_run high, and
  starts a capture there at sample 0, or restarts the capture under way. It
  latches cap_windows, cap_slen_log2 and cap_wlen.
* cap_stop is a one-cycle pulse during a capture. It loads cap_windows as the
  new window count, with the rules of the Arakan-RBB Specification,
  section 4.7.
* cap_windows matters only in the cycles of cap_start and cap_stop. A
  cap_windows of 0 at cap_start gives an empty capture, with no result and no
  corr_last.

cap_slen_log2 outside 5 to 9 and cap_wlen below 4 are not supported. cap_run,
cap_start and cap_stop go to every port, and cap_run_p is low for a port
outside the read zone.

Sample 0 of a capture is the first sample that the FIFO delivers in or after
the cycle in which the port's registered copy of cap_start is high, that is
one cycle after cap_start at the pin.

5.3 Result stream (corr_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~

corr_valid, corr_data, corr_hyp, corr_win and corr_last come from registers in
the port, and corr_ready from a register in combine_xbar. A result transfers on
a core_clk edge where corr_valid and corr_ready are both high.

corr_valid is an offer that is high for one cycle and followed by at least one
idle cycle, so a port sends at most one result every 2 cycles. The port sees
corr_ready through its own register, so it learns in the idle cycle whether
the offer was taken. An offer that was not taken is repeated with the same
fields after one idle cycle, or after two on every second miss, so that a
corr_ready that toggles in step with the offers cannot starve the port. The
misses are counted over the whole capture, and the count starts again at
cap_start, when cap_run falls and at an overrun. No result is sent twice or
lost. corr_valid does not stay high until the result is taken.

combine_xbar keeps a two-entry skid per port and drives corr_ready as "the
skid is not full after this edge". During a flush corr_ready stays high, and a
late result is taken and dropped.

Within one capture, keys arrive in increasing order of (corr_win, corr_hyp),
with corr_hyp running 0 to H-1 in every window. corr_last is 1 on hypothesis
H-1 of window count-1, where count is the capture's window count at the time
of the offer. A completed capture therefore has exactly one result with
corr_last. An aborted capture sends no corr_last. A cap_stop that lowers the
count to windows already sent also leaves the capture without corr_last, which
the scheduler's stopping rule prevents.

5.4 Status (stat_*)
~~~~~~~~~~~~~~~~~~~

stat_busy, stat_adc_stall and stat_windows are registered, and stat_busy
resets to 1. stat_windows is the number of complete windows filled since
cap_start. It never decreases within a capture, holds its value on an
overrun, and is cleared at cap_start.

stat_adc_stall counts only while the FIFO read side is delivering, so the
3-cycle wait and the flush after cap_run rises are not counted. It sets after
64 cycles without a sample and clears on the next sample or when cap_run
falls.

5.5 Transmit commands (tx_cmd_*)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tx_cmd_* is a valid and ready interface on core_clk. A command transfers on an
edge where tx_cmd_valid and tx_cmd_ready are both high. tx_cmd_valid and
tx_cmd_data come from registers, and tx_cmd_data is stable while tx_cmd_valid
is high. tx_cmd_ready enters a register and never reaches tx_cmd_valid
combinationally.

tx_interface sees a transfer through its registered copies of both pins, one
cycle after the edge of the transfer. tx_cmd_valid therefore stays high for one
cycle after the transfer, with the same or the next command's data. The cycle
after a transfer that has been seen is never taken as a second transfer, and
the encoder rule below keeps tx_cmd_ready low in it.

The outside encoder must obey the following rule. It accepts a command only
while idle, drops tx_cmd_ready in the cycle after the transfer, and holds it
low until the command's last bit has left the antenna. It holds the Gen2 T2
minimum between the end of a tag reply and the command's first bit on air,
because the block can offer an ACK before the tag's dummy 1 has ended
(Arakan-RBB Specification, section 14). The transmission starts at the
transfer. tx_busy rises one cycle after the transfer. The first edge at
least 2 cycles after the transfer at which tx_cmd_ready is sampled high ends
the transmission, and tx_done pulses in the cycle in which tx_busy falls.

The command word carries the opcode in tx_cmd_data[31:28]. Bits not listed are
0.

========  ===========  ===================================================================================
Opcode    Command      Fields
========  ===========  ===================================================================================
1         QUERY        [27:24] Q, [23:22] session, [21] target, [20] dr, [19:18] M, [17] TRext
2         QUERYREP     [23:22] session
3         QUERYADJUST  [23:22] session, [1:0] updn (2'b01 up, 2'b11 down)
4         ACK          [15:0] RN16
5         NAK          none
========  ===========  ===================================================================================


6 Latencies
-----------

A latency of n cycles means that a change registered or sampled at edge k of
the clock named shows at edge k+n. The latencies are given below.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Path
     - Cycles
     - Rule
   * - adc_data at the pin to FIFO write
     - 1 adc_clk
     - pin register at edge a, FIFO entry written at a+1
   * - FIFO write to FIFO output
     - 2 to 3 core
     - the first core_clk edge after the write samples the pointer, the output register loads 2 edges later, when the 4-cycle spacing allows
   * - FIFO output spacing
     - 4 core
     - at most one sample every 4 cycles
   * - registered cap_run rise to flush start
     - 4 core
     - 3-cycle wait, then one discard a cycle up to the write pointer seen
   * - FIFO stall flag
     - 64 core
     - cycles without a sample while delivering
   * - FIFO output to dc_remove output
     - 1 core
     - the DC estimate updates one cycle later
   * - FIFO output to canc_code
     - 6 core
     - dc_remove, two product stages, step, estimate, code register
   * - reg_ack of a CANC_FORCE load to canc_code
     - 2 core
     - w_i and w_q loaded after 1 cycle, code register after 2
   * - dc_remove output of input 8m+7 to decimator output m
     - 6 core
     - three multiplies a component, one a cycle
   * - pass read to correlator input
     - 4 core
     - address register, SRAM, data register, bank select
   * - last sample of a window to window dump
     - 1 core
     - dump loads the lane stores
   * - FREQ_BASE or FREQ_STEP write to lane frequencies
     - 1 + i core
     - frequency index i is rebuilt in a registered chain
   * - reg_req to reg_ack, port open
     - 2 core
     - reg_req registered in the port
   * - reg_req to reg_ack, port closed
     - 3 core
     - enable register at k+1, first gated edge at k+2
   * - sched_req to sched_ack
     - 1 core, 2 closed
     - sched_req not registered in the target
   * - AHB core-side access, core part
     - 3 to 7 core
     - from the first core_clk edge that samples the request toggle to the answer toggle: 3 for CYCLES and unmapped addresses, 5 for the sched target, 6 for the sched target closed or a port, 7 for a closed port
   * - AHB core-side access, hclk part
     - 2 hclk
     - hreadyout rises 2 edges after the first hclk edge that samples the answer toggle
   * - AHB core-side access, total at 50 and 128 MHz
     - 5 to 7 wait states
     - 5 for CYCLES and unmapped addresses, 6 for the sched target and an open port, 6 or 7 for a closed port, one more for a synchronizer that resolves late
   * - AHB hclk-side register
     - 1 wait state
     - data phase of 2 hclk
   * - AHB read of RQ_DATA
     - 4 wait states
     - pop, SRAM read and registered output, also on an empty queue
   * - AHB ERROR
     - 2 hclk
     - no wait state before the response
   * - cmd_valid to tx_cmd_valid
     - 1 core
     - with room in tx_interface
   * - transfer to tx_busy
     - 1 core
     - tx_cmd_valid stays high in the same cycle
   * - tx_cmd_ready sampled high to tx_done
     - 1 core
     - sample at least 2 cycles after the transfer, tx_busy falls with tx_done
   * - tx_done to open decision
     - 1 core
     - open_port and open_combine rise at the edge that samples tx_done
   * - open decision to gate passing an edge
     - 2 core
     - enable at k+1, gate at k+2
   * - open decision to cap_run and comb_mask
     - 2 core
     - held while tx_busy is high
   * - cap_run rising to cap_start
     - 1 core
     - capture settings sampled at the same edge
   * - cap_start to stall and window guard end
     - 7 core
     - stall flags and window counts ignored before
   * - set popped by combine_xbar to z_valid
     - 9 core
     - six-stage pipeline, one port a cycle
   * - z_valid of the last hypothesis of a window to slot_valid
     - 4 or 5 core
     - magnitude, item, window close, decision. 5 when the window belongs to the preamble search (no preamble by the bound, corr_last in the search, or expect_bits = 0)
   * - z_valid of the last hypothesis of a window to det_valid
     - 5 core
     - magnitude, item, window close, sign shift, preamble compare
   * - det_valid to cap_stop
     - 3 core
     - stop count formed over two cycles
   * - last combined set to tx_cmd_valid of ACK or NAK
     - 16 core
     - fixed part of the T2 budget, 17 for a NAK after a failed preamble search
   * - last combined set to tx_cmd_valid of QUERY, QUERYREP or QUERYADJUST
     - 17 core
     - one more cycle through the slot decision, 18 after a failed preamble search
   * - core_rst_n release to STATUS[0] = 1
     - 7 core + 6 hclk
     - core ready at the 7th core_clk edge, STATUS[0] at the 6th hclk edge that follows
   * - hresetn release to STATUS[0] = 1
     - 8 hclk
     - host_active at the 1st hclk edge, core ready 4 core_clk edges later, STATUS[0] 6 hclk edges after that, 9 hclk if a synchronizer resolves late
   * - inventory clear walk
     - 512 core
     - one hash word a cycle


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
   * - AHB write of CAPCFG, CAPCFG2, THR_DETECT, THR_CHAN or COLL_LIMIT in mid-capture
     - The capture in progress keeps its settings. The new values are sampled at the next cap_start.
   * - AHB write of QCFG during rounds
     - Q is loaded at the first QUERY after the write, and C and session at every QUERY (Arakan-RBB Specification, section 5.4). Target, dr and M go into the next QUERY. QUERYREP and QUERYADJUST keep the session of the round's QUERY.
   * - AHB write of CTRL.run = 0 in mid-slot
     - A command already offered stays offered until it is taken and runs to tx_done. An ACK or NAK already decided is offered too. A wake or capture in progress is aborted, and no new capture or slot starts.
   * - AHB write of CTRL.run = 1 during a clear walk
     - Rounds start after the walk.
   * - AHB write of CTRL[8] during a round
     - The clear runs after the inventory access in progress. A pending clear is served before a pending insert.
   * - Report to a full queue, or while the core side is not ready
     - The whole report is dropped and RQ_DROPS counts it. STATUS[2] sets for a full queue.
   * - Clear of STATUS[2] and a new overflow in one hclk cycle
     - STATUS[2] stays set.
   * - RQ_DATA read on an empty queue
     - Reads 0 and pops nothing, after the usual 4 wait states.
   * - RQ_DATA read while a report is being written
     - The order is free. The read sees the words synchronized so far, in order.
   * - Two masked ports present different keys
     - Every masked port whose head holds the lowest key drops that head in the same cycle, and align_error sets (SLOT_STATS[24]). The other heads wait.
   * - Port results outside comb_mask
     - Accepted and dropped, one head a cycle.
   * - Port dropped from comb_mask while a set waits for it
     - The set completes with the remaining ports.
   * - Every port dropped from comb_mask during a capture
     - The slot ends EMPTY.
   * - slot_valid outside a capture
     - Ignored.
   * - Preamble found and reply timeout in one capture
     - Each may send one cap_stop. A timeout is not acted on after det_valid.
   * - Round finished and Q changed in the same slot
     - The new round wins and a QUERY is sent.
   * - Register access to a closed port
     - The gate opens and the access completes one cycle later than to an open port. DSP state and canc_code do not change, except by a CANC_FORCE load.
   * - Register access and a capture in one port
     - The order is free, and both complete.
   * - CANC_FORCE load while a sample is in the canceller
     - A sample already in the last canceller stage can still be applied on top of the forced value.
   * - cap_stop with a count at or below the windows filled
     - The count becomes the windows filled, including a window completing in that cycle. The fill ends at once and the open snapshot closes with all its samples. Samples of an incomplete window are read by the pass but never dumped.
   * - cap_stop with a count above the current one
     - Accepted, the capture grows.
   * - cap_stop after the fill has ended or in the cycle the fill reaches its count
     - Ignored.
   * - cap_stop count as sent by q_scheduler
     - At least the largest stat_windows of the running ports plus 2, so no port has passed it.
   * - cap_start during a capture
     - The capture restarts at sample 0.
   * - cap_start in the cycle where cap_run falls
     - cap_run wins and no capture starts.
   * - cap_run falls with a pass or results in flight
     - Fill, pass, decimator and serializer stop at once and discard their content, and busy stays high until they have. A sample already read from the FIFO still passes through dc_remove and the canceller, so canc_code can change up to 6 cycles after the port's registered cap_run falls, and busy stays high until that update has loaded. canc_code then holds until cap_run rises again, except by a CANC_FORCE load.
   * - A result transfers on an edge that samples cap_start high or cap_run low
     - The result belongs to the capture that ends there. The port leaves it out of RESULTS and LAST_RESULT, and combine_xbar, which flushes on the same edge, drops it. An offer that the port loaded on that edge still shows in the next cycle. It too belongs to the capture that ends, is left out of RESULTS and LAST_RESULT, and is not repeated.
   * - A result transfers on the edge after which the port detects an overrun
     - The port leaves it out of RESULTS and LAST_RESULT, because it counts a transfer in the cycle after its edge and the overrun ends the capture in that cycle. combine_xbar keeps it.
   * - Snapshot closes while the other bank's pass is pending
     - Overrun, unless the capture ends at that close. The write that would close the snapshot is dropped, stat_windows holds, fill, pass and serializer stop, and STATUS[14] sets.
   * - corr_ready low at an offer
     - The offer is repeated with the same fields (section 5.3).
   * - core_rst_n during a core-side AHB access
     - The access ends in ERROR, unless its answer reached the hclk side before STATUS[0] fell. In that case it completes with that answer, OKAY for a mapped register.
   * - core_rst_n while tx_cmd_valid is high
     - tx_cmd_valid drops and the command is lost. The encoder sees no transfer.
   * - hresetn during a core-side AHB access
     - The hclk side is reset. core_bridge withdraws the target request at once and marks the target stale, so a write in flight may or may not take effect, and a late acknowledge is discarded. No new access starts until every stale target has acknowledged or 127 core cycles have passed.
   * - Either reset with words in the queue
     - Both pointers clear and the queue is empty, so no stale word is read.
   * - AHB access in the first hclk cycle after hresetn or core_rst_n rises
     - An hclk-side register answers OKAY. A core-side address answers ERROR until STATUS[0] is 1.
   * - tx_cmd_ready high while no command is offered
     - No effect.
   * - tx_cmd_ready high in the cycle after a transfer
     - Not taken as a second transfer. The encoder rule forbids it.


8 Pin order
-----------

Every signal pin of both levels is placed in the order given below. The south
and north edges are read west to east and the west and east edges north to
south, and the edges follow one another as south, north, west and east. On the
top's south edge the analog front end's pins of ports 0 to 3 come first, west
to east, then the transmit commands and then AHB-Lite. Positions are the pin
centres in each level's own coordinates.

The clock of an input or output is the one that the level's functional
constraints name for its delay, and a clock pin carries its own clock. Async
marks a reset or a test input that is constant in func. The table is written
from the final DEF of each level by the pin order script (make pin-order) and
committed with the layout. The floorplan check holds each placed level to it,
so a pin that is missing from the table, off its edge or layer, or out of
order on its edge fails. Release 3.0 keeps release 2.0's order, edges,
layers and groups, and its smaller outline moves every position.

.. include:: pin_order.rst


9 Testbench notes
-----------------

The top's testbench drives only the pins of arakan_rbb and checks them
against a reference model that follows the Arakan-RBB Specification bit for
bit, from the ADC samples to the slot class. The sections below give its tag
model, the settings that it derives and what each run checks.

9.1 Tag model
~~~~~~~~~~~~~

Each tag reacts to a command when its transmission ends, as a Gen2 tag does,
and takes M from QUERY [19:18] and TRext from QUERY [17] for the whole round.
Its reply is a Miller subcarrier reply: a pilot of 4 data-0 symbols (16 with
TRext = 1), the preamble 010111, the data and a dummy 1. The subcarrier starts
with the reply, and a half symbol lasts M x 262,144 / f ADC samples, rounded,
for a subcarrier of frequency word f. A QCFG.M that does not suit the run's W
therefore gives replies that the ports cannot decode.

A reply starts one window (T1) after the testbench's reference mark, less 4
ADC samples, plus a spread over one symbol. The 4 samples centre each half
symbol on its window behind the decimator's delay (Arakan-RBB
Specification, section 4.4). The spread is taken in turn from 0, 5, 3, 1, 7
and 4 quarter windows. Starts of 2 and 6 quarter windows are left out,
because each window then holds equal parts of two half symbols. A run that must read its tags keeps
only the starts at which the model decodes a clean RN16 reply with the run's
lanes and thresholds, and within 3 samples either side in the runs whose ADC
streams do not stop at each transfer, since there sample 0 of a capture lies
only that close to the mark.

9.2 Derived settings
~~~~~~~~~~~~~~~~~~~~

Every run that reads tags, except test=reset_settings, first passes a clean
RN16 reply through the model. THR_CHAN is set to half the weakest zone port's
``|r_i| + |r_q|`` in a window that the reply fills, so that every estimate
comes from a window at least half filled, and THR_DETECT to a quarter of the
weakest reply window's e. FREQ_STEP is the first of five lane steps, starting
with a quarter cycle a window below the reply (Arakan-RBB Specification,
section 14), with which an EPC reply and every start of the spread decode, or
else the one that keeps the most starts.

The capture lengths and the reply timeout follow from the latest reply, as
given below, with P the pilot length and S/W rounded up.

==============  ====================================
Setting         Windows
==============  ====================================
RN16 capture    T1 + 2 + 2 (P + 6 + 16 + 1) + 4
EPC capture     T1 + 2 + 2 (P + 6 + 128 + 1) + 4
reply timeout   T1 + 2 + 2 (P + 6 + 1) + 2 + 2 S/W
==============  ====================================

The 2 windows after T1 hold the spread, and the 4 at the end the early
detection that the search bound allows. The timeout covers the reply up to
its first data bit and two snapshots more, because the preamble's end is
known only after the pass of the snapshot that holds it.

9.3 Runs
~~~~~~~~

The sign-off bench has the twelve runs listed below. Gated runs stop every
ADC stream at each transfer and start it again 40 core cycles after the
transmission ends, so that sample 0 of each capture is known exactly and
every capture is compared with the model.

==============  ======================================================  ===========================================================
Run             Settings                                                Checks
==============  ======================================================  ===========================================================
workload        4 ports, W = 16, M = 2, 3 tags                          cycles per sample, dropped samples, every tag reported
canc            gated, tags silent, random samples                      canceller and correlator against the model, CANC_FORCE,
                                                                        counter clears
backpressure    gated, W = 4, S = 32, a collision, every ADC clock on   every capture against the model, NAK on a bad CRC, an
                port 3's edges                                          insert behind a late clear walk, equal result counts of
                                                                        16 captures cut by CTRL.run during a pass
saturate        gated, W = 127, full-scale tone                         largest correlator result against the model
latency         W = 25, 320 kHz, M = 4, S = 64                          T2 from the end of the data, reads by port 0, by port 2
                                                                        and by ports 0 and 1
stall           port 2 loses its clock in the RN16 data                 ACK and EPC from the other three ports
gating          ports 2 and 3 closed                                    closed-port registers, held command, unmapped addresses
core_reset      core_rst_n in mid-traffic, then Q = 0 with two          reset values, including CAPCFG, CAPCFG2 and QCFG, Q
                tags, then with three tags in one phase quadrant        after a collided slot, every tag read after the ACK
                at C = 8/16                                             of a summed RN16 and its NAK
host_reset      hresetn in mid-traffic                                  first-cycle accesses, reports after the reset
preamble        gated, port 2, W = 4 (M = 2), then W = 16 (M = 8),      preamble end at every window from r+15 to r+2P+15 for
                S = 32, Q = 0, commands held 40 cycles, EPC replies     P = 4 and 16, NO_PREAMBLE one window beyond and for a
                lost, EPC capture 8 windows                             flipped bit, starts at every eighth of a window, captures
                                                                        ended early, SLOT_STATS[31:25]
reset_settings  only CTRL.run written, every other register at reset    a tag read at 160 kHz with M = 4 from the first QUERY
full            port 2, W = 4, S = 32, Q = 0, commands held 40          1,025 tags, the full flag, re-reads of records 0, 1, 511,
                cycles, T1 of one window, one tag in the field          512, 513 and 1023, INV_COUNT = 1,024, EPCs told apart
                                                                        from a record by one half only
==============  ======================================================  ===========================================================

In test=preamble a pilot whose first 1 to 2P-4 windows stay below THR_CHAN
and THR_DETECT moves detection late, and 1 to 5 noise windows on the reply's
own lane ahead of the pilot move it early. The model must place each
preamble end where the shape puts it, and the design must decode the RN16 or
count the slot in SLOT_STATS[31:25] exactly as the model does. One capture
samples QCFG.TRext = 1 after a QUERY with TRext = 0, so that a reply with a
pilot of 4 is searched with the bound of 16. Three captures end early, in
the window of the preamble's end and in the data (both COLLIDED), and at a
reply timeout ahead of the preamble's end (NO_PREAMBLE).

In test=reset_settings the host writes CTRL = 0x0000_00F1 after reset and
nothing else. The reset thresholds, COLL_LIMIT = 4 and the reset FREQ_STEP
of 0x0042 read the tag in the first slot. The run reads its tag at one fixed
channel, and the reset FREQ_STEP reads an EPC only at some channel phases
(Arakan-RBB Specification, section 14).

In test=full a stream brings a new tag into the field at each QUERY once the
previous one is read, and then brings the recalled tags back one at a time.
Tags 1020 to 1023 differ from the tags of records 200, 700, 100 and 600 by
the CRC polynomial 0x11021 placed in EPC bits 8 to 24 or 60 to 76. Each
therefore has its partner's hash word, tag bits and CRC, and its lookup must
read the partner's record and tell the two EPCs apart by the low or the high
half of the record alone.
Its settings are the fastest that read every tag. W = 4 is the shortest
window of the Arakan-RBB Specification, section 8.1, here at a 1 MHz
subcarrier with M = 2, which lies above the BLF range of section 8.2. Port 2
reads alone because its estimates, with the signal on both I and Q, are fine
enough at W = 4 to keep an EPC reply on one lane, and the ADC clocks of the
other ports are stopped.

9.4 Known results
~~~~~~~~~~~~~~~~~

The model and the design agree on every compared capture. The following
properties of the rules show in the runs of U2.

* A reply that starts a quarter window or more off the window grid is often
  classed COLLIDED or NO_PREAMBLE although it is clean. In test=preamble only
  6 of the 16 starts in eighths of a window over a symbol decode at W = 4,
  and at W = 16 and 25 the quarter-window starts decode only with some lane
  steps.
* With port 0 alone at W = 4, a clean EPC reply has more than 100 data
  windows off h*, because its estimate of 1 or 2 LSB makes the lanes of
  phases 0 and 2 nearly tie.
* At 320 kHz the design offers the ACK 211 core cycles after the last data
  sample (test=latency), before the tag's dummy 1 has ended.
* test=full covers 351 ms of simulated time and took 261 s in the sign-off
  bench of run U2, where the twelve runs took 280 s against the bench's total
  of 40 s.
