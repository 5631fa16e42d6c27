ECO pin access, port clock gates and a third ECO round
======================================================

The run of ``3133b94`` routed the top with no violation, then stopped in
its first ECO round when the incremental detailed route gave
``[ERROR DRT-1231] Pin u_pool.g_ram\[0\].u_bucket.data_out\[185\]/SI does
not have access point``. The register had not been touched by the ECO.

Pin access in the ECO's route
-----------------------------

``flow/eco.tcl`` now runs the incremental detailed route again after a
``DRT-1231``. It unroutes the nets of the named pin's instance, routes
them again globally (``global_route -start_incremental`` and
``-end_incremental``), and runs ``detailed_route`` once more, up to six
attempts. The error's Tcl message holds only its code (``DRT-1231``), so
the router's output is copied by ``tee`` and the pin is read from there.
The first version (``c8646bf``) passed the command to ``tee`` in braces,
so its paths were not substituted and the slice's first round stopped on
``ODB-0269`` (no file ``$out/reports/...``); ``53b97b4`` passes it as a
list.

In the run of ``53b97b4`` the top's first round met the same pin again:

::

    [ERROR DRT-1231] Pin u_pool.g_ram\[0\].u_bucket.data_out\[185\]/SI does not have access point
    ECO: detailed route attempt 1 stopped on DRT-1231 at u_pool.g_ram\[0\].u_bucket.data_out\[185\]/SI;
    the nets of u_pool.g_ram\[0\].u_bucket.data_out\[185\] routed again: clknet_leaf_6_u_pool.g_ram\[0\].u_bucket.gated_clk,
    _03075_, u_pool.g_ram\[0\].read_data\[185\], net1308, _03082_

The second attempt routed. It ended with 39 violations that its later
passes did not clear, and the second round's route, which checks the
whole block, ended with 0. Sign-off's routing, DRC and LVS passed.

Run of 53b97b4
--------------

Clean clone of ``c8646bf``, ``RECORD=1 make signoff``, started at 16:49.
The slice's first ECO round stopped on the ``ODB-0269`` above. The fix
was pulled into the same clone, the slice's final stages were made by
hand (``make slice-final slice-views``) while the top's detailed route
went on, and ``RECORD=1 make signoff`` was started again at 17:32 in the
same build. It redid only the stages whose inputs had changed and ended
at 18:21, 1 h 32 min after the first start. The machine was faster than
the one of earlier runs (top global placement 226 s against 534 s).

The script's own slice sign-off read no lock, since the clone had no
``../shared/lock`` beside it. A link was made and the slice's whole
sign-off run again by hand with ``--record`` while the top's sign-off
ran. The top's ``levels`` check then found no complete slice run in the
folder that was being rewritten, and failed (``mtt_slice: no run of its
own has judged this GDS``). That failure is of this run's order, not of
the design.

=============================== =============================================
check                           result
=============================== =============================================
mtt_slice sign-off              SIGNOFF PASS, 28 checks (setup +1.1 ps,
                                hold +0.6 ps, wire 206,797 um, 36.25 mW)
elbe_mtt sign-off               FAIL: slack, clocks, levels (27 passed)
top hold, func and shift        -14.6 ps SS, -4.8 TT, -4.4 FF, one endpoint:
                                ``req_vpn[5]`` to
                                ``u_lookup_input.u_skid.data_out[5]/D``
top port skew, func, SS         59.3 ps against 58.8, one of 684 port
                                registers (``g_stream[1].u_result_fifo``
                                ``.g_entry[8].u_entry.data_out[36]``)
top setup                       +0.37 ps
top electrical, routing, DRC,   pass
LVS, IR, gatesim, mutants
flat timing                     hold -6.7 ps at SS (func and shift), the
                                same ``req_vpn[5]`` path; setup +0.4 ps;
                                TT and FF pass
IR, project script              VDD 2.30% + 0.22% = 2.52%, VSS 2.20% +
                                0.22% = 2.42% (limit 3%): pass
scan shift, floorplan checks    pass at both levels
=============================== =============================================

Hold at req_vpn[5]
------------------

The input's budget counts from the register nearest the mean clock
arrival, which sign-off takes early (0.508 ns at SS); the skid register
is clocked late (0.610 ns) behind its clock gate and nine delay buffers
that the tree put in to balance the gated branch. Before the second ECO
round the path read -0.5 ps with SS alone loaded and +0.3 ps with SS and
FF loaded together, as the ECO loads them, so the round did not repair
it. The round's routing then shortened the port's wire to ``input7750``
from 20.7 to 16.8 fF, and the path fell to -14.6 ps. The flow's own
timing of the final database with SS alone gives the same -14.6 ps.

Fix: a third ECO round on a fresh extraction (``5_5_eco``), so that what
the second round's routing moves is repaired once more.

