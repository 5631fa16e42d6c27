Top clock tree and route, first pass
====================================

``make top-route`` on the top with the response spare register and
without the assertions (commit ``b10c23a``), against the routed slice's
views (abstract and Liberty at SS, TT and FF with their clock-tree arcs).
The spine's four SRAMs get the same clock pin buffers as the slice's, and
the slices are sinks whose insertion delay comes from their Liberty.

Two changes came from a trial tree on the earlier placement (scan in plain
serpentine order, hold repair allowed to cost setup):

======================================== ============= ============= ==============
after the tree, placement parasitics     trial         this run      cause
======================================== ============= ============= ==============
hold endpoints before repair             10,059        2,587         scan chains
hold buffers                             7,964         302           by clock gate
setup at SS after repair                 -154 ps       -0.2 ps       no setup loss
hold at SS / FF after repair             +7.0 / -17.5  +7.0 / +7.7   in hold repair
======================================== ============= ============= ==============

Most trial hold endpoints were shift paths between a free and a gated
branch of the tree, about 150 ps apart::

    0.1  447.1 ^ g_stream[3].u_result_fifo.head_data[3]/CLK
    0.6  597.3 ^ g_stream[3].u_result_fifo.g_entry[19].u_entry.data_out[21]/CLK
  -102.4   slack (VIOLATED)

The top's chains now keep each clock gate's flops together
(``scan_by_gate``), and the top's hold repair may not cost setup, since in
the trial it put HB4 delay cells (144 ps at SS) at the start of the insert
adder::

    71.9  685.2 v u_insert_dispatch.held_vpn[1]/QN (SDFHx1_ASAP7_75t_L)
   144.3  829.5 v hold9280/Y (HB4xp67_ASAP7_75t_R)
  -154.1   slack (VIOLATED)

Global route (``build/elbe_mtt/reports/5_1_global_route_timing.txt``)::

    clock clk: arrival at the registers (late rise, ps), mean 718.0
    all registers             10682  min   650.1  max   795.1  skew  144.9  from mean  -67.9 /  +77.1 ps
    port registers              687  min   655.7  max   790.7  skew  135.0  from mean  -62.3 /  +72.7 ps
    clock ring_clk: arrival at the registers (late rise, ps), mean 394.7
    port registers               79  min   341.5  max   413.7  skew   72.2  from mean  -53.2 /  +19.0 ps
    [INFO GRT-0018] Total wirelength: 542600 um

==================================== =====================
figure                               value
==================================== =====================
setup at SS (clk / ring_clk)         +6.8 / +2072 ps
hold at SS / FF (clk)                +10.7 / +10.0 ps
overflow                             0
hold buffers at global route         328
==================================== =====================

The port registers spread from -62 to +73 ps around the mean. Sign-off's
rule for ASAP7 is 5% of the period (59 ps) or 30 ps, so this is likely a
miss once the top is signed off; the tree builder balances the clock
gates' branches coarsely, as in the slice.

Detailed routing with 12 threads was stopped in its fourth pass at 3,033
violations when the first attempt ended. It was run again from the same
global route (``make LEVEL=elbe_mtt route``, same database, same thread
count) and repeated the first attempt's counts pass for pass, then went on
(``build/elbe_mtt/logs/5_2_detail_route.log``; a slice rebuild and trial
runs shared the machine at lower priority)::

    [INFO DRT-0199]   Number of violations = 22041.   48 min
    [INFO DRT-0199]   Number of violations = 4103.    44 min
    [INFO DRT-0199]   Number of violations = 3033.    34 min
    [INFO DRT-0199]   Number of violations = 240.     32 min
    [INFO DRT-0199]   Number of violations = 69.      14 min
    [INFO DRT-0199]   Number of violations = 12.      31 min (guides tiles, about one core busy)
    [INFO DRT-0199]   Number of violations = 12.       4 min (guides tiles)
    [INFO DRT-0199]   Number of violations = 2.     26 min (stubborn tiles)
    [INFO DRT-0199]   Number of violations = 2.      under 1 min each, three passes
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 33:25:31, elapsed time = 03:54:19, memory = 23076.47 (MB), peak = 27303.25 (MB)
    Total wire length = 448545 um.
    Total number of vias = 539889.
    [INFO ANT-0002] Found 0 net violations.

Most first-pass markers were end-of-line keep-out, spacing and shorts on M2
and M3 (6,303 eolKeepOut on M2 alone), as in the slice's pin channels. The
last passes work on a handful of tiles with one thread busy.

The scan shift simulation ran on the top's netlist after global routing
(written from ``5_1_global_route.odb``) with the slice's final netlist:
``python3 scripts/scan_shift.py elbe_mtt --netlist ... --block-netlist
build/mtt_slice/6_final.v``::

    16  clk           3558      3558  direct    pass
    17  clk           3558      3558  direct    pass
    18  clk           3559      3559  inverted  pass
    19  ring_clk       264       264  direct    pass
    clk: 28195 scan flops in the netlist, chains add up to 28195: pass
    ring_clk: 264 scan flops in the netlist, chains add up to 264: pass
    SCAN PASS: 20 chains

Chains 0 to 15, through the slices, measured 1,095 each. This is not the
final netlist, which detailed routing does not change but which does not
exist yet.
