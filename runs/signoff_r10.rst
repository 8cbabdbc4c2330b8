Run r10: the first make signoff from a clean checkout
=====================================================

``make signoff JOBS=10`` ran in a clean clone of commit ``cf4a787`` and took 149 minutes: 56 to the GDS of the base
flow, 32 for the repair stage after routing, and about 50 for ``signoff run``, of which DRC took 2,985 s. The own
checks, the four-state simulation and the hand-off views followed. The verdict is SIGNOFF FAIL, with 25 checks
passed, three failed and the latency goal open::

    FAIL  antenna      0 of 1 items passed, 88 s
            fail nets: 1 nets break an antenna rule: ring_in_data[7] on Metal2 at hold25256/A (ratio 276.27, at most 200.00)
    PASS  slack        39 of 39 items passed, 161 s
    FAIL  clocks       14 of 16 items passed, 247 s
            fail slew/func/typ_1p20V_25C: 184.72 ps (at most 150), u_engine.out_im[7]$_DFF_P_/CLK; 7 of 8260 pins over
    PASS  drc          3 of 3 items passed, 2985 s
    OPEN  goals        2 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL twill_fde (not signed off): 25 passed; failed: antenna, clocks, record; open: goals

The clone has no locked limits beside it, so ``lock`` had nothing to compare; CI compares them.

Causes
------

* ``antenna``: the repair stage's hold buffer on ``ring_in_data[7]`` sits at the mouth of the pin gap, and the
  net reaches it by 160 um of Metal2. Diodes did not mend it in three rounds. The repair stage now falls back to
  a jumper to a higher layer.
* ``clocks``: seven register clock pins read up to 184.7 ps at the typical corner, on leaves whose sinks lie
  across the middle SRAM row from their driver. The stage's per-leaf buffers had been aimed at the 150 ps limit
  with the placement estimate and came out above it once routed.
* ``record``: no run had written ``runs/signoff.csv`` yet.
* The own clock report found ``clk`` at 1.585 to 2.522 ns with 0.937 ns of skew at the slow corner. With extracted
  wires the whole tree arrives about 0.35 ns earlier than the tree builder's estimate, and the ``out_*`` branch,
  placed against an absolute ceiling of 2.09 ns in that estimate, arrives at 1.59 ns. The latest sinks, at 2.38 to
  2.52 ns, are the seven slow pins behind the repair stage's buffers in series; the rest of the tree spans 1.82 to
  2.32 ns.
* Utilization on the routed database is 0.626 of the core against the project's 0.62. The placed design is at
  0.58; the tree adds 0.13 mm2 (2,479 ``sg13g2_buf_16``), the hold buffers 0.02 mm2. Of the placed cells,
  9,186 are tie cells (0.067 mm2), one for each tied pin.

Fixes for the next run
----------------------

The repair stage moves slow clock sinks to a copy of their leaf buffer, fed from the leaf buffer's own input, so
they keep the leaf's insertion delay, and puts the ``out_*`` branch into the middle of the skew window by buffers in
front of its root, timed with the extracted wires. Tie-high cells are shared by up to eight loads within a 32 um
square after global placement, which removes 5,694 of 7,650 cells on r10's placement. ``make signoff RECORD=1``
writes the record.

=============================  ==============================
figure                         r10
=============================  ==============================
setup, slow (ns)               +0.214
hold, fast (ns)                +0.060
DRC markers                    0
antenna nets                   1
clock pins over 150 ps         7
clk insertion, slow (ns)       1.585 to 2.522
clk skew, slow / fast (ns)     0.937 / 0.543
out_* registers, slow (ns)     1.585 to 1.610
utilization, routed            0.626
static drop                    0.25% (3.0 mV)
power                          152.75 mW
scan flush, four-state         pass
port registers                 pass (after the diode fix)
=============================  ==============================

The port register check first failed on 29 antenna diodes counted as loads of the port registers; it now skips
the kit's diode cells and passes on the same database.
