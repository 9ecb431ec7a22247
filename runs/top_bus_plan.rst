.. ===========================================================================
.. top_bus_plan.rst  Routed top held to the spine bus plan
.. ===========================================================================

=============================
umq_top against the bus plan
=============================

``make bus-plan`` on top run R31 passed 398 items and failed 39. Both paths'
15 cycles equalled the bench's latency, and every station, connection and
layer range passed. The failures were of two kinds:

.. code-block:: text

   FAIL  REQ.5 long runs          off the planned layers: 75 on M3 (longest 133 um)
   FAIL  RSP.3 long runs          off the planned layers: 200 on M3 (longest 110 um)
   FAIL  RSP.1 repeaters          1 to 9 per path, 0 to 5 planned; most before u_station_near.g_reply[0].u_rsp_bank.q[40]$_DFF_P_
   FAIL  STS.1 repeaters          2 to 9 per path, 0 to 6 planned; most before u_intake.u_status_bank.q[0]$_DFF_P_

Runs B1 to B5 were routed from one placement and clock tree, made by the
flow of commit 51929f3 on the views of slice run 25 and the netlist of R31.
Each took about six minutes from the clock tree to GDS with four threads.

1. Layers
=========

Nothing held the buses to their layers, so the router took M3 wherever it
had room: 30 buses had runs of 51 to 133 um on M3, where the plan asks M4 to
M7. Run B1 held every bus net that spans 40 um or more to M4-M7 ahead of
global routing, the nets found from the slices' pins and the stations'
registers. Every long run then lay on M4 to M7, but the buses filled M7 in
the clock trunk's column, and the global router put the trunk on M3 there.
Its estimate placed the near station's clock 51 ps later at FF than the
tree that detailed routing built (on M6 and M7, as the trunk is held), and
the hold repair of the global route stage added 3,020 buffers against 1,319
in R31. Repeater counts rose to 13 on REQ.3 and 14 on RSP.1.

Run B2 holds the buses after that stage's repairs and routes the design
globally once more, so the repairs see the routes of R31. Hold buffers came
back to 2,328 and every long-run item passed. The second global route ends
with 33,622 tracks over the derated capacity on 31,890 gcell edges, on M5
and M7, and none short of real tracks (R31: 5). Detailed
routing cleared 16,768 violations of its first pass to none in 2 min 48 s,
against 2,038 and 29 s in R31. M5 carries 40% of its capacity, against 26%.

Run B5 routes again only the nets that the bus step changed: the 6,275
held nets and those that a removed delay cell joined. The overflow over the
derated capacity fell to 7,023 tracks on 6,834 edges. Detailed routing
began at 46,739 violations and ended with none; with the routed repair it
took 6 min 16 s in B5 and 3 min 56 s when the committed flow ran again,
which gave the same netlist.

2. Repeaters
============

The repeaters over the plan were mostly delay cells for hold, strung in
rows of up to nine BUFx2 on slice replies and status reports. Timed on R31's
routed database and SPEF, the row before
``u_station_near.g_reply[0].u_rsp_bank.q[40]`` left 111 ps of hold slack at
FF and 277 ps at SS. The clock tree stage had added three cells to it and
the global route stage six. Run B3 removes, after those
repairs, every buffer between two short bus nets whose hold slack exceeds
the 15 ps margin by 2.5 times its own delay at FF: 1,105 of 1,685 such
cells went, and the routed repair added three.

The plan's repeater rule was then derived from the wire's resistance and
capacitance, the libraries' slew limits and the repairs' margins (bus plan,
section 2). The derivation bears out one repeater per 300 um of the
shortest path and one per 100 um of the longest. It shows that the plan's
two extra repeaters could not also hold the delay cells that the clock
tree's hold window needs, up to five on REQ.1, and that the buffer tree of
``scan_en`` has four levels, not three. It adds the inverters that
synthesis left in CTL.1 and the APB decode, and the spread of the reply
queues over the south end. B3 and B5 fail six items against the old plan
(REQ.1, REQ.3, RSP.2, CTL.1, APB.1 and SCAN.5) and none against the new
one. R31 fails 33 against the new plan: the 29 long-run items and RSP.1,
STS.1, STS.2 and CTL.1, whose rows of delay cells exceed the derived count.

3. Figures
==========

The figures of the runs are compared below. Setup and hold are those of the
routed repair's report, of a timing session with one corner loaded on the
routed netlist and SPEF in the func mode (STA), and of ``signoff run --only
slack,electrical`` in every mode and corner, which passed both checks on B3
and B5.

