Top to GDS and its first whole sign-off
=======================================

The top of the first pass (flow of ``b10c23a``, on the slice routed with
the flow of ``2439cfd``) was routed to 0 violations
(``top_route_first.rst``). Its later stages ran one by one with the flow's
scripts at ``d0c9360`` (final database, GDS and the sign-off configuration of that commit), not through make, since make would have rebuilt
the top from scan stitching, whose script had changed for the slice:

- ECO (``5_3_eco``): **not run**. Its routing pass over the whole top was
  estimated at an hour or more, which the time left did not allow, so
  ``5_3_eco.odb`` is a copy of ``5_2_route.odb`` (its log says so). The
  slews, the shift-mode hold miss and the slice-port shorts below are what
  it, or the rebuilt slice, is for.
- ``flow/final.tcl`` (46 s: database, netlist, DEF, OpenRCX SPEF),
  ``flow/gds.py`` (14 s, 109 MB with the slice's GDS), picture
  (``doc/images/elbe_mtt_final.png``).

Whole sign-off run
------------------

``signoff run signoff/elbe_mtt.toml -j 8 --record`` with the slice's views
and GDS given by ``-D``, 48 minutes, most of it in the DRC deck (193 of 962
windows)::

    FAIL  structure    5 of 6 items passed, 87 s
      fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": rsp_status[1]
    FAIL  electrical   7 of 13 items passed, 469 s
      fail slew/func/SS: 63 pins over; worst _40156_/A1 0.39 ns (at most 0.32), _51534_/A1 0.3899 ns (at most 0.32)
      fail slew/func/TT: 14 pins over; worst output8330/A 0.3366 ns (at most 0.32), _62702_/A 0.3287 ns (at most 0.32)
      fail slew/func/FF: 26 pins over; worst _62702_/A 0.3416 ns (at most 0.32), _62728_/A 0.3414 ns (at most 0.32)
      (the same three in the shift mode)
    FAIL  slack        35 of 36 items passed, 479 s
      fail hold/shift/SS: -0.00047 ns (at least 0), rst_n to u_core_reset.stage1/D; 1 of 23137 endpoints miss, by 0.00047 ns in all
    FAIL  crossings    1 of 2 items passed, 483 s
      fail unlisted/func: 190 crossings with no [[crossing]] entry: ...
    FAIL  clocks       15 of 16 items passed, 867 s
      fail port_skew/func/SS/clk: 0.065162 ns (at most 0.0588), u_miss_queue.g_entry[7].u_entry.data_out[15]/CLK at 0.6918, mean 0.6267; 43 of 686 port registers over
    FAIL  lvs          6 of 7 items passed, 871 s
      fail shorts: 16 shorts: pool_req_entry[195] to pool_req_mask[15], pool_req_entry[194] to pool_req_mask[14], ... and 11 more
    PASS  ir           2 of 2 items passed, 1027 s
    PASS  gatesim      24 of 24 items passed, 1087 s
    PASS  mutants      2 of 2 items passed, 2233 s
    FAIL  drc          3 of 4 items passed, 2848 s
      fail rule/M9.W.5: 12 of 'Max. width of M9 : 2000nm' at (221.37, 125.28) in elbe_mtt, (188.37, 125.28) in elbe_mtt, (138.37, 125.28) in elbe_mtt and 9 more; stock blocks have none
    OPEN  levels       0 of 1 items passed, 0 s
      fail mtt_slice: build/signoff/mtt_slice/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL elbe_mtt (not signed off): 22 passed; failed: structure, crossings, drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, record

Passed: lock, placement, size, design, grid, equiv, parasitics, corners,
bench, coverage, power, macros, constrained, exceptions, sdc, routing,
ir, rtl, gatesim, mutants, goals, faults.

=============================== ==================================
figure (report.json)            value
=============================== ==================================
setup slack, worst mode/corner  +10.2 ps
hold slack                      -0.47 ps (shift, SS; func +FF passes)
port skew (clk, func, SS)       65.2 ps, limit 58.8
clock skew / latency            133.5 ps / 626.7 ps
power (workload, TT)            180.6 mW, the slices at 36.23 mW each
IR drop (sign-off, workload)    1.57%, 11.0 mV (passes)
DRC                             12 (M9.W.5)
wire / vias                     448,546 um / 539,889
mutants, control mutants        96.7%, 100%
coverage lines / branches       100% / 99.4%
=============================== ==================================

What each miss is and what answers it
-------------------------------------

- structure: ``rsp_status`` codes 10 and 11 are not used (specification,
  response port), so bit 1 is constant. Listed under ``[[allow]]`` in
  ``signoff/elbe_mtt.toml``.
- crossings: the top's configuration had no ``[[crossing]]`` entries (CI
  runs only lock, design, bench, coverage and mutants at the top). The
  handshake synchronisers, both reset synchronisers and the held control
  and snapshot data are now listed. ``signoff run ... --only
  crossings,structure --out build/signoff/elbe_mtt.crossings`` on the same
  final database: ``PASS structure 7 of 7``, ``PASS crossings 7 of 7``.
  Neither check stands in ``signoff/pending``, since the next whole run is
  expected to pass them; that has not been run.
