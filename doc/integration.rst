Twill-FDE integration guide
===========================

Twill-FDE is the frequency-domain decision-feedback equalizer of one polarization of the backhaul modem, delivered as
the flat hard macro ``twill_fde`` in IHP SG13G2. It takes one 12-bit I/Q symbol every seven ``clk`` cycles (7.27 ns) on
its west edge, sends 128 soft symbols and decisions per 896-cycle block on its east edge, and is configured through a
byte-wide register ring on ``ring_clk``. The outline is a rectangle of 2,580.48 by 1,304.10 um, with a core of 2,560.32
by 1,281.42 um that holds nine SRAM macros and the logic between them. Signals are routed on Metal1 to Metal5, the
supply pins are on TopMetal1, and TopMetal2 is left to the top. The block has two revisions. The ECO revision moves the
output bus to the southern third of the east edge and tightens two budgets, the symbol input to 4.0 ns and the output
bus to 3.6 ns. It is otherwise identical to the base revision, and its netlist is equivalent to the base's. The
behaviour at the ports and the registers is given in the *Twill-FDE interface specification*. Figures measured on a
layout are those of run r26, which built both revisions of the current RTL (*Flow runs*, run record signoff r26).


Ports and pins
--------------

Every signal pin is a 0.2 by 1.0 um shape on the outline.

.. list-table::
   :header-rows: 1
   :widths: 30 6 10 20 10 10 14

   * - Port group
     - Dir
     - Width
     - Edge
     - Layer
     - Pitch
     - Clock
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - in
     - 1, 12, 12
     - west, middle
     - Metal3
     - 4.2 um
     - ``clk``
   * - ``out_valid``, ``out_dec_i``, ``out_dec_q``, ``out_soft_i``, ``out_soft_q``, base
     - out
     - 1, 5, 5, 12, 12
     - east, middle third
     - Metal3
     - in *Output bus pin order*
     - ``clk``
   * - the same bus, ECO
     - out
     - 1, 5, 5, 12, 12
     - east, southern third
     - Metal3
     - in *Output bus pin order*
     - ``clk``
   * - ``clk``, ``ring_clk``
     - in
     - 1 each
     - north, pin gap
     - Metal2
     - 1.44 um
     -
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - north, pin gap
     - Metal2
     - 1.44 um
     - asynchronous
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - north, pin gap
     - Metal2
     - 1.44 um
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - north, pin gap
     - Metal2
     - 1.44 um
     - ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south, west end
     - Metal2
     - 4.8 um
     - constant in each mode
   * - ``scan_in``
     - in
     - 8
     - south, west end
     - Metal2
     - 4.8 um
     - bits 0 to 6 ``clk``, bit 7 ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - south, east end
     - Metal2
     - 4.8 um
     - bits 0 to 6 ``clk``, bit 7 ``ring_clk``
   * - ``VDD``, ``VSS``
     - inout
     - 1 each
     - straps over the core
     - TopMetal1
     - 75.6 um per net
     -

The pins other than the output bus lie as follows in both revisions. Positions are pin centres in run r26's databases
of both revisions, which agree, measured from the outline's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Edge
     - Pins, in order
     - First and last pin
   * - west
     - ``sym_valid``, ``sym_i[0]`` to ``sym_i[11]``, ``sym_q[0]`` to ``sym_q[11]``, south to north
     - y = 601.86 to 702.66 um
   * - north
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[7]``, ``ring_clk``, ``ring_rst_n``, ``clk``,
       ``rst_n``, ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[7]``, west to east
     - x = 718.08 to 748.32 um
   * - south, west end
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``, west to east
     - x = 13.44 to 56.64 um
   * - south, east end
     - ``scan_out[0]`` to ``scan_out[7]``, west to east
     - x = 2,435.52 to 2,469.12 um

