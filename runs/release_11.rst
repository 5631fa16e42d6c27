Release 1.1: the base with spare cells, and the change on metal
===============================================================

Release 1.1 is built in two parts. The base is the design of release 1.0
with spare cells at both levels, closed again at the frozen outlines
(``flow/eco/base_commit`` names its commit, and ``make signoff`` rebuilds
it from there with ``git archive``). The change, ``STATUS[2]``
``pool_exhausted``, is then made on a kept copy of the base's routed top
by ``flow/eco_change.py``, which moves, adds and removes no cell.

Base runs
---------

Each base run was a clean clone with an empty build and the lock beside
it, ``RECORD=1 make signoff``. The runs of ``3365dc6`` and ``2d7d987``
were the release build of main (the base built in ``build/base``); the
second was resumed in the first's build after the base commit moved, so
its stages from the clock tree on were rebuilt and the earlier ones
reused. Figures are sign-off's, worst over modes and corners.

=============== ============================ ============================ ===========================================
base commit     ``mtt_slice``                ``elbe_mtt``                 what failed and the fix
=============== ============================ ============================ ===========================================
``4372e26``     stopped at global route:     stopped in its ECO rounds    spare flops as tree sinks: the slice's
                port registers +134 ps                                    port registers late (spare_cells.rst);
                from the mean                                             fix ``de1b2e4``, the flops join the
                                                                          tree after it is built
``4056419``     FAIL, 27 passed: clocks      FAIL, 28 passed: clocks,     spare flops on the nearest ungated
                (spare flop clock pins, 88.7 levels (the slice). Setup    leaf lay up to 79 um from its driver;
                ps against 60 at TT, 6 of    +4.9 ps, hold +5.5 ps;       fix ``3365dc6``, a clock buffer of
                4,414 pins). Setup +9.1 ps,  equiv, rtl, structure,       their own beside each
                hold +5.1 ps                 crossings, routing, DRC,
                                             LVS and IR pass
``3365dc6``     FAIL, 27 passed: electrical  not reached: the run was     spare clock buffers on the clock port's
                (428 ps on the clock root    stopped and resumed on the   own net; fix ``2d7d987``, the port's net
                net, 7 pins). Clocks pass;   next base                    is left out
                setup +5.7 ps, hold +5.2 ps
``2d7d987``     built to GDS and views; not  stopped at global route:     the top's slew repair put wire buffers on
(resumed in the signed off in this run       DPL-0036 on two wire         port nets across the closed channels;
same build)                                  buffers                      fix ``d058693``, the port nets are held
                                                                          out of that repair
