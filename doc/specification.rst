Elbe-MTT specification
======================

Elbe-MTT is the memory translation table of the RDMA NIC. A lookup names a
12-bit region and a 32-bit virtual page number (VPN) and gets back a 28-bit
frame number and a status, in request order. The host loads the table
through a separate insert port. A lookup that misses is also sent out on a
miss port to the host table fetch engine. The block runs at 850 MHz in
ASAP7.

The table is a two-choice (cuckoo) hash table spread over four identical
hardened slices (``mtt_slice``, instances ``u_slice0`` to ``u_slice3``).
Buckets that overflow are extended by chains of buckets from a shared
overflow pool in the top level (``elbe_mtt``). The top level also holds
the hash, the crossbar, the reorder buffer (ROB), the miss queue and the
register ring node.

The RTL, the reference model in ``model/`` and the testbench are written
from this specification. The ports and registers are given in the
Elbe-MTT interface document.

Keys and hashing
----------------

The key of a lookup or insert is the 42-bit value
``K = {region[11:0], vpn[31:2]}``. The low bits ``vpn[1:0]`` pick one of
the four pages of a page group. A group is stored as a whole in one entry,
or in a few entries with disjoint page masks (see below).

The hash ``H = hash(K)`` is a bijection on 42 bits. It is computed in two
pipeline stages from four xor-shift rounds and two fixed bit permutations.
A left shift is taken modulo 2^42, and a right shift fills with zeros.

.. code-block:: text

   stage 1   a = K ^ (K << 7) ^ (K << 19)
             b[i] = a[(11 * i) mod 42]        for i = 0 .. 41
             c = b ^ (b >> 5) ^ (b >> 17)
   stage 2   d[i] = c[(5 * i) mod 42]
             e = d ^ (d << 3) ^ (d << 13) ^ (d << 29)
             H = e ^ (e >> 11) ^ (e >> 23)

Each round can be inverted. A round with left shifts only changes each bit
by lower bits, so we undo it bit by bit from bit 0 upwards. A round with
right shifts only is undone from bit 41 downwards. For example, ``e`` is
rebuilt from ``H`` as ``e[i] = H[i] ^ e[i+11] ^ e[i+23]`` for ``i`` from 41
down to 0, taking bits above 41 as zero. The permutations are undone with
the inverse multipliers (11 * 23 = 1 and 5 * 17 = 1, modulo 42). The miss
port thus computes the key as follows.

.. code-block:: text

   e[i] = H[i] ^ e[i+11] ^ e[i+23]             for i = 41 down to 0
   d[i] = e[i] ^ d[i-3] ^ d[i-13] ^ d[i-29]    for i = 0 up to 41
   c[j] = d[(17 * j) mod 42]
   b[i] = c[i] ^ b[i+5] ^ b[i+17]              for i = 41 down to 0
   a[j] = b[(23 * j) mod 42]
   K[i] = a[i] ^ K[i-7] ^ K[i-19]              for i = 0 up to 41

Terms with an index outside 0 to 41 are zero.

Each bit of ``H`` depends on 11 to 27 bits of the key, which spreads
sequential and strided pages evenly over the slices. For 4,096 keys from a
random start with any stride of ``2^j`` groups (``j`` = 0 to 30), no slice
gets more than 16 keys above its even share.

The fields of ``H`` are used as follows.

============== ============ ==========================================
field          bits         use
============== ============ ==========================================
slice          ``H[1:0]``   which slice holds the key
``b0``         ``H[9:2]``   home bucket in bank 0
tag            ``H[41:10]`` stored in the entry
============== ============ ==========================================

The home bucket in bank 1 is ``b1 = b0 ^ fold(tag)``, with
``fold(tag) = tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24]``. An entry's
other bucket therefore follows from its bank, bucket and tag alone.
Because the hash is a bijection, (slice, bank, bucket, tag) names a single
key. Pool entries carry no owner, since the home bucket that the chain
hangs from supplies the rest of the key.

Entries, buckets and meta words
-------------------------------

An entry is 64 bits.

=========== ========= ==============================================
bits        field     meaning
=========== ========= ==============================================
``[63:32]`` tag       ``H[41:10]`` of the key
``[31:4]``  base      frame of page 0 of the group, modulo 2^28
``[3:0]``   mask      bit ``p`` set when page ``p`` of the group is mapped
=========== ========= ==============================================

An entry with a zero mask is free. A lookup of page ``p`` hits an entry
when the tags are equal and ``mask[p]`` is set, and it returns ``base + p``
(modulo 2^28). When the frames of one group are not contiguous, the group
is held in several entries with the same tag and disjoint masks. At most
one entry maps a given page.

A bucket is four entries (256 bits), and slot ``s`` occupies bits
``[64s+63:64s]``. In a slice bank, slots 0 and 1 are held in the first
``fakeram_256x128`` of the bank and slots 2 and 3 in the second. A write
therefore rewrites one 128-bit half, two entries, at once.

Each bank bucket has a 32-bit meta word in the bank's ``fakeram7_256x32``,
which is read together with the bucket.