Port skew
---------

The late port register sits behind ``ICGx3`` whose output drives four
clock buffers (59 ps at SS), below the same kind of delay chain. The ECO
now steps up the clock gate of each port register that is more than
48.8 ps after the clock's mean arrival (5% of the period less 10 ps) at
any loaded corner, up to ``ICGx5``. The port registers are the endpoints
of the data inputs' fanout and the startpoints of the outputs' fanin (773
at the top; sign-off counts 684 in the functional mode, where the scan
inputs are held). On the final top of this run the step took two gates:

::

    ECO: g_stream[1].u_result_fifo.g_entry[8].u_entry.u_gate.u_icg stepped to ICGx4_ASAP7_75t_R, its port registers 59.9 ps late against 48.8
    ECO: u_miss_queue.g_entry[5].u_entry.u_gate.u_icg stepped to ICGx4_ASAP7_75t_R, its port registers 57.2 ps late against 48.8
    ECO: g_stream[1].u_result_fifo.g_entry[8].u_entry.u_gate.u_icg stepped to ICGx5_ASAP7_75t_R, its port registers 50.3 ps late against 48.8

and the worst port register then stood 48.1 ps from the mean. That trial
ran the step alone on the final database, without the repairs and routing
of a round. The skid registers of ``req_vpn[5]`` are within the window,
so the step does not touch its hold.

Slew buffers
------------

The first round put six ``BUFx4`` after ``_37255_``, one a pass, each for
the same 323.88 ps. The driver's net keeps the extracted wire of the
whole net after an insertion, so its slew reads as before. A driver now
gets one buffer a round; the next round's extraction judges it.

Run of 8b9f0e3: both levels signed off
--------------------------------------

Clean clone of ``8b9f0e3`` with the lock beside it and an empty
``build/``, ``RECORD=1 make signoff``, 8 threads a stage (14 for the
top's detailed routes), started at 18:43 and ended at 20:07, in
1 h 24 min. It ended with ``19 passed, 0 failed``.

::

    SIGNOFF PASS mtt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS elbe_mtt: 30 passed; not applicable: frozen, antenna, rebuilt, record

========================== ================ ===================== =====================
figure                     limit            run of ``53b97b4``    run of ``8b9f0e3``
========================== ================ ===================== =====================
top setup, worst           0                +0.37 ps              +3.8 ps (SS, func)
top hold, worst            0                -14.6 ps (SS)         +1.0 ps (FF)
top port skew, func, SS    58.8 ps          59.3 ps               50.8 ps
top slew, worst            320 ps           pass                  305.4 ps
top routing, DRC, LVS      clean            pass                  pass
top IR, sign-off           2.0%             pass                  1.98% VDD, 1.89% VSS
slice setup / hold         0                +1.1 / +0.6 ps        +1.1 / +0.6 ps
flat timing setup, SS      0                +0.4 ps               +3.8 ps
flat timing hold           0                -6.7 ps (SS)          +5.8 SS, +5.4 TT,
                                                                  +1.0 FF
IR at 1.25 times, total    3.00%            2.52% / 2.42%         2.52% / 2.42%
scan shift                 20 chains        pass                  pass
floorplan and scan checks  all              pass                  13 and 11 pass
top cell area                               7,800.0 um2           7,799.3 um2
top wire                                    488,501 um            488,496 um
top power, workload, TT                     180.6 mW              180.6 mW
========================== ================ ===================== =====================

Stage times of the run: the slice's detailed route 507 s and its three
ECO rounds 269, 338 and 52 s; the top's global placement 257 s, tree
140 + 225 s, global route 221 s, detailed route 783 s, ECO rounds 1157,
462 and 470 s. The slice's sign-off took 697 s beside the top's ECO,
the top's 782 s.

The port gate step took the result FIFO's and the miss queue's gates to
``ICGx5`` over the first two rounds; the miss queue's registers stay
50.8 ps late (within the limit, over the step's margin). The third round
changed five cells and routed 10 nets.

What stays weak
---------------

- The ECO's retry after ``DRT-1231`` runs in the session that the error
  stopped. In this run the first round's second attempt began with 17,051
  violations and stopped at 766 (mostly shorts on M5 and M6) after 64
  passes; the second round's route cleared them (241 to 0). In the run of
  ``53b97b4`` the same attempt left 39. A fresh session for the retry has
  not been tried.
- The slice's hold (+0.6 ps), the top's hold at FF (+1.0 ps) and the top's
  setup (+3.8 ps) leave little margin; a changed tree or route can move
  them by that much, as the second round moved ``req_vpn[5]`` by 14 ps.
- The ECO's hold repair still judges SS with FF loaded beside it, which
  read that port 0.8 ps better than SS alone.
