Arakan-RBB Design Review
========================

Arakan-RBB's plan was reviewed before design work, against the Arakan-RBB
requirements and the Arakan-RBB Architecture only. The review worked concrete
cases through the plan (floorplan areas, timing budgets, clock and power plans
and the design's own hazards) and kept only faults that it could show. Findings
R1 to R15 are those of the Arakan-RBB Plan Review. Findings S1 to S4 came from
a second review of the capture, reset and transmit rules, and their fixes are
part of the Arakan-RBB Specification. Findings C1 to C8 came from reading the
first full pass (layout, sign-off runs X1 and X2, clock report and flat
timing of run F1, the bench's mutant figures and the time CI took). Findings
E1 to E3 came from reading release 1.2 (sign-off configuration, mutant
figures and the Specification's known limitations) before the functional ECO
of release 1.3. Findings F1 to F3 came from reading release 1.3 before the
power recovery of release 2.0, and P1 to P6 from a review of the power plan
(Arakan-RBB Specification, section 15) against the release 1.3 breakdown and
the partition's gated RTL, before layout of the top. Findings G1 to G4 came
from reading release 2.0 (main at commit cea70c0) before the area recovery
of release 3.0.

The table gives each finding with its failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Runs named test=NAME
are runs of the top's testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two SRAMs side by side make a partition about 913 um wide, and four partitions need 3,773 um of a 3,700 um die
     - high
     - One facing SRAM pair per partition against a side edge, width budget 4 w + 3 c + e + 2 m (Arakan-RBB Specification, section 9.2)
     - floorplan check (partition, column and channel widths), first placement of both levels
   * - R2
     - Six top SRAMs (4,240 um of macros) do not fit along the 3,700 um north edge
     - high
     - Three facing pairs in the east column beside the inventory logic, no macro in the north strip
     - first placement of the top and its layout picture, floorplan check (macro orientation, empty strip)
   * - R3
     - Throughput goals counted samples dropped by design while the reader transmits
     - high
     - Samples are discarded uncounted while cap_run is low, both figures count cap_run-high time only, the workload transmits
     - test=workload, which prints FIGURE cycles_per_sample 4.00 and FIGURE dropped_samples 0
   * - R4
     - A region closes with work in flight, so a register access hangs, a held transmit command is taken twice, or the last pass is never classified
     - high
     - Each enable is the OR of open decision, pending request and busy, tx_interface is always-on
     - test=gating (registers of the closed ports 2 and 3 read and written during rounds, every capture classified although its last pass runs after the fill, a command held by the encoder while the reader stops is transferred once)
   * - R5
     - Register access to a closed port let the canceller adapt during transmit
     - medium
     - The DSP advances only with cap_run, a register wake opens the clock alone
     - test=canc, test=backpressure and test=saturate (port registers and canc_code polled during every transmission and unchanged), test=gating (SAMPLES_RUN and RESULTS of the closed ports stay 0)
   * - R6
     - No reset crossed between core_clk and hclk, so the host read stale queue words or an abandoned answer
     - high
     - Each reset is synchronized into the other domain as a synchronous clear of both queue pointers and handshake sides, ERROR until both are released
     - test=core_reset (core-side read cut by core_rst_n ends in ERROR, queue holding a report, RQ_LEVEL and RQ_DATA 0 during the reset, empty queue and inventory after it), test=host_reset (core-side read abandoned in its data phase, the next read returns its own data, RQ_LEVEL whole reports)
   * - R7
     - Synchronized hresetn lost an AHB write in the first cycle after release
     - high
     - hresetn is used directly in the hclk domain and timed with recovery and removal checks
     - test=host_reset (SCRATCH write and ID read in the first hclk cycle after release), recovery and removal checks at sign-off
   * - R8
     - A stopped ADC clock stalled combine_xbar and the reader
     - medium
     - stat_adc_stall after 64 core cycles, the port leaves comb_mask for the rest of the capture
     - test=stall (port 2 loses its clock in the RN16 reply, ACK and EPC decoded from the other three ports, report mask 1011, the port recovers when its clock returns)
   * - R9
     - FIFO flush on reopening used a frozen write pointer and replayed old samples
     - low
     - Wait 3 cycles for the synchronizer, then discard up to the write pointer seen
     - test=canc, test=backpressure and test=saturate (each capture compared with the model from the first sample sent after the transmission, no port consumes more samples than were sent)
   * - R10
     - corr_* had no flow control and 120 of 160 burst results were lost
     - high
     - Registered corr_ready, two-entry skid per port, one result a port every 4 cycles, W at least H/8
     - test=backpressure (W = 4, S = 32, RN16 and EPC decoded by the design, results counted and the last one compared with the model), test=workload at W = 16
   * - R11
     - 512-sample snapshots missed Gen2 T2 at 320 kHz
     - high
     - Snapshots of 32 to 512 samples, captures ended by window count, T2 budget (Arakan-RBB Specification, section 8.3)
     - test=latency, which measured 926 of 8,000 core cycles from the reply end to tx_cmd_valid of the ACK at 320 kHz (M = 4, W = 25, S = 64)
   * - R12
     - 24-bit correlator accumulators wrapped on full-scale input
     - medium
     - 26-bit accumulators saturated to 24 bits at each dump
     - test=saturate (full-scale tone over W = 127 compared with the model, largest result at least 4,000,000), sat_24 itself cannot clamp (Arakan-RBB Specification, section 14)
   * - R13
     - SRAM read budget left out capture setup and clock OCV
     - medium
     - SRAM clock pins 0.2 to 0.3 ns before their registers, budget counts setup and OCV (Arakan-RBB Specification, section 10.1)
     - clock report (SRAM clock offsets), routed timing at the slow corner
   * - R14
     - Balancing all chains within 10% forced about 86 chains
     - medium
     - Balance within a domain only, with 5 chains a partition and 25 at the top
     - scan shift simulation through every chain, scan check
   * - R15
     - canc_code registers seen at the partition's clock pin break the port skew bar
     - low
     - None. Sign-off leaves a hardened block's clock pin out of the mean, and the timing view carries the internal latency
     - flat timing of the canc_code and ADC paths across the hierarchy
   * - S1
     - cap_run fell in mid-pass, the pass froze and its results leaked into the next slot
     - high
     - cap_run falling aborts fill, pass and results in the port and combine_xbar before busy drops, every capture starts at sample 0
     - test=gating (captures ended by the reply timeout at S = 512 are all classified, RESULTS whole windows and equal on both ports), test=latency (reader stopped during the EPC capture, no command follows)
   * - S2
     - An early end gave the ports different window counts and combine_xbar hung
     - high
     - A capture ends at a window count, cap_stop sends at least the largest stat_windows plus 2, combine_xbar drops an older mismatching key with align_error
     - test=latency and test=stall (RN16 captures ended by cap_stop after detection, ACK and EPC correct), align_error not covered yet
   * - S3
     - hresetn alone cleared live core_clk logic asynchronously
     - high
     - hresetn enters core_clk through a two-flop synchronizer as the synchronous clear host_clear, which holds the sched gate open, and core_rst_n enters hclk as core_clear_h
     - test=host_reset, test=core_reset, reset check (four-state) and the crossing check at sign-off
   * - S4
     - The scheduler could not tell when a transmission ended
     - high
     - Encoder rule (ready low from the cycle after the transfer until the last bit has left), tx_busy and tx_done from tx_interface, cap_run only after tx_done
     - test=backpressure, test=canc and test=saturate (the encoder holds ready low until the testbench ends each transmission), test=workload, and in every run the encoder model checks that no command is offered during a transmission and that tx_cmd_valid and tx_cmd_data hold until the transfer
   * - C1
     - The bench saw the correlator lanes, the crossbar and the scheduler only through LAST_RESULT and the decoded outcome, so 12 of 30 mutants of the top and 7 of 30 of the partition survived
     - medium
     - Checks at the design's pins: a command-stream and Q-algorithm reference for every slot, exact SLOT_STATS, collided, NAK and repeat reads, a word-by-word queue drain with RQ_LEVEL, saturating and zero-gain canceller captures, a closed-port timing sweep, a port 0 stall, reads by port 0 alone, port 2 alone and ports 0 and 1 with estimates set in the detection window, unmapped core addresses, equal result counts on aligned ADC clocks and an insert behind a late clear walk (run B4). Bit-exact scoreboards of the partitions' boundaries and the combiner stand behind PORT_BOUNDARY_CHECKS, since the sign-off bench may not reach inside the design. The partition has a testbench of its own (ten runs at its pins against the reference model), since 5 of its 30 sampled mutants could not be reached through the top's pins
     - sign-off's mutant check: top 27 of 30 and 17 of 20 (Z5), partition 28 of 30 and 19 of 20 with its own bench (Z4); the nine survivors and their reasons are in the run records of B1 and B4
   * - C2
     - The partition's last whole run failed on the bench's gate-level run from the all-ones start, and its figures were never recorded
     - medium
     - The encoder model ignores the handshake while reset is low (a bench fault). The partition is run whole with --record from make signoff
     - the whole sign-off run of both levels from one make signoff, with its figures recorded (runs Y1, Y2, Z1, Z2)
   * - C3
     - Two east-column SRAM clocks lay outside 0.2 to 0.3 ns after routing (hash index 0.346, report queue 0.197 ns)
     - medium
     - The tree stage counts the clock report's registers and aims on slow-corner latest arrivals; after routing, each SRAM outside the window gets the SRAM-side buffer size, a delay cell or a place between feed and pin nearest 0.25 ns, and the feed cell is never resized, because routing its tree net again moved the registers below it by up to 0.06 ns. All 14 offsets lie within 0.220 to 0.281 ns
     - clock report (runs K1 to K5)
   * - C4
     - The partition's view gave core_rst_n only a setup arc, so the top reported u_port0..3/core_rst_n unconstrained
     - medium
     - The views label core_rst_n's checks (and hresetn's at the top) as recovery and removal, and the top's exception on the partitions' reset pins is gone
     - the flow gate's unconstrained rule (28 unread AHB inputs only), make model-check
   * - C5
     - The partition's grid had no core Metal5 straps, against the specification's grid on Metal5 and TopMetal1
     - low
     - A pair of 1.2 um Metal5 straps every 75.6 um midway between rails, joined to TopMetal1 only; overflow 49 to 35 tracks, 0 router violations, drop 0.064 to 0.066%
     - run K1 and sign-off's grid and IR checks
   * - C6
     - The top's sign-off setup slack was +0.067 ns against +0.464 ns flat, on the partitions' register answers to core_bridge
     - high
     - The flow, the flat checks and the views read one extraction scaled to each corner (capacitance 1.12 and 0.88) with the kit's via resistances, the routed repair extracts with the slow corner's rules and keeps 0.1 ns in hand. Sign-off setup +0.338 ns (run K4), +0.146 ns on the release build of 1.0 (V2) and +0.189 ns in run Z2
     - sign-off's slack check and flat timing (runs K2 to K4, V2, V3, Z2, Z3)
   * - C7
     - align_error (SLOT_STATS[24]) was read by no run, and no stimulus at the pins can make the ports' window keys differ
     - low
     - test=latency with PORT_BOUNDARY_CHECKS forces an older key on u_port1's corr_win and checks the drop of it and of the key passed, the flag, that a clear of the counts keeps it, and that the next slot reads the tag
     - test=latency with the define, in the simulator only, run by make boundary-bench in CI and make signoff (run B2), which refuses a crossbar that never raises the flag; the sign-off bench cannot reach it, so align_error stays uncovered there
   * - C8
     - CI took 2,692 s against an aim of 30 minutes
     - low
     - The function checks of both levels run beside the flow, and the equivalence proof beside the own checks; nothing was dropped
     - run C1 (1,320 s)
   * - E1
     - The top's sign-off reads one Liberty model of rx_port for each corner, the functional one, so its shift mode times the partitions' pins by their functional arcs, and the partition's shift arcs at the top are judged by flat timing alone
     - low
     - No change to sign-off, which takes one model of a block for each corner. The README and the Arakan-RBB Integration Notes, section 4, say so and give the flat shift figures
     - flat timing of the top after its ECO in all eight scenes, shift included (run U3)
   * - E2
     - Mutant 21, the record SRAM rule for records 512 and above, survived for want of a run that stores more than 512 tags
     - medium
     - test=full stores 1,025 tags on one port at W = 4 with commands held 40 cycles, reads the full flag, INV_COUNT and records at 512 and above, and EPCs that only one half of a record tells apart (Arakan-RBB Interface, section 9)
     - test=full in the sign-off bench catches mutant 21 (run U2, 28 of 30 and 17 of 20); the run takes 261 s in U2, over the bench's total of 40 s
   * - E3
     - The Specification's known limitations kept the preamble, full-inventory and reset faults, and weaknesses that no run showed again
     - low
     - Section 14 lists only what is still true, each with the run that shows it, and section 14.1 the faults that release 1.3 removed
     - runs U2 and U3, and the Arakan-RBB Interface, section 9.4
   * - F1
     - Release 1.3 shipped while rtl/ and tb/ held release 1.2's function, and the shipped decoder, report and reset values stood only in patches applied to a copy in the build folder, so a chip team simulating rtl/ got the old decoder
     - major
     - The patches are applied to rtl/ and tb/ in a commit of their own (38b40e2), sign-off and CI read rtl/ and tb/ again, and the ECO's patches and layout steps leave main; releases 1.2 and 1.3 build from their tags
     - the top's sign-off bench of twelve runs on rtl/ (run Y2)
   * - F2
     - Release 1.3 asked for a picture of the ECO region beside the full picture, and only the full picture landed
     - minor
     - Release 2.0 commits the full layout of each level and a picture of core_clk's tree in a partition and at the top, with the trunk, the regional gates, the local gates and their register clusters (make images, make clock-images)
     - runs/rx_port_routed.png, runs/arakan_rbb_routed.png, runs/rx_port_clock_tree.png, runs/arakan_rbb_clock_tree.png, from the layouts of the Y runs
   * - F3
     - CI took 48 minutes against an aim of 30 (run C6), most of it in the top's mutant check with test=full
     - minor
     - The ECO leaves CI, the top's function checks run on 12 jobs, and each step's time goes to build/ci_times.txt; the local gates slow the simulator (runs H1, H3), so CI may still exceed the aim
     - runs C7 and C8: CI of release 2.0 passed in 3,191 s and 3,201 s, within the hour. Main misses the hour: 6,798 s in run C11, set by the top's mutant check, which runs test=full four times one after another (runs/ci_time.rst); the README lists it as a miss
   * - P1
     - A local gate and its subtree add about 0.5 ns to its registers' insertion, so registers left on a regional gate, those on SRAM pins and the SRAM clocks could drift apart, beyond the 0.7 ns skew and the SRAMs' 0.2 to 0.3 ns offset
     - medium
     - The tree builder balances ungated registers against gated leaves in each region, the SRAM clock is hung at 0.30 ns on the built tree and trimmed on the routed one, and the budget of section 7.2 names the local level
     - the clock report of run Y3 (insertion, skew by region, SRAM offsets, local gates by region), which missed the gate spread and one SRAM offset until the clock ECO of run N3, and of run Y6, which passes; the fast-corner hold of runs Y4 and Y5
   * - P2
     - The estimate for the sample-rate stages (3.1 mW) counted the decimator's multiply and sum stages as shut, but they are open in three of the four cycles of each sample
     - low
     - Restated as about 2.4 mW
     - power by unit of the partition after the change (run Y1, runs/power_release20.rst)
   * - P3
     - The estimate for port_control (2.3 mW) counted cycles_run as shut, but its enable follows run, which is high for nearly the whole workload
     - low
     - Restated as about 2.1 mW
     - as P2
   * - P4
     - The top's estimate (about 19 mW) exceeded what its own rule allows, since 439 register bits on the top's SRAM pins stay on the regions' clocks
     - low
     - Restated as 15 to 18 mW. Release 2.0 then left the top's units ungated, because both gated layouts missed setup at global route (run H4), so the estimate was not put to the test
     - run H4, and the top's power of run Y2
   * - P5
     - The snapshot buffer's fill and pass counters (84 bits) change in under 4% of cycles but stay clocked, and tx_interface (72 registers) was not among the gated units
     - low
     - Not taken for the partition's counters, which the breakdown puts at about 0.4 mW against a margin of over 7 mW to the target; listed as a remaining measure in section 15.4. tx_interface stays ungated with the other top units (section 15.5)
     - section 15.4, and run Y1's power by unit
   * - P6
     - Section 2 said that every gate enable is 1 during and after reset, which is false for a local gate after the reset ends
     - low
     - Section 2 speaks of regional gates, and a local gate is open only while its unit's reset is asserted
     - the four-state reset check of run Y3
   * - G1
     - The partition's hold slack at sign-off was +0.013 ns at the fast corner, on u_snapshot.mem_addr into its SRAM bank's address pins (run Y4). The routed step that trims the SRAM clocks ran after the routed repair, so hold into the SRAMs was repaired against clocks that then moved, and on the narrower partition the same path missed by 0.111 ns (run J1)
     - minor
     - The SRAM clocks are trimmed before the routed repair, which then repairs hold into the SRAMs on the clocks that stay, with its margin of 0.08 ns (Arakan-RBB Specification, section 7.2)
     - runs J4 and J7 (flow hold +0.098 and +0.101 ns in the partition), and the partition's sign-off hold of +0.096 ns (runs Q3, R10). The top's sign-off found hold -0.028 ns on a scan path (run Q4), which run J11 mends (+0.058 ns, run S1). The final layout's sign-off hold is +0.104 ns in the partition and +0.165 ns at the top (runs Q12, Q13)
   * - G2
     - Overall core_clk skew was 0.660 ns of the 0.7 ns allowed, set by the always-on registers, which the tree stage balanced on estimated wires and which arrived at 3.226 to 3.313 ns, 0.35 ns after the latest partition register (run Y6)
     - minor
     - The top's clock ECO measures each top region on extracted wires and shortens its delay chain until its mean meets the partitions' mean, then repairs the paths between regions; the clock report holds overall skew to 0.55 ns
     - the clock report of runs Q5 (overall skew 0.428 ns) and J11 (0.432 ns), and of the final layout in run Q14 (0.375 ns, runs/clock_report.txt)
   * - G3
     - Snapshot bank 1's clock led its registers by 0.297 to 0.298 ns on average, 2 ps inside the 0.3 ns bound, because its chain had no feed cell and the routed step left it as it was
     - minor
     - Every SRAM clock chain has a feed cell, the tree stage aims at 0.35 ns, and the routed step trims each pin outside 0.235 to 0.265 ns, with one more cell where the buffer alone leaves it early; the clock report gives each mean
     - the clock report of runs Q5 and J11: every SRAM clock mean from 0.234 to 0.288 ns, bank 1 at 0.234 ns; of the final layout in run Q14: every mean from 0.233 to 0.288 ns (runs/clock_report.txt)
   * - G4
     - The README said that the tag v2.0 marks a commit without naming it, so a clone without tags could not find release 2.0
     - minor
     - The README names each release's commit beside its tag, in a table of releases
     - README, section Releases
