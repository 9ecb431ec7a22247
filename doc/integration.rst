.. ===========================================================================
.. integration.rst  Chip integration notes for umq_top
.. ===========================================================================

================================
Cantanhede-UMQ integration notes
================================

``umq_top`` is a hard block of 433.08 x 930.96 um (top run R43, the LEF's
SIZE). Its 262 signal pins sit on M5 along the south edge, beside the
receive pipeline and the delivery engine, and its supply pins are M9
straps. The block obstructs every layer from M1 to M9 over its whole area,
so nothing of the chip routes over it. It holds the spine and eight
hardened slices (``umq_slice``, 195.21 x 223.83 um each) in four pairs, the
west slice of each pair mirrored. Its ports, words and registers are
specified in the Cantanhede-UMQ interface specification, and its
organisation and budgets in the Cantanhede-UMQ specification. These notes
give what the block needs from the chip and what its views hold.

Every measured figure below names its run. Release 1.1 is slice run 35 and
top run R43, which was placed and routed on the views of slice run 35 and
holds its netlist and parasitics. Slice runs 36 and 37 and top run R44
rebuilt both levels from clean checkouts and gave routed DEFs identical to
those, so a figure of any of them holds for the release. The slice's
sign-off figures come from the normal ``make signoff`` of commit f7e76a4
(slice run 36), and the top's sign-off, flat timing, scan and IR figures
from the normal ``make signoff`` of commit 50b4513 (top run R44, on slice
run 37). Section 11 lists the runs and what was not run.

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
mean. The reference of top run R44 is listed below, with the register that
sign-off chose and the mean that flat timing of both levels finds.

===== ====== ============ ========================================================== ===========
Clock Corner Mean arrival Reference register (sign-off)                              Flat timing
===== ====== ============ ========================================================== ===========
clk   SS     843.8 ps     ``g_reply_queue[1].u_reply_queue.g_entry[3].u_bank.q[40]`` 842.2 ps
clk   TT     598.4 ps     ``u_order_queue.g_entry[20].u_bank.q[3]``                  not run
clk   FF     454.5 ps     ``u_intake.u_status_bank.q[30]``                           451.9 ps
pclk  SS     181.0 ps     ``u_apb.g_copy[10].held[9]``                               181.6 ps
pclk  TT     130.4 ps     ``u_apb.g_copy[15].held[5]``                               not run
pclk  FF     103.0 ps     ``u_apb.g_copy[1].held[6]``                                103.1 ps
===== ====== ============ ========================================================== ===========

The sign-off figures come from the report of the normal ``make signoff`` of
commit 50b4513 (top run R44), and the reference pins from its effective
constraints of each mode and corner, which name the same register in
``func`` and ``shift``. The flat figures come from ``make flat-timing`` in
the same run (9,872 registers on ``clk`` and 580 on ``pclk``), which loads
the slices' netlists and parasitics where sign-off loads their Liberty
views. The two differ by up to 2.6 ps.

The chip's tree must clock the receive pipeline's and the delivery engine's
registers at this arrival, as it would a sink of that insertion delay at
the ``clk`` pin, and the APB bridge's registers at the ``pclk`` arrival. The
block's Liberty views carry the tree's delay as minimum and maximum clock
tree path arcs on ``clk`` and ``pclk``. The 222 registers at the ``clk``
ports lie within 13.8 ps of the mean at SS and 12.4 ps at FF, and the 68 at
the ``pclk`` ports within 3.4 ps and 2.9 ps (sign-off of top run R44). The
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
below, with each group's place on the south edge in top run R43, measured
from the die's vertical centre line (x = 216.54 um).

=========== ======================================== ===== ========= ========= =======================
Interface   Ports                                    Clock Input max Output    Pins on M5
                                                                     max
=========== ======================================== ===== ========= ========= =======================
event       ``ev_valid``, ``ev_data[71:0]`` in,      clk   336 ps    336 ps    13.1 to 6.1 um west
            ``ev_ready`` out
result      ``res_ready`` in, ``res_valid``,         clk   378 ps    378 ps    6.0 to 14.8 um east
            ``res_data[63:0]`` out
