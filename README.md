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

The picture shows the release 1.1 layout of the engine (297.5 x 175.0 um,
run top-eco-1): the spine of top logic and memories across the middle, two
slices above and two mirrored below, and the 10.3 um channel between them.
The M7 mesh links and the M8 and M9 grid are left out. It was drawn by
`scripts/layout_picture.py` (`-rd upto=M6`). The 1.0 GHz base's engine (run
top-1ghz-8), with the same floorplan, is drawn the same way in
`doc/images/pfe_top_1ghz.png`, and its placement with the spare groups
marked in `doc/images/pfe_top_1ghz_spares.png` and
`doc/images/pfe_slice_1ghz_spares.png`.

**Status: release 1.3 released (tag `v1.3`; its release run is of commit
0c0c911, recorded in `runs/release_1_3.rst`). Release 1.4, revision 3 of
the 1.0 GHz engine, is laid out and checked, but not signed off: its
sign-off ends SIGNOFF OPEN on two goal items, and its release run has not
been made.** Revision 3 sets `ID` to
0x50464503 and the IDCODE version to 3, and adds bit 20 to `BIST_STATUS`,
set when any macro failed (Cazorla-PFE Interface, section 10). It is a
metal-only fix of the routed base top, run top-1ghz-8: 72 pins move onto
21 spare cells of groups s14 and c10, the two revision partners and six
pins of the data shift register's own logic, and the 51 changed nets are
routed on M2 to M5 with every other wire held (`eco/README.rst`, section 8,
`make grade-eco`, run top-1ghz-eco-3, `runs/rev3_eco.rst`). The slice is
slice-1ghz-4. The whole sign-off run of `signoff/pfe_top_1ghz_eco.toml`
passes 29 checks, among them the frozen table (the same cells in the same
places, fill included, and M6 to M9 and the vias above M5 unchanged), the
equivalence proof against the revision 3 RTL, and 51 nets rerouted against
the plan's 51. It ends SIGNOFF OPEN, because the command counts the two
revision partners, placed unconnected in the base, as cells added and the
two former ties as cells removed (two `tool:` rows in `signoff/pending`,
see Known limits). The project's own checks, targets, spare check and
bad inputs pass on revision 3's final netlist and layout, and its views,
spare list and mask list are written and read back.

Release 1.3 lays out the 1.0 GHz grade again as the tapeout
base: both levels carry spare cell groups for metal-only fixes
(Specification, section 8.4), and the `ID` register's revision byte and the
IDCODE version field come from kept tie cells, each with a spare tie of the
other value beside it (`eco/README.rst`, section 6). Function, outline,
ports, pin places and chains are release 1.2's. `make grade` builds the
base. Its two whole sign-off runs give SIGNOFF PASS with their figures
recorded: the slice on run slice-1ghz-4 and the engine on run top-1ghz-8
(`runs/base_1_3.rst`). The project's own checks and the spare check pass on
the base's final netlists and layouts. The 900 MHz tops' sign-off now reads
slice views that bound the reset pin (`runs/top_slice_views.rst`), and both
pass again with unchanged figures. Release 1.2 (commit a3b9beb) stays
buildable from its own commit.

Release 1.2 added a 1.0 GHz speed
grade of release 1.1's engine beside the 900 MHz part. The grade has release
1.1's function, outline, ports, pin places and chains, and both levels were
laid out again at the faster clock from the same sources and flow scripts
(`tools/grade.mk`, `runs/grade_1ghz.rst`, Integration Notes section 11). No
RTL change was needed. Its two whole sign-off runs give SIGNOFF PASS, each
with its figures recorded in `runs/signoff.csv`, and then pass again with
`--release`: the slice on run slice-1ghz-2 (`signoff/pfe_slice_1ghz.toml`)
and the engine on run top-1ghz-3 (`signoff/pfe_top_1ghz.toml`). The
project's own checks pass on the grade's final netlists.

