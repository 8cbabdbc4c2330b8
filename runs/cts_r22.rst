Clock tree r22: a first branch point moved off the middle SRAM row
==================================================================

The builder makes one tree for the clock gates and the SRAM clock pins, 267 sinks on r22's placement. On r22 it hangs
the west half of that tree from a branch point at (1261, 1148) um, just under the top SRAM row. On r20 the same point
sits at (790, 590) um, just under the middle row. The builder centres the tree on the spread of its sinks, and that
centre line runs through the middle row (``u_eq_spectrum`` and ``u_dec_spectrum``, y 593 to 712 um). Both first-level
branch points therefore fall inside an SRAM on every placement. The builder's obstruction-aware mode then moves each one
to a free spot at the same wire length from the root, which here is 30 units of 18.9 um. Its debug output shows the
moves, in units of 18.9 um::

    r20  branchPt:[(42.260, 33.220)]=>[(41.802, 31.400)] parentPt:[(69.257, 33.945)]
    r22  branchPt:[(40.148, 33.581)]=>[(66.701, 60.738)] parentPt:[(69.846, 33.883)]

The rule below is read from these two cases, because the builder's source is not on the machine. The builder first
slides the point towards the root as far as the SRAM's edge (x 66.70), then turns a right angle for the rest of the
length. On r20 that spot falls inside ``u_delay128`` (y 61.39 against its edge at 61.00), so the point goes to the
SRAM's lower edge, 2 units from where the tree wanted it. With r22's placement of the gate copies the root sits 0.6
units further east. The same spot then lands at y 60.74, 5 um below ``u_delay128``, and the builder takes it, 54
units (1 mm) from the intended point. It builds the rest of the west half around the moved point.

The tap unit's south-west registers are then reached by a detour. The clock runs from the root at (1320, 640) north to
(1261, 1149), back south through ``clkbuf_3_0_0_clk`` (1223, 921) and ``clkbuf_4_0_0_clk`` (958, 883), then down to
``clkbuf_leaf_0_clk`` at (160, 355). That is 2.5 mm of wire from the root to the gate copy, where r20 has 1.4 mm to
the gate copy in the same corner. The builder's clock net repair adds a repeater on the longest stretch
(``wire21831``, ``RSZ-0047 Found 1 long wires``). These registers are the latest sinks that carry no
delay buffer: 2.817 ns by estimate in the builder's tree, against 2.381 ns for r20's latest. The latency balancer
matches the rest of the tree to them with 151 delay buffers against r20's 112. These include ``delaybuf_132_clk`` to
``delaybuf_135_clk`` at the top of the east half and a chain of 15 ahead of the free registers' tree, where r20 has 9.
``post_cts.tcl`` removes 52 of them, but it cannot shorten the detour, so the whole tree arrives 0.4 ns later::

    [INFO CTS-0036]  inserted 151 delay buffers
    clock tree: 4 wide nets split, 52 balancing buffers removed; registers 2.513 to 2.875 ns (mean 2.733),
      SRAM clock pins 2.590 to 2.725 ns
    [WARNING FLW-0920] no tap brings the port registers between 2.583 and 2.550 ns; the nearest is kept

Fix
---

Commit ``02cf243`` runs the builder with ``-no_obstruction_aware``, set through ``CTS_ARGS`` in ``flow/config.mk``. The
branch points then stay where the tree puts them, and detailed placement moves their buffers to the nearest free row. On
r22 the west point's buffer ends at (759, 586) um. The largest move in that legalization is 119 um, the same as r20's as
built. The wire from such a buffer to the far side of the strip runs on Metal5, which the SRAMs leave free. r20's tree
as built already crosses the strip this way, from ``clkbuf_1_0_1_clk`` to ``clkbuf_3_2_0_clk``. The gated trees are
barely changed, since ``pre_cts.tcl`` keeps each group inside one free rectangle, and the legalizer had moved only a few
of their points, by a few microns. ``post_cts.tcl`` makes 3 copies for leaves across an SRAM on both placements, as on
r20 as built (r22 as built: 4).

Each variant is the ORFS stage ``do-cts`` alone on a copy of the run's ``3_place.odb``, with 4 threads. The
figures are ``post_cts.tcl``'s report line at the slow corner by placement estimate. Inserted and removed count the
delay buffers that the builder adds and that ``post_cts.tcl`` removes.

================================  =========  ==============  =====  ==============  ==============  ========  =======
variant                           placement  registers (ns)  mean   SRAM pins (ns)  out_* (ns)      inserted  removed
================================  =========  ==============  =====  ==============  ==============  ========  =======
as built                          r20        2.028 to 2.426  2.338  2.186 to 2.253  2.299 to 2.316  112       14
as built                          r22        2.513 to 2.875  2.733  2.590 to 2.725  2.563 to 2.585  151       52
``-no_obstruction_aware``         r20        2.156 to 2.486  2.352  2.171 to 2.275  2.312 to 2.329  116       36
``-no_obstruction_aware``         r22        2.011 to 2.432  2.341  2.167 to 2.264  2.266 to 2.288  119       16
================================  =========  ==============  =====  ==============  ==============  ========  =======

