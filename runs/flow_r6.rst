Run r6: the committed design from a clean clone
===============================================

Run r6 is ``make place cts route final`` in a fresh clone of commit ``eabde25`` with ``build/`` empty, the first run
whose RTL, constraints and flow are all committed (r4 and r5 took RTL from the working tree). It repeats what CI
does up to placement and then goes on to routing.

Placement meets setup at the slow corner with 0.54 ns to spare, with scan flops, the four clock gates, 5% derates and
0.22 ns of uncertainty, and ``scripts/check_floorplan.py`` and ``signoff --early`` pass on it. After the tree and its
repair setup and hold are met in the flow's estimate (960 hold buffers, most of them on SRAM inputs). At global route
there is no overflow, and the worst path is the recovery check of the synchronized core reset, which reaches every
register through the reset synchronizer's test bypass, at -0.41 ns with estimated parasitics.

::

    synthesis:      131,056 cells, 66,902 of them buffers, 8,266 flip-flops
    placement:      worst slack max 0.54      tns max 0.00     Design area 1911661 um^2 58% utilization
    clock tree:     worst slack max 0.002     worst slack min 0.051    Inserted 960 hold buffers
    global route:   worst slack max -0.41     tns max -1.70    Total 2158680 489189 22.66% 0 / 0 / 0
    clock report:   clk slow 8152 sinks, 3.084 to 3.901 ns, skew 0.817 ns        FAIL (limits 2.7 and 0.6 ns)

===============================  ===============  ===============
figure                           r5               r6
===============================  ===============  ===============
RTL                              working tree     ``eabde25``
logic cells after synthesis      about 63,800     64,154
placed setup WNS (ns)            +0.313           +0.54
setup / hold after tree (ns)     +0.002 / 0.051   +0.002 / 0.051
global-route overflow            0                0
clk insertion, slow (ns)         3.90             3.90
===============================  ===============  ===============

Unchecked here: detailed routing and everything after it (see the run table), sign-off's own timing, and hold at the
fast corner with extracted parasitics.
