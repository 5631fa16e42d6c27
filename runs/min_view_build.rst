Min views and the flat hold check
=================================

Flat timing across the hierarchy failed hold in the builds of ``a0876a0``
and ``c7586b0`` (-16.3 ps at SS in the second) on the slices' pool request
outputs into the pool's queues, where the top's sign-off on the slice's
timing views read +11.7 ps. This record traces the difference and gives
the builds made with the mend. All runs are on this machine (15 cores),
each from a clean clone with the lock beside it.

Cause
-----

``write_timing_model`` (OpenSTA) gives each clock-to-output arc one delay
table, built on the latest arrival at the output (its model maker keeps
the late analysis point alone), and a parent that reads the view takes the
same table for hold. Within one corner the kit's Liberty gives pin
capacitance ranges, so the early and late arrivals differ even without a
derate. In the routed slice alone, with the view's constraints (no port
drivers, no derates), at SS, read in ``sta`` on ``6_final.v`` and
``6_final.spef`` of the build of ``72db986`` started this session:

=================== ============ ============ ============ ============
output              rise, early  rise, late   fall, early  fall, late
=================== ============ ============ ============ ============
pool_req_tag[21]    427.9 ps     460.5 ps     419.8 ps     453.0 ps
pool_req_tag[0]     435.3 ps     463.8 ps     430.8 ps     459.6 ps
pool_req_kind[2]    419.5 ps     449.6 ps     411.6 ps     441.8 ps
=================== ============ ============ ============ ============

Both ends of ``pool_req_tag[21]`` run through the same cells
(``u_pool_port.u_request_gate`` and its tree, the register, one inverter);
the request clock's root buffer alone sees 31.5 fF early and 40.7 fF late.
The view's fall table reads 452.1 ps at 5.76 fF, the late figure. A
duplicate timing group with lower values does not help: OpenSTA keeps one
arc of each kind between two pins (a trial in ``sta`` read 454.7 ps early
through the view either way).

Mend (``b3c6da6``)
------------------

``flow/timing_model.tcl`` measures, in the same session as the view, each
output's spread between its latest and earliest arrival, rise and fall
apart, and ``flow/min_view.py`` writes a min view with each
clock-to-output table lowered by it. The top's stages read the view with
``read_liberty -max`` and the min view with ``-min``
(``flow/load_timing.tcl``). Spreads in the routed slice of that build:
largest 33.6 ps at SS (``pool_req_tag[9]``), 21.9 ps at TT, 15.7 ps at FF;
smallest at SS 17.4 ps (``insert_done_valid``). On the top's routed
database with placement estimates, the arc into the pool queue took 391.7
ps early at SS against 423.2 ps with the view alone (31.5 ps after the
0.95 early derate), and 229.8 against 244.5 ps at FF; late delays were
unchanged. ``tests/test_min_view.py`` runs the writer on a small view and
on four bad inputs, on which it must stop.

Build of ``b3c6da6``
--------------------

``RECORD=1 make signoff`` from a clean clone, 2 h 23 min (with other runs
beside it for part of the time). The slice's layout is byte for byte that
of the build of ``72db986`` up to its clock tree (compared), and it signs
off as before: ``SIGNOFF PASS mtt_slice_950`` (28 checks, setup +11.1 ps,
hold +5.1 ps, 40.6 mW) and ``SIGNOFF PASS mtt_slice``.

At the top the hold repairs now see the slices' early outputs. The top's
worst slack at SS and FF together at each ECO round's start, on that
round's extraction:

==================== =============== ===============
round start          setup (ps)      hold (ps)
==================== =============== ===============
after routing        -10.4           -15.5
round 2              -14.9           +4.1
round 3              -9.9            +9.8
round 4              -14.9           +10.0
sign-off             -9.1            +8.4
==================== =============== ===============

Each round repaired setup to +5.4 to +5.8 ps in its own session, with a
pin swap on the miss queue's input logic from ``miss_ready`` (and two Vt
swaps in the first), and the next extraction read the same paths 15 to 20
ps worse. The resizer has no estimated parasitics in the ECO session
(``EST-0027``, wire load models), so a net whose pins a round changes is
timed without its wire until it is routed and extracted.

``SIGNOFF FAIL elbe_mtt_950``: 28 passed; failed:

- slack: setup -9.1 ps at SS, ``miss_ready`` to
  ``u_miss_queue.read_pointer[1]/D``, 7 of 23,548 endpoints; hold +8.4 ps;
- clocks: 62.975 ps of clock slew at TT against 60 on
  ``u_ring_node.u_core_down_sync.stage1/CLK``, in both modes. The
  ring-clock leaf ``clkbuf_3_0__f_ring_clk_regs`` drives that flop 82 um
  below it; the tree stage's far-leaf rule (80 um) took only scan flops as
  sinks, and the synchronisers' stages have no scan.

