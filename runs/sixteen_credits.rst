.. ===========================================================================
.. sixteen_credits.rst  Layout of the branch-6 wait and sixteen credits
.. ===========================================================================

==========================================
Branch-6 wait and sixteen credits, layout
==========================================

Two changes of the RTL took both levels through layout again. A slice's
two-offer answer of branch 6 now waits while an insert is in flight
(commit d44a4d5, slice design description, section 5.7), and each slice has
sixteen credits (commit d3a0cc9, ``runs/throughput.rst``, section Sixteen
credits). The slice's outline, pins and spare islands are those of the
release 1.2 base (slice run 42, top run R49).

Slice
=====

The slice met timing on its first layout after each change. The flow's
routed repair reads the figures below; slice run 44 then passed sign-off's
slack, electrical and clocks checks (``signoff run --only``).

========= ========================= ============== ==========================
Run       RTL                       Setup / hold   Result
========= ========================= ============== ==========================
slice 43  d44a4d5, twelve credits   +14.0 / +9.0   flow's figures only
slice 44  d3a0cc9, sixteen credits  +16.4 / +14.3  slack, electrical, clocks
                                                   pass (sign-off)
========= ========================= ============== ==========================

Top
===

With sixteen credits the top missed setup on the event port's paths and
the slew limit on scan enable nets. The causes and fixes found run by run
are listed below. Figures are sign-off's (``--only slack,electrical``)
unless a stage is named.

====== ============================== ========================================
Run    Change                         Result and cause
====== ============================== ========================================
R50    sixteen credits, on slice      setup -39 ps, ``ev_valid`` to
       run 44                         ``req_wake[0]``; 96 scan enable pins at
                                      0.334 ns. The wake was decoded after the
                                      load select, and scan_en's nets carry no
                                      slew under case analysis, so no repair
                                      saw them
R51    scan_en's tree repaired with   stopped in routing, superseded by R52
       scan_en free (babc083)
R52    wake decoded from the loaded   electrical passes; setup -20.9 ps,
       and held events side by side   ``ev_data[68]`` to ``req_wake[2]``
R53    wake decoded from the port,    before routing -51.0 ps at the input
       skid and held events           and skid registers, behind hold buffers
                                      of the event inputs' repair for an
                                      ideal input edge
R54    R53's placement, clock cells   before routing -38.9 ps; the setup
       kept from repair (trial, not   repair left the wake at -35 ps, and the
       kept)                          event inputs' hold repair took the input
                                      register's paths to -35 ps
R55    wake without the op            +8.4 ps before routing; its routing ran
       (097eab0), the event inputs'   beside R54's in the same folder, so its
       hold repair before the setup   routed results were not used
       repair
R56    R55 again, alone               flow +15.7 ps after routing; sign-off
                                      -9.8 ps on a spine path of weak cells
                                      on long wires (mid station's reply bank
                                      to reply queue 4's head), 7 scan enable
                                      pins at 0.375 ns at the mid station
R57    scan_en free in the routed     setup +11.6 ps, hold +10.7 ps; 13 of 13
       repair, its setup margin 30    electrical items pass
       ps (77b0ac1)
====== ============================== ========================================

The port paths were read against a layout of commit d44a4d5 (twelve
credits) taken through the tree stage and its repair in a scratch folder:
there the wake register missed by 12 ps, and its path took 317 ps from the
port, against 397 ps on R50's placement. The clock of the wake register sits at the mean arrival in
both, and the port paths lose about 125 ps to the derates on the clock's
900 ps, since a port path's launch at the reference register shares no
clock path with its capture.

Not kept: padding the clock gates of the event registers to the mean
arrival (the tree already placed them there, 894.9 ps against a target of
900.5 ps), and keeping every clock cell from repair (R54 changed nothing
that its cause needed, since the south tap's inverter pair came from the
tree step).

Sign-off
========

The normal ``make signoff`` of commit 6881f98 on a clean clone took 130
minutes and passed all 15 of its steps. It built slice run 45 and top run
R58 with DEFs identical to slice run 44 (md5 8b447303) and top run R57
(md5 3992c6dc). The slice reads ``SIGNOFF PASS umq_slice: 28 passed``, the
top ``SIGNOFF OPEN umq_top (not signed off): 27 passed; open: mutants, ir``,
the two items of release 1.1 with their causes. The excerpts are
``signoff_slice45.txt`` and ``signoff_top58.txt``. The figures are listed
below against the release 1.2 base (slice run 42, top run R49).

================================= ================= =================
Figure                            Base (42, R49)    Slice 45, top R58
================================= ================= =================
slice setup / hold (sign-off)     +18.9 / +13.4 ps  +24.6 / +13.6 ps
top setup / hold (sign-off)       +21.5 / +11.1 ps  +11.6 / +10.7 ps
flat timing setup / hold          +15.2 / +11.0 ps  +15.8 / +12.4 ps
flat timing ports setup / hold    +24.0 / +11.0 ps  +34.5 / +12.7 ps
slice cells, synthesis / placed   64,120 / 71,350   63,246 / 70,902
top's cells, synthesis / placed   23,534 / 33,167   26,776 / 37,590
hold buffers, slice / top         817 / 1,656       608 / 1,457
SLVT, slice / top                 12.09% / 16.80%   13.95% / 18.30%
slice utilization                 60.98%            61.36%
power ratio (top power at TT)     1.62% (556.3 mW)  1.72% (559.6 mW)
slice IR (sign-off)               0.26%             0.25%
top IR, own check, VDD / VSS      1.22% / 1.25%     1.41% / 1.42%
top IR, sign-off (tool rows)      6.40% / 6.64%     6.42% / 6.66%
mutants, top all / control        25 / 18 of 30/20  25 / 18 of 30/20
bus plan                          447 of 447        447 of 447
sustained case                    0.919             0.951
================================= ================= =================

The top's own IR drop rose by about 0.2 points with the reply queues' 1,760
more flops, and stays under its limit of 1.5%. ``make handoff-collect
handoff-readback`` on the views of these runs passed 30 of 30 reads; the
views' hold with an ideal input edge is in the integration notes, section
10.
