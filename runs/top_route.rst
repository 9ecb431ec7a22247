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

Runs R25 to R31
===============

R25 (commit 1ea1efb) built the top's clock as an inverter trunk up the
spine with a tap for the south end, each station lane and each slice
pair, padded so that every region and pairs 0 and 1 arrive together with
380 ps of slice insertion at SS. Setup missed by 55.2 ps at SS, at the
enable of the mid station's control clock gate, and shift-mode hold by
28.6 ps at FF. R26 balanced pairs 2 and 3 as well (+15.3 ps at SS; shift
hold -25.1 ps on scan_in[16]), and R27 added a routed repair of shift-mode
hold (-3.5 ps at SS on one endpoint; hold +12.7 ps at FF in both modes).
These three were timed in sessions with one corner loaded on the routed
database and its SPEF, on an earlier machine.

R28 rebuilt the top on the views of slice run 25 with the same flow. The
same gate enable now missed by 118.9 ps, with the intake's request valid
bits (u_intake.req_valid, behind u_intake.u_request_icg) next: -77.7 ps
at SS. The gate's path shows the cause: its enable is an OR of the
station's valid and wake bits, the slices' reply valids and the request
valid bits that come from the south end, and it reached the gate after
515 ps of wire and repeaters, while the gate's own clock came 360 ps
before its registers' (the gate stood 109 um from them behind a driver).
R29 moved the gate to its registers' centre (its clock came 40 ps later,
-133.1 ps), and R30 split it in three copies along the 226 um over which
its 16 registers spread: the copies' clock came 64 ps later, but the
enable's wire grew to 735 ps and the miss to 275.3 ps. The flow of R29 is
kept (commit 36bd049) and R30's was dropped.

A gate on 16 registers whose enable crosses over 400 um of the spine cannot
meet its check at the station, while the registers themselves met theirs,
so commit a8e12e4 clocks the stations' valid and wake bits freely (spine
design, section 8). R31 is the top on that RTL, and the RTL freeze. Its
first build read the old netlist, because the flow kept the database
that it had read the previous netlist into (commit cbd9fcc mends that);
the figures below are from the rebuilt run.

============================== ==========================================
Figure (top run R31)           Value
============================== ==========================================
setup WNS, flow timer, SS      +10.5 ps after the routed repair (TNS 0)
hold WNS, flow timer           +13.9 ps
setup WNS, STA, func SS        +17.0 ps (u_intake.req_wake[0])
own cells / hold buffers       27,929 / 2,353
SLVT share                     16.03% (``make vt-share``)
idle over full power           1.10% (2.51 of 228.57 mW, ``make power-ratio``)
scan shift                     PASS, 18 chains, 103,399 flops
four-state reset               PASS, 70 control signals
top IR drop, own check         0.92% VDD, 0.99% VSS (``make ir-top``)
flat timing                    inside and across slice boundaries: setup
                               +14.5 ps (SS), hold +10.8 ps (FF)
============================== ==========================================

Sign-off of R31 (``signoff run`` in full, with ``--record``; excerpt in
``runs/signoff_umq_top.txt``) passed 25 checks: slack in every mode and
corner (setup +9.9 ps at SS on ev_data[68] to u_intake.req_wake[0], hold
+11.7 ps at FF in the shift mode and +14.1 ps in func), electrical, clocks
(port skew 5.3 ps at SS around a mean arrival of 842.9 ps), sdc,
constrained, exceptions, corners, parasitics, routing, grid, placement,
macros, DRC (92 minutes), LVS, equiv, rtl, structure, crossings, bench,
gatesim, coverage (99.51% of lines, 99.46% of branches), power (531.4 mW
with the slices, sustained run at TT) and size (18,002 cells). It failed
ir (6.13% and 6.36%, at the single supply terminal that sign-off gives
each slice; ``tool:`` rows in ``signoff/pending``) and levels, because
the slice's sign-off report predated commit a8e12e4, whose file the
slice's bench also reads. Mutants (25 of 30) and the throughput goal
(0.711) stand open. With the slice signed off again at a8e12e4,
``signoff run --only levels,ir`` on R31 passed levels and showed ir open
under the two ``tool:`` rows.
