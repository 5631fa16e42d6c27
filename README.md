# Elbe-MTT

Elbe-MTT is the memory translation table of our RDMA NIC. A lookup of a
12-bit region and a 32-bit virtual page number returns a 28-bit frame
number, in request order, at one lookup per cycle; the host loads the
table through an insert port, and misses go out to the host table fetch
engine. The table is a two-choice hash over four hardened slices
(`mtt_slice`, `u_slice0` to `u_slice3`) around a spine (`elbe_mtt`) that
holds the hash, crossbar, reorder buffer, overflow pool and register ring
node, with 28 SRAMs in all. It is built for ASAP7 at 850 MHz.

![Top level, routed](doc/images/elbe_mtt_final.png)

The picture is the routed top of the release run below, drawn by
`flow/image.tcl` (as `make readme-picture` does) from its `6_final.odb`:
the four slices at the corners, and the spine with the two pool SRAMs and
the ROB banks between them, its routing reaching out through the channels
between the slices.

**Status: the slice is signed off, the top is not.** `mtt_slice` reads
`SIGNOFF PASS` (28 checks) in `RECORD=1 make signoff` of `46b3a6f` on the
branch `release-1.0` (`runs/release_run.rst`, "Second run"): IR 0.18% /
0.17%, setup +1.1 ps, hold +0.6 ps, and again from a clean build in the
run of `bc4ded9` (`runs/top_insert_repeaters.rst`), whose logs were lost
with its machine. The top has not completed a sign-off since the release
run of `25849ee`, whose figures the table below gives:

- Since then the insert port has planned repeaters (76 BUFx6f in an
  island of rows in the east channel), which took the insert ports'
  worst setup after the tree from +44.8 to +150.5 ps and their pin slew
  from 188 to 67 ps in a trial on placement estimates, and the top's
  repairs keep 28 ps of hold uncertainty at the slices' clock pins for the
  flat hold miss (`runs/top_insert_repeaters.rst`).
- The run of `bc4ded9` stopped in the top's first ECO round on 28 fillers
  that the ECO put on the island's blocked sites (`DPL-0033`); `3133b94`
  fixes the ECO's gap filler, and a trial on a placed top shows the old
  lines failing on those 28 and the new ones passing.
- In the run of `3133b94` the slice, rebuilt from scratch, reads
  `SIGNOFF PASS` (28 checks; setup +1.1 ps, hold +0.6 ps) in a sign-off
  started by hand on its final views. The top routed with 0 violations
  and passed the first ECO round's legality check, but that round's
  incremental detailed route stopped on `DRT-1231` (no access point for
  `u_pool.g_ram[0].u_bucket.data_out[185]/SI`), so the top's sign-off,
  flat timing and static IR are still to be run.

`make signoff` has now run end to end in one
go, on a clean clone of `25849ee` with an empty `build/`, in
3 h 15 min on a shared machine (`runs/release_run.rst`). Both levels
routed to GDS with no router violation, and:

- Slice: whole `signoff run` FAIL with 27 checks passing (routing, DRC,
  LVS, electrical, every slack at +5.7 ps setup and +1.0 ps hold worst
  over modes and corners, clocks, gate-level simulation, equivalence,
  mutants, coverage). It fails IR (VSS 0.446% against the slice's 0.4%, on
  one rail under two SRAMs that the grid left without vias) and the record
  check (wire 2.7% over the figure recorded from `94f3bda`).
- Top: whole `signoff run` FAIL with 23 checks passing. Routing, DRC and
  LVS are clean, hold passes everywhere (+3.3 ps), IR reads 1.98% and
  1.89%. It fails setup by -6.5 ps (5 endpoints) and slew on 11 pins, all
  on the insert port's nets, whose pins drive the 145 um east channel
  themselves. It also fails on 16 scan-input crossings into the slices
  that had no entry, on the record, and on the stale rows of the old
  build.
- Project checks on the same build: scan shift through all 20 chains and
  the floorplan and scan targets pass at both levels. Flat timing fails
  setup at SS by the same -6.5 ps and hold at FF by -9.9 ps on a pool
  reply into a slice. The slice's static IR fails on the same rail (VSS
  0.557% at 1.25 times against 0.50%), and the top's was not run after
  it.

