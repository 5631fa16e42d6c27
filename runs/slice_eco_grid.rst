Slice: ECO stage, scan output buffers and a denser M5 grid
==========================================================

Three misses of the slice's first whole sign-off run (``slice_signoff_first.rst``)
were worked on, each on the final slice database of that run (flow of
``2439cfd``), before the changes went into the flow at ``602bd8d``.

Static IR: M5 straps every 2.7 um
---------------------------------

Sign-off put the worst drop at the north end of the SRAM pin channels
(``u_bank.g_bank[0].u_high.u_macro_clk_buffer`` at 18.7, 118.5 um): the top
rows lie 3.3 um above the last M6 strap, the sign-off feed, and their
current climbs M2 to M5 through one strap in the 10 um channel. A trial
script took the final slice, removed its grid (``pdngen -ripup``), built it
again with other straps and ran ``scripts/ir_static.py`` (1.25 times the
workload's power from the sign-off run's ``power/instances.tsv``; share 0.5%)
on it. The first row is the committed grid, and it reproduces the figure of
``make slice-ir-static``:

==================================== ============ ============
grid                                 VDD          VSS
==================================== ============ ============
M5 5.4 um, M6 5.4 um (committed)     3.69 mV 0.528%  3.64 mV 0.520%
M6 offset 2.0 (straps nearer the top)  3.44 mV 0.492%  3.79 mV 0.541%
M6 pitch 4.887 (25 straps)           3.25 mV 0.464%  3.78 mV 0.540%
M5 pitch 2.7                         1.54 mV 0.220%  3.24 mV 0.463%
M5 pitch 2.7, offset 1.0             1.89 mV 0.270%  3.30 mV 0.471%
M5 pitch 2.7 and M6 offset 2.0       1.46 mV 0.209%  3.34 mV 0.477%
==================================== ============ ============

The M5 pitch of 2.7 um went into ``flow/settings/mtt_slice.tcl``. Its worst
VSS point moved to the clock root buffers at the top of the logic band
(``delaybuf_8_clk`` at 82.7, 34.0 um), under the SRAM row. M6 alone did not
help: its straps are the feed itself, and the drop lies in the rails, the
via stacks and M5. A width of 0.24 um on M5 is not a legal width
(PDN-0114); that trial did not run. The straps take about 6% more of M5,
whose use was 15% at global route. These figures come from the old
placement; the rebuilt slice's own run gives the new ones.

Scan outputs
------------

``scan_out[0]`` to ``scan_out[2]`` failed ``port_buffers``: the last flop of
each chain also feeds logic. ``flow/scan_stitch.py`` now puts a BUFx4 beside
that flop, between its output and the port, where the level's flow
buffers no ports (the slice; the top buffers all of them). On the slice's
global placement all four chains took one.

ECO stage on the routed database
--------------------------------

``flow/eco.tcl`` (``5_3_eco``, between detailed routing and the final
database) reads the routed database, extracts it with OpenRCX and reads
that SPEF at both corners. On the routed slice the extraction gave the
sign-off run's figures exactly: the same 18 slew misses with the worst at
``_24964_/A1`` 341.72 ps, setup slack +16.6 ps and hold +4.6 ps.
The stage buffers any output port that shares its net with logic, runs
``repair_design -slew_margin 10`` and setup and hold repair (which act only
on a miss), legalises only new and resized cells, removes the wires of
their nets and routes those again.

On the routed slice the edits were 3 port buffers, 8 buffers and 2 resized
cells for 7 slew nets: 13 cells, 23 nets to route again. The first trial
then ran ``detailed_route`` on the whole database: the guides that the
database keeps from the first global route made the router route every
net again over the wires already there, and it stood at 355,673 violations
a third of the way through its first pass, when it was stopped. The stage
now clears the guides of every net that is not routed again. A second
trial on the routed slice, with the wires of the four scan output nets
removed and only their guides kept, routed those four nets alone (57
guides, track assignment of 43 wires) and ended its first pass with 200
violations, 136 of them M2 spacing, against none in the database it read;
whether the router's later passes clear them is seen in the rebuilt
slice's own ECO stage. A pass over the whole slice took 57 minutes with 3
threads on a loaded machine.

The rebuilt slice's own ECO stage
---------------------------------

A clean checkout rebuilt the slice with these changes (``make
slice-final slice-views``; the flow of ``958e4e0`` to detailed routing,
which ended at 0 violations after 2 h 56 min on 8 threads, beside other
runs). Its ECO stage found 8 port buffers to add (``pool_req_entry[0..3]``
and ``pool_req_mask[0..3]``, one net each pair, see
``top_signoff_first.rst``; the scan outputs now have theirs from
stitching) and 17 slew nets (11 buffers), 21 cells and 36 nets in all.

- With fillers removed and filled afresh (``ef838be`` and before), the
  routing pass stood at 600,970 violations two thirds of the way through:
  the new decap fillers' M1 met the existing wires. It was stopped.
- Putting the fillers back and filling the rest with ``filler_placement``
  filled over the ones put back (DPL-0033, 431 overlaps).
- The stage now puts back every filler that no new or moved cell covers
  (34,316 of 34,346) and fills each row's free stretches itself (34 new
  fillers); the placement check is clean (``d9af88e``). Its routing pass
  ran from the same routed database in a trial folder
  (``build/exp/eco_test``) and stood at 369,463 violations from 30% to
  50% of its first pass, as the run that filled afresh had (369,392 at
  40%); it was stopped. The fillers are therefore not the cause, or not
  the only one.

So the ECO stage's routing does not work yet. The one trial that routed
only its nets (200 violations after the first pass) read the routed
database, removed four nets' wires and cleared the other guides, with no
extraction, repair, global routing, filler or placement step in the
session. Which of those steps makes the router lay 369,000 violations is
the next thing to find, step by step against that trial. Until then a
level's final database comes from an ECO stage that breaks its routing,
and the flow's ``make final`` must not be trusted past detailed routing.
