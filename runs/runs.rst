Flow runs
=========

Each row is a run of ``make -C flow place`` (or ``cts``) on the RTL of its time, judged with ``make -C flow
judge``. Slack is at the slow corner with 5% derates and 0.22 ns setup uncertainty, before the clock tree unless
the stage says otherwise; hold before the tree is not repaired and is listed only for completeness. Overflow is
from a global route that skips nets of over 100 pins. No run has reached detailed routing, so there is no DRC
count yet. Area is the placed design area, macros included.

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
=====  ================  ========  =========  ==========  ========  =====  ========  ========================

Run r0 placed the committed top with stand-ins for the units that had not landed, to bring up the macro rows, pins,
grid and scan stitching; its figures say nothing about the design.
