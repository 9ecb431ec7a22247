# Cantanhede-UMQ

Cantanhede-UMQ is the unexpected-message match index of an 800 Gb/s HPC NIC.
It holds MPI headers that arrived before a matching receive was posted and
hands each one to the first receive that claims it, oldest first. A spine
(`umq_top`) takes one event per cycle at the south edge, stamps and steers it
to one of eight hardened slices (`umq_slice`), or to all eight, and returns
one result per event in event order. Each slice holds a multibit trie in ten
SRAM macros. The design targets ASAP7 at 1.19 GHz (840 ps).

![Routed top](runs/umq_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports, words and
registers in [doc/interface.rst](doc/interface.rst). The slice and spine
designs are described in [doc/slice.rst](doc/slice.rst) and
[doc/spine.rst](doc/spine.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), integration in
[doc/integration.rst](doc/integration.rst), and the spine's bus plan in
[doc/bus_plan.rst](doc/bus_plan.rst).

## Status

**RTL freeze is declared at commit a8e12e4.** The slice's RTL last changed
at 977b3ae and the spine's at a8e12e4; later RTL changes need a reason from
a sign-off report, a review finding or a failing test. The slice outline
that 54% utilization sets from the frozen netlist is a die of
195.21 x 223.83 um with a core of 193.05 x 221.67 um (doc/plan.rst,
section 12.2), and the top's die is 433.08 x 930.96 um.

Both levels reach GDS with their hand-off views (LEF, Liberty for each
corner written in a session of its own, netlist, SPEF, SDC). The slice
(run 25) is signed off: `signoff run` in full gives **SIGNOFF PASS**, at
commit 25a0bd2 and again at the frozen RTL. The
top (run R31) is not: `signoff run` in full fails the checks listed under
open items. The picture above is the routed top of run R31.

The targets and the measured results are listed below. Each figure names the
run that produced it; runs are recorded in [runs/](runs/README.md).

| target | limit | measured | run |
|---|---|---|---|
| uncontended latency, any-source any-tag included | at most 20 cycles | 15 cycles (every counted kind) | bench `test=latency`, sign-off of top run R31, commit a8e12e4 |
| sustained throughput | at least 0.9 events per cycle | 0.765: **missed** | bench `test=sustained` at RTL 5dec212 (early verdict, not yet laid out); 0.711 in the sign-off of top run R31 |
| clock, 1.19 GHz (840 ps), slice | setup and hold met in every mode and corner | setup +22.8 ps (SS), hold +10.0 ps (FF) | sign-off of slice run 25, commit 25a0bd2 |
| clock, 1.19 GHz (840 ps), top | setup and hold met in every mode and corner | setup +9.9 ps (func, SS), hold +11.7 ps (shift, FF), +14.1 ps (func, FF) | sign-off of top run R31, commit a8e12e4 |
| flat timing across both levels | met in func and shift, SS and FF | inside the design and across every slice boundary, func and shift: setup +14.5 ps (SS), hold +10.8 ps (FF); port paths not judged (see open items) | `make flat-timing` on top run R31 |
| idle over full-load standard-cell power | at most 15% | 1.10% (2.51 of 228.57 mW) | `make power-ratio` on top run R31 |
| SLVT share of cells | at most 25% at each level | slice 0%, top 16.0% | `make vt-share` on slice run 25 and top run R31 |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.232% (sign-off); top 0.92% VDD, 0.99% VSS (own check); sign-off reads 6.13% at the top: **tool row** | sign-off of slice run 25, `make ir-top` on top run R31 |
| slice utilization | 54% planned at synthesis | 57.44% after the tree and repair | `make slice-utilization` on slice run 25 |
| slice cells | requirements' estimate 26,000; corrected plan 51,680 (specification, section 12.4); locked limit 52,000 | 52,549 at synthesis (52,705 with buffers), 59,583 routed | sign-off of slice run 25; by structure in synthesis run H1 |
| top's own cells | requirements' estimate 12,000; corrected plan 16,750 (specification, section 12.4); locked limit 24,000 | 18,002 at synthesis (buffers and ties aside), 27,929 routed | sign-off of top run R31; by structure in synthesis run H1 |
| coverage | 90% of lines and branches | slice 99.37% / 99.25%, top 99.51% / 99.46% | sign-off of slice run 25 and top run R31 |

The IR-drop figures are conservative, because the slice's sign-off, whose
power the top's own check also takes for each slice, adds the locked SRAM
power of 1.5 mW a macro on top of each SRAM's own Liberty power (4.30 mW
counted per SRAM in run 25, 2.80 mW of it from Liberty), where the
requirements take 1.5 mW per macro.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the locked-limit comparison, the reference model's tests, the
bench, coverage and mutants of `umq_top` under sign-off, the slice flow
through global placement with its floorplan check, equivalence and early
sign-off, and the top's early sign-off on its synthesized netlist. It ends
with a line `N passed, N failed`.

Other targets:

