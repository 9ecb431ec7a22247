.. ===========================================================================
.. integration.rst  Chip integration notes for umq_top
.. ===========================================================================

================================
Cantanhede-UMQ integration notes
================================

``umq_top`` is a hard block of 433.08 x 930.96 um (top run R36, the LEF's
SIZE). Its 262 signal pins sit on M5 along the south edge, beside the
receive pipeline and the delivery engine, and its supply pins are M9
straps. The block obstructs every layer from M1 to M9 over its whole area,
so nothing of the chip routes over it. It holds the spine and eight
hardened slices (``umq_slice``, 195.21 x 223.83 um each) in four pairs, the
west slice of each pair mirrored. Its ports, words and registers are
specified in the Cantanhede-UMQ interface specification, and its
organisation and budgets in the Cantanhede-UMQ specification. These notes
give what the block needs from the chip and what its views hold.

Every measured figure below names its run. Slice run 29 and top run R36
were built together by one ``make signoff`` from a clean checkout, and top
run R36 holds the views, netlist and parasitics of slice run 29. The
release build (slice run 30, top run R37) repeated both databases exactly,
so every figure of runs 29 and R36 is also that of the release. Section 11
lists the runs and what was not run.

1. Clocks
=========

The block takes two clocks, which are asynchronous to each other. They are
listed below.

====== ========= ============================= ===============================
Clock  Period    Mode                          Note
====== ========= ============================= ===============================
clk    840 ps    functional                    free-running, gated inside
clk    10 ns     scan shift
pclk   10 ns     functional and scan shift     asynchronous to ``clk``
====== ========= ============================= ===============================

Every port budget of section 2 counts from the mean clock arrival at the
top's own registers, slices excluded. Sign-off takes the arrival of each
register's active edge midway between early and late, averages it over the
registers of that clock and times the ports from the register nearest that
mean. The reference of top run R36 is listed below, with the register that
sign-off chose and the mean that flat timing of both levels finds.

===== ====== ============ ========================================================== ===========
Clock Corner Mean arrival Reference register (sign-off)                              Flat timing
===== ====== ============ ========================================================== ===========
clk   SS     831.0 ps     ``u_intake.u_req_bank.q[73]``                              828.9 ps
clk   TT     592.9 ps     ``g_reply_queue[4].u_reply_queue.g_entry[4].u_bank.q[49]`` not run
clk   FF     452.7 ps     ``u_intake.u_req_bank.q[29]``                              449.7 ps
pclk  SS     164.0 ps     ``u_apb.g_copy[9].held[21]``                               163.8 ps
pclk  TT     119.1 ps     ``u_apb.g_copy[1].held[19]``                               not run
pclk  FF     94.8 ps      ``u_apb.g_copy[19].held[4]``                               94.4 ps
===== ====== ============ ========================================================== ===========

The sign-off figures come from the report of the full ``signoff run`` on
top run R36, and the reference pins from its effective constraints of each
mode and corner, which name the same register in ``func`` and ``shift``.
The flat figures come from ``make flat-timing`` on the same run (7,285
registers on ``clk`` and 580 on ``pclk``), which loads the slices'
netlists and parasitics where sign-off loads their Liberty views. The two
differ by up to 3.0 ps.

The chip's tree must clock the receive pipeline's and the delivery engine's
registers at this arrival, as it would a sink of that insertion delay at
the ``clk`` pin, and the APB bridge's registers at the ``pclk`` arrival. The
block's Liberty views carry the tree's delay as minimum and maximum clock
tree path arcs on ``clk`` and ``pclk``. Around the mean, the 222 registers
at the ``clk`` ports spread by 8.8 ps at SS and 10.5 ps at FF, and the 68 at
the ``pclk`` ports by 6.2 ps and 9.7 ps (sign-off of top run R36). The
specification's planned arrivals (550 ps at SS, 300 ps at FF) are
superseded by these.

2. Ports and budgets
====================

The ports are listed in the interface specification (section 1), and the
event and result ports follow its valid/ready rules. ``ev_ready``,
``res_valid`` and ``res_data`` come from registers, gated only by the core
reset's synchronizer, and ``ev_valid``, ``ev_data`` and ``res_ready`` go to
registers, so no path runs through the block from one port to another.

