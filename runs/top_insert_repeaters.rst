Planned repeaters for the insert port, and the clean run of bc4ded9
==================================================================

The release run of ``25849ee`` failed the top's setup by -6.5 ps on five
endpoints and slew on 11 pins, all on the insert port's nets: each
``ins_*`` pin at the east edge drove the 145 um east channel to the
spine with the port's driving cell alone (``runs/release_run.rst``). Three
earlier attempts at a bay of rows at a channel's mouth had failed in
legalisation, taps and the grid (``runs/top_channels_closed.rst``).

Repeater island
---------------

``flow/place_spine.py`` now keeps an island of rows inside the east
channel (``repeater_island {east 44.442 40}`` in
``flow/settings/elbe_mtt.tcl``: its west end 44.442 um from the die's
east edge, 40 sites wide, x 313.146 to 315.306 um), under an M5 strap
pair. The channel's blockage is split around it. Only the 26 rows that
lie clear of the slices' halos are kept; rows that end on a halo's edge
had given ``PDN-0179`` (a rail left unconnected, since the M5 straps stop
short of that edge), so they are cut like the rest of the channel. The
stage ``flow/channel_repeaters.py`` (``2_4_repeaters``) then puts one
FIRM, dont_touch ``BUFx6f_ASAP7_75t_R`` per insert input into the island
(76 in all, ``channel_repeaters {{ins_*} BUFx6f_ASAP7_75t_R}``) and blocks
the island's sites that they leave free. Their pin-side nets are
dont_touch, so the port buffering of the placement stage leaves them
alone (0 such nets after the stage).

Trial from synthesis in its own folder, 8 threads, on the slice's early
views; figures at SS on placement estimates, read by a script that
reports the insert ports' paths:

=========================================== ================ ===============
                                            release build    island trial
                                            of ``25849ee``
=========================================== ================ ===============
floorplan checks on ``4_cts.odb``           13 of 13 pass    13 of 13 pass
insert ports' worst setup after the tree    +44.8 ps         +150.5 ps
insert ports' worst pin slew                188 ps           67 ps
worst setup at ``3_place``                  +28.7 ps         +12.5 ps
worst setup / hold after the tree           n/a              +19.1 / +10.0 ps
=========================================== ================ ===============

The worst setup at placement moved to the miss outputs, the next
east-channel crossing (+12.5 ps at placement, +69 ps after the tree).

Hold margin at the slices' inputs
---------------------------------

The release run's flat hold miss (-9.9 ps at FF, pool reply into
``u_slice1/pool_rsp_occupancy_q[0]``) passed on the slice's timing model
(+3.3 ps): the model leaves out variation inside the slice and sees an
ideal clock edge at the slice's pin, so it read that crossing 13.2 ps
better than the flat netlist. The slices' clock pins see 59 to 76 ps of
slew at SS, 41 to 58 at TT and 32 to 51 at FF from the top's tree. Two
ways of putting that into the model were tried and did not close the
gap: writing the model with the derates kept moved its hold arc by
+3.3 ps only, and a 40 ps clock input transition by +7.3 ps. At FF, 40 of
the 656 slice inputs had less than 20 ps of model hold slack (72 less
than 25 ps). The top's repairs (``block_hold_margin`` in
``flow/load_timing.tcl``) now give the checks at the slices' clock pins
28 ps of hold uncertainty (``block_hold_uncertainty``): the constraints'
8 ps and 20 ps for what the model leaves out. The sign-off constraints
are unchanged. This has not yet been measured by flat timing: the run
below stopped before it.

Clean run of bc4ded9
--------------------