APB         ``apb_*`` (81 pins), with ``pclk`` and   pclk  5 ns      5 ns      150.0 to 70.0 um west
            ``presetn``
core        ``clk``, ``rst_n``                       clk   section 3 none      4.0 to 3.9 um west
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

The port paths of top run R44 meet every budget. Their worst slack in the
flat timing of both levels is listed below.

============ ============ ============ ============ ============
Session      Setup, from  Hold, from   Setup, to    Hold, to
             inputs       inputs       outputs      outputs
============ ============ ============ ============ ============
func, SS     +19.4 ps     +23.8 ps     +121.1 ps    +71.8 ps
func, FF     +210.6 ps    +13.5 ps     +252.1 ps    +38.2 ps
shift, SS    +3,575.6 ps  +23.8 ps     +4,017.5 ps  +71.8 ps
shift, FF    +4,306.4 ps  +13.5 ps     +4,412.2 ps  +38.2 ps
============ ============ ============ ============ ============

Sign-off of the same run, with the slices as views, gives the worst port
paths as follows: setup +15.3 ps at SS (``ev_data[70]`` to
``u_intake.req_wake[7]``), hold +30.5 ps at SS (``ev_data[57]`` to
``u_intake.u_in_bank.q[57]``) and +12.7 ps at FF (``apb_pwdata[4]`` to
``u_apb.slice_enable[4]``), output setup +160.5 ps at SS
(``res_data[59]``), output hold +52.7 ps at FF (``res_data[44]``), and in
the ``shift`` mode setup +3,613.9 ps at SS (``apb_paddr[7]`` to
``u_apb.apb_prdata[0]``) and output hold +52.7 ps at FF
(``res_data[44]``). The APB input path at FF is also the worst hold of the
whole block, +12.7 ps in both modes.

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
top run R44 the recovery check of ``rst_n`` at the synchronizer has
+799.7 ps at SS (sign-off).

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
lengths, counted by the scan shift simulation of top run R44 from its final
netlist and that of slice run 37, are listed below.

=========================== ======= ================ =========== ============
Chains                      Clock   Runs through     Flops each  Shifts
=========================== ======= ================ =========== ============
0, 2, 4, ... 14             clk     slice k          6,925       complement
1, 3, 5, ... 15             clk     slice k          6,926       pattern
16                          clk     spine, core      9,870       pattern
17                          pclk    spine, APB       578         pattern
all                                                  121,256
=========================== ======= ================ =========== ============

Chains 2k and 2k+1 run through slice k. Every scan flop drives the next
from its QN output, and a slice's chains also pass inverters, so a chain
with an odd number of inversions shifts the complement of the pattern, as
the scan shift simulation states. It counts 7,011 and 7,068 inversions on
a slice's two chains, 9,870 on chain 16 and 578 on chain 17. The slice's
own scan shift simulation gives the same two chains of 6,925 and 6,926
flops (13,851 in all). The scan shift simulation passed every chain of top
run R44 and of slice runs 36 and 37.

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
taps of top run R43 are listed below, with the sinks from its layout log
and the padding counted in its final netlist.

============== =============================== ===== =======
Tap            Drives                          Sinks Padding
============== =============================== ===== =======
south          the south end and every other   534   25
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
380 ps behind it (the flow's figure for the slice's insertion at SS, which
sign-off of slice run 36 measures at 386.1 ps), to the latest tap, which is
pair 3 at 898.9 ps (layout log of top run R43, estimate). The spine's
clock gates (``umq_icg``, ICGx1, 292 in top run R43) each drive a tree of
their own, built before the taps' trees so that these balance the delay
behind each gate. A gate that stands more than 100 um from the centre of
its registers is moved there. The stations' valid and wake bits run on the ungated clock (spine
specification, section 8). ``pclk`` has a tree of its own at the south
end.

6.2 Slice
---------

