Run r14: both revisions of the revised RTL
==========================================

Run r14 is ``make signoff JOBS=8 RECORD=1`` from a clean checkout of commit ``6e69674``, the first build of the RTL
with the revised schedule (run record schedule r1) and of the ECO revision from the base's own database. Both
revisions were built to GDS in one run. The sign-off recipe then stopped on a shell error of its own (a comma inside
make's ``$(if)`` cut the record check), before any check ran. With the recipe of commit ``5718098`` copied into the
same checkout, ``make signoff JOBS=8 RECORD=1`` ran again; it rebuilt nothing and ran both sign-offs, the own checks
of both revisions, the four-state simulation and the views. The run is therefore not the single uninterrupted run
that signs the block off.

The tree stage's estimate put the registers at 2.003 to 2.428 ns and the ``out_*`` registers at 2.314 to 2.329 ns,
and it copied no leaf buffer, as no register lay across an SRAM from its leaf. Global route had no overflow and
detailed route ended without violations. The repair stage's first round found the extracted layout 1.197 ns short of
setup (21.8 ns TNS, against 0.581 ns in r13), which resizing and swaps closed; its second round started at +0.143 ns
setup and +0.090 ns hold and buffered 32 drivers whose rerouted nets had crossed the stage's margins. The ECO moved
the 35 port registers and the 35 output buffers before their pins, added 9 cells (5 tie cells and the ECO's own
buffers), held 2,528 clock nets and 2,526 clock cells, and found nothing to repair.

::

    SIGNOFF FAIL twill_fde (not signed off): 26 passed; failed: rtl, electrical
    SIGNOFF FAIL twill_fde_eco (not signed off): 26 passed; failed: rtl, frozen, electrical
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dec_spectrum.u_macro/A_DOUT[54] 64.94 fF (at most 64)
            fail registers: 713 of 7602 registers' next states differ from the RTL
            fail placement: 35 changes: output8274 (was 2506.08 521.64 MX, is 2567.04 151.2 MX) ... (ECO)
            fail listed: 2 frozen.except names that match no change: output92*, hold* (ECO)

Three items fail:

* ``electrical``: one SRAM output at 64.94 fF (ECO 65.4 fF) against the macro's own 64 fF. The repair stage held
  SRAM outputs to their limit without a margin, and its extraction read the net below it. Commit ``5dffd25``
  holds them to 90% of the limit; on r14's database that check picks 8 nets. Not run yet.
* ``rtl``: 713 registers' next states and 120 SRAM inputs differ between the final netlist and the RTL, and 236 RTL
  registers have no partner in the netlist. ``equiv`` (final netlist against synthesis), the bench on the RTL and
  ``gatesim`` on the netlists pass, so a register correspondence that the revised units broke is suspected, but the
  cause has not been found.
* ``frozen`` (ECO only): the except list named r12's buffer numbers. With ``out_*`` and ``output*`` (commit after
  r14) the frozen group passes on r14's ECO database: 6 of 6 items, 70 changes allowed.

==============================  ===================  ===================  ===================
item                            r12 (frozen RTL)     r14 base             r14 ECO
==============================  ===================  ===================  ===================
latency, block, spread (cycles) 1,540, 896, 0        1,005, 896, 0        1,005, 896, 0
setup, slow, func / shift (ns)  +0.161 / +2.716      +0.159 / +2.131      +0.159 / +2.131
hold, fast (ns)                 +0.084               +0.084               +0.084
DRC, LVS, antenna               clean                clean                clean
pins over capacitance limit     1 (305.9 fF)         1 (64.94 fF, SRAM)   1 (65.4 fF, SRAM)
static drop                     0.17%                0.15% (1.84 mV)      0.15% (1.84 mV)
power (mW)                      152.4                151.2                151.3
synthesized cells               130,688              121,349              121,349
clk skew, slow / fast (ns)      0.581 / 0.309        0.408 / 0.264        not run
``out_*`` registers, slow (ns)  1.859 to 1.888       1.980 to 1.990       not run
utilization, routed             0.614                0.582                not run
disturbed instances             n/a                  n/a                  79 of 73,086 (0.108%)
==============================  ===================  ===================  ===================

The own checks of the base passed: scan flush through all eight chains (and the cut chain fails), clock report,
port registers (worst ``sym_*`` slack 1.365 ns at the ECO's 4.0 ns budget), utilization and floorplan. The ECO's
four checks passed (count, clock tree, registers and SRAMs in place, pins) and each failed on its bad snapshot. The
four-state simulation passed. Not run: ``signoff run --release`` of either revision, and the clock report on the
ECO's database.

Release bars
------------

``signoff run --release`` ran on the same build for both revisions, with the configurations and open items of the
commit after ``2408e60`` copied into the checkout (the ECO's corrected except list and the rows above). Nothing may be
open under the release bars, so both verdicts are failures:

::

    SIGNOFF FAIL twill_fde (not signed off): 27 passed; failed: rtl, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL twill_fde_eco (not signed off): 28 passed; failed: rtl, electrical; not applicable: lock, rebuilt, levels, faults

The ECO's frozen group passes there, and the record check compares both revisions' figures with ``runs/signoff.csv``
and passes. Release 1.0 is not cut: the two open items stand in both revisions.
