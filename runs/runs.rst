Flow runs
=========

Each row is a stage of a flow run on the RTL of its time. Placement and clock tree rows are judged with ``make -C
flow judge``, routed rows with the flow's own reports, and sign-off rows with ``signoff run``. Slack is at the slow
corner with 5% derates and 0.22 ns setup uncertainty, before the clock tree unless the stage says otherwise; hold
before the tree is not repaired and is listed only for completeness, and hold after it is at the fast corner.
Overflow is from a global route that skips nets of over 100 pins in judged rows and from the flow's global route in
routed rows. DRC counts the sign-off decks' markers, or the detailed router's violations where marked. Area is the
placed design area, macros included.

=====  ================  ========  =========  ==========  ========  =====  ========  ========================
run    stage reached     WNS (ns)  TNS (ns)   hold (ns)   overflow  DRC    area mm2  record
=====  ================  ========  =========  ==========  ========  =====  ========  ========================
r0     placement         -0.664    n/a        -0.437      0         n/a    1.20      bring-up on unit stand-ins
r1     placement         -2.480    -112.9     -0.694      0         n/a    1.93      place_r1.rst
r2     placement         -1.635    -202.3     -0.685      0         n/a    1.94      place_r2.rst
r3     placement         -1.899    -186.3     -0.678      0         n/a    1.94      place_r3.rst
r3     clock tree        -1.543    -140.2     0.050       0         n/a    2.02      cts_r3.rst
r4     placement         +0.386    0.0        -0.698      0         n/a    1.90      place_r4.rst
r5     placement         +0.313    0.0        -0.669      0         n/a    1.91      cts_r5.rst
r5     clock tree        +0.002    0.0        0.051       0         n/a    2.00      cts_r5.rst
r6     placement         +0.54     0.0        n/a         0         n/a    1.91      flow_r6.rst
r6     clock tree        +0.002    0.0        0.051       0         n/a    2.00      flow_r6.rst
r6     global route      -0.41     -1.70      n/a         0         n/a    2.02      flow_r6.rst
r6     detailed route    +0.22     0.0        71 viol.    0         0      2.02      flow_r6.rst
r6     sign-off          -0.099    -0.250     -0.100      0         381    2.02      signoff_r6.rst
r7     clock tree        +0.012    0.0        0.049       n/a       n/a    n/a       cts_r7.rst
r8     clock tree        +0.190    0.0        0.050       n/a       n/a    n/a       cts_r8.rst
r9     placement         +0.42     0.0        n/a         0         n/a    1.91      flow_r9.rst
r9     sign-off, DRC     n/a       n/a        n/a         0         0      2.01      flow_r9.rst
r9     repair 3          +0.105    0.0        0.083       0         n/a    2.01      flow_r9.rst
r10    placement         +0.47     0.0        n/a         0         n/a    1.91      signoff_r10.rst
r10    clock tree        +0.005    0.0        0.050       n/a       n/a    2.04      signoff_r10.rst
r10    detailed route    +0.01     0.0        n/a         0         0 (r)  2.05      signoff_r10.rst
r10    sign-off          +0.214    0.0        0.060       0         0      2.05      signoff_r10.rst
r11    placement         +0.51     0.0        n/a         0         n/a    1.87      signoff_r11.rst
r11    clock tree        +0.118    0.0        0.049       n/a       n/a    2.00      signoff_r11.rst
r11    detailed route    +0.07     0.0        n/a         0         0 (r)  2.01      signoff_r11.rst
r11    sign-off          met       0.0        -0.058      0         n/a    2.01      signoff_r11.rst
r12    sign-off          +0.161    0.0        0.084       0         0      2.01      signoff_r11.rst
r13    clock tree        +0.069    n/a        0.050       n/a       n/a    n/a       cts_r13.rst
r13    repair, timing    +0.143    0.0        0.098       0         0 (r)  n/a       signoff_r13.rst
r14    sign-off, base    +0.159    0.0        0.084       0         0      n/a       signoff_r14.rst
r14    sign-off, ECO     +0.159    0.0        0.084       0         0      n/a       signoff_r14.rst
r15    sign-off, base    +0.155    0.0        0.074       0         0      n/a       signoff_r15.rst
r15    sign-off, ECO     +0.155    0.0        0.080       0         0      n/a       signoff_r15.rst
r15    capture timing    +0.291    n/a        0.090       n/a       n/a    n/a       capture_r15.rst
r16    sign-off, base    +0.109    0.0        0.075       0         0      n/a       reproduction_r16.rst
r16    sign-off, ECO     +0.176    0.0        0.098       0         0      n/a       reproduction_r16.rst
r18    sign-off, base    +0.179    0.0        0.100       0         0      n/a       release_r18.rst
r18    sign-off, ECO     +0.177    0.0        0.100       0         0      n/a       release_r18.rst
r19    sign-off, base    +0.179    0.0        0.100       0         0      n/a       release_r18.rst
r19    sign-off, ECO     +0.177    0.0        0.100       0         0      n/a       release_r18.rst
r20    sign-off, base    +0.179    0.0        0.100       0         0      n/a       release_r20.rst
r20    sign-off, ECO     +0.177    0.0        0.100       0         0      n/a       release_r20.rst
r21    sign-off, base    +0.179    0.0        0.100       0         0      n/a       release_r20.rst
r21    sign-off, ECO     +0.177    0.0        0.100       0         0      n/a       release_r20.rst
r22    clock tree        n/a       n/a        n/a         n/a       n/a    n/a       cts_r22.rst
r22    global route      -0.02     -0.14      n/a         0         n/a    n/a       signoff_r22.rst
r22    detailed route    n/a       n/a        n/a         0         0 (r)  n/a       signoff_r22.rst
r22    repair 3          +0.142    0.0        0.100       0         n/a    n/a       signoff_r22.rst
r22    sign-off, base    +0.119    0.0        0.100       0         0      n/a       signoff_r22.rst
r22    sign-off, ECO     +0.131    0.0        0.100       0         0      n/a       signoff_r22.rst
r23    global route      -0.02     -0.02      n/a         0         n/a    n/a       signoff_r23.rst
r23    detailed route    n/a       n/a        n/a         0         0 (r)  n/a       signoff_r23.rst
r23    repair 3          +0.077    0.0        0.100       0         n/a    n/a       signoff_r23.rst
r23    sign-off, base    +0.173    0.0        0.100       0         0      n/a       signoff_r23.rst
r23    sign-off, ECO     +0.171    0.0        0.100       0         0      n/a       signoff_r23.rst
r24    global route      -0.10     -0.18      n/a         0         n/a    n/a       signoff_r24.rst
r24    detailed route    n/a       n/a        n/a         0         0 (r)  n/a       signoff_r24.rst
r24    repair 3          +0.177    0.0        0.101       0         n/a    n/a       signoff_r24.rst
r24    sign-off, base    +0.198    0.0        0.091       0         0      n/a       signoff_r24.rst
r24    sign-off, ECO     +0.198    0.0        0.092       0         0      n/a       signoff_r24.rst
r25    repair 4          +0.183    0.0        0.091       0         n/a    n/a       signoff_r25.rst
r25    sign-off, base    +0.183    0.0        0.091       0         0      n/a       signoff_r25.rst
r25    sign-off, ECO     +0.183    0.0        0.092       0         0      n/a       signoff_r25.rst
r26    repair 4          +0.156    0.0        0.091       0         n/a    n/a       signoff_r26.rst
r26    sign-off, base    +0.156    0.0        0.091       0         0      n/a       signoff_r26.rst
r26    sign-off, ECO     +0.155    0.0        0.092       0         0      n/a       signoff_r26.rst
=====  ================  ========  =========  ==========  ========  =====  ========  ========================