Each slice's ``clk`` pin drives its root clock gate (``umq_icg``, ICGx1)
through two buffers. The gate opens on ``req_wake`` one cycle ahead of a
request and stays open while the slice has work or is in reset
(umq_slice micro-architecture, section 8). The tree behind it holds 567 of
the 580 clock buffers that the clock tree step built in slice run 35
(layout log and final netlist). The slice's reset register runs on the
ungated clock, behind a chain of eleven more buffers that brings it close
to the gated registers' arrival.
The ten SRAM clock pins are taken off the tree before it is built and
joined after it, each through a BUFx4 of its own, to the net two levels
above the nearest register leaf, so they are clocked early by a planned
70 ps at SS (about 40 ps at FF). Each scan chain is stitched again leaf by
leaf once the tree is built, so that a scan hop rarely joins two clock
leaves. In slice run 35 that cut the hops between leaves from 7,615 to 509
(layout log). When it was first used, in slice run 26, it took the slice's
hold buffers from 1,932 to 728. Slice run 35 holds 880 hold buffers in its
final netlist.

6.3 Insertion
-------------

Every slice is one layout, so all eight meet one insertion delay, and the
top's tree takes each slice pin as a sink of that delay. The measured
insertion delays, from a clock pin to the mean arrival at the registers
behind it, are listed below.

================================== ========= ========= ========= ====================
Path                               SS        TT        FF        Run (sign-off)
================================== ========= ========= ========= ====================
top, ``clk`` pin to own registers  843.8 ps  598.4 ps  454.5 ps  top run R44
top, ``pclk`` pin to registers     181.0 ps  130.4 ps  103.0 ps  top run R44
slice, ``clk`` pin to registers    386.1 ps  277.0 ps  215.6 ps  slice run 36
================================== ========= ========= ========= ====================

The slice's 222 port registers lie within 20.5 ps of their mean at SS and
11.0 ps at FF (slice run 36), inside sign-off's 42 ps. The latest of them at
SS is the reset register on the ungated clock (section 6.2).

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
within its 200 ps. Flat timing of top run R44 reads at least +60.2 ps on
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

Flat timing of top run R44 with all eight netlists and parasitics of slice
run 37 confirms the budgets in every placement. The worst slack of the
paths across each slice's boundary in the ``func`` mode is listed below
(in: top into the slice's inputs, out: the slice's outputs into the top).
Even slices are the west, mirrored copies.

============ ======== ======== ======== ======== ======== ======== ======== ========
Slice        Setup SS Setup SS Setup FF Setup FF Hold SS  Hold SS  Hold FF  Hold FF
             in       out      in       out      in       out      in       out
============ ======== ======== ======== ======== ======== ======== ======== ========
u_slice_0    74.9     210.2    433.8    505.8    116.3    44.2     56.2     27.3
u_slice_1    73.3     290.0    429.9    540.5    139.0    45.5     55.5     28.3
u_slice_2    61.0     63.4     418.4    417.1    177.4    131.9    81.0     76.2
u_slice_3    60.2     65.4     433.5    408.6    128.1    117.8    50.5     67.3
u_slice_4    149.3    57.8     469.6    423.3    119.2    100.6    61.1     45.9
u_slice_5    148.9    129.4    467.1    442.4    119.6    97.6     58.0     38.5
u_slice_6    141.2    60.3     464.0    391.2    190.3    199.4    72.9     123.8
u_slice_7    144.2    91.5     462.9    409.2    188.6    176.7    74.9     104.8
============ ======== ======== ======== ======== ======== ======== ======== ========

The same paths in the ``shift`` mode are listed below. Their hold slack
equals that of the ``func`` mode at each corner.

============ ======== ======== ======== ======== ======== ======== ======== ========
Slice        Setup SS Setup SS Setup FF Setup FF Hold SS  Hold SS  Hold FF  Hold FF
             in       out      in       out      in       out      in       out
============ ======== ======== ======== ======== ======== ======== ======== ========
u_slice_0    4,347.9  4,541.7  4,687.1  4,737.7  116.3    44.2     56.2     27.3
u_slice_1    4,436.3  4,571.6  4,727.8  4,758.0  139.0    45.5     55.5     28.3
u_slice_2    4,079.0  4,241.9  4,564.8  4,576.7  177.4    131.9    81.0     76.2
u_slice_3    4,221.1  4,316.7  4,633.7  4,606.1  128.1    117.8    50.5     67.3
u_slice_4    3,825.0  4,058.0  4,452.6  4,466.6  119.2    100.6    61.1     45.9
u_slice_5    3,961.5  4,198.0  4,520.1  4,525.7  119.6    97.6     58.0     38.5
u_slice_6    3,593.7  4,017.5  4,356.4  4,412.2  190.3    199.4    72.9     123.8
u_slice_7    3,745.3  4,051.8  4,412.6  4,418.2  188.6    176.7    74.9     104.8
============ ======== ======== ======== ======== ======== ======== ======== ========

