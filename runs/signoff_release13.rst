Runs U1 to U3, B5, C4 to C6, R5 and R6: make signoff of release 1.3 (commit a2ecf18)
=====================================================================================

Runs U1 (rx_port), U2 (the top after its functional ECO) and U3 (the
project's own checks) are one ``make signoff LAYOUT_THREADS=8`` on a fresh
clone of commit a2ecf18 into an empty build folder. The flow rebuilt both
levels of release 1.2 from the frozen RTL; their final DEFs equal those of
runs Z4 and Z5 byte for byte. ``make eco`` then applied eco/rtl.patch and
eco/tb.patch to a copy of the sources and replaced the changed logic on the
released top (Arakan-RBB Functional ECO), and ``make eco-views`` wrote the
top's views. The ECO's final DEF equals that of the development build of
the same scripts byte for byte.

=============================  ==========  ======
Step                           Wall time   Exit
=============================  ==========  ======
layout and views               712 s       0
sign-off rx_port (U1)          685 s       0
sign-off arakan_rbb_eco (U2)   4,693 s     0
floorplan check of the ECO     1 s         0
clock report                   43 s        0
flat timing                    46 s        0
scan shift                     5 s         0
reset check                    1 s         0
model check                    65 s        0
boundary bench                 21 s        2
partition bench                1 s         0
total                          6,273 s     2
=============================  ==========  ======

Every check passed but the boundary bench, whose test=backpressure failed in
the simulator (section 4). The fix of commit 9718a0d, compiled only with
PORT_BOUNDARY_CHECKS, mended it, and run B5 passed all own checks on the
same layout with it.

1 Sign-off
----------

::

  SIGNOFF PASS rx_port: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS arakan_rbb_eco: 32 passed; not applicable: faults, record

Some lines of the reports:

::

  U1  PASS  mutants      2 of 2 items passed
            93.333 % (at least 85), 28 of 30 caught; 95 % (at least 70), 19 of 20 caught
            note: survivor 13, 32 (the correlator's saturation), 109 (pass_bank)
  U2  PASS  frozen       6 of 6 items passed, 284 s
            note: placement: frozen.except allows 725 changes
      PASS  bench        20 of 20 items passed, 1055 s
            note: the runs took 280 s in all; over 40 s makes gatesim and mutants slow
      PASS  coverage     lines 96.855 % (1848 of 1908), branches 95.182 % (731 of 768)
      PASS  gatesim      24 of 24 items passed, 3878 s
      PASS  mutants      2 of 2 items passed, 4688 s
            93.333 % (at least 85), 28 of 30 caught; 85 % (at least 70), 17 of 20 caught (5 others proved equivalent)
      PASS  slack        48 of 48 items passed; setup +0.192 ns, hold +0.061 ns
      PASS  ir           0.14625 % (at most 1.5), 1.75 mV at sram_clock9011_feed_buf
      PASS  power        139.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
      PASS  drc          3 of 3 items passed, 3062 s
      PASS  lvs          13 of 13 items passed, 1460 s
      PASS  levels       rx_port build/signoff/rx_port/report.json says PASS

The top's five surviving sampled mutants were each read, and none has a
test at the top's pins that would show it:

* 6, bit 5 of port 1's Q product in the decimator stuck at 0: a decimated Q
  sample is now and then off by one LSB, only bits 23:16 of a Q sum reach
  LAST_RESULT, and no decision moves.
* 22, busy_combine stuck at 1: the combine region's gate stays open, and it
  closes only when idle, so only power changes.
* 90, hit_empty in inventory stuck at 0: a new tag's insert makes one extra
  record read that no output uses, and the write that follows overrides it.
* 108, inv_ports loaded on a slot_valid outside a capture: it shows only
  with the reader stopped in the cycle in which a slot ends while an insert
  waits behind a clear walk, which no run makes.
* 113, core_bridge's error rule applied while idle: access_addr still holds
  the address just answered, so the rule writes the value already held.

Mutant 21, the record SRAM rule for records 512 and above, which survived in
release 1.2, is caught by test=full, whose EPCs that only one half of a
record tells apart make a record SRAM that writes on a lookup read show a
wrong match.

2 The ECO
---------

The ECO's steps printed the following (logs of build/arakan_rbb_eco/edit
and route).

::

  eco diff: 34 registers added, 0 dropped, 0 replaced, 226 with changed logic, 0 memory pins, 0 outputs
  eco diff: 2667 endpoints of the changed modules proved unchanged, 14 undecided and kept: u_inventory.probe_start[0] ...
  eco diff: u_collision_detect: 201 registers, u_q_scheduler: 57 registers, u_inventory: 2 registers
  eco remove: 0 registers, 725 logic cells, 226 inputs freed
  eco insert: 34 registers, 226 with new data logic, 1372 logic cells, 34 registers to clock, 34 to stitch
  eco place: 1406 cells, 105.3 um on average from their starting places, 746.4 um at most
  eco clock: 34 registers attached, 4 new leaf buffers
  eco scan: 0 scan inputs bridged over removed registers, 34 registers stitched
  eco scan: chains scan_in[20] 1139 (core_clk), scan_in[21] 1139 (core_clk), scan_in[22] 1139 (core_clk), scan_in[23] 1140 (core_clk), scan_in[24] 229 (hclk)
  eco repair: 160 buffers added
  eco route: 770 nets lose their wires
  eco route: setup worst slack 0.204 ns at global route
  eco fill: 57315 of 59079 released fill cells back in place

The frozen check of U2 counted the changes against release 1.2's layout as
below. Fill is not counted; the ECO put 57,315 of the 59,079 released fill
cells back under their names and places.

===================  ======
Figure               Value
===================  ======
cells_added          1,519
cells_removed        725
cells_resized        0
cells_moved          0
nets_rerouted        3,906
===================  ======

The table gives the ECO's wall time beside that of a full layout of the top,
each from synthesis to GDS, taken from the build's file times.

=====================  ================  ================
Run                    Top from scratch  ECO
=====================  ================  ================
U1, 8 threads          295 s             203 s
C4, 4 threads, loaded  350 s             220 s
=====================  ================  ================

Detailed routing takes most of both: the router visits the whole design
however few nets lost their wires (149 s of the ECO's 203 s in U1).

3 Worst paths before and after
------------------------------

The worst setup and hold paths of sign-off, release 1.2 (run Z5) against
the top after its ECO (run U2), are listed below. Setup stays on the port
bridge's read path, which the ECO does not touch; hold moves from
inventory's record writes to its hash writes.

=========================  ======================================================  ======================================================
Check, mode and corner     Release 1.2 (Z5)                                        Release 1.3 (U2)
=========================  ======================================================  ======================================================
setup, func, slow          +0.189 ns, u_port0/reg_rdata[7] to                      +0.192 ns, the same path
                           u_core_bridge.cack_rdata[7]
setup, shift, slow         +4.545 ns, u_ahb_slave.hreq_wdata[15] to                +4.545 ns, the same path
                           u_core_bridge.access_wdata[15]
hold, func, fast           +0.057 ns, u_inventory.req_record[55] to                +0.061 ns, u_inventory.hash_addr[6] to
                           u_sram_record1 A_DIN[55]                                u_sram_index A_ADDR[6]
hold, func, slow           +0.160 ns, u_inventory.req_record[55] to                +0.177 ns, u_inventory.hash_wdata[17] to
                           u_sram_record3 A_DIN[55]                                u_sram_index A_DIN[17]
=========================  ======================================================  ======================================================


4 Own checks and run B5
-----------------------

U3 ran the own checks with the top taken from the ECO (TOP_DIR) and the RTL
and testbenches from its patched copy (SOURCE_ROOT). The floorplan check
found the pin order unchanged and all 4,786 registers on chains (core_clk
1,139, 1,139, 1,139 and 1,140, hclk 229); the scan shift passed through all
25 chains; the four-state reset check passed on the RTL and the netlist of
both levels. The clock report passed (runs/clock_report.txt):

::

  overall    -                               18761      2.185      2.581    0.396  pass
  behind a regional gate (90%)               98.8%                   18533 of 18761  pass
  spread of 6 gates                            0.174  pass
  SRAM clock pins on core_clk                                      14  pass

Flat timing passed in all eight scenes, worst setup +0.204 ns (func slow)
and hold +0.063 ns (func and shift fast); in shift, +0.672 ns setup and
+0.183 ns hold at the slow corner and +4.757 ns and +0.063 ns at the fast
corner. The model check found the largest differences of release 1.2
(core_rst_n +1.133 ns at shift slow, hold -0.524 ns on u_port0/adc_valid).

The boundary bench failed test=backpressure: its scoreboard counted the
combined sums of every whole window, while the sixteen captures that the
reader cuts during a pass lose the results in flight to the combiner's
flush (Arakan-RBB Specification, section 5.1).

::

  boundary-bench: backpressure FAILED
  BENCH ERROR 1360911.0 ns: 49 combined sums for 3 whole windows of 17 hypotheses

Run B5 ran every own check again on the same layout with the testbench
patch of commit 9718a0d, whose scoreboard compares only the sums that came
out of a cut capture. All passed, the eleven boundary runs included, with
the figures above. The ECO's gate before detailed routing was also run on
the same start with ROUTE_SETUP_LIMIT raised to 0.5 ns, and refused it:

::

  eco route: setup worst slack 0.204 ns at global route
  Error: edit.tcl, 71 eco route: setup misses by 0.204 ns at global route


5 CI, run C4
------------

``.ci/run`` on a fresh clone of commit a2ecf18 with an empty HOME, beside
run U1 on the same machine, failed only in the simulator's testbenches, on
the same test=backpressure. Its steps took:

::

  testbenches in the simulator: 37 s, exit 2
  function checks rx_port: 165 s, exit 0
  flow to final: 512 s, exit 0
  functional ECO: 220 s, exit 0
  flow gate: 7 s, exit 0
  frozen: 35 s, exit 0
  scan shift and reset: 6 s, exit 0
  function checks arakan_rbb_eco: 3336 s, exit 0

The top's function checks set CI's wall time, 3,336 s against an aim of 30
minutes, most of it in the mutant check, which runs the 261 s test=full for
every survivor. CI now gives each level's function checks 8 jobs.


6 CI, run C5
------------

``.ci/run`` on a fresh clone of commit e8cf0e5, which adds to a2ecf18 the
boundary scoreboard's fix and the records, passed in 3,218 s with an empty
HOME. Every step passed; the top's function checks at 8 jobs again set the
wall time.

::

  testbenches in the simulator: 29 s, exit 0
  function checks rx_port: 152 s, exit 0
  flow to final: 549 s, exit 0
  functional ECO: 306 s, exit 0
  frozen: 53 s, exit 0
  function checks arakan_rbb_eco: 3218 s, exit 0
  exit 0 after 3218 s


7 CI, run C6
------------

``.ci/run`` on a fresh clone of commit 0157098, which adds only records and
documents to e8cf0e5, passed in 2,907 s with an empty HOME. An earlier CI
run of the same commit had stopped after 43 s when the disk filled with old
build folders of this machine; those were removed before C6. The top's
mutant check compiled its bench for about 10 minutes, ran the twelve runs
without a mutant (test=full among them) for about 11, and then the mutants
for about 27; test=full is the longest run in each of the last two phases.

::

  testbenches in the simulator: 36 s, exit 0
  function checks rx_port: 149 s, exit 0
  flow to final: 507 s, exit 0
  functional ECO: 256 s, exit 0
  flow gate: 7 s, exit 0
  images: 13 s, exit 0
  early rx_port: 18 s, exit 0
  early arakan_rbb: 24 s, exit 0
  equivalence: 24 s, exit 0
  frozen: 40 s, exit 0
  floorplan check: 3 s, exit 0
  scan shift and reset: 7 s, exit 0
  function checks arakan_rbb_eco: 2906 s, exit 0
  exit 0 after 2907 s


8 Release runs R5 and R6
------------------------

Runs R5 and R6 are ``signoff run --release -j 8`` of rx_port and then of the
top after its ECO, on the build of commit 0157098 whose final DEFs equal
those of runs U1 and U2, with the figures that U1 and U2 recorded in
runs/signoff.csv. A release admits no open item and compares every recorded
figure. Both passed, R5 in 332 s and R6 in 4,042 s:

::

  R5  PASS  rebuilt      7 of 7 items passed
      PASS  gatesim      20 of 20 items passed
      PASS  mutants      2 of 2 items passed (survivors 13, 32, 109)
      PASS  record       18 of 18 items passed
      SIGNOFF PASS rx_port: 31 passed; not applicable: frozen, levels, faults
  R6  PASS  rebuilt      7 of 7 items passed
      PASS  slack        48 of 48 items passed (setup +0.192 ns, hold +0.061 ns)
      PASS  frozen       6 of 6 items passed
      PASS  bench        20 of 20 items passed
      PASS  gatesim      24 of 24 items passed, 2362 s
      PASS  mutants      2 of 2 items passed, 4012 s (survivors 6, 22, 90, 108, 113)
      PASS  levels       1 of 1 items passed
      PASS  record       17 of 17 items passed
      SIGNOFF PASS arakan_rbb_eco: 33 passed; not applicable: faults
