Clock tree r8: split clock gates, trimmed balancing and a port register branch
==============================================================================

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
  keeps 8 loads or fewer. A second pass moves the SRAM clock pins towards 0.2 ns before the registers' mean, and
  never more than 0.28 ns before it.
* Last, it hangs the ``out_*`` registers on a branch of their own: a tap on the free part of the tree, repeaters
  every 300 um, a root buffer at the registers and five leaves of seven. Up to five taps are tried in the order of
  their estimated arrival against 2.04 ns, each trial correcting the estimate for the next, and the branch whose
  registers land nearest 2.04 ns, between 0.6 ns before the latest sink and 2.09 ns, is kept. Should none land in
  that window, the nearest is kept with warning FLW-0920, and ``scripts/clock_report.tcl`` fails the tree.

Repair after the tree is ``flow/post_cts.tcl`` as before. The run starts from r6's placement with the ORFS stages
``do-4_1_cts do-4_cts`` and is judged with ``scripts/clock_report.tcl`` on the tree's database::

    clock tree: 2 wide nets split, 49 balancing buffers removed; registers 2.197 to 2.481 ns (mean 2.379),
      SRAM clock pins 2.104 to 2.209 ns
    port registers: branch from delaynet_4_clk, registers at 2.035 to 2.089 ns
    clk        slow     8152   2038     2.035     2.481     2.378   0.446  pass
    out_ports  slow       35            2.035     2.089     2.043   0.054  pass
    clk        fast     8152   2038     1.039     1.405     1.285   0.366  pass
    [INFO RSZ-0032] Inserted 564 hold buffers.
    worst slack max 0.061    worst slack min 0.050

The same scripts were run on the placement of the current floorplan (SRAM strips 4.8 um apart, the output stage's
last registers in a region at the east edge), against the tree that the flow builds there without them. Columns
headed r6 and current name the placement.

===================================  ===============  ===============  ===============  ===============
figure                               r7, r6           r8, r6           before, current  r8, current
===================================  ===============  ===============  ===============  ===============
clk insertion, slow (ns)             2.429 to 3.233   2.035 to 2.481   2.545 to 3.393   2.026 to 2.498
clk skew, slow (ns)                  0.805            0.446            0.849            0.471
clk insertion, fast (ns)             1.194 to 1.843   1.039 to 1.405   1.287 to 1.885   1.030 to 1.425
clk skew, fast (ns)                  0.648            0.366            0.597            0.395
out_* registers, slow (ns)           2.718 to 3.233   2.035 to 2.089   2.917 to 3.393   2.026 to 2.074
SRAM clock pins, slow (ns)           2.673 to 2.916   2.104 to 2.209   2.702 to 3.053   2.129 to 2.294
ring_clk insertion, slow (ns)        0.868 to 1.080   0.896 to 1.016   0.883 to 1.033   0.916 to 1.030
clock gates                          4                246              4                246
clock and delay buffers              1,509            2,484            1,489            2,494
clock nets over 8 loads              1                0                1                0
hold buffers                         883              564              865              537
setup / hold after repair (ns)       +0.012 / 0.049   +0.061 / 0.050   +0.158 / 0.050   +0.190 / 0.050
===================================  ===============  ===============  ===============  ===============

The hold buffers fall by over a third, with the smaller skew and the early SRAM clock; they were not broken down by
endpoint. The price is a larger tree: the gated nets end in leaves of about four registers, so there are twice the leaf buffers of r7 and more clock
power, and the enables reach 246 gates. Copies of 200 registers left gated roots with 32 loads and the latest sink at
3.14 ns; copies of 64 left 123 roots with 16 loads; a macro cluster diameter of 250 um made the tree 0.1 ns later.

Setup before repair starts at -2.3 ns (r7: -1.5 ns) on the path from ``test_mode`` through the reset multiplexers
to the ring registers, which the rebuffered test enable lengthens, and repair closes it as in r7.

Sign-off's ``structure``, ``equiv`` and ``crossings`` pass on the tree's database of both placements against their
synthesis, and ``gatesim`` on that of the current placement. ``scripts/port_registers.tcl`` passes on the current
placement (on r6's only its leaf check, as that placement predates the region). The slowest clock pin slew at the
slow corner is 95 ps (r7: 492 ps on the ``out_valid`` leaf). Not checked: routing and extracted timing of this tree, and sign-off's ``clocks`` and ``electrical``, which
need a routed design. For scale, r6's earliest and latest sinks came 0.31 and 0.42 ns earlier once routed and
extracted than in the placement estimate (2.775 to 3.486 ns against 3.084 to 3.901 ns), with 0.71 ns of skew
against 0.82 ns.
