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

## Release 1.0

Release 1.0 is commit afabe90. One `make signoff RELEASE=1` ran on a fresh
clone of it with an empty `build/`, built both levels from synthesis to GDS
(slice run 30, top run R37), ran `signoff run --release` at each level and
every own check. It is recorded in
[runs/final_signoff.rst](runs/final_signoff.rst). **The design is not
signed off.** The slice is signed off at the release bars (SIGNOFF PASS).
The top's release sign-off fails on three checks, mutants, ir and goals,
whose items all stand in `signoff/pending` and are listed under Open items
below. Every other check at the top passes, DRC, LVS, slack in every mode
and corner and the slice's level among them. The release goes on from that
routed database.

## Release 1.1

The RTL of release 1.1 removes the two shortfalls of release 1.0 at their
cause: the sustained run's throughput and the slice's free-context encoder,
which handed out only contexts 0 to 7 of 12. Its changes are listed below;
the cycles they gained are recorded in `runs/throughput.rst` (release 1.1
budget, then measured).

- The slice's find-first encoder pads its input to a power of two
  (contexts 8 to 11 are handed out; 8 to 10 are in use at once in the
  sustained run).
- The pipeline stages and every table in flops are packed arrays, so
  that proof and mutant tools see registers, not memories with hundreds of
  read ports.
- A pass may issue in the cycle after another where the two share no macro
  in one cycle, and the next request takes the slot ahead of queued passes.
- The two offers of the slice design (section 5.7) are built in the slice
  and the spine, with a wait of two cycles for an early verdict.
- Twelve credits per slice, with twelve-entry reply, intake and verdict
  queues, and an eight-entry pass queue.
- For timing at SS, the verdict queue's head is kept in flops and the
  insert wait reads the free lists of the previous cycle.

Both levels are laid out again in the frozen slice outline (slice run 35,
top run R43, `runs/release11.rst`). The slice's timing repair now takes
SLVT cells, and its design repair runs once more after the timing repair
at global routing. The top's flow repairs the event inputs' hold for the
hand-off views, keeping 15 ps of setup. The generated sustained case read
0.919 events per cycle (0.765 at release 1.0), but other draws of the same
mix fell below 0.9: with twelve credits and the branch-6 wait, which moved
no figure of eight draws by 0.001, sixteen draws read 0.881 to 0.932, eight
of them below 0.9 in a window (see Branch-6 wait and sixteen credits
below). The uncontended latency stays 15 cycles.

**Release 1.1 is commit 790c2ae. The design is not signed off.** One `make
signoff RELEASE=1` ran on a fresh clone of it with an empty `build/`,
built both levels from synthesis to GDS with DEFs identical to slice run
35 and top run R43 (slice run 38, top run R45), ran `signoff run
--release` at each level and every own check, in 122 minutes. The slice is
signed off at the release bars (SIGNOFF PASS, 29 checks, the record
among them). The top's release sign-off passes 28 checks, slack, DRC, LVS,
levels and the record among them, and fails mutants and ir, the two items
that stand in `signoff/pending` and are listed under Open items below.
Every own check passed. The normal `make signoff` of commit 50b4513, which
differs from 790c2ae only in the record it wrote and in documents, agrees:
slice SIGNOFF PASS, top SIGNOFF OPEN on the same two items, with the same
figures (slice run 37, top run R44).

Main has since added a bench section that catches the top's control
survivor 102 (commit f692e8d), with no change to the RTL or the layout. The
normal `make signoff` of that commit rebuilt both levels with the same DEFs
(slice run 39, top run R46) in 117 minutes: 14 of 14 steps pass, the slice
is at SIGNOFF PASS, and the top is at SIGNOFF OPEN on the same two items,
with its control draw at 18 of 20.

## Spare cells and the deferred ECO

