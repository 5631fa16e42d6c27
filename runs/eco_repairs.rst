ECO stage: slew on extracted wires, channels, and neighbours of new wires
=========================================================================

Third whole sign-off of the slice
---------------------------------

A clean checkout at ``94f3bda`` ran ``RECORD=1 make signoff``. The slice's
stages were all up to date from the earlier runs in that checkout (the
flow of ``958e4e0`` to detailed routing, the ECO stage of ``2b20827``), so
make rebuilt nothing and the slice's whole ``signoff run`` (``-j 4``) ran
beside the top's flow::

    SIGNOFF FAIL mtt_slice (not signed off): 25 passed; failed: record; open: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=3439.7 wire_length_um=2.0085e+05 power_mw=36.234 period_ns=1.176 setup_slack_ns=0.010548 hold_slack_ns=0.003607 timed_endpoints=19356 ...

- ``record`` failed only on its pending row for the wire length, which
  nothing failed under once the run wrote the figures into
  ``runs/signoff.csv``; the row is removed.
- Open, each under its row: ``routing`` (Corner_Spacing M2 6, M3 23,
  Lef58EolKeepOut M4 3, M5 6, Lef58SpacingEndOfLine M4 1), ``drc`` (M3.S.6
  12, M4.S.2 2), ``electrical`` (6 pins on ``net2188`` at up to 337.9 ps
  against 320 ps at SS, both modes).
- Passed: setup +10.5 ps and hold +3.6 ps in every mode and corner, LVS,
  equivalence, parasitics, power 36.23 mW at TT on the workload, IR drop
  0.176% VDD and 0.363% VSS at the workload's power (at most 0.4%;
  estimate, the SRAMs' power being the specification's), crossings,
  bench, coverage, RTL and gate-level simulation, mutants, DRC apart from
  the two rules above (on 37 of 182 windows, as the tool draws them).
