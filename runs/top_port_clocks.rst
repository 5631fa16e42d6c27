Top: port registers near the mean clock arrival
===============================================

Sign-off holds every register on a port path, at every corner, within 5% of
the period (58.8 ps) of the mean clock arrival at the level's registers.
The first pass's top clock tree did not: at global route its port
registers spread from -62.3 to +72.7 ps around the mean
(``top_route_first.rst``). A trial script read the clock-tree database of
that pass (``build/elbe_mtt/4_cts.odb``, estimated wires, SS and FF loaded)
and listed every port register's arrival and clock path.

What the tree looks like
------------------------

The registers fall in two groups. Those that the clock reaches ungated sit
on the leaves of the register tree (``clk_regs``) at 645 to 690 ps. Those
behind a clock gate come 75 to 110 ps later: the builder balances the
gate's clock pin against the ungated registers, then builds the gate's
branch below it, a BUFx12f root and a level of BUFx12f leaves::

    641.0  clkbuf_leaf_24_clk/Y (BUFx8_ASAP7_75t_R)
    668.8  delaybuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
    702.2  u_miss_queue.g_entry[7].u_entry.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    741.2  clkbuf_0_u_miss_queue.g_entry[7].u_entry.gated_clk/Y (BUFx12f_ASAP7_75t_R)
    780.5  clkbuf_2_3__f_u_miss_queue.g_entry[7].u_entry.gated_clk/Y (BUFx12f_ASAP7_75t_R)
    785.3  u_miss_queue.g_entry[7].u_entry.data_out[15]/CLK (SDFHx1_ASAP7_75t_L)

Both groups hold port registers: the miss queue's entries and the result
FIFOs behind gates, the input and response registers ungated. Ahead of
both trees the builder strings up to 14 BUFx12f delay buffers to match
the slices' insertion delay from their Liberty views.

Trials
------

All on the same clock-tree database, arrivals at the registers of ``clk``
(late rise, ps, worst of SS and FF):

========================================================== ===================== ==========
change                                                     port registers        all, skew
========================================================== ===================== ==========
none                                                       -74.1 / +70.3         149.5
every gate's clock pin moved up its path by its lateness   -71.3 / +129.6        204.9
tree buffers ahead of gated registers taken out            -54.3 / +65.9         124.9
late gates drive their branch's leaves (ICGx3), early       -37.8 / +47.7        149.5
port registers get a BUFx4 (two rounds)
========================================================== ===================== ==========

Moving every gate's clock pin loaded the nets it moved to (clock-pin slews
of 350 ps) and made things worse; taking out chain buffers helped only
where a chain fed gated registers alone. The last row went into the flow
as ``flow/port_clocks.tcl``, sourced by the top's clock-tree stage
(``port_clock_window`` 40 ps in ``flow/settings/elbe_mtt.tcl``).

Run in the clock-tree stage itself (trial folder, the placed top of the
first pass), balancing before the tree's own repairs gave -37.1/+34.5 ps,
but ``repair_clock_nets`` and ``repair_design`` then moved every arrival
by about 100 ps and left ``u_core_reset.stage2`` 58.9 ps early, against
-59.3/+63.6 ps without balancing; hold repair took 871 buffers against 302.
The balancing now runs after those repairs. Its second round then
stopped on a name that the first round had taken (``dbInst_create``
returns no object for a name in use); names now count over the rounds. A
third trial of the clock-tree stage (``build/exp/top_cts5``, same placed
top) ran all three rounds::

    port clocks: 9 gates with late port registers (9 branch roots and 0 feeding buffers taken out), 55 early groups buffered (242 registers)
    port clocks: 3 gates with late port registers (0 branch roots and 1 feeding buffers taken out), 13 early groups buffered (78 registers)
    port clocks: 2 gates with late port registers (0 branch roots and 0 feeding buffers taken out), 0 early groups buffered (0 registers)
    clock clk: arrival at the registers (late rise, ps), mean 688.7
    port registers              687  min   648.8  max   731.7  skew   82.9  from mean  -39.8 /  +43.1 ps
    port registers               79  min   345.7  max   372.3  skew   26.7  from mean  -17.4 /   +9.2 ps

These are placement estimates before timing repair and routing; the
routed top's sign-off run read 65.2 ps on the tree without balancing,
against -59.3/+63.6 ps at this point of that tree. The trial's timing
repair had not finished when this was written.
