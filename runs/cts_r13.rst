Clock tree r13: gate copies within free rectangles
==================================================

In runs r10 to r12 the repair stage after routing moved slow clock sinks to other tree nets, because some leaves
reached their sinks around an SRAM strip. On r12's tree, 34 leaves had a register on the far side of an SRAM from
their leaf buffer, 89 registers in all, and 30 of those leaves hung below copies of the engine's and the output
stage's clock gates. The gate splitting grouped registers by count alone, so a group of 32 could hold registers on
both sides of the middle row, and the builder's branch points between them, which lie at the centres of sub-groups,
fell on the strip and were legalized to one side. A group could also be scattered: one leaf of the output stage's own
gate spanned 674 um along the band below the middle row.

The tree stage now groups the registers of each gate within one free rectangle, the slabs between the strips' edges
split at the strips that cross them, and cuts any group wider or taller than 200 um in two. After the tree is built,
a register that still lies across an SRAM from its leaf buffer moves to a copy of that buffer beside it, on the
buffer's own input net. The SRAM clock pins aim 0.1 ns before the registers' mean (0.2 before), and the ``out_*``
branch aims 0.05 ns below the mean by estimate, since its extracted arrival falls about 0.1 ns further than the rest
of the tree's. The repair stage no longer edits the tree.

Each variant was run as the tree stage alone (``do-cts``, 4 threads) on r12's placement and judged by placement
estimate. Leaves across an SRAM are counted from each leaf buffer to each register clock pin it drives.

========================================  ==========  ==========  ==========  ==========
                                          r12         a           b           c
========================================  ==========  ==========  ==========  ==========
change                                    as built    rectangles  + 200 um    + copies,
                                                                              SRAM, branch
gate copies                               246         249         287         287
leaves with a register across an SRAM     34          1           1           0
registers across an SRAM                  89          1           1           0
longest leaf, driver to sink (um)         584         506         not read    268
register arrivals, slow (ns)              2.212-2.595 2.214-2.566 2.109-2.526 2.109-2.526
SRAM clock pins, slow (ns)                2.172-2.328 2.172-2.229 2.177-2.221 2.276-2.319
out_* registers, slow (ns)                2.028-2.072 2.011-2.055 1.996-2.059 2.400-2.463
slowest clock pin, typical (ps)           108         100         not read    100.5
========================================  ==========  ==========  ==========  ==========

A global route of r12's tree, timed with ``estimate_parasitics -global_routing``, read the registers at 2.084 to
3.395 ns and 58 clock pins over 100 ps, against 1.769 to 2.350 ns and none over 150 ps with the wires extracted at
sign-off, so the tree is judged by placement estimate and by the routed run, not at global route.

Not checked here: the routed tree, its extracted skew and clock-pin slew, and the ``out_*`` registers at their ECO
sites. Run r13 builds this tree on a fresh placement.
