# Cazorla-PFE

Cazorla-PFE is the persistent-flush engine of a server processor, built in
ASAP7 for a 900 MHz core clock, with a 1.0 GHz speed grade. Software sends
flush-range and fence commands. The engine expands each range into 64-byte
line writebacks, steers each line to the memory channel it interleaves to,
counts the persistence acknowledgments, and writes a fence's completion
record once every line of its group is durable in all four slices. Four
copies of the hardened slice (`pfe_slice`) sit under the top (`pfe_top`),
which holds the command intake, the fence tracker, the record builder, the
register-ring node, an IEEE 1149.1 TAP and the memory BIST controller.

![The engine, metals M2 to M6](doc/images/pfe_top.png)

The picture shows the release 1.5 engine (297.5 x 175.0 um, run
top-1ghz-12): the spine of top logic and memories across the middle, two
slices above and two mirrored below, and the 10.3 um channel between them.
The M7 mesh links and the M8 and M9 grid are left out. `make
layout-picture` draws it.

**Status: release 1.5 is signed off at 900 MHz and at 1.0 GHz: every level
gives SIGNOFF PASS at both clocks, and the project's own checks and
targets, flat timing across the levels among them, pass on the same
layouts (commit 9bde1f7's sources, figures recorded at the commit that
follows them). Its release run has not been made, and it is not tagged.**
Since commit 9bde1f7 the sources have changed in one RTL comment only
(commit 569855b): `make grade` in a clean clone of that commit, 544 seconds
at four threads, wrote DEFs of both levels byte-identical to those signed
off.
Release 1.5 is one layout of each level, built from the project's own
sources at the 1.0 GHz grade's clock and judged by the sign-off command with
the 900 MHz configurations (`signoff/pfe_slice.toml`, `signoff/pfe_top.toml`)
and with the 1.0 GHz ones (`signoff/pfe_slice_1ghz.toml`,
`signoff/pfe_top_1ghz.toml`), each of which also holds the layout to
release 1.1's ports, pin places, pin order and outline. All four whole runs
give SIGNOFF PASS, each with its figures recorded in `runs/signoff.csv`. It
is revision 3 of the engine (`ID` 0x50464503, IDCODE 0x3F1E0001,
`BIST_STATUS` bit 20), with two repairs of faults that every earlier release
has:

- The slice's retire pick takes the first acknowledged tag after the one it
  took last, so an acknowledged line waits for at most 256 others and the
  oldest pending group's record comes at most 339 cycles after the latest
  of its last acknowledgment, its fence and the transfer of the previous
  group's record, while other acknowledgments wait (Interface, section 5).
  The fixed lowest-tag pick could hold a complete group's record for as long
  as traffic lasted.
- The TAP takes the BIST fail bits only while done is stable, so a
  `BIST_STATUS` capture just after a core reset gives the held result or 0,
  never done with the fail bits cleared (Interface, section 8).

The layouts are runs slice-1ghz-9 and top-1ghz-12 (`runs/release_1_5.rst`).
The top's tree balances each slice by the slice's mean register arrival,
from a copy of the slice's views whose max clock tree path is shifted to it
(`flow/slice_tree_view.tcl`), and the slice's hold repair uses the kit's
delay cells (`flow/hold_cells.tcl`). Release 1.4, revision 3 as a metal fix
of release 1.3, was not issued: its sign-off stays open on two `tool:` rows
(Known limits). The scripts and patches of the release 1.1 ECO and of that
metal fix stay in the tree (`tools/eco.mk`, `tools/rev3.mk`,
`tools/grade_eco.mk`, `eco/`, `scripts/release_run.sh`) outside the build
and CI, and run at commit 37eba41. The routed top's port-path fix of the
first release 1.5 layout (`eco/pfe_top_timing.tcl` with `flow/eco.tcl`),
which the new top does not need, runs at commit 550ca2e.

## Targets and results

