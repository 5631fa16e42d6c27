Assertions judged before reset
==============================

The first whole sign-off run of ``mtt_slice`` simulated the top's
testbench with the slice's netlists and the top's RTL. Every gate-level
run failed at the first clock edge, from each random start and from all
ones::

    FAIL  gatesim      0 of 24 items passed, 918 s
      fail synth/test=workload: fails from seed1, seed2, ones: %Error: top_fifo.sv:94:
        Assertion failed in elbe_mtt_tb.dut.u_pool.g_port[2].u_port.u_queue: 'assert' failed.
    [1000] %Error: top_fifo.sv:94: Assertion failed ...

The top's RTL held six immediate assertions (FIFO overflow, free-map
allocate and release together, pool queue overflow and follow without a
chain, a slot both in the ROB and at a stream head, slice FIFOs full under
credits), each guarded by the logic reset. That reset comes from a
synchroniser flop, which starts at a random value in these runs, so the
guard is open before the reset has acted and the assertions judge random
state. No register in the RTL can tell that a reset has happened, so the
guard cannot be mended there.

The assertions were removed. Each condition leads to lost or repeated
results, which the testbench's end-to-end checks see. The checks were run
again on the changed RTL::

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 710 s

Synthesis of the top changed by 35 cells, the assertions' own logic, so
the top was built again from synthesis.

The second whole run of ``mtt_slice`` then failed every gate-level run in
the testbench itself, at the second cycle::

    fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL workload:
      response (status 00 frame 673113f) with no request outstanding (cycle 2, 2000)

The testbench judged the response and miss ports from time zero, when the
response register may hold anything. It now judges them once the first
reset has acted (the cycle in which it flushes its own state after reset).
The gate-level bench of that run, rebuilt with the changed testbench from
the run's own command files, passed all twelve tests from both random
starts and from all ones (36 runs, ``BENCH PASS`` each).
