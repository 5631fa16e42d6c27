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

The picture (`make readme-picture`) is the routed top that `make signoff`
built at `94f3bda` on the rebuilt slice: the four slices at the corners,
and the spine with the two pool SRAMs and the ROB banks between them,
its routing reaching into the channels between the slices.

**Status: not signed off.** Both levels go from RTL to GDS under make,
and `make signoff` chains them with both sign-off runs and the project's
checks. The first pass is complete at both levels, built stage by stage:

- The slice, routed and streamed with the flow of `2439cfd`: whole
  `signoff run` OPEN, 27 checks pass (`runs/slice_signoff_first.rst`).
- The top on that slice, with the flow of `b10c23a` to detailed routing
  (0 router violations after 3 h 54 min with 12 threads) and the scripts
  of `d0c9360` after it, without the ECO stage: whole `signoff run` FAIL,
  22 checks pass (setup +10.2 ps, IR 1.57%, power 180.6 mW, gate-level
  simulation, mutants, coverage); the misses are in `signoff/pending` and
  `runs/top_signoff_first.rst`.

A clean checkout has since rebuilt the slice under `make signoff` (the
flow of `958e4e0` to detailed routing, 0 violations after 2 h 56 min,
and the ECO stage of `2b20827` after it). Its latest whole sign-off,
from `RECORD=1 make signoff` at `94f3bda`, read FAIL with 25 checks
passing: setup +10.5 ps and hold +3.6 ps in every mode and corner, LVS,
power 36.2 mW, IR 0.18% VDD and 0.36% VSS at the workload's power
(estimate); the only failure was a pending row that no longer failed
(removed), and open under their rows are 39 routing violations and 14
DRC markers between the ECO stage's new wires and the nets it held, and
6 slew pins on one net (`runs/eco_repairs.rst`). The ECO stage now sizes
such drivers on the extracted wires and moves logic cells out of the
top's channels (`6522235`); neither change has yet been routed and
signed off, and routing new wires against their neighbours is still
being worked out (`runs/eco_repairs.rst`).

