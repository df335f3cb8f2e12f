Run K5: SRAM clock correction after routing
===========================================

The release build left six of the 14 SRAM clock offsets outside their
window of 0.2 to 0.3 ns (run V3). On the partition's bank 0 the routed
correction had read 0.250 ns in its own session, where the clock report read
0.314 ns on the final layout. Run K5 found the cause and rebuilt both levels
to GDS with the new correction (``make final views`` at 8 threads from the
release build's synthesis, commit 97a579c), followed by the clock report
and the sign-off command's slack, clock, electrical and routing checks alone
(``--only``).

1 Cause
-------

The difference was read on the release build's partition, at the slow
corner in func mode, with the same procedure that the correction uses.

==========================================  ==============  ==============
Database and wires                          bank 0 (ns)     bank 1 (ns)
==========================================  ==============  ==============
routed, wires before the correction         0.250           0.225
routed, wires extracted after it            0.315           0.290
final, wires extracted                      0.315           0.290
final, the clock report's flat session      0.314           0.290
==========================================  ==============  ==============

The session and the flat report agree once both read the wires as they
are. The correction had swapped the feed inverter of each bank (sg13g2_inv_2
to sg13g2_inv_1), whose input lies on the tree net clknet_3_0_0, which
spans about a thousand microns to four leaf buffers. The resized cell's pin
moved, so the whole net was routed again. Its extracted resistance rose from
1,444 to 1,977 ohm and its capacitance from 0.196 to 0.211 pF, and the
registers on the banks' pins arrived 0.024 to 0.061 ns later, which took both
offsets up by 0.065 ns. The same happened at the top, where the hash index's
feed lies on the tree net that also feeds record 1 and the report queue.

2 Fix
-----

The correction no longer touches the feed cell. For each pin outside 0.215
to 0.285 ns it tries the SRAM-side buffer in five sizes and three delay
cells, at five places on the way from the feed cell to the pin, and keeps
the choice nearest 0.25 ns whose slew at the buffer's input and at the pin
stays within 0.2 ns at the slow corner. Only the buffer's own two nets are
routed again, so the registers keep their arrivals. The pin's change of
arrival is judged on global routes; a moved buffer on a long wire still
lands up to 0.2 ns away from that estimate, so each pass is measured on
extracted wires and up to three passes are made.

3 Result
--------

The table gives the clock report's mean offsets (ns) on the release build
(V3) and on K5. The partition's figures are those of u_port0; the other
copies are within 0.001 ns of it.

==================  ===========  =======  =======
SRAM clock pin      window       V3       K5
==================  ===========  =======  =======
hash index          0.2 to 0.3   0.321    0.258
record 0            0.2 to 0.3   0.249    0.276
record 1            0.2 to 0.3   0.264    0.248
record 2            0.2 to 0.3   0.262    0.281
record 3            0.2 to 0.3   0.251    0.220
report queue        0.2 to 0.3   0.163    0.260
partition bank 0    0.2 to 0.3   0.314    0.279
partition bank 1    0.2 to 0.3   0.290    0.262
==================  ===========  =======  =======

In the partition both banks took sg13g2_dlygate4sd1_1, each in one pass,
and the estimates (0.280 and 0.262 ns) matched the extracted wires within
0.003 ns. At the top, record 1 needed two passes (0.210, then 0.142 after a
buffer at mid-wire read as 0.267 ns, then 0.248 ns), which shows how far the
estimate of a long wire can miss.

The clock report passed whole (gate spread 0.167 ns, overall insertion
2.559 ns and skew 0.376 ns). Sign-off's checks alone on K5:

::

  rx_port     PASS  slack 39 of 39, clocks 16 of 16, electrical 19 of 19
              setup +0.462 ns, hold +0.099 ns
  arakan_rbb  PASS  slack 48 of 48, clocks 16 of 16, electrical 19 of 19,
              routing 6 of 6; setup +0.189 ns, hold +0.057 ns

The views of K5 were committed (36bafec), and the whole sign-off of this
layout is the make signoff run of runs/signoff_final.rst.
