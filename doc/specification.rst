Arakan-RBB Specification
========================

Arakan-RBB is the receive baseband of a four-port UHF RFID reader, built in
IHP SG13G2 for a 128 MHz core clock. Each antenna port delivers 12-bit I and Q
samples from its own ADC at 32 MS/s, with the ADC clock forwarded beside the
data. A port removes DC, cancels carrier leakage by steering the RF vector
modulator, decimates by eight and correlates against Miller subcarrier
templates. The top combines the four ports by maximal-ratio combining,
classifies each Gen2 slot, runs the Q-algorithm scheduler that sends transmit
commands, and keeps an inventory of up to 1,024 EPC records that a host reads
over AHB-Lite.

This document is the plan of the block. Pins, registers and protocols are
given in the Arakan-RBB Interface, and the chip-level view in the Arakan-RBB
Integration Notes. Where this document and the Arakan-RBB requirements differ,
the requirements hold.


1 Levels and modes
------------------

The block has two hardened levels. The port partition is hardened once and
placed four times, all four in orientation R0.

=========  ===========  ==================================  ==================  =================  ======
Level      Module       Instances                           Planned cells       Synthesized cells  SRAMs
=========  ===========  ==================================  ==================  =================  ======
top        arakan_rbb   1                                   24,000 of its own   23,264 of its own  6
partition  rx_port      u_port0, u_port1, u_port2, u_port3  26,500 each         26,289 each        2 each
=========  ===========  ==================================  ==================  =================  ======

HYPOTHESES (H), the number of correlator lanes, is the sizing parameter, with
an accepted range of 4 to 40. It is set to 17, the value that brings rx_port
nearest 26,500 cells, in rx_port and in the combine units alike. The top
passes no parameter to the partition. The synthesized counts above are those
of the synthesis at H = 17, before scan insertion.

The block has two modes. In func, scan_en and test_mode are 0. In shift, both
are 1 and every clock runs at 25 MHz.


2 Clocks and resets
-------------------

The three clock groups below are asynchronous to each other. No clock is
generated or divided inside the block, so rate changes use enables. The only
cells on a clock path are the library's integrated clock gate
(sg13g2_slgcp_1) and the buffers and inverters of the tree.

=============  =============================  ===========  ============  ===================================================
Clock          Pin (partition pin)            func period  shift period  Drives
=============  =============================  ===========  ============  ===================================================
core_clk       core_clk (core_clk)            7.8125 ns    40 ns         DSP, combining, scheduler, inventory, clock control
adc_clk0..3    adc_clk0..adc_clk3 (adc_clk)   31.25 ns     40 ns         ADC capture and FIFO write side of one port
hclk           hclk                           20 ns        40 ns         AHB slave, register file, report queue read side
=============  =============================  ===========  ============  ===================================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

Both resets are active low and asserted asynchronously. Every register has an
asynchronous active-low reset.

* core_rst_n is synchronized (asynchronous assertion, two-flop release) into
  core_clk by clock_control on the always-on branch and by each rx_port on the
  port's gated clock, and into each adc_clk inside its rx_port.
  Every regional gate enable is 1 during and after reset, so every regional
  gate is open and the synchronizers behind it see their clock. A local gate
  (section 15.3) is open while its unit's reset is asserted and then follows
  its enable.
* hresetn is the asynchronous reset of the hclk logic, used directly, because
  AHB-Lite releases it synchronously to hclk. Its release is timed as an hclk
  input with recovery and removal checks, so a transfer in the first hclk
  cycle after hresetn rises is accepted.
* hresetn clears an hclk register (host_active) at once, and the register
  sets again on the first hclk edge after release. Its output reaches core_clk
  only through a plain two-flop synchronizer (sync_bit), on both edges, so the
  crossing starts at a register and not at the pin. The synchronized level
  acts as a synchronous clear (host_clear) and never clears core_clk registers
  asynchronously.
* core_rst_n reaches hclk the same way and acts there only as the synchronous
  clear core_clear_h.
* test_mode = 1 bypasses every reset synchronizer, so the raw reset reaches the
  registers in shift.

The reset of one domain alone is specified in section 11.


3 Data flow
-----------

One complex sample arrives at each port every four core cycles, and all four
ports run at once. After decimation by eight a port produces one sample every
32 core cycles (4 MS/s). The snapshot buffer collects S decimated samples into
one of two SRAM banks while the correlator reads the other bank. Each
correlator lane dumps a 48-bit result at the end of every integration window
of W decimated samples. The results of all ports are aligned by window and
hypothesis, combined, decided into bits, and classified once per slot.

The DSP units (dc_remove, lms_canceller, decimator, snapshot_buffer and
correlator) advance only while the port's cap_run is high. q_scheduler holds
cap_run low while the reader transmits, so a clock opened for a register
access changes no DSP state, and canc_code holds except by a CANC_FORCE load.
A sample read from the FIFO before cap_run fell is processed in full before
the port's gate can close (section 4.8).


4 Port partition (rx_port)
--------------------------

The port's units are listed below in the order of the data flow.

================  ===================  ==============================================================================
Unit              Clock                Function
================  ===================  ==============================================================================
adc_capture       adc_clk              pin registers for adc_data and adc_valid, drop counter
adc_fifo          adc_clk to core_clk  8-entry, 24-bit asynchronous FIFO with Gray pointers
dc_remove         core_clk (gated)     first-order DC removal on I and Q, 16-bit output
lms_canceller     core_clk (gated)     complex LMS leakage estimate, 10-bit I and Q codes on canc_code
decimator         core_clk (gated)     24-tap FIR, output every eighth input
snapshot_buffer   core_clk (gated)     two 512x32 SRAM banks used ping-pong
correlator        core_clk (gated)     HYPOTHESES lanes of template generator and 26-bit I and Q accumulators
port_control      core_clk (gated)     register slave, capture control, result serializer, status
================  ===================  ==============================================================================

The port's single clock gate (u_gate) sits at its core_clk pin and is enabled
by core_clk_en. Every core_clk register of the port and both SRAMs are on the
gated clock. The algorithms below are bit-accurate. All arithmetic is two's
complement, ``>>>`` is an arithmetic right shift (floor), and sat_N(x) clamps x
to the range -2^(N-1) to 2^(N-1)-1. One complex sample (I and Q, 12 bits each)
is consumed per FIFO read. A unit updates only when its input sample is valid
and the port's registered copy of cap_run is high.

4.1 ADC capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

adc_capture registers adc_data (I in [23:12], Q in [11:0]) and adc_valid on
every rising adc_clk edge. The registered pair is written into the FIFO when it
is valid, the port is running (cap_run synchronized into adc_clk) and the FIFO
has room. A valid sample that finds the FIFO full while the port is running
increments the drop counter, which crosses into core_clk for the DROPPED
register. Samples that arrive while the port is not running are discarded
without being counted.

The FIFO read side runs on the port's gated core_clk and reads nothing while
cap_run is low. When the registered cap_run rises, the read side waits 3 core
cycles so that its write-pointer synchronizer refreshes, then discards entries
one a cycle up to the write pointer seen at that moment (the flush), and then
delivers samples. Stale samples from before the transmission therefore never
reach the canceller. The read side delivers at most one sample every 4 core
cycles, and dc_remove, the canceller and the decimator rely on that spacing.

Sample 0 of a capture is the first sample that the FIFO delivers in or after
the cycle in which the port's registered cap_start is high.

stat_adc_stall counts core cycles without a delivered sample, only while the
read side is delivering, so the wait and the flush are excluded. The flag sets
after 64 such cycles, and clears on the next delivered sample or when cap_run
falls.

4.2 DC removal
~~~~~~~~~~~~~~

Each component (I and Q) is processed alone with k = DC_CFG.dc_shift (1 to
15). The accumulator dc_acc is 24 bits wide and resets to 0.