Release 1.1 moves the engine to ring node 6, sets its `ID` register to
0x50464502 and its IDCODE version to 2 (default IDCODE 0x2F1E0001), and
changes nothing else. The change was made as a functional ECO on the routed
release 1.0 engine (`eco/`, `tools/eco.mk`, `runs/eco_1_1.rst`): 52 cells
added and 68 removed, no start cell moved, 274 nets rerouted. Three whole
sign-off runs give SIGNOFF PASS, each with its figures recorded in
`runs/signoff.csv`: the slice on run slice-route-14, the release 1.0 top on
run top-route-20, and the ECO's engine on run top-eco-1 with its frozen
table and goals (`signoff/pfe_top_eco.toml`). The project's own checks pass
on both final engine netlists: flat timing across the hierarchy in all four
modes at both corners, the four-state reset check, BIST from the TAP, the
scan shift through all 16 chains, and the targets that the sign-off does not
measure. The hand-off views of release 1.1 come from the ECO's layout, with
an abstract that chip wires can cross and timing views of all four modes,
each compared with flat timing; the grade's views are written and compared
in the same way from its own layouts. `signoff/pending` holds only the
grade's locked row `*`, under which no sign-off item is open (see Known
limits).

## Targets and results

Every release figure below comes from the runs slice-route-14, top-route-20
(release 1.0) and top-eco-1 (release 1.1), whose sign-off figures were
recorded at commit f155b23, and recorded again with equal figures at commit
7e6fc8d once the tops' sign-off read the bounded slice views. The 1.0 GHz
column gives the release 1.3 base, runs slice-1ghz-4 and top-1ghz-8,
recorded at commits 1193404 (slice) and fe8042a (engine); the targets that
the sign-off does not measure were read on them with `make targets-1ghz`
(commit fe8042a). Release 1.2's grade (slice-1ghz-2 and top-1ghz-3) is
recorded in `runs/grade_1ghz.rst`. The revision 3 column gives run
top-1ghz-eco-3 with the base's slice: its whole sign-off run and the own
checks (`make checks-rev3 targets-rev3 spares-rev3`) of the layout that
commit 78f8b34 builds,
recorded in `runs/rev3_eco.rst`. The release 1.3 run rebuilt all five
layouts from commit 0c0c911 with DEFs equal to the signed-off ones, and
their sign-off figures came out within the record's tolerance, so every
figure below holds for that commit (see Release). Each
figure names its run; the runs are listed in `runs/README.rst`, and
"sign-off" means the whole run of the sign-off command on that layout.
Where the grade's target differs from the release's, the Specification
column gives it after "grade". Paths through the register files and
memories rest on their typical-only timing views, so the slacks and the
power that include them are estimates.

