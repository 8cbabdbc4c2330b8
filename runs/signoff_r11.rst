Runs r11 and r12: shared tie cells, the port branch after extraction, and clock leaves
======================================================================================

Run r11 is ``make signoff JOBS=8 RECORD=1`` in a clean clone of commit ``1392d03``. Its first start, at ``42ce6e6``,
stopped at global placement, where the tie sharing read a floorplan setting that the placement stage does not
see. While the base flow ran, the clone was brought forward to ``63e9437``, which changes only the repair stage,
before that stage began. Run r12 is ``make signoff`` again in the same clone at ``2be6653``: make found every base
result up to date and rebuilt the repair stage, sign-off, the own checks and the views. The commits between
``1392d03`` and ``2be6653`` change only ``flow/repair_routed.tcl`` and ``signoff/pending``.

Changes
-------

* Tie-high cells are shared by up to eight tied pins within a 32 um square after global placement
  (``flow/tie_share.tcl``), 5,694 of 7,650 fewer, as in r10's placement. Placement setup is +0.51 ns.
* The repair stage times the ``out_*`` branch with extracted wires and puts buffers in front of its root until the
  port registers lie in the middle of the skew window. In r11 and r12 two buffers took them from 1.64 to 1.93 ns in
  the stage's timing, against a window of 1.85 to 2.05 ns.
* An input port net that the repair changed gets a buffer beside its pin (29 nets), since a port net has no driver
  diffusion to drain its wires. This closes the antenna on ``ring_in_data[7]`` that three rounds of diodes and a
  jumper left in r10, as a trial on r10's repaired layout showed first.
* Slow clock sinks (above 100 ps at the typical corner in the stage) move off their leaf. In r11 they went to a copy
  of the leaf buffer on the leaf's own input net, and in r12 to a new buffer on the nearest tree net of the same
  clock gate that arrives one buffer earlier and has a free load.

Run r11
-------

The copies of r11 cleared the clock-pin slew, but they reached their sinks by the same detour around the SRAM strip
that made the pins slow, now on the parent net::

    FAIL  electrical   11 of 19 items passed, 203 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_engine.engine_clk_copy_25/X 14 (at most 8)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place21549/X 301 fF (at most 300)
    FAIL  slack        37 of 39 items passed, 207 s
            fail hold/func/fast_1p32V_m40C: -0.058364 ns (at least 0), u_engine.g_stage[8].g_flop_delay.u_delay.data_out[0]$_DFF_P_/Q
              to u_engine.g_stage[8].u_stage.out_im[0]$_DFF_P_/D; 5 of 17380 endpoints miss, by 0.1322 ns in all

On the failing hold path the copy ``clock_leaf_3`` takes 0.328 ns from its input at the fast corner, where the
stage's placement estimate of the new wire saw a short one. Six copies hung on one gated root, which then drove 14
loads. The 301 fF net is a placement buffer's, which the stage read below 300 fF. ``antenna`` and the clock-pin
slew passed, and their rows in the open items, written for r10, failed as having nothing under them.
``lvs``, ``ir``, ``power``, ``gatesim``, ``rtl``, ``mutants`` and every other check that had run passed; DRC was
stopped unfinished when r12 began. On r11's repaired database the own checks read:

=============================  ==============================  ==============================
figure                         r10                             r11
=============================  ==============================  ==============================
utilization, routed            0.626                           0.614
clk insertion, slow (ns)       1.585 to 2.522                  1.767 to 2.598
clk skew, slow / fast (ns)     0.937 / 0.543                   0.830 / 0.544
out_* registers, slow (ns)     1.585 to 1.610                  1.855 to 1.885
antenna nets                   1                               0
clock pins over 150 ps         7                               0
hold, fast (ns)                +0.060                          -0.058
=============================  ==============================  ==============================

The latest sinks of r11, at up to 2.598 ns, are those of the copies. Without them the skew would follow the tree.

Run r12
-------

With the new buffers on tree nets of their own gate, six groups of slow sinks under the engine's gate moved, and
five groups under the output stage's gate and one on the free tree stayed, as no net of their gate lay within
150 um at the right arrival. None of them reads over 150 ps at sign-off. The stage buffered 31 drivers for slew and
capacitance, against 8 in r11 without the 270 fF margin, and 29 input ports. Sign-off ran at ``5ebe07f``::

    PASS  antenna      1 of 1 items passed, 161 s
    OPEN  electrical   17 of 19 items passed, 222 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.out_im[6]$_DFF_P_/Q 305.9 fF (at most 300)
    PASS  slack        39 of 39 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 309 s
    PASS  lvs          12 of 12 items passed, 782 s
    PASS  drc          3 of 3 items passed, 2845 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN twill_fde (not signed off): 26 passed; open: electrical, goals

One pin misses its capacitance limit: the engine output ``engine_im[6]`` crosses the middle SRAM row and loads
its register with 305.9 fF against 300 fF at the slow corner. The repair stage reads a net that it routes again by
its placement estimate, which has no detour, and saw it below 270 fF. It stands in the open items. ``make
signoff`` itself stopped its first sign-off run once the clock-pin row of the open items, written for the
output stage's leaves, had nothing under it; the row was removed and ``signoff run`` repeated on the same build.
The own checks, the four-state simulation and the views ran on the same database. The clock report first failed
on 13 antenna diodes on ``clk`` nets, which it counted as cells using the clock; it now counts them, and passes.

=============================  ==============================  ==============================
figure                         r11                             r12
=============================  ==============================  ==============================
setup, slow (ns)               met                             +0.161
hold, fast (ns)                -0.058 (5)                      +0.084
fanout over 8                  1 (14)                          0
capacitance over 300 fF        1 (301 fF)                      1 (305.9 fF)
clock pins over 150 ps         0                               0
antenna nets                   0                               0
DRC markers                    not run                         0
clk skew, slow / fast (ns)     0.830 / 0.544                   0.581 / 0.309
clk insertion, slow (ns)       1.767 to 2.598                  1.769 to 2.350
out_* registers, slow (ns)     1.855 to 1.885                  1.859 to 1.888
utilization, routed            0.614                           0.614
sym_* input slack (ns)         not run                         1.381
=============================  ==============================  ==============================

Not run on r12: the ECO, which has not started. The record ``runs/signoff.csv`` holds r12's figures.
