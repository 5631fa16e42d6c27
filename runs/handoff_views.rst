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