| Target | Specification | Release 1.0 | Release 1.1 | 1.0 GHz base (release 1.3) | Revision 3 (release 1.4) | Run | State |
|---|---|---|---|---|---|---|---|
| Setup at SS, every mode | 1111 ps (grade 1000 ps), 33 ps uncertainty, 5% OCV | slice +60.1 ps, top +60.1 ps | top +59.5 ps | slice +19.4 ps (slice-1ghz-4), top +29.3 ps (top-1ghz-8) | top +29.3 ps, slice the base's | slice-route-14, top-route-20, top-eco-1, sign-off | met (estimates) |
| Hold at FF, every mode | 8 ps uncertainty | slice +9.5 ps, top +9.2 ps | top +9.2 ps | slice +10.8 ps, top +9.9 ps | top +9.9 ps | same | met (estimates) |
| Flat timing across the levels | every mode, both corners | setup +60.1 ps at SS, hold +7.3 ps at FF | setup +59.5 ps (func, capture, bist) and +923.6 ps (shift) at SS, hold +7.4 ps at FF; slices' registers within 14.1 ps of the top's mean clock arrival | setup +33.8 ps (func, capture, bist) and +837.2 ps (shift) at SS, hold +9.9 ps at FF; slices' registers within 8.6 ps of the top's mean clock arrival | setup +33.8 ps (func, capture, bist) and +837.3 ps (shift) at SS, hold +9.9 ps at FF | top-route-20, top-eco-1, top-1ghz-8, `make flat-timing`, `make targets-eco`, `make targets-1ghz` | met |
| Ring and test clocks | 200 MHz, 50 MHz, asynchronous | bounded crossings, timed in every mode | same | same | same | sign-off | met |
| Reset pins in test | timed where patterns pulse them | shift mode times each as a tester-driven input of its clock | same | same | same | sign-off | met |
| Throughput | at least 230 GB/s (grade 255.5 GB/s, bench at `+period_ns=1.0`) | 230.42 GB/s | 230.42 GB/s | 256 GB/s | 256 GB/s | testbench `+test=workload`, sign-off | met |
| Last acknowledgment to record | at most 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | testbench `+test=latency`, sign-off | met |
| Slice utilization | 52% | 51.9% | slice unchanged | 52.4% with the spares (slice-1ghz-4) | the base's slice | slice-route-14, `make target-floorplan` | met (window 51 to 53%) |
| Slice die area | at most 8,070 um2 | 8,064 um2 (143.586 x 56.16 um) | unchanged | unchanged (frozen outline) | unchanged | slice-route-14, sign-off goal and frozen table | met |
| SLVT share | at most 28% of cells | slice 1.5%, top 3.6%, engine 1.8% | same | slice 4.5%, top 12.4%, engine 5.8%, spares counted | slice 4.5%, top 12.4%, engine 5.8% | `make target-vt` | met |
| Channels between slices | at most 12 um | 10.31 um | 10.31 um | 10.31 um | 10.31 um | `make target-floorplan` | met |
| Static IR drop, slice's share | 0.5% | 0.249% VDD, 0.214% VSS | unchanged | 0.398% VDD, 0.242% VSS (slice-1ghz-4) | the base's slice | slice-route-14, sign-off | met |
| Static IR drop, top's share | 1.9% | 1.67% VDD, 1.80% VSS | 1.67% VDD, 1.80% VSS | 1.610% VDD, 1.781% VSS (top-1ghz-8) | 1.610% VDD, 1.781% VSS | top-route-20, top-eco-1, sign-off | met |
| Static IR drop, engine at 1.25 x power | at most 3% | 2.40% VDD, 2.51% VSS | 2.40% VDD, 2.51% VSS | 2.51% VDD, 2.53% VSS | 2.51% VDD, 2.53% VSS | `make target-ir`, `make targets-1ghz` | met |
| Scan chains | 16, within 2% per level, lockups | slice 3 x 1,434 (0.00%), top 4 of 627 and 628 (0.16%) | unchanged, definitions equal file for file; 16 chains shifted | slice 3 x 1,434 (0.00%), top 0.16%, 16 chains shifted | 16 chains shifted, the chain file equal to the base's | `make target-chains`, `make checks-eco`, `make checks-1ghz` | met |
| Memory BIST | March C- on 18 macros from the TAP (grade at 1.0 GHz) | pass, faulted macros fail | pass, IDCODE 0x2F1E0001 read first | pass at a 1000 ps clock, faulted macros fail | pass, `BIST_STATUS` bit 20 read, IDCODE 0x3F1E0001 | `make checks-netlist`, `make checks-eco`, `make checks-1ghz` | met |
| Placed cells | slice 22,000, engine 106,000 | slice 22,762, engine 108,018 | engine 108,002 (+1.9%) | function cells slice 22,610, engine 107,432; with spares and their ties slice 22,838, engine 108,861 | the base's 78,312 components unchanged | `make target-cells` | met |
| ECO size | no start cell moved |  | 52 cells added, 68 removed, 0 resized, 0 moved, 274 nets rerouted | new layout | metal only: 72 pins moved, 51 nets rerouted on M2 to M5; the sign-off counts 2 cells added and 2 removed (open, see Known limits) | top-eco-1, sign-off goals | met for release 1.1; revision 3 moves no cell and keeps the base layers and the masks from M6 up (frozen table), its cell counts open (tool) |
| Spare cells | about 1% of the slice, 2% of the top, no register over 25 um from a full group |  |  | slice 204 in 12 groups (0.9%), top 449 in 28 groups and 12 revision partners (2.7%), farthest register 17.7 and 23.5 um; revision bits flip by one M1 or M2 edit | 23 used (21 of groups s14 and c10, 2 revision partners), farthest register 23.57 um from a complete group | slice-1ghz-4, top-1ghz-8, `make spares-1ghz` | met; the top above 2% for its four regions (Specification, section 8.4) |
| Power | (grade: macro power for IR 2.23 / 2.78 / 3.89 mW) | slice 32.2 mW, engine 143.7 mW | engine 143.7 mW | slice 35.9 mW, engine 160.4 mW | engine 160.4 mW | sign-off | recorded (estimates) |
| DRC and LVS | clean | clean, six draws of the slice's windows and five of the engine's | clean, four draws of the engine's | clean, four draws of each level's windows (default, seeds 2 to 4) | clean, twelve draws of the engine's windows (default, seeds 2 to 12), which read 657 of the 851 changed 1 um squares | sign-off | met |
| Sign-off verdict | SIGNOFF PASS at every level | slice PASS, top PASS | ECO PASS | slice PASS, top PASS (`--release` in section Release) | OPEN: 29 passed, two goal items open as `tool:` rows | slice-route-14, top-route-20, top-eco-1, slice-1ghz-4, top-1ghz-8 | met for releases 1.0 to 1.3; revision 3 open (two tool rows) |

