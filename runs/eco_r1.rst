ECO run r1
==========

Run r1 is the first ECO of the output bus on run r12's finished database, made by ``eco/eco.tcl`` as the flow
variant ``eco``, with 4 threads. The move step put the 35 out_* pins on the east edge from 144.90 to 430.50 um in
the base's order, 20 Metal3 tracks apart, moved the 35 port registers and the 66 buffers and delay cells between
them and their pins to the pins' rows at the east end of the core, gave the moved registers' tied resets 5 tie
cells of their own, and routed the 192 nets that changed to 0 violations.

A first version of the script timed the moved cells in the same session. The timer kept the moved nets'
extracted wires from before the move (out_valid's port register still drove 0.109 pF after moving next to its
pin), and the repair saw nothing to mend. The ECO now routes the moved layout first, extracts it with the repair
stage's own extraction step, and repairs in a second session on those wires. The repair's hold margin is 0.08 ns,
below the base's worst hold slack of 0.085 ns, since with 0.10 ns it began to buffer base paths that the ECO left
as they were (12 endpoints), and could not, as the registers were held.

Timing of the moved and routed layout with its extracted wires, in the repair session (``6_0_eco_repair.log``):

::

    worst slack max 0.161
    worst slack min 0.086
    out_dec_i[3] (output)   setup slow 1.794   setup fast 2.822
    out_dec_q[1] (output)   hold slow 0.341    hold fast 0.114
    symbol_q[1] from sym_q[1]    setup slow 1.301
    symbol_q[11] from sym_q[11]  hold fast 0.305
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base r12 at the ECO budgets
     - ECO r1, moved and routed
   * - out_* setup, slow
     - 2.358 ns
     - 1.794 ns
   * - out_* hold, fast
     - 0.084 ns
     - 0.114 ns
   * - sym_* setup, slow (4.0 ns budget)
     - 1.299 ns
     - 1.301 ns
   * - sym_* hold, fast
     - 0.306 ns
     - 0.305 ns
   * - worst setup / hold
     - 0.161 / 0.085 ns
     - 0.161 / 0.086 ns

The own checks on the moved and routed database (``make -C flow eco-checks``, snapshots of both databases):

::

    added 5, resized 0, moved 101, removed 0
    disturbed 106 of 78116: 0.136% (limit 3.0%)
    ECO COUNT PASS
    clock cells 2715, clock nets 2717, clock loads 11129, antenna diodes added on clock nets 0
    ECO CLOCK PASS
    registers, clock gates and macros in place 8480, port registers moved 35 of 35
    ECO REGISTERS PASS
    out_* pins 35, south to north from 144.9 to 430.5 um, southern third below 434.70 um
    ECO PINS PASS

Each check fails on the bad snapshot that ``tests/cases/eco_bad/make_bad.py`` makes for it (``make -C flow
eco-checks-bad``):

::

    disturbed 3231 of 78116: 4.136% (limit 3.0%)
    ECO COUNT FAIL
      FAIL clock cell clkbuf_0_clk resized from sg13g2_buf_16 to sg13g2_buf_1
      FAIL clock load delaybuf_97_clk/A moved from clk to ring_clk
    ECO CLOCK FAIL
      FAIL register u_core_reset.first_stage$_DFF_PN0_ moved from 587.04 1024.38 to 587.52 1024.38
    ECO REGISTERS FAIL
      FAIL the pins south to north are not in the table's order
    ECO PINS FAIL

The pin check also fails on the base database itself, whose pins lie in the middle third. Sign-off's frozen check
on the moved database, with the except list of the ECO's configuration, passed ports, logic, clock tree, placement
and outline (``signoff run signoff/twill_fde_eco.toml --only frozen``), and failed only on an except entry for fill
that matched no change, which the configuration no longer has.

The repair step then ran to the end from the make target (``make -C flow do-eco-repair``, at commit ``6e69674``): it
held 2,717 clock nets and 2,715 clock cells, found no slack, slew or capacitance miss on the extracted moved
layout, added no cell and routed nothing again, and the finishing steps wrote the final database and GDS. Sign-off's
timing and frozen groups on that database (``signoff run signoff/twill_fde_eco.toml --only timing,frozen``) passed
every item at the ECO's budgets except the base's own capacitance miss:

::

    PASS  frozen       6 of 6 items passed, 112 s
            note: placement: frozen.except allows 101 changes
    FAIL  electrical   17 of 19 items passed, 178 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.out_im[6]$_DFF_P_/Q 305.9 fF (at most 300)
    PASS  slack        39 of 39 items passed, 179 s
    PASS  clocks       16 of 16 items passed, 276 s
    PASS  sdc          21 of 21 items passed, 277 s
    figures: setup_slack_ns=0.16117 hold_slack_ns=0.086142

Not run on this database: DRC, LVS, antenna, drop, and the logic group's equivalence, which the ECO run on the
revised RTL covers. The extraction of the table above is the flow's, not sign-off's. The except names of the
frozen table (``out_*``, ``output92*``, ``hold*``) are patterns wider than the 101 moved cells.
