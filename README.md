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

The picture is the routed top of the first pass: the four slices at the
corners, and the spine with the two pool SRAMs and the ROB banks between
them, its routing reaching into the channel between the slices.

**Status: not signed off.** Both levels go from RTL to GDS under make,
and `make signoff` chains them with both sign-off runs and the project's
checks; it has not yet been run end to end. The first pass is complete at
both levels, built stage by stage:

- The slice, routed and streamed with the flow of `2439cfd`: whole
  `signoff run` OPEN, 27 checks pass; its slew, scan-output buffer and IR
  misses stand in `signoff/pending` (`runs/slice_signoff_first.rst`).
- The top on that slice, with the flow of `b10c23a` to detailed routing
  (0 router violations after 3 h 54 min with 12 threads) and the scripts
  of `d0c9360` after it, without the ECO stage: whole `signoff run` FAIL,
  22 checks pass (setup +10.2 ps, IR 1.57%, power 180.6 mW, gate-level
  simulation, mutants, coverage); the misses are in `signoff/pending` and
  `runs/top_signoff_first.rst`.

Since that pass the flow has an ECO stage after detailed routing (port
buffers, including ports that share a net; slew repair, with held test
controls freed; timing repair on a miss), scan-output buffers, slice M5
straps every 2.7 um, and port-register balancing in the top's clock tree.
A clean checkout was rebuilding the slice with them (`make slice-final
slice-views`) when these figures were written: from the floorplan to
detailed routing (0 violations after 2 h 56 min) with the flow of
`958e4e0`. Its ECO stage (21 cells new or resized, 36 nets to route
again) does not route yet: its routing pass stood at about 369,000
violations in every variant tried (`runs/slice_eco_grid.rst`), so that
slice has no final database or sign-off run, and `make final` is not to
be trusted past detailed routing until the cause is found. The RTL is
frozen at `b10c23a`.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.176 ns | slice: setup slack +16.6 ps, extracted, every mode and corner (sign-off); top: +10.2 ps (sign-off, first pass) | `signoff run` |
| hold at FF | no violation | slice: +4.6 ps (sign-off); top: -0.47 ps in the shift mode at SS, one endpoint (rst_n to the reset synchroniser), func passes (sign-off) | `signoff run` |
| sustained lookups per cycle with 5% inserts | at least 1.0 | 1.0 | testbench run `workload` under `signoff` |
| home-bucket hit latency | at most 14 cycles | 10 cycles | testbench run `workload` |
| starting utilisation | 56% | slice 56.0%, top 54.7% over the spine (rounded to the block grid) | `make slice-check`, `scripts/check_floorplan.py` on the final top |
| channels between slices | at most 10 um | 8.6 um; on the final top 3 logic cells stand in the channels (check fails) | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 2.3%, top 3.5% (routed) | `make slice-check`, `scripts/check_floorplan.py` |
| static IR drop at 1.25 times workload power | 3% per rail (2.5% top, 0.5% slice at 1.25 times) | slice 0.53% VDD, 0.52% VSS (over its 0.5% share); top 1.97% VDD, 1.80% VSS, with the slice 2.50% and 2.32% (pass); sign-off at the workload's power: top 1.57%; all estimates, the SRAM power being the specification's figures | `scripts/ir_static.py` |
| power | | top 180.6 mW on the workload at TT, the slices at 36.2 mW each (sign-off) | `signoff run` |
| mutants caught | 85% of 30, 70% of 20 in control | slice 90% / 95%, top 96.7% / 100% | `signoff run` (CI) |
| coverage | 90% lines and branches | slice 100% / 98.7%, top 100% / 99.4% | `signoff run` (CI) |
| slice size | 25,000 cells planned | 16,504 synthesised cells at `LOOKUPS_IN_FLIGHT` = 24 | `signoff run` |
| top size | 15,000 planned, 30,000 locked | 39,715 synthesised cells, 1.32 times the locked figure (size bar 1.5) | `signoff run` |

The run records in `runs/` give the report lines behind each figure, and
`runs/index.rst` lists every run.

## RTL freeze

The RTL is frozen as of commit `b10c23a`. After freeze an RTL change needs
a reason from a report, a review or a failing test. The outlines follow
from 56% starting utilisation of the synthesised cells and SRAMs:

