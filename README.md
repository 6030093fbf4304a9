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

The picture shows the release layout of the engine (297.5 x 175.0 um, run
top-route-20): the spine of top logic and memories across the middle, two
slices above and two mirrored below, and the 10.3 um channel between them.
The M7 mesh links and the M8 and M9 grid are left out. It was drawn by
`scripts/layout_picture.py` (`-rd upto=M6`).

**Status: release 1.0, signed off at both levels.** The slice's whole
sign-off run gives SIGNOFF PASS on run slice-route-14, and the top's on run
top-route-20, each with its figures recorded in `runs/signoff.csv`. The
project's own checks pass on the final netlists: flat timing across the
hierarchy in all four modes at both corners, the four-state reset check,
BIST from the TAP, the scan shift through all 16 chains, and the targets
that the sign-off does not measure. `signoff/pending` holds no open item.

## Targets and results

Every figure below comes from the runs slice-route-14 and top-route-20,
whose sign-off figures were recorded at commit c5f2f7a. The release run
rebuilt both layouts bit for bit from release 1.0 (commit 3e8f986) and
judged them again (see Release). Each figure names its run; the runs are
listed in `runs/README.rst`, and "sign-off" means the whole run of the
sign-off command on that layout. Paths through the register files and
memories rest on their typical-only timing views, so the slacks and the
power that include them are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, every mode | 1111 ps, 33 ps uncertainty, 5% OCV | slice +60.1 ps, top +60.1 ps (estimates) | slice-route-14, top-route-20, sign-off | met |
| Hold at FF, every mode | 8 ps uncertainty | slice +9.5 ps, top +9.2 ps (estimates) | slice-route-14, top-route-20, sign-off | met |
| Flat timing across the levels | every mode, both corners | setup +60.1 ps (func, capture, bist) and +923.6 ps (shift) at SS; hold +7.3 ps at FF; slices' registers within 14.1 ps of the top's mean clock arrival | top-route-20, `make flat-timing` | met |
| Ring and test clocks | 200 MHz, 50 MHz, asynchronous | bounded crossings, timed in every mode | top-route-20, sign-off | met |
| Reset pins in test | timed where patterns pulse them | shift mode times each as a tester-driven input of its clock, 10 ns period | slice-route-14, top-route-20, sign-off | met |
| Throughput | at least 230 GB/s | 230.42 GB/s | testbench `+test=workload`, top-route-20 sign-off | met |
| Last acknowledgment to record | at most 12 cycles | 10 cycles | testbench `+test=latency`, top-route-20 sign-off | met |
| Slice utilization | 52% | 51.9% | slice-route-14, `make target-floorplan` | met (check's window 51 to 53%) |
| Slice die area | at most 8,070 um2 | 8,064 um2 (143.586 x 56.16 um) | slice-route-14, sign-off goal | met |
| SLVT share | at most 28% of cells | slice 1.5%, top 3.6%, engine 1.8% | slice-route-14, top-route-20, `make target-vt` | met |
| Channels between slices | at most 12 um | 10.31 um | top-route-20, `make target-floorplan` | met |
| Static IR drop, slice's share | 0.5% | 0.249% VDD, 0.214% VSS | slice-route-14, sign-off | met |
| Static IR drop, top's share | 1.9% | 1.67% VDD, 1.80% VSS | top-route-20, sign-off | met |
| Static IR drop, engine at 1.25 x power | at most 3% | 2.40% VDD, 2.51% VSS | sum of the two rows above, `make target-ir` | met |
| Scan chains | 16, within 2% per level, lockups | slice 3 x 1,434 (0.00%), top 4 of 627 and 628 (0.16%), no crossing without a lockup, 16 chains shifted on the final netlists | slice-route-14, top-route-20, `make target-chains`, `make checks-netlist` | met |
| Memory BIST | March C- on 18 macros from the TAP | pass, and exactly the faulted macros fail | final netlists, `make checks-netlist` | met |
| Placed cells | slice 22,000, engine 106,000 | slice 22,762 (+3.5%), engine 108,018 (+1.9%) | slice-route-14, top-route-20, `make target-cells` | met |
| Power | | slice 32.2 mW, engine 143.7 mW (estimates) | slice-route-14, top-route-20, sign-off | recorded |
| DRC and LVS | clean | clean at both levels, on six draws of the slice's windows and five of the engine's | slice-route-14, top-route-20, sign-off | met |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS, top PASS | slice-route-14, top-route-20 | met |

The DRC deck reads a drawn fifth of each layout's windows in a run. Beside
the whole runs' default draws, five more draws of the slice
(`--seed 2` to `6`) and four of the engine (`--seed 2` to `5`) passed; the
windows that no draw reached were not read (`runs/outline_closure.rst`,
section 6).

## Known limits

Every target in the table is met, and no sign-off check is open. These
limits stay open:

- The memories have typical timing views only. The sign-off derates them by
  10% at both corners and notes every path that touches them as an estimate.
- The DRC deck reads drawn windows only (see above).
- The engine's timing views leave out exceptions with `-through` or `-to`
  points, so they can be tighter than the engine there; they were not
  compared with flat timing.
- The engine's abstract blocks M1 to M9 over its whole outline.
- A few mutants survive the bench, each on logic that cannot change a port
  of the engine; `tests/README.rst` lists their four places and why.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, takes the slice through global placement with its
checks and the equivalence proof, checks the floorplan check's bad input,
and runs the early constraint checks of both levels (9 to 12 minutes from a
clean clone).

`make signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on each, and then the project's own checks on the final
netlists: the four-state reset check, BIST over the TAP, the scan shift
through every chain, the IDCODE fields, the targets that the command does
not measure, and flat timing across the hierarchy, with each check's bad
input. `make handoff` writes the views for chip integration to
`build/handoff/` from the routed layouts (Integration Notes, section 7),
`make handoff-check` reads each view back, and `make handoff-check-faults`
shows each read-back failing on a bad input. `make model` runs the protocol
models (outside CI).
`build/` is the build folder, and everything in it is rebuilt from the
committed files.

## Release

Release 1.0 is commit 3e8f986, tagged `v1.0`. It holds the RTL, the
constraints, the layout scripts and settings, the sign-off configurations,
the testbench and the project's own checks, from which `make` rebuilds both
signed-off layouts and every hand-off view. A clean clone of it, with an
empty `HOME` and an empty build folder, ran
`make signoff THREADS=8 SIGNOFF_JOBS=12` in 50 minutes with exit
status 0. It rebuilt both layouts bit for bit (final DEFs equal to those of
slice-route-14 and top-route-20), both whole sign-off runs ended SIGNOFF
PASS, and every own check passed. `signoff run --release` then passed at
both levels, and `make handoff handoff-check` wrote and read back every
view. The run is recorded in `runs/release_1_0.rst`. To rebuild the release:

    git clone REPOSITORY && cd REPOSITORY && git checkout v1.0
    make signoff THREADS=8 SIGNOFF_JOBS=12
    make handoff handoff-check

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
