Runs L1 to L4: clock tree and routing of rx_port
================================================

1 Global route overflow (run L1)
--------------------------------

The first global route of the partition stopped with congestion.

::

  Metal2   51541   40262   78.12%   0 / 12 / 12024
  Metal4  148563   61928   41.68%   0 / 10 / 16089
  [INFO GRT-9011] Tightest area (345.6, 1108.8) (374.4, 1137.6) um: 210% ...
                  4.9% of the die is above 100%.

Of 28,576 overflowed tracks, 28,113 were vertical and spread over the whole
partition, not only beside the SRAMs. The grid joined its core Metal5 straps
to the Metal1 rails below them. Strap and rail run in parallel, so the grid
generator drew via arrays as long as the core is wide (1,572 cuts on each of
Via1 to Via4), and their Metal2 and Metal4 bars walled off every vertical
track every 26 um. The core Metal5 straps were removed, so the rails now join
the TopMetal1 straps by via stacks, and the Metal5 straps remain only over the
SRAMs, where they cross the macros' Metal4 supply bars.

===========================  ==============  =======
Figure                       Before          After
===========================  ==============  =======
Global route overflow        27,943 tracks   0
Tightest gcell               210%            99%
Router violations            not reached     0
===========================  ==============  =======

2 Extraction in the stage report (run L2)
-----------------------------------------

The routed stage report first read hold -0.263 ns. The layout tool times the
extraction only through a SPEF written and read again, so the report had
timed the routed partition without wires. The report and the view scripts now
write and read the SPEF, and the same database then read setup +0.706 ns and
hold +0.049 ns. The placement estimate also priced clock nets about 10% above
extraction (1.15 ns against 1.04 ns at a register clock pin), which moved the
SRAM clock offsets between the tree and the routed layout, so the estimates
now use the extraction rules (1.03 ns).

3 SRAM clock offsets (run L3)
-----------------------------

The SRAM clock pins are taken off the gated clock before the tree is built and
hung back afterwards, each through its own buffer, on the tree net that brings
it closest to 0.25 ns before the registers on its pins (design review R13).
The table gives the tries, with the offsets of bank 0 and bank 1.

=====  ===========================================  ============  ============
Try    Choice                                       At the tree   Routed
=====  ===========================================  ============  ============
a      buffers of drive 2, 4, 8 on any tree net     0.296, 0.295  0.344, 0.344
b      gate output allowed                          0.291, 0.227  0.350, 0.265
c      gate output excluded, feed cell              0.259, 0.229  0.253, 0.232
d      after the scan port buffers                  0.220, 0.213  0.157, 0.217
e      far nets only through a feed cell            0.268, 0.274  0.259, 0.257
=====  ===========================================  ============  ============

Try b drove a 600 um SRAM wire from the gate itself (slew 0.86 ns, insertion
1.98 ns). Try d showed that a long branch of a tree net drifts by 0.1 ns
after routing. Try e is kept. The offsets are in the 0.2 to 0.3 ns window.

4 Scan ports without buffers (run L4)
-------------------------------------

Sign-off's electrical check on the routed partition found scan ports that
meet logic directly.

::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 6 ports meet logic with no buffer or pad between:
        scan_in[0], scan_in[1], scan_in[4], scan_out[1], scan_out[2] and 1 more
  PASS  slack        39 of 39 items passed

Ports are buffered at global placement, before the chains are stitched, so
the chains' ends met the ports directly. The stitching script now buffers
every scan port that meets logic (10 at each level). After that the routed
partition passed slack and electrical, with setup +0.698 ns and hold
+0.078 ns over all modes and corners.

5 Not checked here
------------------

These runs used sign-off's slack and electrical checks only. The whole
sign-off run of the partition is recorded in the sign-off record.
