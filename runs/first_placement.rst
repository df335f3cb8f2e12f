Runs P1 to P3: first placement of both levels
=============================================

1 What was run
--------------

Both levels were floorplanned and placed at full size from the synthesis of
run S3, with scan flops swapped in after the floorplan and the chains stitched
by location after global placement, the regional clock gates in place, 5% OCV
early and late, and 3% setup and 50 ps hold uncertainty. Clocks are ideal at
placement. Timing is reported at the slow corner with wires estimated from the
placement. The top was placed against the placed partition's LEF abstract and
timing views.

2 Failing paths
---------------

Run P1 placed the top with the stock placement density and no repair after
detailed placement. Its worst paths were the following.

=====================================================  ==============  ===========================
Path                                                   Slack (slow)    Cause
=====================================================  ==============  ===========================
u_port1/reg_ack to u_core_bridge (req_pending, rdata)  -1.22 ns        3.1 mm across the strip
u_combine_xbar.set_valid to u_mrc_combiner.s1_est_*    -0.71 ns        fanout over 1.8 mm
u_inventory.req_record to u_inventory.tag, probe       -0.36 ns        96-bit hash cone
=====================================================  ==============  ===========================

In run P2 the top was packed more densely and the first path fell to -5.7 ns,
because the register-slave answer of the farthest port then crossed the strip
unbuffered.

3 Fix
-----

The top's placement density was set to 0.72, so the strip keeps room for
repair buffers, and both levels got one setup repair on the legal placement
followed by a new detailed placement (flow/common/place_repair.tcl). Run P3
is that flow, with the commits up to ca6a571.

==========  ===============  ==================  ===============  ========
Level       Cells placed     Utilization         Setup WNS slow   TNS
==========  ===============  ==================  ===============  ========
rx_port     28,705           64.5%               +0.529 ns        0
arakan_rbb  27,740           84.4% (62.2% free)  +0.365 ns        0
==========  ===============  ==================  ===============  ========

The top's utilization counts the four partitions as macros. Over the area
that the partitions and SRAMs leave free it is 62.2%.

4 Not checked
-------------

Hold was not repaired at placement (-0.37 ns at rx_port and -0.60 ns at the
top, fast corner), because it means little before the clock trees exist.
Global routing was not run, so no overflow figure exists for these runs. The
register-slave answer still crosses the strip in one cycle, met only with
buffers; registering it at the core bridge is open.
