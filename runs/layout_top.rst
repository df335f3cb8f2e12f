Runs T1 to T4: clock trunk and routing of arakan_rbb
====================================================

1 East-column overflow (run T1)
-------------------------------

The first global route of the top, with the trunk built and 1,087 antenna
diodes at the partitions' pins, stopped with congestion.

::

  Metal2      128865   40581   31.49%   0 / 11 / 6103
  Metal4      368530   77181   20.94%   0 /  4 / 2465
  TopMetal1    39045   17986   46.06%   0 /  1 / 4993
  [INFO GRT-9011] Tightest area (3556.8, 950.4) (3585.6, 979.2) um: 270% ...
                  5.6% of the die is above 100%.
  [ERROR GRT-0116] Global routing finished with congestion.

All overflow lay in the east column between y = 600 and 1,400 um, and 13,561
of its 13,906 tracks were vertical. Below the strip the column has two ways
north and south: the 39 um corridor west of the 784 um record SRAMs and
TopMetal1 over them. The inventory's nets were the largest group crossing the
SRAM bands. With records 0 and 1 in one facing pair and 2 and 3 in the other,
all 128 write-data bits ran to both bands, and the lower pair's read data ran
up to the other band's multiplexer.

Three changes were tried and dropped: lower layer adjustments everywhere
(overflow 4,729 tracks, tightest 223%), detailed routing on the overflowed
global route (4,388 violations after 64 iterations), and partial placement
blockages over the column (more crossings, placed setup -0.220 ns).

The fix pairs the records by half: records 0 and 2 (high 64 bits) face each
other, and records 1 and 3 (low 64 bits), so each band takes one half's
write data and read multiplexer locally. Nets crossing the cuts between the
pairs fell from 402 to 239. The global route then finished (tightest gcell
130%), and detailed routing converged to 0 violations from 3,536 in its first
iteration. This pairing departs from the plan's (EPC 0 with 1, 2 with 3),
which the plan gives as a layout choice only.

2 Shift recovery, slew and capacitance (run T2)
-----------------------------------------------

Sign-off's slack and electrical checks on the first routed top failed.

::

  FAIL  electrical   7 of 19 items passed
        fail slew/func/slow_1p08V_125C: 12 pins over; worst _26508_/A2 4.07 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _26507_/Y 644.1 fF (at most 300)
  FAIL  slack        47 of 48 items passed
        fail recovery/shift/slow_1p08V_125C: -0.44273 ns, core_rst_n to
        u_q_scheduler.inv_record[45]$_DFFE_PP0P_/RESET_B; 30 of 4751 endpoints miss

The nets over the limits ran between the column's bands and its south end,
and the router led them 4.2 to 5.2 mm round the crowded corridor for pins 0.7
to 0.9 mm apart. The reset bypass of shift mode (the pin to every reset pin
through 40 buffers, 7.9 ns against the 7.8 ns bound) is timed only under the
shift constraints, which the flow had never read. The trunk's branches were
also not held to Metal5 and TopMetal1 in routing, because the layer range set
at the tree is not kept in the database.

The fixes were a shift-mode setup repair after the tree, the trunk's layers
set again before global routing, slew and capacitance margins of 20% for the
repairs at global route, and a repair on the routed database.

3 SRAM input slew and a scan input hold (run T3)
------------------------------------------------

With the routed repair keeping a tenth of each limit, one pin was left over
its limit (u_inventory.u_sram_record3.u_macro/A_DIN[18], 0.3821 ns against
0.38 ns at the fast corner), and the next route failed hold by 0.052 ns from
scan_in[21]. The path report showed a load of 3.05 fF and no wire delay on a
net that runs 2.9 mm from the west edge. The scan port buffer and its net had
the same name, and sign-off's SPEF name map listed the name twice, so the net
was left without its parasitics. Nets now get names of their own
(port_net_*, clock_pad_*).

4 Result (run T4)
-----------------

Both levels were then built from the floorplan to GDS in one make call, and
sign-off's slack and electrical checks were run on each. The table gives the
figures before and after runs T2 to T4.

============================  ==========================  =========
Figure (top)                  Run T2                      Run T4
============================  ==========================  =========
Setup slack, all scenes       -0.443 ns (shift recovery)  +0.025 ns
Hold slack, all scenes        +0.012 ns                   +0.052 ns
Electrical items passed       7 of 19                     19 of 19
Router violations             0                           0
============================  ==========================  =========

A shift repair aimed at 1 ns of slack was also tried. It resized about 1,000
cells and left setup at -0.141 ns with 21 pins over their limits and 5 router
violations, so it was dropped.
