Run A1: floorplan use of release 2.0
====================================

Release 3.0 lays both levels out again on a smaller outline (Arakan-RBB
Specification, section 9). This run measures how release 2.0's final
layouts use their area, cells and global routing by floorplan region, as the
table that the smaller layouts are compared with.
``scripts/floorplan_use.tcl`` reads every size from the database (outline,
macros, rows, blockages, layer directions and track grids) and builds the
regions the way ``flow/LEVEL/macros.tcl`` places the macros, so the same
script measures a new outline unchanged.

1 Layouts and command
---------------------

Both levels' final layouts of release 2.0, built by ``make signoff`` on a
fresh clone of commit e97965b (runs Y4 to Y6), were read with their global
routes' guide files and logs. The standard-cell figures the script gives,
30,876 cells and 537,044 um2 at the top and 29,403 cells and 487,299 um2 in
rx_port, match that build's record of cell area (runs Y5 and Y4).

::

  make floorplan-use USE_BUILD=BUILD

BUILD is the build folder of runs Y4 to Y6, and the reports go to
build/floorplan_use/LEVEL.txt. Each level took 1.0 to 2.4 s, and repeated
runs gave identical reports.

An SRAM's region is its box grown by the keep-out that the layout keeps
around it: the row cutting leaves the nearest rows 10.08 um beside the SRAMs
at both levels, and 3.78 um (rx_port) and 3.25 um (top) above or below them.
Every other region leaves out the SRAMs with keep-out, so each area table
adds up to the die; the script stops with an error if the sum is more than
0.1% off.

2 Die and core
--------------

==========================  ===================  ===================
Figure                      rx_port              arakan_rbb
==========================  ===================  ===================
Die (um)                    660.00 x 1538.46     3598.56 x 1799.28
Die area (um2)              1,015,384            6,474,817
Core (um)                   644.64 x 1523.34     3583.20 x 1784.16
Core area (um2)             982,006              6,393,002
Margins (um2)               33,378               81,815
Margins W, E, S, N (um)     7.68, 7.68, 7.56,    7.68, 7.68, 7.56,
                            7.56                 7.56
==========================  ===================  ===================

3 Area by use
-------------

Top:

::

  Region                                   Kind                         Box (um)  Area um2  % of die
  --------------------------------------------------------------------------------------------------
  u_port0                             partition        7.68,18.90-667.68,1557.36   1015384      15.7
  u_port1                             partition     707.52,18.90-1367.52,1557.36   1015384      15.7
  u_port2                             partition    1407.36,18.90-2067.36,1557.36   1015384      15.7
  u_port3                             partition    2107.20,18.90-2767.20,1557.36   1015384      15.7
  channel u_port0-u_port1               channel       667.68,7.56-707.52,1557.36     61744       1.0
  channel u_port1-u_port2               channel     1367.52,7.56-1407.36,1557.36     61744       1.0
  channel u_port2-u_port3               channel     2067.36,7.56-2107.20,1557.36     61744       1.0
  u_inventory.u_sram_index.u_macro         sram    3164.16,461.69-3590.88,659.53     84422       1.3
  u_inventory.u_sram_record0.u_macro       sram  2796.00,1117.07-3590.88,1314.91    157259       2.4
  u_inventory.u_sram_record1.u_macro       sram    2796.00,667.25-3590.88,865.09    157259       2.4
  u_inventory.u_sram_record2.u_macro       sram  2796.00,1361.33-3590.88,1559.17    157259       2.4
  u_inventory.u_sram_record3.u_macro       sram   2796.00,911.51-3590.88,1109.35    157259       2.4
  u_report_queue.u_sram.u_macro            sram    2894.88,189.00-3590.88,415.27    157484       2.4
  strip                                   strip     7.68,1557.36-3590.88,1791.72    838320      12.9
  east column                            column     2767.20,7.56-3590.88,1557.36    407036       6.3
  port buffer rows                         rows                          4 boxes     29938       0.5
  left (core in no region)                 left                                          0       0.0
  margins (die minus core)               margin                                      81815       1.3
  --------------------------------------------------------------------------------------------------
  sum of the regions                                                               6474817     100.0
  die                                                                              6474817     100.0
  difference                                                                             0     0.000

