Elbe-MTT interface
==================

Elbe-MTT has three valid/ready ports on the core clock ``clk``. Lookup
requests come in with their responses going back, inserts come in from the
host, and misses go out to the host table fetch engine. The registers sit
on the NIC's register ring, which runs on ``ring_clk``. Inside the block,
the spine drives each of the four slices through the slice ports, which we
also give here because a slice is verified on its own.

Top-level ports (``elbe_mtt``)
------------------------------

============================ ===== ===== ============ ================================
port                         dir   width clock        meaning
============================ ===== ===== ============ ================================
``clk``                      in    1     n/a          core clock, 850 MHz
``rst_n``                    in    1     asynchronous core reset, active low
``ring_clk``                 in    1     n/a          ring clock, 200 MHz
``ring_rst_n``               in    1     asynchronous ring reset, active low
``scan_en``                  in    1     static       scan shift enable
``test_mode``                in    1     static       1 in scan test, where the resets
                                                      bypass the synchronisers
``scan_in``                  in    20    ``clk``, bit scan chain inputs
                                         19 on
                                         ``ring_clk``
``scan_out``                 out   20    ``clk``, bit scan chain outputs
                                         19 on
                                         ``ring_clk``
``req_valid``                in    1     ``clk``      lookup request valid
``req_ready``                out   1     ``clk``      lookup request ready
``req_region``               in    12    ``clk``      region index
``req_vpn``                  in    32    ``clk``      virtual page number
``rsp_valid``                out   1     ``clk``      response valid
``rsp_ready``                in    1     ``clk``      response ready
``rsp_frame``                out   28    ``clk``      frame number, 0 on a miss
``rsp_status``               out   2     ``clk``      00 hit, 01 miss
``ins_valid``                in    1     ``clk``      insert request valid
``ins_ready``                out   1     ``clk``      insert request ready
``ins_op``                   in    1     ``clk``      0 insert, 1 invalidate
``ins_region``               in    12    ``clk``      region index
``ins_vpn``                  in    32    ``clk``      first page
``ins_frame``                in    28    ``clk``      frame of the first page
``ins_pages``                in    2     ``clk``      page count minus one
``miss_valid``               out   1     ``clk``      miss valid
``miss_ready``               in    1     ``clk``      miss ready
``miss_region``              out   12    ``clk``      region of the missed lookup
``miss_vpn``                 out   32    ``clk``      VPN of the missed lookup
``ring_in_valid``            in    1     ``ring_clk`` ring beat valid
``ring_in_data``             in    32    ``ring_clk`` ring beat
``ring_out_valid``           out   1     ``ring_clk`` ring beat valid
``ring_out_data``            out   32    ``ring_clk`` ring beat
============================ ===== ===== ============ ================================

In the RTL ``scan_out`` is 0, because the flow stitches the scan chains.

Transfers
^^^^^^^^^

A transfer on a valid/ready port happens on a rising ``clk`` edge at which
both valid and ready are 1. The sender holds valid and its payload until
the transfer.

``req_ready`` and ``ins_ready`` are driven from flops. Both are 0 from the
clock edge at which the synchronised core reset asserts until the init
sweep and the ``CONTROL`` replay after the reset have finished. The
specification gives the reset sequence in its section Clocks and resets.

Lookups and responses
^^^^^^^^^^^^^^^^^^^^^

The request port can take a lookup in every cycle. ``req_ready`` falls
while the front end is stalled, which happens when the reorder buffer has
no free slot or the lookup's slice has no credit left. The reorder buffer
fills when 256 lookups are in flight, for example while responses are not
taken. At most 260 lookups are accepted and not yet answered.

Each accepted lookup gets one response, and responses leave in request
order. A hit returns the frame in ``rsp_frame`` with status 00. A miss
returns status 01 with ``rsp_frame`` at 0. Status codes 10 and 11 are not
used. ``rsp_ready`` may stay low for any number of cycles, and the block
then holds the response. The latency of a home-bucket hit is derived in
the specification's section Top-level pipeline.

