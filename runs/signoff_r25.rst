Run r25: SRAM pins judged after the last routing, and diodes again behind repair buffers
========================================================================================

Run r24 failed sign-off in both revisions on one slew, 0.6175 ns at ``u_eq_spectrum.u_macro/A_ADDR[1]`` against the
pin's limit of 0.5952 ns. The net did not change in any repair round, yet its extracted capacitance read 100, 77 and
107 fF at the three rounds' extractions and 122 fF on the finished database: the detailed router lays neighbouring
nets again whenever it routes a changed one, and the third round's routing came after the last extraction that any
round judged. At the third extraction the pin stood at 0.548 ns, 92% of its limit, and the repair held SRAM inputs
to their limit without margin. In the same run, hold and electrical buffers had taken 27 SRAM inputs and the gates
behind 69 diodes away from the diodes that the global route hook placed beside them.

Four changes to the repair stage (``b5a8a6a``, ``0d6af75``, ``7208f58``, ``ac91250``) answer this.

* SRAM inputs are held to 90% of their views' slew limits at each corner, and a slow SRAM input gets a ``buf_8``
  beside the pin that drives that pin alone, since the wire and not the driver sets most of the slew.
* Every SRAM input, and every gate that an SRAM output drives, whose net has no diode within 60 um gets a diode beside
  it before the round's legalization (``flow/macro_pin_diodes.tcl``). The ECO does the same.
* The stage runs at least three rounds and at most five. From the fourth on, a round first judges the previous
  round's extracted result, and ends the loop when it finds no electrical miss, no bare SRAM pin and no negative
  slack.
* A load counts as an electrical miss within 10% of its driver's own capacitance limit from the Liberty, no longer
  against one design-wide 270 fF. The old rule had put a ``buf_8`` before ``buf_8`` drivers of up to 530 fF, whose
  limit is 2.4 pF, in every round without changing the load, and it would have kept every later round running.

The own check ``scripts/macro_diode_check.tcl`` (``796ee7f``) counts the pins without a diode on each final database.

The run is ``make signoff JOBS=8 RECORD=1`` in a clone of ``ac91250`` in ``/var/cache/twill_fde/r25/a/twill_fde``,
pulled to ``796ee7f`` during the ECO, which changed only the own checks. The stages to global and detailed routing
are run r24's, copied into the clone's empty build folder, since no file that they read changed after run r24; the
clone's files were dated before those results, so that ``make`` started at the repair stage. Three earlier starts of
the same command were stopped in the first repair round when a trial round on run r24's database showed the faults
that ``0d6af75``, ``7208f58`` and ``ac91250`` mend.

Trial round
-----------

The repair step was run as a fourth round on run r24's second-round database with its third-round extraction, in a
scratch folder, to try the new steps. It listed the same seven SRAM inputs above 90% of their limit, among them
``A_ADDR[1]`` at 0.548 ns, found 80 target pins without a diode within 40 um, and with the old capacitance rule 26
further nets, most of them driven by earlier rounds' ``buf_8``. After its legalization the nearest diode of one pin
lay 41.8 um from it, where the rows beside the SRAM edge are full, which led to the reach of 60 um.

Repair rounds
-------------

===========================  ==========  ==========  ==========  ==========
repair round                 1           2           3           4
===========================  ==========  ==========  ==========  ==========
setup, extracted             -0.891 ns   -0.015 ns   +0.177 ns   +0.183 ns
hold, extracted              -0.011 ns   +0.083 ns   +0.089 ns   +0.091 ns
setup, repaired              +0.150 ns   +0.201 ns   +0.177 ns   settled
SRAM inputs buffered         12          3           0
other drivers buffered       43          5           1
hold buffers                 35          0           1
diodes added                 73          7           1
nets routed again            318         56          8
time                         16 min      8 min       7 min       2 min
===========================  ==========  ==========  ==========  ==========

The fourth round read::

    repair: round 4 finds 0 electrical misses, 0 SRAM pins without a diode, setup 0.182819986546317, hold 0.09104350864236485
    repair: round 4 settled

Run r24's three rounds buffered 85, 41 and 32 drivers and took about an hour. The ECO moved the 35 port registers and
their output buffers as before, added 5 tie cells, found no SRAM pin without a diode and inserted no electrical
buffer; its antenna repair added 3 diodes. The ECO took 28 minutes.

Strict antenna check
--------------------

A run by hand on the base GDS with 4 threads during the ECO, and ``make signoff``'s runs on both GDS with 2 threads::

    ANTENNA PASS 46 markers at 8 places, 0 failing, 46 standing, 0 without a ratio   (base)
    ANTENNA PASS 10 markers at 2 places, 0 failing, 10 standing, 0 without a ratio   (ECO)