.. code-block:: text

   x16         = {x12, 4'b0}                                  16-bit signed
   y           = sat_16(x16 - (dc_acc >>> 8))
   dc_acc_next = dc_acc + (((x16 <<< 8) - dc_acc) >>> k)

The difference ``(x16 <<< 8) - dc_acc`` is formed at 26 bits before the shift,
and the sum is truncated back to 24 bits.

4.3 LMS canceller
~~~~~~~~~~~~~~~~~

The error is e = (y_i, y_q) from dc_remove, the loop gain h = (h_i, h_q) comes
from LOOP_GAIN (signed 8-bit each), and mu = LMS_CFG.mu_shift. The estimates
w_i and w_q are 28 bits wide and reset to 0.

.. code-block:: text

   p_i = y_i*h_i + y_q*h_q                                    25-bit signed
   p_q = y_q*h_i - y_i*h_q
   w_i = sat_28(w_i - (p_i >>> mu))
   w_q = sat_28(w_q - (p_q >>> mu))
   canc_code = {w_i[27:18], w_q[27:18]}                       registered

Writing CANC_FORCE with bit 31 set loads w_i = {CANC_FORCE[19:10], 18'b0} and
w_q = {CANC_FORCE[9:0], 18'b0} one cycle after reg_ack, and canc_code shows
the forced code one cycle later. The load takes effect whether or not the
port receives. A sample already in the last canceller stage at that time is
still applied on top of the forced value.

dc_remove registers its output one cycle after the FIFO output and updates its
estimate one cycle later. The canceller is pipelined over two product stages,
a step stage, the estimate and the code register, so canc_code changes 6
cycles after the FIFO output of the sample. The update for sample n is
complete before sample n+1 arrives. A sample read from the FIFO while cap_run
is high is processed in full, so canc_code can change up to 6 cycles after the
registered cap_run falls. The port stays busy until that update has loaded
(section 4.8), so its gate never closes on a half-done update. canc_code then
holds until cap_run rises again, except by a CANC_FORCE load.

4.4 Decimator
~~~~~~~~~~~~~

The decimator is a 24-tap FIR on y_i and y_q separately, with one output for
every eighth input. Inputs are counted from the capture start, and output m is
produced after input 8m+7 from inputs 8m-16 to 8m+7. Inputs before sample 0
count as 0, because the delay line is cleared at cap_start. The coefficients
are Q15 and symmetric, with a sum of 32768 (unity gain at DC).

.. code-block:: text

   c[0..23] = -73, -83, -92, -56, 92, 410, 928, 1625, 2425, 3205, 3828, 4175,
              4175, 3828, 3205, 2425, 1625, 928, 410, 92, -56, -92, -83, -73
   d = sat_16((sum over k = 0..23 of c[k] * y[n-k]) >>> 15)     n = 8m+7

The delay line, the fill counter and the correlator state are cleared at
cap_start. The decimator takes inputs only while the fill is running, and
output m is registered 6 cycles after input 8m+7 leaves dc_remove.

4.5 Snapshot buffer
~~~~~~~~~~~~~~~~~~~

Decimated samples {d_i[15:0], d_q[15:0]} are written to the fill bank at the
address of the sample within its snapshot. The first snapshot of a capture uses
bank 0, and the banks alternate from there. A snapshot closes when S samples
are written, or when the capture's window count is reached (cap_windows times W
samples in the capture). The capture then stops filling. stat_windows is the
number of complete windows filled since cap_start (samples filled divided by W,
rounded down) and is updated as samples are written.

A closed snapshot is read by the pass at one sample per cycle, and the next
snapshot fills the other bank meanwhile. Only the read of a window's last
sample waits, while the serializer still holds a dump or a dump is in flight.
A pass read reaches the correlator 4 cycles after it starts, and the window
dump loads one cycle after the last sample of the window.

An overrun is flagged only when a snapshot closes and the fill must go on
into the other bank while that bank's pass is still pending. The write that
would close the snapshot is then dropped, stat_windows holds, the fill, the
pass and the serializer stop, and STATUS[14] sets until the next cap_start. A
snapshot closed at the capture's end waits for the earlier pass without an
overrun, because no more samples are written. With W of at least H/8 an
overrun cannot occur (section 8.1), and at H = 17 every legal W (4 or more)
meets that.

4.6 Correlator
~~~~~~~~~~~~~~

Lane h (0 to H-1) has the frequency index fi = h >> 2 and the phase index
pi = h & 3. For the n-th decimated sample of the capture (n counts across
snapshots from 0), each lane forms a one-bit template and accumulates.

.. code-block:: text

   f_h        = (FREQ_BASE + fi * FREQ_STEP) mod 2^16
   phase_h(n) = ((pi << 14) + n * f_h) mod 2^16
   t          = phase_h(n)[15] ? -1 : +1
   acc_i     += t * d_i
   acc_q     += t * d_q                                       26-bit accumulators

After the W-th sample of window j (j = n / W, rounded down) every lane dumps
{sat_24(acc_i), sat_24(acc_q)} and restarts its accumulators from 0. A window
holds at most 127 samples of magnitude 32768, so the 26-bit accumulators never
wrap. The serializer sends the H results of window j in the order h = 0 to
H-1, with corr_win = j and corr_hyp = h. corr_last is 1 on h = H-1 of window
count-1, with the window count that holds when the result is offered. Each
result is offered for one cycle and repeated until taken (Arakan-RBB
Interface, section 5.3).

The template hardware keeps one phase accumulator per frequency index, and the
four lanes of an index take its top two bits plus their quarter-turn offset.
The frequency words are rebuilt in a registered chain, one index per cycle,
after a write of FREQ_BASE or FREQ_STEP.

At H = 17, lanes 0 to 15 cover the four phases of frequency indexes 0 to 3,
and lane 16 covers phase 0 of frequency index 4.

The template frequency in hertz is f_h times 4 MHz / 2^16, so a subcarrier of
BLF hertz needs a frequency word of BLF times 2^16 / 4 MHz. The reset value of
FREQ_BASE (0x0A3D) is 160 kHz and that of FREQ_STEP (0x0042) is 4.03 kHz.

4.7 Capture control
~~~~~~~~~~~~~~~~~~~

A capture runs from a cap_start pulse, which is sent only while cap_run is
high, until its window count is reached. Every capture starts at sample 0,
decimator output 0, window 0 and bank 0, with cleared accumulators, whatever
the previous capture did.

A capture ends at a window count, never at an arbitrary sample. cap_windows,
cap_slen_log2 and cap_wlen are latched at cap_start. A cap_windows of 0 gives
an empty capture with no result. A cap_start during a capture restarts it.

A later cap_stop sets the count to max(cap_windows, windows filled), where a
window completing in the same cycle counts as filled, so no filled window is
lost. The rules are as follows:

* If the new count equals the windows filled, the fill ends at once and the
  open snapshot closes with all its samples. Samples of an incomplete window
  are read by the pass but never dumped.
* cap_stop may also raise the count while the fill runs.
* cap_stop is ignored once the fill has ended, and in the cycle in which the
  fill reaches its count.
* If the count drops to windows already sent, no result carries corr_last.

q_scheduler always sends a stopping count that no port has passed
(section 5.4), so every port ends after the same window and sends the same set
of keys with corr_last on the last one.

The falling edge of cap_run aborts the fill, the decimator, the pass and the
serializer's store at once, and every result of that capture that has not been
sent is discarded. The port's busy term stays high until the abort is complete, so the
gate cannot close on a half-cleared capture, and no result of the aborted
capture appears after a later cap_start.

4.8 Port busy term
~~~~~~~~~~~~~~~~~~

stat_busy is registered, resets to 1, and is high while any of the following
holds:

* reg_req is high and not yet acknowledged,
* corr_valid is high, or the port is waiting to see whether its offer was
  taken,
* a pass or serializer content is pending, or an abort is not yet complete,
* the FIFO flush is running,
* a sample is leaving the FIFO, is in dc_remove's estimate update or is in
  any stage of lms_canceller (products, sum, step, estimate and code), or a
  forced code is loading,
* the port's registered cap_run is high.

The region's enable register loads stat_busy, so a term keeps the gate open
until the third edge after it falls. The cap_run term thereby covers a sample
that the FIFO delivers on the edge at which the registered cap_run falls, until
the sample's own term takes over.


5 Top (arakan_rbb)
------------------

The top's units are grouped below by the clock region that they sit in.

================  ====================  ===========================================================================
Unit              Region                Function
================  ====================  ===========================================================================
combine_xbar      combine               aligns the ports' results by window and hypothesis, two-entry skid per port
mrc_combiner      combine               per-port channel estimates and one pipelined complex multiplier
collision_detect  combine               detection, preamble search, bit decisions, CRC-16 check and slot class
q_scheduler       sched                 Gen2 Q-algorithm, command sequence, capture control, region decisions
inventory         sched                 1,024 records of 128 bits, hash index, lookup and insert, report writes
report_queue      sched (write), hclk   asynchronous queue from core_clk to hclk in the two-port SRAM
tx_interface      always-on             transmit skid buffer at the pins, transmission tracking
core_bridge       always-on             core side of the AHB handshake, address decode, target requests
clock_control     always-on             six enable registers, reset synchronizers
ahb_slave, csr    hclk                  AHB-Lite slave, hclk-side registers, hclk side of the handshakes
================  ====================  ===========================================================================

5.1 Combining crossbar
~~~~~~~~~~~~~~~~~~~~~~

combine_xbar takes corr_* from every port and keeps a two-entry skid per port.
corr_ready is registered as "the skid is not full after this edge". Ports
outside comb_mask have their head dropped every cycle.

A set pops only when every masked port has a head, all masked heads hold the
same key {corr_win, corr_hyp}, and at least 4 cycles have passed since the
last set. The set takes set_win and set_hyp from the lowest-numbered masked
port, set_last as the OR of the masked heads' corr_last, and set_mask as
comb_mask at the pop. set_data_p is undefined where set_mask[p] is 0.

Keys are ordered by window, then by hypothesis. If every masked port has a
head but the keys differ, the results with the lowest key cannot be completed
any more. Every masked port whose head holds the lowest key drops it in that
cycle, and align_error sets. align_error is sticky, is cleared only by
core_rst_n, and reads as SLOT_STATS[24]. The xbar never waits for a key that
has been passed, and a port dropped from comb_mask no longer holds a set back.
With the capture rules of section 4.7, align_error never sets in normal
operation.

Every combine unit treats cap_start and a low cap_run_any as a flush, held
while cap_run_any is low. The skids empty with corr_ready high, so a late
result is taken and dropped, and the pipeline valids, the estimate flags and
the decode state clear. busy_xbar stays high until the flush is complete.

5.2 Maximal-ratio combiner
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each port p and hypothesis h, the channel estimate is taken from the first
window of the capture where ``|r_i| + |r_q|`` of that port and hypothesis
exceeds THR_CHAN. The 25-bit sum is compared unsigned and strictly greater
against the 32-bit threshold. The estimate is ch = (r_i[23:16], r_q[23:16]),
two signed 8-bit values, and it is used from the window that sets it onwards,
that window included. A flush clears only the flags that mark an estimate as
set, and the values stay until overwritten.

.. code-block:: text

   z_i = sum over p of (ch_i*r_i + ch_q*r_q)                  36-bit signed
   z_q = sum over p of (ch_i*r_q - ch_q*r_i)

The sums run over the masked ports that hold an estimate. A set with no such
port gives z = 0, and a hypothesis of H or more contributes 0. One pipelined
complex multiplier of six stages serves all ports, one port per cycle, which is
why the xbar sends at most one set every 4 cycles. z_valid follows set_valid
by 9 cycles.

5.3 Collision detection
~~~~~~~~~~~~~~~~~~~~~~~

collision_detect works on one capture at a time.

.. code-block:: text

   e(w,h) = min(|z_i| + |z_q|, 2^32 - 1)
   b(w)   = argmax over h of e(w,h)                           lowest h on ties

A window closes when a result with hypothesis H-1 or with z_last arrives, or
when a result of another window arrives. Results of a window arrive in
increasing h, and only a strictly greater e replaces the best, so ties keep the
lowest hypothesis.

Detection is the first window r with e(r, b(r)) > THR_DETECT, and the reply's
hypothesis is h* = b(r). The decision axis is I if ``|z_i| >= |z_q|`` at
(r, h*), and Q otherwise. The sign of a component is its MSB, so zero counts
as positive. From window r on, the sign s(w) of the axis component of z at
(w, h*) is kept for every window. If h* is missing from a window, s(w) is the
sign of the previous window.

A Gen2 Miller reply starts with a pilot of P data-0 symbols, followed by the
preamble 010111, the data bits and a closing dummy 1. P is 4, or 16 when the
capture's TRext is 1. Each window holds half a symbol, and a symbol's bit is
the XOR of the signs of its two windows. The preamble search keeps the last 16
signs. At the close of every window w >= r+15 it forms 8 bits from the pairs
(w-15, w-14) to (w-1, w), each the XOR of its pair, and compares them with
00010111 (the last two pilot symbols and the preamble, oldest bit first). The
first window that matches is the preamble's end, w_end. A check at every
window tries both ways of pairing the half-symbol windows, and only the pairing
aligned to the symbols matches.

The preamble must end by window r+2P+15. When detection falls on the first
pilot window, the preamble ends at r+2P+11. A reply that starts inside a window
can be detected one window early. The bound adds one symbol more (two windows)
and one window for the spread of the reply's start, so up to 4 windows of
noise above THR_DETECT ahead of the pilot are tolerated. The earliest end that
the search can see is r+15, a detection two pilot symbols before the preamble.

Data bit k (k = 0, 1, ...) is the XOR of s(w_end+1+2k) and s(w_end+2+2k).
Bits shift in at bit 0, so the first bit ends at bit expect_bits-1 of
slot_bits. The CRC-16 runs one bit at a time as the bits are decided.

The collision count is the number of windows w > w_end with b(w) != h*, up to
the window that completes the last bit, so only data windows count. It
saturates at 127. The slot is collided when the count exceeds COLL_LIMIT.

det_valid pulses with det_win = w_end when the preamble is found. slot_valid
pulses once per capture, at the first of the following events:

* the close of window w_end+2N, when N = expect_bits bits are decoded
* the close of window r+2P+15 without a match
* corr_last

With expect_bits = 0 the result comes with det_valid. slot_bits and
slot_class hold until the next cap_start. busy_cd is high from detection to
the slot result. The class is given by the table below, where the first row
that applies holds.

===============================================  =================  =================
Condition                                        RN16 capture       EPC capture
===============================================  =================  =================
no detection                                     EMPTY (0)          EMPTY (0)
detection, but no preamble found                 NO_PREAMBLE (3)    NO_PREAMBLE (3)
more than COLL_LIMIT data windows off h*         COLLIDED (2)       COLLIDED (2)
capture ended before all bits were decoded       COLLIDED (2)       COLLIDED (2)
CRC-16 residue is not 0x1D0F                     not checked        COLLIDED (2)
otherwise                                        SINGLE (1)         SINGLE (1)
===============================================  =================  =================

An RN16 reply has 16 bits. An EPC reply has 128 bits ({PC, EPC, CRC}), and the
Gen2 CRC-16 (preset 0xFFFF, polynomial 0x1021) over all 128 bits must leave the
residue 0x1D0F.

5.4 Scheduler and slot sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

q_scheduler runs inventory rounds while CTRL.run is 1. A round starts with
QUERY and has 2^Q slots, and each later slot starts with QUERYREP, or with
QUERYADJUST when Q has changed. Each slot runs as follows:

1. The command is offered to tx_interface, and the scheduler waits for tx_done.
2. The ports in the read zone are opened at the edge k that samples tx_done.
   cap_run, cap_run_any and comb_mask follow at k+2, but not while tx_busy is
   high, and cap_start at k+3, with cap_windows = the RN16 window count,
   expect_bits = 16 and expect_trext = QCFG.TRext.
3. Two cycles after the first det_valid the scheduler forms the stopping count
   max(det_win + 2*expect_bits + 1, max over the running ports of
   stat_windows + 2) and sends it with cap_stop, only if it is lower than the
   current count. Because det_win is the preamble's end, the count ends the
   capture right after the data.
4. On slot_valid, cap_run falls. EMPTY, COLLIDED and NO_PREAMBLE update the
   Q-algorithm and go on to the next slot. NO_PREAMBLE (3) is treated as
   COLLIDED.
5. SINGLE sends ACK with the RN16, waits for tx_done, and runs a second capture
   with the EPC window count and expect_bits = 128.
6. A SINGLE EPC capture requests an inventory insert and the next slot follows.
   Any other EPC result raises Qfp by C, as a collided slot does, sends NAK,
   waits for tx_done, and goes on to the next slot command with no capture.
   The ACK of such a slot went to more than one reply, or to a broken one:
   replies that sum within one phase lane can pass the collision rule of
   section 5.3 and decode as one RN16 that no tag sent.

CAPCFG, CAPCFG2, QCFG.TRext, THR_DETECT, THR_CHAN and COLL_LIMIT are sampled at
the edge that raises cap_start and hold for the whole capture. For 7 cycles after
cap_start the stall flags and window counts are ignored, because the ports and
the maximum pipeline may still hold values of the previous capture. After that
a port whose stall flag is set leaves comb_mask for the rest of the capture.

collision_detect raises slot_valid at corr_last at the latest, so every
capture ends with a class. With a reply timeout set (CAPCFG2[25:16] not 0),
once the largest stat_windows of the running ports reaches the timeout before
det_valid, cap_stop is sent with cap_windows = that maximum + 2, once per
capture. The slot then ends EMPTY, or NO_PREAMBLE if a reply was detected but
its preamble not found. The timeout runs until the preamble is found, so it
must cover T1, the pilot and the preamble. If every port of a capture has been dropped
from comb_mask, the slot ends EMPTY at once. slot_valid outside a capture is
ignored. SLOT_STATS counts the results of RN16 captures only, so a slot whose
EPC capture ends in NAK counts as SINGLE.

C, the session, the target, dr, M and TRext are loaded from QCFG at every
QUERY. QUERYREP and QUERYADJUST carry the session of the round's QUERY. The
reset values of THR_DETECT and THR_CHAN (Arakan-RBB Interface, section 4.3)
assume no signal scale, so the host sets both before the first round.
Clearing CTRL.run lets a command already offered, or an ACK or NAK already
decided, go out and run to tx_done. It aborts a wake or a capture by lowering
cap_run and starts no new capture or slot. Setting CTRL.run starts a new round
with QUERY, after a clear walk in progress has finished. A clear and a new set
of CTRL.run that both fall within one command's transmission are not seen,
and the rounds go on.

The Q-algorithm follows Gen2 Annex D in steps of 1/16. Qfp is an 8-bit value
with four fraction bits, and C is the QCFG.C of the round's QUERY in
sixteenths. Qfp is loaded with QCFG.Q (16 x QCFG.Q in its bits) at the first
QUERY after CTRL.run is set and at the first QUERY after any write to QCFG,
and that QUERY carries QCFG.Q. Otherwise Qfp carries over from slot to slot
and from round to round, and every other QUERY carries round(Qfp). The Q of a
QUERY sets the length of its round.

.. code-block:: text

   EMPTY:                  Qfp = max(0, Qfp - C)
   COLLIDED, NO_PREAMBLE:  Qfp = min(15.0, Qfp + C)
   SINGLE, EPC SINGLE:     Qfp unchanged
   SINGLE, EPC not SINGLE: Qfp = min(15.0, Qfp + C)   before the NAK
   Q                     = round(Qfp) = Qfp[7:4] + Qfp[3]      0.5 rounds up

Within a round, when round(Qfp) differs from the Q last sent, the next slot
command is QUERYADJUST (up or down) and the slot count of the round starts
again at 1 with 2^Q slots. Otherwise the command is QUERYREP. After 2^Q slots
of a round, a new QUERY starts the next round, and a finished round takes
precedence over an adjust. The round length uses the Q of the last QUERY or
QUERYADJUST.

The scheduler holds at most one transmit command outstanding. It offers a
command only with cmd_ready and sends no other until tx_done. cap_run rises
only after tx_done and falls before any transmit. busy_sched is the registered
OR of a scheduler state other than idle, a busy inventory, an insert pending or
in flight, and the inv_req and inv_clear pulses, and open_sched is the
registered CTRL.run.

5.5 Transmit interface
~~~~~~~~~~~~~~~~~~~~~~

tx_interface is a two-entry skid buffer on the always-on branch. tx_cmd_valid
and tx_cmd_data come from registers, and tx_cmd_ready enters a register and
never reaches tx_cmd_valid combinationally. The outside encoder accepts a
command only while idle, drops tx_cmd_ready in the cycle after the transfer and
holds it low until the command's last bit has left the antenna. tx_interface
registers both pins and so learns of a transfer one cycle after it. tx_cmd_valid
therefore stays high for one cycle after the transfer, which the encoder rule
makes harmless, and that cycle is never taken as a second transfer. tx_busy
rises then and stays high until the registered tx_cmd_ready is seen high again
at least 2 cycles after the transfer. tx_done pulses in the cycle in which
tx_busy falls, so the scheduler knows when each transmission ends. cmd_ready is
low only while both entries are full and during reset.

5.6 Inventory and report queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Record r (0 to 1023) is 128 bits, {PC[15:0], EPC[95:0], CRC[15:0]}. It is held
in the SRAM pair 0 and 1 when r[9] is 0, and in the pair 2 and 3 otherwise, at
address r[8:0], with the high 64 bits in the even SRAM and the low 64 bits in
the odd one. The hash index holds 512 words of two 16-bit slots
{valid, tag[4:0], index[9:0]}. A new EPC takes the next free record, index
INV_COUNT, and reports new = 1.

The hash is the CRC-16 (polynomial 0x1021, preset 0xFFFF, MSB first) of the
96-bit EPC, record[111:16].

.. code-block:: text

   word address = crc[8:0]
   tag          = crc[13:9] ^ {3'b000, crc[15:14]}

The probe reads one hash word a cycle after the SRAM's two-cycle latency and
looks at slot 0 before slot 1. It stops at the first empty slot or at a slot
whose tag matches. A tag match is confirmed by reading the record's EPC, which
takes 4 cycles. On a mismatch the probe goes on at slot 1 of the same word or
at the next word. A known EPC keeps its record, and its report carries the
128 bits received, the stored index and new = 0. An unknown EPC that finds no
free slot after all 512 words is not stored, and is reported with full = 1,
index 0x3FF and new = 0. This happens only when the inventory holds 1,024
records, and full is 0 in every other report.

The inventory clear (CTRL[8]) walks the 512 hash words writing 0, in 512
cycles, and sets the record count to 0. The same walk runs once after
core_rst_n is released, because the SRAM contents are undefined at power-up,
so inv_busy and inv_clearing reset to 1. A pending clear is served before a
pending insert. inv_done pulses for inserts only.

Each tag read writes one report of 5 words into the queue, the header
{8'hA5, new, port_mask[3:0], 8'b0, full, record_index[9:0]} followed by the
128-bit record in 4 words, most significant first. The inventory checks once that
rq_wr_free is at least 5 and then writes the 5 words back to back. A report
that does not fit is dropped, RQ_DROPS counts it and rq_wr_drop pulses, which
sets STATUS[2].

The queue is the two-port SRAM of 512 words, written by port A on sched_clk and
read by port B on hclk, with 10-bit Gray pointers synchronized both ways.
rq_wr_free is exact for the queue's own writes and errs low while reads are
crossing, and rq_rd_level is exact after each pop. The write side holds
rq_wr_free at 0 while host_clear is high or the core side is not ready.

5.7 AHB bridge
~~~~~~~~~~~~~~

ahb_slave and csr answer the hclk-side registers themselves. For a core-side
address they raise a request toggle (hreq_toggle) with the write flag, address
and data held stable, and the core side answers with an acknowledge toggle and
stable read data and error flag. Each toggle crosses by a two-flop
synchronizer, and the data fields are qualified by it. core_bridge decodes the
address and drives one target with the reg_* protocol (request held until a
one-cycle acknowledge). The targets are the sched registers and the four
ports. core_bridge answers CYCLES and unmapped core addresses itself. The
sched target acknowledges every word index and reads 0 for indexes 12 to 63,
which core_bridge never sends.

core_bridge raises core_ready for csr and report_queue only when the core side
is out of reset, host_clear is low, and the hclk side has confirmed its own
clear. csr reports that clear with clear_done_h, which resets to 1, and
core_ready rises 2 core cycles after clear_done_h is seen. In hclk,
core_clear_h rises straight from the synchronizer of core_ready and falls 4
hclk cycles after core_ready is seen, when the queue pointer crossings have
settled. STATUS[0] is the inverse of core_clear_h. cack_error resets to 1, so
an answer that a reset cut short reads as ERROR.

When host_clear rises while a target holds its request, core_bridge drops the
request at once, marks the target stale and keeps its pending bit high, so its
region stays open, and swallows its late acknowledge. No new access starts
until every stale target has acknowledged or 127 core cycles have passed.


6 Memories
----------

All 14 SRAMs are the kit's, each behind a wrapper whose macro instance is named
u_macro. BIST inputs are tied inactive, A_DLY and B_DLY are tied high, and byte
masks are tied high. Read data appears after the clock edge of the read and is
registered directly by the user, with no logic in front.

=====================  ================================  ========================  ================  ===================
Use                    Macro                             Count                     Size (um)         Clocks
=====================  ================================  ========================  ================  ===================
snapshot ping-pong     RM_IHPSG13_1P_512x32_c2_bm_bist   8 (2 per partition)       416.64 x 191.34   port gated core_clk
EPC records            RM_IHPSG13_1P_512x64_c2_bm_bist   4                         784.48 x 191.34   sched_clk
hash index             RM_IHPSG13_1P_512x32_c2_bm_bist   1                         416.64 x 191.34   sched_clk
report queue           RM_IHPSG13_2P_512x32_c2_bm_bist   1                         685.49 x 219.77   A sched_clk, B hclk
=====================  ================================  ========================  ================  ===================

Every pin of these macros is on the bottom edge on Metal2, and their
obstructions cover Metal1 to Metal4. They are placed R0 or MX only, in facing
pairs (R0 above MX) around a band that holds the registers on their pins.


7 Clock structure and region gating
-----------------------------------

A planned trunk carries core_clk from the north-edge pin to six regional gates.
Every gate is sg13g2_slgcp_1 behind the clock_gate wrapper, with its SCE pin on
scan_en.

==============  =====================================  ============  =====================================================
Region          Gate                                   Enable        Contents
==============  =====================================  ============  =====================================================
port0..port3    u_portN/u_gate, within 20 um of pin    en_port[N]    all core_clk logic of the partition, its two SRAMs
combine         u_gate_combine, beside the combiner    en_combine    combine_xbar, mrc_combiner, collision_detect
sched           u_gate_sched, at the strip's east end  en_sched      q_scheduler, inventory, report queue write port
always-on       none                                   none          clock_control, core_bridge, tx_interface, reset synchronizers
==============  =====================================  ============  =====================================================

7.1 Gating policy
~~~~~~~~~~~~~~~~~

The six enable registers sit in clock_control on the always-on branch. Each
is a library flip-flop instantiated in the RTL that holds the complement of
the enable, resets to 0 and drives its gate's enable pin from its Q_N output,
so no inverter stands between register and gate, only wire and buffers. Every
enable is therefore 1 during and after reset. Every cycle each enable loads
the OR of three terms:

* the scheduler's registered open decision for the region,
* a register request pending for the region (request high and not yet
  acknowledged), from core_bridge,
* the region's busy term.

A port is open while CTRL.run is 1, the port is in the read zone and a capture
phase is under way. The combine region is open while a capture is pending, and
sched is open while CTRL.run is 1. While host_clear is high, the sched enable
is held at 1 so that the report queue's write pointer is cleared. A region
therefore closes only once it is idle, and only the closing waits.

When an open decision rises at edge k, the enable register is 1 after edge k+1
and the gate passes edge k+2, inside the required third edge. q_scheduler
raises open_port[p] at least 2 cycles before cap_run_p rises, so the port's
registered copy of cap_run sees a running clock. A port that opens for a
register access alone changes no DSP state, because its cap_run stays low.

The busy terms of the regions are listed below.

==========  ==========================================================================================
Region      Busy while
==========  ==========================================================================================
port N      stat_busy (section 4.8): a request, result, pass or flush in flight, a sample leaving the
            FIFO or in DC removal or the canceller, or the registered cap_run high
combine     busy_xbar, busy_mrc or busy_cd, high with a set, sum or slot class in flight or a flush not
            complete
sched       a scheduler command or capture step in flight, inventory busy, or a report write in flight
==========  ==========================================================================================

7.2 Clock latency budget
~~~~~~~~~~~~~~~~~~~~~~~~

The trunk is a tree of placed buffers on Metal5 and TopMetal1 with double
width and spacing. Its six ends are not symmetric, so it is built as a star of
branch buffers from one root under the north pin rather than an H-tree. It ends at the four partitions' core_clk pins and at the two
top gates, and it is balanced to each gate's clock pin, with each partition's
pin-to-gate delay taken from its timing view. The tree builder works only below
the gates and on the always-on branch, with leaf clusters of 8 at most. The
budget at the slow corner is given below.

============================================  =========================================
Segment                                       Budget
============================================  =========================================
core_clk pin to the six gates (trunk)         2.0 ns, spread 0.1 ns planned, 0.25 ns required
gate to registers                             2.8 ns, a local gate and its subtree included
gate to SRAM clock pins                       0.2 to 0.3 ns less than to the registers on their pins
core_clk insertion, all registers             4.8 ns planned, 5.1 ns required
core_clk skew, all registers of every level   0.7 ns required, 0.55 ns in release 3.0
adc_clk insertion                             1.5 ns planned, 3.0 ns required
hclk insertion                                4.6 ns
adc_clk and hclk skew                         0.5 ns
============================================  =========================================

At least 90% of the core_clk registers sit behind a regional gate. About 300
always-on registers stand against over 20,000 gated ones. A local gate below a
regional one (section 15.3) adds its own delay and a subtree of its own, about
0.5 ns at the slow corner, and the tree builder balances the registers left on
the regional gate against those behind local gates, so that skew stays within
0.7 ns.

Release 3.0 holds the overall core_clk skew to 0.55 ns, so that every region
lies in one window. The tree stage brings each top region to the partitions'
mean register arrival on estimated wires, and the top's routed layout misses
that by up to 0.64 ns, most at the always-on registers, which stretch from
the strip to the column's south end. The top's clock ECO therefore measures
each region on extracted wires and takes off the end of its delay chain (the
always-on branch's pads, the buffers below the combine and sched gates) the
stages that bring its mean nearest the partitions' mean, and then repairs
the paths between regions with the routing stage's margins.

Each SRAM clock pin is hung on the built tree through a feed cell beside a
tree net's driver and a buffer beside the pin, aimed at 0.35 ns before the
mean of its registers, because routing can take up to 0.15 ns off the offset
and the routed step can delay a pin but hardly bring it forward. On the
routed layout, a pin outside 0.235 to 0.265 ns gets the buffer size and place
that bring it nearest 0.25 ns, then, if still early, one more cell between
its buffer and the pin. Hold into the SRAMs is repaired after this trim, on
the clocks that stay.


8 Rates and latencies
---------------------

8.1 Throughput
~~~~~~~~~~~~~~

A snapshot of S decimated samples takes 32 S core cycles to fill. The pass
reads one sample per cycle, but the top takes one result from each port every
4 cycles and a window yields H results, so a pass takes 4 H S / W cycles. The
pass fits in the next fill whenever W >= H/8. The shortest window is therefore
W = max(4, ceil(H/8)), which is 4 at the set H = 17 and would be 5 at H = 40.
The shortest snapshot is S = 32 (cap_slen_log2 = 5) and the longest S = 512.

The locked goals are a sustained 4.00 core cycles per consumed sample on the
slowest port and no dropped sample, both counted over cap_run-high time only.
The workload figures are defined in section 12.

8.2 Supported BLF range
~~~~~~~~~~~~~~~~~~~~~~~

A window holds half a data bit. For Miller encoding with M subcarrier cycles a
bit, W = M x 2 MHz / BLF decimated samples, which must be a whole number
between the shortest window and 127. The supported BLF range is 40 kHz to
320 kHz, with M = 2, 4 or 8. The upper limit is set by the T2 budget below and
the lower by the 127-sample window. The table gives examples.

=========  =====  =====  ==============
BLF        M      W      Frequency word
=========  =====  =====  ==============
40 kHz     2      100    655
160 kHz    4      50     2621
250 kHz    2      16     4096
320 kHz    4      25     5243
320 kHz    8      50     5243
=========  =====  =====  ==============

Where the quotient is not a whole number (M = 2 at 320 kHz gives 12.5), the
windows drift across the reply, and that M is not supported at that BLF.

The reset values pair with the 160 kHz row. QCFG.M resets to 2 (M = 4),
CAPCFG.W to 50 and the ports' FREQ_BASE to 0x0A3D. To read tags at 160 kHz the
host sets the two thresholds (section 5.4) and also each port's FREQ_STEP
before CTRL.run. A FREQ_STEP of 0x0148 (a quarter cycle a window at W = 50)
suits that setting, and the reset FREQ_STEP does not (section 14). The reset
capture lengths are sized for that setting with TRext = 0, as shown below,
and a window lasts 12.5 us.

=====================================  ============  ===========
Part of the capture, in windows        RN16 capture  EPC capture
=====================================  ============  ===========
pilot, preamble and data, 2 (P+6+N)    52            276
closing dummy 1                        2             2
early detection allowed by the bound   4             4
T1 and margin                          22            22
reset capture length                   80            304
=====================================  ============  ===========

TRext = 1 lengthens the pilot by 12 symbols, so a host that sets it adds 24
windows to both capture lengths and to the reply timeout.

8.3 T2 budget
~~~~~~~~~~~~~

Gen2 allows at most T2 = 20 Tpri between the end of a tag reply and the
reader's next command. At the highest supported BLF of 320 kHz that is 62.5 us,
or 8,000 core cycles. The table gives an upper bound for each step after the
reply's last symbol.

==============================================  =====================  ======================
Step                                            Cycles                 S = 64, W = 8, H = 17
==============================================  =====================  ======================
fill to the stopping window (two windows)       64 W                   512
ADC pins, FIFO and FIR span (24 inputs)         104                    104
pass still running on the other bank            4 H S / W              544
pass of the last snapshot                       4 H S / W              544
combining, decision, command, tx_interface      16                     16
total                                                                  1,720
==============================================  =====================  ======================

The fixed part of 16 cycles runs from the last set popped by combine_xbar to
tx_cmd_valid of the ACK (Arakan-RBB Interface, section 6). With W = 8 and
H = 17 the longest snapshot that keeps the total under 8,000 cycles at
320 kHz is S = 256 (4,984 cycles). At lower BLF, T2 grows in proportion and
longer snapshots fit. The capture settings must meet

.. code-block:: text

   64 W + 104 + 8 H S / W + 16  <  20 x 128 MHz / BLF

The testbench's T2 run measures the real figure at 320 kHz (Arakan-RBB Design
Review, finding R11).


9 Floorplan
-----------

The die is a 2:1 rectangle with its long edges north and south. Release 3.0
lays both levels out again on an outline 11.4% smaller than release 2.0's
(3,598.56 um by 1,799.28 um at the top, 660.00 um by 1,538.46 um for the
partition), which left half of the partition's die and most of the strip's
east end and the lower east column without cells (run A1). The outline is
the smallest 2:1 die on the row and site grid whose regions hold their cells
at the densities planned below. flow/common/outline.tcl computes it from the
SRAM sizes in the kit's abstracts, the channel width, the margins and these
planned figures, and both levels' layout settings take their die and core
from it. Placement rows are 3.78 um high and sites 0.48 um wide, so every
size below is a whole number of rows or sites.

The planned cell areas are the standard-cell areas of release 2.0's final
layouts, fill left out (runs Y4 and Y5, by region in run A1). A region's
density is its cell area over its core, less the SRAMs and their row halos
(10 um beside and 2 um above and below each SRAM).

=====================  ==============  ==========  =================  ========
Region                 Cells (um2)     Planned     Outline gives      Units
=====================  ==============  ==========  =================  ========
rx_port core           487,300         71%         70.9%              all of the partition's
top strip              386,600         at most     55.2%              combine region, most of
                                       60%                            q_scheduler, clock_control
top east column        147,100         at most     38.5%              inventory, report queue,
                                       45%                            AHB, transmit, the rest
=====================  ==============  ==========  =================  ========

The partition is the densest region because its logic has the most setup
slack (0.624 ns in run Y4) and its global route used 31% of its tracks in
release 2.0. The strip keeps room for every correlator bus and the trunk,
and holds the combine region's 183,600 um2 and 28,700 um2 of q_scheduler.
The east column holds inventory (43,800 um2), the report queue, ahb_slave,
csr and tx_interface beside its SRAMs and at its south end, where the host
pins are. The placer puts each cell beside its loads, so these shares are
what release 2.0 placed, not fences. The layouts of release 3.0 came out at
71.5% in the partition, 54.3% in the strip and 48.0% in the east column
(run A2), the column over its plan because its logic grew with the repairs.

Both cores start above the 62% of the first outline. The partition's cells
at synthesis, their scan flops and its SRAMs fill 72.4% of its core, and the
top's fill 67.3% of the core left to them (the strip, the east column and the
port buffer rows).

The layout follows the data flow from the south pins northward.

* The four partitions stand in a row along the south edge in port order, west
  to east, all R0, separated by plain channels that hold no standard cells.
* Each partition has its ADC and canceller pins on its south edge, above the
  top's pins of that port, and its core_clk pin and the corr_*, reg_*, cap_*
  and stat_* pins along its north edge. Inside, the ADC capture and FIFO sit at
  the south edge, and the two SRAMs form one facing pair against a side edge.
* A strip north of the partitions runs over the full width. core_clk enters at
  the centre of the north edge and the trunk runs along the strip. The combine
  region sits at the strip's centre and q_scheduler at its east end. Every
  correlator bus runs in this strip, and no macro stands in it.
* The east column, east of port 3 from the south edge to the strip, holds the
  six top SRAMs as three facing pairs (EPC records 0 and 2, records 1 and 3,
  hash index and report queue) with the inventory logic beside them. Records 0
  and 2 hold the high half of every record and 1 and 3 the low half, so each
  pair's band takes one half's write data and read multiplexer locally. Its
  south end holds tx_interface and ahb_slave, whose pins are on the south
  edge.

9.1 Partition outline
~~~~~~~~~~~~~~~~~~~~~

The partition's width w follows from the top's width budget (section 9.2),
and its core height from its cells at 71% and its two SRAMs with their
halos.

.. code-block:: text

   rows  =  ceil((487,300 / 0.71 + 2 x 426.64 x 195.34) / (591.36 x 3.78))  =  382

The core is 1,232 sites by 382 rows (591.36 um by 1,443.96 um), and its
cells fill 70.9% of it less the SRAMs. A margin of 16 sites left and right
and two rows at top and bottom gives a die of 606.72 um by 1,459.08 um
(885,253 um2, 12.8% below release 2.0). No power ring is needed, because the
supply pins are the TopMetal1 straps.

The two SRAMs (416.64 um by 191.34 um) stand flush with the east core edge as
one facing pair, centred at three fifths of the core height, bank 0 in MX and
bank 1 in R0, with a register band of 14 rows between the two pin edges.
West of the pair 174.7 um of rows remain for the correlator, and the ADC
capture path keeps the whole south part. The clock gate u_gate stands on the
top row below core_clk.

The ADC and canceller pins are on the south edge in the top's order at a
4.80 um pitch. core_clk is at the centre of the north edge, with the register
and reset pins west of it and the result, capture and status pins east of it,
at a 2.40 um pitch (2.88 um in release 2.0, which the narrower die no longer
holds). The twelve scan and test pins are on the west edge, the
highest 30 um below the north-west corner.

9.2 Width and height budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row of partitions, the channels, the east column and the core margins set
the die width W. The partition, the rows of port buffers under it, the strip
and the margins set the height H.

.. code-block:: text

   W  =  4 w + 3 c + e + 2 m
   H  =  2 m' + r + h + s
   W  =  2 H

A 2:1 die with these margins lies on the grid when it is 63 n sites wide and
4 n rows high. For each n from the smallest up, w is the widest whole number
of sites that leaves the east column its widest SRAM (784.48 um) and a 39.2 um
corridor, h follows from section 9.1, and s takes the rest of the height. The
first n whose strip and column hold their cells within their planned
densities is 112, and the figures below follow from it.

=====  =====================  ===========  ==================================
Term   Meaning                Value        Note
=====  =====================  ===========  ==================================
w      partition width        606.72 um    1,264 sites
c      channel                39.84 um     83 sites, hard placement blockage
e      east column            825.12 um    1,719 sites, SRAMs 784.48 um wide
m      margin left, right     7.68 um      16 sites
h      partition height       1,459.08 um  386 rows
r      port buffer rows       11.34 um     3 rows under the partitions
s      strip                  207.90 um    55 rows, density 55.2%
m'     margin top, bottom     7.56 um      2 rows
W      die width              3,386.88 um  4 x 606.72 + 3 x 39.84 + 825.12 + 2 x 7.68
H      die height             1,693.44 um  2 x 7.56 + 11.34 + 1,459.08 + 207.90
=====  =====================  ===========  ==================================

W / H is 2.000 and the die is 5.74 mm2, 11.4% below release 2.0's
6.47 mm2 and within the 5.83 mm2 that the area recovery allows. At n = 111
the partitions would be 599.52 um wide and 1,477.98 um high, and the strip
of 173.88 um would hold its cells at 66.5%, over its plan, while n = 113
gives a die over 5.83 mm2. The column's three pairs take 1,357.9 um of its
1,470.4 um, which leaves 112.5 um of rows at its south end for the AHB and
transmit logic.

The strip is 26.5 um lower than in release 2.0, and the narrower partitions
shorten it by 211.7 um, so it keeps 83.5% of its release 2.0 area for
cells that took 46% of that area.

9.3 Placement of the top
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions stand three rows above the south core edge (y = 18.90 um), at
x = 7.68, 654.24, 1,300.80 and
1,947.36 um. The east column starts at x = 2,554.08 um. Its six SRAMs stand
flush with the east core edge as three facing pairs, each with a 14-row
(52.92 um) register band and three rows between pairs, as listed below.

=================================  ======  ========  ========
Instance                           Orient  x (um)    y (um)
=================================  ======  ========  ========
u_inventory.u_sram_record2         R0      2,594.40  1,285.20
u_inventory.u_sram_record0         MX      2,594.40  1,040.94
u_inventory.u_sram_record3         R0      2,594.40  835.38
u_inventory.u_sram_record1         MX      2,594.40  591.12
u_inventory.u_sram_index           R0      2,962.56  385.56
u_report_queue.u_sram              MX      2,693.28  112.87
=================================  ======  ========  ========

The report queue's pair is the lowest, next to the AHB logic at the column's
south end, and the EPC pairs stand right below the strip, next to the
scheduler at its east end. u_gate_combine stands at the strip centre
(x = 1,689.12 um) and u_gate_sched at its east end (x = 3,354.72 um), both on
the strip's middle row. The west-edge pins are at a 2.52 um pitch above the
partitions.


10 Budgets
----------

The paths below set the structure of the RTL and the floorplan. Figures are at
the slow corner unless stated. The core_clk period less its setup uncertainty
of 0.234 ns leaves 7.578 ns.

10.1 SRAM read path
~~~~~~~~~~~~~~~~~~~

Clock to A_DOUT is 6.38 to 6.56 ns at the expected load, and 6.89 ns with the
5% late derate. A_DOUT goes into a register within 50 um of the pin, with no
logic in front.

==========================================  ==========
Term                                        ns
==========================================  ==========
available (7.8125 less 0.234)               7.578
clock to A_DOUT with derate                 -6.89
capture register setup                      -0.30
clock OCV on 2.5 ns of separate clock path  -0.25
slack with equal clock arrivals             0.14
SRAM clock 0.2 to 0.3 ns early              +0.2 to +0.3
planned slack                               0.34 to 0.44
==========================================  ==========

SRAM input hold needs 0.85 ns on the address and up to 1.05 ns on the data at
the slow corner (0.34 and 0.41 ns at the fast corner). This costs about 0.9 ns
of delay cells an input, some 1,500 cells, which are counted in the cell
budget.

10.2 Gate enable path
~~~~~~~~~~~~~~~~~~~~~

A regional gate is clocked about 3 ns before the always-on register that
launches its enable, because the gate sits at the end of the trunk and the
register at a leaf. The route from clock_control to the farthest gate (about
1.6 mm) gets what is left of the period.

==========================================  ==========
Term                                        ns
==========================================  ==========
period                                      7.8125
launch clock later than gate clock          -3.0
setup uncertainty                           -0.23
register clock to output and gate setup     -0.9
left for the route                          3.7
==========================================  ==========

The enable register drives the gate with no logic in between. Every gating
check must show positive setup and hold slack at both corners in both modes.

10.3 ADC input path
~~~~~~~~~~~~~~~~~~~

ADC data and valid change 1.5 to 14 ns after adc_clk at the pin, in a
31.25 ns period, and are captured on the rising edge by the pin registers.
These budgets count from the clock at the pin, because the clock is forwarded
with the data. Setup has 31.25 - 14 - 0.94 = 16.3 ns plus the clock insertion
for the input path and register setup. Hold requires the data path to be
longer than the adc_clk insertion at the pin register less 1.45 ns
(1.5 ns less the 0.05 ns hold uncertainty) plus the register's hold time. With
the planned insertion of 1.5 ns little or no delay is needed.

10.4 Port budgets
~~~~~~~~~~~~~~~~~

All port budgets other than the ADC inputs count from the mean clock arrival
at the registers. The table gives the time left inside the block.

=================  ========  ================  ==================  ===============================================
Ports              Clock     External delay    Left in the block   Rule
=================  ========  ================  ==================  ===============================================
adc_data, valid    adc_clkN  1.5 to 14 ns      see section 10.3    pin registers beside the pins
canc_code          core_clk  3.5 ns out        4.08 ns             registers at the partition's south edge
tx_cmd_*           core_clk  3.9 ns in, out    3.68 ns             skid registers at the pins
AHB-Lite inputs    hclk      9 ns in           10.4 ns             hresetn included, with recovery and removal
AHB-Lite outputs   hclk      10 ns out         9.4 ns              hreadyout, hresp and hrdata registered
=================  ========  ================  ==================  ===============================================

Every input of the top is timed with an sg13g2_buf_4 driver and every output
with a 10 fF load. The partition's paths reach the top through its timing view,
whose arcs carry its internal clock latency. Crossings between clocks use Gray pointers,
handshakes and synchronizers only, each bounded by set_max_delay of 7.8 ns at
most without clock latency. corr_* and corr_ready cross up to 1.6 mm in one
cycle and are registered at both ends.

10.5 Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets split each core_clk period between the top and
rx_port. Every register of both levels is planned at the same insertion of
about 4.8 ns (2.0 ns of trunk and 2.8 ns below the regional gate), so both
levels count from the mean clock arrival at their own registers. An input
budget is the time after that mean edge at which the top delivers the signal
at the partition pin, and an output budget is the time that the top needs from
the partition pin to its own capturing register. The setup uncertainty of
0.234 ns comes off the partition's share. The budgets are given below.

=====================================  =========  ============  ====================
Ports                                  Direction  Budget (ns)   Partition share (ns)
=====================================  =========  ============  ====================
reg_req, reg_write, reg_addr,          input      0.0 to 3.5    4.08
reg_wdata, cap_*, corr_ready
reg_ack, reg_rdata, corr_*, stat_*     output     0.0 to 4.5    3.08
core_clk_en                            input      0.0 to 4.2    0.35 to the gate
canc_code                              output     0.0 to 3.8    3.78
adc_valid, adc_data                    input      1.5 to 14.0   counted from the pin
scan_in, scan_out                      both       40% of the    60% of the period
                                                  period
=====================================  =========  ============  ====================

The longest strip input is cap_* from q_scheduler at the east end of the strip
to port 0 at the west end, about 2.9 mm. About 0.6 ns of clock to output and
1.5 ns for the buffered route leave about 1.4 ns of the top's 3.5 ns as margin.
The partition's 4.08 ns holds the buffer tree of cap_start to the correlator
lanes behind the north-edge registers. The strip outputs leave registers at
the partition's north edge. The top's 4.5 ns covers the same route the other
way, the OR that stat_busy passes in clock_control, and the capture setup.

core_clk_en goes straight to the enable pin of the partition's gate, which
stands within 20 um of the core_clk pin and is clocked about 2.8 ns before the
partition's mean register edge. The gating check therefore ends at about
7.8125 - 2.8 - 0.23 - 0.25 (gate setup) = 4.55 ns after the mean edge. The
top needs the enable register's clock to output and up to 1.6 mm of route
(section 10.2), so its budget is 4.2 ns. The remaining 0.35 ns holds the
20 um route inside the partition and any growth of its gate-to-register
latency over 2.8 ns.

The canc_code registers stand at the partition's south edge above the top's
pins. The top's 3.5 ns at its pins plus about 0.3 ns for its output buffer and
the short route give 3.8 ns at the partition pin. The ADC inputs keep the
top's window, because the forwarded clock and the data take the same short
route from the top's pins to the partition's. Each scan pin has 40% of its
chain's clock period at each end. Every minimum is 0.0 ns, so hold at the
partition pins is checked against an edge at the mean arrival. The flat timing
script checks that the two levels' shares add up, because sign-off times each
level alone.

10.6 Static IR drop
~~~~~~~~~~~~~~~~~~~

Static IR drop is 3% per rail in total, because the levels' drops add. The
partition has 1.5% and the top 1.5%, and each level's sign-off limits hold its
own share.


11 Reset of each domain alone
-----------------------------

Every reset below may arrive at any time, including in mid-traffic. No port
accepts a transfer while the logic behind it is in reset, and the other side
recovers without outside help.

11.1 core_rst_n alone
~~~~~~~~~~~~~~~~~~~~~

* Every core_clk register of both levels and every adc_clk register is reset,
  and every gate enable goes to 1.
* canc_code goes to 0, tx_cmd_valid is low, and ADC samples are discarded.
* core_clear_h clears the hclk side of the AHB handshake and the report
  queue's read pointer, and the write pointer is reset, so the queue is empty.
* AHB accesses to core-side addresses end in the two-cycle ERROR response.
  An access already waiting ends so too, unless its answer reached the hclk
  side before STATUS[0] fell, in which case it completes with that answer
  (OKAY for a mapped register). hclk-side registers answer OKAY, with
  STATUS[0] = 0 and RQ_LEVEL = 0, and SCRATCH keeps its value.
* After release, STATUS[0] rises once the hclk side has seen the release, and
  core-side accesses are accepted from then on. The inventory clear walk runs
  first, so records from before the reset are gone.

11.2 hresetn alone
~~~~~~~~~~~~~~~~~~

* Every hclk register is reset asynchronously, including SCRATCH and the
  report queue's read pointer.
* In core_clk, host_clear is high from the synchronized hresetn. It clears the
  core side of the AHB handshake and the queue's write pointer, and holds the
  sched enable at 1. A target request already raised by core_bridge is
  withdrawn and its region is kept open. The target may still complete it, so
  a write in flight may or may not take effect. Its late answer is discarded,
  and no new request starts until that answer has come or 127 core cycles have
  passed.
* While host_clear is high, and until the core side is ready again, the queue
  has no room, so reports are dropped and counted in RQ_DROPS. Rounds, captures and transmit commands go on, and the
  sched and port registers keep their values.
* An AHB transfer in the first hclk cycle after hresetn rises is accepted. An
  hclk-side register answers OKAY after its usual wait state. A core-side
  address answers ERROR
  until STATUS[0] shows that the core side has seen hresetn released.

11.3 adc_clk
~~~~~~~~~~~~

adc_clk has no reset pin of its own, and its logic is reset by core_rst_n. An
ADC clock that stops during a capture leaves its FIFO empty. After 64 core
cycles without a sample stat_adc_stall sets, and the scheduler drops the port
from comb_mask for the rest of the capture, including the snapshot under way.
The other ports go on, and the slot is classified from them.


12 Verification figures
-----------------------

The top's sustained workload runs full inventory rounds, transmit included,
with all four ports in the read zone, and prints two figures.

==================================  ==================================================================================  ======
Figure                              Definition                                                                          Goal
==================================  ==================================================================================  ======
FIGURE cycles_per_sample            slowest port, CYCLES_RUN over SAMPLES_RUN deltas, two decimals, over a time in
                                    which cap_run stays high for at least 2,048 samples on every port                   4.00
FIGURE dropped_samples              sum over the ports of DROPPED deltas over the workload                              0
==================================  ==================================================================================  ======


13 Test structure
-----------------

Every register is a scan flop. Chains stay within one clock domain, never end
on a synchronizer's first stage, and are balanced within 10% inside a domain.
In shift, scan_en opens every clock gate through its SCE pin and test_mode
bypasses the reset synchronizers.

===========  ========================  =========================================================
Level        Scan pins                 Chains
===========  ========================  =========================================================
rx_port      scan_in[4:0], scan_out    4 on core_clk (chains 0 to 3), 1 on adc_clk (chain 4)
arakan_rbb   scan_in[24:0], scan_out   20 through the partitions (bits 5p to 5p+4 to port p),
                                       4 on core_clk and 1 on hclk of the top's own (20 to 24)
===========  ========================  =========================================================

All scan pins are declared in the RTL, with scan_out tied to 0 there, so that
LEF and RTL agree. The chains are stitched in layout after the first global
placement. In the first placement the partition's core_clk chains held 887 to
888 flops and its adc_clk chain 301, and the top's own core_clk chains held
1,130 to 1,131 flops and its hclk chain 229.


14 Known limitations
--------------------

The design follows the rules of this document. The following weaknesses of
those rules and of the testbench are still true after release 1.3, each
shown by the run named (the testbench's runs are described in the Arakan-RBB
Interface, section 9).

* The collision rule is weak for closely spaced lanes. Neighbouring lanes
  nearly tie when the lane step is small or the channel estimate is coarse,
  and a clean reply then counts many windows off h*. With port 0 alone at
  W = 4, a clean EPC reply counts more than 100 data windows off h*, against
  a COLL_LIMIT of 4. At 160 kHz the reset FREQ_STEP (0x0042) puts
  neighbouring frequency lanes 0.05 cycle a window apart, and a clean EPC
  reply can count tens of its 256 data windows off h* and be classed
  COLLIDED, so the reset FREQ_STEP reads an EPC only at some channel phases.
  With a FREQ_STEP of a quarter cycle a window (0x0148 at W = 50) the same
  reply is read. The testbench therefore chooses FREQ_STEP for each setting,
  trying first a quarter cycle per window below the reply frequency.
  test=reset_settings reads its tag with the reset FREQ_STEP at one fixed
  channel.
* Decisions are taken on whole windows, so a reply that starts a quarter
  window or more off the window grid puts two half symbols into some
  windows, and a clean reply is then often classed COLLIDED or NO_PREAMBLE.
  In test=preamble 6 of 16 starts in eighths of a window decode at W = 4.
* The reader offers its ACK as soon as the last data window is decided, 211
  core cycles after the last data sample at 320 kHz (test=latency), before
  the tag's dummy 1 has ended. The encoder must hold the Gen2 T2 minimum
  (Arakan-RBB Integration Notes, section 7).
* sat_24 can never clamp, because a window of at most 127 samples of
  magnitude 32768 stays below 2^23, and the partition's sampled mutants on
  the saturation survive (run U1). The saturation is kept as specified.
* The testbench's transmit encoder holds each command for 400 to 1,200 core
  cycles by opcode, and 40 in test=preamble and test=full, far shorter than a
  real Gen2 command, so round timings in simulation are shorter than on air.

14.1 Release 1.3 changes
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a functional change of release 1.2, made on its routed layout
in collision_detect, q_scheduler and inventory only. It removes the three
faults listed below.

=========================  ==========================================  ==========================================
Fault                      Release 1.2                                 Release 1.3
=========================  ==========================================  ==========================================
Gen2 pilot and preamble    decoding started at the detection window,   a preamble search after detection
                           so the pilot and preamble of a Gen2 reply   (section 5.3), decoding after the
                           were read as data bits                      preamble's end, NO_PREAMBLE (3) when
                                                                       the search fails, TRext in QCFG
Full inventory             an unknown EPC in a full inventory gave     header bit 10 (full) marks that report
                           index 0x3FF and new = 0, the same header
                           as a read of record 1023
Reset values               QCFG.M reset to FM0, which the ports        QCFG.M, CAPCFG.W and both capture
                           cannot receive                              lengths reset to the 160 kHz setting
                                                                       (section 8.2)
=========================  ==========================================  ==========================================

det_valid and det_win now mark the preamble's end, so the stopping count ends
a capture right after the data and the reply timeout covers the pilot and the
preamble. SLOT_STATS[31:25] counts the RN16 slots that end NO_PREAMBLE.

15 Power
--------

Release 2.0 keeps release 1.3's function and cuts its power on the
sign-off workload (func mode, typical corner, the final netlist's activity)
by at least 20% at each level: rx_port at most 21.5 mW and the top, with its
four partitions, at most 111.9 mW. Release 3.0 keeps release 2.0's gating on
a smaller outline (section 9) and may take at most 2% more power than
release 2.0 on the same workload: rx_port at most 14.2 mW (13.95 mW in run
Y4) and the top at most 89.8 mW (88.03 mW in run Y5). Shorter wires save
some clock and signal power, and denser rows cost some in detours and
repair buffers.

15.1 Where the power goes
~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.3 (runs P1 and P2) is summarised below. A
register clocked at 128 MHz takes about 4.7 uW at its clock pin whether or
not it loads, and in an open region every register is clocked on every
cycle. Register load duties are low: the correlator's registers change in
0.6% of the cycles on average, and only the sample-rate stages reach about a
quarter.

==========================================  ===========  ==================
Group                                       rx_port      top's own cells
==========================================  ===========  ==================
Registers (sequential)                      18.2 mW      22.7 mW
Clock tree buffers and wires                6.0 mW       9.1 mW
Combinational logic                         2.6 mW       0.5 mW
SRAMs                                       0.02 mW      below 0.01 mW
Leakage                                     0.006 mW     0.009 mW
Total                                       26.9 mW      32.4 mW
==========================================  ===========  ==================

With four partitions the top takes 139.9 mW.

15.2 Measures
~~~~~~~~~~~~~

Each measure below follows from the breakdown, with its estimated saving on
the workload. A saving is estimated as the registers' power times the share
of them put behind a gate times the share of cycles in which the gate stays
shut, less about 5 uW for each gate, which is clocked on every cycle.

==============================================  ============================================  ========================
Measure                                         Where                                         Estimated saving
==============================================  ============================================  ========================
Local clock gates on banks of low load duty     correlator accumulators, results, phases and  8.3 mW a partition
                                                frequency words
                                                port_control settings, counters, request and  2.1 mW a partition
                                                read data, serializer fields
                                                decimator, canceller and dc_remove stages     2.4 mW a partition
                                                snapshot buffer staging, FIFO words           0.7 mW a partition
                                                top units (combiner, crossbar, collision      15 to 18 mW
                                                detection, scheduler, inventory, queues)
Leaf trees behind shut gates                    every level                                   about 3 mW a partition,
                                                                                              4 mW at the top
Memory access discipline                        all SRAMs                                     none: already in place
Operand isolation                               canceller, correlator, combiner               none: see below
Sizing for power on paths with slack            every level                                   under 0.3 mW a partition
==============================================  ============================================  ========================

The estimates above are for a gate on every bank, about 75 in each
partition. The design merges banks by enable into few gates instead
(section 15.5), which gives up about 1 mW a partition, and release 2.0 leaves
the top's own units without local gates (section 15.5). The estimate is then
about 12 mW for rx_port and about 80 mW for the top with its partitions,
against the targets of 21.5 mW and 111.9 mW. The decimator's multiply and sum
stages are open in three of the four cycles of each sample. Sizing for power
is not applied in release 2.0: the layout's repairs size cells for timing
only, and its estimate is under 2% of the partition's power.

An SRAM is selected and written only on an access, and its address and write
data are held between accesses, as in release 1.3. The SRAMs take under
0.03 mW together, so their clocks are not gated: a gate in front of them
would save nothing that the breakdown shows and would move the 0.2 to 0.3 ns
clock offset that their read paths need.

The canceller's multipliers and the correlator's and combiner's adders read
registers that change only with a sample, and settings that change only on a
register write, so their operands already stand still between samples.
Operand isolation would add gates to the sample paths for no saving that the
breakdown can show, and none is added.

15.3 Local gates
~~~~~~~~~~~~~~~~

A local gate is the same library integrated gate as a regional one
(sg13g2_slgcp_1 behind the clock_gate wrapper), named u_cg_BANK inside its
unit. Its clock pin takes the unit's clock, which is a regional gate's output
(or adc_clk in a partition's FIFO), so every local gate sits below a regional
gate or on the always-on branch, and no clock passes through other logic.

* A gate's enable is true in every cycle in which a register of its bank may
  load, and each register keeps its own load condition behind the gate, so
  an enable that opens too often costs power but never changes a value.
* A bank has at least 8 register bits, and banks whose enables nearly
  coincide share one gate, whose enable is the OR of theirs.
* An enable is built from strobes and valid bits, or from a compare of at
  most about 16 bits with the value that the bank would load.
* A gate is held open while its unit's reset is asserted, so that every
  register takes its reset value at a clock edge too.
* SCE is driven by scan_en, so in shift every gate, regional and local, is
  open and every register is clocked. In capture and in func mode the
  enables decide.

The enable of a local gate is timed as a clock-gating check at the gate's
clock pin, in both modes at both corners, and the clock report lists each.
The tree builder builds a tree below each local gate, in leaf clusters of 8
at most, and the gates are placed among their registers.

The partition's local gates are listed below.

===========================  ==========  =====  ============================================================
Gate                         Clock       Bits   Enable, besides reset
===========================  ==========  =====  ============================================================
u_correlator.u_cg_lanes      port gate   975    capture start, pass sample or dump (phases, dump strobe,
                                                every lane's accumulators)
u_correlator.u_cg_results    port gate   816    dump inside a run (every lane's result)
u_control.u_cg_settings      port gate   92     register write
u_control.u_cg_offer         port gate   65     new offer of a result
u_control.u_cg_counts        port gate   96     take, sample or a clear (RESULTS, LAST_RESULT, SAMPLES_RUN)
u_decimator.u_cg_hold        port gate   35     sample taken
u_decimator.u_cg_partial     port gate   258    multiply steps, the clear after a run, the output's valid
u_canceller.u_cg_product     port gate   96     sample
u_canceller.u_cg_estimate    port gate   76     update step, forced load, the cycle after either (code)
u_dc_remove.u_cg_sample      port gate   132    sample or the update after it
u_fifo.u_cg_words            adc_clk     192    FIFO write
===========================  ==========  =====  ============================================================

15.4 Registers clocked on every cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers below stay on their region's clock.

==========================================  ===================================================================
Registers                                   Reason
==========================================  ===================================================================
Synchronizers (sync_bit) and reset          they must sample on every edge
synchronizers
Gate enable registers in clock_control      they open and close the regions
Registers on SRAM pins (select, address,    the SRAM's early clock is set against them (0.2 to 0.3 ns), and a
write data, read data)                      gate would move their clock
Control state (port_control strobes and     they change on most cycles of a capture, or are narrower than a
handshake, decimator phase and step,        bank
canceller and dc_remove stage bits, FIFO
pointers)
Snapshot fill and pass counters (84 bits)   they change in under 4% of cycles, and a gate would save about
                                            0.4 mW a partition; left clocked in release 2.0, with the
                                            partition about 10 mW under its target
Frequency words, capture and request        their enables would be wide compares, or they load on most
copies, dropped-sample counts, cycle        cycles of a run; left on the region's clock to keep the number
count, decimator coefficient and products,  of gated clocks low (section 15.5)
canceller sums and steps, snapshot sample
and window numbers, FIFO delivery word
ADC capture registers (adc_clk)             they load on every ADC strobe
==========================================  ===================================================================

15.5 Number of gates
~~~~~~~~~~~~~~~~~~~~

Every gated clock is a clock of its own in the sign-off simulation, and its
enable is evaluated with the clocks on every step. With a gate on every bank
(69 in each partition, 59 at the top) the partition's testbench ran at
1.1 ms of simulated time per second against 3.2 ms/s without local gates,
and the top's at 0.19 ms/s, so its test=full did not end within the
sign-off's 10 minutes. Banks are therefore merged by enable into 11 gates in
each partition, and enables with wide compares are not used. The
partition's testbench then runs at 2.4 ms/s. The power that this gives up is
the difference between the two estimates of section 15.2.

The top's own units were gated too, first with 59 gates and then with 14.
Both layouts missed setup at global route by about 1 to 2 ns: the combiner's
estimate update and the bridge's register data to the four partitions, whose
launch registers sat behind local gates. Release 2.0 therefore keeps the top's
own units on their regional clocks, as in release 1.3, and the top meets its
power target through the partitions. Gating the top's units, with a tree that
balances their gated and ungated registers and enables timed against the
deeper tree, is left for a later release.