The other groups are spaced exactly at their pitch, a whole number of routing tracks. The output bus keeps its order in
both revisions, and its positions are in the section *Output bus pin order*. Every functional input enters a flop with
no logic between pin and flop other than a buffer, except ``ring_in_valid``, which passes an inverter because its pin
register resets to 1 and the kit's flops have only a clear. Every functional output leaves a flop. The scan ports and
the two scan controls pass through buffers beside their pins.


Output bus pin order
--------------------

The output bus leaves on the east edge in both revisions. Each pin is a Metal3 rectangle of 1.0 by 0.2 um on the
die's edge, from x = 2,579.48 to 2,580.48 um, centred on a Metal3 track (pitch 0.42 um from y = 0). Bit 0 is the
southernmost pin. Both revisions keep one order: ``out_valid``, then ``out_dec_i``, ``out_dec_q``, ``out_soft_i``
and ``out_soft_q``, each field LSB first, from south to north. Read north to south, the edge therefore carries
``out_soft_q[11:0]``, ``out_soft_i[11:0]``, ``out_dec_q[4:0]``, ``out_dec_i[4:0]`` and ``out_valid``, MSB first
in each field.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Edge
     - Span of the centres
   * - base
     - east, middle third (434.70 to 869.40 um)
     - 509.46 to 794.64 um
   * - ECO
     - east, southern third (0 to 434.70 um)
     - 144.90 to 430.50 um

The base's pin script rounds each pin to the track grid from a first position that falls on half a track, so its
steps are 19, 20 or 21 tracks (7.98, 8.40 or 8.82 um). The ECO places every pin exactly 20 tracks (8.40 um) above
the one before, with the northernmost pin half a pitch below the boundary of the southern third, nearest the output
stage's last registers. The pitch column gives the step from the pin below.

Base revision
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 18 26

   * - Bit
     - Port
     - Layer
     - Pitch (um)
     - Centre y (um)
   * - 0
     - ``out_valid``
     - Metal3
     -
     - 509.46
   * - 1
     - ``out_dec_i[0]``
     - Metal3
     - 8.40
     - 517.86
   * - 2
     - ``out_dec_i[1]``
     - Metal3
     - 8.40
     - 526.26
   * - 3
     - ``out_dec_i[2]``
     - Metal3
     - 7.98
     - 534.24
   * - 4
     - ``out_dec_i[3]``
     - Metal3
     - 8.40
     - 542.64
   * - 5
     - ``out_dec_i[4]``
     - Metal3
     - 8.82
     - 551.46
   * - 6
     - ``out_dec_q[0]``
     - Metal3
     - 8.40
     - 559.86
   * - 7
     - ``out_dec_q[1]``
     - Metal3
     - 8.40
     - 568.26
   * - 8
     - ``out_dec_q[2]``
     - Metal3
     - 8.40
     - 576.66
   * - 9
     - ``out_dec_q[3]``
     - Metal3
     - 7.98
     - 584.64
   * - 10
     - ``out_dec_q[4]``
     - Metal3
     - 8.82
     - 593.46
   * - 11
     - ``out_soft_i[0]``
     - Metal3
     - 8.40
     - 601.86
   * - 12
     - ``out_soft_i[1]``
     - Metal3
     - 8.40
     - 610.26
   * - 13
     - ``out_soft_i[2]``
     - Metal3
     - 8.40
     - 618.66
   * - 14
     - ``out_soft_i[3]``
     - Metal3
     - 7.98
     - 626.64
   * - 15
     - ``out_soft_i[4]``
     - Metal3
     - 8.82
     - 635.46
   * - 16
     - ``out_soft_i[5]``
     - Metal3
     - 8.40
     - 643.86
   * - 17
     - ``out_soft_i[6]``
     - Metal3
     - 8.40
     - 652.26
   * - 18
     - ``out_soft_i[7]``
     - Metal3
     - 8.40
     - 660.66
   * - 19
     - ``out_soft_i[8]``
     - Metal3
     - 7.98
     - 668.64
   * - 20
     - ``out_soft_i[9]``
     - Metal3
     - 8.82
     - 677.46
   * - 21
     - ``out_soft_i[10]``
     - Metal3
     - 8.40
     - 685.86
   * - 22
     - ``out_soft_i[11]``
     - Metal3
     - 8.40
     - 694.26
   * - 23
     - ``out_soft_q[0]``
     - Metal3
     - 8.40
     - 702.66
   * - 24
     - ``out_soft_q[1]``
     - Metal3
     - 7.98
     - 710.64
   * - 25
     - ``out_soft_q[2]``
     - Metal3
     - 8.82
     - 719.46
   * - 26
     - ``out_soft_q[3]``
     - Metal3
     - 8.40
     - 727.86
   * - 27
     - ``out_soft_q[4]``
     - Metal3
     - 8.40
     - 736.26
   * - 28
     - ``out_soft_q[5]``
     - Metal3
     - 8.40
     - 744.66
   * - 29
     - ``out_soft_q[6]``
     - Metal3
     - 7.98
     - 752.64
   * - 30
     - ``out_soft_q[7]``
     - Metal3
     - 8.82
     - 761.46
   * - 31
     - ``out_soft_q[8]``
     - Metal3
     - 8.40
     - 769.86
   * - 32
     - ``out_soft_q[9]``
     - Metal3
     - 8.40
     - 778.26
   * - 33
     - ``out_soft_q[10]``
     - Metal3
     - 8.40
     - 786.66
   * - 34
     - ``out_soft_q[11]``
     - Metal3
     - 7.98
     - 794.64

