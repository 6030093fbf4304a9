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

The picture shows the routed engine (303.0 x 175.0 um) of run top-route-17:
the spine of top logic and memories across the middle, two slices above and
two mirrored below, and the 10 um channel between them. The M7 mesh links
and the M8 and M9 grid are left out. It was drawn by
`scripts/layout_picture.py` (`-rd upto=M6`).

**Status: signed off at both levels.** The slice's whole sign-off run gives
SIGNOFF PASS (run slice-route-12), and so does the top's (run top-route-17,
`SIGNOFF PASS pfe_top: 29 passed`), each with its figures recorded in
`runs/signoff.csv`. The project's own checks pass on the final netlists:
flat timing across the hierarchy in all four modes at both corners, the
four-state reset check, BIST from the TAP, the scan shift through all 16
chains, and the targets that the sign-off does not measure. The RTL is
frozen at commit 3009bf2. Open items stand in `signoff/pending`, which
holds none.

## Targets and results

The slice's figures come from commit 0eb42d1 and the top's from commit
1bc737e, whose files built and judged every run named here. Each figure
names the run that gave it; the runs are listed in `runs/README.rst`, and
"sign-off" means the whole run of the sign-off command on that layout.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, every mode | 1111 ps, 33 ps uncertainty, 5% OCV | slice +33.2 ps, top +41.5 ps | slice-route-12, top-route-17, sign-off | met |
| Hold at FF, every mode | 8 ps uncertainty | slice +9.0 ps, top +8.8 ps | slice-route-12, top-route-17, sign-off | met |
| Flat timing across the levels | every mode, both corners | setup +27.0 ps (func, capture, bist) and +916.8 ps (shift) at SS; hold +8.8 ps at FF; slices' registers within 15.3 ps of the top's mean clock arrival | top-route-17, `make flat-timing` | met |
| Ring and test clocks | 200 MHz, 50 MHz, asynchronous | bounded crossings, timed in every mode | top-route-17, sign-off | met |
| Throughput | at least 230 GB/s | 230.42 GB/s | testbench `+test=workload`, top-route-17 sign-off | met |
| Last acknowledgment to record | at most 12 cycles | 10 cycles | testbench `+test=latency`, top-route-17 sign-off | met |
| Slice utilization | 52% | 50.8% | slice-route-12 | met (check's window 50 to 54%) |
| SLVT share | at most 28% of cells | slice 0.2%, top 4.0%, engine 0.8% | slice-route-12, top-route-17, `make target-vt` | met |
| Channels between slices | at most 12 um | 10.04 um | top-route-17 | met |
| Static IR drop, slice's share | 0.5% | 0.234% VDD, 0.220% VSS | slice-route-12, sign-off | met |
| Static IR drop, top's share | 1.9% | 1.43% VDD, 1.79% VSS | top-route-17, sign-off | met |
| Static IR drop, engine at 1.25 x power | at most 3% | 2.07% VDD, 2.51% VSS | sum of the two rows above, `make target-ir` | met |
| Scan chains | 16, within 2% per level, lockups | slice 3 x 1,434 (0.00%), top 4 of 627 and 628 (0.16%), no crossing without a lockup, 16 chains shifted on the final netlists | slice-route-12, top-route-17, `make target-chains`, `make checks-netlist` | met |
| Memory BIST | March C- on 18 macros from the TAP | pass, and exactly the faulted macros fail | top-route-17 and slice-route-12 netlists, `make checks-netlist` | met |
| Placed cells | slice 22,000, engine 106,000 | slice 22,804 (+3.7%), engine 107,598 (+1.5%) | slice-route-12, top-route-17, `make target-cells` | met |
| DRC and LVS | clean | clean at both levels (the deck's default draw of windows) | slice-route-12, top-route-17, sign-off | met |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS, top PASS | slice-route-12, top-route-17 | met |

The deck reads a drawn fifth of the top's 10 um windows (112 of 558). A
second draw (`--seed 2`) on top-route-15 found only the grid-via fault that
top-route-16 removed; on top-route-17 the second and a third draw
(`--seed 3`) passed as well. The other windows were not read. In the shift
and capture modes the reset pins are held high, the tester's rule in the
Integration Notes (section 5): patterns that drive a reset pin low capture
at the 10 ns test period, and no mode times those paths from the pins
(`runs/top_closure.rst`, section 4).

## Known limits

- The memories have typical timing views only. The sign-off derates them by
  10% at both corners and notes every path that touches them as an estimate.
- The DRC deck reads a drawn fifth of the top's windows (see above).
- The reset pins' paths in the test modes are timed in no mode; patterns that
  pulse a reset capture at the 10 ns test period.
- A few mutants survive the bench, each on logic that cannot change a port
  of the engine; `tests/README.rst` lists their four places and why.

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
flat timing across the hierarchy, with each check's bad input. From a clean
clone of commit d6fe37a, `make signoff THREADS=8 SIGNOFF_JOBS=12` ran end to
end in 41 minutes on 15 cores with exit status 0: it rebuilt both layouts
bit for bit (final DEFs equal to those of slice-route-12 and top-route-17),
both sign-off runs ended SIGNOFF PASS, and every own check passed
(`runs/top_closure.rst`, section 7). `make handoff` writes the views
for chip integration to `build/handoff/` from the routed layouts, and
`make handoff-check` reads each view back. `make model` runs the protocol
models (outside CI).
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
