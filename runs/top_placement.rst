.. ===========================================================================
.. top_placement.rst  Placement runs of umq_top
.. ===========================================================================

======================
umq_top placement runs
======================

The top was placed with the slices' LEF and per-corner Liberty views from
the placed slice. Run R9 missed by 411 ps because the reply queues' head
muxes sat in a station lane and crossed the spine twice. Joining unnamed
gates to the region of the cells they drive (R11), keeping placement
buffers virtual (R13) and starting the far station lane at mid-spine (R14)
met the clock with +57.9 ps.

R14 did not hold the slices' input budget: requests reached slices 6 and 7
481 ps after the clock against 336 ps, because the slice Liberty asks for
only 100 to 147 ps of setup. The budget is now held in the placement session
(flow/umq_top/slice_budget.tcl), and R21 split the far station into a
request lane and a reply lane.

======= ============================================ ======== ======== =========
Run     Change                                       WNS ps   TNS ps   Latest
                                                                       slice in
======= ============================================ ======== ======== =========
R9      real views, scan swap and stitch             -411.2   -68,229  --
R14     far station lane from mid-spine              +57.9    0        481 ps
R21     budgets held, far station split              -26.7    -53.3    322.8 ps
======= ============================================ ======== ======== =========

R21 meets the goal of -42 ps. Its worst path runs from the intake's count
register through the ageing compare (19 gates, two carry chains) to
``req_wake``. Both spine scan chains (7,901 flops on clk, 578 on pclk) were
traced through the placed DEF. Clock tree, routing and the shift mode were
not run.
