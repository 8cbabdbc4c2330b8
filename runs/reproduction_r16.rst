Runs r16 and r17: one commit, two folders, one layout
=====================================================

Release 1.0 did not rebuild to its own figures. ``make signoff JOBS=8`` from a clean clone of commit ``35a0c63`` in
another folder, with no file under ``rtl/``, ``flow/`` or ``eco/`` changed since run r15's commit ``985f9fe``, built
another layout, and both revisions failed the record check on the count of excepted endpoints::

    SIGNOFF FAIL twill_fde (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail excepted_endpoints: 1996, recorded as 1982 (within 0.02)
    SIGNOFF FAIL twill_fde_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
            fail excepted_endpoints: 2000, recorded as 1982 (within 0.02)

That build's repair stage started at -0.942 ns against r15's -1.197 ns, its clock tree had 2,524 cells against
2,501, and its base revision closed at +0.141 ns setup and +0.094 ns hold against +0.155 and +0.074 ns.

Where the builds part
---------------------

Two clean clones of ``35a0c63`` in folders of different names and depths ran ``make cts JOBS=8`` side by side. The
flow prints the first 20 hexadecimal digits of each stage database's SHA-1, and ``scripts/compare_builds.py`` compares
the two builds stage by stage. The synthesized netlists differ only in their 4,840 ``src`` attributes, which name the
checkout's path; without them they are equal, and the database that synthesis hands on (``1_synth``) is equal byte for
byte. Every stage through ``3_2_place_iop`` was equal in both builds and to run r15's. Global placement
(``3_3_place_gp``) parted them, with logs that agree in every figure. A dump of both placed databases showed why: the
35 last registers of the output stage sat on other sites of their grid, and two scan nets were stitched in another
order.

``flow/output_stage.tcl`` placed those registers in the order of ``lsort -unique`` over their odb handles, whose text
is a memory address, so the order changed from run to run and from folder to folder, and the scan stitching by
location followed it. ``flow/post_cts.tcl`` sorted the tree's buffers the same way when it chose taps for the port
registers' branch. Commit ``5aa30d5`` sorts both by instance name. The netlist's ``src`` attributes stay: nothing
downstream of synthesis reads them.

After the fix two clean clones of ``171a779`` were equal at every stage through the clock tree (``make cts JOBS=8``
side by side, ``scripts/compare_builds.py ... --through 4_1_cts``: ``BUILDS MATCH``). Run r15's build against one of
them differs from ``3_3_place_gp`` on, as it must.

Exceptions that follow the layout
---------------------------------

Sign-off counts the endpoints that each exception covers in each mode. In run r15 the reset bounds and hold
exceptions from ``rst_n`` covered 753 endpoints in shift: the reset pins of the 747 registers that the reset clears
directly in test mode, and six antenna diodes (``ANTENNA_3`` to ``ANTENNA_8``) that routing had hung on the reset
nets. Each diode counts twice, once for the bound and once for the hold exception, so the 14 endpoints by which the
clean clone's count rose are seven more diodes on the reset nets of its layout. Commit ``171a779`` ends the four
reset exceptions at ``all_registers -async_pins``, the reset pins of the registers, so that they cover the
synchronizers in func and the registers the reset clears directly in test mode, as their comments say, and the
count follows the netlist. ``signoff run --only timing`` with the new constraints on r15's database passed, with
1,966 excepted endpoints against 1,982.

====================================  ===============  ===============
exception, mode                       r15, before      r15, after
====================================  ===============  ===============
``rst_n`` bound and hold, func        3 and 3          2 and 2
``ring_rst_n`` bound and hold, func   3 and 3          2 and 2
``rst_n`` bound and hold, shift       753 and 753      747 and 747
``ring_rst_n`` bound and hold, shift  108 and 108      108 and 108
crossings both ways, each mode        22 and 40        22 and 40
excepted endpoints                    1,982            1,966
====================================  ===============  ===============

Runs r16 and r17
----------------

Run r16 is ``make signoff JOBS=8 RECORD=1`` and run r17 ``make signoff JOBS=8``, each from a clean clone of commit
``ad0272a`` in a folder of its own, with the locked limits beside the checkout, started side by side. Both built every
stage through the repair stage and then stopped in the ECO's repair step, at the same point::

    [INFO GRT-0012] Found 5 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net port_clock_leaf_1

The ECO's move had left an antenna violation on the clock leaf of the moved port registers, and the repair step held
every clock net with dont_touch until the end, which stops ``repair_antennas``. In run r15 the move had left none
there. Commit ``c8c340e`` ends the hold after the timing repair and mends antennas with two rounds of jumpers before two
rounds of diodes. Both checkouts were moved to ``c8c340e``, which changes ``eco/eco.tcl`` alone against ``ad0272a``
besides documents and two scripts that no build step reads. In run r16 ``make signoff JOBS=8 RECORD=1`` then found
every stage up to date through the repair stage, rebuilt the ECO and ran both sign-offs, the own checks of both
revisions, the four-state simulation and the views. In run r17 ``make eco JOBS=8`` rebuilt the ECO. Jumpers left the
five violations as they were, and the first round of diodes cleared them with six diodes.

``scripts/compare_builds.py`` on the two builds::

    stage                        first                  second                 result
    synthesized netlist          f56070521a5298fdb38a   f56070521a5298fdb38a   same bytes without src attributes
    1_synth                      bec8060dc403fa60df9d   bec8060dc403fa60df9d   same bytes
    3_3_place_gp                 efaf0ec06274d10401da   efaf0ec06274d10401da   same bytes
    4_1_cts                      1a22bee44529302ef60f   1a22bee44529302ef60f   same bytes
    5_1_grt                      09389558405f7a5ef91d   4447986084596d089994   same content, other bytes
    5_2_route                    ad701939e84240bde475   ad701939e84240bde475   same bytes
    repair 6_final               51876128df639217e286   51876128df639217e286   same bytes
    eco 6_final                  982843d208763fc187f2   982843d208763fc187f2   same bytes
    repair GDS                   dbbffdbd4e13768c63f4   dbbffdbd4e13768c63f4   same bytes but dates
    eco GDS                      540a6afeb9bc2caf3a1a   540a6afeb9bc2caf3a1a   same bytes but dates
    BUILDS MATCH: 0 of 19 stages differ or are missing

One step stays nondeterministic in its bytes: the global route stage's pin access, which runs on eight threads,
stores its access data in another order, so the two ``5_1_grt`` databases differ while their instances, nets,
guides and preferred access points agree and their logs agree in every figure. Detailed routing runs pin access
again, and its database is equal byte for byte, so nothing that the record check reads depends on that order. Run
r15's build against r16's differs in 11 of the 19 items, from global placement on.

Sign-off and own checks of run r16
----------------------------------

Both sign-offs ran on run r16's build in its checkout at ``c8c340e``, with ``--record``::

    SIGNOFF FAIL twill_fde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout21616/X 302.9 fF (at most 300)
    SIGNOFF FAIL twill_fde_eco (not signed off): 28 passed; failed: frozen, electrical; not applicable: rebuilt, levels, faults, record
            fail listed: 1 frozen.except names that match no change: hold*

The repair stage's second round judged ``fanout21616`` within its 270 fF margin and then laid the net again, and
sign-off read the new wire at 302.9 fF. The ECO keeps that net, so it fails the same item. In r15's layout 25 hold
buffers lay between output port registers and their pins and the ECO moved them, which ``hold*`` excepted; in this
layout there are none, and sign-off fails an except entry that matches no change. Commit ``3eeab1b`` adds a third
repair round, which judges the second round's wires by extraction, and drops ``hold*``. No run of it finished here;
the three items stand in ``signoff/pending``.

Every own check of both revisions ran in the same ``make signoff`` and passed but one: the ECO's port register check
failed on two antenna diodes that the ECO's routing hung on ``port_clock_leaf_1``, which it took for other loads of
the leaf. A diode uses no clock, as the clock report already counted it, and commit ``bb2db57`` lists diodes beside
the tree's dummy loads; run again on r16's ECO database the check passes. The ECO's other checks passed on r16's
databases: scan flush through all eight chains (the cut chain fails), clock report, floorplan with ``out_*`` in the
southern third (the base's database fails it), disturbed instances 83 of 73,437 (0.113%), the clock tree with two
diodes added on its nets, registers and SRAMs in place, and pin order, each failing on its bad snapshot. The
four-state simulation passed.

======================================  ===================  ===================  ===================
item                                    r15 base             r16 base             r16 ECO
======================================  ===================  ===================  ===================
verdict                                 PASS (28 pass)       FAIL (28 pass)       FAIL (28 pass)
setup, slow, func / shift (ns)          +0.155 / +2.410      +0.109 / +2.515      +0.176 / +2.515
hold, fast (ns)                         +0.074               +0.075               +0.098
worst capacitance, slow (fF)            under 300            302.9 (over)         302.9 (over)
excepted endpoints                      1,982                1,966                1,966
static drop                             0.18% (2.15 mV)      0.16% (1.90 mV)      0.16% (1.90 mV)
power (mW)                              150.6                151.4                151.5
clk insertion, slow (ns)                1.822 to 2.315       1.803 to 2.258       1.803 to 2.258
clk skew, slow / fast (ns)              0.493 / 0.283        0.455 / 0.295        0.455 / 0.294
``out_*`` registers, slow (ns)          1.945 to 1.955       2.004 to 2.013       2.024 to 2.068
``sym_*`` slack at 4.0 ns (ns)          +1.409               +1.370               +1.370
``out_*`` slack at own budget (ns)      +3.140 at 2.9        +3.285 at 2.9        +2.298 at 3.6
utilization, routed                     0.582                0.584                0.584
======================================  ===================  ===================  ===================

Not run: run r17's sign-off, and ``make release``, which needs both verdicts to pass. Run r16 is not one
uninterrupted run, since its checkout moved to ``c8c340e`` after the ECO stopped. A run of ``3eeab1b``'s repair
round and except list was started on run r17's build and had not finished when this record was written.