Every figure below is of release 1.5 and names its run. The sign-off figures
come from the four whole sign-off runs of the sources of commit 9bde1f7 on
slice-1ghz-9 and top-1ghz-12, whose figures the next commit records in
`runs/signoff.csv`, and the own checks' figures from `make checks-1ghz
check-faults-1ghz targets-1ghz targets-faults-1ghz spares-1ghz
spares-faults-1ghz spares-clock-1ghz` on the same layouts. Paths through the
register files and memories rest on their typical-only timing views, so the
slacks and the power that include them are estimates. The figures of
releases 1.0 to 1.3 are in their run records (`runs/release_1_0.rst` to
`runs/release_1_3.rst`) and in the README of their commits.

| Target | Specification | 900 MHz sign-off | 1.0 GHz sign-off | Run | State |
|---|---|---|---|---|---|
| Setup at SS, every mode | 1111 ps (grade 1000 ps), 33 ps uncertainty, 5% OCV | slice +72.4 ps, top +89.9 ps | slice +16.9 ps, top +38.9 ps | slice-1ghz-9, top-1ghz-12, sign-off | met (estimates) |
| Hold at FF, every mode | 8 ps uncertainty | slice +9.2 ps, top +9.3 ps | slice +9.2 ps, top +9.3 ps | same | met (estimates) |
| Flat timing across the levels | every mode, both corners | not run at 900 MHz | setup +25.6 ps (func, capture, bist) and +751.0 ps (shift) at SS; hold +7.4 ps at FF and +21.5 ps at SS (+7.8 and +22.1 ps in shift); the top's registers within 6.6 ps of each slice's at SS (limit 50) | `make targets-1ghz` | met |
| Ring and test clocks | 200 MHz, 50 MHz, asynchronous | bounded crossings, timed in every mode | same | sign-off | met |
| Throughput, acknowledgments 1 to 240 cycles at random | at least 230 GB/s (grade 255.5 GB/s) | 230.42 GB/s | 256.00 GB/s | testbench `+test=workload`, sign-off | met |
| Record wait of the oldest group while others retire | at most 339 cycles (Interface, section 5) | 77 cycles longest, no fence-limit closure | 81 cycles, none | testbench `+test=workload` | met |
| Last acknowledgment to record | at most 12 cycles without contention | 10 cycles; 11 in the retire starvation case | 10 cycles; 11 | testbench `+test=latency`, `+test=stall` | met |
| `BIST_STATUS` after a core reset | held result or 0 | held result at 13 offsets, 1 to 60 ns | same | testbench `+test=bist_fault` | met |
| Slice utilization | 52% | 52.7% | same layout | slice-1ghz-9, `make targets-1ghz` | met (window 51 to 53%) |
| Slice die area | at most 8,070 um2 | 8,064 um2 (143.586 x 56.16 um) | same | sign-off goal | met |
| SLVT share | at most 28% of cells | slice 2.8%, top 13.2%, engine 4.4% | same layout | `make targets-1ghz` | met |
| Channels between slices | at most 12 um | 10.31 um | same | `make targets-1ghz` | met |
| Static IR drop, slice's share | 0.5% | 0.412% | 0.458% | sign-off | met |
| Static IR drop, top's share | 1.9% | 1.796% | 1.796% | sign-off | met |
| Static IR drop, engine at 1.25 x power | at most 3% | not run at 900 MHz | 2.60% VDD, 2.54% VSS | `make targets-1ghz` | met |
| Scan chains | 16, within 2% per level, lockups | slice 3 chains (0.07%), top 4 (0.16%), 16 chains shifted on the final netlist | same layout | `make targets-1ghz checks-1ghz` | met |
| Memory BIST | March C- on 18 macros from the TAP | pass, faulted macros fail, bit 20 and IDCODE 0x3F1E0001 read | same | `make checks-1ghz` | met |
| Placed cells | slice 22,000, engine 106,000 | slice 22,996, engine 108,945 (function cells) | same layout | `make targets-1ghz` | met (window 5%) |
| Spare cells | about 1% of the slice, 2% of the top, no register over 25 um from a full group | slice 204 in 12 groups, top 461 in 28 groups with 12 revision partners; farthest register 17.61 and 24.72 um | same layout | `make spares-1ghz` | met |
| Power | recorded | slice 32.6 mW, engine 160.4 mW | slice 36.2 mW, engine 162.1 mW | sign-off | recorded (estimates) |
| DRC and LVS | clean | clean, default draw | clean, default draw | sign-off | met |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS (29), top PASS (30) | slice PASS (29), top PASS (30) | sign-off | met |

## Known limits

These limits stay open:

- The memories have typical timing views only. The sign-off derates them by
  10% at both corners and notes every path that touches them as an
  estimate, and the power and IR drop that include them are estimates too.
- The DRC deck reads a drawn fifth of each layout's windows in a run, and
  release 1.5's four whole runs made the default draw only. The windows that
  no draw reached were not read.
- The slice is at 52.7% utilization, near the top of the floorplan check's
  window, and its die at 8,064 of the 8,070 um2 allowed, so the slice has
  little room left for logic (`runs/release_1_5.rst`, sections 1 and 4).
- The slice's hold repair uses the kit's delay cells (HB1xp67 to HB4xp67),
  which the platform's own settings bar with every weak cell. The layouts
  with them pass DRC and LVS in the default draw.
- The fence-group drain pick stays a fixed find-first, bounded because
  records leave in group order: the oldest pending group waits for at most
  71 other drains, any ready group for at most 142 (Specification,
  section 2.8).
- A `BIST_STATUS` capture within about three `tck` cycles after a core reset
  can still read the held result, and the result shows three `tck` edges
  after done rises (Interface, section 8).
- Five mutants of the slice survive its bench, two of them new, one in the
  rotating retire pick and one in the drain pick, and none has a better
  test yet; the
  top's control survivor is the quiet timer's, which `make mutant-proofs`
  proves equivalent (`tests/README.rst`, section 2).
- The project's own flat timing, IR sum and targets run at the 1.0 GHz
  grade's period only. At 900 MHz the sign-off command's runs are the
  check, on the same layout.
- One layout serves both clocks, so the 900 MHz part now carries the
  grade's spare groups, revision ties and third M7 strap over each north
  slice. Release 1.0's and 1.1's own layouts are not built at this commit.
- The top's own M7 signal wires take part of the M7 tracks over the slices,
  and the engine's abstract blocks M1 to M5 over the whole outline
  (Integration Notes, sections 2.4 and 11).
- The timing views' port delays count from the clock edge at the clock
  pins, not from the mean register arrival that the budgets use.
- The spare plan leaves DR-22 and DR-27 open: there is no spare clock gate,
  latch or driver stronger than x2, and a fix that reaches a far group pays
  for the detour. The spares are untested by scan.
- Release 1.4 was not issued. Its sign-off (commit 37eba41) stays open on
  two `tool:` rows in `signoff/pending`: the command counts the two
  revision partners, placed unconnected in the base, as cells added and
  the two former ties as cells removed. A run of its frozen and goal checks
  again on 2026-12-23 counted the same 2 and 2.
- `make grade-handoff grade-handoff-check` wrote release 1.5's views from
  slice-1ghz-9 and top-1ghz-12 and read each back: 316 lines, all PASS, no
  timing view more than 2.7 ps optimistic against flat timing, and `make
  grade-handoff-check-faults` failed on each of its 18 bad inputs.
- The protocol models were not run for release 1.5; the repairs change no
  message or table that they model.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of both levels at 900 MHz, the lock, design and bench checks of the
1.0 GHz configurations (the bench measures the grade with
`+period_ns=1.0`), takes the slice through global placement in the layout's
own folder and settings with its checks and the equivalence proof, checks
the floorplan check's bad input, and runs the early constraint checks of
all four configurations. A clean clone of commit 569855b, beside the
project's checkout, with an empty `HOME` ran `.ci/run` in 12 minutes 19
seconds with exit status 0. The commits after it change documents only.

`make signoff` lays out both levels once at the 1.0 GHz grade's clock
(`make grade`, into `build/1ghz`), checks the top's feed points and the slice's views against flat
timing, runs the whole sign-off of each level at both clocks, the slices'
before the tops' (`SIGNOFF_WAVE=2` runs a wave's two side by side), and then
the project's own checks on the final netlists and layouts with each
check's bad input: the four-state reset check, BIST over the TAP, the scan
shift through every chain, the IDCODE fields, the revision tie flip, the
targets that the command does not measure, flat timing across the hierarchy,
the spare check and spare lists, the spare flops' clock arrival and the
mutant proofs. It ends with `make signoff-verdicts`, which fails unless
every whole run's report says SIGNOFF PASS.

`make grade-handoff grade-handoff-check` writes the views for chip
integration (GDS, LEF, Liberty of every mode and corner, netlists, SPEF,
SDC, chain definitions and the register map) to `build/1ghz/handoff/` and
reads each back, comparing the timing views with flat timing, and `make
grade-handoff-check-faults` shows each read-back failing on a bad input.
`make model` runs the protocol models (outside CI). `build/` is the build
folder, and everything in it is rebuilt from the committed files.

## Releases

Tags do not carry over into this repository, so each release is named by
its commit as well: release 1.0 is commit 3e8f986 (tag `v1.0`), release 1.1
commit c9de0c9 (tag `v1.1`), release 1.2 the commit that records its release
run in `runs/release_1_2.rst` (tag `v1.2`), and release 1.3 the commit that
records its release run in `runs/release_1_3.rst` (tag `v1.3`, its release
run of commit 0c0c911). Each rebuilds its own layouts with `make signoff` at
its commit. Release 1.4 was not issued. Release 1.5 has had no release run.

## Tools

The project needs the sign-off command `signoff`, which judges both levels
at both clocks (`signoff/pfe_slice.toml`, `signoff/pfe_top.toml`,
`signoff/pfe_slice_1ghz.toml`, `signoff/pfe_top_1ghz.toml`); only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`. The layout runs OpenROAD-flow-scripts on the ASAP7 kit,
and the protocol models need the `rumur` package.

## Documents

The specification, the interface and register map, the review table, the
model checking and the integration notes are in `doc/`.