``RECORD=1 make signoff`` of ``bc4ded9`` (the island, the hold margin and
``signoff/pending`` without the top's setup, slew and record rows) on a
clean clone with an empty ``build/``, 8 threads per flow run. The machine
that ran it was later replaced, and its logs and its ``runs/signoff.csv``
went with it; the figures here are those read off while it ran.

* ``mtt_slice``: ``SIGNOFF PASS``, 28 checks, from a clean build. Stage
  times: global placement 88 s, clock tree 59 + 111 s, global route
  324 s, detailed route 858 s, ECO rounds 593 + 673 s. The project's scan
  shift, floorplan and scan targets and static IR (``ir-slice``) passed on
  the slice.
* ``elbe_mtt``: built to ``5_2_route`` (global placement 452 s, repair
  93 s, detailed placement 91 s, tree 183 + 350 s, global route 413 s,
  detailed route 1,648 s). The first ECO round then stopped::

    [WARNING DPL-0004] Placed in rows check failed (28).
    [ERROR DPL-0033] detailed placement checks failed.

  on ``ECO_FILLER_175`` to ``ECO_FILLER_202``, at ``check_placement
  -verbose`` after the ECO's own gap filler, which had placed 311 new
  fillers. No top ``6_final.odb`` was written, so the top's sign-off,
  flat timing, the top's scan shift and floorplan checks and its static
  IR did not run. The bench, coverage, mutants, design, size and faults
  checks of the top's sign-off passed in that run.

Cause and fix. ``flow/channel_repeaters.py`` covers the island's free
sites with hard placement blockages, and the ECO's gap filler (which puts
back the routed fillers and fills each row's free stretches) knew only
the instances, so it filled the island's blocked sites, which the
legality check rejects. The filler now treats the area under every hard
placement blockage as taken, as ``filler_placement`` of the detailed
route stage does (``3133b94``).

Trial of the fix
----------------

The ECO's filler lines, from its filler masters to its last
``check_placement -verbose``, were run alone on the top's ``3_place.odb``
of the run below (placed, with the island, before any filler), once from
``eco.tcl`` of ``a1bdeb0`` and once from that of ``3133b94``:

=================== ============================== =================================
``eco.tcl`` of      fillers placed in the gaps     ``check_placement -verbose``
=================== ============================== =================================
``a1bdeb0``         62,759                         ``DPL-0004`` (28), ``DPL-0033``
``3133b94``         62,731                         passes
=================== ============================== =================================

The old lines fail on 28 fillers, as in the clean run, and the new lines
leave exactly those 28 out. The trial script was a one-off in a folder
outside the repository (``openroad`` with 2 threads on a copy of the
database).

Run of 3133b94
--------------

``RECORD=1 make signoff`` of ``3133b94`` on a clean clone with an empty
``build/``, started at the beginning of a session whose first hours were
lost; it could not finish before the session's hand-in and is stopped by
it. What it gave up to then:

* ``mtt_slice`` built from scratch to its final views (global placement
  63 s, clock tree 68 + 137 s, global route 349 s, detailed route
  1,053 s with 0 violations left, ECO rounds 617 + 868 s). Its sign-off
  was started by hand on those views (``signoff run signoff/mtt_slice.toml
  -j 4`` into a folder of its own, without ``--record``), beside the
  top's flow. It read ``SIGNOFF PASS mtt_slice: 28 passed``: setup
  +1.1 ps, hold +0.6 ps, wire 2.068e5 um, 36.25 mW, 3,481.1 um2 of cells,
  as in the second run of ``46b3a6f``. Its figures were not written to
  ``runs/signoff.csv`` (no ``--record``).
* ``elbe_mtt`` built to ``5_2_route`` (global placement 534 s, repair
  104 s, detailed placement 101 s, tree 215 + 414 s, global route 458 s,
  detailed route 1,932 s, 0 violations left). Worst setup at ``3_place``
  +33.4 ps on placement estimates; the tree stage left -3.5 ps of total
  negative slack, which global route's repair took to 0. The first ECO
  round passed the point where the run of ``bc4ded9`` stopped::

    ECO: 157 cells new, resized or moved; 306 nets routed again
    ECO: 61527 fillers before, 61340 put back, 283 new in the gaps

  with no ``DPL-0004`` and the legality check passed. Its incremental
  detailed route (299 violations at 80% of the first pass) then stopped
  the round::

    [ERROR DRT-1231] Pin u_pool.g_ram\[0\].u_bucket.data_out\[185\]/SI does not have access point
    Error: eco.tcl, 285 DRT-1231

  on a scan input of a register in the pool's bucket output stage; the
  cause is not yet read. Before the stop the round found 14 nets over or near the slew limit
  (up to 415.2 ps before repair) behind the ``_372xx`` and ``_447xx``
  drivers, and left 24 nets within 10% of the limit.

The top's sign-off, flat timing and static IR at this commit are
therefore still to be run.
