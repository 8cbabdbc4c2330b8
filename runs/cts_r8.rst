Clock tree r8: split clock gates, trimmed balancing and a port register branch
=============================================================================

The tree of r7 reaches the registers 2.43 to 3.23 ns after the clock pin at the slow corner, with 0.81 ns of skew,
and the ``out_*`` port registers at 2.72 to 3.23 ns. Three causes stand behind it. Each of the four clock gates
drives one tree that spans 1 to 2 mm, so the builder holds the free registers and the SRAM clock pins back with
chains of up to 13 delay buffers to match them. Where the sinks of a net are sparse, the builder ends a branch with
an unbuffered leaf wire of over 1 mm, as on the leaf of the ``out_*`` registers on the east edge. And the SRAM clock
pins come out up to 0.25 ns after the registers' mean, where the plan wants them early.

The tree is now built in three steps around the builder, with the flow's settings otherwise unchanged
(``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 300``):

* ``flow/pre_cts.tcl`` splits each clock gate into copies of at most 32 registers. The registers are grouped by
  location by recursive bisection, each copy takes the gate's own inputs and sits at the centre of its group, and
  the gate itself keeps the first group. ``repair_design`` then buffers the enable and test enable, which now fan out
  to every copy (91 buffers), and the placement is legalized. The builder gives a gated net leaves of about four
  registers under a single root buffer, so 32 registers keep that root at 8 loads. The ``out_*`` port registers are
  taken off the clock.
* ``flow/post_cts.tcl`` first gives a clock net with more than 8 loads a level of buffers (the ``ring_clk`` root
  had 16, in r7 too). It then removes balancing buffers where sinks are later than the latest sink that no removal
  can bring earlier, as long as every sink below stays within 0.55 ns of that latest arrival and each merged net
  keeps 8 loads or fewer. A second pass brings the SRAM clock pins 0.2 to 0.28 ns before the registers' mean.
* Last, it hangs the ``out_*`` registers on a branch of their own: a tap on the free part of the tree, repeaters
  every 300 um, a root buffer at the registers and five leaves of seven. Of the taps whose estimated arrival comes
  nearest 2.05 ns, the first whose branch lands the registers between 0.6 ns before the latest sink and 2.09 ns is
  kept, each trial correcting the estimate for the next.

Repair after the tree is ``flow/post_cts.tcl`` as before. The run starts from r6's placement with the ORFS stages
``do-4_1_cts do-4_cts`` and is judged with ``scripts/clock_report.tcl`` on the tree's database::

    clock tree: 2 wide nets split, 49 balancing buffers removed; registers 2.197 to 2.481 ns (mean 2.379),
      SRAM clock pins 2.104 to 2.209 ns
    port registers: tap delaynet_4_clk at 1.461 ns, 616 um away, 2 repeaters, registers at 2.035 to 2.089 ns
    clk        slow     8152   2038     2.035     2.481     2.378   0.446  pass
    out_ports  slow       35            2.035     2.089     2.043   0.054  pass
    clk        fast     8152   2038     1.039     1.405     1.285   0.366  pass
    [INFO RSZ-0032] Inserted 564 hold buffers.
    worst slack max 0.061    worst slack min 0.050

===================================  ===============  ===============
figure                               r7               r8
===================================  ===============  ===============
clk insertion, slow (ns)             2.429 to 3.233   2.035 to 2.481
clk skew, slow (ns)                  0.805            0.446
clk insertion, fast (ns)             1.194 to 1.843   1.039 to 1.405
clk skew, fast (ns)                  0.648            0.366
out_* registers, slow (ns)           2.718 to 3.233   2.035 to 2.089
SRAM clock pins, slow (ns)           2.673 to 2.916   2.104 to 2.209
ring_clk insertion, slow (ns)        0.868 to 1.080   0.896 to 1.016
clock gates                          4                246
clock and delay buffers              1,509            2,484
clock nets over 8 loads              1                0
hold buffers                         883              564
setup / hold after repair (ns)       +0.012 / 0.049   +0.061 / 0.050
===================================  ===============  ===============

The hold buffers fall by a third, mostly at the SRAM inputs, whose clock now comes early. The price is a larger
tree: the gated nets end in leaves of about four registers, so there are twice the leaf buffers of r7 and more clock
power, and the enables reach 246 gates. Copies of 200 registers left gated roots with 32 loads and the latest sink at
3.14 ns; copies of 64 left 123 roots with 16 loads; a macro cluster diameter of 250 um made the tree 0.1 ns later.

Setup before repair starts at -2.3 ns (r7: -1.5 ns) on the path from ``test_mode`` through the reset multiplexers
to the ring registers, which the rebuffered test enable lengthens, and repair closes it as in r7.

Not checked: routing and extracted timing of this tree, sign-off's ``clocks``, ``equiv`` and ``gatesim`` on it, and
the current floorplan with its gaps between SRAM strips and the output stage's region; the scripts find gates, SRAM
pins, port registers and taps by query, not by place. The ``out_*`` placement check of
``scripts/port_registers.tcl`` fails on r6's placement, which predates that region; its leaf check passes.