A lookup that misses both home buckets and follows a chain in the pool is
answered one cycle later than in release 1.1, and a chained lookup queued
behind other follows of its slice one cycle later for each of them. The
pool now registers a follow's result before it crosses the spine, a change
after RTL freeze for the 950 MHz grade (design review, section on that
grade, G2). Chained lookups have no latency limit, and the order of the
responses does not change.

Inserts
^^^^^^^

One transfer is an insert (``ins_op`` 0) or an invalidate (``ins_op`` 1)
of ``ins_pages`` + 1 pages from ``ins_vpn`` upward in region
``ins_region``. An insert maps page ``ins_vpn + k`` to frame
``ins_frame + k``, modulo 2^28. An invalidate adds no entry, so its
``ins_frame`` has no effect.

``ins_ready`` is 0 in the cycle after each transfer, because the port
takes a transfer only into an empty input register. The port therefore
takes at most one insert every two cycles. It also stays 0 while the input
register holds an insert that the queue has not yet taken.

Operations on one key are applied in arrival order, and a lookup accepted
``V`` cycles or more after an insert sees its result (specification,
section Ordering rules). An insert that finds no place is dropped and
counted in ``DROPS``. When ``table_full`` is clear and
``CONTROL.full_hold`` is 0, the drop also sets ``table_full`` and latches
its key in ``FULL_VPN`` and ``FULL_REGION``.

Misses
^^^^^^

The miss port carries one beat for each miss response while
``CONTROL.miss_enable`` is 1, with the region and VPN of the lookup that
missed. Misses leave in response order. The miss port is ahead of the
response port by at most the response that is held there. When the miss
queue is full, miss responses wait. The specification's section Responses
and misses gives the depth of the queue and the cycle at which
``miss_enable`` is sampled.

The miss port is unchanged from release 1.1. When the miss queue is empty,
a miss appears on it two cycles after its response appears on the response
port, and a transfer with ``miss_ready`` at 1 shows the next
miss, if any, in the next cycle. ``miss_valid``, ``miss_region`` and
``miss_vpn`` now come straight from the flops of the queue's head register,
a change after RTL freeze for the 950 MHz grade (design review, section on
that grade, G1).

Slice ports (``mtt_slice``)
---------------------------

Every slice port is registered inside the slice, with nothing but a
buffer between the pin and its flip-flop. Every port is on ``clk`` except
``scan_en``, which is static. Pulses are one cycle wide.

For the pool request fields the meaning column names the request kinds
that use the field. Under other kinds the field has no meaning.

======================== ===== ===== ==========================================
port                     dir   width meaning
======================== ===== ===== ==========================================
``clk``                  in    1     core clock
``rst_n``                in    1     synchronous reset from the top's
                                     synchronised core reset
