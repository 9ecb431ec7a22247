# Runs

Every figure below comes from the run named in its row; the layout runs are
at the slow corner (SS, 0.63 V, 100 C) in the func mode, with ideal clocks,
placement parasitics, 5% derates, 10% on the SRAMs and 25 ps uncertainty.
No run has reached clock tree synthesis or routing yet, so hold, overflow
and DRC columns hold placement figures or "not run".

| run | level | stage reached | WNS ps | TNS ns | hold ps | overflow | DRC | area / cells | commit |
|-----|-------|---------------|--------|--------|---------|----------|-----|--------------|--------|
| slice 1 | umq_slice | global placement + repair | -630.9 | -1621.7 | not run | GP 0.0997 | not run | 65.6k synth cells | first slice RTL |
| slice 7 | umq_slice | global placement + repair | -316.3 | -155.3 | not run | GP 0.099 | not run | 52.3k synth cells | 4aab2e0, WALKS 12 |
| slice 8 | umq_slice | global placement + repair | -39.0 | -1.56 | not run | GP 0.099 | not run | 52.3k | passages between rungs |
| slice 19 | umq_slice | detailed placement + repair | +28.0 | 0 | not run | GP 0.098 | not run | 52,669 synth / 62,182 placed, 0% SLVT | 3b137bb |
| top R9 | umq_top | placement + repair | -411.2 | -68.2 | not run | - | not run | 31,132 own cells, 28.7% SLVT | real slice views |
| top R14 | umq_top | placement + repair | +57.9 | 0 | +9.2 | - | not run | 22,734, 8.8% SLVT | slice budgets not held |
| top R21 | umq_top | placement + repair | -26.7 | -0.053 | +22.5 | - | not run | 24,941, 12.7% SLVT | 8be376d, budgets held |

Records: [slice placement](slice_placement.rst), [top placement](top_placement.rst),
[throughput](throughput.rst), [size](size.rst).
