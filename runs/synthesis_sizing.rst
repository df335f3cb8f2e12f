Run S1 to S3: first synthesis and sizing
========================================

1 What was run
--------------

Run S1 synthesized both levels at the slow corner (1.08 V, 125 C) from the
first complete RTL, with HYPOTHESES at its initial 32, the functional
constraints and the layout estimate of the wires. Run S2 repeated the
partition's synthesis for ten values of HYPOTHESES between 4 and 40, with the
same script. Run S3 is the synthesis of both levels at the chosen value, the
one that every later layout run starts from.

2 Results
---------

The sweep of run S2 is given below. Cells include buffers and the two SRAMs.

===========  ======  =========  ===============  =========
HYPOTHESES   Cells   Buffers    Without buffers  Registers
===========  ======  =========  ===============  =========
4            16,589  753        15,836           2,424
8            19,567  1,008      18,559           2,856
16           25,364  1,391      23,973           3,720
17           26,289  1,421      24,868           3,852
18           27,137  1,451      25,686           3,952
20           28,373  1,582      26,791           4,152
24           31,388  1,822      29,566           4,584
32           37,122  2,309      34,813           5,448
40           43,085  2,761      40,324           6,312
===========  ======  =========  ===============  =========

Each lane costs about 730 cells (two 26-bit accumulators with their template
sign, a 48-bit result register and its share of the serializer). The value
17 brings rx_port nearest the estimate of 26,500 cells (211 under), so it was
set in the RTL. The nearest value by cells without buffers would be 20, and
the nearest multiple of four 16. The combine units take the same value.

At H = 17, run S3 gave 26,289 cells and 3,852 registers for rx_port, and
23,274 cells of its own and 4,751 registers for arakan_rbb (the four
partitions as boxes, the six SRAMs counted). The top lies 3% under its
estimate of 24,000 cells. Nothing was padded or cut to reach either figure.

3 Finding and fix
-----------------

Run S1 timed the top's hresetn pin at its AHB input budget of 9 ns into the
core_clk synchronizer of the host reset, against the crossing bound of 7.8 ns.

::

  arakan_rbb  slack estimate -1.24 ns (hresetn)
              worst endpoint u_clock_control.u_sync_hresetn.meta  -2.00 ns (ideal clocks)

No constraint could meet that bound, since the budget is locked. The RTL now
crosses a register instead of the pin: csr holds host_active, which hresetn
clears at once and the next hclk edge sets, and clock_control synchronizes it
(commit 0395a3a). The endpoint then left the list of failing paths.