``scan_en``              in    1     scan shift enable
``scan_in``              in    4     scan chain inputs
``scan_out``             out   4     scan chain outputs (0 in the RTL)
``lookup_valid``         in    1     pulse per lookup, sent against a credit
``lookup_tag``           in    32    ``H[41:10]``
``lookup_bucket``        in    8     ``b0 = H[9:2]``
``lookup_page``          in    2     ``vpn[1:0]``
``lookup_id``            in    8     ROB slot
``result_valid``         out   1     pulse per result, returns a credit
``result_id``            out   8     ROB slot
``result_hit``           out   1     1 hit, 0 miss
``result_data``          out   42    ``{14'b0, frame}`` on a hit,
                                     ``{tag, b0, page}`` on a miss
``result_handoff``       out   1     pulse per lookup handed to the pool,
                                     returns a credit
``insert_valid``         in    1     pulse per operation, sent when the
                                     engine is idle
``insert_op``            in    1     0 insert, 1 invalidate
``insert_tag``           in    32    ``H[41:10]``
``insert_bucket``        in    8     ``b0``
``insert_mask``          in    4     pages ``M``
``insert_base``          in    28    base frame of the new entry
``insert_limit``         in    4     displacement limit, 0 to 8
``insert_done_valid``    out   1     pulse when the operation has completed
``insert_done_dropped``  out   1     1 with that pulse if the insert was dropped
``pool_req_valid``       out   1     pulse per pool request, sent against a
                                     credit
``pool_req_kind``        out   3     0 follow, 1 clear, 2 write, 3 append,
                                     4 free
``pool_req_tag``         out   32    follow, clear
``pool_req_bucket``      out   8     follow (``b0``, for the miss result)
``pool_req_page``        out   2     follow
``pool_req_id``          out   8     follow (ROB slot)
``pool_req_mask``        out   4     clear (pages ``M``)
``pool_req_chain0``      out   20    follow, clear (bank 0 meta bits
                                     ``[19:0]``, the length and pointers)
``pool_req_chain1``      out   20    follow, clear (bank 1 meta bits
                                     ``[19:0]``)
``pool_req_keep``        out   1     clear (1 when ``pool_req_ptr`` and
                                     ``pool_req_slot`` name a kept entry)
``pool_req_ptr``         out   9     write, free, and clear with keep
``pool_req_slot``        out   2     write, and clear with keep
``pool_req_entry``       out   64    write, append
``pool_rsp_valid``       in    1     pulse per reply to a clear or an append
``pool_rsp_kind``        in    1     0 clear, 1 append
``pool_rsp_ptr``         in    9     append (the new bucket)
``pool_rsp_fail``        in    1     append (no free bucket)
``pool_rsp_occupancy``   in    16    clear (``[3:0]`` chain 0 pointer 0,
                                     ``[7:4]`` chain 0 pointer 1, ``[11:8]``
                                     chain 1 pointer 0, ``[15:12]`` chain 1
                                     pointer 1)
``pool_rsp_credit``      in    1     pulse when a pool queue entry is freed
======================== ===== ===== ==========================================

The slice registers ``rst_n`` once more, so it enters and leaves reset one
cycle after the pin.

Lookups and results
^^^^^^^^^^^^^^^^^^^

The lookup port has no ready signal. The top holds ``LOOKUPS_IN_FLIGHT``
lookup credits for each slice after reset and sends a lookup only against
a credit. Each lookup leaves the slice once, either as a result
(``result_valid``) or as a hand-off to the pool (``result_handoff``), and
either one returns its credit to the top. The slice cannot be stopped, so
the top takes a result in any cycle. ``result_handoff`` is asserted in the
same cycle as the ``pool_req_valid`` of the follow request that carries the
lookup.

The top must send no lookup until the slice's init sweep has finished
(256 cycles after the slice leaves reset), because the bank belongs to the
sweep until then and the lookups would queue without being served. The
credits alone then no longer bound the bank queue. A sender that keeps all
24 credits busy from the end of the sweep fills at most 20 of the queue's
slots, since a lookup's credit comes back 5 cycles after its bank grant and
the insert engine takes at most one bank cycle in any 9. The top meets the
rule by holding ``req_ready`` low until the sweep and the ``CONTROL``
replay have finished.

Operations
^^^^^^^^^^

The top sends ``insert_valid`` only when the slice's previous operation
has completed, so a slice runs one operation at a time. The operation ends
with ``insert_done_valid``, and ``insert_done_dropped`` is 1 with it when
the insert was dropped. An invalidate is not dropped.

``insert_limit`` is a level, not qualified by ``insert_valid``. It follows
``CONTROL.limit``, with values above 8 sent as 8. It may change while an
insert is in progress, and the slice then applies the new limit from the
search's next step.

Pool requests and replies
^^^^^^^^^^^^^^^^^^^^^^^^^

The slice holds four pool credits after reset and sends a request only
against a credit. The pool returns a credit with a pulse on
``pool_rsp_credit`` when the request leaves the slice's queue in the pool.
When the insert engine and a chained lookup both wait for a credit, the
insert engine's request is sent first. The pool serves each slice's
requests in order. A follow's credit comes back one cycle later than in
release 1.1, because the pool holds the follow until its registered result
has been checked.

Only clear and append requests get a reply, a pulse on ``pool_rsp_valid``
with ``pool_rsp_kind`` naming which. The slice cannot refuse a reply. A
reply and the credit of its request may come in either order.

Register ring
-------------

This node is node 5. The specification gives the header and data beat
formats in its section Register ring. Reads of ring-side registers are
answered at once in every state except a ring reset. Reads of core
registers return status 01 (unavailable) while the core is in reset or
before its first snapshot after a reset. A core register is read-only and
is read from the core's latest snapshot.

========= ================ ==== ==============================================
address   name             kind contents
========= ================ ==== ==============================================
0x00      ``ID``           RO   ``0x4D545401``
0x01      ``CONTROL``      RW   configuration (fields below)
0x02      ``STATUS``       core flags (fields below)
0x03      ``DROPS``        core dropped group operations since core reset
                                (a split insert can count twice)
0x04      ``FULL_VPN``     core VPN of the insert latched with
                                ``table_full``, kept until the next latch
                                or core reset, also while ``full_hold``
                                holds the flag clear
0x05      ``FULL_REGION``  core ``[11:0]`` region of that insert, kept as
                                ``FULL_VPN``, ``[31:12]`` read as 0
0x06      ``LOOKUPS``      core lookups accepted since core reset
0x07      ``MISSES``       core miss responses taken since core reset
0x08      ``INSERTS``      core transfers accepted on the insert port since
                                core reset
========= ================ ==== ==============================================

``CONTROL`` fields:

========== =============== ======= ==========================================
bits       field           default meaning
========== =============== ======= ==========================================
``[3:0]``  ``limit``       8       displacement limit, values above 8 act
                                   as 8
``[4]``    ``miss_enable`` 1       miss beats are sent
``[8]``    ``full_hold``   0       while 1, the table-full flag is held
                                   clear and no key is latched
other      n/a             0       read as written
========== =============== ======= ==========================================

``STATUS`` fields:

========== ================== ==================================================
bits       field              meaning
========== ================== ==================================================
``[0]``    ``table_full``     sticky, set by the first dropped insert
``[1]``    ``open``           the ports are open
``[2]``    ``pool_exhausted`` sticky, set on the clock edge after the first pool
                              reply that refuses an append, which is a reply
                              with ``pool_rsp_valid``, ``pool_rsp_kind`` 1 and
                              ``pool_rsp_fail`` on any slice's port. Cleared
                              only by a core reset.
other      n/a                read as 0
========== ================== ==================================================

``pool_exhausted`` tells a drop for want of a free pool bucket from a drop
at full chains, which both count in ``DROPS`` and may set ``table_full``.
The insert whose append was refused is dropped, and the flag is set before
that drop is counted. Once a read of ``DROPS`` includes the drop, every
later read of ``STATUS`` shows the flag until the next core reset. Neither
``CONTROL.full_hold`` nor a ring reset clears the flag, and it stays set
when later operations free pool buckets.

A write to any register other than ``CONTROL`` returns status 10 and
changes nothing. A read of an address above 0x08 also returns status 10,
with zero data. Counters wrap at 2^32. ``FULL_VPN`` is the first page of
the group operation that was dropped, which after a split is the part that
was dropped.

Where requests meet
-------------------

================================================ ==========================================
case                                             outcome
================================================ ==========================================
lookups of one page, any number                  each answered in request order
lookup and insert of one page                    old or new mapping within the visibility
                                                 bound ``V``, the new mapping after it
two inserts of one key                           applied in arrival order, and the later
                                                 one wins
insert and invalidate of one key                 applied in arrival order
displacement moving an entry a lookup wants      the lookup hits, since the entry is in
                                                 both places until the move ends
insert into a chained bucket and a follow of it  the follow sees the old or the new
                                                 mapping
bucket freed while a follow holds its pointer    the free is served after the follow
two slices on one pool SRAM                      served round-robin, each slice's queue
                                                 in order
lookup and insert engine on one bank cycle       the lookup goes first, unless the insert
                                                 has waited 8 cycles
miss and a full miss queue                       the response waits, and the order is kept
ring write and core reset                        the ring copy takes the write, and the
                                                 core gets it after the reset
two ring writes back to back                     the core ends with the last value
refused append and core reset on one clock edge  the reset wins, and ``pool_exhausted``
                                                 is 0 after it
================================================ ==========================================