rx_port:

::

  Region                             Kind                      Box (um)  Area um2  % of die
  -----------------------------------------------------------------------------------------
  u_snapshot.u_sram_bank0.u_macro    sram   225.60,699.30-652.32,898.20     84875       8.4
  u_snapshot.u_sram_bank1.u_macro    sram  225.60,945.00-652.32,1143.90     84875       8.4
  band between the pair              band   235.68,894.42-652.32,948.78     19499       1.9
  west of the pair                   west    7.68,703.08-235.68,1140.12     95712       9.4
  south of the pair                 south       7.68,7.56-652.32,703.08    446747      44.0
  north of the pair                 north   7.68,1140.12-652.32,1530.90    250299      24.7
  left (core in no region)           left                                       0       0.0
  margins (die minus core)         margin                                   33378       3.3
  -----------------------------------------------------------------------------------------
  sum of the regions                                                      1015384     100.0
  die                                                                     1015384     100.0
  difference                                                                    0     0.000

4 Standard cells by unit and region
-----------------------------------

A cell's unit is the first level of its instance name. Cells without one
are "unnamed", split by kind; "unnamed: other" is mostly the flattened
logic of synthesis (names of the form ``_NNNNN_``). Each cell counts in the
region that holds its centre.

Top:

::

  Unit                              strip cells  strip um2  column cells  column um2  port rows cells  port rows um2  all cells  all um2
  --------------------------------------------------------------------------------------------------------------------------------------
  u_mrc_combiner                           1851     117589             0           0                0              0       1851   117589
  u_combine_xbar                            758      48141             0           0                0              0        758    48141
  u_inventory                                32       2032          1520       43758                0              0       1552    45790
  u_q_scheduler                             451      28687           186       11812                0              0        637    40499
  u_collision_detect                        281      17845           128        8129                0              0        409    25973
  u_report_queue                              0          0           382        9861                0              0        382     9861
  u_core_bridge                              80       5100            65        4148                0              0        145     9248
  u_ahb_slave                                 0          0            85        5398                0              0         85     5398
  u_csr                                       0          0            80        5024                0              0         80     5024
  u_tx_interface                              0          0            72        4572                0              0         72     4572
  u_clock_control                             9        548             3         192                0              0         12      740
  u_gate_combine                              6        103             0           0                0              0          6      103
  u_gate_sched                                7         85             0           0                0              0          7       85
  unnamed: clock tree                       570       7746           222        3435                0              0        792    11180
  unnamed: taps                               0          0             0           0                0              0          0        0
  unnamed: antenna cells                    991       5394             8          44              184           1002       1183     6439
  unnamed: buffers and delay cells         2360      20846          1602       15544              225           2395       4187    38785
  unnamed: other                          14856     132457          3862       35158                0              0      18718   167614
  --------------------------------------------------------------------------------------------------------------------------------------
  all standard cells                      22252     386574          8215      147073              409           3397      30876   537044
  fill (not counted above)                38851     439640         18568      216902             1445          16562      58864   673104

rx_port:

