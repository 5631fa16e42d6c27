One-edge core reset, held results and the grade's layout
=========================================================

Two faults of the RTL, found by reading it against the interface
document, are mended for release 1.2, each with bench tests that fail
before the mend, and the grade is laid out and signed off again with
them. Releases 1.0 and 1.1 have both faults (README, release notes).

One-edge core reset
-------------------

``reset_sync`` drove the ports' ready stage from its second flop and the
logic reset from its third. After a pulse of ``rst_n`` that is low at a
single rising edge E0, the second stage is low only between E1 and E2
and the logic reset only between E2 and E3. ``ready_open`` in the
lookup input and the insert dispatch is cleared only by the logic reset,
so ``req_ready`` and ``ins_ready`` came back between E2 and E3, and a
lookup or insert taken there was lost with the reset that followed.

The first mend (``3b895ad``) held the ready stage low while either flop
was low. The bench's mid-traffic test then found a second effect of the
same pulse: the slices take the core reset through a register of their
own, a cycle after the spine, and with a one-cycle logic reset a slice
result of the slices' last cycle out of reset entered the result FIFO of
a spine that already ran. About 450 cycles later the miss port sent
beats for the wrong lookups. The logic reset is now a register of the
second and third stages, low for at least two cycles, and the ready
stage stays low until it rises (``a093037``).

Held results and the visibility bound
-------------------------------------

``top_reorder_buffer`` wrote a stream head into the ROB only while the
next slot's result was missing, or when its FIFO was half full and at
least four slots ahead. With ``rsp_ready`` held, or a miss waiting for
room in the miss queue, the next slot's result was present and stayed
at its stream head, and nothing less than four slots ahead moved. A
chained result at that head stopped the pool's four-entry result FIFO,
the pool stopped serving the slices' queues, and an insert's append or
pool write waited behind a follow of its slice past V = 32,768 cycles.
The merge now writes every stream head, the next slot's included, into
its ROB slot while the next slot's result is present but cannot move
(a registered ``stalled`` flag beside ``starving``). A head that the
response register takes in a cycle is not chosen in it, so a chosen
head is still at its stream head when it is written (``3b895ad``).

Bench tests
-----------

The bench's twelve runs stay as they were, and the tests are added at
the end of two of them.

- ``core_reset`` ends with a one-edge pulse while the table is quiet,
  with a lookup and inserts held at the open ports, and then with twelve
  one-edge pulses in mid-traffic at moving offsets (16 to 31 lookups in
  flight, 2 to 12 of them chained, responses and misses taken at 70% in
  half of the rounds). Each round runs until 300 more lookups are taken.
- ``backpressure`` ends with the held-response case: in every slice a
  bucket pair with eight home keys and four on each chain, ``rsp_ready``
  held at 0, two home hits, eight chained lookups in the other slices,
  a chain-1 lookup in the chosen slice and then an insert that needs an
  append. Lookups of the new key V + 50 cycles later must return its
  frames, which the scoreboard requires once V has passed. The run then
  streams lookups with responses held and requires 256 to 260 taken and
  unanswered.

``signoff run signoff/elbe_mtt_950.toml --only design,bench``:

=========================== ============================================================
RTL                         result
=========================== ============================================================
``d7a1d9d`` (both faults)   ``core_reset``: ports opened 3 cycles after the core reset
                            ended, before the init sweep could finish; ``backpressure``:
                            the four lookups of the new key returned misses (frame
                            ``01005c0`` expected), and 120 lookups taken and unanswered
                            with responses held
``3b895ad`` reset_sync      ``core_reset``: in the first mid-traffic round, a lookup
                            returned another key's frame and the miss port sent beats
                            for the wrong lookups
``a093037`` and later       12 of 12 runs pass; the runs took 14.7 s together
=========================== ============================================================

Three changes to the bench's monitor came with the tests. The scoreboard
flush no longer waits for the bench's own reset flag, since a one-edge
pulse has ended before the logic reset acts. The check that the ports
stay closed until the sweep could end starts at the second edge after
the pin falls, where a one-edge pulse is still legally open before it.
The 8192-cycle check for a missing response does not count cycles in
which the bench holds every response at 0% on purpose. With the existing
stimulus no window at 0% lasted as long, but a stall that spans such a
window and a window with responses taken is now counted only over the
second, which narrows that check.