Every input is timed as driven by a BUFx2_ASAP7_75t_R, and every port is
loaded with 4 fF. An input delay of D means that the input arrives at most
D after the reference edge of section 1. An output delay of D means that
the chip needs D after the output changes, so the output is valid by the
period less D. Minimum delays are 0 at every port. The budgets are listed
below, with each group's place on the south edge, measured from the die's
vertical centre line (x = 216.54 um).

=========== ======================================== ===== ========= ========= =======================
Interface   Ports                                    Clock Input max Output    Pins on M5
                                                                     max
=========== ======================================== ===== ========= ========= =======================
event       ``ev_valid``, ``ev_data[71:0]`` in,      clk   336 ps    336 ps    13.1 to 6.1 um west
            ``ev_ready`` out
result      ``res_ready`` in, ``res_valid``,         clk   378 ps    378 ps    6.0 to 25.8 um east
            ``res_data[63:0]`` out
APB         ``apb_*`` (81 pins), with ``pclk`` and   pclk  5 ns      5 ns      150.0 to 70.0 um west
            ``presetn``
core        ``clk``, ``rst_n``                       clk   section 3 none      4.0 west to 3.8 um east
scan        ``scan_in[16:0]``, ``scan_out[16:0]``    clk   5 ns      5 ns      70.1 to 129.9 um east
            (shift mode only)
scan        ``scan_in[17]``, ``scan_out[17]``        pclk  5 ns      5 ns      70.9 to 129.8 um east
            (shift mode only)
scan        ``scan_en``                              none  none      none      70.0 um east
=========== ======================================== ===== ========= ========= =======================

In the ``func`` mode the scan ports are false paths and ``scan_en`` is held
at 0. In the ``shift`` mode ``scan_en`` is held at 1, and the event, result
and APB ports take 5 ns each way. Neither mode times a change of
``scan_en``, so it should change only while both clocks are stopped.

The port paths of top run R36 meet every budget. Their worst slack in the
flat timing of both levels is listed below.

============ ============ ============ ============ ============
Session      Setup, from  Hold, from   Setup, to    Hold, to
             inputs       inputs       outputs      outputs
============ ============ ============ ============ ============
func, SS     +23.9 ps     +14.7 ps     +185.2 ps    +105.4 ps
func, FF     +212.8 ps    +13.2 ps     +307.4 ps    +46.8 ps
shift, SS    +3,407.2 ps  +14.7 ps     +3,914.2 ps  +105.4 ps
shift, FF    +4,273.0 ps  +13.2 ps     +4,352.7 ps  +46.8 ps
============ ============ ============ ============ ============

Sign-off of the same run, with the slices as views, gives the worst port
paths as follows: setup +17.8 ps at SS (``ev_data[69]`` to
``u_intake.req_wake[3]``), hold +12.7 ps at SS (``ev_data[15]`` to
``u_intake.u_skid_bank.q[15]``), output setup +210.1 ps at SS
(``res_data[27]``), output hold +55.4 ps at FF (``res_data[18]``), and in
the ``shift`` mode setup +3,399.6 ps at SS (``scan_in[14]`` to
``u_slice_7/scan_in[0]``) and output hold +55.2 ps at FF
(``scan_out[16]``). Its worst hold at FF, +6.6 ps in both modes, lies
inside the spine (``u_station_mid``).

3. Resets
=========

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous. Each
may be asserted and released at any time, and each is synchronized inside
the block, so no order between them is needed. Each must stay low for at
least four cycles of its own clock with that clock running, because the
block's flops reset synchronously. At power-up, hold both low until both
clocks are stable and then for four more cycles.

After ``rst_n`` rises, ``ev_ready`` stays low until every slice is out of
reset, planned 12 core cycles after the core reset synchronizer releases
(specification, section 8.1). The first event may be offered in the cycle
in which ``ev_ready`` rises. After ``presetn`` rises, ``apb_pready`` rises
once the APB synchronizer releases, and an access begun earlier completes
then. What each reset does alone is given in the interface specification
(section 6).

Both resets are timed as asynchronous inputs. Each has an input delay of 0
from the ideal edge of its clock and a maximum delay of one cycle of that
clock (840 ps for ``rst_n`` in ``func``, 10 ns otherwise) to its
synchronizer, with the clock tree's latency left out, and no hold check. In
top run R36 the recovery check of ``rst_n`` at the synchronizer has
+796.2 ps at SS (sign-off).