::

  Unit                              band cells  band um2  west cells  west um2  south cells  south um2  north cells  north um2  all cells  all um2
  ------------------------------------------------------------------------------------------------------------------------------------------------
  u_correlator                               1        64         455     28840          439      27886          978      62109       1873   118898
  u_control                                 14       904           9       575          423      26806           85       5367        531    33652
  u_decimator                                0         0           0         0          381      24144            1         64        382    24208
  u_snapshot                               331      8544           4       254           32       2032          159      10110        526    20940
  u_canceller                                0         0           0         0          278      17589            0          0        278    17589
  u_fifo                                     0         0           0         0          268      16986            0          0        268    16986
  u_dc_remove                                0         0           0         0          134       8477            0          0        134     8477
  u_capture                                  0         0           0         0           91       5779            0          0         91     5779
  u_adc_reset                                0         0           0         0            3        134            0          0          3      134
  u_core_reset                               0         0           0         0            3        134            0          0          3      134
  u_gate                                     0         0           0         0            0          0            1         31          1       31
  unnamed: clock tree                       22       339          78      1348          362       6490          196       3250        658    11427
  unnamed: taps                              0         0           0         0            0          0            0          0          0        0
  unnamed: antenna cells                     0         0           0         0            5         27            2         11          7       38
  unnamed: buffers and delay cells         108      1060         396      3201         1386      11438          937       7624       2827    23322
  unnamed: other                           187      1597        2674     26038        12756     118616         6204      59432      21821   205684
  ------------------------------------------------------------------------------------------------------------------------------------------------
  all standard cells                       663     12507        3616     60256        16561     266539         8563     147997      29403   487299
  fill (not counted above)                 755      6412        4092     35735        19286     180208        10742     101374      34875   323729

5 Density
---------

Density is the standard-cell area of a region divided by its area (already
without the SRAMs with keep-out) less the hard placement blockages inside it.
"On rows" divides by the placement rows' area in the region instead, which
leaves out the parts where rows were cut away. Only regions that can hold
cells are listed: partitions, SRAMs, margins and the fully blocked channels
cannot.

Top:

::

  Region            Area um2  Blocked um2  Free um2  Rows um2  Cells um2  Density %  On rows %
  --------------------------------------------------------------------------------------------
  strip               838320            0    838320    826214     386574       46.1       46.8
  east column         407036            0    407036    363976     147073       36.1       40.4
  port buffer rows     29938            0     29938     19958       3397       11.3       17.0
  --------------------------------------------------------------------------------------------
  whole level                               1275293   1210149     537044       42.1       44.4

rx_port:

::

  Region                 Area um2  Blocked um2  Free um2  Rows um2  Cells um2  Density %  On rows %
  -------------------------------------------------------------------------------------------------
  band between the pair     19499            0     19499     18899      12507       64.1       66.2
  west of the pair          95712            0     95712     95697      60256       63.0       63.0
  south of the pair        446747            0    446747    446747     266539       59.7       59.7
  north of the pair        250299            0    250299    249685     147997       59.1       59.3
  -------------------------------------------------------------------------------------------------
  whole level                                     812257    811028     487299       60.0       60.1

6 Global route use
------------------

Use is an estimate made from the global router's guide file, not the
router's own figure (section 7 has that). Each guide box on Metal2 up to the
level's top layer is one wire along its longer side, or along the layer's
preferred direction when it is square; the wires that run along the
preferred direction give the demand, shared among the regions by how much of
each box lies in each. A region's capacity on a layer is its length along
the layer's direction times the layer's tracks across it, from the
database's track grid. Parts over an SRAM on Metal1 to Metal4 and over a
partition on Metal1 to Metal5 (the layers their obstructions take) are left
out of both. Directions from the database: Metal2, Metal4 and TopMetal1
vertical, Metal3 and Metal5 horizontal.

Top:

