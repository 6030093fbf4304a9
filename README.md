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

![Routed slice, metals M2 to M6](doc/images/pfe_slice.png)

The picture shows the routed slice (146.5 x 56.2 um) with its four register
files and the M6 bands kept free for the top. It was made by
`scripts/layout_picture.py` from run slice-route-11.

**Status: not signed off.** The slice is routed to GDS and the top is placed.
The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from commit FIGURES_COMMIT. Each names the run that gave it;
the runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1111 ps, 33 ps uncertainty, 5% OCV | slice +51.5 ps, every mode | slice-route-11, sign-off | met (slice) |
| Hold at FF | 8 ps uncertainty | slice +10.6 ps | slice-route-11, sign-off | met (slice) |
| Top placed timing at SS | within 5% of the period | -23.0 ps | trial-place-72 | placed only |
| Throughput | at least 230 GB/s | 230.42 GB/s | testbench `+test=workload` | met |
| Last acknowledgment to record | at most 12 cycles | 10 cycles | testbench `+test=latency` | met |
| Slice utilization | 52% | 50.8% | slice-route-11 | met (window 50 to 54%) |
| SLVT share | at most 28% of cells | slice 0.4%, top 4.1% (placed) | slice-route-11, trial-place-72 | met |
| Channels between slices | at most 12 um | 10.04 um | trial-place-72 | met |
| Static IR drop, slice share | 0.5% | 0.30% VDD, 0.25% VSS | slice-route-11, sign-off | met |
| Static IR drop, engine at 1.25 x power | at most 3% | not measured | | open: top not routed |
| Scan chains | 16, within 2% per level, lockups | slice 3 x 1,434 flops with end lockups | slice-route-11 | slice only |
| Memory BIST | March C- on 18 macros from the TAP | pass on RTL and synthesized netlists | `make checks-rtl`, `bist-netlist` | final netlist open |
| Placed cells | slice 22,000, engine 106,000 | slice 22,752 | slice-route-11 | engine open |
| DRC and LVS | clean | slice clean | slice-route-11, sign-off | slice only |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, takes the slice through global placement with its
checks and the equivalence proof, checks the floorplan check's bad input,
and runs the early constraint checks of both levels.

Other targets: `make place-slice`, `make route-slice`, `make place-top`,
`make model` (the protocol models, outside CI), `make checks-rtl` and
`make checks-netlist` (reset, BIST and scan-shift simulations),
`make targets` and `make flat-timing` (the targets that sign-off does not
measure). `build/` is the build folder; everything in it is rebuilt from the
committed files.

## Tools

The project needs the sign-off command `signoff`, which judges every level
(`signoff/pfe_slice.toml`, `signoff/pfe_top.toml`); only its SIGNOFF PASS
counts as signed off. Synthesis, layout, simulation and equivalence tools,
their versions and the step each runs are listed in `tools/README.rst`. The
layout runs OpenROAD-flow-scripts on the ASAP7 kit. The protocol models need
the `rumur` package.

## Documents

The specification, interface and register map, review table, model
checking and integration notes are in `doc/` (`doc/index.rst`).