The test of the held-response case finds the fault only through the
ports. The bench does not see inside the design, so that the pool's
result FIFO fills and the append waits is shown only by the old RTL
failing as described. A mid-traffic one-edge pulse finds the slices'
fault only where a slice result stands in the one bad cycle (8 of the 12
offsets in a probe on ``3b895ad``); the first round fails there.

Mutants and coverage on the final bench (one run each): the top 29 of
30 and 20 of 20 in control, lines 100%, branches 99.6%; the slice 29 of
30 and 20 of 20, lines 100%, branches 99.1%. The two survivors are the
ones listed in the README, and the branches not reached are the
``test_mode`` arms of ``reset_sync``.

Build of ``a0876a0``
--------------------

``RECORD=1 make signoff`` in a clean clone (the layout stages ran from
``3b895ad`` on, in the same build folder, as the RTL and the flow fixes
below came in; each stage was redone where the content of its inputs
changed, which was every stage of both levels, and the bench commits
came in before the sign-off runs).

The first top build stopped in the repair after the tree with
``ODB-0373`` (an iterm connected to the dont_touch net ``ins_valid``).
Probes on that tree database, one move a session: ``CloneMove`` alone
stops at once (it copies the input's channel repeater onto the port
net), while ``BufferMove`` alone ends at -2.3 ps and ``SplitLoadMove``
at -37.0 ps without error. The top's setup repairs now run with
``-skip_gate_cloning`` (``b28a2d6``).

========================================== ==================== ===============
top at SS, the grade                       setup (ps)           hold (ps)
========================================== ==================== ===============
after the tree's repairs                   +0.5                 -39.6 (skid)
after global route's repairs               -26.7 (miss_ready)   +6.1
routed, ECO round 1 start                  -32.3                +1.0
ECO round 1, its own timing after repair   +5.3                 +10.0
round 2 start                              -34.5 (pool SRAM     +9.9
                                           write data)
round 4 start                              +6.8                 +10.0
sign-off ``elbe_mtt_950``                  +6.8                 +10.0
========================================== ==================== ===============

The ``miss_ready`` inputs into the miss queue, which had missed by
about 43 ps in the builds before, met after the first round's Vt swaps
(21 cells to SLVT), and the pending row for them was removed. The
sign-off runs:

- ``mtt_slice_950`` and ``mtt_slice``: ``SIGNOFF PASS``, 28 checks each.
- ``elbe_mtt_950``: ``SIGNOFF FAIL``, 25 passed. ``slack`` failed only
  because nothing failed under the pending row any more. ``routing``,
  ``lvs`` and ``parasitics`` failed on two open nets, ``_00063_`` and
  ``_29410_`` (``_55689_/B on M1 at 208.035 118.628 um does not reach
  _55695_/A``). ``clocks`` failed the clock slew at TT: 62.84 ps against
  60 at ``u_core_registers.u_snapshot.data_out[80]/CLK``, 7 of 11,132
  pins over. Power 186.1 mW.
- ``elbe_mtt`` (850 MHz limits, same layout): ``SIGNOFF FAIL`` on the
  same routing, lvs, parasitics and clock slew items; setup +130.8 ps,
  hold +10.0 ps, power 181.9 mW.

Causes, read on the final database. Each of the first three ECO rounds
swapped the inputs of one cell (``RSZ-0043``), and the round's change
list compared masters alone, so those cells kept the wires of their old
nets; the third round changed nothing else and wrote its database
without routing. The clock pins over the slew limit hang on a leaf of
the snapshot registers' H-tree that stood 56 um from their centre
(``clkbuf_4_2__f_u_core_registers.u_snapshot.gated_clk``: 28 ps at its
output, 67 ps at the pins after M2 and M3 wires); ten more leaves of
the two snapshot trees stood 31 to 47 um away. The ECO now keeps each
pin's net and reroutes the nets of any cell whose pins changed, and
moves a clock leaf buffer whose registers' centre is more than 30 um
away to that centre (``c7586b0``).