All figures are in ps. The worst crossing is an output of ``u_slice_4``
at +57.8 ps (setup, SS), the worst input one of ``u_slice_3`` at
+60.2 ps (setup, SS), and the worst hold an output of ``u_slice_0`` at
+27.3 ps (FF). ``make flat-timing`` prints the worst path of each slice and
group only, and these paths were not read by port in top run R44. Paths
inside each slice read +3.7 ps setup at SS and +13.7 ps hold at FF in
every copy. They include the SRAM paths, so they are estimates
(section 9.2). The boundary paths start and end at flops, or at the root
gate's enable, and pass no SRAM.

8. Power
========

8.1 Supply pins and layers
--------------------------

The supply pins of top run R43 are 20 vertical M9 straps of ``VDD`` and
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
per rail, as the routed DEF of top run R43 holds and the run record "Static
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
slice  M5 pins to cells and macros      0.5%  0.432% 0.187% sign-off of slice run 36
top    M9 pins to slice pins and cells  1.5%  1.32%  1.21%  ``make ir-top`` on top run R44
sum                                     2%    1.75%  1.40%
====== ================================ ===== ====== ====== ==============================

``make ir-top`` reads the cell power that the top's sign-off writes, so
``make signoff`` runs it after that sign-off. In the run of commit 50b4513
it passed on both rails, and its worst drop on a slice pin was 0.95% on
``VDD`` and 1.02% on ``VSS`` (``u_slice_5``).

Sign-off's own check of top run R44 reads 6.36% on ``VDD`` and 6.60% on
``VSS`` (6.13% and 6.36% in top run R31), because it draws each slice's
whole current at one node at the slice's centre. ``make ir-top`` spreads
that current over the slice's 36 pins, and the run record "Static IR drop
of the top" (sections 2 and 3) gives the evidence. That check stands open
as a limitation of the tool.

Both levels take each SRAM at its typical Liberty power plus 1.5 mW
(4.21 mW per macro on average in slice run 36), where the requirements
take 1.5 mW, so the IR figures are conservative estimates. At full load, the block draws 553.3 mW
at TT on the testbench's sustained run, 67.91 mW in each slice and 10.06 mW
in the top's own cells (sign-off of top run R44 and slice run 36), which is
about 790 mA per rail. That figure is an estimate for the same reason.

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

On the views of slice run 45 and top run R58, all 30 reads passed. Under
the constraints that the Liberty views were written from, which name no
driving cell, the top's netlist reads a worst hold slack of -22.8 ps at SS.
A timing session in OpenSTA with the same netlist, SPEF, slice view and
constraints reads -19.8 ps and lists 35 endpoints below zero, each fed by a
core input with an ideal edge. They are summarized in the table below.

================ ================================== ========= ===========
Input            Registers                          Endpoints Worst
================ ================================== ========= ===========
``ev_data``      ``u_intake.u_skid_bank.q[*]``      31        -19.8 ps
``ev_data``      ``u_intake.u_in_bank.q[*]``        3         -1.3 ps
``ev_data``      ``u_intake.req_wake[7]``           1         -14.8 ps
================ ================================== ========= ===========

