Run r13: the tree stage's new tree and the repair stage's second round
======================================================================

Run r13 built the RTL frozen at ``b3efc30`` with the flow of commit ``57e8278`` (``make repair JOBS=8`` from a clean
checkout) to check two flow changes before a full run on the revised RTL. The tree stage groups each clock gate's
registers within one free rectangle between the SRAM strips (run record cts_r13), and the repair stage runs twice, the
second round on the first round's result, with no clock edit after routing.

The tree stage left no register across an SRAM from its leaf buffer (r12: 89), and its estimate put the registers
at 2.117 to 2.478 ns with the ``out_*`` registers at 2.325 to 2.390 ns. Global route had no overflow, and detailed
route ended with no violation.

The first round found the extracted layout 0.581 ns short of setup (r12: 0.331 ns) with 5.37 ns of TNS, and twelve
slew and capacitance misses at the slow corner, among them the engine outputs ``engine_im[7]``, ``[9]`` and
``[10]`` that cross the middle SRAM row. Resizing and swaps brought setup to +0.165 ns by estimate. The second
round's extraction read +0.106 ns and found the router of the first round had laid nets over the stage's margins
again: it buffered 24 drivers, ``engine_im[6]`` among them, which had failed sign-off in r12.

::

    repair: 77808 cells held, 35 drivers buffered, 26 input ports buffered, 536 nets to route again    (round 1)
    repair: 78104 cells held, 24 drivers buffered, 0 input ports buffered, 71 nets to route again      (round 2)

Only sign-off's timing group (``signoff run --only timing``) and the clock report ran on the result:

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row twill_fde:electrical:capacitance/*: remove the row
    figures: setup_slack_ns=0.14347 hold_slack_ns=0.09764

The one failing item is the stale open-items row of r12's capacitance miss, which no pin breaks any more.

==============================  ===================  ===================
item                            r12                  r13
==============================  ===================  ===================
setup, slow corner (ns)         +0.161               +0.143
hold, fast corner (ns)          +0.084               +0.098
pins over 300 fF                1 (305.9 fF)         0
clock-pin slew over 150 ps      0, after moves       0, no moves
clk insertion, slow (ns)        1.769 to 2.350       1.823 to 2.262
clk skew, slow / fast (ns)      0.581 / 0.309        0.439 / 0.217
``out_*`` registers, slow (ns)  1.859 to 1.888       1.823 to 1.858
==============================  ===================  ===================

Not run on r13: DRC, LVS, antenna, drop, power, the bench and every check of the logic group, and the ECO, since the
RTL has changed since. Run r14 builds the revised RTL with this flow and runs every check.
