Run r26: the repair stage in name order, rebuilt in two folders
===============================================================

A second folder's rebuild of run r25's repair stage, from the same routed base, made the same decisions in its first
round but routed two more global guides, and its second round buffered six drivers where run r25 buffered eight. The
repair's new steps made their diodes and SRAM input buffers in the order of a list of database handles, which Tcl
sorts by memory address, so the new cells' names and their order in legalization differed from run to run. Commit
``27766da`` sorts those pins by instance and pin name.

Run r26 is two folders built side by side from clones of ``27766da``, each with run r24's routed base copied into an
empty build folder and the clone's files dated before it, as in run r25, and each with 7 threads. Folder a ran
``make signoff JOBS=7 RECORD=1``, folder b ``make -C flow NUM_CORES=7 eco``. The run to the ECO took 67 minutes in
each.

Reproduction
------------

``scripts/compare_builds.py`` on the two builds::

    repair 6_final               9448cb114e70ba629c2c   9448cb114e70ba629c2c   same bytes
    eco 6_final                  d6761f144aa01dad81af   d6761f144aa01dad81af   same bytes
    repair GDS                   df4e3d4e73a21067dd6f   df4e3d4e73a21067dd6f   same bytes but dates
    eco GDS                      3b21ce1fc0ea0f926106   3b21ce1fc0ea0f926106   same bytes but dates
    BUILDS MATCH: 0 of 19 stages differ or are missing

The stages up to ``6_final`` of the base match because both folders hold copies of run r24's files; only the repair
stage and the ECO were built twice. Every repair round's database was equal in bytes between the folders.

Repair rounds
-------------

===========================  ==========  ==========  ==========  ==========
repair round                 1           2           3           4
===========================  ==========  ==========  ==========  ==========
setup, extracted             -0.891 ns   -0.015 ns   +0.157 ns   +0.156 ns
hold, extracted              -0.011 ns   +0.090 ns   +0.089 ns   +0.091 ns
setup, repaired              +0.150 ns   +0.146 ns   +0.157 ns   settled
SRAM inputs buffered         12          3           0
other drivers buffered       43          1           1
hold buffers                 35          10          2
diodes added                 73          4           1
nets routed again            318         41          6
===========================  ==========  ==========  ==========  ==========

The first round made the same changes as run r25's; the later rounds differ from run r25's in the cells' names and
sites and in the thread count.

Checks
------

The strict antenna checks ran beside the sign-off runs, as in run r25, and found the same places at the same
ratios::

    ANTENNA PASS 46 markers at 8 places, 0 failing, 46 standing, 0 without a ratio   (base)
    ANTENNA PASS 10 markers at 2 places, 0 failing, 10 standing, 0 without a ratio   (ECO)

Both sign-off runs passed every item::

    SIGNOFF PASS twill_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS twill_fde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The tightest SRAM pin slew is ``u_eq_spectrum.u_macro/A_DIN[53]`` at 0.5167 ns, and the worst fanout is 8 of 8 at an
electrical buffer. The rtl check left 4 of 25,195 compare points on random cycles in each revision, and the mutant
check caught 29 of 30 and 16 of 20 with the same five survivors. The own checks passed in both revisions and failed
on their bad inputs, the diode check among them (``MACRO DIODES PASS 2728 pins, each with a diode within 60 um``).
The ECO disturbed 77 of 76,482 instances (0.101%), and utilization is 0.588 of the core.

=================================  ==================  ==================  ==================  ==================
figure                             run r25, base       run r26, base       run r25, ECO        run r26, ECO
=================================  ==================  ==================  ==================  ==================
verdict                            PASS                PASS                PASS                PASS
setup, slow, func                  +0.183 ns           +0.156 ns           +0.183 ns           +0.155 ns
hold, fast                         +0.091 ns           +0.091 ns           +0.092 ns           +0.092 ns
tightest SRAM pin slew, slow       0.5268 ns           0.5167 ns           0.5268 ns           0.5167 ns
power                              151.5 mW            151.5 mW            151.6 mW            151.6 mW
``clk`` insertion, slow            1.879 to 2.296 ns   1.881 to 2.316 ns   1.879 to 2.296 ns   1.881 to 2.316 ns
``clk`` skew, slow                 0.417 ns            0.435 ns            0.417 ns            0.435 ns
``out_*`` port registers, slow     1.969 to 1.981 ns   1.997 to 2.009 ns   1.992 to 2.029 ns   2.020 to 2.057 ns
``sym_*`` slack at 4.0 ns          1.570 ns            1.555 ns            1.570 ns            1.555 ns
``out_*`` slack at its budget      3.391 ns            3.378 ns            2.301 ns            2.288 ns
antenna diodes                     2,957               2,954               2,960               2,956
=================================  ==================  ==================  ==================  ==================

``scripts/capture_timing.tcl`` on the base database found capture equal to func, +0.156 and +0.185 ns at the slow
corner and +3.144 and +0.091 ns at the fast, and shift times each of the 847 endpoints that move as capture does. The
kit's density deck on the base GDS gives run r25's densities to 0.01 points and the same windows below the minimums,
and the GDS holds 129,019 filler cells.

What failed or went unchecked
-----------------------------

Neither folder ran from synthesis, and folder b ran no sign-off, so the reproduction covers the repair stage and the
ECO alone. ``make release`` did not run. The global route hook sorts its diodes in the order of database handles as
the repair stage did before ``27766da``; it was not changed, since that asks for the routes again, and a rebuild from
synthesis in two folders may differ from the global route on.
