Slice to GDS and its first whole sign-off
=========================================

``make slice-final slice-views`` took ``mtt_slice`` from the routed
database to ``6_final.odb``, its netlist, an OpenRCX SPEF, the GDS (KLayout,
``flow/gds.py``: the DEF with the kit's cell layouts; the SRAMs stay empty
cells) and the views for the top: the abstract and a Liberty model at SS,
TT and FF, each written in a session of its own from the routed database
with the extracted parasitics and an SDC without the port driver.

Detailed routing with 8 threads took 88 minutes. The first pass left
10,099 violations, mostly end-of-line and spacing on M2 and M3 in the SRAM
pin channels, and the router cleared them in eight passes::

    [INFO DRT-0199]   Number of violations = 10099.
    [INFO DRT-0199]   Number of violations = 2002.
    [INFO DRT-0199]   Number of violations = 1466.
    [INFO DRT-0199]   Number of violations = 92.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 196379 um.
    Total number of vias = 248688.

Whole sign-off run
------------------

``signoff run signoff/mtt_slice.toml`` (both modes, every check) on the
database of commit ``2439cfd``. The first run's lines::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    FAIL  electrical   10 of 13 items passed
      fail slew/func/SS: 18 pins over; worst _24964_/A1 0.3417 ns (at most 0.32), _16338_/B2 0.3417 ns (at most 0.32)
      fail slew/shift/SS: 18 pins over; worst _24964_/A1 0.3417 ns (at most 0.32), _16338_/B2 0.3417 ns (at most 0.32)
      fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 0.422 % (at most 0.4), 2.95 mV at u_bank.g_bank[0].u_high.u_macro_clk_buffer (18.657, 118.53)
      fail drop/VSS: 0.41629 % (at most 0.4), 2.91 mV at u_bank.g_bank[0].u_high.u_macro_clk_buffer (18.657, 118.26)
    FAIL  gatesim      0 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=16504 die_area_um2=16274 core_area_um2=15724 cell_area_um2=3440.3
      wire_length_um=1.9638e+05 power_mw=36.231 period_ns=1.176 setup_slack_ns=0.016581
      hold_slack_ns=0.00457
    SIGNOFF FAIL mtt_slice (not signed off): 25 passed; failed: gatesim, ir, electrical

The gate-level failures came from the top's RTL and the testbench, not
from the slice (``assertions_before_reset.rst``). The other misses:

* Slew: 18 pins of long nets reach 342 ps at SS against the 320 ps limit.
  Repair at global route had no slew margin. An ECO on the routed
  database (``repair_design`` with a margin, then incremental routing) is
  the next step.
* Port buffers: the last flop of scan chains 0 to 2 also drives logic, so
  its ``scan_out`` port has no buffer of its own. The stitch stage should
  put a buffer at every scan output.
* IR: 0.42% against the slice's 0.4% at the workload's power, at the SRAM
  clock buffer at the north end of bank 0's pin channel (18.7, 118.5).
  The grid there has not been analysed yet. The SRAM power in this figure
  is the specification's estimate.

Setup (+16.6 ps) and hold (+4.6 ps) pass in both modes at every corner,
and so do the clock checks, including the port registers' spread around
the mean arrival.

With the assertions removed and the testbench mended, the same database
was run again whole, with the misses above listed in ``signoff/pending``::

    PASS  gatesim      24 of 24 items passed, 1002 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN mtt_slice (not signed off): 27 passed; open: ir, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults

Project checks on the same database:

* ``python3 scripts/scan_shift.py mtt_slice --netlist build/mtt_slice/6_final.v``:
  four chains of 1,095 flops, each measured at 1,095 and inverted, 4,380
  scan flops in the netlist, ``SCAN PASS``.
* ``make slice-check CHECK_DB=build/mtt_slice/6_final.odb``: every item
  passes; 62.6% placed without fill, SLVT 489 of 21,164 cells (2.3%).
* ``make slice-ir-static`` on the run's power table: 3.69 mV (0.528%) on
  VDD and 3.64 mV (0.520%) on VSS at 1.25 times the workload's 36.2 mW,
  against the slice's 0.5%, ``IR FAIL`` (estimate: SRAM power from the
  specification's figures).