4. APB
======

The APB port is APB3 with no wait states outside reset (interface
specification, section 5). The arrival count is loaded as follows:

1. Stop offering inserts on ``ev_*``. Receives and cancels may go on.
2. Write the new value to COUNT_LOAD.
3. Read STATUS until bit 0 is 0.
4. Offer inserts again. The first insert accepted is stamped with the
   loaded value.

A slice is drained by clearing its bit in SLICE_EN, waiting 2 us, and
matching or cancelling its headers until its OCC register reads 0. Ageing
and the order of a load against inserts in flight are given in the
interface specification (sections 4.4 and 4.5).

5. Scan
=======

The block has 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, with
``scan_en`` common to both domains. In shift both clocks run at 10 ns and
both resets must stay high. ``scan_en`` must be 0 in functional operation.
The chains are assigned in the interface specification (section 7). Their
lengths, counted by the scan shift simulation of top run R36 from its final
netlist and that of slice run 29, are listed below.

=========================== ======= ================ =========== ============
Chains                      Clock   Runs through     Flops each  Shifts
=========================== ======= ================ =========== ============
0, 2, 4, ... 14             clk     slice k          5,933       complement
1, 3, 5, ... 15             clk     slice k          5,933       complement
16                          clk     spine, core      7,283       complement
17                          pclk    spine, APB       578         pattern
all                                                  102,789
=========================== ======= ================ =========== ============

Chains 2k and 2k+1 run through slice k. Every scan flop drives the next
from its QN output, and a slice's chains also pass inverters, so a chain
with an odd number of inversions shifts the complement of the pattern, as
the scan shift simulation states. It counts 6,179 and 6,023 inversions on
a slice's two chains, 7,283 on chain 16 and 578 on chain 17. The slice's
own scan shift simulation gives the same two chains of 5,933 flops (11,866
in all). The scan shift simulation passed every chain of top run R36 and
of slice run 29.

6. Clock structure
==================

6.1 Top
-------

``clk`` enters at the south edge and drives a BUFx16f root beside the pin.
The root feeds the south end's tap and a trunk that climbs the spine on M6
and M7 at twice the usual spacing. The trunk is a chain of seven INVx13
inverters, one at the height of each further tap and more where two taps
lie over 150 um apart. Each tap drives the clock gates and registers of one
region or the clock pins of one slice pair. A tap's driver
is a BUFx6f, or an INVx4 where the trunk above it is inverted, and BUFx4f
padding between the driver and its tree brings every tap to the latest. The
taps of top run R36 are listed below, with the sinks from its layout log
and the padding counted in its final netlist.

============== =============================== ===== =======
Tap            Drives                          Sinks Padding
============== =============================== ===== =======
south          the south end and every other   282   25
               sink of the spine
near           near station lane               35    21
far_rsp        far station's reply lane        8     16
far_req        far station's request lane      28    10
pair0          ``u_slice_0``, ``u_slice_1``    2     15
pair1          ``u_slice_2``, ``u_slice_3``    2     10
pair2          ``u_slice_4``, ``u_slice_5``    2     4
pair3          ``u_slice_6``, ``u_slice_7``    2     0
============== =============================== ===== =======

The padding is sized at placement, with each slice pin counted as a sink of
380 ps behind it (the slice's insertion at SS), to the latest tap, which is
pair 3 at 891.5 ps (layout log of top run R36, estimate). The spine's
clock gates (``umq_icg``, ICGx1, 248 in top run R36) each drive a tree of
their own, built before the taps' trees so that these balance the delay
behind each gate. A gate that stands more than 100 um from the centre of
its registers is moved there. The stations' valid and wake bits run on the ungated clock (spine
specification, section 8). ``pclk`` has a tree of its own at the south
end.

6.2 Slice
---------