The sign-off at the grade counted each slice with 36.39 mW, the figure
of the slice's 850 MHz run, which ended last. ``make signoff`` now names
the slice's run of the same grade (``d41092d``); with it, ``power`` and
``ir`` of ``elbe_mtt_950`` pass at 203.1 mW (run by hand on this build).

The project's checks:

- floorplan and spares, pins against release 1.1, scan shift through
  every chain, static IR of the slice: pass at both levels;
- static IR of the top stopped with ``NameError: tomllib`` and flat
  timing with ``can't read "core_period"`` in all six sessions; neither
  had run to its end at the top since ``c699915``. Fixed in ``6728dbc``
  and run by hand on this build: IR passes, VDD 2.061% + 0.276% =
  2.337% and VSS 2.057% + 0.249% = 2.306% against 3% at 1.25 times
  203.1 mW;
- flat timing then fails hold in all six sessions: -16.2 ps at SS,
  -0.0 ps at TT and -0.5 ps at FF, in both modes, the worst from
  ``u_slice0/u_pool_port.pool_req_tag[21]`` into
  ``u_pool.g_port[0].u_port.u_queue.g_entry[2].u_entry.data_out[24]``.
  Setup reads +1.3 ps at SS in the functional mode. The top's
  sign-off on the slice's timing views reads +11.7 ps of hold on the
  same endpoint. The two agree on the data arrival (685.4 ps flat); the
  cause of the 28 ps is not traced.

Build of ``c7586b0``
--------------------

The ECO rounds and everything after them were built again with the two
ECO fixes, from a copy of the build of ``a0876a0`` with its content
stamps (``RECORD=1 make signoff`` in a clone at ``c7586b0``, which took
``55449d4`` to ``6728dbc`` before its sign-off runs; those change no
flow stage). The slice's first round now reroutes 335 nets against 91,
since a load that a new buffer takes over counts as rewired, so the
slice is a new layout with the same timing views; it signs off as
before. At the top the first round moved the 11 snapshot leaves
(30.8 to 55.9 um) and changed 363 cells.

==================== =============== =============== ================
top at SS, the grade round start     setup (ps)      hold (ps)
==================== =============== =============== ================
round 1              -32.3           +1.1
round 2              -27.8           +7.6
round 3              +3.9            +9.9
round 4              +1.2            +9.7
sign-off             +2.6            +10.0
==================== =============== =============== ================

``SIGNOFF PASS elbe_mtt_950: 30 passed`` (not applicable: frozen,
antenna, rebuilt, record), with setup +2.6 ps and hold +10.0 ps. The
routing, lvs and parasitics checks find no open net, and the clock slew
check passes. ``SIGNOFF PASS mtt_slice_950`` and ``SIGNOFF PASS
mtt_slice``, 28 checks each.

The running ``scripts/signoff_all.sh`` was the version of ``c7586b0``,
so this whole run's power counted each slice at 36.39 mW again (186.1
mW). ``signoff run signoff/elbe_mtt_950.toml --only power,ir`` with the
slice's report of the grade, on the same build, passes both at 203.1 mW.

``SIGNOFF PASS elbe_mtt: 30 passed`` against the 850 MHz limits on the
same layout, with setup +126.6 ps and hold +10.0 ps (181.9 mW, again
with the slices' 850 MHz figure, which is the right one there).
``runs/signoff.csv`` holds this run's figures of all four
configurations.

The release run ended ``17 passed, 6 failed``. The project's checks on
this build: floorplan and spares at both levels (top SLVT 1,774 of
47,429 cells, 3.7%; 87 clusters, 1.50%), pins and bumps as in release
1.1, scan shift through every chain, and static IR (top VDD 2.061% +
0.276% = 2.337%, VSS 2.306%, against 3%) pass. The six flat-timing
sessions fail hold as in the build before: -16.3 ps at SS, -0.2 ps at
TT and -0.6 ps at FF in both modes; setup reads +1.3 ps at SS.

``make handoff`` on this build collected both levels and read every
view back in 424 s, the eight hand-off SDC files among them (each
loaded alone in a plain session, ``clk`` at the grade's period). The
views are of a top that passes sign-off at both grades but fails the
flat hold check above.
