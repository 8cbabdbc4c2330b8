Run r9: strip gaps, the output stage's region and the first repair stage
========================================================================

Run r9 took the flow of commit ``5aebd74`` from placement to GDS in the working tree, on the clock tree settings of
r7, to check two floorplan changes before a full run: SRAM strips side by side stand 4.8 um apart, and the output
stage's last 35 registers are held in a region of 80 by 75.6 um against the east edge at the boundary of its middle
and southern thirds. The repair stage after routing (``flow/repair_routed.tcl``) was then run on its finished
database, and sign-off judged the parts that the changes touch.

DRC of the routed layout found no marker in any deck, where sign-off r6 found 381 on the abutted strip edges::

    FAIL  drc          3 of 4 items passed, 2446 s
            fail pending/*: nothing fails under the pending row twill_fde:drc:*: remove the row

The one failing item was the open-items row for the r6 markers, which has since been removed.

The region first stopped global placement (GPL-0305, divergence with the region's group present). The registers
are now set inside the region after global placement and held there by the group through every legalization. They
end up at most 87 um from the east edge and 36 um from the boundary, and placement setup is +0.42 ns at the slow
corner.

The repair stage's first version, with a setup margin of 0.15 ns, strung 43 ``rebuffer`` cells in series on one
output-stage path (``u_output_stage.square_i[2]`` to ``square_sum[4]``), which then missed setup by 1.482 ns at
sign-off. Setup repair after routing now only resizes and swaps (``-skip_buffering``). A second run of the stage
passed setup and hold at every corner. The net from ``_133572_`` to ``u_engine.out_im[11]`` crosses the middle strip
row and kept a slew of 2.607 ns against 2.507 at sign-off while the stage read it below the limit; slews within 10%
of the limit now count as misses in the stage. A third run of the stage, with that margin, per-leaf clock buffers
and a jumper fallback for antennas, mended that net and the antenna of run r10, and left one SRAM data input at
0.613 ns against its 0.595 ns limit.

=========================  ==============  ==============  ==============  ==============
figure                     sign-off r6     r9, repair 1    r9, repair 2    r9, repair 3
=========================  ==============  ==============  ==============  ==============
DRC markers                381             0 (unrepaired)  not run         not run
setup, slow (ns)           -0.099 (5)      -1.482 (1)      +0.104          +0.105
hold, fast (ns)            -0.100 (64)     +0.081          +0.080          +0.083
slew over limit            6 pins          2 pins          2 pins          1 pin
antenna                    pass            pass            not run         pass
clock fanout over 8        0               1 (16)          1 (16)          1 (16)
port register skew (ns)    within 0.5      0.632           0.636           0.635
=========================  ==============  ==============  ==============  ==============

The ``ring_clk`` root fanout and the port register skew belong to r7's tree, which r9 still used. Not run on r9:
DRC after the repair, LVS, the drop analysis and the function checks; the full run r10 covers them on tree r8.
