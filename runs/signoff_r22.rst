Run r22: both revisions on the mended RTL
=========================================

Commit ``5ea0c69`` mends three faults of the RTL. A tap reset that a ring reset had withdrawn stayed pending in the
configuration core and was performed at the next phase 246, because only ``tap_reset_done`` cleared it. A stream that
began before a ring reset answered a new request written during it, because the core took any done pulse for the
request pending at its arrival. And the ring node's data register had an asynchronous clear, so ``ring_out_data``
changed between edges when ``ring_rst_n`` fell. The core now withdraws a pending tap reset at a bundle with the
request low, the tap update answers only while the request its stream took stays pending, and the data register has
no reset. The bench run ``+test=ring_events`` fails on the RTL of ``133db8b`` at the forwarded byte, with only the
ring node mended at block 6's outputs, with the configuration core mended too at CONTROL[1] in period 9, and passes on
``5ea0c69``.

Commit ``8d0a8a6`` gives the clock report and the port register check the slow corner's parasitics: the nominal
extraction's capacitance scaled by 1.12 and the cuts at the technology LEF's resistance, as sign-off, the repair
stage and the hand-off views take them. Before, both timed the slow corner on the nominal SPEF as written.

The RTL changed after the netlist was frozen, so run r22 built both revisions again from synthesis. It is a clone of
``5ea0c69`` in ``/var/cache/twill_fde/r22/a/twill_fde`` with ``build/`` a link to an empty folder, running ``make eco
JOBS=8``. The commits up to ``e87eed2`` change no file that the flow reads. The checkout was moved to ``8d0a8a6`` before
the base revision's sign-off and to ``e87eed2``, which adds ``hold*`` to the ECO's frozen except list, before the ECO
revision's. To gain time the two sign-off runs and the own checks were started by hand with the commands of ``make
signoff RECORD=1``, the base's while the ECO stage still ran.

Layout
------

``make eco JOBS=8`` ran from synthesis to the ECO's database in 3 h 39 min, from 14:59 to 18:38, and ended with
status 0. The tree stage reported its tree by placement estimate::

    clock tree: 4 wide nets split, 52 balancing buffers removed; registers 2.513 to 2.875 ns (mean 2.733), SRAM
      clock pins 2.590 to 2.725 ns
    port registers: tap delaynet_124_clk at 1.438 ns, 5 repeaters, registers at 2.563 to 2.585 ns
    [WARNING FLW-0920] no tap brings the port registers between 2.583 and 2.550 ns; the nearest is kept

Run r20's tree stage, rebuilt from ``6c5e7c0`` on this machine for the comparison, reported registers at 2.028 to
2.426 ns (mean 2.338) and a port branch with one repeater. The global route left no overflow, the detailed router no
violation, and the three repair rounds closed setup and hold from the extraction's -1.004 ns of setup:

=====================  ==============  ==============  ==============
repair round           1               2               3
=====================  ==============  ==============  ==============
setup, extracted       -1.004 ns       -0.031 ns       +0.153 ns
hold, extracted        -0.052 ns       -0.075 ns       +0.098 ns
setup, repaired        +0.159 ns       +0.056 ns       +0.142 ns
drivers buffered       73              35              30
nets routed again      558             105             75
=====================  ==============  ==============  ==============

The ECO moved the 35 port registers, their output buffers and, in this layout, the hold buffer that the repair stage
put between each port register and its pin. The frozen check's except list therefore holds ``hold*`` again
(``e87eed2``). It held the 2,514 clock nets and 2,512 clock cells and restored no resized cell.

Clock tree
----------

The tree is 0.4 ns slower than run r20's throughout, and wider. The builder's obstruction-aware mode moved the west
first-level branch point of the gate and SRAM tree 1 mm away from the middle SRAM row, and the latency balancer
delayed the rest of the tree to the registers behind that detour (run record clock tree r22). The port register
branch, built after it, found no tap inside its window and took one with five repeaters, and its 200 um cut left
nine leaves on the branch's root buffer. The clock report, with the slow corner's parasitics::

    clk        slow     7125   1774     2.023     2.762     2.439   0.739  FAIL (limits 2.7 and 0.6 ns)
    out_ports  slow       35            2.089     2.113     2.105   0.023  FAIL (limit 2.1 ns)
    clk        fast     7125   1774     0.925     1.309     1.105   0.384  pass

