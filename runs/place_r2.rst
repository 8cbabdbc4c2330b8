Placement r2: core sized on the synthesized area
================================================

The core of r1 was too small for the synthesized cells (see place_r1.rst). The core now follows the synthesis at
53%: 1.735 mm2 of cells and macros after the scan swap need 3.28 mm2, which at twice as wide as tall gives
2,560.3 by 1,281.4 um. At this width the south row fits lying flat, so ``u_rx_spectrum0`` lies beside
``u_rx_spectrum1`` with its pins north, and the row ends about 320 um short of the east edge, clear of the
southern third. The two bands between the rows share the height equally.

Placement is clean: no global-route overflow, the RUDY map shows no hot spot at the row ends or in the gaps,
and every check of ``scripts/check_floorplan.py`` passes. Timing is not: the worst paths are inside the engine's
twiddle multipliers, where one register stage holds a whole 16 by 14 product (about 45 cell levels, 8.3 ns at the
slow corner) and the next the sum, rounding and saturation. No placement fixes those; they are passed on as RTL
paths. The scan enable paths at -0.60 ns are an artifact of the flow's free scan_en, timed in one 7.27 ns cycle
from the pin; run r3 gives them five cycles.

::

    Design area 1940710 um^2 59% utilization.          (3_5 detailed placement)
    worst slack max -1.635    tns max -202.281         (slow corner, ideal clocks)
    worst slack min -0.685                             (before the tree, not repaired yet)
    Total          2163150        443063           20.48%             0 /  0 /  0

Worst setup endpoints by register group (slow corner)::

    -1.635  71  u_engine.g_stage[6].g_twiddle.u_twiddle.cosine_digits -> u_multiplier.im_cosine
    -1.299  68  u_engine.g_stage[2].g_twiddle.u_twiddle.u_multiplier.product_quadrant -> u_multiplier.out_im
    -1.256  67  u_engine.g_stage[4].g_twiddle.u_twiddle.u_multiplier.product_quadrant -> u_multiplier.out_re
    -0.927      u_engine.g_stage[*].u_stage.out_im -> g_twiddle.u_twiddle.u_multiplier.im_cosine
    -0.602  ~170 scan_en -> registers across the die
    -0.339      u_tap_unit.u_update.ff_step_re -> u_tap_unit.ff_taps_a_data
    -0.284      u_output_stage.total -> u_output_stage.total

======================  =================  =================
figure                  r1                 r2
======================  =================  =================
core (um)               2,150.4 x 1,066.0  2,560.3 x 1,281.4
cells after placement   81,643             83,142
utilization             84%                59%
setup WNS / TNS (ns)    -2.480 / -112.9    -1.635 / -202.3
global-route overflow   0                  0
======================  =================  =================

Unchecked: hold before the tree (the SRAM inputs' hold is repaired after it), routing, and the RTL changed between
r1 and r2 (tap unit), so the TNS figures are not comparable. The layout is in place_r2.png and its RUDY map in
place_r2_rudy.png.
