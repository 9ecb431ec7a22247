# Cantanhede-UMQ

Cantanhede-UMQ is the unexpected-message match index of an 800 Gb/s HPC NIC.
It holds MPI headers that arrived before a matching receive was posted and
hands each one to the first receive that claims it, oldest first. A spine
(`umq_top`) takes one event per cycle at the south edge, stamps and steers it
to one of eight hardened slices (`umq_slice`), or to all eight, and returns
one result per event in event order. Each slice holds a multibit trie in ten
SRAM macros. The design targets ASAP7 at 1.19 GHz (840 ps).

![Placed top](runs/umq_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports, words and
registers in [doc/interface.rst](doc/interface.rst). The slice and spine
designs are described in [doc/slice.rst](doc/slice.rst) and
[doc/spine.rst](doc/spine.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and integration in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. RTL, testbench, reference model, Murphi models
and the flow through global placement exist at both levels; clock trees,
routing, GDS and the full sign-off run do not exist yet. RTL freeze has not
been declared.

The targets and the measured results are listed below. Each figure names the
run that produced it; runs are recorded in [runs/](runs/README.md).

| target | limit | measured | run |
|---|---|---|---|
| uncontended latency, any-source any-tag included | at most 20 cycles | 15 cycles (every counted kind) | bench `test=latency`, commit 37f2a0f |
| sustained throughput | at least 0.9 events per cycle | 0.711: **missed** | bench `test=sustained`, commit 37f2a0f |
| placed slack at SS, slice | no worse than -42 ps | +28.0 ps | slice run 19, commit 3b137bb |
| placed slack at SS, top | no worse than -42 ps | -26.7 ps | top run R21, commit 8be376d |
| idle over full-load standard-cell power | at most 15% | pending: no routed top | none |
| SLVT share of cells | at most 25% at each level | slice 0%, top 12.7% (placement) | slice run 19, top run R21 |
| static IR drop | 2% (0.5% slice, 1.5% top) | pending: no routed design | none |
| slice cells | about 26,000 (locked limit 52,000) | 52,669 at synthesis: **over** | slice run 19 |
| top's own cells | about 12,000 (locked limit 24,000) | 17,944 at synthesis | top run R21 |

The small picture is the placed top of run R21 (committed as a PNG; no GDS
exists yet).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the locked-limit comparison, the reference model's tests, the
bench and mutants of `umq_top` under sign-off, the slice flow through global
placement with its floorplan check, equivalence and early sign-off, and the
top's early sign-off on its synthesized netlist. It ends with a line
`N passed, N failed`.

Other targets:

| target              | what it does                                              |
|---------------------|-----------------------------------------------------------|
| `make synth-slice`  | synthesis of the slice                                     |
| `make place-slice`  | slice floorplan, power grid, scan swap, global placement   |
| `make abstract-slice` | slice LEF and one Liberty view per corner               |
| `make place-top`    | top synthesis, floorplan, power grid and placement         |
| `make early-top`    | early sign-off of the top on its synthesized netlist       |
| `make model`        | the two Murphi models (outside CI; installs rumur)         |

Each layout stage reruns only when the content of its inputs changes.
`build/` holds every result and is never committed.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD (pictures and own checks), Verilator, Python 3 with
pytest, and rumur for `make model`.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- Throughput is 0.711 of 0.9 events per cycle; three attempts are recorded
  in `runs/throughput.rst`.
- Mutants: 25 of 30 and 13 of 20 control mutants are caught; the survivors
  were traced and none changes an output under legal stimulus.
- The slice synthesizes to about twice its planned cells.
- Clock trees, routing, GDS, hand-off views, the full sign-off run, flat
  timing, power, IR drop, the scan shift simulation, the four-state run and
  the bus plan are not done.
