Slice clock tree and global route
=================================

``make slice-route`` runs ``flow/clock_tree.tcl``, ``flow/global_route.tcl``
and ``flow/detail_route.tcl`` on the legal placement of ``mtt_slice``. The
clock tree stage now loads SS and FF together, so setup is repaired at SS
and hold at FF, and it reports the clock arrival at all registers and at
the port registers (``flow/clock_report.tcl``).

SRAM clocks
-----------

With the first tree the six SRAMs sat on the tree builder's macro branch,
up to 200 ps after the flops. Two other ways were tried on the same
placement before the one that was kept:

======================================= ================== ======================
SRAM clock pins                         hold endpoints     hold buffers
======================================= ================== ======================
macro branch (first tree)               not repaired       n/a
buffer at the pin, moved after the      3,055              4,351
tree to the nearest ungated flop's leaf
buffer at the pin, on the root          3,012              3,518
======================================= ================== ======================

Moved to a leaf, the buffer's input wire from a leaf 100 um away put the
SRAM clock at 584 ps against 378 ps at the launching flops, and every SRAM
input then needed about 170 ps of hold delay::

    53.4  441.3 ^ clkbuf_leaf_7_clk_regs/Y (BUFx8_ASAP7_75t_R)
   140.8  582.1 ^ u_bank.g_bank[0].u_low.u_macro_clk_buffer/Y (BUFx4_ASAP7_75t_R)
    50.0  642.5   library hold time
  -169.3   slack (VIOLATED)

The kept version leaves the buffer on the root net, where the tree builder
treats it like a clock gate. The SRAMs are then clocked about 200 ps ahead
of the flops, which covers their 50 ps hold at every corner and costs
their write paths the same amount of setup, which they have. The remaining
hold endpoints are the input ports and scan inputs, from the skew between
gated and ungated branches.

Clock arrival after the tree (late rise at SS, placement parasitics)::

    all registers   4380  min 362.7  max 475.3  skew 112.7  from mean -80.5 / +32.2 ps
    port registers   390  min 408.3  max 472.1  skew  63.8  from mean -34.9 / +28.9 ps

``-balance_levels`` gave the same tree to the picosecond. The earliest
registers are the banks' read registers behind their clock gates.

Global route
------------

The first global route held clocks to M4 to M6 and kept back the stock
quarter of every layer. It ended without overflow only after 20 extra
iterations, and the detours cost 405 ps of setup and 413 ps of hold. One
clock leaf into the pin channel of bank 1 had its buffer 40 um from its
nine flops and was routed round the SRAM row::

    9   62.3   11.4   18.7  349.0 ^ clkbuf_4_7__f_u_engine.g_half[3].half_clk/Y
              989.2  328.9  677.9 ^ u_engine.g_half[3].data[41]/CLK

Two probes on the same tree, each judged at global route:

====================================== ============ ============ ===========
global route                           setup (SS)   hold         wire
====================================== ============ ============ ===========
clocks M4-M6, 0.25 on every layer      -790 ps      -413 ps FF   291 mm
clocks M4-M6, 0.2 on M2-M3, 0.1 above  -441 ps      -185 ps SS   n/a
clocks M2-M6, 0.25 on every layer      -280 ps      -57 ps FF    n/a
====================================== ============ ============ ===========

Both changes went into the stage together. With clocks on M2 to M6 and
0.2/0.1 adjustments the route needed no extra iterations, and repair on the
global-route parasitics closed setup and hold at both corners::

    Total          1607198        340775           21.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 238650 um
    final |  0 | 158 | 21 | 0 | 0 | +0.0% | 33.384 | 0.0 | 0.0 | 0 | u_engine.path\[7\]\[0\]/D
    final |  0 | 142 |  0 | +0.1% | 10.008 | 0.000 | u_tracker.g_entry[17].chain0_q[5]/SI

==================================== =====================
figure (``5_1_global_route_timing``)  value
==================================== =====================
setup at SS                          +33.4 ps
hold at SS / FF                      +16.7 / +10.0 ps
clock skew, all registers            94.4 ps
port registers from the mean         -40.6 / +23.5 ps
overflow                             0
==================================== =====================

The port registers still spread 64 ps, against the sign-off rule of 5% of
the period or 30 ps around the mean on ASAP7. That is left for the next
tree.
