Runs r20 and r21: release 1.0.1 in single runs
===============================================

Release 1.0.1 asks for one uninterrupted ``make signoff JOBS=8 RECORD=1`` from a clean checkout of the release
commit, one uninterrupted ``make signoff JOBS=8`` from a clean checkout of the same commit in another folder, both
giving SIGNOFF PASS for both revisions, and ``make release`` on the first build. Runs r18 and r19 built the release's
layout, but their checkouts moved between commits during the runs (run record release r18). Runs r20 and r21 are the
single runs.

Both are clones of ``6c5e7c0`` with ``build/`` a link to an empty folder and the locked limits beside the checkout.
Run r20 is in ``/var/cache/twill_fde/r20/a/twill_fde`` and run r21 in
``/var/cache/twill_fde/r20/b/deep/tree/fde_repro``, a folder of another name and depth. Run r20 started at 02:04. Two
folders' sign-offs side by side need more memory than the machine's 48 GB, so run r21 started 30 minutes after run
r20's detailed routing ended, at 03:37, so that its sign-off would begin after run r20's had ended. No file of either
checkout or build was touched until its run ended.

Run r20
-------

``make signoff JOBS=8 RECORD=1`` ran from synthesis to the views in 4 h 31 min, from 02:04 to 06:35, and
ended with status 0::

    SIGNOFF PASS twill_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS twill_fde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``runs/signoff.csv`` that it wrote equals the committed one: ``git status`` in the checkout showed no change.
The own checks of both revisions passed in the same run, and each failed on its bad input: the scan flush through
every chain (and its cut chain 3), the clock report (and the placed database without a tree), the port registers (and
the base's database and a 6.0 ns budget against the ECO's), the floorplan and utilization (and the base's pins against
the ECO's third), the ECO's count, clock tree, registers and pins (and their bad snapshots), and the four-state
simulation. The ECO restored the same three resized cells as in run r18 and disturbed 89 of 73,472 instances.

Run r21
-------

``make signoff JOBS=8`` ran from synthesis to the views in 4 h 47 min, from 03:37 to 08:24, and ended with status 0.
Its sign-off began at about 07:08, after run r20's had ended, and compared its figures with the committed
``runs/signoff.csv``::

    SIGNOFF PASS twill_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS twill_fde_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed all 18 items of each revision. Every own check of both revisions passed and failed on its
bad input, as in run r20, with the same figures: ``clk`` at 1.802 to 2.256 ns (base) and 1.806 to 2.261 ns (ECO) at
the slow corner, 0.455 ns of skew, and 89 of 73,472 instances disturbed by the ECO.

The ECO revision's report holds the same lines as run r20's. The base revision's differs in one item: the rtl check
passed in both, but in run r21 it matched fewer points of the RTL to the netlist. Run r20's check left 6 of 25,195
compare points on its 20,000 random cycles; run r21's left 828 of 24,633, which it listed as unmatched (399 of them
in the tap unit, among them SRAM data inputs such as ``u_rx_spectrum1.u_macro/A_DIN[0]``), named 232 RTL signals
found only in the RTL, and noted 15 retimed registers that never changed in the random cycles. The synthesized
netlists of the two runs are equal without their src attributes, and run r19, in a third folder, gave the 6 of
25,195 of runs r18 and r20.

Comparison
----------

``scripts/compare_builds.py`` on run r20's build and run r21's::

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
    5_1_grt                      4447986084596d089994   09389558405f7a5ef91d   same content, other bytes
    5_2_route                    ad701939e84240bde475   ad701939e84240bde475   same bytes
    6_final                      a996a83dc6d1e7bfea55   a996a83dc6d1e7bfea55   same bytes
    repair 6_final               832792f196e89377ab69   832792f196e89377ab69   same bytes
    eco 6_final                  dfb3e23b9cc50fa64041   dfb3e23b9cc50fa64041   same bytes
    repair GDS                   7fc8b444ef7b0da4d158   7fc8b444ef7b0da4d158   same bytes but dates
    eco GDS                      23d2d4de2d3713ebf241   23d2d4de2d3713ebf241   same bytes but dates
    BUILDS MATCH: 0 of 19 stages differ or are missing