Each slice's ``clk`` pin drives its root clock gate (``umq_icg``, ICGx1),
which opens on ``req_wake`` one cycle ahead of a request and stays open
while the slice has work or is in reset (umq_slice micro-architecture,
section 8). The slice's tree of 500 cells (slice run 29) follows the gate.
The ten SRAM clock pins are taken off the tree before it is built and
joined after it, each through a BUFx4 of its own, to the net two levels
above the nearest register leaf, so they are clocked early by a planned
70 ps at SS (about 40 ps at FF). From slice run 26 on, each scan chain is
stitched again leaf by leaf once the tree is built, so that a scan hop
rarely joins two clock leaves. In slice run 26 that cut the hops between
leaves from 5,344 to 281 and the slice's hold buffers from 1,932 to 728.
Slice run 29 holds 685 hold buffers.

6.3 Insertion
-------------

Every slice is one layout, so all eight meet one insertion delay, and the
top's tree takes each slice pin as a sink of that delay. The measured
insertion delays, from a clock pin to the mean arrival at the registers
behind it, are listed below.

================================== ========= ========= ========= ====================
Path                               SS        TT        FF        Run (sign-off)
================================== ========= ========= ========= ====================
top, ``clk`` pin to own registers  831.0 ps  592.9 ps  452.7 ps  top run R36
top, ``pclk`` pin to registers     164.0 ps  119.1 ps  94.8 ps   top run R36
slice, ``clk`` pin to registers    384.4 ps  273.8 ps  211.0 ps  slice run 29
================================== ========= ========= ========= ====================

The slice's 221 port registers spread by 9.0 ps around their mean at SS and
7.8 ps at FF (slice run 29), within sign-off's 42 ps.

7. Slice partition budgets
==========================

7.1 Budgets
-----------

One set of budgets holds for all eight placements, mirrored ones included.
It counts from the mean clock arrival at the slice's own registers, which
the top's tree balances with the stations' registers, and it is written in
the slice's mode constraints. The budgets of the ``func`` mode are listed
below. In the ``shift`` mode every port takes 5 ns each way.

======== ====================================== ====== ==== ======================
Group    Ports                                  Max    Min  Slice side
======== ====================================== ====== ==== ======================
inputs   ``req_*``, ``cmt_*``, ``cfg_enable``,  336 ps 0    straight to a register
         ``rst``, ``scan_in``
wake     ``req_wake``                           200 ps 0    to the root gate's
                                                            enable
outputs  ``rsp_*``, ``sts_*``, ``scan_out``     504 ps 0    straight from a
                                                            register
======== ====================================== ====== ==== ======================

An output must thus be valid 336 ps after the slice's mean clock arrival,
which leaves 504 ps outside. The wake has the tighter budget because the
root gate sits at the slice's ``clk`` pin, ahead of the registers by most
of the slice's insertion delay.

7.2 Derivation
--------------

Every slice pin faces the spine, and the top is symmetric about the spine,
so mirroring changes no length. The worst placement sets each bound. The
stations and the hops between them are those of the spine specification
(section 3.1) and the Cantanhede-UMQ spine bus plan (sections 4 to 12): one
register stage between the south end and every slice in each direction,
each hop from a station lane to a slice pin at most 244 um (REQ.4, REQ.6,
RSP.1), and the replies of pair 3 running 471 um to the far station's
reply lane (RSP.3). The derivation at SS is listed below, with repeated M6
and M7 wire at about 35 ps per 100 um (estimate, as in the specification,
section 16).

============================================= ========== ==========
Setup at SS (estimate)                        Inputs     Outputs
============================================= ========== ==========
launching register's clock late by            30 ps      30 ps
clock to output of an SDFHx1                  95 ps      95 ps
wire to the pin (244 um, REQ.4)               85 ps      none
pin buffer and slew                           20 ps      30 ps
arrival at the slice pin                      230 ps     155 ps
budget                                        336 ps     336 ps
============================================= ========== ==========

Outside the slice an output then has 504 ps for 471 um of wire (165 ps),
setup and uncertainty at the station (60 ps) and a station clock up to
30 ps early, 255 ps in all, which leaves 249 ps. Inside the slice an input
has 504 ps, less setup, uncertainty and an early register clock, for its
pin-to-register path. The wake's hop of 120 to 147 um (WAKE.3, WAKE.5)
takes about 50 ps, so it arrives about 195 ps after the reference, just
within its 200 ps. Flat timing of top run R36 reads at least +80.3 ps on
every slice input at SS, the wake included (section 7.3).