Fixes since that run: the slice's grid keeps its vias out of a halo one
row smaller, so the rail gets a stack at every M5 strap, which took the
slice to `SIGNOFF PASS` in the second run; the scan inputs that enter the
slices' chains have a crossing entry for the functional mode (crossings
pass on the first run's build with it). The insert port's channel
crossing (setup -6.5 ps and the slew pins) and the flat hold miss have no
fix yet. The second run is on the branch `release-1.0` (`46b3a6f`,
`25849ee` with the slice's grid change alone), in a checkout that kept
the first run's finished stages, so it redid the slice and, since make
compares databases by date, the top from its grid.

What made the one-go run possible, each from a trial
(`runs/slice_route_time.rst`, `runs/release_run_blockers.rst`):

- Clock trees without the root nets' double-spacing rule, and global
  routing that keeps half of M2 and 0.4 of M3 back: the slice's detailed
  route went from 2 h 56 min to 19 min (8 threads), the top's from
  3 h 54 min (12 threads) to 30.5 min (14).
- Hold repair that may not cost setup at either level (the stopped run
  of `bc96702` read -81.0 ps at the slice's global route from two delay
  cells that hold repair put on its longest path).
- The clock tree stage in two sessions, since the top's electrical repair
  crashed in the tree's own session.

## Targets and results

All figures are from the release run of `25849ee` (`runs/release_run.rst`) unless a row
says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.176 ns | slice +5.7 ps (+1.1 ps in the second run, signed off), worst over modes and corners on extracted parasitics; top -6.5 ps (`ins_valid` to `u_insert_dispatch.held_region[3]`, 5 endpoints); flat across the hierarchy -6.5 ps on the same path | `signoff run`, `scripts/flat_timing.tcl` |
| hold at FF | no violation | slice +1.0 ps (+0.6 ps in the second run), top +3.3 ps, worst over modes and corners; flat -9.9 ps at FF (a pool reply into `u_slice1`) | `signoff run`, `scripts/flat_timing.tcl` |
| sustained lookups per cycle with 5% inserts | at least 1.0 | 1.0 | testbench run `workload` under `signoff` |
| home-bucket hit latency | at most 14 cycles | 10 cycles | testbench run `workload` |
| starting utilisation | 56% | slice 56.0%, top 56.0% over the spine | `scripts/check_floorplan.py` |
| channels between slices | at most 10 um | 8.616 um, repeaters alone (pass) | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 1.8%, top 3.8% | `scripts/check_floorplan.py` |
| static IR drop at 1.25 times workload power | 3% per rail (2.5% top, 0.5% slice at 1.25 times) | slice 0.220% VDD, 0.557% VSS (fails, one rail under two SRAMs without vias, fixed in the flow, this check not yet rerun); top not run; sign-off's own ir check at the workload's power: slice 0.18% / 0.45% (fails the 0.4% share), 0.18% / 0.17% in the second run (passes), top 1.98% / 1.89% (passes); all estimates, the SRAM power being the specification's figures | `scripts/ir_static.py`, `signoff run` |
| power | | top 180.5 mW on the workload at TT, the slices at 36.2 mW each | `signoff run` |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% / 100% (29 of 30, 20 of 20), top 96.7% / 100% | `signoff run` |
| coverage | 90% lines and branches | slice 100% / 98.7%, top 100% / 99.4% | `signoff run` |
| slice size | 25,000 cells planned | 16,535 synthesised cells at `LOOKUPS_IN_FLIGHT` = 24 | `signoff run` |
| top size | 15,000 planned, 30,000 locked | 39,715 synthesised cells, 1.32 times the locked figure (size bar 1.5) | `signoff run` |
| `make signoff` run time | about 6 h on this machine | 3 h 15 min from a clean checkout, both levels and every check | `runs/release_run.rst` |

The run records in `runs/` give the report lines behind each figure, and
`runs/index.rst` lists every run.

## RTL freeze

The RTL is frozen as of commit `b10c23a`. After freeze an RTL change needs
a reason from a report, a review or a failing test. One has been made, at
`959205b`, from a failing bench test: the insert engine's search now goes
on only while its move count is below the displacement limit in force
(`runs/limit_change.rst`). The outlines follow from 56% starting
utilisation of the synthesised cells and SRAMs (the slice's cell area
after the fix is yet to be read from its synthesis):

| level | core | die | derivation |
|---|---|---|---|
| `mtt_slice` | 132.354 x 118.800 um | 134.514 x 120.984 um | 440 rows (118.8 um) hold the 84 um SRAM row, its halo and a 34 um logic band; the width is (2,482.9 um2 of cells + 6,320.2 um2 of SRAMs) / 0.56 / 118.8 um, on the site grid; the die adds 1.08 um of margin and rounds the height so that the M4 tracks map onto themselves in mirrored copies |
| `elbe_mtt` | spine 88.560 x 248.400 um | 357.588 x 250.584 um | two columns of slices with 8.616 um channels; the spine is (6,017.8 um2 of cells + 6,308.3 um2 of SRAMs) / 0.56 / 248.4 um = 88.61 um, rounded down to the 2.16 um block grid (56.0%); first declared rounded up (90.720 um, 54.7%) and corrected without an RTL change |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | Python reference model (transaction level) |
| `tests/` | model tests, four-state reset check, scan shift testbench, generated test inputs (`tests/cases/`) and planted faults |
| `designs/` | design descriptions that `signoff` reads |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts for floorplan, pins and scan, the bump map and its picture, the GDS stream |
| `scripts/` | project checks: floorplan and scan targets, scan shift simulation, IR drop, flat timing; the CI, sign-off and hand-off runners |
| `signoff/` | `signoff` configurations, the open items (`pending`); the `*.limits.toml` files are the locked specification limits |
| `doc/` | specification, interface, design review, integration notes, IR report |
| `runs/` | run table, records and the sign-off figures (`signoff.csv`) |

## Tools

The project needs the installed `signoff` command (the sign-off tool;
only its `SIGNOFF PASS` counts), OpenROAD (with OpenSTA as `sta`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the four-state reset simulation,
`signoff run --only lock,design,bench,coverage,mutants` on both levels,
and the flow's share (the slice through global placement, the early
sign-off run on the placed slice and on the synthesised top, and the
floorplan check on the placed slice), the last three side by side. It ends
with a line `N passed, N failed`.

    make signoff

rebuilds both levels from the RTL to GDS (the slice first, then its
abstract, Liberty at SS, TT and FF, and the top on them), runs the whole
`signoff run` on each, and then the project's own checks: the floorplan
and scan targets on the final databases, the scan shift simulation through
every chain of both final netlists, static IR drop per rail at 1.25 times
the workload's power, and flat timing across the hierarchy in both modes
at SS, TT and FF. It ends with a tally. The slice runs to its clock tree
beside the top's synthesis, the top's stages to detailed routing run on
the slice's early views beside the slice's own routing, the slice's
sign-off runs beside the top's ECO and final stages, and the scan and
flat timing runs go beside the make targets. From a clean checkout of
`25849ee` it took 3 h 15 min on a shared machine: the slice reached its
views after an hour (detailed route 19 min with 8 threads), the top its
routed database after 1 h 22 min (detailed route 30.5 min with 14), and
the top's two ECO rounds (63 min) and its sign-off run (53 min with
`-j 12`) took most of the rest (`runs/release_run.rst`). `RECORD=1 make signoff` also writes
`runs/signoff.csv`.

    make handoff