ECO revision
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 18 26

   * - Bit
     - Port
     - Layer
     - Pitch (um)
     - Centre y (um)
   * - 0
     - ``out_valid``
     - Metal3
     -
     - 144.90
   * - 1
     - ``out_dec_i[0]``
     - Metal3
     - 8.40
     - 153.30
   * - 2
     - ``out_dec_i[1]``
     - Metal3
     - 8.40
     - 161.70
   * - 3
     - ``out_dec_i[2]``
     - Metal3
     - 8.40
     - 170.10
   * - 4
     - ``out_dec_i[3]``
     - Metal3
     - 8.40
     - 178.50
   * - 5
     - ``out_dec_i[4]``
     - Metal3
     - 8.40
     - 186.90
   * - 6
     - ``out_dec_q[0]``
     - Metal3
     - 8.40
     - 195.30
   * - 7
     - ``out_dec_q[1]``
     - Metal3
     - 8.40
     - 203.70
   * - 8
     - ``out_dec_q[2]``
     - Metal3
     - 8.40
     - 212.10
   * - 9
     - ``out_dec_q[3]``
     - Metal3
     - 8.40
     - 220.50
   * - 10
     - ``out_dec_q[4]``
     - Metal3
     - 8.40
     - 228.90
   * - 11
     - ``out_soft_i[0]``
     - Metal3
     - 8.40
     - 237.30
   * - 12
     - ``out_soft_i[1]``
     - Metal3
     - 8.40
     - 245.70
   * - 13
     - ``out_soft_i[2]``
     - Metal3
     - 8.40
     - 254.10
   * - 14
     - ``out_soft_i[3]``
     - Metal3
     - 8.40
     - 262.50
   * - 15
     - ``out_soft_i[4]``
     - Metal3
     - 8.40
     - 270.90
   * - 16
     - ``out_soft_i[5]``
     - Metal3
     - 8.40
     - 279.30
   * - 17
     - ``out_soft_i[6]``
     - Metal3
     - 8.40
     - 287.70
   * - 18
     - ``out_soft_i[7]``
     - Metal3
     - 8.40
     - 296.10
   * - 19
     - ``out_soft_i[8]``
     - Metal3
     - 8.40
     - 304.50
   * - 20
     - ``out_soft_i[9]``
     - Metal3
     - 8.40
     - 312.90
   * - 21
     - ``out_soft_i[10]``
     - Metal3
     - 8.40
     - 321.30
   * - 22
     - ``out_soft_i[11]``
     - Metal3
     - 8.40
     - 329.70
   * - 23
     - ``out_soft_q[0]``
     - Metal3
     - 8.40
     - 338.10
   * - 24
     - ``out_soft_q[1]``
     - Metal3
     - 8.40
     - 346.50
   * - 25
     - ``out_soft_q[2]``
     - Metal3
     - 8.40
     - 354.90
   * - 26
     - ``out_soft_q[3]``
     - Metal3
     - 8.40
     - 363.30
   * - 27
     - ``out_soft_q[4]``
     - Metal3
     - 8.40
     - 371.70
   * - 28
     - ``out_soft_q[5]``
     - Metal3
     - 8.40
     - 380.10
   * - 29
     - ``out_soft_q[6]``
     - Metal3
     - 8.40
     - 388.50
   * - 30
     - ``out_soft_q[7]``
     - Metal3
     - 8.40
     - 396.90
   * - 31
     - ``out_soft_q[8]``
     - Metal3
     - 8.40
     - 405.30
   * - 32
     - ``out_soft_q[9]``
     - Metal3
     - 8.40
     - 413.70
   * - 33
     - ``out_soft_q[10]``
     - Metal3
     - 8.40
     - 422.10
   * - 34
     - ``out_soft_q[11]``
     - Metal3
     - 8.40
     - 430.50


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``clk``
     - func
     - 7.27 ns
     - the core and all nine SRAM macros
   * - ``ring_clk``
     - func
     - 40 ns
     - the register ring
   * - both
     - shift
     - 40 ns
     - scan shift

