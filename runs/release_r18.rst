Runs r18 and r19: release 1.0.1
================================

Release 1.0.1 asks for one ``make signoff JOBS=8 RECORD=1`` and one ``make signoff JOBS=8``, from clean checkouts of
one commit in two folders, both giving SIGNOFF PASS for both revisions. Run r18 is the first, in
``/var/cache/twill_fde/r18/first/twill_fde``, and run r19 the second, in a folder of another name and depth. Both
started from empty build folders with the locked limits beside the checkout, side by side, at commit ``3fc6c08``.

First attempt at 3fc6c08
------------------------

Both builds were equal stage by stage to run r16's through detailed routing (``5_2_route`` ``ad701939e84240bde475``
in all three), as commit ``3eeab1b`` changed nothing before the repair stage. The repair stage's third round found
``fanout21616/X`` at 303 fF by its own extraction, the net run r16 failed on, and buffered it. Both base sign-offs
then passed every check but one::

    SIGNOFF FAIL twill_fde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
            fail pending/capacitance/*: nothing fails under the pending row twill_fde:electrical:capacitance/*: remove the row

The base's capacitance now passes, and sign-off fails a pending row under which nothing fails. Run r19's record check
against run r16's committed figures passed. Both ECO revisions failed the frozen placement check::

    FAIL  frozen       5 of 7 items passed
            fail placement: 2 changes: fanout20738 (was 756.48 1024.38 R0, is 756.48 1028.16 MX), fanout20802 (was 1136.64 774.9 R0, is 1135.68 778.68 MX)

The test of ``3eeab1b`` had shown the same two buffers moved, and commit ``3fc6c08`` had taken the antenna diodes for
the cause and locked every placed cell while they went in. That was wrong: the diodes' legalization moved no cell
(``Total cells: 0``), and the two buffers were among seven that the ECO's timing repair had resized from
``sg13g2_buf_1`` to ``sg13g2_buf_2``. The legalization after the repair left resized cells free, and two of them no
longer fitted their sites and went one row up, flipped. The frozen check allows a new size but no new site. The lock
of ``3fc6c08`` stays, since it keeps the diodes off the base's cells.

Both ECO sign-offs were killed by the kernel for want of memory before they finished. Two folders' sign-offs side by
side are four ``signoff run`` processes at four jobs each, and each process held 7 to 8 GB besides its tools, more
than the machine's 48 GB. The two folders' sign-offs must run one after the other.

Fix
---

Commit ``655d01f`` holds every cell of the base in place in the ECO's legalization, resized or not, and after the
timing repair checks each resized cell's new outline against its neighbours. A cell that overlaps one gets its old
size back and keeps it, and the repair runs again, at most three more times. Commit ``3f9b834`` removes the three
pending rows, under which nothing failed. On a copy of run r18's repair database the ECO restored three cells::

    eco: fanout20738 keeps sg13g2_buf_1 and its site
    eco: fanout20802 keeps sg13g2_buf_1 and its site
    eco: fanout20745 keeps sg13g2_buf_2 and its site
    eco: 3 resized cells restored in 2 more repair rounds
    eco: repaired, before legalization
    worst slack max 0.158
    worst slack min 0.100

The second repair round mended the same five endpoints with other cells, one of which again did not fit, and the
third found no violation. The test was stopped in detailed routing, since both runs rebuilt the ECO with the fix.

Second attempt at 3f9b834
-------------------------

Both checkouts were moved to ``3f9b834``, which changes ``eco/eco.tcl`` and ``signoff/pending`` against
``3fc6c08`` besides documents. In run r18 ``make signoff JOBS=8 RECORD=1`` found every stage up to date through the
repair stage, rebuilt the ECO and ran both sign-offs, the own checks of both revisions, the four-state simulation and
the views. In run r19 ``make eco JOBS=8`` rebuilt the ECO side by side with r18's. Both ECOs restored the same three
resized cells as the test, and their antenna repair inserted eight diodes and moved no cell.

``scripts/compare_builds.py`` on the two builds::

    stage                        first                  second                 result
    synthesized netlist          f56070521a5298fdb38a   f56070521a5298fdb38a   same bytes without src attributes
    1_synth                      bec8060dc403fa60df9d   bec8060dc403fa60df9d   same bytes
    2_1_floorplan                cfc1ae4240267b8fdd9e   cfc1ae4240267b8fdd9e   same bytes
    2_2_floorplan_macro          6d4619fd04aa8cccbff0   6d4619fd04aa8cccbff0   same bytes
    2_3_floorplan_tapcell        5cc127283032fe314d97   5cc127283032fe314d97   same bytes
    2_4_floorplan_pdn            e45281f1bef16685ebc5   e45281f1bef16685ebc5   same bytes
    3_1_place_gp_skip_io         e45281f1bef16685ebc5   e45281f1bef16685ebc5   same bytes
    3_2_place_iop                e45281f1bef16685ebc5   e45281f1bef16685ebc5   same bytes
    3_3_place_gp                 efaf0ec06274d10401da   efaf0ec06274d10401da   same bytes
    3_4_place_resized            bba573f0b86e758241b3   bba573f0b86e758241b3   same bytes
    3_5_place_dp                 4b73c705487490fdc83b   4b73c705487490fdc83b   same bytes
    4_1_cts                      1a22bee44529302ef60f   1a22bee44529302ef60f   same bytes
    5_1_grt                      09389558405f7a5ef91d   09389558405f7a5ef91d   same bytes
    5_2_route                    ad701939e84240bde475   ad701939e84240bde475   same bytes
    6_final                      a996a83dc6d1e7bfea55   a996a83dc6d1e7bfea55   same bytes
    repair 6_final               832792f196e89377ab69   832792f196e89377ab69   same bytes
    eco 6_final                  dfb3e23b9cc50fa64041   dfb3e23b9cc50fa64041   same bytes
    repair GDS                   7fc8b444ef7b0da4d158   7fc8b444ef7b0da4d158   same bytes but dates
    eco GDS                      23d2d4de2d3713ebf241   23d2d4de2d3713ebf241   same bytes but dates
    BUILDS MATCH: 0 of 19 stages differ or are missing

Every database is equal byte for byte, the global route stage's included, whose pin access had stored its data in
another order in runs r16 and r17. The two GDS differ only in the dates that each write stamps. The stock finishing
step merges the base's GDS again on every call of ``make signoff``, even with its database up to date, so the GDS
are compared without their dates.

Run r18's sign-offs, with ``--record``::

    SIGNOFF PASS twill_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS twill_fde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks of both revisions in the same ``make signoff`` passed, and each failed on its bad input: the scan
flush through every chain (and its cut chain 3), the clock report (and the placed database without a tree), the port
registers (and the base's database and a 6.0 ns budget against the ECO's), the floorplan and utilization (and the
base's pins against the ECO's third), the ECO's count, clock tree, registers and pins (and their bad snapshots), and
the four-state simulation. ``make signoff`` ended with status 0 after writing both revisions' views. The ECO
disturbed 89 of 73,472 instances: 13 added (eight diodes and five tie cells), six resized and 70 moved. Two of the
diodes hang on ``port_clock_leaf_1``, as in run r16.

Commit ``6c5e7c0`` adds run r18's figures to ``runs/signoff.csv``. Run r19's checkout was moved to it, and
``make signoff JOBS=8`` found every database up to date and ran both sign-offs against those figures after r18's had
ended::

    SIGNOFF PASS twill_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS twill_fde_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed all 18 items of each revision. Every figure of run r19's two reports equals run r18's but
the wall time of the RTL simulation. The own checks of both revisions, the four-state simulation and the views
followed in the same ``make signoff``, and it ended with status 0. ``scripts/compare_builds.py`` after it again gave
``BUILDS MATCH: 0 of 19 stages differ or are missing``.

====================================  ==================  ==================  ==================
figure                                run r16, base       run r18, base       run r18, ECO
====================================  ==================  ==================  ==================
verdict                               FAIL, electrical    PASS                PASS
setup, slow, func                     +0.109 ns           +0.179 ns           +0.177 ns
hold, fast                            +0.075 ns           +0.100 ns           +0.100 ns
worst capacitance over its limit      302.9 of 300 fF     none                none
excepted endpoints                    1,966               1,966               1,966
power                                 151.4 mW            151.4 mW            151.5 mW
``clk`` insertion, slow               1.803 to 2.258 ns   1.802 to 2.256 ns   1.806 to 2.261 ns
``out_*`` port registers, slow        2.004 to 2.013 ns   2.002 to 2.011 ns   2.026 to 2.071 ns
ECO instances disturbed               83 (r16's ECO)      n/a                 89 of 73,472
====================================  ==================  ==================  ==================

Release bars
------------

Run r18's checkout was then moved to ``6c5e7c0``, whose ``runs/signoff.csv`` equals the one its run had written, and
``make release JOBS=8`` ran ``signoff run --release`` of both revisions on its build::

    SIGNOFF PASS twill_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS twill_fde_eco: 31 passed; not applicable: rebuilt, levels, faults

What failed or went unchecked
-----------------------------

Neither run is the single uninterrupted ``make signoff`` from a clean checkout of the release commit that release
1.0.1 asks for. Both built the base at ``3fc6c08`` and the ECO at ``3f9b834``, and run r19 ran its sign-off at
``6c5e7c0``. No file that a build step reads differs between the three commits but ``eco/eco.tcl``, and the ECO was
rebuilt after it changed; the base stages are equal to run r16's through detailed routing and equal between the two
folders at every stage. The two folders' sign-offs cannot run side by side on this machine, as the first attempt
showed. The ECO's fix was judged by these runs only. It restored three cells here; if three more repair rounds still left
a resized cell overlapping a neighbour, the ECO would stop with error ECO 4 rather than move it.

