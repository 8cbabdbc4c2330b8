Sign-off r6: the first full run
===============================

``signoff run signoff/twill_fde.toml -j 12`` ran on run r6's final database, GDS and netlists, in a clean clone of
commit ``eabde25``. The clone has no locked limits beside it, so ``lock`` was not applicable there; CI compares them.
Function, structure, equivalence with the synthesized netlist, placement, routing, antennas, the grid, power, drop and
LVS pass. What fails is what no stage after routing has repaired yet, and two configuration gaps:

* ``crossings`` found the ring's configuration and status bundles unlisted. The configuration now lists them as
  qualified crossings beside the four handshake synchronizers, and the check passes (6 of 6 items, rerun with
  ``--only crossings`` on the same netlist).
* ``slack``: setup misses by 0.099 ns on 5 endpoints (engine twiddle output to the stage-5 delay line) and hold by
  0.100 ns on 64 endpoints at the fast corner, most of them SRAM inputs.
* ``electrical``: 6 pins over the slew limit and 5 over the capacitance limit at the slow corner.
* ``clocks``: two clock pins at 211.7 ps of slew at the typical corner, against 150 ps.
* ``rtl``: 336 registers of the flop delay lines are not matched by name (two-dimensional arrays, flattened), and the
  top bit of the tap update's four carry-save sums differs in its next state. ``equiv`` and ``gatesim`` pass, so the
  outputs agree; the four bits are not explained yet.

::

    FAIL  slack        32 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.098736 ns ... 5 of 17154 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.10022 ns ... 64 of 17148 endpoints miss
    FAIL  electrical   13 of 19 items passed
    FAIL  clocks       14 of 16 items passed
    FAIL  rtl          5 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed

=======================  ==========================================================
check                    result
=======================  ==========================================================
design, bench            pass, 10 runs
coverage, mutants        pass
gatesim                  pass, 20 of 20 (synthesized and final netlists, 4 starts)
size, structure, equiv   pass
crossings                fail (unlisted), passes with the entries added since
slack                    fail: setup -0.099 ns (5), hold -0.100 ns (64)
electrical               fail: 11 pins
clocks                   fail: 2 clock pins over 150 ps
sdc, constrained         pass
placement, macros, grid  pass
routing, antenna         pass
power, ir                pass
lvs                      pass
drc                      fail: 381 markers, all where SRAM strips abut
=======================  ==========================================================

DRC found 358 markers in the main deck (M3.b 133, M3.a 124, M1.b 101) and 23 in the well deck (NBL.c, NBL.d,
NW.b1). Every one lies on an edge where two SRAM strips abut: x = 486.72 and 903.36 in the south row, where
``u_rx_spectrum0``, ``u_rx_spectrum1`` and ``u_ff_taps`` touch, 1606.56 between the two tap macros, and 1456.32
between ``u_delay128`` and ``u_delay64`` in the north row. The macros' own edge shapes break the kit's spacing rules
when two strips touch, so the macro rows need a gap between strips, including the pair that the plan abutted. The
deck's extra rules had not finished when this record was written.

The drop was computed with the block fed over all 34 TopMetal1 pin shapes of each rail. The specification assumes
feed points only where the top's TopMetal2 straps cross, one pair every 200 um; the configuration does not give
those points as ``power.sources`` yet, so the drop figure is optimistic.
