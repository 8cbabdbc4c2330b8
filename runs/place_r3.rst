Placement r3: scan enable over five cycles
==========================================

In r2 about 170 endpoints failed by up to 0.60 ns on paths from the scan_en pin. The flow leaves scan_en and
test_mode free, so that repair sees the shift paths, and timed them in one 7.27 ns cycle from a pin in the south
west corner to registers across the die. The pins change only between shift cycles of 40 ns, and sign-off holds
them constant in both modes, so the flow branch of the constraints now gives them a multicycle of five
(``set_multicycle_path -setup 5 -from {scan_en test_mode}``), which sign-off never reads.

The scan enable paths are gone. What remains, apart from the engine's twiddle multipliers, is within the target
of -0.36 ns: the MSE accumulator and two tap-update adders.

::

    worst slack max -1.899    tns max -186.346         (slow corner, ideal clocks)
    Total          2163778        441985           20.43%             0 /  0 /  0
    -0.339  u_output_stage.square_sum -> u_output_stage.total
    -0.146  u_tap_unit.u_update.ff_step_re -> u_tap_unit.ff_taps_a_data
    -0.092  u_tap_unit.u_update.fb_old -> u_tap_unit.fb_taps_a_data

=================================  ===============  ===============
figure                             r2               r3
=================================  ===============  ===============
setup WNS / TNS (ns)               -1.635 / -202.3  -1.899 / -186.3
scan_en endpoints failing          about 170        0
worst path outside the multiplier  -0.602           -0.339
global-route overflow              0                0
=================================  ===============  ===============

The twiddle multiplier paths moved by 0.26 ns between the runs with the placement; they remain an RTL matter
(place_r2.rst). Hold is judged after the tree.
