.. ===========================================================================
.. integration.rst  Chip integration notes for umq_top
.. ===========================================================================

================================
Cantanhede-UMQ integration notes
================================

``umq_top`` is a hard block of 410.04 x 860.04 um with every signal pin on
its south edge, beside the receive pipeline and the delivery engine. It uses
every layer from M1 to M9, so nothing of the chip routes over it. Its ports,
words and registers are specified in the Cantanhede-UMQ interface
specification, and its organisation and budgets in the Cantanhede-UMQ
specification. These notes list what the block needs from its surroundings.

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

Port budgets count from the mean arrival of ``clk`` at the block's
registers. The block's timing views give that arrival as the insertion delay
from the ``clk`` pin (planned about 550 ps at SS and 300 ps at FF). The
chip's tree must clock the receive pipeline's and delivery engine's
registers at that arrival, as it would a sink of that insertion delay.

2. Resets
=========

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous. Each
may be asserted and released at any time, and each is synchronized inside
the block, so no order between them is needed. Each must stay low for at
least four cycles of its own clock with that clock running, because the
block's flops reset synchronously. At power-up, hold both low until both
clocks are stable and then for four more cycles.

After ``rst_n`` rises, ``ev_ready`` stays low until every slice is out of
reset, planned 12 core cycles after the core reset synchronizer releases. The
first event may be offered in the cycle in which ``ev_ready`` rises. After
``presetn`` rises, ``apb_pready`` rises once the APB synchronizer releases,
and an access begun earlier completes then. What each reset does alone is
given in the interface specification (section 6). Both resets are timed as
asynchronous inputs with a maximum delay to their synchronizers.

3. Event and result ports
=========================

Both ports follow the valid/ready rules of the interface specification
(section 1). ``ev_ready``, ``res_valid`` and ``res_data`` come from
registers, ``ev_ready`` and ``res_valid`` gated only by the core reset, and
``ev_valid``, ``ev_data`` and ``res_ready`` go to registers, so no path runs
through the block from one port to another. The budgets are
listed below.

=========== =================================== ==============================
Interface   Ports                               Budget (``clk``)
=========== =================================== ==============================
event in    ``ev_valid``, ``ev_data``,          inputs arrive at most 336 ps
            ``ev_ready``                        after the clock; ``ev_ready``
                                                leaves 336 ps outside
result out  ``res_valid``, ``res_data``,        ``res_ready`` arrives at most
            ``res_ready``                       378 ps after the clock;
                                                outputs leave 378 ps outside
APB         ``apb_*``                           5 ns each way (``pclk``)
scan        ``scan_en``, ``scan_in``,           5 ns each way, in shift
            ``scan_out``
=========== =================================== ==============================

Minimum delays are 0 at every port. Each port is timed as driven by a
BUFx2_ASAP7_75t_R and loaded with 4 fF. The delivery engine may hold
``res_ready`` low for as long as it needs. The block then fills its queues,
holds ``ev_ready`` low, and loses and reorders nothing.

4. APB
======

The APB port is APB3 with no wait states outside reset (interface
specification, section 5). Counters, ARRIVAL and OCC are copied from the
core continuously, so a read returns a value at most 2 us old.

The arrival count is loaded as follows:

1. Stop offering inserts on ``ev_*``. Receives and cancels may go on.
2. Write the new value to COUNT_LOAD.
3. Read STATUS until bit 0 is 0.
4. Offer inserts again. The first insert accepted is stamped with the
   loaded value.

Headers that the new count makes 2^23 or more old are returned as aged spill
results ahead of that insert's result. A load written during a core reset
takes effect after it. An APB reset abandons a load that had not taken
effect, and it must be written again.

A slice is drained by clearing its bit in SLICE_EN, waiting 2 us, and
matching or cancelling its headers until its OCC register reads 0. A
disabled slice refuses inserts but still answers receives and cancels, and
still ages.

5. Scan
=======

The block has 18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``, with
``scan_en`` common to both domains. In shift both clocks run at 10 ns and
both resets must stay high. ``scan_en`` must be 0 in functional operation.
Chain 16 is the longest, at about 7,900 flops (estimated). The chains are
assigned in the interface specification (section 7), and the scan shift test
states which of them shift the complement of the pattern.

6. Power
========

The supply pins are the M9 straps of ``VDD`` and ``VSS``. Static IR drop is
held to 2% per rail inside the block, 1.5% from the M9 pins to the slices
and 0.5% inside each slice, at TT with every SRAM macro at 1.5 mW. The
chip's own drop down to the M9 pins is outside that share. Full-load
current is estimated at 270 mA per rail at TT.

7. Hand-off views
=================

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

8. Read-back
============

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
