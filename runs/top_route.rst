.. ===========================================================================
.. top_route.rst  Clock tree and routing runs of umq_top
.. ===========================================================================

=============================
umq_top clock tree and route
=============================

Run R22 took the top through the tree, routing and GDS for the first time,
on the views of slice run 22. The tree builder took each slice clock pin as
a sink with the insertion delay that the slice Liberty gives (min and max
clock-tree-path arcs of 324 to 491 ps at SS) and reported a latency of 318
to 1,016 ps on clk, a skew of 698 ps. Routed with the extracted SPEF at SS,
setup missed by 99.5 ps (TNS -4.7 ns) and hold was met (+9.8 ps). The
router left 32 spacing violations on the M8 and M9 straps, which stood
0.8 um apart where the kit asks 1.0 um for wide metal; the grid now spaces
them 1.08 um apart, and R24 routed with none.

The paths showed the cause. The trunk up the spine had one unbuffered stage
of 175 to 250 ps, the far station's control clock gate (ICGx1) drove a
15.7 fF wire with a 245 ps slew into a branch six levels deep, and the far
station's registers sat near 900 ps while clock gates at the south end sat
near 410 ps. The worst endpoints were far-station and result registers, the
enables of the reply-queue clock gates, and the reset synchronizer.

R23 added a buffer every 60 um of clock wire and a stronger gate (ICGx4) on
every gate with more than 32 sinks or a branch wider than 40 um. The tree
got deeper everywhere (latency 653 to 1,115 ps) and setup fell to -427.9
ps, so both changes were dropped. R24 is the committed flow of R22 with the
grid's new spacing, and it shows how much the result moves between runs of
one flow: the tree read 681 to 1,162 ps.

The figures are compared below, timed with the flow's timer and the
extracted SPEF at SS.

============================== ========== ========== ==========
Figure                         R22        R23        R24
============================== ========== ========== ==========
clk latency, ps                318-1016   653-1115   681-1162
setup WNS, ps                  -99.5      -427.9     -352.2
setup WNS without rst_n, ps    -99.5      -258.5     -108.5
hold WNS, ps                   +9.8       +12.1      +15.5
router violations              32 (M8/9)  0          0
============================== ========== ========== ==========

In R24 the worst path is rst_n into the reset synchronizer. Its input delay
was counted from the mean arrival of the built tree, which added about
1 ns of clock latency to a path bounded by set_max_delay with
-ignore_clock_latency; the constraints now count it from the ideal edge.

Sign-off of R24 (``signoff run`` in full) failed slack (setup -108 ps in the
func mode at SS, hold -1.9 ps at FF on ev_data, shift hold -75 ps on
scan_in[16]), electrical (the clk port and its first buffer at 438 and
647 ps of slew), ir (9.9% on VDD, 10.1% on VSS), crossings, constrained,
exceptions, equiv, rtl and structure. The last six were gaps in the top's
sign-off configuration and constraints (no crossing list, no entry for the
inserted scan, a scan chain of pclk timed on clk in the func mode, hold
false paths without their own comment, unread apb_pwdata bits), which are
mended for the next run. DRC, LVS, grid, routing, clocks, sdc, coverage,
bench and gatesim passed in that run where it had reached them.