For hold at FF, a station launching 30 ps early with 40 ps of clock to
output and about 14 ps of buffer and shortest wire changes a slice input
no earlier than 24 ps after the reference, and the budget's minimum of 0
asks only that it does not change before it. The slice must keep at least
48 ps from each pin to its register (30 ps of late capture, 10 ps of flop
hold and 8 ps of uncertainty), and the top must keep the same after each
slice output. A minimum output delay of -30 ps, which holds each output
30 ps past the slice's mean clock arrival, was tried in slice run 27 and
top run R33 and not kept. It added about 200 hold buffers to every slice
copy for about 200 fewer at the top.

7.3 Measured across the boundary
--------------------------------

Flat timing of top run R36 with all eight netlists and parasitics of slice
run 29 confirms the budgets in every placement. The worst slack of the
paths across each slice's boundary in the ``func`` mode is listed below
(in: top into the slice's inputs, out: the slice's outputs into the top).
Even slices are the west, mirrored copies.

============ ======== ======== ======== ======== ======== ======== ======== ========
Slice        Setup SS Setup SS Setup FF Setup FF Hold SS  Hold SS  Hold FF  Hold FF
             in       out      in       out      in       out      in       out
============ ======== ======== ======== ======== ======== ======== ======== ========
u_slice_0    98.4     196.1    420.6    509.2    96.8     75.4     66.9     25.6
u_slice_1    100.2    224.2    432.4    519.8    91.8     71.7     59.4     27.3
u_slice_2    87.7     128.9    418.1    460.3    158.2    86.0     78.6     43.6
u_slice_3    80.3     109.5    410.3    452.1    101.3    80.9     51.5     40.5
u_slice_4    140.3    138.7    443.6    476.7    111.6    121.8    67.9     44.4
u_slice_5    151.5    139.2    447.2    412.3    147.1    123.3    71.2     44.7
u_slice_6    121.6    115.1    437.3    369.6    190.8    211.7    92.7     110.4
u_slice_7    114.4    65.0     436.4    403.6    195.0    151.0    94.2     81.9
============ ======== ======== ======== ======== ======== ======== ======== ========

The same paths in the ``shift`` mode are listed below. Their hold slack
equals that of the ``func`` mode at each corner.

============ ======== ======== ======== ======== ======== ======== ======== ========
Slice        Setup SS Setup SS Setup FF Setup FF Hold SS  Hold SS  Hold FF  Hold FF
             in       out      in       out      in       out      in       out
============ ======== ======== ======== ======== ======== ======== ======== ========
u_slice_0    4,396.3  4,355.7  4,692.2  4,645.4  96.8     75.4     66.9     25.6
u_slice_1    4,473.8  4,412.3  4,717.7  4,671.9  91.8     71.7     59.4     27.3
u_slice_2    4,188.5  4,203.2  4,601.6  4,543.6  158.2    86.0     78.6     43.6
u_slice_3    4,149.3  4,261.0  4,587.3  4,554.1  101.3    80.9     51.5     40.5
u_slice_4    3,952.7  3,956.3  4,496.9  4,392.8  111.6    121.8    67.9     44.4
u_slice_5    3,923.3  4,118.5  4,477.1  4,471.8  147.1    123.3    71.2     44.7
u_slice_6    3,674.2  3,943.5  4,387.9  4,365.9  190.8    211.7    92.7     110.4
u_slice_7    3,407.2  3,914.2  4,273.0  4,352.7  195.0    151.0    94.2     81.9
============ ======== ======== ======== ======== ======== ======== ======== ========

All figures are in ps. The worst crossing is an output of ``u_slice_7``
at +65.0 ps (setup, SS), the worst input one of ``u_slice_3`` at
+80.3 ps (setup, SS), and the worst hold an output of ``u_slice_0`` at
+25.6 ps (FF). ``make flat-timing`` prints the worst path of each slice and
group only, and these paths were not read by port in top run R36. Paths
inside each slice read +12.3 ps setup at SS and +12.9 ps hold at FF in
every copy. They include the SRAM paths, so they are estimates
(section 9.2). The boundary paths start and end at flops, or at the root
gate's enable, and pass no SRAM.

8. Power
========

8.1 Supply pins and layers
--------------------------