collects the hand-off views of both levels from the same build (GDS,
netlist, SPEF at SS, TT and FF, LEF, Liberty at SS, TT and FF, the SDC of
each mode) with a manifest of sizes, checksums and the commit, and reads
each view back with the tool that takes it; it fails on a view that does
not read. Run on the build of the release run of `25849ee` (not signed
off), every view of both levels read back in 5 min 34 s; on the build of
`94f3bda`, truncated, empty and missing copies made it fail
(`runs/handoff_views.rst`).

Single stages: `make slice-place`, `slice-cts`, `slice-route`,
`slice-final`, `slice-views`, `slice-check`, `slice-ir-static`, and the
same with `top-`. Outputs go to `build/LEVEL/`, one database and picture
per stage. A stage is rebuilt when the content of what it reads changes
(content stamps under `build/stamps`), not its date.

## Open items

The misses of the whole sign-off runs stand in `signoff/pending`, each
with its figure and the run that gave it, and the project's own checks'
misses under keys without a colon. In the order that unblocks most:

- The top's first ECO round stops on `DRT-1231` (pin access of a
  register in the pool's bucket output stage): read the cause and fix the
  ECO (`runs/top_insert_repeaters.rst`).
- A whole `RECORD=1 make signoff` of `3133b94` or later to the end: the
  top's sign-off with the insert repeaters, flat timing at SS, TT and FF
  (the -6.5 ps setup and -9.9 ps hold rows in `signoff/pending` are from
  `25849ee`), the top's static IR, and the top's record figures. Then
  release 1.0 and `make handoff` from that build.
- The miss outputs are the next east-channel crossing (+12.5 ps at
  placement, +69 ps after the tree in the island trial); the first ECO
  round of the `3133b94` run still found 14 slew nets up to 415 ps.
- The tree stage does not repeat exactly. Two runs from the same placed
  top (byte-equal `3_place.odb`) wrote different `4_1_tree.odb` files and
  routed with 17,376 and 17,304 first-pass markers.
- The top's two ECO rounds take 63 min, as long as its placement, tree and
  routing together. The second round still found 14 slew nets, 5 setup
  and 2 hold endpoints that the first round's routing had moved.
- Mutant survivors: the slice's bank queue push into slot 22 (the deepest
  queue over all bench runs is 16; the bench may not assert inside the
  design, and an RTL assertion is not written), and the top's survivor 5
  in the insert engine's path logic (`runs/limit_change.rst`).

Weak points known from the runs: the clock trees balance the clock gates'
branches coarsely; the slice's hold margins at sign-off are small (+1.0 ps)
since hold repair may not cost setup; the duplicates tool lists the four
SRAM models, whose folding needs a shared file in each sign-off macro
list, not done. Scan, IR and flat timing are the project's own scripts,
listed in `make signoff`, and each has been seen to fail on a planted
fault or a bad input (runs/).

## Release notes

Release 1.0 is not made yet: the slice has reached `SIGNOFF PASS`, the
top has not.
The branch `release-1.0` holds the candidate, `25849ee` with the slice's
grid change alone, so that a run in a checkout that keeps the release
run's build redoes only the stages whose inputs changed. Its tag `v1.0`
goes on the commit whose `make signoff` gives `SIGNOFF PASS` at both
levels with the project's checks passing, and these notes will then name
it, what it signs off, what stays in `signoff/pending`, and how to
rebuild it (`git checkout v1.0`, copy the lock in, `RECORD=1 make
signoff`, then `make handoff`).