The places are run r24's less the two gates inside ``u_fb_taps``'s SRAM: the hold buffer ``hold22883`` on the input
port net ``sym_q[0]``, two gates at 203.8 from Metal3 in both revisions, and six gates of the flop
``u_output_stage.stage_soft_q[8]`` at 203.0 from Metal2 in the base. ``u_fb_taps``'s ``A_ADDR[6]`` now has a buffer
and a diode beside it.

Sign-off
--------

Both sign-off runs passed every item::

    PASS  electrical   19 of 19 items passed
    SIGNOFF PASS twill_fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS twill_fde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The tightest SRAM pin slew is ``u_eq_spectrum.u_macro/A_ADDR[7]`` at 0.5268 ns, 88.5% of its limit, and the worst
fanout is 8 of 8 at an electrical buffer. The rtl check left 4 of 25,195 compare points on random cycles in each
revision, and the mutant check caught 29 of 30 and 16 of 20 with the same five survivors.

=================================  ==================  ==================  ==================  ==================
figure                             run r24, base       run r25, base       run r24, ECO        run r25, ECO
=================================  ==================  ==================  ==================  ==================
verdict                            FAIL, slew          PASS                FAIL, slew          PASS
setup, slow, func                  +0.198 ns           +0.183 ns           +0.198 ns           +0.183 ns
setup, slow, shift                 +5.229 ns           +5.226 ns           +5.229 ns           +5.226 ns
hold, fast                         +0.091 ns           +0.091 ns           +0.092 ns           +0.092 ns
tightest SRAM pin slew, slow       0.6175 ns           0.5268 ns           0.6175 ns           0.5268 ns
power                              151.5 mW            151.5 mW            151.6 mW            151.6 mW
static drop                        0.17%               0.17%               0.17%               0.17%
``clk`` insertion, slow            1.878 to 2.334 ns   1.879 to 2.296 ns   1.878 to 2.334 ns   1.879 to 2.296 ns
``clk`` skew, slow                 0.456 ns            0.417 ns            0.456 ns            0.417 ns
``out_*`` port registers, slow     2.014 to 2.026 ns   1.969 to 1.981 ns   2.054 to 2.078 ns   1.992 to 2.029 ns
strict antenna markers, failing    0 (56 standing)     0 (46 standing)     0 (20 standing)     0 (10 standing)
SRAM pins without a diode          75 of 2,728         0 of 2,728          75 of 2,728         0 of 2,728
antenna diodes                     2,919               2,957               2,920               2,960
=================================  ==================  ==================  ==================  ==================

The clock tree is run r24's, and the repair rounds' routing differs from run r24's. Which wires moved its insertion
delays was not traced. The diode counts for run r24 are the new check's, run on run r24's databases.

Own checks
----------

``make signoff`` went on with ``make -k own-checks own-checks-eco eco-checks fourstate write-views`` and ended with
status 0 at 18:30. Every own check passed in both revisions and each failed on its bad input, among them the new
diode check::

    MACRO DIODES PASS 2728 pins, each with a diode within 60 um        (base and ECO)
    break: diode macro_diode_1528 removed from u_eq_spectrum.u_macro/A_ADDR[1]
      bare u_eq_spectrum.u_macro/A_ADDR[1] net net16967
    MACRO DIODES FAIL 1 of 2728 pins without a diode within 60 um

The ECO disturbed 78 of 76,491 instances (0.102%). The port register checks give ``sym_*`` a worst slack of 1.570 ns
at 4.0 ns in both revisions and ``out_*`` 3.391 ns at 2.9 ns (base) and 2.301 ns at 3.6 ns (ECO). Utilization is
0.588 of the core. On the base database the farthest diode lies 53.2 um from its pin, the input of an electrical
buffer at an SRAM output, and 273 lie more than 20 um away.

The kit's density deck and a count with KLayout ran on the base GDS by hand, and ``scripts/capture_timing.tcl`` timed
the base database in capture at both corners on the clock report's SPEF files; their results are in the integration
guide.

What failed or went unchecked
-----------------------------

``make signoff`` did not run uninterrupted from synthesis: the stages to routing are run r24's, from ``cbbbe41`` and
``74e9e2e``. No second folder rebuilt run r25, and ``make release`` did not run on it.

The diode check counts a pin as covered by a diode on its net within 60 um, which says nothing of the layer on which
the router joins them; the strict antenna check on the GDS is the measure of the ratio. The SRAM inputs' 90% slew
margin has no measured basis beyond run r24's one pin, which rose by 13% after its last extraction. The ECO judges
only the nets that it changes, with no SRAM slew margin and no settled-round check, and routes once.