The input's minimum delay is the mean clock arrival at the top's registers,
and the stated driver (section 2) adds about 50 ps at SS to that path.
Under the ``func`` constraints, with the driving cell, the same paths hold
(sign-off's hold slack, top run R58). The layout repairs the event inputs'
hold once more for an edge 50 ps ahead of the minimum budget, before its
setup repair, and stops where a path's setup slack would fall under the
30 ps that the routed repair aims at. The paths of the event registers
leave little room between setup and hold, since a port path's launch at the
mean arrival shares no clock path with its capture and loses about 125 ps
at SS to the derates on the clock's 900 ps, so that repair stops early on
most of them. An integrator whose driver is faster than the stated one must
hold ``ev_valid`` and ``ev_data`` at the pin for at least 25 ps after the
mean clock arrival at the top's registers, at SS.

11. Spare cells
===============

Both levels hold islands of spare cells (specification, section 13.3),
placed after global placement and fixed, with their inputs tied and their
outputs open. They add no pin and no arc to either level's views, and take
no part in the function, the scan chains or the clock trees until an ECO
connects them. The cause of a refusal in bits 53:52 of a refused insert's
result (interface specification, sections 3 and 4.3), which release 1.2 was
to make on them in metal, is deferred, and every result gives 0 in bits
60:52.

12. Runs behind these notes
===========================

The present design has sixteen credits per slice and the branch-6 wait of
the slice design description (section 5.7), and the normal ``make signoff``
of commit 6881f98 laid out both levels again (slice run 45, top run R58).
Its hand-off views were collected and read back by ``make handoff-collect
handoff-readback``, which gives section 10's read-back. The ports, die and
supply pins are those of release 1.1. The other figures of
these notes were not taken again, and stand as of release 1.1, as below.

These notes stand as of release 1.1, slice run 35 and top run R43. One
``make signoff RELEASE=1`` on a fresh clone of commit 790c2ae with an empty
``build/`` took each level from synthesis to GDS and its views (slice run
38, top run R45), ran ``signoff run --release`` at each level and then the
project's own checks. The normal ``make signoff`` of commit 50b4513 (slice
run 37, top run R44) had run the same way with ``signoff run --record``
and written the record that the release run compares with. The routed DEFs
of all these runs are identical to those of slice run 35 and top run R43.
The hand-off views of top run R43 and slice run 35 were collected and read
back by ``make handoff handoff-readback``. What was run for each figure is
listed below.

============ ============================================= ============================
Run          What was run                                  Figures used here
============ ============================================= ============================
slice 36     ``make signoff`` at f7e76a4: layout from      slice sign-off figures (tree,
             synthesis (880 hold buffers), ``signoff run   insertion, port skew, IR
             --record``, SIGNOFF PASS                      drop, power, SRAM power)
slice 35     layout of the slice (``make final-slice``)    hold buffers, tree cells,
             and its views                                 hops between clock leaves
top R43      layout on slice run 35's views (1,647 hold    die, pins, supply pins, taps,
             buffers), ``signoff --only                    clock gates, section 10
             slack,electrical``, hand-off read-back (30
             of 30 reads passed)
top R44      ``make signoff`` at 50b4513: layout on slice  port reference, port skew,
             run 37's views, ``signoff run --record``,     sign-off port slack,
             SIGNOFF OPEN (mutants, ir, both pending);     recovery, power, sign-off IR
             ``make flat-timing`` (four sessions PASS),    drop, boundary, port and
             scan shift (PASS), ``make ir-top`` (PASS),    inside slack, chain lengths,
             ``make bus-plan`` (447 of 447)                top IR drop
slice 38     ``make signoff RELEASE=1`` at 790c2ae:        the same figures again
             layout from synthesis, ``signoff run
             --release``, SIGNOFF PASS with the record
top R45      the same run: layout on slice run 38's        the same figures again
             views, ``signoff run --release``, FAIL on
             the two pending items, mutants and ir (tool
             rows); own checks as for R44, all PASS
============ ============================================= ============================

The following were not run or gave no figure. No timing at TT was run
beyond sign-off's own, flat timing runs at SS and FF only, and its worst
boundary paths were not read by port. DRC ran on a sample of windows at
each level (92 of 460 in the slice, 828 of 4,136 in the top) and passed on
them. The SRAMs' clock offset in section 6 is a planned figure and was not
measured.

The slice is signed off at the release bars. The top is not: its release
sign-off passes 28 checks and fails mutants (25 of 30 caught, bar 26) and
ir as a tool row (section 8.2). The throughput goal is met at 0.919 of 0.9
events per cycle.