The supply pins of top run R36 are 20 vertical M9 straps of ``VDD`` and
20 of ``VSS``, each 1.6 um wide at a 21.6 um pitch, running from 2.15 um to
928.81 um above the south edge. The layers are used as below.

====== ===================================== ================================
Layer  Slice                                 Top
====== ===================================== ================================
M1-M2  cells, supply rails on every row      cells, supply rails in the spine
M3     signals                               signals
M4     signals, SRAM pins, slice pins        signals
M5     signals, supply straps and pins       signal pins, signals, supply
       (5.4 um pitch)                        straps (10.8 um pitch)
M6     none                                  signals over the slices, straps
                                             onto the slices' M5 pins
M7     none                                  signals, clock trunk, straps
M8-M9  none                                  power mesh (21.6 um pitch),
                                             supply pins on M9
====== ===================================== ================================

Each slice brings 36 ``VDD`` and 36 ``VSS`` pins up on M5, and the top's
M6 straps land on every one of them. In ``u_slice_0`` that takes 756 vias
per rail, as the routed DEF of top run R36 holds and the run record "Static
IR drop of the top" (section 1) gives for top run R31.

8.2 IR drop
-----------

The static drop of 2% per rail is shared between the levels, whose drops
add. A slice may drop 0.5% from its M5 pins to any cell or macro, and the
top 1.5% from its M9 pins to the slices' M5 pins and its own cells. The
chip's own drop down to the M9 pins is outside these shares. The figures
are listed below, at TT and 0.70 V.

====== ================================ ===== ====== ====== ==============================
Level  From and to                      Share VDD    VSS    Run
====== ================================ ===== ====== ====== ==============================
slice  M5 pins to cells and macros      0.5%  0.302% 0.274% sign-off of slice run 29
top    M9 pins to slice pins and cells  1.5%  0.92%  0.98%  ``make ir-top`` on top run R36
sum                                     2%    1.22%  1.25%
====== ================================ ===== ====== ====== ==============================

In the ``make signoff`` run, ``make ir-top`` came before the top's
sign-off, whose cell power it reads, and stopped with ``FAIL: cannot read
build/signoff/umq_top/power/instances.tsv``. It was run again on the same
build once the sign-off had ended, and gave the figures above.

Sign-off's own check of top run R36 reads 6.09% on ``VDD`` and 6.32% on
``VSS`` (6.13% and 6.36% in top run R31), because it draws each slice's
whole current at one node at the slice's centre. ``make ir-top`` spreads
that current over the slice's 36 pins, and the run record "Static IR drop
of the top" (sections 2 and 3) gives the evidence. That check stands open
as a limitation of the tool.

Both levels take each SRAM at its typical Liberty power plus 1.5 mW (4.26 mW
per macro in slice run 29), where the requirements take 1.5 mW, so the IR
figures are conservative estimates. At full load, the block draws 528.3 mW
at TT on the testbench's sustained run, 65.02 mW in each slice and 8.16 mW
in the top's own cells (sign-off of top run R36 and slice run 29), which is
about 755 mA per rail. That figure is an estimate for the same reason.

9. Hand-off views
=================

9.1 Files
---------

``make handoff`` builds both levels from a clean checkout to GDS with their
views, copies every view into ``build/handoff/`` and reads each one back.
The files are listed below, where LEVEL is ``umq_slice`` or ``umq_top``.

==================== ============================ ===========================================
View                 File                         Contents
==================== ============================ ===========================================
GDS                  ``LEVEL.gds``                the level's layout; the top's has its eight
                                                  slices merged
LEF                  ``LEVEL.lef``                abstract of the level
Liberty              ``LEVEL_slow.lib``,          timing view at SS, TT and FF, each written
                     ``LEVEL_typical.lib``,       in a session of its own with only that
                     ``LEVEL_fast.lib``           corner's cells (at the top, and the slice's
                                                  view of that corner) loaded
netlist              ``LEVEL.v``                  final netlist
SPEF                 ``LEVEL.spef``               final parasitics
SDC                  ``LEVEL_func.sdc``,          constraints of the ``func`` and ``shift``
                     ``LEVEL_shift.sdc``          modes
SDC                  ``umq_slice_abstract.sdc``,  the ``func`` constraints without driving
                     ``umq_top_view.sdc``         cells, from which the Liberty views were
                                                  written
