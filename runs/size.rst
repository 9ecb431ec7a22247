.. ===========================================================================
.. size.rst  Cell counts and the WALKS setting
.. ===========================================================================

=================
Size and WALKS
=================

The slice was synthesized at each legal value of WALKS on commit 4aab2e0,
with only the parameter's default changed. The counts include the ten
macros.

====== ======== ========== ==========
WALKS  Cells    Registers  Area um2
====== ======== ========== ==========
12     52,346   11,787     22,676.9
16     52,934   11,835     22,732.9
20     53,389   11,899     22,798.7
24     53,963   11,947     22,856.8
====== ======== ========== ==========

WALKS is set to 12, the value nearest 26,000 cells. Every count is about
twice the plan, because the state in flops (root 2,300, T4 summaries 1,280,
intake, bitmaps and live bits) and the pipeline's stage registers (about
3,800 flops carrying runner-ups and pass fields) do not scale with WALKS.
The synthesized slice has 52,669 cells at commit 3b137bb, over the locked
52,000. The top's own logic is 17,944 cells at synthesis and 24,941 after
placement repair, against 12,000 planned; the south reply queues alone hold
5,056 flops.


Run H1: cells by structure
==========================

Both levels were synthesized again at commit 7f3e24e, on the RTL frozen at
a8e12e4, with the module hierarchy kept (``make cell-breakdown``, four
threads). The libraries, rules, register policy and effort are those of
the flow's synthesis, and the top read the slice views of run 25. Logic is
still optimised across the module borders and only then grouped into the
modules, so the netlists hold exactly the cells of the flow's own: the cell
usage reports of both levels are identical to those of slice run 25 and
top run R31 (52,705 standard cells, 11,865 of them flops, and ten macros in
the slice, 18,006 standard cells and eight slices at the top).

The project's breakdown script then counted each netlist by structure. A
register, clock gate or synchronizer falls to its structure by name. A gate
falls to the structures that its outputs reach through other gates, up to
a register's data pin, a macro pin, a slice pin or an output port. A gate
that reaches several structures is shared out evenly among them, and the
Shared column gives that part of each count. A stage register bit is
placed by its member of the stage record. The same count was taken of the
final netlists of slice run 25 and top run R31 as they stand in the build
folder (read, not rebuilt, and without taps and fill), so that every cell
that the layout adds falls to the structure it drives. The Layout column
counts those added cells, and clock gates count as registers.

The slice's cells are listed below (WALKS = 12).

===================================== ========= ====== ====== ========= ======= ======
Structure                             Registers  Gates Shared Synthesis  Routed Layout
===================================== ========= ====== ====== ========= ======= ======
stage registers: runner-up                1,450  6,704    441     8,154   8,342    184
root node flops                           2,040  6,007  1,694     8,047   8,385    448
root reduction                              872  5,430  1,823     6,302   6,638    623
stage registers: key, path and flags      1,822  3,751  1,523     5,573   6,146    474
T4 summaries                              1,280  3,529     65     4,809   5,023    240
SRAM write data                               0  3,045    277     3,045   3,581    533
free lists and occupancy                    521  2,383    605     2,904   3,080    242
stage registers: context copy             1,053  1,752    327     2,805   3,011    236
intake queue                                782  1,906    243     2,688   2,784    105
pass queue                                  968  1,329    274     2,297   2,471    180
held candidate and cache                    360    968    555     1,328   1,507    188
stage registers: removal stamps             164    785     13       949   1,049    144
SRAM address and enables                      0    901    728       901   1,123    184
walk contexts and locks                     155    715    389       870     940     89
fixed-tag search                             45    451     53       496     543     56
oldest stamp report                          82    341    122       423     476     43
reply register                               80    321    232       401     485     83
stage registers: request fields              52    221      1       273     284     12
port registers                              102    102      1       204     430    227
verdict queue                                37    129     22       166     178     17
output ports                                  0     58     56        58     194    136
root clock gate                               1      9      4        10      14      3
scan                                          0      2      0         2   2,552  2,507
clock tree                                    0      0      0         0     348    348
total                                    11,866 40,839           52,705  59,583
===================================== ========= ====== ====== ========= ======= ======

The top's own cells are listed below.

=========================== ========= ====== ====== ========= ======= ======
Structure                   Registers  Gates Shared Synthesis  Routed Layout
=========================== ========= ====== ====== ========= ======= ======
south reply queues              5,216  3,654     20     8,870  10,653  1,773
intake, stamp and steering        630  1,587     90     2,217   4,121  1,902
reduction and result stage        223  1,712     13     1,935   1,950     58
stations                        1,039    167      7     1,206   4,734  3,528
counters                          442    714     30     1,156   1,216     37
APB registers                     602    527      7     1,129   1,183     52
order queue                       405    451     47       856     871     15
local result queue                112    152     34       264     269      6
slice inputs                        0    240      0       240     856    616
output ports                        0     98      3        98     218    120
resets and synchronizers           13     20      2        33      39      3
scan                                0      2      0         2     855    855
clock tree                          0      0      0         0     964    955
total                           8,682  9,324           18,006  27,929
=========================== ========= ====== ====== ========= ======= ======

The layout's additions, by kind, are listed below. Remapped gates replace
synthesized ones, so they are left out of the Layout columns above.

===================== ================= ===============
Kind                  Slice, run 25     Top, run R31
===================== ================= ===============
repair buffers        4,842             6,371
hold buffers          1,932             2,353
clock tree            348               955
port buffers          178               243
remapped gates        1,179             231
net change            +6,878            +9,923
===================== ================= ===============

Of the slice's hold buffers, 1,485 lie on the scan chains, 188 on the
SRAM write data and 80 on the port registers. At the top, the stations take
1,298 hold buffers and 2,230 repair buffers, and the intake 887 hold
buffers, most of them on the status paths from the slices and the event
input. The scan swap replaces flops one for one.

Where both methods apply, the module grouping of the synthesis and the
count by reach agree within about 10%: the root module holds 14,010 cells
against 14,349 counted by reach for its node flops and reduction, and the
intake queue module 2,445 against 2,688. The ten SRAM wrappers hold no
logic in the RTL, and the synthesis grouped 2,739 gates into them, which
the count by reach puts in the SRAM write data and address rows (3,946).

The specification's corrected plan (section 12.4) sets each structure's
count from its bits and logic beside these figures. The root, the stage
registers and the stamp compares make most of the difference from the
requirements' 26,000, and WALKS moves little of it (table above, about 135
cells a context).

The script was seen to fail on a bad input: a slice netlist with one
register renamed outside every structure (FAIL, registers outside every
structure), the slice netlist read with WALKS = 24, whose stage record is
two bits wider (FAIL, stage register bits reach 1030, the record holds
1032), and an empty file (FAIL, netlist not read). The unit costs of the
plan were not measured one at a time, the even split of shared gates is a
convention, and no other WALKS value was synthesized in this run.