| target              | what it does                                              |
|---------------------|-----------------------------------------------------------|
| `make synth-slice`  | synthesis of the slice                                     |
| `make place-slice`  | slice floorplan, power grid, scan swap, placement, scan chains |
| `make final-slice`  | slice clock tree, routing, fill and GDS                    |
| `make abstract-slice` | slice LEF and one Liberty view per corner, each in a session of its own |
| `make place-top`    | top synthesis, floorplan, power grid, placement and scan   |
| `make cts-top route-top final-top views-top` | top clock trunk and trees, routing with its repair on the routed wires, GDS and views |
| `make early-top`    | early sign-off of the top on its synthesized netlist       |
| `make handoff`      | both levels from a clean checkout to GDS, every hand-off view into `build/handoff/` with a manifest, and a read-back of each view |
| `make signoff`      | both levels from a clean checkout to GDS, `signoff run` at each level, then every check below |
| `make scan-shift-slice`, `make scan-shift-top` | scan shift simulation through every chain |
| `make four-state`   | four-state reset simulation of the top                     |
| `make flat-timing`  | flat timing of the top with all eight slice netlists and their SPEF, func and shift, SS and FF |
| `make power-ratio`  | idle over full-load standard-cell power of the routed top  |
| `make vt-share`     | SLVT share of the cells at each level                      |
| `make slice-utilization` | utilization of the routed slice                       |
| `make ir-top`       | static IR drop of the top, each slice's current spread over its supply pins |
| `make bus-plan`     | the routed top against the bus plan, and its cycle count against the bench |
| `make model`        | the two Murphi models (outside CI; installs rumur)         |

Each slice layout stage reruns only when the content of its inputs
changes; every top layout target starts again from the stage it names.
`build/` holds every result and is never committed.

Each of the project's own checks ends with PASS or FAIL, and was seen to
fail on a bad input: the scan shift on a tied scan input, a scan enable
held low, swapped scan nets and a time-out; the four-state run on a reset
removed from the result stage or the slice engine; the power ratio on a
top netlist without the top module; the top's IR drop on top run R24
(2.26%, before the M8 and M9 straps were halved in pitch); the threshold share on a netlist with every RVT cell made
SLVT (64.62%) and on a netlist of unknown cells; the utilization on a DEF
without components; the bus plan on top run R31 (33 items fail against
the derived plan: M3 runs where it names upper layers, and rows of delay
cells beyond the derived count); the report excerpt on a report without
checks; flat timing on a top netlist without the top module, and on an
event budget of 400 ps (port setup -53.8 ps); the hand-off read-back on a
truncated LEF, Liberty view, SPEF and GDS, and on a mode constraint that
names a missing port.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the steps that
each runs. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD (pictures, the top's IR drop and the floorplan check), OpenSTA
(which can run flat timing in place of the layout tool), Verilator, Python 3
with pytest, and rumur for `make model`.

## Open items

Every miss stands in `signoff/pending` with its figure. At the top (run
R31), `signoff run` fails or leaves open:

- `mutants` (function): 25 of 30 mutants caught, against 26, with the
  bench cases of commit 0dc3e6b as in run R31. None of the five survivors
  changes what the ports show (reset values of state written before it is
  read, a source taken only into an empty issue slot, a reply field that
  toggles only while its valid bit is low), as `runs/mutants.rst` works
  out. Control mutants pass (16 of 20, 14 in run R31). Open in
  `signoff/pending`.
- `ir` (layout): 6.13% on VDD and 6.36% on VSS against 1.5%. Sign-off
  gives each hardened slice one supply terminal at its centre; the
  project's own check (`make ir-top`), which spreads each slice's current
  over its 36 supply pins, reads 0.92% and 0.99%. A `tool:` row in
  `signoff/pending`; the own check stands in for it.
- `levels` (project) failed in that run, because the slice's sign-off
  report predated commit a8e12e4, a file of which the slice's bench also
  reads. The slice's sign-off was run again in full at a8e12e4 (SIGNOFF
  PASS), and `signoff run --only levels,ir` on the top then passed levels
  and showed ir open under its two `tool:` rows.

Every other sign-off check of the top passes: slack (every mode and
corner), electrical, clocks, sdc, constrained, exceptions, corners,
parasitics, routing, grid, placement, macros, drc, lvs, equiv, rtl, structure,
crossings, bench, gatesim, coverage, power and size. Excerpt:
[runs/signoff_umq_top.txt](runs/signoff_umq_top.txt).

Targets that are missed or open, each in `signoff/pending` under a key
without a colon where sign-off does not judge it:

- Throughput is 0.765 of 0.9 events per cycle with the early verdict
  (sign-off goal row); four attempts are recorded in `runs/throughput.rst`.
- Flat timing judges paths inside the design and across each slice's
  boundary, which all meet; port paths in the flat design read setup
  -38.2 ps and hold down to -16.3 ps, because the port budgets then count
  from the mean clock arrival of all registers, slices' included. Sign-off
  judges the ports at each level and passes them.
- Slice sign-off's mutant equivalence proofs, and the top's, end with the
  proof tool killed for memory, so surviving mutants are not proved
  equivalent.
- `make signoff` has not been run end to end as one command; each of its
  steps was run on its own for slice run 25 and top run R31, as the runs
  record says.