============ =========== ==================================================
bits         field       meaning
============ =========== ==================================================
``[1:0]``    length      pool buckets chained from this bucket, 0 to 2
``[10:2]``   pointer 0   first chained pool bucket
``[19:11]``  pointer 1   second chained pool bucket
``[23:20]``  occupancy 0 bit ``s`` set when slot ``s`` of the first chained
                         bucket is in use
``[27:24]``  occupancy 1 the same for the second chained bucket
``[31:28]``  reserved    written as zero
============ =========== ==================================================

Pointers and occupancy beyond ``length`` are not read. The occupancy
there is zero, and a pointer may still name a released bucket. A pool pointer is 9 bits. Bit 8 picks the pool SRAM (A or B), and
bits ``[7:0]`` give its row. A pool bucket has the same 256-bit layout as a
bank bucket. After a core reset the init sweep writes zero to all rows of
the table SRAMs, and the table starts empty with no chains.

Slices and banks
----------------

Each slice holds two banks of 256 buckets. That is 2,048 entries or 8,192
pages per slice, and 32,768 pages in the home buckets of the whole table.
A lookup reads bucket ``b0`` of bank 0, bucket ``b1`` of bank 1 and both
meta words in one cycle. All six macros of the slice take part in each
access, which leaves the slice one bank cycle per clock. That cycle goes to
the init sweep, a lookup read, or an insert engine read or write.

Lookup path
^^^^^^^^^^^

Lookups enter the slice's tracker, which has ``LOOKUPS_IN_FLIGHT``
entries. The parameter allows 8 to 24. The design is built with 24, the
value that brings the slice nearest its planned 25,000 cells. The top
keeps one credit per tracker entry for each slice and sends a lookup only
against a credit, which is why the slice needs no ready signal. A tracker
entry is freed when the lookup leaves the slice, either as a result on the
``result_`` port or when the pool takes it over (``result_handoff``). The
top returns the credit one cycle after a hand-off, or when it takes the
result out of its FIFO for that slice. That FIFO therefore cannot
overflow.

The compare stage checks all eight candidate entries of the two home
buckets and ORs the bases of the matching entries into the result. Two
entries can match the same page only while a displacement holds two
identical copies of one entry. (The commit in step 4 below does not leave
two different entries for one page.) The OR therefore does not mix two
frames.

On a miss with no chain on either home bucket, the result is a miss. On a
miss with a chain, the lookup waits in the tracker for a pool credit and
is then handed to the pool with the chains of both meta words.

Insert engine
^^^^^^^^^^^^^

Each slice has one insert engine, which runs one insert or invalidate at
a time from start to end. The top sends a slice its next insert only after
the previous one has completed (``insert_done_valid``). An operation names
a key (tag and ``b0``) and a page mask ``M`` of one or more pages inside
one group. An insert also names the base frame.

An operation ends with the pages ``M`` cleared from all other entries of
the key's group, in both home buckets and in both chains. An insert adds
one new entry (tag, base, ``M``). The steps are as follows.

1. Read both home buckets and meta words. Entries of the key's tag whose
   mask lies inside ``M`` count as free for the placement below, because
   step 4 clears them.