``runs/signoff.csv`` holds the main figures of the last recorded sign-off, run r26, for both revisions. It is written
by ``signoff run --record``, which ``make signoff RECORD=1`` passes, and later full runs are held within 2% of it.

A DRC figure marked (r) counts the detailed router's violations, not sign-off's markers.

Run r0 placed the committed top with stand-ins for the units that had not landed, to bring up the macro rows, pins,
grid and scan stitching; its figures say nothing about the design.

Schedule r1 is a run of the cycle model, not of the flow: it searched all 40,320 engine stage orders, placed the
memory plan of the revised schedule and accepted it at 1,005 cycles with spread 0 (record ``schedule_r1.rst``). Runs
r14 and later build the RTL of that schedule.

Capture r15 is a timing run on r15's base database, not a flow run: it timed a scan capture cycle at 7.27 ns
against func at the slow and fast corners with the platform's nominal extraction unscaled, so its slacks differ from
sign-off's, and found that func and shift together cover capture (record ``capture_r15.rst``).

Bench r1 is a run of the bench and of sign-off's mutant check, not of the flow: it added the crossing run and the MSE
checks after core resets, and found that none of the five surviving mutants changes a port value that the
specifications define (record ``bench_r1.rst``).

Runs r16 and r17 are two clean checkouts of one commit in two folders, built side by side to find and remove what
made a build depend on its folder (record ``reproduction_r16.rst``). Their databases are equal at every stage.

Runs r18 and r19 are two clean checkouts of one commit in two folders, built side by side for release 1.0.1 (record
``release_r18.rst``). Their databases are equal at every stage, and both signed off both revisions.

Runs r20 and r21 are single ``make signoff`` runs from clean checkouts of release 1.0.1 in two folders (record
``release_r20.rst``). Their builds are equal at every stage to each other and to run r18's, and both signed off both
revisions.

Run r22 built both revisions of the mended RTL from synthesis (record ``signoff_r22.rst``). Sign-off failed one
fanout item in each, and its clock tree misses the specification's insertion, skew and port register targets. Clock
tree r22 is a study of that tree at the tree stage on the placements of runs r20 and r22, with one trial route that
was stopped unfinished (record ``cts_r22.rst``).

Run r23 built both revisions with the mended tree stage from synthesis (record ``signoff_r23.rst``). Its tree meets
the specification's insertion, skew and port register targets, and both revisions are signed off after two changes
to the sign-off configuration that the layout asked for.

Run r24 built both revisions with a diode beside every SRAM pin (record ``signoff_r24.rst``). The stricter antenna
deck passes both GDS, with 56 and 20 markers at most 2% over the limit, and the repair stage's setup repair no longer
removes buffers, after a removal had stopped its first round.

Run r25 rebuilt both revisions from run r24's routed base with a repair stage that gives SRAM pins their diodes again
after repair, holds SRAM inputs to 90% of their slew limits and runs until an extraction finds nothing to mend (record
``signoff_r25.rst``). Both revisions are signed off, and the strict antenna check and the diode check pass.

Run r26 is the repair stage and the ECO with their new cells made in name order, built in two folders from copies of
run r24's routed base (record ``signoff_r26.rst``). The two folders' repair and ECO databases are equal in bytes, and
both revisions are signed off.
