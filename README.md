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

The picture is the routed top of release 1.0 (the run of `8b9f0e3`), drawn by
`flow/image.tcl` (as `make readme-picture` does) from its `6_final.odb`:
the four slices at the corners, and the spine with the two pool SRAMs and
the ROB banks between them, its routing reaching out through the channels
between the slices.

**Status: both levels are signed off.** In `RECORD=1 make signoff` of
`8b9f0e3` (tag `v1.0`), run from a clean checkout with an empty `build/`
in 1 h 24 min, `mtt_slice` reads `SIGNOFF PASS` with 28 checks and
`elbe_mtt` `SIGNOFF PASS` with 30, and every project check passes: the
floorplan and scan targets, scan shift through all 20 chains, static IR
per rail at 1.25 times the workload's power, and flat timing at SS, TT
and FF in both modes. The run ended with `19 passed, 0 failed`
(`runs/top_eco_closure.rst`). `signoff/pending` has no row left and is removed.
`make handoff` on the same build collected every view of both levels and
read each back (`runs/handoff_views.rst`).

The top needed three fixes to the ECO stage after its insert port got
planned repeaters (`runs/top_insert_repeaters.rst`):

- The incremental detailed route stopped on `DRT-1231` (a scan pin of a
  register that the ECO had not touched, with no access point). The ECO
  now unroutes that instance's nets and routes again.
- Sign-off failed the top's port skew by 0.5 ps at SS on a result FIFO
  register behind a late gated branch. The ECO now steps up the clock
  gate above any port register more than 48.8 ps after the clock's mean
  arrival (the limit is 58.8 ps).
- The second ECO round's routing moved the wire of the input `req_vpn[5]`,
  whose hold fell from -0.5 to -14.6 ps after the round's repair. A third
  round on a fresh extraction repairs what the second moves.

## Targets and results

All figures are from the run of `8b9f0e3` (`runs/top_eco_closure.rst`),
worst over modes and corners on extracted parasitics unless a row says
otherwise.

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.176 ns | slice +1.1 ps, top +3.8 ps (`u_pool.g_port[0]` queue head into `g_port[3]`); flat across the hierarchy +3.8 ps | `signoff run`, `scripts/flat_timing.tcl` |
| hold | no violation at any corner | slice +0.6 ps, top +1.0 ps at FF; flat +5.8 ps SS, +5.4 ps TT, +1.0 ps FF | `signoff run`, `scripts/flat_timing.tcl` |
| port skew at the port registers | 5% of the period (58.8 ps) | top 50.8 ps at SS (`u_miss_queue` entry 5) | `signoff run` |
| sustained lookups per cycle with 5% inserts | at least 1.0 | 1.0 | testbench run `workload` under `signoff` |
| home-bucket hit latency | at most 14 cycles | 10 cycles | testbench run `workload` |
| starting utilisation | 56% | slice 56.0%, top 56.0% over the spine | `scripts/check_floorplan.py` |
| channels between slices | at most 10 um | 8.616 um, repeaters alone | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 1.8%, top 3.6% | `scripts/check_floorplan.py` |
| static IR drop at 1.25 times workload power | 3% per rail in total (2.5% top, 0.5% slice) | VDD 2.300% + 0.220% = 2.520%, VSS 2.204% + 0.216% = 2.420%; sign-off's own check at the workload's power reads 1.98% / 1.89% at the top and 0.18% / 0.17% in the slice; all estimates, the SRAM power being the specification's figures | `scripts/ir_static.py`, `signoff run` |
| power | | top 180.6 mW on the workload at TT, each slice 36.3 mW | `signoff run` |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% / 100% (29 of 30, 20 of 20), top 96.7% / 100% | `signoff run` |
| coverage | 90% lines and branches | slice 100% / 98.7%, top 100% / 99.4% | `signoff run` |
| slice size | 25,000 cells planned | 16,535 synthesised cells at `LOOKUPS_IN_FLIGHT` = 24 | `signoff run` |
| top size | 15,000 planned, 30,000 locked | 39,715 synthesised cells, 1.32 times the locked figure (size bar 1.5) | `signoff run` |
| die area | slice 16,275 um2, top 89,610 um2 | 16,274 um2, 89,606 um2 | `signoff run` |
| `make signoff` run time | about 6 h on this machine | 1 h 24 min from a clean checkout, both levels and every check | `runs/top_eco_closure.rst` |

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
| `signoff/` | `signoff` configurations and, while misses remain, the open items (`pending`); the `*.limits.toml` files are the locked specification limits |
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
the slice's invariant tests (the bank queue's depth bound and the insert
engine's search step, each also run once with a planted fault that it
must catch), `signoff run --only lock,design,bench,coverage,mutants` on both levels,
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
`8b9f0e3` it took 1 h 24 min on this machine (15 cores): the slice's
detailed route 8.5 min with 8 threads, the top's 13 min with 14, the
top's three ECO rounds 35 min and its sign-off run 13 min with `-j 12`
(`runs/top_eco_closure.rst`). The first one-go run, of `25849ee` on a
slower shared machine, took 3 h 15 min (`runs/release_run.rst`). `RECORD=1 make signoff` also writes
`runs/signoff.csv`.

    make handoff