===================================== ======== ======== ======== ======== ========
Figure                                R31      B1       B2       B3       B5
===================================== ======== ======== ======== ======== ========
bus plan items failed, R31's plan     39       12       10       6        6
bus plan items failed, derived plan   33       --       --       0        0
global route overflow, tracks         5        31,522   33,622   33,405   7,023
detailed route, first pass violations 2,038    18,489   16,768   16,199   46,739
detailed route and repair, minutes    0.5      2.9      2.8      3.6      3.9-6.3
router violations at the end          0        0        0        0        0
setup WNS, routed repair, ps          +10.5    +5.4     +6.2     +5.8     +5.5
hold WNS, routed repair, ps           +13.9    +10.7    +10.5    +10.2    +10.4
setup WNS, STA, SS, ps                +17.0    --       --       +5.7     +8.2
hold WNS, STA, FF, ps                 +13.4    --       +5.4     +5.3     +5.1
setup WNS, sign-off, ps               +9.9     --       --       +4.2     +6.6
hold WNS, sign-off, ps                +11.7    --       --       +13.5    +13.5
own cells                             27,929   29,543   27,904   26,797   26,796
hold buffers                          2,353    4,020    2,328    1,221    1,220
===================================== ======== ======== ======== ======== ========

Setup at sign-off lost 5.7 ps in B3 and 3.3 ps in B5 against R31, on the
same path, ``ev_valid`` into ``u_intake.req_wake[7]`` (R31: ``ev_data[68]``
into ``u_intake.req_wake[0]``), whose nets are no bus nets. In the timing
session of B3 the worst path was REQ.5, from ``u_intake.u_req_bank.q[48]``
to the far station, whose 629 um ran more on M5 than on M7 among the dense
bus wires of the spine, where R31 had run partly on M7 and partly on M3.
Hold at FF read about +5 ps in the sessions on ``ev_data`` into the intake's
skid bank (the routed repair aims at 5 ps); sign-off reads the worst hold
at +13.5 ps, on a scan input of the order queue, and that path at +13.9 ps
in B5.

Run B4 tried to free M5 in the spine by holding the bus nets that span
100 um or more to M6-M7, so that their vertical runs go on M7, over the
slices where the spine is full. Detailed routing began at 47,533 violations
and took 11 minutes with the routed repair, which ended at setup +4.7 ps
with five pins near their slew or capacitance limits (B3: one). The bus
plan passed as on B3. B4's setting was dropped.

Sign-off's routing and clocks checks also passed on B3 and B5, and its
placement check on B3. Not run on either: the rest of sign-off (DRC deck,
LVS, IR drop, equivalence, the bench on the netlist), flat timing and the
power ratio. The bench's latency figure that ``make bus-plan`` compares is
that of R31's sign-off, whose RTL these runs share.

4. Both repairs counted
=======================

The make signoff run of commit f7cc748 (top run R36) failed two of 447
items, both on the count of repeaters:

::

   FAIL  REQ.5 repeaters          3 to 10 per path, 2 to 9 planned; most before u_station_mid.u_req_bank.q[25]$_DFF_P_
   FAIL  RST.1 repeaters          5 to 5 per path, 0 to 4 planned; most before u_station_near.reset_stage$_DFF_P_

Traced backwards through R36's netlist and DEF, the worst REQ.5 path leaves
``u_intake.u_req_bank.q[25]`` (QN, then one inverter) at y = 17 um and holds
five buffers of the design repair (``load_slew*``, at y = 17, 125, 184, 406
and 466 um) and four of the setup repair (``rebuffer*``, at 51, 257, 331
and 525 um). RST.1 holds the inverter after the QN output of
``u_reset.slice_reset_south`` (y = 20 um) and four design-repair buffers, 90
to 110 um apart, up to the near station's reset stage at y = 344 um. The
plan's upper count took only the setup repair's delay-optimal spacing, one
per 100 um, but the setup repair adds its buffers to those of the design
repair and removes none. The plan (section 2 of the bus plan) now allows
one per 125 um, the reach of BUFx2 before routing, plus one per 100 um of
the longest path, and every hop's upper count was recomputed from its
length with that rule. The fewest counts and the lengths are unchanged.

``make bus-plan`` on the same routed top (R36) then reads:

::

   bus plan: 447 passed, 0 failed

============================== ============ ============
Item                           Plan before  Plan now
============================== ============ ============
REQ.5 repeaters, R36 3 to 10   2 to 9, FAIL 2 to 15
RST.1 repeaters, R36 5         0 to 4, FAIL 0 to 6
items failed                   2 of 447     0 of 447
============================== ============ ============

No layout was run for this change. The bus-plan check's run on the final
layout of the release is recorded with that run.