The two clocks are asynchronous and may come from unrelated sources. Only the configuration and the status cross
between them, each as one bundle with a four-phase request and acknowledge through two-flop synchronizers. The block's
constraints bound every crossing path to 7.27 ns with clock latency ignored, remove their hold checks, and declare no
clock groups. Each synchronous port is timed on a single clock, as the port table gives.

Both clocks are ideal at the pin. The block's own trees add the insertion delay below, measured by run r26's clock
report (``make clock-report`` and ``make clock-report-eco``) on each revision's database with propagated clocks and
the 5% late derate. It extracts the wires with the platform's rules and the cuts at the technology LEF's resistance,
and scales their capacitance by 1.12 at the slow corner and 0.88 at the fast. ``clk`` has 7,125 sinks, 14 of them
SRAM clock pins, and ``ring_clk`` has 128. The ECO revision keeps the base's tree; only the leaf wires to the moved
port registers change. The ``clk`` nets carry 14 antenna diodes, one beside each SRAM clock pin (section
*Antennas*).

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 12 18 12

   * - Sinks
     - Corner
     - Base insertion delay
     - Base skew
     - ECO insertion delay
     - ECO skew
   * - ``clk``
     - slow
     - 1.881 to 2.316 ns
     - 0.435 ns
     - 1.881 to 2.316 ns
     - 0.435 ns
   * - ``clk``
     - fast
     - 0.819 to 1.065 ns
     - 0.247 ns
     - 0.819 to 1.065 ns
     - 0.247 ns
   * - ``ring_clk``
     - slow
     - 0.794 to 1.006 ns
     - 0.212 ns
     - 0.794 to 1.006 ns
     - 0.212 ns
   * - ``ring_clk``
     - fast
     - 0.338 to 0.437 ns
     - 0.099 ns
     - 0.338 to 0.437 ns
     - 0.099 ns
   * - ``out_*`` port registers
     - slow
     - 1.997 to 2.009 ns
     - 0.012 ns
     - 2.020 to 2.057 ns
     - 0.037 ns