| level | core | die | derivation |
|---|---|---|---|
| `mtt_slice` | 132.354 x 118.800 um | 134.514 x 120.984 um | 440 rows (118.8 um) hold the 84 um SRAM row, its halo and a 34 um logic band; the width is (2,482.9 um2 of cells + 6,320.2 um2 of SRAMs) / 0.56 / 118.8 um, on the site grid; the die adds 1.08 um of margin and rounds the height so that the M4 tracks map onto themselves in mirrored copies |
| `elbe_mtt` | spine 90.720 x 248.400 um | 359.748 x 250.584 um | two columns of slices with 8.616 um channels; the spine is (6,017.8 um2 of cells + 6,308.3 um2 of SRAMs) / 0.56 / 248.4 um, rounded up to the 2.16 um block grid (54.7%) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronisers behind wrappers |
| `tb/` | self-checking top-level testbench and the SRAM simulation models |
| `model/` | Python reference model (transaction level) |
| `tests/` | model tests, four-state reset check, scan shift testbench, generated test inputs (`tests/cases/`) and planted faults |
| `designs/` | design descriptions that `signoff` reads |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts for floorplan, pins and scan, the bump map, the GDS stream |
| `scripts/` | project checks: floorplan and scan targets, scan shift simulation, IR drop, flat timing, the CI and sign-off runners |
| `signoff/` | `signoff` configurations, the open items (`pending`); the `*.limits.toml` files are the locked specification limits |
| `doc/` | specification, interface, design review |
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
the workload's power, and flat timing across the hierarchy at SS, TT and
FF. It ends with a tally. It has not been run end to end yet; its stages
took hours when run one by one, most of it in detailed routing (88 and
176 minutes for the slice with 8 threads, 234 for the top with 12), and
the top's whole sign-off run took 48 minutes with `-j 8`. `RECORD=1 make signoff`
also writes `runs/signoff.csv`.

Single stages: `make slice-place`, `slice-cts`, `slice-route`,
`slice-final`, `slice-views`, `slice-check`, `slice-ir-static`, and the
same with `top-`. Outputs go to `build/LEVEL/`, one database and picture
per stage. A stage is rebuilt when the content of what it reads changes
(content stamps under `build/stamps`), not its date.

## Open items

The misses of the whole sign-off runs stand in `signoff/pending`, each
with its figure. From the first pass:

- Slice (flow of `2439cfd`): slew (18 pins at up to 342 ps against 320
  ps at SS), scan-output buffers (`scan_out[0..2]`), IR drop (0.42%
  against 0.4%, estimate). The flow answers each now (ECO stage,
  scan-output buffers at stitching, M5 straps every 2.7 um); a slice built
  with them has not been signed off yet.
- Top: DRC (12 markers of M9.W.5: the 15 um M9 bump straps exceed the
  deck's 2 um maximum width); LVS (16 shorts between each slice's
  `pool_req_mask[3:0]` and `pool_req_entry[3:0]`, which synthesis merged
  into one net inside the slice); port skew 65.2 ps against 58.8 ps;
  slews (63 pins at SS, worst 390 ps on the `test_mode` net) and a
  -0.47 ps hold miss in the shift mode, for the ECO stage that was not run
  on this top; `levels` (the slice is OPEN). Structure and crossings
  failed in that run and pass with the configuration's new `[[allow]]`
  and `[[crossing]]` entries in a run of those two checks alone.
- The project's floorplan check on the final top: M4 wires of the top
  inside slice outlines (not yet looked at), and 3 logic cells in the
  channels between slices.
- Flat timing across the hierarchy (`scripts/flat_timing.tcl`, the first
  pass's final netlists and SPEF, SS, TT, FF): setup -24.5 ps at SS on a
  scan-input path through the slice's shift-mode hold cells, and hold
  misses from -31.0 ps (SS) to -5.5 ps (FF) from each slice's merged
  `pool_req_entry[0..3]` into the top's pool queue
  (`runs/top_signoff_first.rst`).
- `make signoff` end to end, the one-command rebuild of both levels.
  Detailed routing alone took 2 h 56 min for the rebuilt slice (8
  threads, beside other runs) and 3 h 54 min for the top (12 threads), so
  the whole chain is longer than the time a single run may take here, and
  the slow detailed routing is the next thing to find the cause of.
- The M9 straps: they are to become groups of straps of 2 um at most,
  with the floorplan IR (`make top-ir`) run again, since the 15 um width
  was chosen for IR.

Weak points known from the runs: the clock trees balance the clock gates'
branches coarsely (slice skew 78 ps, top 134 ps at sign-off); the ECO
stage's routing pass is broken (about 369,000 violations; see above), and
even in the trial that worked it swept the whole die (57 minutes on 3
threads for four nets, 200 violations after its first pass); the duplicates tool lists the four SRAM models and
wrappers, the ECO stage's timing set-up against global routing's and its
port buffer against the clock tree's SRAM pin buffer, none folded, since
folding the last two would change the slice's stage scripts. Scan, IR and
flat timing are the project's own scripts, listed in `make signoff`, and
each has been seen to fail on a planted fault or a bad input (runs/).
