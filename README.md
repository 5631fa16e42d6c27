# Elbe-MTT

Elbe-MTT is the memory translation table of our RDMA NIC. A lookup of a
12-bit region and a 32-bit virtual page number returns a 28-bit frame
number, in request order, at one lookup per cycle; the host loads the
table through an insert port, and misses go out to the host table fetch
engine. The table is a two-choice hash over four hardened slices
(`mtt_slice`, `u_slice0` to `u_slice3`) around a spine (`elbe_mtt`) that
holds the hash, crossbar, reorder buffer, overflow pool and register ring
node, with 28 SRAMs in all. It is built for ASAP7 at 850 MHz.

![Top level after global routing](doc/images/elbe_mtt_placed.png)

The picture is the top level after global routing: the four slices at the
corners, and the spine with the two pool SRAMs and the ROB banks between
them, its cells reaching into the channels between the slices.

**Status: not signed off.** Both levels go from RTL to GDS under make,
and `make signoff` chains them with both sign-off runs and the project's
checks; it has not yet been run end to end from a clean checkout. The
slice is routed, streamed and has a whole `signoff run`, which is OPEN:
27 checks pass, and its slew, scan-output buffer and IR misses stand in
`signoff/pending`. The top has its clock tree and global route; its
detailed routing, GDS, whole sign-off run and the flat timing run are not
done yet. The RTL is frozen at `b10c23a`. Slice figures come from its
database built with the flow of `2439cfd` (the slice's stages are
unchanged since), top figures from `b10c23a`.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.176 ns | slice: setup slack +16.6 ps, extracted, every mode and corner (sign-off); top +6.8 ps at global route (estimated parasitics, SS) | `signoff run` |
| hold at FF | no violation | slice: +4.6 ps (sign-off); top +10.0 ps at global route (FF) | `signoff run` |
| sustained lookups per cycle with 5% inserts | at least 1.0 | 1.0 | testbench run `workload` under `signoff` |
| home-bucket hit latency | at most 14 cycles | 10 cycles | testbench run `workload` |
| starting utilisation | 56% | slice 56.0%, top 54.7% over the spine (rounded to the block grid) | `make slice-check`, `make top-check` |
| channels between slices | at most 10 um | 8.6 um | `make top-check` |
| SLVT share | at most 32% of cells | slice 2.3% (routed); top 3.1% (placed) | `make slice-check`, `make top-check` |
| static IR drop at 1.25 times workload power | 3% per rail (2.5% top, 0.5% slice at 1.25 times) | slice 0.53% VDD, 0.52% VSS (its share 0.5%); top not analysed at 1.25 times yet; all estimates, the SRAM power being the specification's figures | `make slice-ir-static`, `make top-ir-static` |
| mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | `signoff run` (CI) |
| coverage | 90% lines and branches | passes at both levels | `signoff run` (CI) |
| slice size | 25,000 cells planned | 16,504 synthesised cells at `LOOKUPS_IN_FLIGHT` = 24 | `signoff run` |
| top size | 15,000 planned, 30,000 locked | 39,723 synthesised cells, 1.32 times the locked figure (size bar 1.5) | `make top-synth` |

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
took hours when run one by one, most of it in detailed routing (88 minutes
for the slice with 8 threads, over 90 for the top with 12), and a whole
sign-off run of the slice takes about 25 minutes. `RECORD=1 make signoff`
also writes `runs/signoff.csv`.

Single stages: `make slice-place`, `slice-cts`, `slice-route`,
`slice-final`, `slice-views`, `slice-check`, `slice-ir-static`, and the
same with `top-`. Outputs go to `build/LEVEL/`, one database and picture
per stage. A stage is rebuilt when the content of what it reads changes
(content stamps under `build/stamps`), not its date.

## Open items

The misses of the whole sign-off runs stand in `signoff/pending`, each
with its figure:

- Slice slew: 18 pins reach 342 ps at SS against 320 ps (routed database);
  an ECO stage on the routed database is the fix that comes next.
- Slice port buffers: `scan_out[0]` to `scan_out[2]` share the last
  flop's output with logic, with no buffer of their own.
- Slice IR drop: 0.42% against its 0.4% at the workload's power (0.53%
  against 0.5% at 1.25 times, `make slice-ir-static`), an estimate since
  the SRAM power is the specification's figure.
- Top: detailed routing, GDS, the whole sign-off run, flat timing, and
  its scan shift and IR runs on the final netlist. At global route its
  port registers spread from -62 to +73 ps around the mean arrival, likely
  beyond sign-off's rule for ASAP7.
- `make signoff` from a clean checkout, which is the one-command rebuild
  of both levels.

Weak points known from the runs: the clock trees balance the clock gates'
branches coarsely (slice skew 95 ps, top 145 ps at global route), and the
port registers spread from -62 to +73 ps around the mean at the top;
detailed routing takes about 90 minutes a level; the duplicates tool lists
the four SRAM models and wrappers, which are not folded. Scan, IR and flat
timing are the project's own scripts, listed in `make signoff`, and each
has been seen to fail on a planted fault or a bad input (runs/).
