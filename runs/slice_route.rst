.. ===========================================================================
.. slice_route.rst  Clock tree and routing runs of umq_slice
.. ===========================================================================

==============================
umq_slice clock tree and route
==============================

Run 21 was the first to build the slice's tree and route it. The tree
itself was good (latency 389 to 395 ps, skew 5.7 ps at SS), but the routed
slice missed setup by 69.3 ps, with a TNS of -3.6 ns, in the timer of the
flow with the extracted SPEF at SS.

Two causes stood out in the paths. The worst path ran from
``u_root.node_valid[62]`` to ``search_node[0]`` through a chain of twelve
AO331 gates, because synthesis had turned the descending loop that finds
the first node of a fixed-tag search into a priority chain. The other
paths, into the HDR address and the root's flops, showed 80 to 87 ps of
skew against them: the ten SRAM clock pins had been joined straight onto
tree nets two levels above the leaves, and each pin's load slowed every
register branch below that net.

Run 22 took both fixes. The search start now uses the same
lowest-set-bit tree as the next-node search (commit 841a564), and each SRAM
clock pin gets a BUFx4 of its own fed from the net two levels above the
nearest leaf, so the branch sees only one more input pin. The wake input,
which opens the root clock gate about 300 ps ahead of the registers, got a
200 ps budget in the slice constraints (the other inputs keep 336 ps).

The figures of the two runs are compared below. Runs 21 and 22 are timed
with the flow's timer at SS; the sign-off row is the ``signoff run`` of
run 22's layout.

============================== ========== ========== ==============
Figure                         Run 21     Run 22     Sign-off (22)
============================== ========== ========== ==============
setup WNS at SS, ps            -69.3      +14.9      +32.0
setup TNS at SS, ns            -3.61      0          0
hold WNS at SS / FF, ps        +27.7 / -  +28.6 / -  +26.0 / +11.7
tree latency at SS, ps         389-395    387-393    385 (mean)
clock skew, ps                 5.7        5.8        30.3 (ports 14.8)
router violations              0          0          0
DRC (kit deck)                 not run    not run    0
============================== ========== ========== ==============

Sign-off of run 22 (commit b06e7b8 with 841a564) passed every check but
three. Excerpts of its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed        ir_drop_pct 0.274 (limit 0.5)
   PASS  coverage     3 of 3 items passed        lines 99.4%, branches 99.3%
   FAIL  sdc          19 of 20 items passed
         fail input_delay/func: req_wake: [0, 0.2] ns against the mean clock
         arrival at SS (min at most 0, max at least 0.336)
   FAIL  mutants      0 of 2 items passed        19 of 30, 12 of 20 control
   FAIL  record       no runs/signoff.csv yet

The sdc failure is the wake's own budget, which the configuration had
listed after the general entry, where an entry can only tighten. Listed
first, it binds, and ``--only sdc`` then passed 20 of 20 items. The slice holds 59,697 placed cells, 11,865
registers and 1,863 hold buffers at 57.5% utilization of a 193.2 x 221.7 um
core (die 195.372 x 223.83 um). R10's estimate without early SRAM clocks was
about 12,600 hold buffers. The whole flow from synthesis to GDS takes under
two minutes at eight threads.

Runs 23 to 25
=============

Run 23 took the RTL of commit 977b3ae (the cached any-source candidate is
dropped when a walk on its source reaches its lock check). Its sign-off
(``signoff run`` in full, with ``--record``) passed every check but
electrical: setup +41.5 ps at SS, hold +23.1 ps at SS and +11.6 ps at FF,
IR drop 0.354%, coverage 99.37% of lines and 99.25% of branches, mutants
27 of 30 and 15 of 20 control. The electrical miss was the buffer
between ``scan_out[0]`` and the logic, which setup repair had taken out.
Run 24 kept the port buffers through repair, and sign-off failed on the
same port: the chain's last flop drives its own logic as well, so the
port's net was never buffered.

Run 25 (commit 25a0bd2, on a new machine, from a clean build) gives each
scan output a buffer of its own when the chains are stitched. Its
sign-off is the first ``SIGNOFF PASS`` of the slice: 27 checks passed and
the rest do not apply (frozen, antenna, rebuilt, levels, goals, faults,
record). The spine's last RTL change (commit a8e12e4) touches a file that
the slice's bench reads as well, so the slice's sign-off was run again in
full on the same layout at that commit, and passed again with the same
figures. Excerpt: ``runs/signoff_umq_slice.txt``.

============================== =================================
Figure (slice run 25)          Value
============================== =================================
setup WNS, func, SS / TT / FF  +22.8 / +181.3 / +260.5 ps
hold WNS, func, SS / TT / FF   +30.7 / +19.4 / +10.0 ps
clock port skew, SS            9.1 ps (mean arrival 383.3 ps)
IR drop VDD / VSS              0.232% / 0.223% (limit 0.5%)
DRC (kit deck, 92 windows)     0
coverage, lines / branches     99.37% / 99.25%
mutants, all / control         27 of 30 / 15 of 20
power, sustained run at TT     65.51 mW
cells, placed / registers      59,583 / 11,865
synthesis cells                52,705 (52,549 without buffers)
SLVT share                     0% (``make vt-share``)
utilization                    57.44% cells and macros over the core
============================== =================================