Both layouts hold islands of 15 generic spare cells and a tie on a regular
grid, placed after global placement and fixed (specification, section
13.3): 65 islands and 1,040 cells in the slice, 31 islands and 496 cells
along the spine and in the south strip of the top, about 1.5% of each
level's placed cells. `make check-spares-slice` (in CI) and `make
check-spares-final` hold them to the grid, the mix and their ties, and
unmoved. The slice flow also repairs timing on its routed wires, since the
islands left walk paths into HDR 13 ps short (slice run 40).

Release 1.2 was to make the first change of function after the freeze, the
first cause of a refusal in bits 53:52 of a refused insert's result
(interface specification, sections 3 and 4.3), as a metal-only ECO on
those spares. It is deferred, and the design on main gives 0 in those bits,
as release 1.1 does. Its patches and scripts stay in the tree, outside
`make signoff` and CI: `eco/`, `scripts/eco_derive.py`, `flow/eco.tcl`,
the `eco-*` targets of the Makefile, `designs/umq_*_eco.json` and
`signoff/umq_*_eco.toml`. They run at commit affe68b, on that commit's
base layouts (slice run 42 and top run R49, whose normal `make signoff`
passed at the slice and was open at the top only on the two items of
release 1.1). There the ECO'd slice passed equivalence, `[frozen]`, slack
and electrical, and the ECO'd top passed equivalence and `[frozen]` and
missed setup by 18.3 ps at two endpoints, in `signoff run --only`;
`runs/release12.rst` records every attempt. Neither ECO'd level had a whole
sign-off run.

## Branch-6 wait and sixteen credits

Main has changed the function of both levels twice since release 1.1, with
no change at the ports or in the result word.

- An any-source any-tag receive answered with two offers no longer resolves
  to no match while an insert of the held header's slice is in flight. The
  slice's branch-6 answer (no header besides the held one) waits for such an
  insert, as the walk from an empty root does (slice design description,
  section 5.7). The case file `anysource_inflight.txt`, read by the
  anysource run, fails on the RTL before the change at its line 15 and
  passes with it.
- Each slice has sixteen credits, with sixteen-entry intake, reply and
  verdict queues (specification, section 6.3). With twelve, eight of
  sixteen draws of the sustained mix fell below 0.9 events per cycle after
  the specification's warm-up; with sixteen, none does
  (`runs/throughput.rst`, section Sixteen credits).
- For the event port's timing, the intake decodes the wake from the port,
  skid and held events side by side and no longer narrows it by the op, so
  a wake can also reach slices that get no request (spine design
  description, section 3.2).

Both levels were laid out again (slice run 44, top runs R50 to R57,
`runs/sixteen_credits.rst`). The top's flow now repairs scan_en's buffer
tree with scan_en free, repairs the event inputs' hold for the views ahead
of the setup repair, and keeps 30 ps of setup in its routed repair. The
normal `make signoff` of commit 6881f98 on a clean clone (130 minutes)
built slice run 45 and top run R58, with DEFs identical to slice run 44 and
top run R57. All 15 of its steps passed. The slice is at SIGNOFF PASS (28
checks), and the top is at SIGNOFF OPEN on mutants and ir only, the two
items of release 1.1, with the same causes (27 checks pass, DRC, LVS and
slack in every mode and corner among them). Its figures are in the table
below, and the hand-off views of those runs read back 30 of 30.

Release 1.1 stays buildable from its commit: `git checkout 790c2ae` and
`make signoff` rebuild it with the flow of that commit.

## Targets and results

Every figure below is of slice run 45 and top run R58, from the normal
`make signoff` of commit 6881f98 ([runs/sixteen_credits.rst](runs/sixteen_credits.rst)),
unless its row names another run; a row names the check that gave it.
Release 1.1's figures are in [runs/release11.rst](runs/release11.rst) and
release 1.0's in [runs/final_signoff.rst](runs/final_signoff.rst).
Runs are recorded in [runs/](runs/README.md).

| target | limit | measured | run |
|---|---|---|---|
| uncontended latency, any-source any-tag included | at most 20 cycles | 15 cycles (every counted kind) | bench `test=latency` under the slice's sign-off |
| sustained throughput | at least 0.9 events per cycle after the specification's warm-up, every draw | 0.914 to 0.961 over 16 draws, two windows each (0.881 to 0.932 with twelve credits); the generated sustained case 0.951 (release 1.1: 0.919) | `make throughput`; bench `test=sustained` under the slice's sign-off |
| clock, 1.19 GHz (840 ps), slice | setup and hold met in every mode and corner | setup +24.6 ps (SS), hold +13.6 ps (FF) | sign-off of slice run 45, SIGNOFF PASS |
| clock, 1.19 GHz (840 ps), top | setup and hold met in every mode and corner | setup +11.6 ps (SS), hold +10.7 ps (TT) | sign-off of top run R58 |
| flat timing across both levels, ports included | met in func and shift, SS and FF | setup +15.8 ps (func, SS), hold +12.4 ps (FF); ports: setup +34.5 ps, hold +12.7 ps | `make flat-timing` |
| idle over full-load standard-cell power | at most 15% | 1.72% (top 559.6 mW at TT in sign-off) | `make power-ratio` |
| SLVT share of cells | at most 25% at each level | slice 13.95%, top 18.30% | `make vt-share` |
| static IR drop | 2% (0.5% slice, 1.5% top) | slice 0.25% (sign-off); top 1.41% VDD, 1.42% VSS (own check); sign-off reads 6.42% on VDD and 6.66% on VSS at the top: **tool row** | sign-off of slice run 45, `make ir-top` |
| slice outline | die at most 43,694 um2 (locked at RTL freeze) | 195.21 x 223.83 um, 43,693.9 um2 | sign-off of slice run 45 |
| slice utilization | 54% planned at synthesis | 61.36% after the tree and repair, spare cells included | `make slice-utilization` |
| slice cells | requirements' estimate 26,000; corrected plan 64,120 from release 1.1's structures (specification, section 12.4); locked size 52,000 | 63,246 at synthesis (62,953 logic), 70,902 placed with 1,040 spare cells, 608 hold buffers; sign-off's size check passes | sign-off of slice run 45 |
| top's own cells | requirements' estimate 12,000; corrected plan 23,534 from release 1.1's structures (specification, section 12.4); locked size 24,000 | 26,776 at synthesis (26,772 logic), 37,590 placed with 496 spare cells, 1,457 hold buffers; sign-off's size check passes | sign-off of top run R58 |
| coverage | 90% of lines and branches | slice 99.49% / 99.60%, top 99.59% / 99.70% | sign-off of slice run 45 and top run R58 |
| mutants | over all modules and in control logic: 26 of 30 and 14 of 20 at each level | slice 28 of 30 and 19 of 20; top 25 of 30 (**pending**) and 18 of 20 | sign-off of slice run 45 and top run R58 |
| bus plan against the routed top | every item, cycle count equal to the bench's latency | 447 of 447 items; cycle count 15 = bench | `make bus-plan` on top run R58 |

The IR-drop figures are conservative, because the slice's sign-off, whose
power the top's own check also takes for each slice, adds the locked SRAM
power of 1.5 mW a macro on top of each SRAM's own Liberty power, where the
requirements take 1.5 mW per macro.

RTL freeze was declared at commit a8e12e4. Since then the spine and slice
RTL changed for the sustained throughput goal (the early verdict, commit
1e443eb and its follow-ups, third attempt in `runs/throughput.rst`), after
an independent review of the changed plan (findings T1 to T10), and again
for the branch-6 wait and sixteen credits (commits d44a4d5, d3a0cc9 and
097eab0). The slice keeps the outline fixed at the freeze, a
die of 195.21 x 223.83 um with a core of 193.05 x 221.67 um; the top's die
is 433.08 x 930.96 um.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the locked-limit comparison, the reference model's tests, the
bench, coverage and mutants of `umq_top` under sign-off, the sustained
mix's draws (`make throughput`), the slice flow through global placement with its floorplan and spare-cell checks,
equivalence and early sign-off, and the
top's early sign-off on its synthesized netlist. It ends with a line `N
passed, N failed`.

Resources, as measured on the 15-core, 47 GB build machine: `make ci`
took 29.5 minutes and left 3.5 GB in `build/` (a clean clone of commit
e519108 with an empty HOME). `make signoff` took 102 minutes for release 1.1
(slice run 37, top run R44, commit 50b4513) and 117 minutes for commit
f692e8d (slice run 39, top run R46; 157 minutes at release 1.0, whose mutant
proofs took the machine's memory to about 45 GB), and 130 minutes for the
release 1.2 base at commit 6c84b97 (slice run 42, top run R49), and 130
minutes for commit 6881f98 (slice run 45, top run R58). A local `make ci`
on a clean clone with an empty HOME passed 8 of 8 steps in 17.9 minutes at
commit 34b886e, and in 28.1 minutes at commit 77b0ac1 beside that `make
signoff`. A disk that fills stops a layout stage part way: one CI run
failed so, at the copy of the slice's routed database with 2.2 GB left on
the disk, and the same commit passed once old build folders were removed.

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
| `make signoff`      | both levels from a clean checkout to GDS, their spare check, `signoff run --record` of each level (with `RELEASE=1`, `signoff run --release`), then every check below |
| `make eco-slice eco-views-slice eco-top eco-views-top` | the deferred release 1.2 ECO, outside `make signoff` and CI; it runs at commit affe68b (see Spare cells and the deferred ECO) |
| `make check-spares-slice`, `make check-spares-final` | the spare islands of the placed slice (in CI), and of both routed levels against their placement |
| `make scan-shift-slice`, `make scan-shift-top` | scan shift simulation through every chain |
| `make four-state`   | four-state reset simulation of the top                     |
| `make flat-timing`  | flat timing of the top with all eight slice netlists and their SPEF, func and shift, SS and FF |
| `make power-ratio`  | idle over full-load standard-cell power of the routed top  |
| `make vt-share`     | SLVT share of the cells at each level                      |
| `make slice-utilization` | utilization of the routed slice                       |
| `make ir-top`       | static IR drop of the top, each slice's current spread over its supply pins |
| `make bus-plan`     | the routed top against the bus plan, and its cycle count against the bench |
| `make throughput`   | sixteen draws of the sustained mix after each of two warm-ups, two windows of 10,000 events each, on the RTL; fails if a draw after the specification's warm-up falls below 0.9 in a window |
| `make mutant-diff`  | every output of the top in every cycle of every bench run, with each of the top's surviving mutants against the design |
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
without components; the bus plan on top run R31, built before the
early verdict and before the buses were held to their layers (46 items
fail: M3 long runs, and the stations that the early verdict added); the report excerpt on a report without
checks; flat timing on a top netlist without the top module, and on an
event budget of 400 ps (port setup -53.8 ps); the hand-off read-back on a
truncated LEF, Liberty view, SPEF and GDS, and on a mode constraint that
names a missing port; the cell breakdown on a renamed register, a netlist
of another WALKS and an empty file; the mutant comparison on a caught
mutant listed as unchanged.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the steps that
each runs. It also needs OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD (pictures, the top's IR drop and the floorplan check), OpenSTA
(which can run flat timing in place of the layout tool), Verilator, Python 3
with pytest, and rumur for `make model`.

## Open items

Every miss stands in `signoff/pending` with its figure and cause.

- Mutants at the top (function): 25 of 30 over all modules (bar 26), with
  the control-logic draw passing (18 of 20). The five survivors (6, 10, 22,
  25 and 27) are the places and changes of release 1.1's survivors (there
  4, 10, 22, 25 and 27). They change no output of the top in any cycle of
  any bench run (`make mutant-diff`), and each is traced in
  `runs/mutants.rst` (release 1.1 draws) as out of reach of the ports;
  their proofs end undecided at sign-off's time limit, which the
  configuration's `patience` does not lengthen.
- Static IR drop at the top (`tool:` rows): sign-off 1.6d reads 6.42% on
  VDD and 6.66% on VSS, joining each slice's current to its pins at one
  node, in the normal `make signoff` of commit 6881f98; `make ir-top`,
  which spreads it along the pins, reads 1.41% and 1.42% (limit 1.5%; 1.22%
  and 1.25% before the reply queues grew). See `runs/top_ir.rst`.
- Weaknesses found and left as they are:
  - After 2,000 events of the mix from an empty block, in place of the
    specification's warm-up, 5 of 16 draws fall below 0.9 events per cycle
    in a window (worst 0.874), since a slice that holds few headers loses
    cycles to its held candidate's source lock and to root settling,
    which more credits do not reach (`runs/throughput.rst`).
  - Under the views' constraints, with no driving cell, the top reads hold
    -22.8 ps at SS at 35 event register endpoints with an ideal input edge
    (integration notes, section 10, which give the 25 ps that an
    integrator with a faster driver must keep).
  - The slice engine's default error case is not covered, since the spine
    never sends it.
- Hold buffers: the slice's fell from 1,932 to 685 by stitching the scan
  chains by clock leaf, and the top's from 2,353 to 1,173 by taking the
  spine buses' surplus delay cells off; the rest of the top's are the
  router's padding for coupling on the long spine buses and the port
  paths' unshared clock latency. See `runs/hold_buffers.rst`.
