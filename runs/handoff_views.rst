Hand-off views and their read-back
==================================

``make handoff`` (``scripts/handoff.py``) collects each level's views
from a finished ``make signoff`` build, writes the top's own abstract and
Liberty (one corner a session, as the slice's), reads every view back
with the tool that takes it, and writes a manifest of sizes, checksums,
the commit and the run only when every read passes. It first compares the
files with the checksums in the sign-off run's record and stops on a
database, GDS, SDC or slice view that differs from what was signed.

It ran on the build of ``94f3bda``, which is not signed off (both
sign-off runs read FAIL, which the manifest records):
``make handoff HANDOFF_BUILD=<that build> HANDOFF_OUT=<scratch>``, exit 0
in 6 min 18 s with two sessions at a time.

============================== ===================== =====================
read-back                      ``mtt_slice``         ``elbe_mtt``
============================== ===================== =====================
LEF and Liberty (OpenROAD with BLOCK 134.514 x       359.748 x 250.584 um,
the kit's LEF and Liberty)     120.984 um, 398 ports 313 ports
                               in LEF and each
                               Liberty
netlist (OpenSTA)              21,158 instances      43,900 instances
SPEF per corner                every loaded net      every loaded net
                               annotated             annotated
func and shift SDC             read, no warning      read, no warning
GDS (KLayout)                  127 cells, M1 to M6   167 cells, M1 to M9,
                                                     slice placed 4 times
============================== ===================== =====================

The SPEF of the three corners is one OpenRCX extraction under three
names, since the kit has one rule set; the manifest says so. The top's
Liberty needs the slice's Liberty in its session, or the 32 scan ports
that pass through the slices get no arcs (452 timing groups without it,
500 with it at SS); ``flow/timing_model.tcl`` reads a level's block
views.

Each read was seen to fail on a broken copy, with the views otherwise
intact (exit status 1, no manifest):

=============================== =================================================
broken view                     what the read-back printed
=============================== =================================================
top GDS cut in half             ``KLayout: Unexpected end-of-file``
slice LEF cut in half           ``[ERROR ODB-0292] LEF data ... is discarded``
top FF Liberty cut at 90%       ``[ERROR STA-0164] ... syntax error``
top SS SPEF cut mid-line        ``... elbe_mtt_SS.spef line 2092594, syntax error``
slice TT SPEF cut between nets  ``mtt_slice_TT.spef leaves 1886 drivers without
                                parasitics``
empty slice shift SDC           ``mtt_slice.shift.sdc defines no clock``
missing top shift SDC           ``Error 340: ... cannot open``
=============================== =================================================

The read-back found every shape of the 120 cells that the top shares with
the slice twice in the top's GDS: the stream read the kit's cell layouts
and then the slice's GDS, which holds them again, and KLayout added the
second copy to the first. ``flow/gds.py`` now lets each cell read replace
the one of that name; streamed again from the same build, the top's GDS
held 391 repeated shapes against 11,748 before, all of them repeats that
the DEF and the kit's own layouts already carry.

Not covered: an SDC cut exactly at a line break with its clock lines kept
reads cleanly, and only the checksum comparison of a normal run catches
it (``--read-back-only`` skips that comparison).

Hand-off of the signed-off build of 8b9f0e3
-------------------------------------------

``make handoff`` first stopped at once on that build: its own guard
refused the default folder ``build/handoff`` as lying in the build's
files, since it counted ``build/`` itself among the folders that the
hand-off must not write into. ``06c8e38`` refuses only ``build/`` itself
and the levels' and sign-off's folders. The fixed script was pulled into
the run's checkout, which changed no file that the build reads, and
``make handoff`` then collected both levels and read every view back in
138 s:

::

    PASS elbe_mtt_lef_lib (14 s)
    PASS elbe_mtt_netlist_spef_func (55 s)
    PASS elbe_mtt_netlist_shift (10 s)
    PASS mtt_slice_lef_lib (15 s)
    PASS mtt_slice_netlist_spef_func (34 s)
    PASS mtt_slice_netlist_shift (8 s)
    PASS mtt_slice_gds (1 s)
    PASS elbe_mtt_gds (6 s)
        mtt_slice: 4 copies, 114 cells under it, drawn as in mtt_slice.gds

The manifests name the checkout's commit at hand-off time, ``06c8e38``,
with ``runs/signoff.csv`` modified by the run's ``RECORD=1``; the
databases were built by ``8b9f0e3``, which differs from it only in
``scripts/handoff.py``. After the change the guard still refuses
``--out build/elbe_mtt/handoff_test`` and ``--out build`` (exit 1, tried
on the same build).

Hand-off of release 1.1 (build of b208ae4)
------------------------------------------

``make handoff HANDOFF_OUT=<scratch>`` in the checkout of the release run
of ``b208ae4``, on that run's build (final top ``elbe_mtt_eco``, read
under ``--folder elbe_mtt=elbe_mtt_eco``, the Makefile's default).

The first attempt failed the netlist and parasitics read-back of both
levels, and wrote no manifest::

    FAIL mtt_slice_netlist_spef_func (19 s, logs/mtt_slice_netlist_spef_func.log)
    Error: handoff_netlist.tcl, 52 mtt_slice_SS.spef leaves 340 drivers without
      parasitics (spare_0_ao22x1_0/Y spare_0_aoi21x1_0/Y spare_0_bufx2_0/Y
      spare_0_invx1_0/Y spare_0_invx1_1/Y) and 0 in part

The spare gates' outputs are left open and have no net. OpenSTA gives the
name ``NULL`` for the net of such a pin, and ``scripts/handoff_netlist.tcl``
compared it with an empty string only, so it counted those outputs as
loaded nets without parasitics. It now treats ``NULL`` as no net, like a
net that reaches nothing else, and counts the spare cells among the
unloaded drivers on its own line. The fixed script was copied into the
run's checkout, which changes no file that the build reads, and the
hand-off ran again, exit 0 in 146 s (views 66 s, read-back 77 s, two
sessions at a time)::

    PASS elbe_mtt_lef_lib (15 s)
        elbe_mtt.lef: class BLOCK, 357.588 x 250.584 um, supplies GROUND VSS POWER VDD
        elbe_mtt_SS.lib: 313 ports, as in the netlist
    PASS elbe_mtt_netlist_spef_func (59 s)
        elbe_mtt.v: 47131 instances, 48123 nets, 313 ports
        elbe_mtt_SS.spef: every loaded net annotated; 793 drivers reach no load,
          755 of them spare cells' (others: 38, u_reorder_buffer.g_bank[0].u_ram.u_macro/rd_out[45] ...)
        elbe_mtt.func.sdc: clocks clk ring_clk
    PASS elbe_mtt_netlist_shift (11 s)
    PASS mtt_slice_lef_lib (17 s)
        mtt_slice.lef: class BLOCK, 134.514 x 120.984 um, supplies GROUND VSS POWER VDD
        mtt_slice_SS.lib: 398 ports, as in the netlist
    PASS mtt_slice_netlist_spef_func (34 s)
        mtt_slice.v: 22051 instances, 22672 nets, 398 ports
        mtt_slice_SS.spef: every loaded net annotated; 348 drivers reach no load,
          340 of them spare cells' (others: 8, u_bank.g_bank[0].u_meta.u_macro/rd_out[28] ...)
    PASS mtt_slice_netlist_shift (7 s)
    PASS mtt_slice_gds (1 s)
        123 cells as written, top cell mtt_slice, 35 layers, shapes on M1 to M6, V1 to V5
    PASS elbe_mtt_gds (6 s)
        178 cells as written, top cell elbe_mtt, 47 layers, shapes on M1 to M9, V1 to V8
        mtt_slice: 4 copies, 123 cells under it, drawn as in mtt_slice.gds

TT and FF read the same as SS. The unloaded drivers other than the spare
cells are SRAM read bits that the logic does not use (the reorder buffer
banks' bits 45 and up at the top, the meta SRAMs' bits 28 to 31 in the
slice).

Manifest excerpt (sha256 shortened to 16 digits; every row names commit
``b208ae41f03e``, with ``runs/signoff.csv`` and
``scripts/handoff_netlist.tcl`` modified in the checkout):

================== =========== ================ ======================================================
file               bytes       sha256           sign-off state in the manifest
================== =========== ================ ======================================================
elbe_mtt.gds       111,126,790 07fd413aea432e7b judged by the sign-off run of elbe_mtt (PASS)
elbe_mtt.v         6,794,560   6abc44c2d3274acb the netlist that the sign-off run (PASS) wrote
elbe_mtt_SS.spef   93,207,821  04f04abb70502d1f made by the sign-off run (PASS); TT and FF the same
elbe_mtt.lef       53,400      7be74e2890ca66b5 made from the database that the sign-off run judged
elbe_mtt_SS.lib    250,422     e001da5b4634d017 the same; TT c08482451ce35c70, FF d4f01575ef6f0035
mtt_slice.gds      36,019,588  227bdb9b08276e87 judged by the sign-off run of mtt_slice (PASS)
mtt_slice.v        2,835,677   78a49bebe213af4b the netlist that the sign-off run (PASS) wrote
mtt_slice_SS.spef  40,871,638  5ffcd2a25ee8c420 made by the sign-off run (PASS); TT and FF the same
mtt_slice.lef      68,354      cc3c99bee71c38c4 made from the database that the sign-off run judged
mtt_slice_SS.lib   354,880     1297b2ffafe44693 the same; TT e206e8cb6adb0077, FF 8aac559487709d54
================== =========== ================ ======================================================

The fixed read-back was seen to fail on a bad input once more: with the
slice's TT SPEF cut before its 15,706th of 22,438 nets (a copy of the
hand-off folder, ``scripts/handoff.py --read-back-only``), it exited 1 with
``mtt_slice_TT.spef leaves 6733 drivers without parasitics (_15144_/Y
...) and 0 in part``, while the unbroken SS file of the same run read
as above.

Hand-off of release 1.1 (build of 10258a9)
------------------------------------------

``make handoff HANDOFF_OUT=<scratch>`` in the clean-checkout release run
of ``10258a9``, its checkout brought to ``87a0e7b`` (records only since),
on that run's build: every view of both levels read back, exit 0 in
159 s (views 78 s, read-back 78 s). The manifests name ``87a0e7b`` with a
clean tree. The read-back lines equal those of the build of ``b208ae4``
above, but for the top's netlist, ``47107 instances, 48099 nets, 313
ports`` (its tree differs). Manifest excerpt:

================== =========== ================
file               bytes       sha256
================== =========== ================
elbe_mtt.gds       111,156,930 e5b11d430565a22a
elbe_mtt.v         6,792,535   bbe9fa5bea39ed82
elbe_mtt_SS.spef   93,267,050  3ae5fad77176e83f
elbe_mtt.lef       53,400      7be74e2890ca66b5
elbe_mtt_SS.lib    250,420     50dcf611c01a91d4
mtt_slice.gds      36,019,588  2e2dd03087f79c4a
mtt_slice.v        2,835,677   78a49bebe213af4b
mtt_slice_SS.spef  40,871,638  b320bcec84589766
mtt_slice.lef      68,354      cc3c99bee71c38c4
mtt_slice_SS.lib   354,880     1297b2ffafe44693
================== =========== ================