The specification bounds the ``clk`` insertion delay at 2.7 ns and its skew at 0.6 ns over every sink, and the slow
corner's insertion delay to the ``out_*`` port registers at 2.1 ns (the *Twill-FDE specification*, section
*Clocks*). Run r26 meets all three in both revisions. The top balances its clock tree to the
``clk`` and ``ring_clk`` pins against these delays.

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 36

   * - Reset
     - Clock
     - Release
     - Minimum assertion
   * - ``rst_n``
     - ``clk``
     - through a two-flop synchronizer
     - three ``clk`` cycles, 21.8 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - through a two-flop synchronizer
     - three ``ring_clk`` cycles, 120 ns

Both resets are active low and asserted asynchronously, alone or together and at any time. The minimum lengths are
those of the *Twill-FDE specification*, section *Resets*, and the ports' behaviour after each release is in the
*Twill-FDE interface specification*, section *Resets*. The constraints bound each reset pin to its synchronizer, and
through the synchronizer's bypass in test mode to every register it clears directly, at 7.27 ns with clock latency
ignored, and check no hold from it.


Budgets, drivers and loads
--------------------------

A port budget is the part of the cycle that the top takes outside the block. An input's data may arrive at the pin at
most its budget after the clock edge, and an output's data must be at the pin its budget before the next edge. Both
count from the mean arrival of the clock at the block's registers, at every corner, not from the clock pin. The
minimum input and output delays are 0 ns from the same reference.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Ports
     - Clock
     - base, func
     - base, shift
     - ECO, func
     - ECO, shift
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - ``clk``
     - input 3.3 ns
     - input 3.3 ns
     - input 4.0 ns
     - input 4.0 ns
   * - ``out_*``
     - ``clk``
     - output 2.9 ns
     - output 2.9 ns
     - output 3.6 ns
     - output 3.6 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 16 ns (40%)
     - input 16 ns (40%)
     - as base
     - as base
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 16 ns (40%)
     - output 16 ns (40%)
     - as base
     - as base
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``clk``
     - input and output 2.908 ns (40%)
     - input and output 16 ns (40%)
     - as base
     - as base
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - input and output 16 ns (40%)
     - input and output 16 ns (40%)
     - as base
     - as base
   * - ``scan_en``, ``test_mode``
     -
     - constant 0
     - constant 1
     - as base
     - as base
   * - ``rst_n``, ``ring_rst_n``
     -
     - asynchronous
     - asynchronous
     - as base
     - as base

Every input, the clocks included, is timed as driven by ``sg13g2_buf_4`` (output X), and every output drives 10 fF.
These are the block's assumptions until the top gives its own. Setup is checked with 0.22 ns of clock uncertainty and
hold with 0.05 ns, with 5% early and late derates on cells and nets, at the slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C) corners.

Run r26 meets each revision's budgets in both modes, with a worst setup slack at the slow corner of +0.156 ns in the
base revision and +0.155 ns in the ECO revision, and a worst hold slack at the fast corner of +0.091 ns in the base
revision and +0.092 ns in the ECO revision. No pin is over a slew, capacitance or fanout limit; the tightest SRAM
input, ``u_eq_spectrum``'s ``A_DIN[53]``, has a slew of 0.5167 ns against its 0.5952 ns at the slow corner.
In run r26's port register checks (``make port-registers`` and ``make port-registers-eco``) the worst ``sym_*`` slack
at the 4.0 ns budget is 1.555 ns in both revisions, and the worst ``out_*`` slack is 3.378 ns at the base's 2.9 ns
and 2.288 ns at the ECO's 3.6 ns.


Power
-----

The block has one supply, ``VDD`` and ``VSS``, 1.20 V nominal, and the SRAM macros' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` are connected to it inside. The supply pins are TopMetal1 straps 2.2 um wide that run north to south across
the core, from about y = 11 to y = 1,293 um. ``VDD`` and ``VSS`` alternate, 37.8 um apart, 34 straps of each.