::

  Region                              Metal2 %  Metal3 %  Metal4 %  Metal5 %  TopMetal1 %  all %
  ----------------------------------------------------------------------------------------------
  u_port0                                    -         -         -         -          0.0    0.0
  u_port1                                    -         -         -         -          0.0    0.0
  u_port2                                    -         -         -         -          0.0    0.0
  u_port3                                    -         -         -         -          3.9    3.9
  channel u_port0-u_port1                  0.1       0.2       0.5       0.2          0.0    0.3
  channel u_port1-u_port2                  0.2       0.2       0.5       0.3          0.0    0.3
  channel u_port2-u_port3                  2.6       0.5       3.0       0.3          0.0    1.4
  u_inventory.u_sram_index.u_macro        12.7      19.8      17.4       7.0          8.8    8.3
  u_inventory.u_sram_record0.u_macro      27.3      18.2      31.7       1.2         29.4    7.5
  u_inventory.u_sram_record1.u_macro      33.4      24.4      31.9       1.6         36.8    9.3
  u_inventory.u_sram_record2.u_macro      15.5       9.2      24.5       0.5         14.3    3.9
  u_inventory.u_sram_record3.u_macro      28.1      18.3      31.0       0.8         28.7    7.1
  u_report_queue.u_sram.u_macro           18.1      16.2      15.8       1.1         10.8    3.9
  strip                                   44.9      60.2      37.6      41.6          4.4   44.4
  east column                             37.6      39.9      32.8      20.9          8.6   31.5
  port buffer rows                         5.6       7.1       8.0       2.3          1.5    5.5
  margins (die minus core)                 7.5       8.5       9.9       9.5          5.1    8.7
  ----------------------------------------------------------------------------------------------
  whole level                             34.7      43.2      29.8      18.9          4.8   26.3

rx_port:

::

  Region                           Metal2 %  Metal3 %  Metal4 %  Metal5 %  all %
  ------------------------------------------------------------------------------
  u_snapshot.u_sram_bank0.u_macro      25.6      21.0      35.4       1.8    5.4
  u_snapshot.u_sram_bank1.u_macro      30.3      26.3      35.8       1.9    6.0
  band between the pair                59.7      70.2      25.1      45.0   50.5
  west of the pair                     78.6      74.0      88.7      34.6   68.0
  south of the pair                    61.2      65.7      44.0      25.0   48.8
  north of the pair                    62.5      61.3      51.7      29.6   50.9
  margins (die minus core)              6.5       4.7      15.3       4.7    7.6
  ------------------------------------------------------------------------------
  whole level                          61.0      62.6      49.6      22.9   47.4

Square boxes (one gcell, at pins and vias) give a large share of the
demand, over the whole level:

==========  =========  ===========  =================  =============  =======
Level       Layer      Demand (um)  Of it square (um)  Capacity (um)  Use (%)
==========  =========  ===========  =================  =============  =======
rx_port     Metal2     1,087,455    687,526            1,781,678      61.0
rx_port     Metal3     1,275,025    736,319            2,036,944      62.6
rx_port     Metal4     884,541      300,304            1,781,678      49.6
rx_port     Metal5     553,874      147,305            2,416,920      22.9
arakan_rbb  Metal2     1,142,150    704,372            3,294,375      34.7
arakan_rbb  Metal3     1,628,100    782,436            3,764,491      43.2
arakan_rbb  Metal4     982,771      321,178            3,294,375      29.8
arakan_rbb  Metal5     1,086,759    144,709            5,742,312      18.9
arakan_rbb  TopMetal1  137,202      10,073             2,839,264      4.8
==========  =========  ===========  =================  =============  =======

7 The router's congestion table
-------------------------------

From each level's global route log (the final report):

::

  arakan_rbb:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          128865         36455           28.29%             0 /  7 / 1781
    Metal3          239714         87705           36.59%             2 /  0 / 38
    Metal4          368530         75014           20.35%             0 /  2 / 165
    Metal5          508677        123103           24.20%             1 /  0 /  8
    TopMetal1          86839         16461           18.96%             0 /  1 / 1060
    ---------------------------------------------------------------------------------------
    Total          1332625        338738           25.42%             3 / 10 / 3052
    [INFO GRT-9011] Tightest area (3139.2, 676.8) (3168.0, 705.6) um: 128% of what detailed routing can fill; 0.7% of the die is above 100%.

::

  rx_port:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2           70981         32718           46.09%             0 /  4 / 52
    Metal3          130656         44557           34.10%             2 /  0 /  7
    Metal4          173013         64447           37.25%             0 /  2 / 10
    Metal5          226889         46075           20.31%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total           601539        187797           31.22%             2 /  6 / 69
    [INFO GRT-9011] Tightest area (144.0, 950.4) (172.8, 979.2) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

