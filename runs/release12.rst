.. ===========================================================================
.. release12.rst  Spare cells and the refusal-cause ECO
.. ===========================================================================

=============================================
Release 1.2, spare cells and the first ECO
=============================================

Release 1.2 puts spare-cell islands into both layouts of release 1.1 and
then makes the first change of function after the freeze, the cause of a
refused insert in bits 53:52 of its result, as a metal-only ECO on them.
The RTL of release 1.1 is unchanged in ``rtl/``. The change stands in
``eco/rtl.patch`` and its test side in ``eco/tests.patch``, which make
applies to a copy under ``build/eco/src``.

Spare cells in the base layouts
===============================

Each level's flow places islands of 15 cells and a tie cell on a regular
grid right after global placement (specification, section 13.3). The table
below gives what the placed layouts hold.

======= ============== ======= ===================== =============================
Level   Grid (um)      Islands Cells                 Share
======= ============== ======= ===================== =============================
slice   20 x 20        65      975 spares, 65 ties   1.46% of 71,350 placed cells
top     40 x 45        31      465 spares, 31 ties   1.50% of 33,167 placed cells
======= ============== ======= ===================== =============================

``make check-spares-slice`` (in CI, on the placed slice) and ``make
check-spares-final`` (in ``make signoff``, on both routed levels against
their placement) hold every island to its grid point, its mix and its
ties, and every spare cell unmoved. The check was seen to fail on a placed
slice DEF with island 3_5 taken out ("1 of 65 grid points that need an
island have none") and on a routed top DEF with one inverter of island 5_3
moved ("1 islands off their grid point", "1 spare cells moved").

Slice run 40, the first layout with the islands, routed clean but missed
setup at sign-off (``--only timing``): -13.4 ps in the func mode at SS,
10 of 30,066 endpoints, all walk paths into HDR's address.

::

   Startpoint: u_engine.s[6121]$_SDFF_PP0_
   Endpoint: u_engine.u_header.u_macro
                                          -0.0134   slack (VIOLATED)

Release 1.1 had the same paths more than 20 ps clear. None of the path's
cells stands within 8 um of an island, so the loss is the legalization's
reshuffle of the logic round the islands rather than a blocked path, and
the repair at global routing ended at -53 ps in its own pessimistic view
against +11 ps at release 1.1. Slice run 41 adds the top's last step to the
slice, a timing repair on the extracted routed wires with a setup margin of
15 ps (``flow/umq_slice/routed_repair.tcl``). Its report read +15.4 ps of
setup and +13.7 ps of hold, and sign-off +18.9 ps and +13.4 ps.

Top run R47 was laid out on slice run 40's views and R48 on slice run 41's.
Both routed clean.

Normal make signoff of the base
===============================

``make signoff`` of commit 6c84b97 ran on a clean clone with an empty
``build/`` and built both levels again with DEFs identical to slice run 41
(md5 af672546) and top run R48 (md5 6ed07316), as slice run 42 and top run
R49. These are the ECO's start databases.

Every step passed but the power ratio, which stopped at its own check for a
lost SPEF: the open outputs of the 8,316 spare cells (eight slices and the
top) carry no parasitics, and the check allowed 1,000 such drivers in all.
Commit b9690b7 counts spare outputs apart; ``make power-ratio`` with it on
the same DEFs (the development build, whose DEFs equal the run's) read
1.62%. The table below sets the base against release 1.1 (slice run 37 or
39, top run R44 or R46, all with identical DEFs).

============================== ============================ ============================
Figure                         Release 1.1                  Release 1.2 base
============================== ============================ ============================
slice cells, synthesis         64,120                       64,120
slice cells, placed            70,928                       71,350, of them 1,040 spare
slice utilization              60.87%                       60.98%; 60.70% without the
                                                            spares (120.4 um2)
top's own cells, placed        33,230                       33,167, of them 496 spare
slice setup / hold (sign-off)  +9.8 / +13.1 ps              +18.9 / +13.4 ps
top setup / hold (sign-off)    +15.3 / +12.7 ps             +21.5 / +11.1 ps
hold buffers, slice / top      880 / 1,647                  817 / 1,656
SLVT, slice / top              12.71% / 18.53%              12.09% / 16.80%
power ratio (idle / full)      1.59%                        1.62% (top 556.3 mW in
                                                            sign-off)
slice IR (sign-off)            0.43%                        0.26%
top IR, own, VDD / VSS         1.32% / 1.21%                1.22% / 1.25%
top IR, sign-off (tool rows)   6.36% / 6.60%                6.40% / 6.64%
flat timing, setup / hold      +3.7 / +13.5 ps              +15.2 / +11.0 ps
flat timing ports, setup/hold  +19.4 / +13.5 ps             +24.0 / +11.0 ps
bus plan                       447 of 447, 15 cycles        447 of 447, 15 cycles
mutants, slice                 28 of 30, 19 of 20           28 of 30, 19 of 20
mutants, top                   25 of 30, 18 of 20           25 of 30, 18 of 20
============================== ============================ ============================

The slice is at SIGNOFF PASS (28 checks). The top is at SIGNOFF OPEN on
mutants and ir, the two items of release 1.1, with the same survivors (4,
10, 22, 25, 27) and the same single-node reading of each slice's current
(``u_slice_0`` at 100.218, 135.682 and ``u_slice_1`` at 332.67, 135.668).
The run took 130 minutes, 68 of them in the top's sign-off.

The ECO
=======

``make eco-slice eco-top`` applies both patches to a copy, synthesizes the
patched RTL with each level's own script, and derives the change with
``scripts/eco_derive.py``. Both netlists are simulated on 5,120 shared
patterns (sources unbiased and biased towards 0 and 1, so that the 256-bit
store-full term takes both values); registers pair by name. A register,
macro input or port whose input differs is a changed point. Three blocks of
patterns are then drawn again around the patterns that showed a change,
until no new point shows. Each point is mended in the routed logic where it
can be: one input pin of a gate that feeds only the point is moved to a net
that gives the patched function, an existing net where one fits, or a 2:1
mux of the pin's own net under a select. The rest is built from the spare
types. Every patch is then checked on four fresh seeds, and a point that
fails there is derived again from the patched netlist alone.

The table below lists the attempts, each timed with ``signoff run
--only`` on the ECO configuration.

======= ===================================== ====================================================
Attempt Patch                                 Result
======= ===================================== ====================================================
S1      slice: 9 gates, 2 flops, spares near  frozen PASS; setup -60.7 ps (s[6682] into HDR): the
        the changed registers                 select tapped s[6682]'s QN with 100 um of wire
                                              (29.7 fF, 257 ps of slew)
S2      gates that read a routed net stand    setup -3.9 ps and slew 0.79 ns: an INVx1 drove
        by that net's driver                  100 um to the new flop
S3      new flop by its data, buffers on new  frozen, slack and electrical PASS; equiv FAIL, the
        nets over 60 um (20 spares)           two new flops found no partner
S4      the flop's output net named after     equiv FAIL: the writer gave the escaped name's
        its register                          driver and loads two nets; a fresh seed also showed
                                              rsp_src differing in 1 to 6 of 5,120 patterns
S5      plain bus-bit name, fresh-seed check  fresh seeds agree; equiv FAIL, the two new flops
        (14 gates, 2 flops)                   still have no partner
T1      top: 37 gates, 2 ties freed           frozen PASS; setup -962 ps, 52 slew pins: the
                                              patch spread over the south strip and the spine,
                                              one AO22 an island
T2-T4   selects from the patched netlist,     setup -460, -284 and -243 ps
        weak nets through their complement,
        joint placement of the patch
T5      double inverters folded (27 gates)    slack PASS (+19.4 ps); 6 slew pins, 0.43 ns
T6      buffers on new nets over 30 um        setup -1,147 ps: buffers came from far islands
T7      no buffer further than half that      slack PASS (+21.5 ps); 6 slew pins, 0.47 ns, on two
                                              routed nets of INVxp33 drivers tapped twice
T8      one buffer beside each weak routed    frozen and slack PASS (+14.0 ps, hold +11.1 ps);
        driver (32 gates, 0 flops)            9 slew pins, 0.45 ns, at INVxp33 _29228_
S6, T10 a routed net stands for a patched     slice: equiv, frozen, electrical PASS, setup
        one only if it reads the same         -54.3 ps (an inverter pair on a weak tap); top:
        registers, ports and macro pins       equiv, frozen PASS, setup -18.3 ps, 2 slew pins
S7, T11 a weak net is tapped by a buffer      slice: equiv, frozen, electrical, slack PASS
        unless an inverter pair lies 20 um    (+15.4 / +13.4 ps); top unchanged, setup -18.3 ps
        nearer                                and 2 slew pins at 0.35 ns
======= ===================================== ====================================================

The slice's change needs two new registers, the stage-7 copies of the
cause. Through S5 sign-off's equivalence check paired neither spare flop
with its register. A scratch run with the flops renamed after their
registers paired them and showed why: their next states differed. The
derivation had taken ``_033163_``, an AO21 that equals ``~enable_held``
on every sampled pattern but also reads a rare term of the store-full
check, for the register's own ``enable_held`` output. Since S6 a routed
net stands for a patched one only if it reads the same registers, ports
and macro pins, and the check pairs the flops by function with no
renaming. The slice's final patch (S7) takes 14 spare gates (one of them
a buffer on a long net) and 2 spare flops, reroutes 30 nets and passes
equiv, frozen, electrical and slack (+15.4 ps setup, +13.4 ps hold).

The top's change needs no new register: the result register's bits 53:52
already stood as flops with their data tied low, and the patch connects
them to the order queue head's slice index and frees the two tie cells.
Its final patch (T11) takes 31 spare gates, reroutes 57 nets and passes
equiv and frozen. Setup misses by 18.3 ps at two endpoints and two pins
exceed the slew limit (0.35 ns), both on the output bank's new mux, which
is built from size-1 spare gates on islands 40 um apart.

Each figure above comes from ``signoff run --only`` on the ECO
configuration. The ECO'd levels were not signed off whole, none of the
own checks ran on them, and ``make signoff`` in its new form (base, ECO,
ECO'd sign-off) has not run.