The drop analysis assumes that the top runs TopMetal2 straps east to west over the block, one ``VDD`` and one ``VSS``
strap in every 200 um, and feeds the block at every crossing with a TopMetal1 strap of the same net. The top must feed
at least this densely (the *Twill-FDE specification*, section *Power*).

.. list-table::
   :header-rows: 1
   :widths: 10 34 38 18

   * - Net
     - TopMetal1 strap centres
     - Assumed TopMetal2 straps
     - Feed points
   * - ``VDD``
     - x = 61.48 + 75.6 k um, k = 0 to 33
     - y = 111.34 + 200 n um, n = 0 to 5
     - 204
   * - ``VSS``
     - x = 23.68 + 75.6 k um, k = 0 to 33
     - y = 211.34 + 200 n um, n = 0 to 5
     - 204

The specification gives the block 3% of the supply per rail, measured from these feed points, and the top's drop up
to them is the top's own share. Run r26's static analysis, with ideal supplies at the feed points and the workload's
activity, finds the worst drop below, the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Worst static drop, run r26
     - Unused of the block's 3%
   * - ``VDD``
     - 2.03 mV, 0.17%
     - 2.83%
   * - ``VSS``
     - 1.87 mV, 0.16%
     - 2.84%

The block draws 151.5 mW in the base revision and 151.6 mW in the ECO revision in the same run, at the typical corner
with the workload's activity. Both figures are estimates (section *Models and estimates*).


Scan
----

Every flop is a mux-D scan flop on one of eight chains, stitched by the flow after placement. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The lengths are those that run r26's scan flushes (``make scan-flush`` and ``make
scan-flush-eco``) traced in the final netlist of each revision, through which they shifted a pattern in every chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Registers
   * - 0 to 6
     - ``clk``
     - 1,015 in chain 0, 1,016 in the others
   * - 7
     - ``ring_clk``
     - 128

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 7.27 ns, ``ring_clk`` at 40 ns
   * - shift
     - 1
     - 1
     - both at 40 ns

``scan_en`` selects the scan input of every flop. ``test_mode`` bypasses the two reset synchronizers and opens every
clock gate. Sign-off holds both at the mode's constants by case analysis, so no path from them is timed. The flow
builds their buffer trees for five ``clk`` cycles (36.35 ns) from the pin, so they may change only between shift
cycles. No chain ends on a synchronizer's first stage. The constraints define only these two modes, which together
cover a capture cycle, as the next section gives. The RTL ties ``scan_out`` low, and only the stitched netlist drives
it.

Capture cycles
~~~~~~~~~~~~~~

A capture cycle holds ``scan_en`` at 0 and ``test_mode`` at 1. It needs no mode of its own: func and shift together
time it at any ``clk`` period of 7.27 ns or longer. With ``scan_en`` at 0 every flop takes its functional input, and
``test_mode`` does only two things in the RTL: it bypasses the reset synchronizers and forces the clock gates' test
enables, and neither changes a data path. ``scripts/capture_timing.tcl`` (*Flow runs*, run record capture r15)
timed run r26's base revision at 7.27 ns in func and in capture at the slow and fast corners, with the clock report's
parasitics. The worst setup and hold slacks of capture equal func's. The only endpoints whose slack moves are the
reset pins of the 843 registers that ``rst_n`` and ``ring_rst_n`` clear directly in test mode, and the bypass
multiplexers' inputs, which have no check in either mode. Those reset pins are bounded from the reset ports at 7.27
ns with clock latency ignored whatever the clock's period, and shift times each of them with capture's slack. A
longer ``clk`` period only adds setup slack, and hold does not depend on it. The top settles ``scan_en`` before a
capture edge, as for shift, and holds ``rst_n`` and ``ring_rst_n`` still around capture edges, since no hold or
removal check covers them in test mode.


Models and estimates
--------------------

