# Runs

Every figure below comes from the run named in its row. Placement rows are
at the slow corner (SS, 0.63 V, 100 C) in the func mode, with ideal clocks,
placement parasitics, 5% derates, 10% on the SRAMs and 25 ps uncertainty.
Routed rows give the flow's timer on the extracted SPEF at SS unless they
name sign-off (`signoff run`, every mode and corner) or STA (a timing
session with one corner loaded, on the routed database and its SPEF); hold
is the worst of SS and FF where those give it. Runs up to slice 24 and top R27 were
made on an earlier machine, whose databases are gone; slice run 25 and top
runs R28 to R31 were made from clean builds on this one. Top runs B1 to B5
were routed from one placement and clock tree of the flow of R31.

| run | level | stage reached | WNS ps | TNS ns | hold ps | overflow | DRC | area / cells | commit |
|-----|-------|---------------|--------|--------|---------|----------|-----|--------------|--------|
| slice 1 | umq_slice | global placement + repair | -630.9 | -1621.7 | not run | GP 0.0997 | not run | 65.6k synth cells | first slice RTL |
| slice 7 | umq_slice | global placement + repair | -316.3 | -155.3 | not run | GP 0.099 | not run | 52.3k synth cells | 4aab2e0, WALKS 12 |
| slice 8 | umq_slice | global placement + repair | -39.0 | -1.56 | not run | GP 0.099 | not run | 52.3k | passages between rungs |
| slice 19 | umq_slice | detailed placement + repair | +28.0 | 0 | not run | GP 0.098 | not run | 52,669 synth / 62,182 placed, 0% SLVT | 3b137bb |
| top R9 | umq_top | placement + repair | -411.2 | -68.2 | not run | - | not run | 31,132 own cells, 28.7% SLVT | real slice views |
| top R14 | umq_top | placement + repair | +57.9 | 0 | +9.2 | - | not run | 22,734, 8.8% SLVT | slice budgets not held |
| top R21 | umq_top | placement + repair | -26.7 | -0.053 | +22.5 | - | not run | 24,941, 12.7% SLVT | 8be376d, budgets held |
| slice 21 | umq_slice | routed, GDS | -69.3 | -3.61 | +27.7 | 0 | 0 (router) | 59.7k placed | b06e7b8, first tree and route |
| slice 22 | umq_slice | routed, sign-off | +32.0 (sign-off) | 0 | +11.7 FF | 0 | 0 (deck) | 59,697 placed, 1,863 hold buffers | b06e7b8 with 841a564 |
| slice 23 | umq_slice | routed, sign-off | +41.5 (sign-off) | 0 | +11.6 FF | 0 | 0 (deck) | 59,880 placed | RTL 977b3ae; electrical fails (scan_out[0]) |
| slice 24 | umq_slice | routed, sign-off | +27.9 | 0 | +29.3 | 0 | not run | port buffers kept | electrical fails again (scan_out[0]) |
| slice 25 | umq_slice | routed, GDS, full sign-off | +22.8 (sign-off) | 0 | +10.0 FF | 0 | 0 (deck) | 59,583 placed, 1,932 hold buffers, 0% SLVT, 57.44% | 25a0bd2, **SIGNOFF PASS**, again at a8e12e4 |
| top R22 | umq_top | routed, GDS | -99.5 | -4.7 | +9.8 | 0 | 32 (M8/M9) | tree latency 318-1,016 ps | first route |
| top R24 | umq_top | routed, full sign-off | -108 (sign-off) | - | -1.9 FF | 0 | 0 | - | sign-off fails 8 checks, see top_route.rst |
| top R25 | umq_top | routed | -55.2 (STA) | - | -28.6 shift FF | - | - | trunk and taps | 1ea1efb, pairs 0 and 1 balanced |
| top R26 | umq_top | routed | +15.3 (STA) | 0 | -25.1 shift FF | - | - | - | every pair balanced |
| top R27 | umq_top | routed | -3.5 (STA) | - | +12.7 | - | - | - | shift-mode hold repaired on the routed top |
| top R28 | umq_top | routed | -120.0 | -0.76 | +15.0 | 0 | 0 | - | slice run 25 views; station control gate enable -118.9 |
| top R29 | umq_top | routed | -134.2 | -0.71 | +15.0 | 0 | 0 | - | gate moved to its registers: -133.1 |
| top R30 | umq_top | routed | -275.4 | -1.26 | +13.6 | 0 | 0 | - | gate split in three: -275.3, dropped |
| top R31 | umq_top | routed, GDS, full sign-off | +10.5 | 0 | +13.9 | 0 | 0 (deck) | 27,929 own cells, 2,353 hold buffers, 16.0% SLVT | RTL a8e12e4 (station valid bits ungated) |
| slice 26 | umq_slice | routed, GDS, sign-off timing | +21.6 (sign-off) | 0 | +12.4 FF | 0 | not run | 728 hold buffers | scan chains reordered by clock leaf after the tree, from slice run 25's placement |
| slice 27 | umq_slice | routed, GDS | - | - | - | 0 | not run | 926 hold buffers | outputs held 30 ps (trial, not kept) |
| top R32 | umq_top | routed, GDS | +17.5 | 0 | +12.9 | 0 | not run | 2,315 hold buffers | hold margin 0 ps at global routing (trial, not kept) |
| top R33 | umq_top | routed, GDS | +10.7 | 0 | +11.2 | 0 | not run | 1,012 hold buffers; bus plan 436 of 437 (latency item unread) | spine bus layers and delay-cell removal with slice run 27's views (trial)
| H1 | both | synthesis, hierarchy kept | -4 slice, +2 top (synthesis estimate) | - | - | - | - | 52,705 slice and 18,006 top cells, counted by structure | 7f3e24e, RTL a8e12e4 |
| top B1 | umq_top | routed, GDS | +5.4 | 0 | +10.7 | 31,522 over derated capacity, none short | 0 (router) | 29,543 own cells, 4,020 hold buffers | buses held to M4-M7 before global route; bus plan 12 fail; dropped |
| top B2 | umq_top | routed, GDS | +6.2 | 0 | +10.5 | 33,622 over derated capacity, none short | 0 (router) | 27,904 own cells, 2,328 hold buffers | ea13604, buses held after the global route repairs; bus plan 10 fail |
| top B3 | umq_top | routed, GDS, sign-off slack, electrical, routing and clocks | +4.2 (sign-off) | 0 | +13.5 FF (sign-off) | 33,405 over derated capacity, none short | 0 (router) | 26,797 own cells, 1,221 hold buffers | a5d62ec, surplus delay cells off the buses; bus plan 0 fail (derived plan) |
| top B4 | umq_top | routed, GDS | +4.7 | 0 | +10.3 | 34,905 over derated capacity, none short | 0 (router) | 26,806 own cells, 1,226 hold buffers | B3 with nets over 100 um held to M6-M7; detailed route 11 min; dropped |
| top B5 | umq_top | routed, GDS, sign-off slack, electrical, routing and clocks | +6.6 (sign-off) | 0 | +13.5 FF (sign-off) | 7,023 over derated capacity, none short | 0 (router) | 26,796 own cells, 1,220 hold buffers | 039a0f0, only the changed nets routed again; bus plan 0 fail (derived plan) |
| slice 28 | umq_slice | routed, GDS, sign-off slack | +10.5 (sign-off) | 0 | +11.6 | 0 | not run | 53,132 synth cells, 674 hold buffers | early verdict (rsp_any), chains reordered; built from synthesis |
| top R34 | umq_top | routed, GDS, sign-off slack | -4.5 (sign-off) | -0.007 | +4.7 | not read | 0 (router) | 969 hold buffers; bus plan 445 of 447 (REQ.5 repeaters 4 to 11, 2 to 9 planned) | early verdict on slice run 28's views; ev_data[69] to u_intake.req_wake[1] |
| top R35 | umq_top | routed, GDS, sign-off slack and electrical | +1.8 (sign-off) | 0 | +11.4 (sign-off) | - | 0 (router) | 970 hold buffers; bus plan as R34 | R34's tree, routed repair aiming at 15 ps of setup |
| slice 29 | umq_slice | routed, GDS, full sign-off (`make signoff`) | +19.6 (sign-off) | 0 | +12.8 FF | 0 | 0 (deck) | 53,122 synth cells, 59,242 placed, 685 hold buffers, 0% SLVT, 57.43% | f7cc748, frozen core width; SIGNOFF OPEN (mutants) |
| top R36 | umq_top | routed, GDS, full sign-off (`make signoff`) | +17.8 (sign-off) | 0 | +6.6 FF | - | 0 (deck) | 1,173 hold buffers, 19.06% SLVT | f7cc748, on slice run 29; SIGNOFF OPEN (mutants, ir tool rows, levels, goals) |
| slice 30 | umq_slice | routed, GDS, full release sign-off (`make signoff RELEASE=1`) | +19.6 (sign-off) | 0 | +12.8 FF | - | 0 (deck) | 59,242 placed, 685 hold buffers, 0% SLVT, 57.43% | afabe90, release 1.0, DEF identical to slice run 29; **SIGNOFF PASS** at the release bars |
| top R37 | umq_top | routed, GDS, full release sign-off (`make signoff RELEASE=1`) | +17.8 (sign-off) | 0 | +6.6 FF | - | 0 (deck) | 1,173 hold buffers, 19.06% SLVT | afabe90, release 1.0, DEF identical to R36, on slice run 30; release FAIL on mutants, ir (tool rows) and goals, each item pending; bus plan 447 of 447 |
| slice 31 | umq_slice | routed, GDS, full sign-off (`make signoff`) | +19.6 (sign-off) | 0 | +12.8 FF | - | 0 (deck) | 59,242 placed, 685 hold buffers | 76caea3, DEF identical to slice run 30; **SIGNOFF PASS** |
| slice 32 | umq_slice | routed, GDS, sign-off slack and electrical | -139.5 (sign-off) | -69.2 | +9.1 | 0 | 0 (router) | 61,935 synth cells, 675 hold buffers, start utilization 56.9% | bded724 (release 1.1 RTL, first layout): setup fails, see release11.rst |
| slice 33 | umq_slice | routed, GDS, sign-off slack and electrical | +10.2 (sign-off) | 0 | +8.9 | 0 | 0 (router) | 68,344 placed, 13.9% SLVT | bded724 with SLVT admitted to repair (trial); electrical fails, 15 pins over the slew limit |
| slice 34 | umq_slice | routed, GDS, sign-off slack and electrical | +16.2 (sign-off) | 0 | +12.9 | 0 | 0 (router) | 64,130 synth cells | e678412 (verdict head in flops, insert wait on last cycle's free lists) with SLVT; electrical fails, 24 pins of the scan enable tree over the slew limit |
| slice 35 | umq_slice | routed, GDS, sign-off slack and electrical | +9.8 (sign-off) | 0 | +13.1 | 0 | 0 (router) | 64,130 synth cells, 70,928 placed, 887 hold buffers inserted (880 in the final netlist), 12.71% SLVT, 60.87% | 8a1c8d7, design repair after timing repair at global routing; slack and electrical pass |
| top R39 | umq_top | routed, GDS, sign-off slack and electrical | +10.6 (sign-off) | 0 | +11.5 (sign-off) | 0 | 0 (router) | 23,542 synth cells, 1,701 hold buffers, 18.08% SLVT | fb354a7 on slice run 35; event inputs' hold repaired for an edge 55 ps earlier; flat setup +3.7 ps, hold +12.2 ps; views' hold -5.5 ps at SS (read-back) |
| top R40 | umq_top | routed, GDS | - | - | - | 0 | 0 (router) | - | R39 with res_ready added and 75 ps: hold repair stopped by setup, views' hold -10.5 ps at res_ready (STA); dropped |
| top R41 | umq_top | routed, GDS | - | - | - | 0 | 0 (router) | - | as R40 with 50 ps: views' hold -11.5 ps at res_ready (STA); dropped, R39 built again (same paths and figures) |
| slice 36 | umq_slice | routed, GDS, full sign-off (`make signoff`) | +9.8 (sign-off) | 0 | +13.1 FF | 0 | 0 (deck) | 64,120 synth cells, 70,928 placed, 880 hold buffers, 12.71% SLVT, 60.87% | f7e76a4, DEF identical to slice run 35; **SIGNOFF PASS** |
| top R42 | umq_top | routed, GDS, full sign-off (`make signoff`) | -0.098 (sign-off) | -0.0001 | +12.1 FF | 0 | 0 (deck) | 23,534 synth cells, 33,329 placed, 1,701 hold buffers, 18.08% SLVT | f7e76a4, DEF identical to R39, on slice run 36; SIGNOFF FAIL on slack (ev_data[7]) and ir (tool rows), mutants open; bus plan 437 of 447 |
| top R43 | umq_top | routed, GDS, sign-off slack and electrical | +15.3 (sign-off) | 0 | +12.7 FF | 0 | 0 (router) | 33,230 placed, 1,647 hold buffers | be3e205 on slice run 35: the event inputs' hold repair keeps 15 ps of setup; views' hold -15.7 ps at SS (read-back); bus plan 447 of 447 |
| slice 37 | umq_slice | routed, GDS, full sign-off (`make signoff`) | +9.8 (sign-off) | 0 | +13.1 FF | 0 | 0 (deck) | 64,120 synth cells, 70,928 placed, 880 hold buffers, 12.71% SLVT, 60.87% | 50b4513, DEF identical to slice run 35; **SIGNOFF PASS** |
| top R44 | umq_top | routed, GDS, full sign-off (`make signoff`) | +15.3 (sign-off) | 0 | +12.7 FF | 0 | 0 (deck) | 23,534 synth cells, 33,230 placed, 1,647 hold buffers, 18.53% SLVT | 50b4513, DEF identical to R43, on slice run 37; SIGNOFF OPEN on mutants and ir (tool rows), each pending; 14 of 14 steps pass, bus plan 447 of 447 |
| slice 38 | umq_slice | routed, GDS, release sign-off (`make signoff RELEASE=1`) | +9.8 (sign-off) | 0 | +13.1 FF | 0 | 0 (deck) | 64,120 synth cells, 70,928 placed, 880 hold buffers, 12.71% SLVT, 60.87% | 790c2ae, DEF identical to slice run 35; **SIGNOFF PASS** at the release bars, record included |
| top R45 | umq_top | routed, GDS, release sign-off (`make signoff RELEASE=1`) | +15.3 (sign-off) | 0 | +12.7 FF | 0 | 0 (deck) | 23,534 synth cells, 33,230 placed, 1,647 hold buffers, 18.53% SLVT | 790c2ae, DEF identical to R43, on slice run 38; SIGNOFF FAIL on mutants and ir (tool rows), the two pending items; 28 checks pass; 13 of 14 steps pass |
| slice 39 | umq_slice | routed, GDS, full sign-off (`make signoff`) | +9.8 (sign-off) | 0 | +13.1 FF | 0 | 0 (deck) | 64,120 synth cells, 70,928 placed, 880 hold buffers, 12.71% SLVT, 60.87% | f692e8d (bench section for context 11), DEF identical to slice run 35; **SIGNOFF PASS**, mutants 28 of 30 and 19 of 20 |
| top R46 | umq_top | routed, GDS, full sign-off (`make signoff`) | +15.3 (sign-off) | 0 | +12.7 FF | 0 | 0 (deck) | 23,534 synth cells, 33,230 placed, 1,647 hold buffers, 18.53% SLVT | f692e8d, DEF identical to R43, on slice run 39; SIGNOFF OPEN on mutants (25 of 30; control 18 of 20) and ir (6.36% / 6.60%, tool rows), each pending; 14 of 14 steps pass in 117 min |
| top R38 | umq_top | routed, GDS, full sign-off (`make signoff`) | +17.8 (sign-off) | 0 | +6.6 FF | - | 0 (deck) | 1,173 hold buffers, 19.06% SLVT | 76caea3, DEF identical to R37, on slice run 31; SIGNOFF OPEN on mutants (tool row), ir (tool rows) and goals, each item pending; 13 of 13 steps pass |
| E1 | both | synthesis | -4 slice, +1 top (synthesis estimate) | - | - | - | - | 53,132 slice and 17,622 top own cells (52,715 and 18,006 for RTL 85920c6 in the same session) | RTL 5dec212, early verdict; top against slice run 25's views with the rsp_any pin added by hand; see throughput.rst |
| slice E1 | umq_slice | detailed placement + repair (`make ci-flow`) | +25.5 | 0 | +13.1 | - | not run | 57,480 placed cells; floorplan check held, netlist proved equal to the RTL | RTL 5dec212, the early verdict's rsp_any pin |

| slice 40 | umq_slice | routed, GDS, sign-off timing | -13.4 (sign-off) | -0.066 | +13.4 FF | 0 | 0 (router) | 71,350 placed with 1,040 spare cells (65 islands) | spare islands; walk paths into HDR's address short (release12.rst) |
| top R47 | umq_top | routed, GDS | - | - | - | 0 | 0 (router) | 33,167 placed with 496 spare cells (31 islands) | spare islands, on slice run 40's views |
| slice 41 | umq_slice | routed, GDS, sign-off timing | +18.9 (sign-off) | 0 | +13.4 FF | 0 | 0 (router) | 71,350 placed | f6238ca: repair on the routed wires |
| top R48 | umq_top | routed, GDS | - | - | - | 0 | 0 (router) | 33,167 placed | on slice run 41's views |
| slice 42 | umq_slice | routed, GDS, full sign-off (`make signoff`) | +18.9 (sign-off) | 0 | +13.4 FF | 0 | 0 (deck) | 64,120 synth cells, 71,350 placed (1,040 spare), 817 hold buffers, 12.09% SLVT, 60.98% | 6c84b97, release 1.2 base, DEF identical to slice run 41 (md5 af672546); **SIGNOFF PASS** |
| top R49 | umq_top | routed, GDS, full sign-off (`make signoff`) | +21.5 (sign-off) | 0 | +11.1 FF | 0 | 0 (deck) | 33,167 placed (496 spare), 1,656 hold buffers, 16.80% SLVT | 6c84b97, DEF identical to R48 (md5 6ed07316); SIGNOFF OPEN on mutants (25 of 30) and ir (6.40% / 6.64%, tool rows); 13 of 14 steps pass, power ratio stopped by its own SPEF check on spare outputs (1.62% after b9690b7); 130 min |
| slice ECO S7 | umq_slice_eco | metal-only ECO on slice run 41, `signoff --only` | +15.4 (sign-off) | 0 | +13.4 FF | - | - | 14 spare gates and 2 spare flops, 30 nets rerouted, no cell added, moved or removed | equiv, frozen, slack, electrical PASS |
| top ECO T11 | umq_top_eco | metal-only ECO on top run R48, `signoff --only` | -18.3 (sign-off) | -0.026 | +11.1 FF | - | - | 31 spare gates, 57 nets rerouted, 2 tie cells freed | equiv and frozen PASS; slack and electrical (2 slew pins, 0.35 ns) FAIL |
| slice 43 | umq_slice | routed, GDS | +14.0 (flow) | 0 | +9.0 | 0 | 0 (router) | twelve credits | d44a4d5 content: branch-6 wait (runs/sixteen_credits.rst) |
| slice 44 | umq_slice | routed, GDS, sign-off slack, electrical, clocks | +16.4 (flow) | 0 | +14.3 | 0 | 0 (router) | 63,256 synth cells | d3a0cc9, sixteen credits; slack, electrical, clocks PASS |
| top R50 | umq_top | routed, GDS, sign-off slack, electrical | -39 (sign-off) | -0.279 | +5.0 | 0 | 0 (router) | - | d3a0cc9 on slice run 44; ev_valid to req_wake[0]; 96 scan enable pins at 0.334 ns |
| top R51 | umq_top | routing stopped | - | - | - | - | - | - | scan_en repaired with scan_en free; superseded |
| top R52 | umq_top | routed, GDS, sign-off slack, electrical | -20.9 (sign-off) | -0.060 | +12.0 | 0 | 0 (router) | - | wake decoded from loaded and held events; electrical PASS |
| top R53 | umq_top | tree stage | -51.0 (tree stage) | -4.5 | - | - | - | - | wake decoded from port, skid and held events; input registers behind hold buffers |
| top R54 | umq_top | tree stage | -38.9 (tree stage) | -2.4 | +2.2 | - | - | - | R53's placement, clock cells kept from repair (trial, not kept) |
| top R55 | umq_top | tree stage used | +8.4 (tree stage) | 0 | +15.0 | - | - | - | wake without the op, event inputs' hold repair first; routing overlapped R54's, not used |
| top R56 | umq_top | routed, GDS, sign-off slack, electrical | -9.8 (sign-off) | -0.010 | +10.1 | 0 | 0 (router) | - | R55 alone; spine path of weak cells; 7 scan enable pins at 0.375 ns |
| top R57 | umq_top | routed, GDS, sign-off slack, electrical | +11.6 (sign-off) | 0 | +10.7 | 0 | 0 (router) | 26,652 synth cells | 77b0ac1: scan_en free in the routed repair, setup margin 30 ps; slack and electrical PASS |
| slice 45 | umq_slice | routed, GDS, full sign-off (`make signoff`) | +24.6 (sign-off) | 0 | +13.6 FF | 0 | 0 (deck) | 63,246 synth cells, 70,902 placed (1,040 spare), 608 hold buffers, 13.95% SLVT, 61.36% | 6881f98, DEF identical to slice run 44 (md5 8b447303); **SIGNOFF PASS**; 15 of 15 steps pass in 130 min |
| top R58 | umq_top | routed, GDS, full sign-off (`make signoff`) | +11.6 (sign-off) | 0 | +10.7 TT | 0 | 0 (deck) | 26,776 synth cells, 37,590 placed (496 spare), 1,457 hold buffers, 18.30% SLVT | 6881f98, DEF identical to R57 (md5 3992c6dc); SIGNOFF OPEN on mutants (25 of 30) and ir (6.42% / 6.66%, tool rows); own IR 1.41% / 1.42%, bus plan 447 of 447; hand-off read-back 30 of 30 |

Records: [slice placement](slice_placement.rst), [top placement](top_placement.rst),
[slice clock tree and route](slice_route.rst), [top clock tree and route](top_route.rst),
[top against the bus plan](top_bus_plan.rst),
[throughput](throughput.rst), [branch-6 wait and sixteen credits](sixteen_credits.rst), [release 1.1](release11.rst), [release 1.2](release12.rst), [size](size.rst), [mutants](mutants.rst), [hold buffers](hold_buffers.rst), [top IR drop](top_ir.rst), [make signoff](final_signoff.rst). Sign-off excerpts, written by
`scripts/report_excerpt.py` from each run's report: [slice run 45](signoff_slice45.txt)
and [top run R58](signoff_top58.txt), from the normal `make signoff` of commit 6881f98, and [slice run 38](signoff_umq_slice.txt)
and [top run R45](signoff_umq_top.txt), from the release run of commit 790c2ae (release11.rst). `signoff.csv` holds the figures that
`signoff run --record` wrote in the normal `make signoff` of commit 6881f98 (slice run 45 and top run R58).