The two single runs built the same block. ``scripts/compare_builds.py`` on run r18's build and run r20's::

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
    5_1_grt                      09389558405f7a5ef91d   4447986084596d089994   same content, other bytes
    5_2_route                    ad701939e84240bde475   ad701939e84240bde475   same bytes
    6_final                      a996a83dc6d1e7bfea55   a996a83dc6d1e7bfea55   same bytes
    repair 6_final               832792f196e89377ab69   832792f196e89377ab69   same bytes
    eco 6_final                  dfb3e23b9cc50fa64041   dfb3e23b9cc50fa64041   same bytes
    repair GDS                   7fc8b444ef7b0da4d158   7fc8b444ef7b0da4d158   same bytes but dates
    eco GDS                      23d2d4de2d3713ebf241   23d2d4de2d3713ebf241   same bytes but dates
    BUILDS MATCH: 0 of 19 stages differ or are missing

In both comparisons every database is equal byte for byte but the global route stage's, whose pin access runs on
eight threads and stored its data in another order, as in runs r16 and r17; its instances, nets and guides are equal,
and so is every later database. Run r21's ``5_1_grt`` has run r18's bytes. Both reports of run r20 hold the same
lines as run r18's, figures included, but the order in which the checks ended and their times.

Release bars
------------

After run r21's sign-off had ended, ``make release JOBS=8`` ran ``signoff run --release`` of both revisions on run
r20's build, in its unchanged checkout of ``6c5e7c0``, in 25 minutes, and ended with status 0::

    SIGNOFF PASS twill_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS twill_fde_eco: 31 passed; not applicable: rebuilt, levels, faults

Its rtl checks left 6 of 25,195 compare points on random cycles in both revisions.

Figures
-------

=================================  ==================  ==================  ==================  ==================
figure                             run r20, base       run r20, ECO        run r21, base       run r21, ECO
=================================  ==================  ==================  ==================  ==================
verdict                            PASS                PASS                PASS                PASS
record check                       written             written             18 of 18            18 of 18
setup, slow, func                  +0.179 ns           +0.177 ns           +0.179 ns           +0.177 ns
hold, fast                         +0.100 ns           +0.100 ns           +0.100 ns           +0.100 ns
excepted endpoints                 1,966               1,966               1,966               1,966
power                              151.4 mW            151.5 mW            151.4 mW            151.5 mW
``clk`` insertion, slow            1.802 to 2.256 ns   1.806 to 2.261 ns   1.802 to 2.256 ns   1.806 to 2.261 ns
``clk`` skew, slow                 0.455 ns            0.455 ns            0.455 ns            0.455 ns
ECO instances disturbed            n/a                 89 of 73,472        n/a                 89 of 73,472
rtl points on random cycles        6 of 25,195         6 of 25,195         828 of 24,633       6 of 25,195
wall time of ``make signoff``      4 h 31 min          (same run)          4 h 47 min          (same run)
=================================  ==================  ==================  ==================  ==================

Run r18's figures equal run r20's in every row but the wall time, since its stages ran in two parts.

What failed or went unchecked
-----------------------------

Runs r20 and r21 did not share the machine evenly: run r21's build ran beside run r20's later stages and sign-off,
so run r20 took 4 h 31 min and run r21 4 h 47 min, against about 3 h 45 min for run r18's stages, and run r20's
sign-off DRC alone took 64 minutes. Their sign-offs did not overlap.

The cause of the weaker rtl comparison in run r21's base sign-off was not found. Both inputs of the comparison, the
RTL and the synthesized netlist, are equal to run r20's, and the verdict is PASS in both, but in run r21 828 compare
points rested on random cycles rather than on a proof. After ``make release`` had ended, the check alone was run again
on run r21's build, in its own output folder::

    signoff run signoff/twill_fde.toml --only rtl -j 4 --out build/signoff/rtl_again
    PASS  rtl          7 of 7 items passed, 366 s
            note: not a full proof: 6 of 25195 compare points rest on 20000 random cycles

So the check matched the same inputs differently in two runs; the full sign-off of run r21 shared the machine with
run r20's ECO stage and own checks, and the rerun ran with a CI run beside it. Which of the check's steps varies was
not examined.