The SRAM macros are the kit's. The block's layout sees them through the kit's abstracts, DRC and LVS take them as
black boxes, and their timing and power come from the kit's Liberty. The kit's fast SRAM model is at -55 C, and the
fast corner pairs it with the cells at -40 C. The figures below rest on these models rather than on the layout, and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - What it rests on
   * - static drop and power
     - the typical corner only, standard cells and SRAMs alike, with the SRAMs' power placed on their abstracts' supply
       pins and the activity of a simulation without cell delays, which leaves out glitch power
   * - slow and fast timing in the hand-off views
     - the platform's extraction rules, which have one nominal corner. Sign-off and the hand-off SPEF and timing
       models scale its capacitance by 1.12 at the slow and 0.88 at the fast corner
   * - timing through the SRAMs, at every corner
     - the kit's SRAM Liberty, unchecked against the macros' contents


Hand-off views
--------------

``make views`` writes the views of each revision's finished block, the base revision's to ``build/views/base`` and
the ECO revision's to ``build/views/eco``, with the same file names. Each corner's timing model and SPEF come from an
OpenROAD session of its own, because with several corners loaded the fast model would take the slow corner's
clock-to-output. The corner-independent views are written in the typical session, and the constraints of the ``shift``
mode in a session of their own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``twill_fde.gds``
     - the layout with filler cells in the rows and no density fill, SRAM macros included (section *Fill and
       density*)
   * - ``twill_fde.lef``
     - the abstract, with the outline, the pins and an obstruction over the whole outline on Metal1 to TopMetal1
   * - ``twill_fde_slow.lib``
     - the timing model at 1.08 V and 125 C (cells and SRAMs)
   * - ``twill_fde_typ.lib``
     - the timing model at 1.20 V and 25 C
   * - ``twill_fde_fast.lib``
     - the timing model at 1.32 V, the cells at -40 C and the SRAMs at -55 C
   * - ``twill_fde.v``
     - the routed netlist
   * - ``twill_fde_slow.spef``, ``twill_fde_typ.spef``, ``twill_fde_fast.spef``
     - the routed parasitics from the platform's nominal extraction, with the capacitance scaled by 1.12, 1.0 and
       0.88 as sign-off scales it; each timing model is written from its corner's file
   * - ``twill_fde_func.sdc``
     - the ``func`` constraints, with ``scan_en`` and ``test_mode`` at 0 and the 10 fF loads, without driving cells
   * - ``twill_fde_shift.sdc``
     - the ``shift`` constraints, with ``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns
   * - ``twill_fde_slow.timing.rpt``, ``twill_fde_typ.timing.rpt``, ``twill_fde_fast.timing.rpt``
     - the worst setup and hold path of each path group at that corner
   * - ``slow.log``, ``typ.log``, ``fast.log``, ``shift.log``
     - each session's log

The timing models carry the clock tree's latency and no source latency, and they and the constraints omit the driving
cells, because the model writer would count the driver into every arc of the block. The constraints refer each clock's
budgets to the clock pin of one of its registers, so they time the netlist with its parasitics and not the abstract.


Fill and density
----------------