2. Choose the new entry's place. The choices are tried in this order:

   - the lowest free slot of bank 0's home bucket
   - the lowest free slot of bank 1's home bucket
   - a displacement path (next section)
   - the lowest free slot of a chained bucket, found from the meta
     occupancy, with bank 0's chain first and pointer 0 before pointer 1
   - a new pool bucket appended to the shorter chain (bank 0's on a tie),
     when that chain is shorter than 2

   When none of them exists, or the pool has no free bucket, the insert is
   dropped. No entry is added, but step 4 still clears the pages ``M``,
   and the drop counter counts the drop. If the table-full flag is clear
   and ``CONTROL.full_hold`` is 0, the key is latched and the flag is set.

3. Write the new entry. A pool slot is written by a pool write request,
   and its occupancy bit reaches the meta word with the clear's reply in
   step 6. A new pool bucket is written by an append request, whose reply
   gives the pointer. The meta word of the chain's home bucket is then
   written with the new length, pointer and occupancy. A home slot is
   written in step 4.

4. Commit. Read both home buckets again, and write all four bucket macros
   in one bank cycle. The write clears the pages ``M`` from each entry of
   the tag except the new one, and puts the new entry in its home slot if
   it has one. A lookup therefore sees either the old or the new mapping
   of a page, and never both or neither.

5. If either home bucket has a chain, clear the pages ``M`` in the chains
   by a pool clear request. The request names the new entry's pool place,
   if any, so that it is kept. It is sent only after all lookups that read
   the bank before the commit have left the tracker. Since the pool serves
   each slice's requests in order, any chain-follow that might still need
   the old pages finishes first.

6. The clear's reply gives the occupancy of each chained bucket. The engine
   writes the new occupancy into the meta words and shortens a chain whose
   last bucket is now empty. It does this repeatedly, and a chain of two
   empty buckets goes to length 0. Each removed bucket is released by a
   pool free request. Like the clear, a free request waits until all
   lookups that read the old meta word have left the tracker.

An invalidate is the same operation with no new entry, and steps 2 and 3
are skipped. An invalidate is not dropped.

Displacement
^^^^^^^^^^^^

A displacement path makes room in a full home bucket by moving entries to
their other home bucket. The path starts at the key's bank 0 bucket. Step
``i`` (``i = 1, 2, ...``) takes the entry in slot ``(i - 1) mod 4`` of the
current bucket as the victim. It reads the victim's other bucket, which is
bucket ``b ^ fold(victim tag)`` in the other bank. If that bucket has a
free slot, the path is complete. Otherwise it becomes the current bucket
and the search goes on.

Each step makes three checks, in this order:

1. If the victim's other bucket is already on the path, the path fails.
2. If that bucket has a free slot, the path is complete.
3. If the path has as many moves as the displacement limit, the path
   fails. The limit is ``MAX_DISPLACEMENTS`` = 8, or ``CONTROL.limit``
   when that is lower.

A limit of ``L`` allows at most ``L`` moves, and a limit of 0 allows none.
With a limit of 0 the search does not start.
A path thus never visits a bucket twice and has at most
``MAX_DISPLACEMENTS`` moves. A failed path changes nothing, and placement
goes on to the chains.

The host may write ``CONTROL.limit`` at any time, also while a search is
running. Each step checks the limit in force at that step. After a lower
limit is written, the first step that finds no free slot fails the path if
the path has as many moves as the new limit or more.

The path is written from its free end backwards. The last victim is
written into the lowest free slot, then each earlier victim into the slot that
the later one left. The commit (step 4) writes the new entry into the
first victim's slot. Each move reads the pair of buckets it touches in one
bank cycle (they are in different banks) and writes the changed half in
the next, so that no write uses a stale copy. Until the slot it left is
overwritten, a moved entry stands in both of its home buckets with the
same contents. The key therefore stays visible throughout.

Bank arbitration
^^^^^^^^^^^^^^^^

Lookups get the bank first, in arrival order. The exception is an insert
engine request that has waited 8 cycles. It takes the next bank cycle, and
the waiting lookup stays in the tracker. This starvation limit of 8 is the
base of the insert-visibility bound. For the first 256 cycles after a core
reset, the bank belongs to the init sweep.

Top-level pipeline
------------------

Without contention, a lookup that hits its home bucket passes these
stages, counted in core cycles from the request handshake to the response.

====== ============ =========================================================
stage  where        work
====== ============ =========================================================
1      top          request input register
2      top          hash stage 1 and the slice bits of the full hash, ROB
                    slot allocated
3      top          hash stage 2, slice credit check from a flop
4      slice edge   lookup input register in the slice
5      slice        bank arbiter and SRAM address, read by the macros at
                    the edge
6      slice        256-bit read data registered beside the macros
7      slice        eight tag compares, hit select
8      slice edge   frame add into the result output register
9      top          merge register
10     top          ROB head bypass into the response register
====== ============ =========================================================

The response is valid 10 cycles after the request handshake, four under
the limit of 14.

A lookup that misses both home buckets and follows a chain has no latency
limit. The pool registers its result beside the compare, so the follow asks
for the merge in the second cycle after its last compare (section Overflow
pool), one cycle later than in release 1.1.

Crossbar and merge
^^^^^^^^^^^^^^^^^^

Lookups go to slice ``H[1:0]`` against that slice's credits. The merge
takes results from five streams, the four slices and the pool. Each stream
has a FIFO in the top, sized for all the lookups that the stream can have
in flight, so a slice sees no back-pressure.

Each cycle the merge takes the result for the ROB head, if one is waiting
and can move, straight to the response register. A stream head that is not
for the ROB head is written into the ROB only when it may hold up other
results. That is the case while the ROB head's result is missing, or when
its FIFO is half full and it is at least four slots ahead of the head. A
pool result always counts as such. Writing every other result at once would
take the bank cycles that the in-order reads need, and with that scheme the
ROB filled up at 0.92 to 0.95 lookups per cycle. The next two slots are read
ahead from the banks.

The ROB head's result cannot move while the spare register is full, or
while it is a miss and the miss queue has no room. Every stream head, the
ROB head's own result included, is then written into its ROB slot, one a
cycle. The streams and the pool's result FIFO thus keep draining while the
response port is held, and the pool goes on serving the slices' inserts.
The front end then stalls only when 256 lookups are in flight.

Reorder buffer
^^^^^^^^^^^^^^

The ROB has 256 slots of 64 bits in two ``fakeram7_128x64`` banks, with
even slots in one and odd slots in the other. Slots are allocated in
request order. A slot holds the status and either the frame or, for a
miss, the hashed key's tag, ``b0`` and page with the slice number. The
miss port rebuilds region and VPN from these by the inverse hash. Valid
bits are kept in flip-flops.

Each bank does one access per cycle. A read's data is registered in the
cycle after the read, because the macro output is only valid then. Reads
go in slot order and so alternate between the banks. A write to the bank
that is being read waits in a small write buffer. One completion write and
one in-order read per cycle are therefore sustained.

Responses and misses
^^^^^^^^^^^^^^^^^^^^

Responses leave in request order. The response register has a spare
register behind it, which takes the next result while ``rsp_ready`` holds
the response. The response register stops taking results only while the
spare is full, and results then go on into the ROB. ``rsp_ready``
arrives 590 ps into the cycle, and with this arrangement it drives the two
registers alone, not the stream pops or their clock gates. With
``rsp_ready`` held high the spare stays empty and the latency is
unchanged.

A miss response also puts the lookup's region and VPN into the miss queue
(8 entries). The queue feeds the miss port, and misses thus leave in
response order. A beat is queued as its response enters the response
register. The miss port is therefore ahead of the response port by at most
the response held there. While ``CONTROL.miss_enable`` is 1, a miss
response waits while the miss queue is full, and later results go on into
the ROB. When ``CONTROL.miss_enable`` is 0 as a miss response leaves the
merge, no miss beat is sent for it, while beats already queued are still
sent.

A miss passes two staging registers, which undo the two stages of the hash,
before it is queued. The eight entries count both of them, so the room
flag that the merge sees is 1 only while fewer than eight misses are
staged or queued. The flag is registered and leaves out the pop of the
current cycle, because ``miss_ready`` arrives late.

The miss port is driven straight from the queue's head register
(``u_miss_queue.head_valid``, ``head_region`` and ``head_vpn``), which
holds the oldest miss, is one of the eight entries and has no clock gate.
The seven entries behind it are gated registers that refill the head. When
the queue is empty, a miss goes from the second staging register directly
into the head, so a miss reaches the port two cycles after its response
reaches the response port. ``miss_ready`` only enables the head's load, and
the data to load is chosen from flops. A miss is written into an entry
behind the head whenever the head is occupied, whether or not it pops in
that cycle, to keep ``miss_ready`` away from the entries' clock gates. When
the head does pop, the same miss also goes into the head and is taken out
of the entries again at once.

The head register is a change after RTL freeze for the 950 MHz grade (the
design review's section on that grade, G1). Before it, the port was driven
through a read pointer and an 8:1 multiplexer over the gated entries, and
that path and the 145 um of the east channel did not fit the port's 412 ps
inside the block at 1.052 ns. The port's cycles are the same as before.

Inserts
^^^^^^^

An insert names a VPN, a page count (``ins_pages`` + 1) and the frame of
its first page. ``ins_op`` 0 is an insert and 1 an invalidate, which is
split in the same way. With ``p0`` = ``ins_vpn[1:0]``, the insert dispatch
splits an insert that crosses a group boundary into two group operations:

- pages ``p0`` to 3 of the first group, with base ``ins_frame - p0``
- the rest, in pages 0 upward of the next group (VPN group plus one,
  modulo 2^30), with base ``ins_frame + 4 - p0``

Operations are queued in arrival order, in three queue entries and a
dispatch register, four in all. They are hashed after the queue (the first
round in the dispatch register) and dispatched in that order, each to its
slice once the slice's previous operation has completed.

Overflow pool
-------------

The pool holds 512 buckets in two ``fakeram7_256x256`` SRAMs, with a
512-bit free map and a find-first allocator. It serves five kinds of
request from the slices. Each slice has a request queue of four entries in
the pool and holds four pool credits. The pool serves each slice's queue
strictly in order, one request at a time, and interleaves the four slices
round-robin on each SRAM. A credit is returned on ``pool_rsp_credit`` when
its request leaves the queue.

========= ==================================================================
request   action
========= ==================================================================
follow    Search the chains of both home buckets for an entry with the
          lookup's tag and page bit, bank 0's chain first and pointer 0
          first, and stop at the first hit. The result goes straight to
          the ROB merge.
clear     In each chained bucket, clear the pages ``M`` from the mask of
          each entry with the tag, except the kept place. Tag and base are
          left as they are. Write back each changed bucket, and reply with
          the occupancy of all four chained buckets (zero for absent ones).
write     Write one entry into one slot of a chained bucket (read, modify
          and write the bucket).
append    Allocate the free bucket with the lowest pointer, and write it
          with the entry in slot 0 and zero in the other three slots.
          Reply with its pointer, or with a failure when no bucket is free.
free      Return a bucket to the free map.
========= ==================================================================

A chain-follow step takes one cycle. In it, the registered pool bucket data
goes through four tag compares, hit select, arbitration among the slices
and the next SRAM address, which is registered into the SRAM at the end of
the cycle. A follow therefore takes two cycles per chained bucket read,
plus the wait for its turn on the SRAM.

A follow's hit and frame are registered beside the compare of each SRAM
(``u_pool.g_ram[N].u_follow``) and reach the follow's port in the next
cycle, which we call the check cycle. The next read does not wait for the
check, because the port asks for it in the compare cycle already. A follow
that hits drops the one read it may have been granted in the compare or
the check cycle, and a follow whose last bucket is compared waits for the
check before it asks for the merge. Each follow therefore holds its port
one cycle longer than the step alone would need, and its result reaches the
ROB merge one cycle later. A follow queued behind others of its slice
starts one cycle later for each of them. The home-bucket path is not
affected.

The registered result is a change after RTL freeze for the 950 MHz grade
(the design review's section on that grade, G2). Before it, the compare
and the frame add fed the port's result register across the spine in the
same cycle, the top's worst path at 850 MHz and about 118 ps short at
1.052 ns.

The extra cycle does not add to any buffer. The slice's pool credits come
back when a request leaves its queue, so they come back later and cannot
overrun the queue. The pool result FIFO is pushed only while it has room,
and each lookup keeps its ROB slot and its place in the response order
until its result arrives. The port still serves its slice's requests one
at a time and in order, so a clear or free behind a follow starts only
after the follow's check, as the bucket reuse rule below needs. The new
control flops (``following`` beside each compare, ``checking`` in each
port) are reset with the core logic, and the result register has a clock
gate and no reset, like the compare fields.

Pool bucket reuse
^^^^^^^^^^^^^^^^^

A pool bucket is released by a free request only after all lookups that
may hold its pointer have been handed to the pool (step 6 above), and the
pool serves the slice's requests in order. Any chain-follow that may still
use the pointer has thus finished before the bucket can be allocated
again, and a follow cannot read another key's entry through a stale
pointer. Pointers to a bucket are held only by the slice that owns it.

Pool exhaustion
^^^^^^^^^^^^^^^

The pool refuses an append only when its free map is empty, and the insert
that asked for the bucket is then dropped (step 2 of the insert engine).
In ``DROPS`` and ``table_full`` such a drop looks the same as a drop at
full chains, where no append is tried. The host has to tell the two apart
to choose between resizing the pool and rehashing, so the top keeps a
pool-exhausted flag, read as ``STATUS.pool_exhausted``.

The flag is a flip-flop in the core's register block, ``pool_exhausted``.
It is set on the clock edge after a reply on any slice's port with
``pool_rsp_valid``, ``pool_rsp_kind`` 1 (append) and ``pool_rsp_fail``
all at 1, and it is cleared by the core reset alone. The set term must
include the valid and the kind. ``pool_rsp_fail`` has no reset and keeps
its value between replies, so on its own it would set the flag again
after a core reset that followed a refused append.

The flag has no clock gate or pipeline register of its own, so that the
change can be made on metal from spare cells. It is set several cycles
before the top counts the drop that follows the refusal, because the
slice still commits the operation first (step 4 of the insert engine).
Any snapshot that
counts the drop therefore also shows the flag.

Ordering rules
--------------

* Responses leave in request order, and misses in response order.
* An insert, invalidate or displacement does not make a present page
  invisible to a lookup. A lookup returns only a frame that was mapped to
  its page at some time during the lookup.
* Operations on one key are applied in arrival order.
* A lookup accepted ``V`` = 32,768 cycles or more after an insert or
  invalidate was accepted sees its result, provided the insert was not
  dropped. A lookup accepted earlier sees the old or the new mapping. This
  is the insert-visibility bound, derived below.
* When lookups to one page meet an operation on it inside that window,
  the order between them is free.

Insert-visibility bound
-----------------------

``V`` is a worst case built up from the arbiter's starvation limit, not a
typical figure. A lone insert on an idle table is seen after about 30
cycles. Each term assumes that the queues ahead of the operation are full
and that any lookup that may take the bank or the pool before it does so.
The figures are for ``LOOKUPS_IN_FLIGHT`` = 24, the value the design is
built with. A smaller tracker shortens the drains.

================================ ========================================= ========
term                             worst case                                cycles
================================ ========================================= ========
bank access of the insert engine 8 cycles of waiting, the access, and 3    12
                                 cycles until its data is registered
one pool request                 4 chained buckets, each read in 2 cycles  40
                                 plus 3 turns of other slices, and the
                                 write-backs of a clear
bank part of one operation       30 accesses (home read, 8 search reads,   360
                                 8 moves of 2, commit of 2, meta writes)
pool write or append             4 requests ahead in the slice's queue     200
                                 and its own
drain before the clear           24 lookups waiting for the pool, each     960
                                 one request
clear itself                     one request                               40
one operation until its clear    sum of the four rows above                1,560
whole operation                  plus a second drain (960), the frees and  2,590
                                 the meta writes (70)
operations ahead of it           4 in the insert queue, 1 in the split     15,540
                                 register and the one its slice is
                                 running, each a whole operation
front end                        input, split and hash registers           4
================================ ========================================= ========

The operation itself until its clear, the operations ahead and the front
end add up to 17,104 cycles. We round this up to ``V`` = 32,768 (2^15).

Since the follow result is registered beside the compare, a follow holds
its port one cycle longer. It writes nothing back, while a clear spends an
SRAM cycle on the write-back of each of its buckets, so a follow still fits
the 40 cycles of the pool request row and the bound is unchanged.

Clocks and resets
-----------------

``clk`` runs at 850 MHz (1.176 ns) and ``ring_clk`` at 200 MHz (5 ns). The
two clocks are asynchronous to each other. In the ``shift`` mode both run
at 100 MHz with ``scan_en`` at 1.

Each reset input is sampled by a two-flop synchroniser in its clock
domain, and both assertion and release are synchronous. When the
synchronised core reset asserts, ``req_ready`` and ``ins_ready`` fall at
that clock edge, and the logic behind them is reset one cycle later. They
stay at 0 until the logic reset has ended, also when the pin was low at a
single clock edge, and then until the sweep and the replay have finished.
No width of the reset pulse is required. A transfer accepted on the edge
before is discarded by the reset along with
the other lookups in flight, and no response is given for it. Both clocks
must run while their reset is asserted. For scan test, ``test_mode``
routes the reset inputs past the synchronisers.

A core reset alone has these effects:

* All lookups and inserts in flight are discarded. The ROB, the queues,
  the pool free map, all counters, the table-full and pool-exhausted flags
  and the latched key are cleared.
* The init sweep writes zero to each bucket, meta and pool row
  (256 cycles).
* The ring node replays ``CONTROL`` into the core.
* The ports then open. ``req_ready`` and ``ins_ready`` rise only after the
  sweep and the replay have both finished.

A ring reset alone returns the ring registers to their defaults and sends
the default ``CONTROL`` into the core, which keeps working throughout.

Register ring
-------------

The ring is a valid-only, 32-bit, unidirectional bus on ``ring_clk`` that
passes through all nodes of the NIC. Each node forwards each beat that it
does not consume through one register, one ring cycle later. The
forwarding register has no reset, so beats for other nodes pass during a
ring or core reset.

A transaction is two beats in consecutive ring cycles, a header and a data
beat. An empty beat (kind 00) has no data beat. The header holds these
fields.

=========== ========= ====================================================
bits        field     values
=========== ========= ====================================================
``[31:30]`` kind      01 read request, 10 write request, 11 response,
                      00 empty
``[29:24]`` node      target node, 5 for this node
``[23:22]`` status    in responses only, 00 done, 01 unavailable,
                      10 no such register or read-only
``[21:8]``  reserved  zero in a response
``[7:0]``   address   register number
=========== ========= ====================================================

A read or write request for node 5 is consumed, and the node sends a
response in the same two ring slots. The response header has kind 11, the
status, the address and node 5. The data beat that follows carries the
register's value for a read. For a write it carries the written value,
also when the write is refused. All other beats are forwarded unchanged.

The node consumes nothing during a ring reset, while a core reset does not
stop consumption. After ``ring_rst_n`` rises, the node consumes again from
the fifth rising ``ring_clk`` edge. While the core is in reset, writes
update the ring-side copy of ``CONTROL``, and reads of the core's
registers return status "unavailable" with zero data.

The registers are listed in the Elbe-MTT interface document, section
Register ring. ``CONTROL`` is the only configuration register. Its master
copy is the ring-side register, with a dirty flag that a write sets.
Whenever the crossing is idle and the flag is set, the value is loaded
into a held-data register and sent to the core by a request/acknowledge
toggle handshake, and the flag is cleared. Back-to-back writes therefore
end with the last value in the core. A core reset, seen in the ring
domain, sets the flag again, and so does the end of a ring reset. This is
how the replay happens. A ``CONTROL`` write acts in the core within 10
ring cycles of its data beat, and a read of a core register returns
values at most 10 ring cycles old. After a ring reset the node waits four ring cycles
before it starts a transfer.

Status and counters cross the other way by the same scheme. The core sends
snapshots continuously, and the ring-side copies are updated when a
snapshot arrives. Held-data registers have no reset, only the toggle flops
do.

A snapshot carries every core register in one 175-bit word, held in the
core (``u_snapshot`` in the core's register block) and copied into the
node. The pool-exhausted flag sits at the top, in bit 174, so that adding
it moved no other bit of the snapshot or of the node's read multiplexer.

=============== ======================== =====================
snapshot bits   contents                 read as
=============== ======================== =====================
``[0]``         table-full flag          ``STATUS[0]``
``[1]``         ports open               ``STATUS[1]``
``[33:2]``      drop counter             ``DROPS``
``[65:34]``     latched VPN              ``FULL_VPN``
``[77:66]``     latched region           ``FULL_REGION[11:0]``
``[109:78]``    lookup counter           ``LOOKUPS``
``[141:110]``   miss counter             ``MISSES``
``[173:142]``   insert counter           ``INSERTS``
``[174]``       pool-exhausted flag      ``STATUS[2]``
=============== ======================== =====================

Both ``STATUS`` flags live in the core, so a ring reset clears neither.
The node's copy has no reset either, and after a ring reset core reads
answer "unavailable" until the next snapshot arrives.

Test
----

All flip-flops except the two-flop synchronisers (``reset_sync`` and
``bit_sync``) are scan flip-flops. Chains
do not mix clock domains. There are four chains in each slice, three in
the top's core domain and one in the ring domain, 20 at the top ports. At
the top ports, ``scan_in[3:0]`` carry ``u_slice0`` chains 0 to 3, and so
on up to ``u_slice3`` on ``scan_in[15:12]``. The top's core chains are on
``scan_in[18:16]`` and the ring chain is on ``scan_in[19]``. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with their test enable on
``scan_en``.

Floorplan
---------

The die is 357.6 x 250.6 um. The four slices sit two by two around a
north-south spine, each with its pin edge facing the spine. The east
slices are therefore mirror copies about the vertical axis, and the south
slices about the horizontal one.

========== ============ ================ ===================================
instance   orientation  lower-left (um)  SRAM row
========== ============ ================ ===================================
u_slice0   R0           (0, 129.6)       north edge
u_slice1   MY           (223.1, 129.6)   north edge
u_slice2   MX           (0, 0)           south edge
u_slice3   R180         (223.1, 0)       south edge
========== ============ ================ ===================================

The spine is 88.6 um wide and holds all top cells and SRAMs. Pool A is
placed at its north end at MY and pool B at its south end at R180, so that
both pool pin edges face east. The two ROB SRAMs stand back to back across
the centre line. The two channels between the north and south slices are
8.6 um wide and hold only repeaters. Requests and responses enter in the
west channel mouth, and inserts and misses in the east one (M4 and M6).
Every input that crosses a channel gets a planned repeater (BUFx6f) in an
island of 26 rows and 40 sites inside its channel, under an M5 strap pair
that joins the island's rails to the channel's M6 straps: the insert
inputs and ``miss_ready`` in the east channel's island, 44.4 um from the
die's east edge (77 repeaters), and the request inputs and ``rsp_ready``
in the west one's, whose east end is 45.3 um from the west edge (46
repeaters). Each island row fills its places from its tap on, so that
every repeater's n-well reaches a tap; the rest of the island is
blocked. Driven by the port's driving cell alone over the channel's 137 to
145 um, the insert inputs read up to 460 ps of slew, and ``req_vpn[18]``
374 ps after the base's ECO rounds had routed it again. The outputs run
from the port buffers at the spine's end of the channel to their pins.
The ring enters on the north edge, and clocks, resets and scan on the south
edge.

Sizes follow from the synthesised areas at 56% starting utilisation. For
this figure, standard cells and macros are taken over the placeable core,
and for the top over the spine alone.

* Slice. 2,483 um2 of standard cells at ``LOOKUPS_IN_FLIGHT`` = 24 plus
  6,320 um2 of SRAM outlines, over 0.56, gives about 15,700 um2, a die of
  134.5 x 121.0 um. The SRAM row sets the height (84 um of macro plus the
  logic band below it).
* Spine. 6,017.8 um2 of cells plus 6,308.3 um2 of SRAMs over 0.56 gives
  22,011 um2, which at the slices' combined height of 248.4 um is 88.61 um
  wide. The spine takes 88.56 um, the width on the 2.16 um block grid just
  below it, so that it starts at 56.0% and not under the target. The die
  is then 357.588 x 250.584 um (89,606 um2).

The slice's 398 pins besides its supplies (397 signals and ``clk``) are
on M4 only. Its die height is chosen so that the M4 tracks map onto
themselves under mirroring, since M4 and M6
cannot both be symmetric with the kit's track offsets. Slices route on M1
to M6 and the top on M2 to M7. M8 and M9 carry power alone.

Spare cells
^^^^^^^^^^^

Both levels carry spare cells, so that a functional change after release
can be made on the metal layers alone. They stand in clusters, placed
right after global placement and ahead of scan stitching and the clock
tree. A cluster goes on every tile of logic, 16 um square in the top's
spine and 18 um in the slice, at the area centroid of that tile's cells.
Every logic cell then lies within 14 um of a cluster's centre, the
slice's pin-edge column and SRAM pin channels included. The channels
between the slices are closed to placement and hold no spares.

============================ ===== ==========================================
cell                         count use
============================ ===== ==========================================
``INVx1``                    2     inverter
``BUFx2``                    1     buffer, or a delay on a hold path
``NAND2x1``                  2
``NOR2x1``                   2
``AOI21x1``                  1
``OAI21x1``                  1
``AO22x1``                   1     with an inverter on the select, a 2:1 mux
``TIELOx1``, ``TIEHIx1``     1, 1  ties of the cluster's gates and flops
``SDFHx1``                   1     scan flop on ``clk``
``SDFHx1``                   1     scan flop on ``ring_clk``, top clusters
                                   within 20 um of a ring-domain flop only
============================ ===== ==========================================

The gates' inputs are tied to the cluster's own tie cells (``NOR2x1`` and
``OAI21x1`` high, the rest low) and their outputs are left open. Gates and
ties are ``dont_touch``. The spare flops are scan flops with D tied low and
their enable on ``scan_en``. They are stitched into the chains of their
own clock, the ring-clock ones into chain 19, so the full-scan rule and
the chain checks hold before and after a change, which then rewires D
alone. The flops are left out of the clock tree while it is built. Each then
gets a clock buffer of its own, fed from the nearest pin of a leaf of its
clock's tree that drives flops with no clock gate above them, where one
lies within 30 um, and otherwise from the nearest pin of any net of that
tree that no clock gate drives (nets that feed clock gates included),
below the clock port's own net. A spare on such a net is clocked ahead of
the ungated flops, by up to a clock gate and its branch, and a change
that uses it as a register must allow for that. The buffer stands beside
its pin and drives the wire to its flop, and a tree net takes at most
three such buffers. As sinks of the tree the flops deepened the slice's
register tree by one level and made its port registers 134 ps late at
global routing; hung on the slice's few ungated leaves directly, or
through buffers beside the flops that chained onto one leaf, their clock
pins or that leaf's missed the clock slew limit.

A cluster is 1.33 um2, or 1.69 um2 with a ring-clock flop. The spares are
held to 1 to 2% of each level's cell area.

Clock trees
-----------

Each level builds its tree from its ``clk`` port, and the top also from
``ring_clk``. The tree builder balances the clock gates' branches against
the ungated registers. Clock wires are estimated on M5 and route on the
signal layers.

Flops of a leaf that lie more than 30 um (slice) or 80 um (top) from the
leaf's buffer get a clock buffer of their own beside them, fed from that
leaf, with the other far flops within half that reach of the farthest.
At the top, 30 um put buffers on the miss queue's gated leaves and made
its port registers 80.8 ps late at SS (limit 58.8). The tree builder
spreads some leaves over a long stretch, and the long wire then carries
one buffer input instead of the flops. Without the rule, one slice
leaf's two far flops read 96.9 ps of clock slew at typical (limit 60)
once its routed wire had grown from 70 to 125 um, and at the top a
ring-clock synchroniser 125 um from its leaf buffer read 154 ps.

An SRAM's clock pin is driven by a buffer placed beside it, which the
tree builder takes as a sink of the register tree. Measured after the
trees of the 950 MHz grade (SS, placement parasitics), the top's SRAMs are
clocked within 20 ps of the mean arrival at the flops, and the slice's
bucket SRAMs about 40 ps after it. Earlier trees clocked the SRAMs up to
200 ps before the flops, and the plan of the grade still assumed so. The
pool's step ends at the pool SRAMs' address and write pins, while their
read data has more than 600 ps in hand, so the pool SRAMs are clocked at
least 40 ps after the mean arrival. Buffers in front of their clock pins
give the lag, and the hold repair covers their 50 ps of input hold.

At the top, each slice is a sink of the tree whose insertion delay comes
from the clock-tree arcs of its Liberty view. This balances the slices'
registers against the spine's. The registers on port paths must lie within
5% of the period of the mean arrival at every corner.

Power grid and IR budget
------------------------

Bumps sit on a 50 um grid, 7 x 5 over the die, with VDD and VSS in a
checkerboard and 16 um pads. The map is generated into
``flow/bumps/elbe_mtt.bumps``. Under each bump column run a VSS group
(west) and a VDD group (east) of five 2 um M9 straps every 4.5 um, because
a single wide strap breaks the kit's M9 width rule. M8 straps 2 um wide
every 8 um cross them. Over each slice the top's grid has M7 straps of
its own, a VDD and a VSS strap of 0.544 um every 2.7 um, with vias down
to the slice's M6 supply pins and up to M8 at each crossing; in the
spine and the channels the M7 straps stand every 5.4 um. (Release 1.1
had M7 every 5.4 um over the slices too; at the 950 MHz grade most of the
top's drop lay in the slices' M6 pins between straps.) In the spine, M5
and M6 straps with M1 and M2 rails feed the cells. Each bump feeds the
straps of its group that lie under its pad.

The limit is 3% per rail at 1.25 times the peak-workload power. Static
drop is linear in current, so at the workload's power the allowance is
2.4%. At 850 MHz we share it as 2.0% for the top (bumps to slice pins)
and 0.4% for the slice (its pins to its cells), which is 2.5% and 0.5% at
1.25 times the power. The 950 MHz grade shares it as 2.1% for the top and
0.3% for the slice, at the grade's own power (the 850 MHz figures scaled
with the clock, SRAMs at 1.118 times the figures below). SRAM power is taken at full activity from the per-macro
figures of the requirements (4, 7, 2 and 1.5 mW, 94 mW in all). A drop
figure that includes it is therefore an estimate. The sustained workload
keeps a bank busy about a third of the cycles (lookups a quarter, inserts
the rest), well below the full-activity figure.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C), and hold at FF as well, with 5% OCV
and 10% on the SRAMs, whose only timing view is typical. Port budgets are
the requirements' and count from the mean clock arrival at the port
registers.

Each slice port meets a flop inside the slice, so a slice boundary shares
one period between the top's wire and the slice. The top needs about
250 ps for clock to output, dispatch or merge gating and up to 150 um of
repeated wire. The slice needs about 150 ps for the edge buffer, the wire
to its port register and setup. We give the slice 700 ps outside on each
port, which leaves it 441 ps after uncertainty, and each side keeps at
least 290 ps in hand.
