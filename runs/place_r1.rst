Placement r1: first outline from the plan
=========================================

The first run placed the full RTL in the outline the plan estimated, a core of 2,150.4 by 1,066.0 um with the
three macro rows and ``u_rx_spectrum0`` standing upright at the west end. Synthesis gave 129,155 cells, of which
65,866 were buffers from ABC that the floorplan removes, leaving 63,289 cells. The cells need 0.97 mm2 with scan
flops against the plan's 0.45 mm2, so the core started at 76% and placement ended at 84%.

The outline was the cause, not a setting: 8,118 registers (the engine's flop delay lines alone hold 1,764, the tap
unit's prefetch buffers 1,024) take 0.52 mm2 as scan flops before any logic. The fix is run r2, a core sized
for 53% on the synthesized area.

::

    Design area 1927564 um^2 84% utilization.          (3_5 detailed placement)
    worst slack max -2.480    tns max -112.943         (slow corner, ideal clocks)
    Total          1283063        418621           32.63%             0 /  0 /  0

=====================  =================
figure                 r1
=====================  =================
core (um)              2,150.4 x 1,066.0
cells after placement  81,643
utilization            84%
setup WNS / TNS (ns)   -2.480 / -112.9
global-route overflow  0
=====================  =================

The global route here skips nets of more than 100 pins (the unbuilt clock), so its overflow says little about a
core this full.