manifest             ``manifest.txt``             level, view, corner or mode, size and
                                                  SHA-256 of every file, with the commit and
                                                  whether the working tree matched it
bus plan             not copied                   each spine bus's stations, layers,
                                                  repeaters and feedthroughs, with the cycles
                                                  it spends, in the Cantanhede-UMQ spine bus
                                                  plan
==================== ============================ ===========================================

The Liberty views are written from constraints without driving cells,
because the timing model would otherwise count the driving cell's delay into
every arc. ``make handoff`` stops if either of those files sets one.

The PDK's extraction rules hold a single RC model, so each level has one
SPEF, extracted with that model and used at every timing corner.

The PDK's SRAM macros (``fakeram7_64x256``, ``fakeram_256x128``) are
abstracts only, so their cells in both GDS files are empty.

The mode constraints count the port budgets from the mean clock arrival at
the level's registers through ``at_mean_arrival``, which they source from
the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``). A flow that
reads them needs that file. They also name BUFx2_ASAP7_75t_R as the driver
of every input.

The Liberty views of both levels are written in the ``func`` mode, with
``scan_en`` held at 0, so ``scan_en`` has no timing arcs in them. Shift-mode
paths across the slice boundary are timed by flat timing of both levels.

9.2 What the views leave out
----------------------------

What each view leaves out is listed below.

========== ===================================================================
View       Leaves out
========== ===================================================================
GDS        the SRAMs' layout (empty cells), so DRC and LVS of the block do
           not see inside the 80 macros
LEF        antenna data, and any routing track over the block: the
           obstruction covers M1 to M9 over the whole top (M1 to M5 over a
           slice)
Liberty    the ``shift`` mode, ``scan_en`` arcs and every power figure (no
           leakage or internal power groups); register-to-register paths
           inside the level
netlist    taps, fill and decap cells, which only the GDS holds; the SRAMs
           are instances of their macros, and the top instantiates
           ``umq_slice`` from the slice's own netlist
SPEF       every corner but the one RC model; the top's SPEF stops at the
           slice pins, and the slice's SPEF is read under each instance
SDC        the helper that it sources, and any chip-level clock latency:
           the budgets count from the level's own registers
========== ===================================================================

The SRAMs have a typical view only, which sign-off derates by 10% at every
corner (240 ps clock to output, 50 ps setup and hold). Every figure that
rests on it is an estimate: the slack of paths inside a slice and the
flat "inside" figures (section 7.3), the SRAMs' share of power and of the
IR drop (section 8), and the layout checks of the macros, which see
abstracts only. The port arcs of both Liberty views and the boundary paths
of section 7.3 start and end at flops and hold no SRAM.

10. Read-back
=============

``make handoff-readback`` reads every view in ``build/handoff/`` and prints
one line for each read, starting with PASS or FAIL. It fails if any read
fails, and a read that stops without a verdict counts as failed. The reads
are listed below.

============ =================================================================
View         Read
============ =================================================================
LEF          into an empty layout database after the PDK's technology LEF,
             with no warning; the macro is a block with a size, every pin has
             a shape, VDD and VSS are present, and it has obstructions
GDS          by KLayout's Python module; the level is the only top cell, its
             bounding box equals the LEF's SIZE and ORIGIN, no cell but the
             SRAM macros is empty, and the top places the slice eight times
Liberty      in a timing session of its corner, instantiated alone in a
             wrapper whose ports carry its pins' names, under each mode's
             constraints, with no warning; its nominal voltage equals the
             PDK's at that corner
netlist,     in a timing session of each corner under each mode's
SPEF         constraints, and at SS under the constraints that the Liberty
             views were written from, with no warning, every driver with a
             load annotated; the top's netlist takes the slice's Liberty
             view of the same corner
============ =================================================================

Each timing read reports its worst setup and hold slack. Note that a
Liberty view alone holds no registers for the mean clock arrival, so its
ports are timed from the ideal ``clk`` pin and its slack is off by the
level's insertion delay. It is a summary of the read, not a sign-off figure.