On the same database the clock report of ``7ca9573``, which timed the nominal extraction as written, gave ``clk`` at
1.900 to 2.664 ns with 0.764 ns of skew on the final database before repair, where the new report gives 1.978 to
2.748 ns. The tree misses the skew limit on either parasitics, and the insertion limit only on the slow corner's.
Commit ``02cf243`` mends both causes in the tree stage; run record clock tree r22 gives its figures by estimate.

Sign-off
--------

``signoff run signoff/twill_fde.toml -j 4 --record`` started at 17:50, as soon as the repair stage had written its
database, and ran for 56 minutes beside the ECO stage. ``signoff run signoff/twill_fde_eco.toml -j 4 --record``
started at 18:40, when the ECO stage had ended::

    SIGNOFF FAIL twill_fde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels,
      faults, record
    SIGNOFF FAIL twill_fde_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels,
      faults, record

Both fail only the fanout of ``port_clock_root_buffer/X``, 9 against 8 in every mode and corner. The rtl check left 4 of
25,195 compare points on random cycles in each revision, with the retimed list unchanged. The bench, now twelve runs,
passed on the RTL and on both netlists, and the mutant check caught 29 of 30 and 16 of 20, with the same five survivors
as before. The figures went to ``runs/signoff.csv``.

The own checks ran with ``make -k own-checks own-checks-eco eco-checks fourstate``, then ``make write-views``. The
scan flush through every chain, the port registers, the floorplan and utilization, the ECO's count, clock tree,
registers and pins, and the four-state simulation passed in both revisions, and each failed on its bad input. The
clock report failed in both revisions, and the ECO's also failed, as it must, on an ``out_*`` register limit of
1.5 ns. The ECO disturbed 117 of 73,844 instances (0.158%).

=================================  ==================  ==================  ==================  ==================
figure                             run r20, base       run r22, base       run r20, ECO        run r22, ECO
=================================  ==================  ==================  ==================  ==================
verdict                            PASS                FAIL, fanout        PASS                FAIL, fanout
setup, slow, func                  +0.179 ns           +0.119 ns           +0.177 ns           +0.131 ns
hold, fast                         +0.100 ns           +0.100 ns           +0.100 ns           +0.100 ns
excepted endpoints                 1,966               1,950               1,966               1,950
power                              151.4 mW            151.6 mW            151.5 mW            151.7 mW
``clk`` insertion, slow            1.802 to 2.256 ns   2.023 to 2.762 ns   1.806 to 2.261 ns   2.023 to 2.761 ns
``clk`` skew, slow                 0.455 ns            0.739 ns            0.455 ns            0.739 ns
``out_*`` port registers, slow     2.002 to 2.011 ns   2.089 to 2.113 ns   2.026 to 2.071 ns   2.115 to 2.139 ns
ECO instances disturbed            n/a                 n/a                 89 of 73,472        117 of 73,844
=================================  ==================  ==================  ==================  ==================

Run r20's clock figures were timed on the nominal extraction as written, run r22's with the slow corner's
parasitics.

``scripts/capture_timing.tcl`` timed run r22's base database in func and in a capture cycle at both corners, on the
SPEF files that the clock report wrote. Capture equals func at both, and shift times every endpoint that moves as
capture does::

    > capture  worst setup   0.119 ns  worst hold   0.181 ns  endpoints 16652
    > 847 endpoints change slack from func to capture
    > 847 endpoints of the table have the same slack in shift as in capture, 0 differ
    CAPTURE PASS shift times every moved endpoint as capture does

The fast corner gives +3.035 and +0.100 ns and the same verdict. The 847 endpoints are 843 reset pins that the
synchronizers' bypass clears directly in test mode and 4 bypass multiplexer inputs; release 1.0.1's layout has 851
such reset pins, and the 8 fewer are the ring node's data register, which lost its reset.

What failed or went unchecked
-----------------------------

Both revisions fail sign-off on one fanout item, and both miss the specification's clock insertion, skew and port
register targets; ``signoff/pending`` lists all of them. The mends of ``02cf243`` were judged only at the tree stage
(run record clock tree r22), so whether a layout built with them closes these items is not
known. No second folder rebuilt run r22, and ``make release`` did not run.

The two sign-off runs and the own checks were started by hand, with the commands of ``make signoff``, so that the base
revision's sign-off could run beside the ECO stage; ``make signoff`` itself did not run.
