Clock tree r5: current RTL through the tree
===========================================

This run took the RTL as committed after the twiddle multiplier change (the engine and tap units as of 03:36)
through placement and the tree, with the flow unchanged since r3. It repeats r4 on newer RTL and shows what the
tree and its repair cost.

Placement met setup with 0.313 ns to spare. After the tree and the repair in ``flow/post_cts.tcl`` setup and hold
are met at both corners: 960 hold buffers went on 621 endpoints, most of them SRAM inputs. The tightest path is the
reset pin's bounded path (``set_max_delay`` of 7.27 ns from rst_n, which with test_mode free reaches every register
through the reset synchronizer's bypass), met by 2 ps after repair; the tightest register path has 0.184 ns.

The tree is still long, as in r3: latency from 1.35 ns (fast corner) to 3.90 ns (slow corner, at the ``out_*`` port
registers), and the clock gates are clocked 1.9 ns ahead of their enable registers.

::

    placed:      worst slack max 0.313     tns max 0.000
    after tree:  worst slack max 0.002     tns max 0.000    (path delay group; clk group 0.184)
                 worst slack min 0.051     tns min 0.000
    [INFO RSZ-0046] Found 621 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 960 hold buffers.
    Design area 1995102 um^2 61% utilization.
    Total          2158680        487489           22.58%             0 /  0 /  0

=============================  ===============  ===============
figure                         r3 after tree    r5 after tree
=============================  ===============  ===============
setup WNS / TNS (ns)           -1.543 / -140.2  +0.002 / 0.0
setup WNS, clk group (ns)      -1.543           +0.184
hold WNS (ns)                  0.050            0.051
clock latency (ns)             1.28 to 3.66     1.35 to 3.90
utilization                    62%              61%
global-route overflow          0                0
=============================  ===============  ===============

Unchecked: routing, sign-off's own timing of this database, and the plan's bounds on insertion (2.7 ns) and skew
(0.6 ns), which this tree does not meet.
