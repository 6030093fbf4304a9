# Cazorla-PFE

Cazorla-PFE is the persistent-flush engine of a server processor, built in
ASAP7 for a 900 MHz core clock. Software sends flush-range and fence
commands. The engine expands each range into 64-byte line writebacks, steers
each line to the memory channel it interleaves to, counts the persistence
acknowledgments, and writes a fence's completion record once every line of
its group is durable in all four slices. Four copies of the hardened slice
(`pfe_slice`) sit under the top (`pfe_top`), which holds the command intake,
the fence tracker, the record builder, the register-ring node, an IEEE 1149.1
TAP and the memory BIST controller.

![The engine, metals M2 to M6](doc/images/pfe_top.png)

The picture shows the routed engine (303.0 x 175.0 um) of run top-route-15:
the spine of top logic and memories across the middle, two slices above and
two mirrored below, and the 10 um channel between them. The M7 mesh links
and the M8 and M9 grid are left out. It was drawn by
`scripts/layout_picture.py`.

**Status: not signed off.** The slice signs off (SIGNOFF PASS, run
slice-route-12). The top is routed to GDS (run top-route-15), and its whole
sign-off passes 28 checks, timing, LVS, IR, crossings and levels among them.
It fails the DRC deck (M5.W.3 at the record buffer's grid vias) and the
record of its figures, which waits for a passing run. The project's flat
timing fails in the shift and capture modes on the reset path through the
slices. Every open item stands in
`signoff/pending` with its figure and cause. The RTL is frozen at commit
3009bf2.

## Targets and results

Figures come from commit 0eb42d1, whose files built every run named here. Each names the run that gave it;
the runs are listed in `runs/README.rst`, and "sign-off" means the whole
run of the sign-off command on that layout.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, every mode | 1111 ps, 33 ps uncertainty, 5% OCV | slice +33.2 ps, top +24.8 ps | slice-route-12, top-route-15, sign-off | met |
| Hold at FF, every mode | 8 ps uncertainty | slice +9.0 ps, top +11.2 ps | slice-route-12, top-route-15, sign-off | met |
| Flat timing across the levels | every mode, both corners | func and bist +20.4 ps setup, +9.1 ps hold; shift and capture -307.4 ps | top-route-15, `make flat-timing` | open: reset path in the test modes |
| Ring and test clocks | 200 MHz, 50 MHz, asynchronous | bounded crossings, timed in every mode | top-route-15, sign-off | met |
| Throughput | at least 230 GB/s | 230.42 GB/s | testbench `+test=workload` | met |
| Last acknowledgment to record | at most 12 cycles | 10 cycles | testbench `+test=latency` | met |
| Slice utilization | 52% | 50.8% | slice-route-12 | met (check's window 50 to 54%) |
| SLVT share | at most 28% of cells | slice 0.2%, top 1.1%, engine 0.3% | slice-route-12, top-route-15, `make target-vt` | met |
| Channels between slices | at most 12 um | 10.04 um | top-route-15 | met |
| Static IR drop, slice's share | 0.5% | 0.234% VDD, 0.220% VSS | slice-route-12, sign-off | met |
| Static IR drop, top's share | 1.9% | 1.42% VDD, 1.79% VSS | top-route-15, sign-off | met |
| Static IR drop, engine at 1.25 x power | at most 3% | 2.07% VDD, 2.51% VSS | sum of the two rows above | met |
| Scan chains | 16, within 2% per level, lockups | slice 3 x 1,434 (0.00%), top 4 of 627 and 628 (0.16%), no crossing without a lockup, 16 chains shifted on the final netlists | slice-route-12, top-route-15, `make target-chains`, `make checks-netlist` | met |
| Memory BIST | March C- on 18 macros from the TAP | pass, and exactly the faulted macros fail | top-route-15 and slice-route-12 netlists, `make checks-netlist` | met |
| Placed cells | slice 22,000, engine 106,000 | slice 22,804 (+3.7%), engine 107,617 (+1.5%) | slice-route-12, top-route-15 | met |
| DRC and LVS | clean | slice clean; top LVS clean, DRC 180 markers of M5.W.3 | slice-route-12, top-route-15, sign-off | open: top DRC |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS; top FAIL on drc and record, 28 checks passed | slice-route-12, top-route-15 | open |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, takes the slice through global placement with its
checks and the equivalence proof, checks the floorplan check's bad input,
and runs the early constraint checks of both levels (about ten minutes).

`make signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on each, and then the project's own checks on the final
netlists: the four-state reset check, BIST over the TAP, the scan shift
through every chain, the targets that the command does not measure, and
flat timing across the hierarchy. `make handoff` collects the views for
chip integration. `make model` runs the protocol models (outside CI).
`build/` is the build folder, and everything in it is rebuilt from the
committed files.

## Tools

The project needs the sign-off command `signoff`, which judges every level
(`signoff/pfe_slice.toml`, `signoff/pfe_top.toml`); only its SIGNOFF PASS
counts as signed off. Synthesis, layout, simulation and equivalence tools,
their versions and the step each runs are listed in `tools/README.rst`. The
layout runs OpenROAD-flow-scripts on the ASAP7 kit, and the protocol models
need the `rumur` package.

## Documents

The specification, the interface and register map, the review table, the
model checking and the integration notes are in `doc/`.
