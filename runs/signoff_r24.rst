Run r24: both revisions with a diode at every SRAM pin
=====================================================

The SRAM abstracts carry the pins' gate area but not the macros' own wire, and check_antennas and repair_antennas
judge a net into a macro without it. On run r23's GDS, where the macros are drawn, the kit's antenna deck made
stricter (it counts a driver or diode only from the metal that joins it) found u_rx_window's ``B_ADDR[1]`` net at a
ratio of 240 on Metal2 against 200 in both revisions, while sign-off's antenna check passed. A macro's own wire
takes up to 41% of the ratio on its inputs.

The fix is a global route hook, ``flow/macro_diodes.tcl`` (``74e9e2e``). Before global routing it puts an
``sg13g2_antennanp`` beside every SRAM input and every gate that an SRAM output drives, legalized with every other
cell held. Thirteen nets that share a bit mask or a sign-extended data bit across up to seven neighbouring SRAM pins
would pass the fanout limit of 8 with their diodes, so their SRAM pins move in groups of four to buffers of their
own. The project's own check ``scripts/antenna_check.py`` (``73f7464``) runs the stricter deck on each revision's
final GDS, and ``make signoff`` runs it beside the sign-off runs.

The run is ``make signoff JOBS=8 RECORD=1`` in a clone in ``/var/cache/twill_fde/r24/a/twill_fde``, with ``build/``
a link to an empty folder. The stages to the clock tree ran from ``cbbbe41`` in 16 minutes, since the hook changes
nothing before global routing, and the rest of the flow ran from ``73f7464`` and then ``8fad46e``.

Layout
------

The hook reported on the clock tree database::

    macro diodes: 13 nets split by 26 buffers
    macro diodes: 2728
    macro diodes: farthest 31.8 um from its pin

No net drives more than 8 loads with its diodes. Measured on the same database by the hook in a session of its own,
1,979 diodes lie within 12 um of their pin and 218 farther than 20 um, where the rows beside an SRAM edge are full.
On the repair stage's database, 2,377 of them hang on nets into SRAM inputs, 14 on the SRAM clock pins' leaf nets,
268 on nets that SRAM outputs drive, and 69 on nets behind buffers that the repair put at SRAM outputs. The global route left no overflow with a worst setup slack of
-0.10 ns and -0.18 ns of TNS, and the detailed router ended with no violation after 56 minutes.

The first repair round stopped in its setup repair with ``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position``. With debug output, the last move before the stop was on the path to
``u_eq_spectrum.u_macro/A_REN``, where the repair's first move in its sequence removes a buffer, a hold buffer there.
The same round run by hand with ``-skip_buffer_removal`` passed that point, closed setup to +0.150 ns and hold to
+0.100 ns and went on routing. Commit ``dd1465a`` adds the option to the repair stage's setup repair, and ``8fad46e``
to the ECO's, which repairs under the same incremental global route. ``make signoff`` was started again on ``dd1465a``
and went on from the repair stage; the earlier stages were up to date. The three repair rounds closed setup and hold:

=====================  ==============  ==============  ==============
repair round           1               2               3
=====================  ==============  ==============  ==============
setup, extracted       -0.891 ns       -0.038 ns       +0.185 ns
hold, extracted        -0.011 ns       +0.090 ns       +0.089 ns
setup, repaired        +0.087 ns       +0.145 ns       +0.177 ns
drivers buffered       85              41              32
nets routed again      354             119             67
=====================  ==============  ==============  ==============

The repair's electrical step buffers SRAM outputs that break their capacitance limit at the SRAM pin, 35 of them in
the first round. Such a buffer is a new gate that an SRAM output drives and has no diode of the hook beside it; its
wire to the pin is short.

The ECO moved the 35 port registers and the output buffer before each pin, added 5 tie cells beside them, and routed
157 nets again. It held 2,513 clock nets and 2,511 clock cells, restored no resized cell, inserted no hold or
electrical buffer, and its antenna repair put one diode where jumpers failed. It ended at 13:57.

Strict antenna check
--------------------

A run of ``scripts/antenna_check.py`` by hand on the base GDS as soon as it was written, with 4 threads, took 18
minutes; ``make signoff`` ran it again on both GDS beside the sign-off runs, 19 minutes each with 2 threads::

    ANTENNA PASS 56 markers at 10 places, 0 failing, 56 standing, 0 without a ratio   (base)
    ANTENNA PASS 20 markers at 4 places, 0 failing, 20 standing, 0 without a ratio    (ECO)

No ratio lies above 203.8. The places are gates, found in the database from the markers' positions: two gates of the
hold buffer ``hold22883`` on the input port net ``sym_q[0]`` at 203.8 from Metal3, two gates inside ``u_fb_taps``'s
SRAM at 203.7 from Metal3, and, in the base only, six gates of the flop ``u_output_stage.stage_soft_q[8]`` at 203.0
from Metal2. The gates inside ``u_fb_taps`` lie below its ``A_ADDR[6]``, the only pin near them whose net has no
diode (section *What failed or went unchecked*).

Sign-off
--------

