.. ===========================================================================
.. slice_placement.rst  Placement runs of umq_slice
.. ===========================================================================

=========================
umq_slice placement runs
=========================

Run 7 placed the slice at 54% utilization with the ladder's west column of
macros abutting from rung to rung. It missed by 316 ps with 1,279 failing
endpoints. The worst paths were not logic depth: the column blocks M2 and
M4 from 10 um to 197 um, so every wire from the strip to the ladder channel
went round through the 9 um corridors, with chains of four to eight INVx6
repeaters over 100 to 200 um.

Run 8 opened passages of 5.4 um between the rungs. Run 11 moved setup
repair after detailed placement and legalized again, and run 16 turned HDR
(MX) so that its address pins face the logic. Run 14 modelled the SRAM
clock pins 70 ps early at SS, as the plan's early SRAM clocking gives. Run
19 is the clean CI flow on commit 3b137bb.

======= ===================================== ======== ======= =========
Run     Change                                WNS ps   TNS ns  Failing
======= ===================================== ======== ======= =========
7       flow as first written                 -316.3   -155.3  1,279
8       passages between rungs                -39.0    -1.56   173
19      repair on legal placement, HDR MX     +28.0    0       0
======= ===================================== ======== ======= =========

The same layout reads -42.7 ps with global-route parasitics, so routing will
need repair. SLVT stays at 0%. Run 9 (SLVT allowed, +10 ps, 7%) and run 20
(density 0.70, routing overflow 16 times worse) were not kept. Clock tree,
routing, hold and the shift mode were not run.
