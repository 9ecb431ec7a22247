.. ===========================================================================
.. top_ir.rst  Static IR drop of umq_top at sign-off
.. ===========================================================================

==============================
Static IR drop of the top
==============================

The top's share of the 2% drop limit is 1.5%. Sign-off's ``ir`` check on
top run R31 reads 6.13% on VDD and 6.36% on VSS, and the project's own
analysis (``make ir-top``) reads 0.92% and 0.99% on the same database. This
record shows where sign-off draws each slice's current and why the two
differ. The figures come from ``signoff run signoff/umq_top.toml --only ir``
with sign-off version 1.6d on the routed top of run R31 (commit a8e12e4).

1. Grid over the slices
=======================

Each slice brings VDD and VSS up as 36 vertical M5 pins each, at a 5.4 um
pitch over its full height (slice LEF, ``PIN VDD``). The top's power grid
has a macro grid for every ``umq_slice`` instance that lands the top's M6
straps on those pins, under the top's M7, M8 and M9 straps. The routed DEF
holds, inside the outline of ``u_slice_0`` alone, the vias listed below, the
same for each rail.

=================================== =========
Via                                 Count
=================================== =========
M5 to M6 (slice pins to top straps) 756
M6 to M7                            189
M7 to M8                            90
M8 to M9                            90
=================================== =========

So every one of the 36 pins meets each of the 21 M6 straps that cross it,
and the grid is connected the way a hardened block is.

2. Where sign-off draws the current
===================================

Sign-off sets each slice's power, 65.51 mW from the slice's own run, on the
instance (``psm::set_inst_power`` in ``ir/VDD.tcl``). The solver then gives
the instance one supply node at its centre, which the voltage table lists on
M1:

::

   u_slice_0,VDD,M1,100.2180,135.6820,0.657066
   u_slice_4,VDD,M1,100.2180,589.2820,0.657087
   u_slice_1,VDD,M1,332.8620,135.6820,0.657208

That node is joined to the 36 M5 pins at the centre's height alone. In the
current table, 72 M5 segments end at y = 135.682 um inside ``u_slice_0``,
one above and one below on each pin, and together they carry 93.59 mA,
which is the slice's whole current (65.51 mW at 0.7 V is 93.6 mA). Two of
them, next to the M6 straps at y = 134.304 um:

::

   M5,97.5180,134.3040,M5,97.5180,135.6820,1.575e-03
   M5,102.9180,134.3040,M5,102.9180,135.6820,1.158e-03

The current therefore leaves the top's grid through the few M6 straps and
M6 to M7 vias nearest each slice's centre line. The largest via currents of
the whole net sit on those lines (y = 361.104 um for pair 1, 814.704 um for
pair 3), at 6.4 mA each:

::

   M6,416.5040,361.1040,M7,416.5040,361.1040,6.435e-03
   M6,416.5040,814.7040,M7,416.5040,814.7040,6.434e-03

The slice draws its current through its rails and via stacks along the full
length of every M5 pin, so it spreads over all 756 M5 to M6 vias. Drawn
at one height, the same current passes one or two M6 straps in 21, and the drop reads 42.9 mV (6.13%) at ``u_slice_0``'s node and 44.5 mV
(6.36%) at ``u_slice_1``'s on VSS.

3. Own analysis
===============

``make ir-top`` runs the same solver on the same database, with each slice's
current spread over small sinks placed along its 36 M5 pins at a fixed
pitch, and none drawn at the instance. It reads 0.92% on VDD and 0.99% on VSS (run R31), within the top's
share of 1.5%. The slice's own drop at its sign-off (slice run 25), 0.232% on VDD and
0.223% on VSS, adds to it for 1.15% and 1.21%, within the 2% limit.

4. Outcome
==========

The grid was not the cause, so it is unchanged. Sign-off's figure rests on
the single node per hardened block, and the rows ``umq_top:ir:drop/VDD`` and
``umq_top:ir:drop/VSS`` stay in signoff/pending as ``tool:`` rows with this
evidence. ``make ir-top`` stands in for the check at the top.

========== ================== =================
Rail       Sign-off (1.6d)    make ir-top
========== ================== =================
VDD        6.13%              0.92%
VSS        6.36%              0.99%
========== ================== =================

5. Tried again
==============

The check was run again with the same sign-off version (1.6d) on top run
R36 (make signoff of commit f7cc748), by
``signoff run signoff/umq_top.toml --only ir`` in a folder of its own. The
solver again gives each slice one node at its centre, and the figures are
those of R36's own sign-off:

::

   fail drop/VDD: 6.0874 % (at most 1.5), 42.6 mV at u_slice_0 (100.218, 135.682)
   fail drop/VSS: 6.3156 % (at most 1.5), 44.2 mV at u_slice_1 (332.67, 135.668)
   u_slice_0,VDD,M1,100.2180,135.6820,0.657388

The ``tool:`` rows stay. ``make ir-top`` read 0.92% on VDD and 0.98% on VSS
on the same database.

The check was run once more with sign-off 1.6d on the layout of the
release run R37 (commit afabe90, DEF identical to R36's), again by
``signoff run signoff/umq_top.toml --only ir`` in a folder of its own
(590 s). The lines are unchanged:

::

   fail drop/VDD: 6.0874 % (at most 1.5), 42.6 mV at u_slice_0 (100.218, 135.682)
   fail drop/VSS: 6.3156 % (at most 1.5), 44.2 mV at u_slice_1 (332.67, 135.668)

The ``tool:`` rows stay.