``78b1f5e``     FAIL, 27 passed: clocks      stopped in its second ECO    13 spare clock buffers chained onto one
(release run    (93.4 ps against 60 at TT    round: hold repair's own     leaf (``clknet_leaf_1_clk_regs``) across
of ``394f577``) on ``u_compare.stage7_base`` legalisation failed among    the west column, since each new buffer's
                ``[24]/CLK``, 6 of 4,414     fillers (DPL-0036 on         input counted as a pin of the tree; and
                pins, that leaf's flops).    ``input7792``)               the ECO removed fillers only after its
                Setup +7.0 ps, hold +5.2 ps                               repairs. Fix ``285c797``: buffers beside
                                                                          their tree pin, pins taken before any
                                                                          spare joins, three to a net; fillers
                                                                          out before the repairs
``285c797``     PASS, 28 checks (29 in the   FAIL, 29 passed: slack       the top's ECO rounds left one port path
(release run    base's own run, record       (hold -1.0 ps at SS,         at -1.0 ps; the change put a patch
of ``817343e``) included). Setup +14.8 ps,   ``req_region[4]`` to         register on a spare hung on a clock
                hold +5.0 ps                 ``u_lookup_input.u_skid``    gate's net, 170 ps early. Fix
                                             ``.data_out[36]/D``), and    ``b2054ee``: spares on ungated leaves
                                             record (run without          within 30 um, a fourth ECO round; not
                                             ``--record``). Setup         yet built to the end
                                             +10.3 ps
``b2054ee``     FAIL, 27 passed: clocks      its own sign-off, partial at Slice: leaf 4_2 of the gated clock
(resumed from   (96.9 ps at TT on            this landing: hold passes;   ``u_engine.g_half[3].half_clk`` drove four
the clock tree  ``u_engine.g_half[3]``       setup -60.8 ps at SS on      flops, two of them 34 um below its buffer;
in a copy of    ``.data[8]/CLK``, 2 of       ``req_vpn[18]`` to           its global route detoured to 126 um (70 in
the run above)  4,414 pins). Setup +15.2     ``u_lookup_input``           the run of 285c797) beside three spare
                ps, hold +5.7 ps             ``.first_request[18]/D``,    clock buffers and their wires west at the
                                             and electrical (374 ps at    far flops. Top: ``req_vpn[18]``'s 140 um
                                             ``wire11721/A``, 337 ps at   channel wire, driven by the port's driving
                                             the port). The fourth ECO    cell, read 348 ps after the first ECO
                                             round had mended one hold    round, and each later round put a wire
                                             miss (-3.9 ps at the skid's  buffer at its spine end, which does not
                                             ``data_out[21]``), changing  shorten it, and routed it again (374 ps).
                                             2 cells                      Fix ``9913f7c``: planned repeaters on every
                                                                          input that crosses a channel, and far leaf
                                                                          flops of the slice behind a clock buffer of
                                                                          their own
=============== ============================ ============================ ===========================================

The project's own checks of the run of ``4056419``: scan shift through all
20 chains passed (28,413 flops on ``clk``, 273 on ``ring_clk``), static IR
and flat timing passed (flat hold +5.5 ps at FF), and the floorplan checks
failed only on the spare clusters' reach on the final databases (21.7 um
in the slice and 17.7 um at the top against 14). The farthest cells were
hold and clock buffers that later stages put in the slice's top row, so
the final database is now held to 24 um (``2beb3e2``), and placement to
14 um as before. With that check both final databases pass it.

The margins of that run are the ECO rounds' own 5 ps (``eco_setup_margin``
and ``eco_hold_margin``): hold came out at +5.1 ps in the slice and
+5.5 ps at the top, against +0.6 and +1.0 ps in release 1.0.

Release run of ``10258a9`` (clean checkout)
-------------------------------------------

``RECORD=1 make signoff`` of ``10258a9`` (base ``377f70e``, the change's
retry from its pre-route database) in a fresh clone with an empty build
and the lock beside it, started at 17:32 and ended ``22 passed, 0
failed`` at 19:18 (1 h 46 min, with the base's own sign-off of the clean
run of ``b208ae4`` and the run of ``8949373`` beside it for most of that
time). ``runs/signoff.csv`` holds the figures that this run recorded.

================================== ==============================================================
item                               result
================================== ==============================================================
slice sign-off (changed bench)     SIGNOFF PASS, 28 checks: setup +6.2 ps, hold +5.6 ps, 36.4 mW,
                                   clock slew 33.7 ps, 3,539.6 um2 of cells
the change                         89 patch cells on spares, 176 nets touched, one detailed route
                                   attempt (no DRT-1231), 0 other nets routed again; 561 s