Power 203.1 mW. ``SIGNOFF FAIL elbe_mtt`` at 850 MHz: 29 passed, failed
clocks alone (the same pin); setup +114.9 ps, hold +8.4 ps, 181.9 mW.

The release run ended ``21 passed, 2 failed`` (the two top sign-offs).
Flat timing passes in all six sessions:

====== ============ ============ ================================================
mode   corner       hold         worst hold path
====== ============ ============ ================================================
func   SS           +5.7 ps      ``u_slice0/u_pool_port.pool_req_bucket[3]`` into
                                 ``u_pool.g_port[0]`` queue entry 1
func   TT           +4.5 ps      ``req_region[8]`` into ``u_lookup_input.u_skid``
func   FF           +5.1 ps      inside ``u_slice2`` (``u_engine.g_half[2]`` into
                                 ``g_half[3]``)
shift  SS, TT, FF   +5.7, +4.5,  as in the functional mode
                    +5.1 ps
====== ============ ============ ================================================

Flat setup reads +0.5 ps at SS in the functional mode. Scan shift, the
floorplan, spare and pin checks and static IR pass at both levels.

``make handoff`` on this build, with the hand-off and view scripts of
``ed67aa8`` (the min view's spreads taken from register paths alone, since
at the top ``ins_ready``'s earliest path starts at ``rst_n`` through a
flop's clear; the slice's spreads and min views are byte for byte those of
``b3c6da6``), collected both levels, wrote the top's views and min views,
and read every view back, the six min views among them, in 567 s. The
build fails the top's sign-off, so this was a trial of the scripts, not a
hand-off.

Build of ``59880e3``
--------------------

Two more changes on ``b3c6da6``: the tree stage's far-leaf rule takes
every flop as a sink, the synchronisers' stages without scan among them
(it put one buffer beside ``u_ring_node.u_core_down_sync.stage1``, its
first action in any build), and the top's ECO repairs setup with a 25 ps
margin in place of 5. ``RECORD=1 make signoff`` from a clean clone; the
slice again signs off at both grades (``SIGNOFF PASS mtt_slice_950`` and
``mtt_slice``, 28 checks each).

==================== =============== =============== =============================
round start          setup (ps)      hold (ps)       the round's own setup repair
==================== =============== =============== =============================
after routing        -10.1           -14.8           31 cells resized (20 Vt), 13
                                                     pin swaps; +6.9 in the round
round 2              -15.8           +4.4            1 resized, 11 pin swaps; +4.0
round 3              -10.6           +6.8            12 pin swaps; +4.1
round 4              -15.9           +7.1            11 pin swaps; +3.5
sign-off             -9.8            +7.3
==================== =============== =============== =============================

The worst path is ``miss_ready`` into ``u_miss_queue.read_pointer[1]`` in
every row. Its cells are the same in each round but one: the NOR gate
``_55685_`` that ``miss_ready_channel`` enters has its two inputs swapped
back and forth (``miss_ready_channel`` on B after routing, on A after
rounds 1 and 3, on B after round 2), and it takes 77.8 ps with the
channel on A against 73.5 ps on B at SS. In the round the swapped nets
have no parasitics (``EST-0027``), so each swap reads better there than
on the next extraction; the larger margin made the first round resize 31
cells but did not stop the swaps. The round's hold repair reported
``u_miss_queue.head_vpn[20]`` at -5.8 to -7.3 ps in the round (``RSZ-0064``,
unable to repair within margin); sign-off reads hold +7.3 ps.

``SIGNOFF FAIL elbe_mtt_950``: 29 passed; failed: slack alone, setup -9.8
ps at SS (``miss_ready`` to ``u_miss_queue.read_pointer[1]/D``, 7 of
23,548 endpoints, -33.9 ps in all); hold +7.3 ps; clock slew passes;
203.1 mW.
``SIGNOFF PASS elbe_mtt`` against the 850 MHz limits on the same layout:
30 passed, setup +114.2 ps, hold +7.3 ps, 181.9 mW.

The release run ended ``21 passed, 2 failed``: the top's sign-off at the
grade, and flat timing in the functional mode at SS, which passes hold
(+6.0 ps, ``u_slice0/u_pool_port.pool_req_tag[28]`` into ``u_pool.g_port[0]``
queue entry 2) and fails setup by 0.2 ps on ``miss_ready`` into
``u_miss_queue.read_pointer[1]``. Flat hold in the other sessions: +11.0 ps
at TT and +5.1 ps at FF, in both modes, and +6.0 ps at SS in the shift
mode. Scan shift, the floorplan, spare and pin checks and static IR pass
at both levels. ``runs/signoff.csv`` holds this run's figures.