The as-built runs repeat runs r20 and r22's report lines exactly. The ``config.mk`` of ``02cf243`` gives the same lines
as the variant set on the command line, on both placements. On r22 the latest undelayed sink of the builder's tree moves
from 2.817 to 2.354 ns, and the out_* branch lands inside its window again.

On r20 the fix spreads the registers less (0.330 ns against 0.398 ns), but its latest register is 0.06 ns later. There
the legalizer had moved the points only to the strip's edge. Without it, the root's buffer sits 43 um and the east
point's buffer 79 um further east, at (1352, 586) and (1884, 718), and the clock reaches the latter 0.044 ns later.

The clock paths of the latest and earliest registers after ``post_cts.tcl`` and repair, by placement estimate, with
the fix on r22::

    latest sink: u_output_stage.read_first_2$_DFF_P_/CLK
      driver                                      fanout  ns     location (um)
      clkbuf_0_clk                                2       0.820  (1320.0,  585.9)
      clkbuf_1_0_0_clk                            1       0.974  (1130.9,  585.9)
      clkbuf_1_0_1_clk                            4       1.161  ( 758.9,  585.9)
      clkbuf_3_2_0_clk                            2       1.346  ( 772.3,  816.5)
      clkbuf_4_4_0_clk                            6       1.534  ( 605.3,  869.4)
      clkbuf_leaf_7_clk                           2       1.768  ( 514.1,  748.4)
      5 delay buffers, last delaybuf_75_clk       1       2.287  ( 576.5,  763.6)
      u_output_stage.u_clock_gate.u_gate_copy_25  1       2.444  ( 588.5,  763.6)
    earliest sink: u_input_stage.window_im[13]$_SDFF_PP0_/CLK
      9 delay buffers, last delaybuf_118_clk      1       1.321  ( 904.8,  948.8)
      clkbuf_regs_0_clk                           1       1.424  ( 913.0,  907.2)
      clkbuf_0_clk_regs                           2       1.542  ( 910.1,  918.5)
      clkbuf_1_1_0_clk_regs                       4       1.686  (1044.5,  861.8)
      clkbuf_3_4_0_clk_regs                       7       1.898  ( 921.1,  718.2)
      register clock pin                                  2.011

With the fix on r20, the latest register is ``u_tap_unit.u_update.fb_step_re[4]`` at 2.486 ns through
``clkbuf_1_1_1_clk`` at (1884, 718) and ``clkbuf_leaf_47_clk``. The earliest is
``u_ring.u_config_core.pending_step_fb[3]`` at 2.156 ns behind 10 delay buffers. On r22 as built, the latest is
``u_tap_unit.u_update.u_ff_im.merged[22]`` at 2.908 ns through ``clkbuf_1_0_1_clk`` at (1261, 1145). The earliest is
``u_ring.u_status_crossing.bundle[25]`` at 2.513 ns behind 14 delay buffers.
These arrivals include ``post_cts.tcl``'s repair, which moves the latest register by up to 0.03 ns from the report
line.

Port register branch
--------------------

Sign-off of run r22 failed the fanout of ``port_clock_root_buffer``, 9 against the kit's 8 (run record signoff r22).
``post_cts.tcl`` hangs the port registers on leaves of at most eight, and cuts a leaf group wider or taller than
200 um in two. On run r22's placement of the port registers that gives nine leaves on one root, with or without the
obstruction setting; on run r20's it gave eight. A branch with more leaves than the limit now gets two root buffers on
the branch's last net, each at the centre of its half of the leaves. With both mends of ``02cf243`` on r22's placement
the roots drive 4 and 5 leaves and the last repeater drives the two roots; r20's placement keeps one root with 8::

    r22  clock tree: 4 wide nets split, 16 balancing buffers removed; registers 2.011 to 2.432 ns (mean 2.341),
           SRAM clock pins 2.167 to 2.264 ns
         port registers: branch from clknet_leaf_43_clk, registers at 2.275 to 2.302 ns
    r20  clock tree: 3 wide nets split, 36 balancing buffers removed; registers 2.156 to 2.486 ns (mean 2.352),
           SRAM clock pins 2.171 to 2.275 ns
         port registers: branch from clknet_leaf_43_clk, registers at 2.312 to 2.329 ns

Trial route
-----------

The ORFS route stage alone (``do-route``, 4 threads) ran on the tree of the obstruction setting alone on r22's
placement, beside run r22's sign-offs. Its global route ended without overflow and its detailed route reached 0
violations, but the antenna repair's passes that followed were still routing after 1 h 55 min, when the run was stopped
so that the run's results could be recorded. It wrote no routed database, so the tree's extracted insertion and skew
were not measured.

Not checked
-----------

Routing, extraction and the extracted insertion and skew were not checked on either placement, nor was the fast
corner. Sign-off, ``scripts/clock_report.tcl`` and the ECO were not run on the new trees either. The global route
estimate is known not to follow the extracted tree (run r13). The legalizer's rule is inferred from two cases. Without
it the points stay on the strip, so the fix does not depend on that rule, but detailed placement now decides on which
side of the strip a first-level buffer ends. No placement other than r20 and r22 was tried. Setup and hold after
``post_cts.tcl``'s repair were read only from its worst-slack lines, +0.065 / 0.051 ns on r22 and +0.060 / 0.048 ns on
r20, against +0.002 / 0.045 ns for r20 as built.
