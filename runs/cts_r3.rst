Clock tree r3: constraints read again after the tree
====================================================

The tree step builds the tree with the stock settings, except that the leaves hold at most 8 sinks
(``CTS_CLUSTER_SIZE``, the kit's fanout limit) and the root is buffered every 100 um (``CTS_BUF_DISTANCE``). The
stock repair after the tree is off; ``flow/post_cts.tcl`` sets ``::clock_tree_built``, reads the constraints again so
that the port budgets count from the tree's mean arrival, then repairs setup and hold at both corners and legalizes.

Hold is met at both corners after 926 hold buffers on 630 endpoints, most of them the SRAM inputs, whose hold at the
slow corner is 0.85 to 1.03 ns. Setup is still set by the engine's twiddle multipliers; outside them the worst
paths are the tap update's write data and the MSE accumulator, at -0.37 ns.

The tree is long. Latency runs from 1.28 ns (fast corner) to 3.66 ns (slow corner, at the ``out_*`` port
registers), and the clock gates are clocked up to 1.9 ns before their enable registers, since the builder treats
the gate as an early sink. The plan's bound of 2.7 ns of insertion is not met; the tree is not tuned yet.

::

    worst slack max -1.543    tns max -140.184         (after repair, slow corner, propagated clocks)
    worst slack min  0.050    tns min 0.000
    [INFO RSZ-0046] Found 630 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 926 hold buffers.
    Design area 2021964 um^2 62% utilization.
    Total          2153503        488554           22.69%             0 /  0 /  0

=============================  ===============  ===============
figure                         r3 placed        r3 after tree
=============================  ===============  ===============
setup WNS / TNS (ns)           -1.899 / -186.3  -1.543 / -140.2
hold WNS (ns)                  not repaired     0.050
outside the multiplier (ns)    -0.339           -0.373
clock latency (ns)             ideal            1.28 to 3.66
utilization                    59%              62%
global-route overflow          0                0
=============================  ===============  ===============

Unchecked: routing, and the tree against the plan's skew bound at a single corner.
