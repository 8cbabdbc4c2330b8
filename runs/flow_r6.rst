Run r6: the committed design from a clean clone
===============================================

Run r6 is ``make place cts route final`` in a fresh clone of commit ``eabde25`` with ``build/`` empty, the first run
whose RTL, constraints and flow are all committed (r4 and r5 took RTL from the working tree). It repeats what CI
does up to placement and then goes on to GDS, in 64 minutes on eight threads (detailed routing took 27 of them).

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
    detailed route: [INFO DRT-0199]   Number of violations = 0.
    finish:         worst slack max 0.22      tns max 0.00     hold violation count 71
                    Design area 2016103 um^2 61% utilization.
    clock report:   clk slow 8152 sinks, 3.084 to 3.901 ns, skew 0.817 ns        FAIL (limits 2.7 and 0.6 ns)

===============================  ===============  ===============
figure                           r5               r6
===============================  ===============  ===============
RTL                              working tree     ``eabde25``
logic cells after synthesis      about 63,800     64,154
placed setup WNS (ns)            +0.313           +0.54
setup / hold after tree (ns)     +0.002 / 0.051   +0.002 / 0.051
global-route overflow            0                0
detailed-routing violations      not routed       0
setup WNS after routing (ns)     not routed       +0.22
hold violations after routing    not routed       71
clk insertion, slow (ns)         3.90             3.90
===============================  ===============  ===============

Detailed routing converged to no violation in four iterations, after repairing 28 antenna violations found at global
route. The figures after routing are the flow's own report with its extraction; the 71 hold violations are what the
repair before routing left once the wires were known, and no repair stage runs after routing yet. Sign-off's own
timing, DRC, LVS, antennas and drop were started on this database and had not finished when this record was
written. The routed layout is in route_r6.png.