The same run rebuilt the top on that slice from its clock tree (its
placement stood, since the slice's abstract kept its content): global
routing with 0 overflow, detailed routing to 0 violations in 4 h 05 min
with 14 threads, the ECO stage and GDS, so both levels now have a routed
database and GDS from `make signoff` on a clean checkout (the slice's
stages resumed from earlier runs in it). The top's whole sign-off, run
by hand in that checkout with 14 jobs for time, read setup -41.8 ps on
an input-port path, hold misses of up to -44.8 ps (the reset
synchroniser in the shift mode), 3 slew pins, 1 LVS short, 16 routing
violations and 12 DRC corner markers from the ECO routing step, with
power (180.7 mW), IR, gate-level simulation, equivalence, mutants and
coverage passing: FAIL, 23 checks pass; flat timing read
-19.4 ps setup and -19.9 ps hold at SS (`runs/eco_repairs.rst`). Every
miss is in `signoff/pending`. The RTL is frozen at `b10c23a`.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.176 ns | slice: setup slack +16.6 ps on the first pass, +10.5 ps rebuilt with the ECO stage, extracted, every mode and corner (sign-off); top: +10.2 ps on the first pass, -41.8 ps rebuilt (req_vpn[27] to the lookup input register, 2 endpoints; sign-off); flat across the hierarchy -19.4 ps rebuilt | `signoff run`, `scripts/flat_timing.tcl` |
| hold at FF | no violation | slice: +4.6 ps, rebuilt +3.6 ps (sign-off); top rebuilt: -0.9 ps at FF and -2.3 ps at SS on input ports in func, -44.8 ps (SS) to -16.9 ps (FF) from rst_n to the reset synchroniser in shift (sign-off); flat -19.9 ps (SS) to -6.6 ps (FF) | `signoff run`, `scripts/flat_timing.tcl` |
| sustained lookups per cycle with 5% inserts | at least 1.0 | 1.0 | testbench run `workload` under `signoff` |
| home-bucket hit latency | at most 14 cycles | 10 cycles | testbench run `workload` |
| starting utilisation | 56% | slice 56.0%, top 54.7% over the spine (rounded to the block grid) | `make slice-check`, `scripts/check_floorplan.py` on the final top |
| channels between slices | at most 10 um | 8.6 um; on the rebuilt top 4 logic cells stand in the channels (check fails) | `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | slice 1.8%, top 3.5% (rebuilt, routed) | `make slice-check`, `scripts/check_floorplan.py` |
| static IR drop at 1.25 times workload power | 3% per rail (2.5% top, 0.5% slice at 1.25 times) | rebuilt: slice 0.220% VDD, 0.454% VSS; top 2.315% VDD, 2.129% VSS; total 2.535% and 2.583% (pass); all estimates, the SRAM power being the specification's figures | `scripts/ir_static.py` |
| power | | top 180.7 mW on the workload at TT (rebuilt; 180.6 mW on the first pass), the slices at 36.2 mW each (sign-off) | `signoff run` |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% / 100% (29 of 30, 20 of 20; 90% / 95% before the bench tests of `a43d6be`), top 96.7% / 100%, from a CI run on a clean clone of `a43d6be` | `signoff run` (CI) |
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
| `tests/` | model tests, four-state reset check, scan shift testbench, the ECO routing step's hold and release check (`tests/eco_hold/`, on a routed database, not in CI), generated test inputs (`tests/cases/`) and planted faults |
| `designs/` | design descriptions that `signoff` reads |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts for floorplan, pins, scan and the ECO routing step, the bump map, the GDS stream |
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
FF. It ends with a tally. The top's sign-off runs alone with 12 jobs,
and the scan and flat timing runs go side by side with the make targets
(`6522235`; the run at `94f3bda` used 4 jobs and ran them in turn). It
has not yet run end to end in one session: the slice's detailed routing
alone took 2 h 56 min with 8 threads, the top's 3 h 54 min with 12
threads on the first pass, and the trial of the ECO routing step on the
first-pass top took 57 minutes at the lowest priority beside another
route. The top's whole sign-off run took 48 minutes with `-j 8` on the
first pass. `RECORD=1 make signoff` also writes `runs/signoff.csv`.

Single stages: `make slice-place`, `slice-cts`, `slice-route`,
`slice-final`, `slice-views`, `slice-check`, `slice-ir-static`, and the
same with `top-`. Outputs go to `build/LEVEL/`, one database and picture
per stage. A stage is rebuilt when the content of what it reads changes
(content stamps under `build/stamps`), not its date.

## Open items

The misses of the whole sign-off runs stand in `signoff/pending`, each
with its figure, and the project's own checks' misses under keys without
a colon.

- Slice (`runs/eco_repairs.rst`): the ECO stage's routing violations
  (39, and DRC M3.S.6 and M4.S.2) and 6 slew pins at up to 337.9 ps on
  one net. The slew fix is in the ECO stage, not yet routed and signed
  off.
- ECO routing: the step holds every net that it does not route as
  special wires, and the router skips the corner and end-of-line rules
  against them. Trials (`runs/slice_signoff_eco.rst`,
  `runs/eco_repairs.rst`): a second route with the neighbours free
  stopped with DRT-0218 or, without their guides, dropped their wires
  (6,617 nets open at sign-off); a non-default rule of twice the
  spacing on the new nets raised the router's count to 659 to 1,172
  early in its first pass; holding the neighbours as ordinary nets with
  FIXED wires passed the router's guide check and stood at 155 violations
  halfway through its first pass when it was stopped for machine time.
  On the first-pass top the step left one Short on M2 after all its
  iterations.
- Mutants that survived the slice's bench: new bench tests catch the
  tracker's chain register (13) and the insert engine's revisit check (19,
  97) in runs of the mutated build; the bank queue's push (18) needs 23
  queued lookups, which the top's credits never allow, and stays a
  survivor (`runs/eco_repairs.rst`). In a CI run on a clean clone of
  `a43d6be` the slice's check caught 29 of 30 and 20 of 20, with 18 the
  one survivor. The top's draw leaves one survivor, `k <= step` stuck at
  1 in the insert engine of `u_slice2`, for which no test has been
  written yet.
- Top, rebuilt (`runs/eco_repairs.rst`): setup -41.8 ps from `req_vpn[27]`
  to the lookup input register; hold -2.3 ps and -0.9 ps on input ports
  and -44.8 ps (SS) to -16.9 ps (FF) from `rst_n` to the reset
  synchroniser in the shift mode; 3 slew pins up to 391 ps (the ECO stage
  of that run still repaired on wire-load models); from the ECO routing
  step 1 LVS short, 15 corner and end-of-line violations and 12 DRC corner
  markers; `levels`. The first pass's M9 width, LVS shorts, port skew and
  most slews are gone.
- The project's floorplan check on the rebuilt top: 4 logic cells in the
  channels between slices, put there by the clock tree stage; the ECO
  stage now moves them out (a trial on the first-pass top moved all
  three), which came after the run.
- Flat timing across the hierarchy on the rebuilt top: setup -19.4 ps at
  SS (a scan-input path into a slice), hold -19.9 ps (SS) to -6.6 ps (FF)
  on input-port paths of the spine.
- `make signoff` end to end in one session: at `94f3bda` it took the top
  from its clock tree to GDS in about 5 h, with the slice resumed from
  earlier runs, and the top's sign-off and checks were run by hand after
  it for time. Detailed routing dominates: a trial found neither the decap
  fillers nor the M1 to M2 rail vias to be the cause of its time
  (`runs/eco_extraction.rst`).

Weak points known from the runs: the clock trees balance the clock gates'
branches coarsely (slice skew 78 ps, top 134 ps at sign-off; the
rebuilt top's tree left its port registers at -39.0 / +57.5 ps from the
mean at SS against a window of 40 ps); the ECO stage judges a net it
routes again on no wire until sign-off reads it routed; the duplicates
tool lists the four SRAM models and wrappers, the ECO stage's timing
set-up against global routing's, its port buffer against the clock
tree's SRAM pin buffer, and its channel legalisation against the
detailed placement stage's, none folded, since folding the last three
would change the slice's stage scripts before routing; it also lists
the new displacement scenario's bucket-filling loops against an older
scenario's in the testbench, same in shape, not yet folded. Scan, IR and flat timing
are the project's own scripts, listed in `make signoff`, and each has been
seen to fail on a planted fault or a bad input (runs/).
