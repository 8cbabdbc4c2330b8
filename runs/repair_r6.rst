Repair after routing on run r6
==============================

Sign-off r6 found the misses that no stage after routing had mended: setup at the slow corner, hold at the fast
corner (mostly SRAM inputs), slew and capacitance on a few long nets and SRAM pins, and two register clock pins over
150 ps at the typical corner. The flow's own repair runs on estimated wires before routing, so it never saw them.

``make repair`` (``flow/repair.mk``) adds a stage after ``final`` as the flow variant ``repair``. A first session
extracts the finished database of ``base`` with the platform's rules and the technology LEF's via resistances, and
writes one SPEF for each corner with the capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast), as sign-off
does. The extractor rewrites the wires it reads, which the detailed router then refuses (DRT-1010), so the repair runs
in a second session of its own (``flow/repair_routed.tcl``). It reads the SPEFs at the slow, fast and typical corners
and the flow's constraints, and then:

* buffers the driver of every net that breaks a slew or capacitance limit at some corner with ``sg13g2_buf_8``,
* gives every register clock pin over 130 ps at the typical corner a ``sg13g2_buf_4`` of its own,
* runs ``repair_timing`` for setup (margin 0.06 ns) and hold (margin 0.07 ns) with every other net on its extracted
  values and the changed nets on placement estimates,
* legalizes with every untouched cell locked, removes the wires of each net whose pins changed or moved, and routes
  them again (three rounds here, two for the antenna diodes that the new routes needed), then fills.

The stock ``do-6_report`` and ``do-gds`` then write ``6_final.odb``, its netlist and the GDS of the variant.

The extraction matched sign-off r6 to the picosecond: the stage's first report gave setup -0.099 ns, hold -0.100 ns
and the same 6 slew and 5 capacitance violators.

::

    repair: 82801 cells held, 9 drivers and 3 clock leaves buffered, 315 nets to route again
    [INFO RSZ-0032] Inserted 137 hold buffers.
    [INFO GRT-0015] Inserted 43 diodes.
    FAIL  slack        38 of 40 items passed
            fail setup/func/slow_1p08V_125C: -0.064988 ns ... 1 of 17154 endpoints miss
    FAIL  electrical   19 of 20 items passed     (only the pending row, which nothing fails under)
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  clocks       15 of 17 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.53603 ns (at most 0.5), out_soft_q[6]$_DFF_P_/CLK at 3.457, mean 2.921

Sign-off ran with ``--only slack,electrical,clocks,routing,antenna`` on the repaired database and GDS.

=============================  ===================================  ===================================
figure                         sign-off r6                          after repair
=============================  ===================================  ===================================
setup, slow                    -0.099 ns, 5 endpoints               -0.065 ns, 1 endpoint
hold, fast                     -0.100 ns, 64 endpoints              +0.027 ns
hold, typical and slow         met                                  +0.116 ns, +0.124 ns
slew over the limit            6 pins (2.89 ns against 2.51)        none, worst SRAM input 0.592 ns
                                                                    against 0.595
capacitance over the limit     5 pins (336 fF against 300)          none, worst SRAM output 59 fF
                                                                    against 64
clock-pin slew, typical        211.7 ps, 2 pins over 150            64 ps
port register skew, slow       within 0.5 ns                        0.536 ns, 15 of 74 over
routing, antenna               pass                                 pass
stage runtime, 4 threads       none                                 35 minutes (26 of them routing)
=============================  ===================================  ===================================

Two misses are left, and both come from the stage itself:

* The setup endpoint (``u_engine.g_stage[5].g_flop_delay.u_delay.line[0][17]``) is the path that was worst before.
  The repair counted +0.064 ns on it, because every net it touches loses its extracted values for a placement
  estimate, which misses the routed detour (the last net of the path carries 65 fF for one load). A setup margin
  that covers this error, or a second round that reads the new SPEF, is still to be tried.
* The clock buffer for ``out_valid`` (151.3 ps at the typical corner) changed the pins of the tree branch
  ``clknet_4_15_0_clk_regs``, so that branch was routed again. The new route delays the leaves behind it by 78 ps,
  and ``out_valid`` itself by 256 ps, which pushes the out_* port registers past the 0.5 ns bar that they met with
  0.46 ns before. A port register on a long branch wants a fix in the clock tree, not a buffer in this stage.

Hold reached +0.027 ns at the fast corner, short of the intended 0.05 ns, for the same reason as setup: the new
buffers' nets were estimated from placement. The pending rows for hold, electrical and clock slew in
``signoff/pending`` no longer have anything under them and fail for that. Not checked on this database: drc, lvs,
gatesim, equiv and the other sign-off checks, the project's own clock and port-register checks, and the full
``make repair`` with its dependency on ``final`` (the stage ran as ``do-repair`` on a copy of r6's finished tree).
