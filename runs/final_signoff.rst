.. ===========================================================================
.. final_signoff.rst  make signoff from a clean checkout
.. ===========================================================================

==========================================
make signoff from a clean checkout
==========================================

``make signoff`` was run once as one command on a fresh clone of commit
f7cc748, with ``build/`` empty. It built slice run 29 and top run R36 from
synthesis to GDS and their views, ran ``signoff run --record`` at each level
and every own check. Its steps and their outcomes are listed below.

==================== ========= ==========================================
Step                 Outcome   Figures
==================== ========= ==========================================
slice layout         pass      258 s; die 195.21 x 223.83 um; 685 hold buffers
top layout           pass      776 s, beside the slice's sign-off; 1,173 hold buffers
slice sign-off       OPEN      27 checks pass; mutants open (24 of 30, bar 85%)
scan shift, slice    pass      2 chains of 5,933 flops (11,866)
scan shift, top      pass      18 chains, 102,789 flops
four-state reset     pass
flat timing          pass      setup +12.3 ps (func SS), hold +10.6 ps (FF); ports setup +23.9 ps, hold +13.2 ps
SLVT share           pass      slice 0%, top 19.06%
slice utilization    pass      57.43%
power ratio          pass      1.22%
top sign-off         OPEN      25 checks pass, DRC (89 min) and LVS among them; mutants, ir, levels and goals open
top IR drop (own)    FAIL      run before the top's sign-off, whose cell power it reads; run after it on the same build: PASS, 0.92% VDD, 0.98% VSS
bus plan             FAIL      445 of 447 items (REQ.5, RST.1 repeaters)
==================== ========= ==========================================

1. An earlier attempt
=====================

A first ``make signoff`` of commit 206e8cb was stopped during the top's
DRC. Its slice sign-off had failed four checks:

- goals: ``die_area_um2: 43706 (at most 43694)``. The floorplan sized the
  core from the synthesized area at 54% utilization, and the early verdict's
  netlist is larger, so the die grew by 0.054 um in width. The core width is
  now held at the frozen 193.05 um (``SLICE_CORE_WIDTH``), and slice run 29
  has the locked outline.
- rtl: the RTL reader was killed for memory (``read_slang: yosys exited
  with -9``) while a CI run shared the machine. It passed in run 29, alone.
- record: ``runs/signoff.csv`` held the figures of slice run 25. The run
  now uses ``--record``.
- mutants: see below.

2. Slice
========

Slice run 29 passes setup at +19.6 ps (func, SS) and hold at +12.8 ps (FF),
IR drop 0.30%, DRC with no marker beyond the stock classes, LVS, equivalence,
coverage (99.37% of lines, 99.25% of branches) and power (65.02 mW). Its
only open check is mutants: 24 of 30 of the draw "all" (bar 85%) and 15 of
20 control. The equivalence proofs of the survivors were stopped for memory,
and the earlier run of commit 206e8cb caught 25 of 30 with two more proved
equivalent. The survivors are listed in ``signoff/pending``.

3. Top
======

Top run R36 passes slack in every mode and corner, setup +17.8 ps (func,
SS) and hold +6.6 ps (FF, func and shift), with electrical, clocks, sdc,
constrained, exceptions, corners, parasitics, routing, grid, placement,
macros, DRC (no marker beyond the stock classes, 89 minutes), LVS, equiv,
rtl, structure, crossings, bench (16 runs), gatesim, coverage (99.51% of
lines, 99.47% of branches), power (528.3 mW) and size. It ends SIGNOFF OPEN:

- mutants: 25 of 30 of the draw "all" (bar 26), control 15 of 20;
- ir: 6.09% on VDD and 6.32% on VSS, the ``tool:`` rows of
  ``runs/top_ir.rst``; ``make ir-top`` on the same database reads 0.92% and
  0.98%;
- levels: the slice's report says OPEN (its mutants);
- goals: 0.765 events per cycle against 0.9.

In the run, ``make ir-top`` came before the top's sign-off and found no
cell power to read (``cannot read build/signoff/umq_top/power/instances.tsv``),
an ordering fault of ``scripts/signoff.sh`` at f7cc748 that commit cce9944
corrects. It was run again on the same build afterwards and passed. ``make
bus-plan`` failed two items:

::

   FAIL  REQ.5 repeaters          3 to 10 per path, 2 to 9 planned; most before u_station_mid.u_req_bank.q[25]$_DFF_P_
   FAIL  RST.1 repeaters          5 to 5 per path, 0 to 4 planned; most before u_station_near.reset_stage$_DFF_P_

The top holds 1,173 hold buffers (2,353 in R31) and 19.06% SLVT cells.

4. Hand-off views
=================

``make handoff-collect handoff-readback`` on this build read back all 30
views (LEF, GDS, Liberty at three corners, netlists with SPEF under both
modes). Under the views' own constraints, which carry no driving cell, the
top's netlist reads a hold slack of -36.2 ps at SS in that read-back; the
path was not traced, and the mode constraints, with the driving cell, pass.