The GDS of each revision holds the kit's filler cells ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_fill_4`` and
``sg13g2_fill_8`` (the flow's ``FILL_CELLS``) in every row site that no other cell takes, 129,019 of them in run r26's
base revision. It holds no density fill, no shape on the kit's filler datatype of any layer, because the flow's
density fill step runs only with ``USE_FILL``, which the flow leaves unset, and so copied the routed database. Both
were counted in r26's GDS with KLayout. Sign-off's DRC runs the kit's main and extra rules, and the block's sign-off
does not ask for the kit's density rules, so sign-off has not checked the block's density.

The kit's density deck (its KLayout ``run_drc.py --density_only``) on run r26's base GDS alone measures the block's
density over the outline and in the deck's 18 windows of 800 by 800 um that cover it.

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 24

   * - Layer
     - Kit's rules
     - Over the outline
     - Windows below the minimum
   * - Activ
     - AFil.g and AFil.g1 (35 to 55% over the chip), AFil.g2 and AFil.g3 (25 to 65% in a window)
     - 34.69%
     - none
   * - GatPoly
     - GFil.g (at least 15% over the chip)
     - 23.01%
     -
   * - Metal1
     - M1.j and M1.k (35 to 60% over the chip), M1Fil.h and M1Fil.k (25 to 75% in a window)
     - 27.82%
     - 1
   * - Metal2
     - M2.j, M2.k, M2Fil.h and M2Fil.k, as Metal1
     - 15.08%
     - 18
   * - Metal3
     - M3.j, M3.k, M3Fil.h and M3Fil.k
     - 20.75%
     - 13
   * - Metal4
     - M4.j, M4.k, M4Fil.h and M4Fil.k
     - 11.47%
     - 18
   * - Metal5
     - M5.j, M5.k, M5Fil.h and M5Fil.k
     - 9.65%
     - 18
   * - TopMetal1
     - TM1.c and TM1.d (25 to 70% over the chip)
     - 5.70%
     -
   * - TopMetal2
     - TM2.c and TM2.d, as TopMetal1
     - none drawn
     -

The top runs the kit's density fill over the whole chip, the block's area included, and then the kit's density rules,
these and LBE.i, on the merged layout. Every window that lies within the block is short of Metal2, Metal4 and Metal5,
so the block's area itself must be filled on Metal1 to Metal5; fill around the block cannot make up for it. The block
allows fill in its area on every layer, kept to the kit's fill rules against the block's own shapes. Its abstract
obstructs Metal1 to TopMetal1 over the whole outline, so the fill is placed against the block's GDS, not its
abstract. TopMetal1 is filled between the block's supply straps, and TopMetal2 is the top's. The block's timing and
its hand-off views include no fill, so the top extracts the filled block and times it again at the slow and fast
corners.


Antennas
--------

The kit's SRAM abstracts give each pin's gate area but not the macros' own wire, which takes up to 41% of the kit's
antenna ratio of 200 on an SRAM input. The block therefore has an ``sg13g2_antennanp`` diode beside every SRAM input
and beside every gate that an SRAM output drives, 2,728 placed before global routing. Where a repair buffer later
takes such a pin away from its diode, the repair gives the pin a diode of its own, 78 in run r26. The flow's antenna
repair adds its own diodes where check_antennas finds a violation, and run r26's base revision holds 2,954 diodes in
all and its ECO revision 2,956.

Sign-off's antenna check runs check_antennas on the routed wires and sees the SRAMs only through their abstracts. Two
of the project's own checks cover the SRAM pins. ``scripts/macro_diode_check.tcl`` (``make macro-diodes`` and ``make
macro-diodes-eco``) requires a diode within 60 um on the net of each SRAM input and of each gate that an SRAM output
drives. ``scripts/antenna_check.py`` (``make antennas`` and ``make antennas-eco``) runs the kit's KLayout antenna deck
on each revision's final GDS, SRAM layout included, in a stricter form that counts a driver or diode only from the
metal that joins it. Since that form approximates the route's joins, a ratio may stand up to 10% over its rule's
limit, 220 for the metal ratio of 200, and a higher one fails.

Run r26 passes both in both revisions: each of the 2,728 pins has a diode within 60 um, and every antenna marker
stands. The ratios are summed up the layers, so one gate marks every layer from the first over the limit upward.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Gates
     - Highest ratio
     - Base
     - ECO
   * - the hold buffer on the input port net ``sym_q[0]``, two gates
     - 203.8
     - from Metal3
     - from Metal3
   * - six gates of the flop ``u_output_stage.stage_soft_q[8]``
     - 203.0
     - from Metal2
     - none

The block's abstract carries no antenna values, so the top's own antenna check of the nets that end at the block's
pins runs on the merged GDS.