- The mutants check passed with survivors, which the tool lists: 13
  (``slice_tracker.sv:126``, ``chain0_q[19]`` of entry 20 stuck at 0), 18
  (``slice_index_fifo.sv:41``, ``push`` inverted in ``push && tail ==
  COUNT_BITS'(i)``), 19 and 97 (``slice_insert_engine.sv:253``, the
  displacement path's bucket compare and ``k <= step`` stuck at 0). The
  bench has since been extended for them (below).

Tests for the surviving mutants
-------------------------------

The testbench (``a43d6be``) gained two displacement paths that come back
to one of their buckets, after one move and after three, with both
chains of the newcomer's pair full, so the specification's failed path
ends in a drop where a path that went on would find an empty bucket; and
a stream of chained lookups into one slice against the upper half of
the pool, once the inserts must be visible, which fills every tracker
entry. Each check goes through the bench's scoreboard and registers.
Runs of the tool's mutated build with the new bench (seed 1)::

    +test=displace +signoff_mutant=19   DROPS still reads 2, expected 3 ... stopping after 5 errors
    +test=displace +signoff_mutant=97   DROPS still reads 2, expected 3 ... stopping after 5 errors
    +test=full     +signoff_mutant=13   lookup of region 0d9 vpn 4cbe9c84 ... returned miss, expected frame 010601c
    +test=displace, +test=full, no mutant   BENCH PASS

With the old bench all three ended in BENCH PASS. ``signoff run
signoff/mtt_slice.toml --only bench`` passed 15 of 15 with the new bench;
the twelve runs took 13.8 s and 19.0 s in two passes on the loaded
machine (14.6 s and 16.6 s before). Mutant 18 (the bank queue's push
inverted when its tail stands at a slot) matters only with 23 lookups
queued in one slice's bank queue; the top's 24 credits per slice and the
insert engine's wait limit of 8 kept the deepest queue at 5 in every run
and at 16 under a probe that sent every lookup and 400 inserts to one
slice, so no test through the ports reaches it, and it stays a survivor
within the bars. The 19 and 97 runs fail first on a poll of the drop
count over twice the visibility window, about 10 s each.

CI on a clean clone of ``a43d6be`` with an empty HOME (``.ci/run``, 5
passed, 0 failed) then read the mutant checks as::

    mtt_slice  96.667 % (at least 85), 29 of 30 caught; 100 % (at least 70), 20 of 20 caught
               survivor 18 (all): rtl/slice_index_fifo.sv:41 ... push inverted
    elbe_mtt   96.667 % (at least 85), 29 of 30 caught; 100 % (at least 70), 20 of 20 caught
               survivor 5 (all): rtl/slice_insert_engine.sv:253: '4'(k) <= step' stuck at 1 ... u_slice2.u_engine.next_on_path

The top's survivor has no test yet.

The top rebuilt on that slice
-----------------------------

The same ``make signoff`` rebuilt the top from its clock tree: the
slice's abstract had kept its content, so the placement stood, while its
Liberty at each corner was new. From the stage logs and reports:

=================== ===================================================
clock tree          983 s; clk port registers -39.0 / +57.5 ps from the
                    mean at SS after three rounds of port balancing
                    (window 40 ps); ring_clk ports -14.9 / +8.4 ps
global route        628 s, 0 overflow, 542.9 mm; setup +1.4 ps at SS,
                    hold +10.1 ps (SS) and +10.0 ps (FF) on the
                    estimates; 7 slew pins over, up to 535.7 ps, on
                    nets that the test-mode case analysis keeps out of
                    repair (the ECO stage frees them)
detailed route      14,699 s with 14 threads, 0 violations after 12
                    iterations (22,409, 4,024, 2,923, 179, 29, 23, 23, 2,
                    2, 2, 2, 0); 448.1 mm of wire, 540,943 vias, peak
                    27.5 GB
=================== ===================================================

The first pass's route had taken 3 h 54 min with 12 threads and stood at
2 violations at the end; this one shared the machine with the trials
below, at the lowest priority.

After routing, the same run took the top through its ECO stage (the
stage of ``94f3bda``: 43 buffers in 55 slew nets, 1 cell swapped to a
faster threshold for the one setup miss, 2 hold buffers; 97 nets routed
again in 1,087 s with 45,000 held, the router ending at 1 violation),
the final database and GDS. Both levels thus have a routed database and
GDS from this ``make signoff``, the slice's stages resumed from earlier
runs in the same checkout.

Whole sign-off of the rebuilt top
---------------------------------

The run's own sign-off of the top (``-j 4``) was stopped and started again
by hand in the same checkout with ``-j 14`` and ``--record`` and the same
``-D`` views, for time; the project's checks that follow it in
``scripts/signoff_all.sh`` were run by hand with the script's commands.
Its verdict and items::

    SIGNOFF FAIL elbe_mtt (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical; open: lvs, levels; not applicable: frozen, antenna, rebuilt, record
    figures: ... cell_area_um2=7493.5 wire_length_um=4.4811e+05 power_mw=180.66 period_ns=1.176 setup_slack_ns=-0.041785 hold_slack_ns=-0.044849 timed_endpoints=46894 ...

    FAIL  electrical   11 of 17   slew/func/SS: 3 pins over; worst wire5119/A 0.3911 ns (at most 0.32), hold10916/Y 0.3855 ns
    FAIL  slack        30 of 36   setup/func/SS: -0.041785 ns, req_vpn[27] to u_lookup_input.first_request[27]/D; 2 of 23318 endpoints miss
                                  hold/func/SS -2.3 ps, hold/func/FF -0.9 ps (input ports), hold/shift SS/TT/FF -44.8/-24.8/-16.9 ps (rst_n to u_core_reset.stage1/D)
    FAIL  clocks       16 of 17   only the stale pending row of the port skew, which now passes
    OPEN  lvs          6 of 7     1 shorts: net10767 to net8135
    FAIL  routing      4 of 10    Corner_Spacing M2 2, M3 7, M4 3; Lef58EolKeepOut M4 3; Short M2 1 (net10767 and net8135)
    FAIL  drc          3 of 6     M2.S.6 1, M3.S.6 11 (corner to corner, at the router's corner spacing places); M9.W.5 passes, its pending row is stale
    PASS  power (180.66 mW at TT on the workload), ir, gatesim, mutants, rtl, equiv, bench, coverage, crossings, parasitics, corners, sdc, constrained, exceptions, macros, structure, design, size, grid, placement, lock

Against the first pass: LVS went from 16 shorts to 1 (the slice's port
buffers), the slews from 63 pins at up to 390 ps to 3, the port skew
now passes, and the M9 width markers are gone with the groups of 2 um
straps; setup fell from +10.2 ps to -41.8 ps on an input-port path,
and the hold misses moved to input ports and the reset synchroniser. The
short and the routing rules come from the ECO routing step (the same
kind as on the slice). The stale rows were removed from
``signoff/pending`` and the new misses listed.

The project's checks on the final databases::

    scan-slice  SCAN PASS: 4 chains (4,380 scan flops)
    scan-top    SCAN PASS: 20 chains (28,195 clk and 264 ring_clk scan flops)
    check-slice 11 passed, 0 failed
    check-top   12 passed, 1 failed: channels: 4 cells other than repeaters in the channels, e.g. _39017_
                (SLVT 3.5%, starting utilisation 54.7% of the spine, bumps and pins pass)
    ir-slice    VDD 0.220%, VSS 0.454% at 1.25 times the workload's power (share 0.50%): IR PASS
    ir-top      VDD 2.315% + 0.220% = 2.535%, VSS 2.129% + 0.454% = 2.583% (limit 3.00%): IR PASS

All IR figures are estimates, the SRAMs' power being the specification's.
Flat timing across the hierarchy (``scripts/flat_timing.tcl``, func mode),
worst paths from its reports:

======= ========================================================== =========================================================
corner  setup                                                      hold
======= ========================================================== =========================================================
SS      -19.4 ps, scan_in[13] to u_slice3/u_tracker.g_entry[19].tag -19.9 ps, req_region[8] to u_lookup_input.u_skid.data_out
TT      +125.0 ps                                                  -6.9 ps, ins_frame[27] to u_insert_dispatch.held_frame[27]
FF      +187.7 ps                                                  -6.6 ps, the same path
======= ========================================================== =========================================================

The script's closing summary printed its worst slacks in seconds with
one decimal, so it read ``-0.0``; it now prints picoseconds, and run
again at SS on the same build it closed with::

    worst slack max -19.4 ps
    worst slack min -19.9 ps
    tns max -36.7 ps

Why the ECO stage left net2188 over the slew limit
--------------------------------------------------

A trial read the routed slice with the stage's set-up and its SPEF, and
printed ``net2188`` (driver ``place2188``, a BUFx2_ASAP7_75t_L, six loads
from y 33 to 88 um)::

    on the SPEF:            wire 32.306 fF   _21459_/B 337.67 ps   place2188/Y 241.23 ps
    estimate_parasitics -placement: 11.023 fF   _21459_/B 100.47 ps
    estimate_parasitics -global_routing after global_route -start_incremental:
                            wire 0.000 fF (no routes in the session)

``repair_design -slew_margin 10`` on the SPEF printed ``[WARNING EST-0027]
no estimated parasitics. Using wire load models.``, reported 17 slew
violations, inserted 11 buffers and resized 2 cells, and left these pins
over the limit::

    _21459_/B   320.0  337.7  -17.7 (VIOLATED)
    _21236_/A1  320.0  335.2  -15.2 (VIOLATED)
    _20564_/C2  320.0  334.3  -14.3 (VIOLATED)
    _20568_/B2  320.0  333.9  -13.9 (VIOLATED)
    _16342_/A   320.0  322.7   -2.7 (VIOLATED)
    hold4111/A  320.0  322.0   -2.0 (VIOLATED)

So the repair judged its moves on wire-load models, which give these
nets no wire, and its slew margin did nothing. The extracted wire of
``net2188`` is three times the placement estimate.

Fix (``6522235``, ``flow/eco.tcl``): after ``repair_design``, the stage
lowers the limit to 90% (``set_max_transition``), reads the violators on
the extracted wires, which every unchanged net keeps, and steps each
driving buffer up a ladder (BUFx2, x3, x4, x4f, x6f, x8, x12f) until its
net is within the margin; a driver that is not a buffer and whose net is
over the limit itself gets a BUFx4 beside it. Trial on the same routed
slice (placement only, not routed or signed off)::

    ECO: a BUFx4 (eco_slew_*) after u_engine.g_half[2].data[18] for 321.97 ps of slew
    ECO: place2188 sized to BUFx3_ASAP7_75t_L for slew
    ECO: place1985 sized to BUFx3_ASAP7_75t_L for slew
    ECO: place2172 sized to BUFx3_ASAP7_75t_L for slew
    ECO: 25 cells new, resized or moved; 44 nets routed again

Nets within the margin but under the limit are left and listed (two flop
outputs at 303 and 305 ps, one AND at 290 ps). A net that the stage
routes again is judged on no wire at all until it is routed, so a new
route may still come out over the limit; sign-off's check on the routed
slice decides, and has not yet been run on this stage.

Logic cells in the channels
---------------------------

``scripts/check_floorplan.py`` on the first pass's top databases::

    3_place.odb            PASS channels: 8.616 um, 8.616 um wide, at most 10.0, repeaters alone
    4_cts.odb              FAIL channels: 3 cells other than repeaters in the channels, e.g. _44817_
    5_1_global_route.odb   FAIL channels: 3 cells other than repeaters in the channels, e.g. _44817_

The clock tree stage's legalisations push them there. Changing that
stage would rebuild the slice from its clock tree, so the ECO stage now
moves them out (``6522235``): with every other cell locked and the
channels closed by hard blockages, one legalisation may move them the
channel's length. Trial on the first pass's routed top (ECO placement
and ECO routing, not signed off)::

    ECO: 3 logic cells in the channels
    ECO: _44817_ moved out of a channel to 139374 123930
    ECO: _44850_ moved out of a channel to 134514 123390
    ECO: _54220_ moved out of a channel to 139428 124200
    ECO: 61 cells new, resized or moved; 123 nets routed again

The same trial ran the ECO routing step on the top for the first time:
78 slew nets (52 buffers, 3 resized), 3 hold buffers, 123 nets routed
with 45,556 held, 3,450 s with 14 router threads at the lowest priority
beside the release run's routing. The router went 257, 18, 18, 4, 3, 3,
2 and then stood at 1 violation to its last iteration, a Short on M2
between ``_02704_`` (held) and ``net10927`` (new); no held net changed.

The check on the release top's placement (``3_place.odb`` of ``94f3bda``)
passes all 13 of its checks, channels among them.

Routing new wires against their neighbours
------------------------------------------

The step holds the nets it does not route as special wires, and the
router skips the corner and end-of-line rules against them. Trials on
the same ECO placements:

- Second route with the neighbours free and without guides (the trial
  that the router had passed with 0 violations in 298 s): taken to GDS
  and read by ``signoff run --only routing,drc``::

      FAIL  routing      5 of 11 items passed, 601 s
              fail opens: 6617 of 21893 signal nets open: scan_out_2_port (scan_out_2_buffer/Y on M1 ... does not reach port scan_out[2]), ... and 6612 more

  The router had dropped the wires of every free net. The corner and
  end-of-line rows had nothing under them, since the neighbours were
  gone. Not usable.
- The rerouted nets under a non-default rule of twice the layer's
  spacing (0.036 um on M2 and M3, 0.048 um on M4 and M5, at least every
  end-of-line, end-to-end and corner distance of those layers), on the
  new ECO placement (44 nets): the first pass stood at 847 violations at
  30% with the rule on M2 and up, and at 659 at 50% and 1,172 at 60%
  with it on M3 and up, where the rule-free route of 36 nets had ended
  its first pass at 352. Both were stopped.
- The held nets kept as ordinary nets with their wires written again as
  FIXED, which the router reads as nets it may not move (its reader marks
  a net fixed when its first path is FIXED): the wires were decoded and
  encoded again op by op (the decoder gives no RECT operands to Python,
  so they are read from the raw wire), 21,842 nets in 86.7 s, and the
  router passed guide processing without DRT-0218. Its first pass stood
  at 155 violations from 30% to 50%, against 659 to 1,172 under the
  non-default rule, and was stopped there after 62 minutes at the lowest
  priority (about one core, 9.1 GB), to leave the machine and its memory
  to the release run's routing of the top (26.6 GB). Whether it ends
  clean, and whether sign-off then finds the corner and end-of-line
  violations gone, is not yet known.

  That way of holding is now in ``flow/eco_route.py`` as
  ``ECO_HOLD=fixed``; the default is still ``special``, the way the
  release runs have used. The committed step stops on a wire with
  junctions, which the copy would not keep (the trial copied them; none
  of the routed slice's wires that were checked has one).
  ``tests/eco_hold/hold_release.py`` holds and releases routed nets both
  ways without routing and compares the raw wires; on the slice's ECO
  placement::

      special: 300 nets held and released, 0 counted changed, 300 with the same raw wire
      special: planted change in one held net, 1 counted changed
      fixed: 300 nets held and released, 0 counted changed, 300 with the same raw wire
      fixed: planted change in one held net, 1 counted changed
      hold and release: pass

  A run with 3,000 nets gave the same. It needs a routed database, so CI
  does not run it.