collects the hand-off views of both levels from the same build (GDS,
netlist, SPEF at SS, TT and FF, LEF, Liberty at SS, TT and FF, the SDC of
each mode) with a manifest of sizes, checksums and the commit, and reads
each view back with the tool that takes it; it fails on a view that does
not read. On the signed-off build of `8b9f0e3` every view of both levels
read back in 138 s; on the build of `94f3bda`, truncated, empty and
missing copies made it fail (`runs/handoff_views.rst`).

Single stages: `make slice-place`, `slice-cts`, `slice-route`,
`slice-final`, `slice-views`, `slice-check`, `slice-ir-static`, and the
same with `top-`. Outputs go to `build/LEVEL/`, one database and picture
per stage. A stage is rebuilt when the content of what it reads changes
(content stamps under `build/stamps`), not its date.

## Open items

No miss remains, so there is no `signoff/pending`. What remains open is margin and run
behaviour, in the order that matters most to a rebuild:

- Thin margins at sign-off: the slice's hold +0.6 ps and setup +1.1 ps,
  the top's hold +1.0 ps at FF and setup +3.8 ps. The second ECO round of
  the run of `53b97b4` moved one port's hold by 14 ps with its routing,
  so a changed tree or route can take a path over the edge.
- The ECO's retry after `DRT-1231` runs in the session that the error
  stopped. In the signed-off run its second attempt began with 17,051
  router violations and left 766, which the next round's route cleared;
  a retry in a fresh session has not been tried.
- The ECO's hold repair judges SS with FF loaded beside it, which read
  one port 0.8 ps better than SS alone.
- The miss outputs are the next east-channel crossing (+12.5 ps at
  placement in the island trial of `runs/top_insert_repeaters.rst`).
- The tree stage does not repeat exactly. Two runs from the same placed
  top (byte-equal `3_place.odb`) wrote different `4_1_tree.odb` files.
- Mutant survivors, kept listed: the slice's survivor 18 (the bank
  queue's push into slot 22) and the top's survivor 5 (a term of the
  insert engine's `next_on_path`). The invariant tests in `make ci` show
  why neither can change an output: with every lookup credit busy from
  the end of the init sweep the queue reaches 20 of its 24 slots and no
  more, and the search step is 1 to 8 in every cycle that reads
  `next_on_path` (1,339 reads). They also found that the slice's bound
  holds only because the top sends no lookup during the slice's init
  sweep (without that rule the queue reaches 24), which
  `doc/interface.rst` now states.

Weak points known from the runs: the clock trees balance the clock gates'
branches coarsely, and the ECO steps up port registers' gates after the
fact; the duplicates tool lists the four SRAM models, whose folding needs
a shared file in each sign-off macro list, not done. Scan, IR and flat
timing are the project's own scripts, listed in `make signoff`, and each
has been seen to fail on a planted fault or a bad input (runs/).

## Release notes

Release 1.0 is commit `8b9f0e3`, tagged `v1.0`. Its `RECORD=1 make
signoff` from a clean checkout gives `SIGNOFF PASS` on `mtt_slice` (28
checks) and on `elbe_mtt` (30 checks), with the project's own checks
passing, and `make handoff` on that build reads back every view of both
levels (`runs/top_eco_closure.rst`, `runs/handoff_views.rst`). Nothing
stands open in sign-off; the open items above are margins and run
behaviour, not misses. The hand-off was made with `scripts/handoff.py`
of `06c8e38`, whose only change is the hand-off folder's guard. The
commits after `8b9f0e3` change the hand-off script, tests and documents,
nothing that `make signoff` builds from. At `8b9f0e3`, `signoff/pending`
still held three rows of the project's own checks (flat setup, flat hold
and the top's static IR, with figures of earlier runs); the run passed
all three, and the file was removed after it.

To rebuild it: `git checkout v1.0`, copy the lock in beside the checkout,
`RECORD=1 make signoff`, then `make handoff` (with the guard fix of
`06c8e38` applied, or `HANDOFF_OUT` set to a folder outside `build/`).