The DRC deck reads a drawn fifth of each layout's windows in a run. Beside
the whole runs' default draws, five more draws of the slice (`--seed 2` to
`6`), four of the release 1.0 engine (`--seed 2` to `5`) and three of the
ECO's engine (`--seed 2` to `4`) passed, and so did two more of each of
the grade's levels (`--seed 2` and `3`), in release 1.2 and again on the
base, and a fourth of each level of the base (`--seed 4`) in the release
1.3 run (`runs/release_1_3.rst`, section 5). The windows that no draw reached
were not read (`runs/outline_closure.rst`, section 6, and
`runs/eco_1_1.rst`, section 6).

## Known limits

Every target in the table is met at both grades and on the base, and no
sign-off check is open. These limits stay open:

- The memories have typical timing views only. The sign-off derates them by
  10% at both corners and notes every path that touches them as an estimate.
- The DRC deck reads drawn windows only (see above).
- The top's own M7 signal wires, the mesh links to the south strip, take 390
  and 523 of the 2,244 M7 tracks over the two south slices, 995 of 4,648
  over the spine and 61 of 161 in the south channel (Integration Notes,
  section 2.4). The released top was not rerouted to free them. The grade
  adds a third M7 power strap over each north slice, which leaves 22.7% and
  21.9% of the M7 track length free there, against 48.6% and 48.5% in
  release 1.1 (Integration Notes, section 11).
- The engine's abstract blocks M1 to M5 over the whole outline, and M8 and
  M9 leave chip wires only short pieces between the straps.
- The timing views' port delays count from the clock edge at the clock
  pins, not from the mean register arrival that the budgets use.
- The slice's timing views that the 900 MHz tops were synthesized and laid
  out with (`build/pfe_slice/views`) keep the optimistic reset check (147 ps
  at SS on `rst_n`), so that the released layouts rebuild unchanged. The
  sign-off of both tops reads the slice's sign-off views instead
  (`build/pfe_slice/views_signoff`), which bound `rst_n` with ideal clocks
  as the hand-off and grade views do. No slack of either top changed
  (`runs/top_slice_views.rst`).
- The base's margins are thinner than the release's: setup +19.4 ps in the
  slice and +29.3 ps at the top at SS, hold +9.9 ps at the top at FF, and
  the top's VSS drop is 1.781% of its 1.9% share.
- The spare plan leaves these open (design review DR-22 and DR-27): there
  is no spare clock gate, latch or driver stronger than x2, and a fix that
  reaches a far group pays for the detour, up to 32.6 um along the routing
  directions in the spine. The spares are untested by scan and listed as
  such. The spare flops' clock arrival against the registers within 25 um
  is now measured (DR-24, `make spares-clock-1ghz`, Integration Notes
  section 12.3): within 2.7 ps in the slice, and at the top within 10.6 ps
  at SS and 6.1 ps at FF, with 13 of the top's groups that have no register
  of their clock within 25 um compared with the level's mean instead.
