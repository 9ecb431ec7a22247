.. ===========================================================================
.. hold_buffers.rst  Causes of the hold buffers at both levels
.. ===========================================================================

==========================
Hold buffers by cause
==========================

Slice run 25 holds 1,932 hold buffers and top run R31 holds 2,353 (8% of the
top's cells). This record reads where they sit and what made the repair put
them there, and gives the fix and the counts before and after.

1. Method
=========

Each hold buffer of a final netlist was followed forward, through further
buffers, to the pins it feeds, and back to the cell or port that drives its
chain. The worst hold paths before repair were read on the routed databases
with every hold buffer removed (``remove_buffers`` in a timing session of the
layout tool, FF libraries alone, placement parasitics, the same clock trees),
and the repair's own log lines give the counts of each stage.

2. Slice
========

2.1 Where they were
-------------------

In slice run 25, 1,483 of the 1,932 hold buffers sat on scan hops (a flop's
QN to the next flop's SI, with no logic between). The chains were stitched
by location before the tree was built, and the tree's leaves do not follow
the stitching order. The hops of both chains, read from the final netlist,
are listed below.

=============================== ====== ================ =============
Scan hop                        Hops   With hold buffer Hold buffers
=============================== ====== ================ =============
both flops on one clock leaf    6,418  212              216
flops on different leaves       5,223  1,214            1,473
=============================== ====== ================ =============

A hop across two leaves carries the skew between them, and at FF the 5%
derates on the unshared parts of the two clock paths, against a clock to
output of about 15 ps. The repair after the tree found 1,117 endpoints
below its 15 ps margin and added 1,300 buffers; global routing added 592
more.

2.2 Fix
-------

After the tree is built, each chain is stitched again leaf by leaf: its
flops are grouped by the clock net at their CLK pin, the groups follow the
order in which each leaf first appears on the old chain, and each SI is
joined straight to its predecessor's QN (``flow/umq_slice/scan_reorder.tcl``,
called from the tree's post step before repair). Each chain keeps its flops,
its ports, its output buffer and the rule that it does not end on a
synchronizer's first stage. The scan shift simulation traces the chains
from the netlist and passed on the result (5,933 and 5,932 flops, 11,865 in
all).

============================================ ========== ==========
Figure                                       Run 25     Run 26
============================================ ========== ==========
hops between clock leaves, chain 0 / 1       2,637 / 2,707  138 / 143
hold endpoints below margin after the tree   1,117      278
hold buffers added after the tree            1,300      417
hold buffers added at global routing         592 + 41   304 + 7
hold buffers in the final netlist            1,932      728
setup, sign-off (SS)                         +22.8 ps   +21.6 ps
hold, sign-off (FF)                          +10.0 ps   +12.4 ps
============================================ ========== ==========

Run 26 is slice run 25's placement taken through the tree, routing and GDS
again with the reordered chains; its sign-off figures come from
``signoff run --only slack,electrical,routing,equiv`` (all passed).

3. Top
======

3.1 Where they are
------------------

In top run R31 the hold buffers sit on the paths below (each buffer counted
once, by the first path it serves).

========================================== =============
Path                                       Hold buffers
========================================== =============
u_slice_0 and u_slice_1 to u_station_near  858
u_slice_0 and u_slice_1 to u_intake        561
u_slice_4 and u_slice_5 to u_station_mid   256
event inputs (ev_data) to u_intake         67
scan hops inside the spine                 163
others                                     448
========================================== =============

The repair after the tree added 987 of them for 506 endpoints, global
routing 1,319 for 39 endpoints below its margin, and the routed repair 30.

3.2 What the paths need
-----------------------

With every hold buffer removed from the routed top, the endpoints that read
below the 15 ps margin at FF are listed below (single-corner session).

=================================== ========= =============
Path                                Endpoints Worst hold
=================================== ========= =============
ev_data to u_intake                 143       -47.3 ps
u_intake to u_station_near          33        -22.2 ps
u_slice_0 to u_intake               34        -11.9 ps
u_slice_1 to u_intake               34        -3.5 ps
u_slice_0 to u_station_near         35        +2.9 ps
u_slice_1 to u_station_near         30        +4.2 ps
=================================== ========= =============

So the slice outputs need a few picoseconds each, not the 1,675 buffers
that they carry. Two causes add them.

- Global routing repairs with the layout tool's guard for coupling and
  variation: it pads endpoints that meet hold only narrowly, up to 0.6% of
  the area. Run R32, whose margin there was 0 ps, reports that padding for
  340 endpoints (RSZ-9495) and added 1,268 buffers; run R31, with a 15 ps
  margin, reported 39 endpoints below it and added 1,319. The slice outputs
  run 100 um and more beside one another along the spine, and most of the
  padding lands there. Once routed, those paths read 40 to 105 ps of hold
  slack at FF in flat timing, which is what the guard bought.
- A slice's port registers drive its output pins directly, so the slice's
  clock to output is only about 15 ps beyond its insertion delay, and the
  slice's budget asks no more (its outputs have a minimum delay of 0 ps
  from its mean clock arrival). The station's register that captures the
  bit is balanced to the same arrival, but at FF the derates on the
  unshared clock paths (the slice's own tree of about 245 ps against the
  padding on the station's tap) and the 8 ps of uncertainty exceed that.

The event inputs have a different cause. Their budget counts from the
clock's mean arrival at the top's registers, which is 412 ps at FF, early
derated, while the capturing bank of u_intake sits behind its clock gate
at 481 ps, late derated, with no common path credited between a port's
reference and a register. Half of that 69 ps is the 5% derate on the
south tap's 25 padding buffers, which match the slices' insertion delay.
The flow's repair session holds both corners and reads these paths up to
-86.3 ps, against -47.3 ps in a session with the fast corner alone.

3.3 Trials
----------

Run R32 took run R31's tree through routing again with the hold margin of
the global-route repair set to 0 ps (the routed repair keeps 5 ps). The
final netlist held 2,315 hold buffers against 2,353, since the padding for
coupling does not follow the margin. The change was not kept.

3.4 Fix
-------

The padding is taken off where the routed design shows it is not needed.
After the global route stage's repairs, the flow removes every delay cell
between two short spine bus nets whose hold slack exceeds the 15 ps margin
by 2.5 times the cell's own delay at FF, and routes those nets globally
again (``flow/umq_top/spine_buses.tcl``, record ``top_bus_plan.rst``). In
run B3, 1,105 of 1,685 such cells went, the routed repair added three, and
sign-off's slack check read +4.2 ps setup and +13.5 ps hold at FF. The
guard for coupling is then thinner on those buses. Sign-off has no
coupling analysis, so that residual risk is not checked by it.

============================ ========== ==========
Figure                       R31        B3
============================ ========== ==========
top hold buffers             2,353      1,221
top's own cells, routed      27,929     26,797
============================ ========== ==========

3.5 Trial of a slice budget
---------------------------

Slice run 27 and top run R33 tried the other cause: the slice's outputs were
given a minimum delay of -30 ps (held 30 ps after its mean clock arrival),
with the reordered chains, and the top was run on those views with the
spine bus step of section 3.4. The figures are listed below.

=================================== ============ ============
Figure                              Without      With -30 ps
=================================== ============ ============
slice hold buffers                  728 (run 26) 926 (run 27)
top hold buffers                    1,221 (B3)   1,012 (R33)
top hold endpoints after the tree   506 (R31)    339 (R33)
=================================== ============ ============

The budget moves about 200 buffers from the top into the slice, and the
slice is placed eight times, so the chip as a whole gains about 1,400. The
change was not kept, and the slice's outputs keep a minimum delay of 0 ps.