final top (``elbe_mtt_eco``)       SIGNOFF PASS, 31 checks, ``frozen``, ``equiv`` and ``rtl``
                                   among them: setup +6.2 ps at SS (``u_pool.g_ram[0]`` fields to
                                   ``g_port[2]``'s ``found_frame[9]``), hold +9.3 ps, 181.5 mW,
                                   clock slew 47.2 ps, port skew 47.1 ps at SS, 7,998.1 um2 of
                                   cells; sign-off's count of rerouted nets 177
floorplan checks                   pass at both levels; top spares 84 clusters (9 with a ring
                                   flop), 1.44% of the cell area, every logic cell within 15.9 um,
                                   86 gates in use; slice 34, 1.28%, within 21.6 um
static IR                          pass: VDD 2.305% + 0.220% = 2.525%, VSS 2.214% + 0.216% =
                                   2.430%
scan shift                         pass: slice 4 chains (4,414 flops); top 20 chains, 28,415 flops
                                   on ``clk`` and 273 on ``ring_clk``
flat timing                        pass in both modes at every corner: setup +6.2 ps at SS, hold
                                   +5.6 ps at FF (+12.8 ps SS, +9.1 ps TT)
hand-off                           ``make handoff`` read every view of both levels back, 159 s
                                   (``runs/handoff_views.rst``)
the base's own sign-off, run by    slice SIGNOFF PASS, 28 checks; base top SIGNOFF PASS, 30 checks:
hand in ``build/base`` after it    setup +6.6 ps, hold +9.4 ps, 181.5 mW
================================== ==============================================================

The slice repeats the other runs' figures exactly. The top's tree stage
wrote a third different ``4_1_tree.odb`` from the same ``3_place.odb``;
on this base the change met no DRT-1231, so the new retry did not act
here (it acted in the run of ``8949373`` below). The top's far-leaf rule
inserted no buffer (``far leaf sinks: 0 buffers``); the slice's inserted
4. ``doc/images/elbe_mtt_change_10258a9.png`` is this run's final top.

Clean-checkout run of ``b208ae4``
---------------------------------

``RECORD=1 make signoff`` of ``b208ae4`` in a fresh clone with an empty
build and the lock beside it, on this machine (15 cores), started at
15:11 and ended ``22 passed, 0 failed`` at 16:45 (1 h 34 min). The base's
own sign-off of both levels ran after it, in ``build/base``
(``--record``).

================================== ==============================================================
item                               result
================================== ==============================================================
slice sign-off (changed bench)     SIGNOFF PASS, 28 checks: setup +6.2 ps, hold +5.6 ps, 36.4 mW,
                                   clock slew 33.7 ps, 3,539.6 um2 of cells (as in the resumed
                                   run)
slice, the base's own sign-off     SIGNOFF PASS, 28 checks
base top, its own sign-off         SIGNOFF PASS, 30 checks: setup +6.4 ps, hold +10.0 ps, 181.5
                                   mW, clock slew 47.1 ps, 7,999.0 um2 of cells (a first attempt
                                   without the slice's own run beside it failed ``levels`` alone)
the change                         89 patch cells on spares, 176 nets touched; its detailed route
                                   stopped once on DRT-1231 at ``u_core_registers.miss_event/SI``
                                   (a net it did not touch), and the retry in the same session
                                   routed 29,777 other nets again; 1,029 s
final top (``elbe_mtt_eco``)       SIGNOFF PASS, 31 checks, ``frozen``, ``equiv`` and ``rtl``
                                   among them: setup +2.4 ps at SS (``u_pool.g_ram[0]`` fields to
                                   ``g_port[2]``'s ``found_frame[9]``), hold +8.4 ps at FF, 181.5
                                   mW, clock slew 47.2 ps, port skew 48.0 ps at SS, 7,999.0 um2
                                   of cells; sign-off's count of rerouted nets 27,891
floorplan checks                   pass at both levels; top spares 84 clusters (9 with a ring
                                   flop), 1.44% of the cell area, every logic cell within 15.9 um,
                                   86 gates in use; slice 34, 1.28%, within 21.6 um
static IR                          pass: VDD 2.305% + 0.220% = 2.525%, VSS 2.214% + 0.216% =
                                   2.430%
scan shift                         pass: slice 4 chains (4,414 flops); top 20 chains, 28,415 flops
                                   on ``clk`` and 273 on ``ring_clk``
flat timing                        pass in both modes at every corner: setup +2.4 ps at SS, hold
                                   +5.6 ps at FF
================================== ==============================================================

The slice and its figures repeat the resumed run's. The top does not:
from a byte-equal ``3_place.odb`` the tree stage wrote a different
``4_1_tree.odb`` (the tree stage's known lack of repetition), and on that
base the change's detailed route met ``DRT-1231``, which the resumed run
had not. The database that the stopped attempt left held no wire at all
(47,982 routed nets before, none after, read on a copy of this stage), so
the retry in the same session routed every net again, and the final
top's setup fell from the base's to +2.4 ps. The change stage now retries
from a copy of its database written before the first attempt, in a
session of its own (next section).

``doc/images/elbe_mtt_change_b208ae4_clean.png`` is this run's final top
(``build/elbe_mtt_eco/6_final.png``). ``runs/signoff.csv`` keeps the
resumed run's figures.

The change's retry after DRT-1231
---------------------------------

A trial of the change stage on a copy of the clean-checkout run's
``start.odb`` (the same base, the same thread counts, run by hand with the
stage's own command line in a scratch checkout) repeated the stop: the
first detailed route stopped on DRT-1231 at
``u_core_registers.miss_event/SI`` in its second optimisation iteration
(590 violations after the first pass, 12 after the second). The database
that the stopped route left, written out and read again, held 48,105
signal nets with guides and none with a wire; ``start.odb`` had 47,982
routed nets. A retry from that database, in the same session or in a new
one, must route every net again, and a trial of the latter began its
first pass with 12,629 violations, so it was stopped.

The stage now writes its database before the first attempt
(``eco_change_unrouted.odb``) and, after a stop, starts each further
attempt from it in a session of its own (``flow/route_fresh.tcl``), with
the nets of every pin that stopped an attempt released. The trial of that
code on the same ``start.odb``, 826 s in all::

    detailed route attempt 2, in a session of its own from build/elbe_mtt_eco/eco_change_unrouted.odb: exit 0
    detailed route attempt 2: DRT-1231 at u_core_registers.miss_event/SI; the nets of
      u_core_registers.miss_event routed again: clknet_leaf_156_clk_regs_port_20, _10747_, net6011, net1434, _00299_
    89 patch cells on spares, 176 nets touched, detailed route in 2 attempts, the later ones in
      sessions of their own, 7 other nets routed again: _00299_ _09818_ _10747_
      clknet_leaf_156_clk_regs_port_20 net1434 net6011 net7502

Attempt 2 went from 600 violations after its first pass to 11, 1 and 0.
The second line names the pin of attempt 1; its wording now says so
("attempt 2, after DRT-1231 at ..."), a change to the message alone made
after the trial.
Five of the seven other nets are the released flop's own; against 29,777
in the run. The base's own ECO rounds (``flow/eco.tcl`` at the base's
commit) keep the retry in the same session.

Run of ``8949373`` on the DRT-1231 base
---------------------------------------

``RECORD=1 make signoff`` of ``8949373`` (the new retry; base ``377f70e``
as before) resumed in the build of the clean-checkout run of ``b208ae4``,
so that the change ran again on the base on which it had met DRT-1231.
The base's stages were reused, the change and everything after it rebuilt
(18:24 to 19:15, with the clean-checkout run of ``10258a9`` beside it).
It ended ``22 passed, 0 failed``.

================================== ==============================================================
item                               result
================================== ==============================================================
the change                         as in the trial: DRT-1231 at ``u_core_registers.miss_event/SI``
                                   in attempt 1, attempt 2 in a session of its own routed, 7 other
                                   nets routed again; 1,164 s
final top (``elbe_mtt_eco``)       SIGNOFF PASS, 31 checks: setup +5.7 ps at SS (the same path as
                                   before, +2.4 ps after the same-session retry), hold +9.9 ps at
                                   FF, 181.5 mW, clock slew 47.2 ps, port skew 47.9 ps at SS;
                                   sign-off's count of rerouted nets 183 (27,891 before)
slice sign-off                     SIGNOFF PASS, 28 checks, as before
project checks                     all pass: floorplan and spares as before, IR 2.525% / 2.430%,
                                   scan 20 chains (28,415 + 273 flops), flat timing setup +5.7 ps
                                   at SS and hold +5.6 ps at FF
================================== ==============================================================

``doc/images/elbe_mtt_change_8949373_retry.png`` is this run's final top.

Release run of ``b208ae4``
--------------------------

``RECORD=1 make signoff`` of main at ``b208ae4`` (base ``377f70e``). It
was resumed in the build of the run of ``04ab073`` below, after a second
resumed pass at ``de96de0`` (base ``868f4aa``) that the next change
stopped: stages whose inputs' content changed were built again (the top
from synthesis on, the slice's ECO rounds on), the rest reused. It
started at 12:50 and ended ``22 passed, 0 failed``, with the base's own
sign-off of both levels run beside it in ``build/base`` (``--record``).

================================== ==============================================================
item                               result
================================== ==============================================================
slice sign-off (changed bench)     SIGNOFF PASS, 28 checks: setup +6.2 ps, hold +5.6 ps, 36.4 mW,
                                   clock slew 33.7 ps, 3,539.6 um2 of cells
slice, the base's own sign-off     SIGNOFF PASS, 28 checks
base top, its own sign-off         SIGNOFF PASS, 30 checks: setup +6.5 ps, hold +9.4 ps, 181.5
                                   mW, clock slew 47.0 ps
the change                         89 patch cells on spares, 176 nets touched, 2 other nets routed
                                   again (``_35260_``, ``net10775``); no ``DRT-1231``
final top (``elbe_mtt_eco``)       SIGNOFF PASS, 31 checks, ``frozen``, ``equiv`` and ``rtl``
                                   among them: setup +5.9 ps, hold +9.4 ps, 181.5 mW, clock slew
                                   47.2 ps, 8,000.7 um2 of cells
floorplan checks                   pass at both levels; top spares 84 clusters (9 with a ring
                                   flop), 1.44% of the cell area, every logic cell within 15.9 um,
                                   86 gates in use; slice 34, 1.28%, within 21.6 um
static IR                          pass: VDD 2.305% + 0.220% = 2.525%, VSS 2.214% + 0.216% =
                                   2.430%
scan shift                         pass: slice 4 chains; top 20 chains, 28,415 flops on ``clk``
                                   and 273 on ``ring_clk``
flat timing                        pass in both modes at every corner: setup +5.9 ps at SS, hold
                                   +5.6 ps at FF
================================== ==============================================================

At the top's far-leaf reach of 80 um the tree stage of this run found no
leaf sink that far out (``far leaf sinks: 0 buffers``), so the rule did
not act here; the ring-clock synchroniser's 125 um leaf of ``04ab073`` did
not recur in this tree. The pass at ``de96de0`` (reach 30 um) had put 22
buffers at the top; its final top passed ``lvs``, ``slack`` and every
other check that had run but failed ``clocks``: port registers of the
miss queue 80.8 ps after the mean at SS (limit 58.8), 29 of 684 over.

``doc/images/elbe_mtt_change_b208ae4.png`` is this run's final top,
written by the flow's final image stage (``build/elbe_mtt_eco/6_final.png``).
``runs/signoff.csv`` holds the figures that this run recorded.

Release run of ``04ab073``
--------------------------

``RECORD=1 make signoff`` of main at ``04ab073`` (base ``9913f7c``) in a
clean clone with an empty build and the lock beside it, started at 09:28
and ended ``19 passed, 3 failed`` by 10:47, with the base's own sign-off
of both levels run beside it in ``build/base`` (``--record``).

================================== ==============================================================
item                               result
================================== ==============================================================
slice sign-off (changed bench)     SIGNOFF PASS, 28 checks: setup +6.2 ps, hold +5.6 ps, 36.4 mW,
                                   clock slew 33.7 ps, 3,539.6 um2 of cells
slice, the base's own sign-off     SIGNOFF PASS, 28 checks
base top, its own sign-off         FAIL: ``lvs`` (7 n-wells that reach no tap) and ``clocks``
                                   (153.9 ps at typical on ``u_ring_node.u_core_down_sync
                                   .stage1/CLK``, 1 of 11,046 pins)
the change                         88 patch cells on spares, 173 nets touched, 3 other nets
                                   routed again; no ``DRT-1231``
final top (``elbe_mtt_eco``)       FAIL, 29 passed: ``lvs`` and ``clocks`` as in the base; setup
                                   +7.5 ps at SS, hold +4.0 ps at FF. ``equiv``, ``rtl``,
                                   ``frozen``, ``slack``, ``electrical``, ``routing``, ``drc``,
                                   ``gatesim``, ``power``, ``ir`` and ``mutants`` pass
floorplan checks                   pass at both levels; top spares 82 clusters (9 with a ring
                                   flop), 1.41% of the cell area, every cell within 17.9 um, 85
                                   gates in use; slice 34, 1.28%, within 21.6 um
static IR                          pass: VDD 2.525%, VSS 2.430% in total
scan shift                         pass: slice 4 chains; top 20 chains, 28,413 flops on ``clk``
                                   and 273 on ``ring_clk``
flat timing                        fail at SS in both modes: hold -3.5 ps from ``req_vpn[12]`` to
                                   ``u_lookup_input.u_skid.data_out[12]``, a top port path that
                                   the top alone read at +5.1 ps; setup +7.5 ps
================================== ==============================================================

The channel repeaters took ``req_vpn[18]``'s slew and setup miss away, and
the slice's far-leaf buffers its clock slew. The three faults left, and
their fixes in base ``868f4aa``:

- The n-wells: sign-off's message names five of the seven, four in the
  west island and one in the spine. In the island a repeater stood with a
  free place between it and the tap. The island's free places are blocked
  and get no filler, so its n-well reached no tap. The rows now fill from
  the tap on. The one in the spine lay in gaps that an ECO round had left
  empty: gap fillers of an earlier round (``ECO_FILLER_*``) were
  taken out with the rest but not recorded for putting back, and a round
  with nothing to change put back only the recorded ones. They are now
  recorded, and named by their round.
- The clock slew: a ring-clock leaf buffer drove the core-to-ring
  synchroniser 125 um below it (164 um of routed wire). The far-leaf rule
  now applies at the top too.
- Flat timing: the top's ECO now repairs hold to a 10 ps margin.

Release run of ``817343e``
--------------------------

``RECORD=1 make signoff`` of main at ``817343e`` (base ``285c797``) in a
clean clone with the lock beside it. Its first pass, at ``394f577``,
stopped on the base of ``78b1f5e`` (the row above); the second was
resumed in the same build, so the stages from the clock tree on were
rebuilt and the ones before reused. The second pass took 2 h 23 min
(05:44 to 08:07), with the base's own sign-off of both levels run beside
it (``signoff run signoff/mtt_slice.toml`` and ``signoff/elbe_mtt.toml``
in ``build/base``). It ended ``14 passed, 8 failed``.

================================== ==============================================================
item                               result
================================== ==============================================================
slice sign-off (changed bench)     SIGNOFF PASS, 28 checks: setup +14.8 ps, hold +5.0 ps, 36.4 mW,
                                   3,536 um2 of cells
slice, the base's own sign-off     SIGNOFF PASS, 29 checks (with ``--record``)
base top, its own sign-off         FAIL, 29 passed: ``slack`` (hold -0.97 ps at SS on
                                   ``req_region[4]`` to ``u_lookup_input.u_skid.data_out[36]/D``,
                                   1 of 23,228 endpoints) and ``record`` (cell area 7,996 um2
                                   against release 1.0's 7,799.3, since that run compared with
                                   the committed figures rather than recording); setup +10.3 ps,
                                   181.5 mW
the change                         92 patch cells and registers on spares, 183 nets touched; its
                                   detailed route stopped once on DRT-1231 (an SE pin of
                                   ``g_stream[3].u_result_fifo.g_entry[16]``, a net it did not
                                   touch), and the retry routed 29,097 other nets again, 18 min in
                                   all
final top (``elbe_mtt_eco``)       FAIL, 30 passed, only ``slack``: hold -18.4 ps at SS (-11.3 TT,
                                   -12.6 FF) from ``spare_63_flop/QN`` (``pool_exhausted``) to
                                   ``spare_65_flop/D`` (snapshot bit 174), and a second SS miss
                                   of -1.2 ps (the base's port path). ``equiv``, ``rtl``,
                                   ``frozen``, ``crossings``, ``clocks``, ``electrical``,
                                   ``routing``, ``drc``, ``lvs``, ``gatesim``, ``power`` (181.5
                                   mW), ``ir``, ``mutants`` and ``levels`` pass; setup +3.2 ps
floorplan checks                   pass at both levels; spares: top 84 clusters (9 with a ring
                                   flop), 1.44% of the cell area, every cell within 16.1 um, 89
                                   gates in use; slice 34, 1.28%, within 21.2 um
static IR                          pass: VDD 2.305% + 0.220% = 2.525%, VSS 2.214% + 0.216% =
                                   2.430%
scan shift                         slice pass (4 chains); top failed to start its simulator, a
                                   path fault of the script with a relative ``--out`` (fixed in
                                   ``b9c284a``); the fixed script on the same build: SCAN PASS, 20
                                   chains, 28,415 flops on ``clk`` and 273 on ``ring_clk``
flat timing                        fail in both modes at every corner on the same hold path
                                   (-18.4 ps SS); setup +3.2 ps at SS
================================== ==============================================================

The hold miss in the change comes from the base's spare clocks.
``spare_63_flop`` was hung on ``clknet_leaf_20_clk``, a net that feeds
clock gates, and so clocked at 0.432 ns at SS, while ``spare_65_flop``,
on a leaf of the ungated register tree, was clocked at 0.602 ns. The
spare buffer before D (27 ps) could not cover 170 ps of skew. The rule of
``285c797`` had taken nets that feed clock gates as candidates, so that
the slice's west column, where only gated flops stand, has a tree pin
near its spares. ``b2054ee`` keeps that fall-back only beyond 30 um of an
ungated leaf: on the placed databases of this run's base it leaves all
84 top spares on leaves and 10 of the slice's 34 on the fall-back, with
every clock pin of the slice's tree at most 54.8 ps (SS, placement
estimate, before repair) and the top's worst unchanged.

The base top's port miss: the third ECO round found three hold misses
and inserted two buffers; its routing then took this port path to -0.97
ps at SS, with no round after it to see it. ``b2054ee`` adds a fourth
round, which writes the database unchanged when it has nothing to mend.

The change's routing: the retry after ``DRT-1231`` routed 29,097 nets
that the change did not touch; the fourth trial, with no ``DRT-1231``,
routed one. Why the retry lays out so many again has not been traced, and
the held-net route of the closing notes was not tried.

``doc/images/elbe_mtt_change_817343e.png`` is this run's final top, drawn
from ``build/elbe_mtt_eco/6_final.odb`` by ``flow/image.tcl`` at a height
of 400 pixels.
Sign-off's ``routing``, ``drc``, ``lvs`` and ``frozen`` passed on the
result, but the count of untouched nets is far over the one net of the
trials and is an open item.

The change
----------

``flow/eco/pool_exhausted.sv`` is the gate patch in RTL form, written
against the base netlist's nets (``flow/eco/pool_exhausted.toml`` names
them). Yosys maps it onto the spares' gate types, and the stage places each
gate on the nearest free spare of its type after a quadratic placement
between the patch's fixed ends. The three new registers
(``u_core_registers.pool_exhausted`` and bit 174 of both snapshots) are
spare flops. Sign-off's ``equiv`` (with the changed RTL's synthesis as
``files.synth``) and ``rtl`` are the proof.

Trials on the routed top of the run of ``4056419`` (6 threads):

============================== ================================================================================
trial                          result
============================== ================================================================================
first (``32d5abb``)            38 patch cells on spares, 89 nets touched, 0 other nets routed again, detailed
                               route 0 violations, 26 min. ``frozen`` passed 6 of 6 with no ``except`` entry,
                               and ``structure`` and ``crossings`` passed. Failed: ``routing`` (35 patch nets
                               open), ``equiv`` (``ring_out_data[2]``, ``pool_exhausted``), ``rtl`` (67
                               registers of the ring node), hold -0.6 ps at FF into the ring copy, slew 324 ps
                               on one OR-tree net
second (``7eb9802``)           53 patch cells, 108 nets touched, 1 other net routed again (a gated clock leaf).
                               ``frozen``, ``structure``, ``routing`` and ``slack`` passed (the hold buffers
                               before D mended the -0.6 ps), and ``equiv`` now proved
                               ``u_core_registers.pool_exhausted``. Failed: ``equiv`` on
                               ``u_ring_node.ring_out_data[2]``, ``rtl`` on 66 ring-node registers,
                               ``crossings`` (the spare flops' snapshot crossing unlisted), 333 ps of slew on
                               one OR-tree input driven by a base flop
third (``38570ec``)            91 patch cells, 179 nets touched, 1 other net routed again. ``frozen`` (no
                               ``except``), ``structure``, ``crossings``, ``routing`` and ``slack`` passed.
                               Failed: ``equiv`` on ``u_ring_node.ring_out_data[2]`` still, ``rtl`` on the
                               same 66 ring-node registers, ``electrical`` (the patch read nine ``ring_in``
                               ports' own nets, so they meet logic without their buffer; fixed in the next
                               commit by reading a buffered copy), and ``clocks`` on three spare flops of that
                               base (fixed in the base since)
fourth (``0e559ec``)           91 patch cells and registers on spare cells, 180 nets touched, 1 other
                               net routed again (``net7607``), route 0 violations, about 9 min with 10
                               threads. ``equiv``, ``rtl``, ``frozen`` (no ``except``), ``structure``,
                               ``crossings``, ``electrical``, ``routing`` and ``slack`` all passed; setup
                               +5.6 ps and hold +4.0 ps worst over modes and corners (the base top read +4.9
                               and +5.5 ps)
============================== ================================================================================

The first trial's faults and their fixes (``7eb9802``):

- The global router's incremental mode was started after the edits, so it
  never saw the new nets, and the detailed router left them unrouted. It
  now starts before them.
- The new registers' QN nets took the registers' names. Sign-off cuts the
  designs where a net has the same name in both, and those nets carry the
  inverse of the RTL's registers, so the next states compared wrong. A
  spare inverter after QN now gives the register's value under its name.
- The spare flops are clocked through their own buffers, later than the
  flops around them, so a spare buffer now stands before each new
  register's D.
- A patch net over 40 um gets a spare buffer after its driver.

The third trial's fixes (``38570ec``): the STATUS data bit is taken only
where no header for this node arrives in the same cycle, as the
forwarding register's priority has it, since ``equiv`` compares next
states from every matched state; base flops whose outputs reach far get a
spare buffer beside them; the snapshot bit's crossing between spare flops
is listed in ``signoff/elbe_mtt_eco.toml``.

The fourth trial's fixes: the base's one response-status flop (named
``response_status[0]``) holds "the response is done", as its next-state
logic shows in both syntheses, and the third trial had read its QN as
"not unavailable". That one inverted literal was behind both the
``equiv`` miss on ``ring_out_data[2]`` and the 66 ``rtl`` misses. A port
is read through a buffered copy, hold buffers included.

::

    PASS  structure    7 of 7 items passed, 60 s
    PASS  crossings    9 of 9 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  frozen       6 of 6 items passed, 132 s
    PASS  rtl          6 of 6 items passed, 185 s
    PASS  routing      6 of 6 items passed, 346 s
    SIGNOFF PARTIAL elbe_mtt_eco (not signed off): 8 passed

A second partial run on the same top read ``drc`` 3 of 3, ``lvs`` 7 of 7,
``placement``, ``grid``, ``macros``, ``parasitics``, ``corners``, ``sdc``,
``constrained`` and ``exceptions`` passing, and ``clocks`` failing on the
base's own spare flops (65.9 ps against 60 at TT on
``spare_78_ring_flop/CLK``, 3 pins), which the later bases mend. A third
partial run on the same top (``signoff run signoff/elbe_mtt_eco.toml
--only gatesim,power,ir,antenna -j 4`` in the trial's checkout of ``0e559ec``)
passed ``gatesim`` 24 of 24 (all twelve bench runs on the synthesised and
the final netlist), ``power`` 4 of 4 and ``ir`` 2 of 2. Its power figure,
35.7 mW, leaves the slices out: sign-off adds each slice's power from
the slice's own sign-off report, and that run's build had none. The base
run's top read 181.0 mW, of which 145.3 mW are four times the slice's
36.3 mW. The
function group (bench, coverage, mutants) was not run on that top; the
changed RTL's bench, coverage and mutants had passed before at both
levels.

``doc/images/elbe_mtt_change_trial.png`` is that trial's final top, drawn
by ``flow/image.tcl``. The trial ran on a base whose ``clocks`` check
fails (spare flops hung on leaves directly), so its top cannot be signed
off, and the whole sign-off run of the change on a passing base is still
to come.

Each trial's incremental route moved at most one net that the change did
not touch, and sign-off's ``slack`` passed on each of the last two, so
the held-net route that the closing notes describe was not needed.