- Revision 3's sign-off is open on two goal items. The command counts a
  placed cell with no connection as absent, so the revision partners
  `spare_revision_ring_0` and `spare_revision_tap_0`, placed unconnected in
  the base, count as two cells added, and the two former revision ties,
  which drive nothing after the fix, as two removed. Both rows in
  `signoff/pending` start with `tool:`. The command's own frozen check finds
  the same cells in the same places (base layers, 0 changes), and `make
  rev3-components` finds the 78,312 components of the two DEFs equal. With
  the rows open, `--release` cannot pass on revision 3, so release 1.4 is
  not tagged.
- Revision 3's stage routed the two revision nets again with the rest of
  the fix, on M2 and M3 (DR-31). A change of the revision alone would need a
  stage that routes them on M1 and M2 only, which is not written.
- The DRC deck reads a fifth of the windows in a draw, and its report does
  not say which. Twelve draws of revision 3 passed, and `make
  rev3-drc-coverage` finds that their window files held 657 of the 851
  1 um squares with a changed shape, no more after the eighth draw. The
  other 194, at the changed nets' ends near the cells' pins, were not read
  (`runs/rev3_eco.rst`, section 5).
- After `por_n` alone, with the core not reset, `BIST_STATUS` reads the
  held result again, bit 20 included, because the TAP takes the fail bits
  back from the core within a cycle (Interface, section 10). Bit 20 reads 0
  after a power-on reset, which asserts `rst_n` with `por_n`.
- The engine testbench's only fault run faults ten macros, among them macro
  0, because the bench holds the twelve runs that the sign-off allows. A
  single faulted macro other than macro 0 is tested by the BIST check of
  `make checks-rev3` and its bad input, not by the testbench.
- The issue that asked for the grade expected `wb_ready[1]` into slice 1
  among the failing groups of release 1.1 at 1.0 ns. The reading of the
  released layouts found it passing, so it needed no fix
  (`runs/grade_1ghz.rst`, section 2).
- Three mutants of the slice survive the bench and have no proof: each
  changes a slice output that only the top's own logic keeps from the
  engine's ports, and proofs at the engine level ended without an answer
  (`tests/README.rst`, section 2). Revision 3's bench kills the ring copy
  gate mutant, which could change a port after a core reset, and the quiet
  timer's mutant is proved (`make mutant-proofs`). The releases' and the
  base's locked benches still miss the ring mutant.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the lock, design and bench checks of the release 1.1
ECO on its patched sources, of the 1.0 GHz grade at its own clock (the
bench measures the grade with `+period_ns=1.0`) and of revision 3 on its
patched sources at the grade's clock, takes the slice through
global placement with its checks and the equivalence proof, checks the
floorplan check's bad input, and runs the early constraint checks of both
levels. A clean clone of commit e4ca558, beside the project's checkout,
with an empty `HOME` ran `.ci/run` in 6 minutes 43 seconds with exit status
0, revision 3's bench among its checks. The commits after it change
documents only.

