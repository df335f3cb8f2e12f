Run X2: whole sign-off of arakan_rbb
====================================

1 What was run
--------------

Run X2 is the sign-off command's whole run on the routed top of run F1
(commit 87a414f) with the four partitions as the hardened block of run X1,
in func and shift at the slow, typical and fast corners, with 8 cores and
--record. It took 45 minutes, of which DRC took 26. Its verdict was SIGNOFF
FAIL on structure, crossings and levels, with the mutants open.

2 Results
---------

The checks and their results are listed below.

=============  ======  ==============================================================
Check          Result  Figures or cause
=============  ======  ==============================================================
lock, design   PASS
bench          PASS    9 runs
coverage       PASS
mutants        open    17 of 30 (57%) and 10 of 20 in control logic (50%)
gatesim        PASS    18 of 18 items, from three random starts and from all ones
size           PASS    23,163 synthesized cells of the top's own
equiv, rtl     PASS
structure      FAIL    28 unread AHB inputs not listed (haddr[31:12], hburst, hprot, htrans[0])
crossings      FAIL    the host reset's new source register and the partitions' reset pins not listed
placement      PASS    84.9% utilization with the partitions and SRAMs as macros
routing        PASS    0 router violations, 2.46 m of wire
antenna, grid  PASS
lvs, drc       PASS    0 markers (partitions and SRAMs as black boxes)
slack          PASS    setup +0.067 ns, hold +0.063 ns over all modes and corners
clocks         PASS    core_clk latency 2.261 ns, skew 0.415 ns at the top's own registers
electrical     PASS
power, ir      PASS    138.2 mW on the workload (105.4 mW in the macros and partitions),
                       static drop 0.150% (limit 1.5%)
levels         FAIL    the partition's whole run (X1) says FAIL
record         N/A     15 figures written to runs/signoff.csv
=============  ======  ==============================================================

3 Fixes after the run
---------------------

The structure failure listed address, burst, protection and transfer-type
bits that the slave does not read, by design (a 4 KB window, single
transfers). They are now listed under [[allow]] with that reason. The
crossings check found the host reset's source register (u_csr.host_active,
which replaced the hresetn pin as the source at commit 0395a3a) and the
partitions' reset pins unlisted. Both now have entries. A run of sign-off's
structure and crossings checks alone on the same layout then passed both
(7 of 7 items each). The levels failure stands until the partition's whole
run passes.

4 Not checked
-------------

DRC and LVS see the partitions and the kit's SRAMs as black boxes, as the
command does for a hardened block. Density rules were not checked.
