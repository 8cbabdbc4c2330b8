Placement r4: two-stage twiddle multiplier
==========================================

The cause of the failing paths in r1 to r3 was in the RTL: each twiddle multiplier of the engine formed a whole
product in one register stage, as a chain of eight Booth partial-product adders, and the sum, rounding and
saturation in the next. The engine's multiplier now reduces the partial products to carry-save rows in its first
stage and has one carry-propagate adder with rounding and saturation in the second. This run placed the RTL of that
change, taken from the working tree before it was committed, with the flow unchanged since r3.

Placement meets setup at the slow corner with scan flops, the four clock gates, 5% derates and 0.22 ns of
uncertainty. The worst paths are now spread over the tap-apply sums and the engine's twiddle digit registers, with
no group standing out. The outline, macro rows, pins and chains pass ``scripts/check_floorplan.py``.

::

    worst slack max 0.386     tns max 0.000            (slow corner, ideal clocks)
    worst slack min -0.698                             (before the tree, not repaired yet)
    Total          2169521        444478           20.49%             0 /  0 /  0
    Design area 1900052 um^2 58% utilization.
    0.386  u_tap_unit.u_apply.r_operand -> u_tap_unit.u_apply.u_sum_re.merged
    0.504  u_engine.g_stage[1].u_stage.out_valid -> u_engine.g_stage[2].g_twiddle.u_twiddle.cosine_digits
    0.529  u_engine.in_re -> u_engine.u_delay128_port.a_data

===========================  ===============  ===============
figure                       r3               r4
===========================  ===============  ===============
setup WNS / TNS (ns)         -1.899 / -186.3  +0.386 / 0.0
cells after placement        83,098           79,162
utilization                  59%              58%
global-route overflow        0                0
===========================  ===============  ===============

The layout is in place_r4.png and its RUDY map in place_r4_rudy.png. Unchecked here: hold, which the tree step
repairs (see cts_r3.rst), and routing.