- lvs: synthesis merged each slice's ``pool_req_mask[3:0]`` with
  ``pool_req_entry[3:0]`` (``assign pool_req_mask[0] =
  \u_pool_port.pool_req_entry[0]$_DFF_P_.Q`` in the slice's netlist), so
  the slice's layout joins two ports that are separate nets at the top.
  The ECO stage now gives each such port a buffer; the slice under this
  top predates it.
- drc: the M9 bump straps are 15 um wide (chosen for IR), and the deck
  allows 2 um on M9. They must become groups of narrow straps.
- clocks: the port registers behind clock gates come late
  (``top_port_clocks.rst``); the clock-tree stage now balances them.
- electrical, slack: the ECO stage, not run here.

The project's own checks on the final top
-----------------------------------------

``scripts/check_floorplan.py build/elbe_mtt/6_final.odb``: 11 passed, 2
failed::

    PASS utilisation: 61.8% placed over the spine without fill, at most 70% before the clock tree
    PASS starting utilisation: 54.7% of the spine, 90.720 x 248.400 um, target 56%
    PASS scan: 4 chains, clk [3558, 3558, 3559], ring_clk [264]; 32 block scan pins on their ports
    FAIL layers: _19719_ runs over a hardened block on M4; g_stream\[0\].u_result_fifo.g_entry\[0\].u_entry.data_in\[0\] runs over a hardened block on M4; ...
    PASS slvt share: 1519 of 43869 cells (3.5%), at most 32%
    FAIL channels: 3 cells other than repeaters in the channels, e.g. _44817_
    PASS bumps: 35 bumps over their M9 straps, 1096 feed points on them

The layer failures are M4 wires of the top that enter a slice's outline;
whether they are only the pin landings or run across has not been looked
at. Three logic cells were placed in the channels between slices.

``scripts/scan_shift.py elbe_mtt`` on the final netlist with the slice's
final netlist: ``SCAN PASS: 20 chains`` (16 through the slices at 1,095
flops, 3,558, 3,558, 3,559 and 264 at the top).

``scripts/ir_static.py build/elbe_mtt/6_final.odb
build/signoff/elbe_mtt/power/instances.tsv`` (1.25 times the workload's
power, fed at the bump map's 552 and 544 feed points on M9)::

    rail  worst mV  worst %  share %         at cells        at SRAMs    at mtt_slice  (mV)
    VDD      13.80   1.971%    2.50%             6.06            7.78           13.80  pass
    VSS      12.60   1.800%    2.50%             8.79            5.75           12.55  pass
      VDD  1.971% + 0.528% = 2.499%  pass
      VSS  1.800% + 0.520% = 2.320%  pass
    IR PASS

The slice's share (0.528%) is its own report on the first-pass slice,
which is over its 0.5%; the total passes the 3% by 0.001 points on VDD.
Every figure rests on the SRAM power estimates.

Flat timing
-----------

``scripts/flat_timing.tcl`` in ``sta`` at SS, TT and FF (func mode): the
top's final netlist with the slice's final netlist in each of the four
copies, each with its sign-off run's SPEF at that corner
(``build/elbe_mtt/reports/flat_timing_CORNER.txt``). Violated paths:

====== ======== ===============================================================================================
corner slack ps path
====== ======== ===============================================================================================
SS     -24.5    setup: scan_in[13] to u_slice3/u_tracker.g_entry[19].tag[17] (SI, through two HB4 hold cells in the slice)
SS     -1.1     setup: u_miss_queue.read_pointer[2] to miss_region[2]
SS     -31.0    hold: u_slice2/u_pool_port.pool_req_entry[2] to u_pool.g_port[2].u_port.u_queue.g_entry[2].u_entry.data_out[88]
SS     -28.6    hold: the same from u_slice2 pool_req_entry[2] to entry 1; then -21.2, -19.6, -18.9 from pool_req_entry[0] and [3]
TT     -10.6    hold: the same path as at SS; four more down to -1.7
FF     -5.5     hold: the same path; -4.6, -1.6 (u_slice0), -1.3 (u_slice3 pool_req_keep to head_data[90])
====== ======== ===============================================================================================

Every hold miss starts at a slice's ``pool_req_entry[0..3]``, the
register that synthesis merged with ``pool_req_mask``: the slice drives
both ports from one net, which the slice's Liberty view, with an arc per
port, does not show, and the top's hold repair relied on that view. The
ECO stage's port buffers on those ports are the answer, with the top's
hold repair against the rebuilt slice. The scan-input setup path is timed
in the functional mode through the slice's shift-mode hold cells.
Clock arrival over both levels (SS): 28,202 registers of ``clk`` from
570.5 to 754.9 ps, mean 649.5; port registers of the top -62.7/+96.5 ps
around that mean; the slices' registers 4,380 each from -79.1 to +25.3 ps.