``make signoff`` started both sign-off runs at 13:57, beside the strict antenna checks, and both ended at about 15:00
with one failed item::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_eq_spectrum.u_macro/A_ADDR[1] 0.6175 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_eq_spectrum.u_macro/A_ADDR[1] 0.6175 ns (at most 0.5952)
    SIGNOFF FAIL twill_fde (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL twill_fde_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The pin's net runs from ``place16968``, a ``sg13g2_buf_2`` 458 um west of the pin, to the pin and its diode, which
lies 9 um from the pin. The repair stage's third extraction did not list the pin, and the third round's routing came
after it; the ECO's extraction of the finished base lists it at 0.618 ns. Run r23's tightest SRAM pin slew was 0.547
ns. Whether the diode's branch or the third round's new wires took the slew over was not found.

Every other item passed in both revisions. Sign-off counts the antenna diodes as capacitance and not as fanout, and
the worst fanout is 6 of 8. The rtl check left 4 of 25,195 compare points on random cycles in each revision, the bench
passed on the RTL and both netlists, and the mutant check caught 29 of 30 and 16 of 20 with the same five survivors.
The ECO's frozen check found no change outside its except list.

=================================  ==================  ==================  ==================  ==================
figure                             run r23, base       run r24, base       run r23, ECO        run r24, ECO
=================================  ==================  ==================  ==================  ==================
verdict                            PASS                FAIL, slew          PASS                FAIL, slew
setup, slow, func                  +0.173 ns           +0.198 ns           +0.171 ns           +0.198 ns
hold, fast                         +0.100 ns           +0.091 ns           +0.100 ns           +0.092 ns
tightest SRAM pin slew, slow       0.547 ns            0.6175 ns           0.547 ns            0.6175 ns
power                              151.4 mW            151.5 mW            151.5 mW            151.6 mW
static drop                        0.17%               0.17%               0.17%               0.17%
``clk`` insertion, slow            1.875 to 2.317 ns   1.878 to 2.334 ns   1.876 to 2.317 ns   1.878 to 2.334 ns
``clk`` skew, slow                 0.442 ns            0.456 ns            0.441 ns            0.456 ns
``out_*`` port registers, slow     1.991 to 2.002 ns   2.014 to 2.026 ns   2.027 to 2.068 ns   2.054 to 2.078 ns
strict antenna markers, failing    not run             0 (56 standing)     not run             0 (20 standing)
antenna diodes                     not counted         2,919               not counted         2,920
=================================  ==================  ==================  ==================  ==================

Own checks
----------

``make signoff`` went on with ``make -k own-checks own-checks-eco eco-checks fourstate write-views``. Every own check
passed in both revisions and each failed on its bad input: the scan flush through every chain and its cut chain 3,
the clock report and the ECO's report at a 1.5 ns port register limit, the port registers and the base's database
and a 6.0 ns budget against the ECO's, the floorplan and utilization (0.589 of the core) and the base's pins against
the ECO's third, the strict antenna check's generated gate, the ECO's count, clock tree, registers and pins and their
bad snapshots, and the four-state simulation. The ECO disturbed 76 of 76,546 instances (0.099%). The clock report,
with the slow corner's parasitics, run by hand on the base database before the sign-off and again by ``make``::

    clk        slow     7125   1774     1.878     2.334     2.109   0.456  pass
      clk sinks include 14 SRAM clock pins, and its nets carry 14 antenna diodes
    out_ports  slow       35            2.014     2.026     2.023   0.012  pass
    clk        fast     7125   1774     0.818     1.077     0.940   0.259  pass

The ECO's gives ``clk`` at the same figures and its port registers at 2.054 to 2.078 ns.

The views of both revisions were written, and their abstracts carry no antenna values. ``make signoff`` ended at 15:11
with a failure, from the two sign-off verdicts alone.

``scripts/capture_timing.tcl`` timed the base database in func and in a capture cycle at both corners on the clock
report's SPEF files: capture equals func, +0.198 and +0.185 ns at the slow corner and +3.137 and +0.091 ns at the
fast, and shift times each of the 847 endpoints that move as capture does. The kit's density deck on the base GDS
gives the integration guide's figures, within 0.16 points of run r23's, and the GDS holds 128,927 filler cells and no
shape on a filler datatype.

What failed or went unchecked
-----------------------------

``make signoff`` did not run uninterrupted from synthesis: the stages to the clock tree ran before the hook existed,
from ``cbbbe41``, and the first ``make signoff`` stopped in the repair stage. No second folder rebuilt run r24, and
``make release`` did not run on it.

Repair after the hook separates some SRAM pins from their diodes. A hold or electrical buffer inserted in front of an
SRAM input takes the pin to a new net and leaves the diode on the old one, and a buffer at an SRAM output takes the
gates' diodes behind it. On the repair stage's database 27 of 2,412 SRAM inputs have no diode on their net, 21 of
them behind hold buffers and 6 behind electrical buffers, among them ``u_fb_taps``'s ``A_ADDR[6]``, whose gates
inside the SRAM are most likely the ones that stand at 203.7. A check of the kit's SRAM layout alone with the same deck found no
marker, so those gates are joined to the top's wires. Giving such pins a diode again after the repair is not in the
flow.

The strict deck's 10% allowance over each rule's limit is the check's own; the markers that stand are at most 1.9%
over.
