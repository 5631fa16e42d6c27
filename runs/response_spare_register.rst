Response spare register
=======================

A trial clock tree of the top (``flow/clock_tree.tcl`` on the placed top,
with slice views written from the slice's clock-tree stage) left setup
repair 140 ps short. Of the 400 worst setup endpoints of ``clk``, 394
started at the ``rsp_ready`` input::

    Startpoint: rsp_ready (input port clocked by clk)
    Endpoint: g_stream[3].u_result_fifo.g_entry[17].u_entry.u_gate.u_icg
    590.0 1144.4 v input external delay
    ...
    -140.4   slack (VIOLATED)

``rsp_ready`` arrives 590 ps into the 1176 ps cycle, and it decided in the
same cycle whether the merge loaded the response register, which popped a
stream FIFO and opened the clock gates of its entries. The clock gates sit
near the root of the tree, about 170 ps ahead of the registers, so these
paths had about 400 ps for the pop logic, the gating check and the wire
from the west edge.

The fix is in ``rtl/top_reorder_buffer.sv``: a spare register behind the
response register takes the next result while the response is held, and
the merge now stops only while the spare is full. ``rsp_ready`` enables the
two registers and the miss queue's push alone. With ``rsp_ready`` high the
spare stays empty, so the latency (10 cycles) and the rate are unchanged.
The specification's section on responses and misses says so.

The first version queued a miss beat as the merge took its response. Three
bench runs then failed, because a miss could leave while its response still
sat in the spare, behind a held hit, which the interface does not allow::

    FAIL  bench        13 of 16 items passed, 67 s
      fail run/test=backpressure: BENCH FAIL backpressure: miss for region b1f vpn 7f295597, expected no miss (cycle 618, 726000)
      fail run/test=random,seed=1: BENCH FAIL random: miss for region 95b vpn cd223a23, expected no miss (cycle 297, 349000)
      fail run/test=random,seed=2: BENCH FAIL random: miss for region 496 vpn d0859233, expected no miss (cycle 1011, 1188000)

The spare now keeps the beat's key and sends it as its response enters the
response register, as before the change; the room in the miss queue is
still checked when the merge takes the response, and no other beat can be
queued in between. ``rsp_ready`` therefore reaches the miss queue's write
enables, a short path that the next top run is to confirm.

Checks on the final RTL (model tests, four-state reset simulation, and
``signoff run signoff/elbe_mtt.toml --only design,bench,coverage,mutants``)::

    34 passed in 10.51s
    FOURSTATE PASS
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 465 s
    figures: bench_hit_latency_cycles=10 bench_lookups_per_cycle=1

The spine grew by one block-grid step (88.56 to 90.72 um, die 357.588 to
359.748 um wide), and the bump map was written again for the new die
(``make top-bumps``).
