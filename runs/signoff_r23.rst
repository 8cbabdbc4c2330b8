Run r23: both revisions with the mended clock tree stage
=======================================================

Run r22 laid out the mended RTL, and both revisions failed sign-off on the fanout of the ``out_*`` port branch's root
buffer, 9 against 8, and missed the specification's ``clk`` insertion, skew and port register targets in the clock
report. Commit ``02cf243`` mends both causes in the tree stage: the builder runs with ``-no_obstruction_aware``, and a
port branch of more than eight leaves gets two root buffers (run record clock tree r22). Run r23 is the first layout
with that tree stage.

It is ``make signoff JOBS=8 RECORD=1`` in a clone of ``f3cdd05`` in ``/var/cache/twill_fde/r23/a/twill_fde``, with
``build/`` a link to an empty folder. The flow ran from synthesis to the ECO's database in 3 h 36 min, from 21:02 to
00:38, with status 0.

Layout
------

The tree stage reported the tree that the study had estimated on run r22's placement, which this run repeats::

    clock tree: 4 wide nets split, 16 balancing buffers removed; registers 2.011 to 2.432 ns (mean 2.341), SRAM
      clock pins 2.167 to 2.264 ns
    port registers: tap clknet_leaf_43_clk at 1.767 ns, 1 repeaters, registers at 2.275 to 2.302 ns

The port branch's root buffers drive 4 and 5 leaves. The global route left no overflow with a worst setup slack of
-0.02 ns, and the detailed router ended with no violation after 52 minutes. The three repair rounds closed setup and
hold:

=====================  ==============  ==============  ==============
repair round           1               2               3
=====================  ==============  ==============  ==============
setup, extracted       -1.412 ns       -0.212 ns       +0.178 ns
hold, extracted        -0.038 ns       +0.063 ns       +0.097 ns
setup, repaired        +0.071 ns       +0.055 ns       +0.077 ns
drivers buffered       85              40              31
nets routed again      398             120             67
=====================  ==============  ==============  ==============

The first round's extraction found slew and capacitance misses, the worst at the feedback taps' SRAM address pin
``u_fb_taps.u_macro/B_ADDR[2]``, 1.069 ns against 0.595 ns. After the electrical repair the worst setup endpoint was
``u_eq_spectrum.u_macro/A_DIN[37]`` at -0.850 ns, and setup repair ended at +0.071 ns.

The ECO moved the 35 port registers and the output buffer before each pin, added 5 tie cells beside them, and routed
157 nets again. It held 2,513 clock nets and 2,511 clock cells, restored no resized cell and inserted no hold buffer.

Sign-off
--------

``make signoff`` started both sign-off runs at 00:38. Neither could pass, for two faults of the sign-off
configuration, not of the layout:

* The ECO's frozen check fails on its except entry ``hold*``, which matches no change: in this layout only the output
  buffer lies between a port register and its pin, where run r22's repair had also put a hold buffer. The frozen
  check alone, run in a folder of its own, showed it at 00:43. Commit ``9567785`` takes the entry out again, and the
  ECO's run was stopped and started again on it.
* Both runs failed the electrical check on the ``signoff/pending`` row for the port branch's fanout, because nothing
  fails under it any more. Commit ``3e5db4f`` removes the row and, with it, the clock report's four rows, since the
  clock report passes both revisions.

Both runs were stopped at 01:10, during DRC. A restart on the old ``signoff/pending``, whose removal had not been
committed, was stopped within a minute, and the command that stopped it matched the target's own shell too, so
``make signoff`` ended there. Its own checks, the four-state simulation and the views had already started in a make
of their own and ran to their end. The checkout was moved to ``3e5db4f``, which changes no file that the flow reads,
and both sign-off runs were started again by hand at 01:13 with the commands of ``make signoff RECORD=1``::

    SIGNOFF PASS twill_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS twill_fde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both ran for 68 minutes, until 02:21. The port branch's fanout is within the limit in every mode and corner, the
worst fanout in the block being 8 of 8. The rtl check left 4 of 25,195 compare points on random cycles in each
revision, with the retimed list unchanged. The bench passed on the RTL and on both netlists, and the mutant check
caught 29 of 30 and 16 of 20, with the same five survivors as before. The figures went to ``runs/signoff.csv``.

Release bars
------------

After the sign-off, ``make release JOBS=8`` ran ``signoff run --release`` of both revisions on run r23's build, in
its checkout of ``3e5db4f``, in 33 minutes, and ended with status 0. Its record check compared the figures with the
``runs/signoff.csv`` that the sign-off had written::

    SIGNOFF PASS twill_fde: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS twill_fde_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed all 18 items of each revision, and the rtl checks again left 4 of 25,195 compare points on
random cycles.

Own checks
----------

``make -k own-checks own-checks-eco eco-checks fourstate write-views`` ran on the same build. Every check passed in
both revisions and each failed on its bad input: the scan flush through every chain and its cut chain 3, the clock
report and the ECO's report at a 1.5 ns port register limit, the port registers and the base's database and a 6.0 ns
budget against the ECO's, the floorplan and utilization and the base's pins against the ECO's third, the ECO's count,
clock tree, registers and pins and their bad snapshots, and the four-state simulation. The ECO disturbed 79 of 73,769
instances (0.107%). The clock report, with the slow corner's parasitics::

    clk        slow     7125   1774     1.875     2.317     2.097   0.442  pass
    out_ports  slow       35            1.991     2.002     1.998   0.011  pass
    clk        fast     7125   1774     0.833     1.079     0.939   0.247  pass

The ECO's gives ``clk`` at 1.876 to 2.317 ns and its port registers at 2.027 to 2.068 ns.

``scripts/capture_timing.tcl`` timed the base database in func and in a capture cycle at both corners, on the SPEF
files of a clock report run on the repair stage's database. Capture equals func, +0.173 and +0.190 ns at the slow
corner and +3.089 and +0.100 ns at the fast, and shift times each of the 847 endpoints that move as capture does.
The kit's density deck on the base GDS gives the integration guide's figures, within 0.02 points of run r22's, and
the GDS holds 129,879 filler cells and no shape on a filler datatype.

=================================  ==================  ==================  ==================  ==================
figure                             run r22, base       run r23, base       run r22, ECO        run r23, ECO
=================================  ==================  ==================  ==================  ==================
verdict                            FAIL, fanout        PASS                FAIL, fanout        PASS
setup, slow, func                  +0.119 ns           +0.173 ns           +0.131 ns           +0.171 ns
hold, fast                         +0.100 ns           +0.100 ns           +0.100 ns           +0.100 ns
port branch root fanout            9                   4 and 5             9                   4 and 5
power                              151.6 mW            151.4 mW            151.7 mW            151.5 mW
static drop                        0.16%               0.17%               0.16%               0.17%
``clk`` insertion, slow            2.023 to 2.762 ns   1.875 to 2.317 ns   2.023 to 2.761 ns   1.876 to 2.317 ns
``clk`` skew, slow                 0.739 ns            0.442 ns            0.739 ns            0.441 ns
``out_*`` port registers, slow     2.089 to 2.113 ns   1.991 to 2.002 ns   2.115 to 2.139 ns   2.027 to 2.068 ns
ECO instances disturbed            n/a                 n/a                 117 of 73,844       79 of 73,769
=================================  ==================  ==================  ==================  ==================

Both runs' clock figures are timed with the slow corner's parasitics.

What failed or went unchecked
-----------------------------

``make signoff`` did not run uninterrupted: its sign-off runs were repeated by hand on its build after the two
configuration commits, so its target's own status was not seen. No second folder rebuilt run r23.