8 Where there is room and where not
-----------------------------------

At the top the four partitions take 15.7% of the die each, so most of any
shrink of the top follows the partition's. Of the top's own regions:

* The three channels (61,744 um2 each, 1.0% of the die) hold no cells, being
  blocked, and carry little routing: 0.1 to 0.5% use on Metal2 to Metal5 in
  the two western channels and at most 3.0% (Metal4) in the channel
  u_port2-u_port3, none on TopMetal1.
* The port buffer rows (29,938 um2) are 11.3% dense (17.0% on rows), with at
  most 8.0% route use.
* The strip (838,320 um2, 12.9% of the die) is 46.1% dense, but its Metal3
  use (60.2%) is the highest of the top's regions, with Metal2 at 44.9% and
  Metal5 at 41.6%: its cells have room, its Metal3 less.
* The east column is 36.1% dense (40.4% on rows), but its routing is the
  top's tightest: the router's tightest area, (3139.2, 676.8) to
  (3168.0, 705.6) um at 128%, lies in it over u_inventory.u_sram_record1,
  and TopMetal1 over the record SRAMs is used 14.3 to 36.8% against 4.4% in
  the strip. The router's overflow is mostly on the vertical layers Metal2
  (1,781) and TopMetal1 (1,060). Its low density is no room to take back.
* TopMetal1 over the partitions is unused on u_port0 to u_port2 (0.0%) and
  3.9% used on u_port3.

rx_port has little room. All four regions that hold cells are 59.1 to 64.1%
dense (60.0% over the level), Metal2 and Metal3 are 61.0% and 62.6% used
over the level, and west of the pair they are 78.6% and 74.0%, with Metal4
at 88.7%; the router's tightest area (144.0, 950.4) to (172.8, 979.2) um lies
there, and its Metal2 has 52 overflowed tracks. Metal5 is the one layer with
room, 22.9% used over the level and 1.8 to 1.9% over the SRAMs.

9 Limits of the measurement
---------------------------

* Demand counts a square box as one gcell of wire, and a box's full length
  where the router counts gcell edges, so the use figures are higher than
  the router's Usage column and compare only between regions and between
  layouts measured the same way.
* Capacity is every track of the layer: the power grid's straps and the
  router's layer adjustments are not taken off.
* An SRAM's whole box is left out on Metal1 to Metal4 and a partition's on
  Metal1 to Metal5, though the router put some guide wires there. The report
  lists them as not counted: 12,498, 12,156, 12,906 and
  4,012 um on Metal2 to Metal5 at the top (SRAMs and partitions together),
  2,072, 1,674 and 2,963 um on Metal2 to Metal4 in rx_port.
* The keep-out is one value per axis for all SRAMs of a level, the smallest
  row clearance found. Region areas include parts without rows (the east
  column has 363,976 um2 of rows in 407,036 um2), which the "on rows"
  density shows.
* The units of section 4 hold only the cells that keep a hierarchical name:
  the flattened logic is in "unnamed: other" (167,614 um2 of 537,044 at the
  top, 205,684 of 487,299 in rx_port).

The script refuses bad inputs: a guide line with a field missing ("guide
line 5000 of net _00416_ does not parse"), a layer not in the technology
("layer 'Metal9' not found among the routing layers"), a cut guide file, a
wrong ``USE_LEVEL`` ("USE_LEVEL is 'rx_prt'; it must be rx_port or
arakan_rbb") or one that differs from the database ("the database holds
rx_port, not USE_LEVEL arakan_rbb"), the top's guides given with rx_port, a
missing database, guide file or log, and a log without the final congestion
report all end with exit 1 and no report. With the strip moved 10 um into
the partitions in a copy of the script, the area table added up to 0.431%
over the die and the run stopped.