On the views of slice run 35 and top run R43, all 30 reads passed. Under
the constraints that the Liberty views were written from, which name no
driving cell, the top's netlist reads a worst hold slack of -15.7 ps at SS.
A timing session in OpenSTA with the same netlist, SPEF, slice view and
constraints lists three endpoints below zero, each fed by a core input
with an ideal edge. They are shown in the table below.

=========== ============================== =========== ===========
Input       Register                       R39         R43
=========== ============================== =========== ===========
ev_data[56] ``u_intake.u_in_bank.q[56]``   -3.5 ps     0 or above
ev_data[57] ``u_intake.u_in_bank.q[57]``   0 or above  -14.1 ps
res_ready   ``u_result.out_valid``         -5.1 ps     -10.9 ps
res_ready   ``u_result.skid_valid``        -7.4 ps     -9.7 ps
=========== ============================== =========== ===========

The input's minimum delay is the mean clock arrival at the top's registers,
and the stated driver (section 2) adds about 50 ps at SS to that path.
Under the ``func`` constraints, with the driving cell, the same paths hold:
sign-off's worst hold at SS is +30.5 ps, at ``ev_data[57]`` (top run R43,
``signoff --only slack,electrical``). The layout repairs the event inputs'
hold once more for an edge 55 ps ahead of the minimum budget. In top run
R39 that repair took the worst of them from -36.2 ps (release 1.0) to
-3.5 ps, but it took setup slack from the same paths, and the full
sign-off of R39 then failed setup by 0.098 ps at ``ev_data[7]``. From R43
on, the repair keeps the 15 ps of setup margin that the routed repair
aims at, so it stops earlier: sign-off's setup at SS is +15.3 ps, and the
views' hold is the figure above. The repair also stops where the same
gates carry a path that needs its setup slack, as at ``res_ready``, whose
registers also take paths from the result stage. An integrator whose
driver is faster than the stated one must hold ``ev_valid``, ``ev_data``
and ``res_ready`` at the pin for at least 20 ps after the mean clock
arrival at the top's registers, at SS.

11. Runs behind these notes
===========================

These notes stand as of slice run 30 and top run R37, release 1.0. Both
were built by one ``make signoff RELEASE=1`` on a fresh clone of commit
afabe90 with an empty ``build/``, which took each level from synthesis to
GDS and its views, ran ``signoff run --release`` at each level and then
the project's own checks. Their routed databases are identical to those of
slice run 29 and top run R36 (commit f7cc748), from which the figures of
sections 1 to 10 were first taken. The hand-off views of the release build
were then collected and read back. What was run for each figure is listed
below.

============ ============================================= ============================
Run          What was run                                  Figures used here
============ ============================================= ============================
slice 30     ``make signoff RELEASE=1`` at afabe90: layout slice die, tree, insertion,
             from synthesis (685 hold buffers), ``signoff  port skew, hold buffers, IR
             run --release``, SIGNOFF PASS; scan shift     drop, power, SRAM power,
             simulation (PASS)                             chain lengths
top R37      the same run: layout on slice run 30's        die, pins, supply pins, taps,
             views (1,173 hold buffers), ``signoff run     clock gates, port reference,
             --release``, FAIL on mutants, ir (a tool row) port skew, sign-off port
             and goals, each item under its pending row    slack, recovery, power,
                                                           sign-off IR drop
top R37      the same run: ``make flat-timing`` (all four  boundary, port and inside
             sessions PASS), scan shift simulation         slack, flat reference, chain
             (PASS), ``make ir-top`` (PASS), ``make        lengths, top IR drop
             bus-plan`` (PASS, 447 of 447 items)
hand-off     ``make handoff-collect handoff-readback`` on  view contents, read-back
             the same build, 30 of 30 reads passed
============ ============================================= ============================

The following were not run or gave no figure. No normal sign-off run
(``signoff run --record``) was made on the release build, whose record
check agreed with the figures of commit f7cc748. No timing at TT was run
beyond sign-off's own, flat timing runs at SS and FF only, and its worst
boundary paths were not read by port. DRC ran on a sample of windows at
each level (92 of 460 in the slice, 828 of 4,136 in the top) and passed on
them.

The slice is signed off. The top is not: its release sign-off passes 27
checks and fails mutants (25 of 30 caught, bar 26), ir as a tool row
(section 8.2) and the throughput goal at 0.765 of 0.9 events per cycle.