`make signoff` rebuilds both levels from the committed files to GDS, writes
the slice's sign-off views and compares them with flat timing
(`make views-slice-signoff signoff-slice-views`), runs the sign-off command
on each level, and then the project's own checks on the final
netlists: the four-state reset check, BIST over the TAP, the scan shift
through every chain, the IDCODE fields, the targets that the command does
not measure, and flat timing across the hierarchy, with each check's bad
input. It then makes the release 1.1 ECO on the routed top (`make eco`:
the patched sources in `build/eco/src`, their synthesis, the comparison
with the routed netlist, the layout patch and the flow's final stages), runs
the sign-off command on it (`signoff/pfe_top_eco.toml`), and the same own
checks and their bad inputs on its final netlist with the patched tests
(`make checks-eco check-faults-eco`). Last it lays out the 1.0 GHz grade
(`make grade`, in `build/1ghz`), runs both of the grade's sign-off
configurations, and the same own checks, targets and bad inputs on the
grade's final netlists at its clock (`make checks-1ghz check-faults-1ghz
targets-1ghz targets-faults-1ghz`). The grade's spare cells are checked
against the plan on both routed levels and listed for metal fixes (`make
spares-1ghz spares-faults-1ghz grade-spare-list grade-spare-list-check`),
and their flops' clock arrival is measured (`make spares-clock-1ghz`). Then
it makes revision 3 (`make grade-eco`, into `build/1ghz_eco`): the patched
sources and their synthesis, the plan check, the pin moves and routes on the
base's routed top, its GDS and netlist. Revision 3 is signed off in the same
wave as the other tops (`signoff/pfe_top_1ghz_eco.toml`), and its own
checks, targets, spare check and spare list follow with their bad inputs
(`make checks-rev3 check-faults-rev3 targets-rev3 targets-faults-rev3
rev3-components spares-rev3 spares-faults-rev3 rev3-spare-list
rev3-spare-list-check`).

`make signoff` lays out every level first and then runs the whole sign-offs
in two waves, the slices' and then the tops'; `SIGNOFF_WAVE=3` runs a
wave's runs side by side (one at a time by default). It ends with
`make signoff-verdicts`, which fails unless every
whole run's report says SIGNOFF PASS, since each run may fail without
stopping the steps after it. `make def-sums` writes the SHA-256 sums of the
five final DEFs and compares each with release 1.3's record
(`runs/release_1_3.rst`, section 3). `scripts/release_run.sh COMMIT CLONE BUILD LOGS` is the release run:
it clones the commit, runs `make signoff`, the DEF comparison, more DRC
draws of the grade, the release bars, both hand-offs and their bad inputs
with an empty `HOME`, and writes each step's exit status, start and end to
`LOGS/status.tsv`. `make grade-spare-pictures` draws both levels' placement
with the spare groups (`doc/images/pfe_*_1ghz_spares.png`).

`make handoff` writes the views for chip integration to `build/handoff/`,
the engine's from the ECO's layout and the slice's from the released slice
(Integration Notes, section 7), `make handoff-check` reads each view back
and compares the timing views of all four modes with flat timing, and
`make handoff-check-faults` shows each read-back failing on a bad input.
`make grade-handoff grade-handoff-check` and
`make grade-handoff-check-faults` do the same for the 1.0 GHz grade from its
own layouts, into `build/1ghz/handoff/`, and `make rev3-handoff
rev3-handoff-check` for revision 3, with the engine's views from its layout
and the slice's written again and compared with the grade's, into
`build/1ghz_eco/handoff/`. `make rev3-masks` lists the masks that revision 3
makes again from a layer-by-layer comparison of the base's and revision 3's
GDS, and `make rev3-picture` draws the fix's region
(`doc/images/pfe_top_1ghz_rev3_fix.png`). `make model` runs the protocol
models (outside CI). `build/` is the build folder, and everything in it is
rebuilt from the committed files.

## Release

Release 1.4 is revision 3 of the 1.0 GHz engine. Its release run has not
been made, and it is not tagged: its sign-off ends SIGNOFF OPEN on the two
`tool:` rows above, so `signoff run --release` cannot pass on it. The
release run now also lays out, signs off and checks revision 3, runs
`--release` on its configuration, writes its hand-off, spare list and mask
list, and copies its `status.tsv`, every whole and `--release` run's verdict
line and the six DEF sums into `runs/release_1_4/`, each file naming its
generator.

Release 1.3 makes the 1.0 GHz grade a tapeout base with spare cells and
revision cells, and closes three findings on the released parts: the 900
MHz tops' sign-off reads slice views that bound `rst_n`, the release run
keeps every step's exit status, and the release run compares the 900 MHz
DEFs with release 1.2's record. A clean clone of commit 2369ce7 rebuilt
slice-route-14, top-route-20 and top-eco-1 with byte-identical DEFs
(`runs/base_1_3.rst`, section 6).

The release run of release 1.3 (`scripts/release_run.sh`) was made on a
clean clone of commit 0c0c911, beside the project's checkout, with an empty
`HOME` and an empty build folder; the last commit before it to change a
source, script or setting is def348c. It caught every step's exit status,
and every step exited 0 (`runs/release_1_3.rst`, section 1). `make signoff`
rebuilt all five layouts: the three 900 MHz DEFs equal release 1.2's record,
and the base's two equal the signed-off layouts of slice-1ghz-4 and
top-1ghz-8. All five whole sign-off runs gave SIGNOFF PASS with their lock
and record checks passing, every own check and the spare check passed on
the three engine netlists, and every bad input failed as it must. A fourth
DRC draw of each level of the base (`--seed 4`) passed. `signoff run
--release` passed on both of the grade's configurations and on the ECO's.
`make handoff handoff-check` and `make grade-handoff grade-handoff-check`
wrote both grades' views and read each back (316 lines each, all PASS, at
most 2.6 ps and 2.9 ps optimistic against flat timing), and the spare list
was written and read back. The run's clone must sit beside the project's
checkout, so that the sign-off also compares the locked files. Earlier
release runs of 1.3 that did not finish are recorded in `runs/base_1_3.rst`,
section 8.

Release 1.2 added to release 1.1 the 1.0 GHz grade's configurations, flow
settings and build (`tools/grade.mk`), the timing views of every mode, and
their records. It changes no source, script or setting of the released
layouts. A clean clone of commit dba85fa, whose build equals that of the
last commit to change a source, script or setting (ba7f24c), was built with
an empty `HOME` and an empty build folder. `make signoff THREADS=8
SIGNOFF_JOBS=12` ran in 2 hours 53 minutes, and its log holds no failed step
(its exit status was not caught; `runs/release_1_2.rst`, section 1). It
rebuilt all five layouts (release 1.0's slice and top, the release 1.1 ECO
and the grade's two levels); the five whole sign-off runs ended SIGNOFF PASS
with every recorded figure equal to the record's, every own check passed on
the three engine netlists, and every bad input failed as it must. `signoff
run --release` then passed on both of the grade's configurations and on the
ECO's, and `make handoff handoff-check` and `make grade-handoff
grade-handoff-check` wrote the views of both grades and read each back (316
lines each, all PASS), with every hand-off bad input failing as it must. The
run is recorded in `runs/release_1_2.rst`.

Tags do not carry over into this repository, so each release is named by
its commit as well: release 1.0 is commit 3e8f986 (tag `v1.0`), release 1.1
commit c9de0c9 (tag `v1.1`), release 1.2 the commit that records its
release run in `runs/release_1_2.rst` (tag `v1.2`, annotated), and release
1.3 the commit that records its release run in `runs/release_1_3.rst` (tag
`v1.3`, annotated). The releases
leave every source of the earlier layouts as it was, so `make` on any of
them rebuilds those layouts. To rebuild release 1.3, or release 1.2 with
`v1.2`:

    git clone REPOSITORY && cd REPOSITORY && git checkout v1.3
    make signoff THREADS=8 SIGNOFF_JOBS=12
    make handoff handoff-check grade-handoff grade-handoff-check

Release 1.0's and 1.1's runs are recorded in `runs/release_1_0.rst` and
`runs/release_1_1.rst`.

## Tools

The project needs the sign-off command `signoff`, which judges every level,
the ECO and the grade (`signoff/pfe_slice.toml`, `signoff/pfe_top.toml`,
`signoff/pfe_top_eco.toml`, `signoff/pfe_slice_1ghz.toml`,
`signoff/pfe_top_1ghz.toml`) and revision 3 (`signoff/pfe_top_1ghz_eco.toml`);
only its SIGNOFF PASS counts as signed off.
Synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`. The layout runs
OpenROAD-flow-scripts on the ASAP7 kit, the source patches need `patch`, and
the protocol models need the `rumur` package.

## Documents

The specification, the interface and register map, the review table, the
model checking and the integration notes are in `doc/`.
