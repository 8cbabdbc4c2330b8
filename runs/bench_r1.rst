Bench r1: survivors of the mutant check
=======================================

Sign-off's mutant check on the revised RTL leaves five survivors of the top-level bench, and a sixth, the lost reset
of the pending freeze in ``twill_config_core``, was listed with them in an earlier draw. This run looked for a port
behaviour of the *Twill-FDE interface specification* that each of them changes. None of the five changes a port value
that the specifications define, so no test can catch them without pinning behaviour that the specifications leave
open. The sixth is caught by both ``+test=reset_min`` runs, which write a frozen configuration, reset both sides and
find block 3 equalized with the initial taps.

Each survivor was simulated with all eleven bench runs and with 60 more ``+test=reset_min`` runs (seeds 3 to 22 on
the identity, 4-QAM and multipath cases), and every port was compared in every cycle with the unchanged design. No
run shows a difference while ``out_valid`` is high or on ``ring_out_valid`` and ``ring_out_data``. The reasons are
these.

* The apply stream started in period -2 (``c_enable`` stuck at 1 in ``twill_tap_apply.sv``) runs a pass C in period
  -1, while the output stage's clock gate is shut. Its Z words go to words 0 to 127 of spectrum bank 1, which C(1)
  rewrites before the update of period 2 reads them, and the engine's next pass, A(0), does not depend on the one
  before it. The only change at the ports is ``out_dec_*`` and ``out_soft_*`` while ``out_valid`` is low, in 208
  cycles of ``+test=reset_core`` and of ``+test=reset_min +seed=1``.
* The error sum that also adds outside valid cycles (``sum_valid`` stuck at 1 in ``twill_output_stage.sv``) adds
  only after a block's last sample, once the snapshot has taken the sum, and the first sample of the next block
  replaces it. Every snapshot is equal, including those of blocks whose sum a core reset cut.
* The valid tag after the twiddle of stage 6 stuck at 1 lets stage 7 see valid samples in every cycle. Stage 7 acts
  on a sample only where position bit 3 is 1, and stage 6 leaves bit 3 at 0 in every cycle without a valid sample,
  because the tag of a drained run carries the run's start position, whose bits 4 to 0 are 0.
* The output stage's clock gate open in every period and while the sequencer is idle (``running & c_enable`` stuck at
  1) clocks only registers whose valid bits stay low there. It changes ``out_dec_*`` and ``out_soft_*`` while
  ``out_valid`` is low, in thousands of cycles of every run.
* The core's configuration loaded in every cycle without a bundle (``config_valid`` inverted in
  ``twill_config_core.sv``) reloads the last bundle and so takes each new one a ``clk`` cycle late. The interface
  specification bounds the crossing at 0.5 us and makes no promise for a write later than that before a period
  start. The new crossing run still passes with every write at least 324 ns before its period, so the design has
  more than 170 ns of the bound to spare.

The two survivors that change ports do so only in the data outputs while their valid is low, which the interface
specification, section *Ports*, leaves undefined. A test could catch them only if the specification said what those
outputs show then, for instance that they hold the last valid output. That is a gap of the specification, not of the
bench, and the bench does not assume a value.

Bench changes
-------------

The bench now reads every MSE snapshot after the first and the last core reset of ``+test=reset_core``, the first of
which cuts block 1's error sum in the middle of its outputs, and after the core reset alone and both resets together
in ``+test=reset_min``. The new run ``+test=crossing +case=multipath`` reads STATUS two crossing delays after the
first write that follows both resets and expects ``core_config_valid`` back, and then writes a new order for each of
15 periods with its data byte sampled between 524 and 592 ns before the period starts. The clocks drift against each
other, so each write meets the handshake at another point of its round. With ``+crossing_ns=100`` the run fails on
the STATUS read and on block 1, with ``+crossing_ns=200`` it fails on block 4, and with ``+crossing_ns=300`` it
passes.

Results
-------

The figures come from ``signoff run signoff/twill_fde.toml --only lock,design,bench`` and ``signoff run
signoff/twill_fde.toml --only coverage,mutants -j 4``, before and after the change.

.. code-block:: text

    PASS  bench        15 of 15 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 275 s
    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - bench runs
     - 10
     - 11
   * - simulated time of all runs
     - 1,321 us
     - 1,449 us
   * - wall clock of all runs
     - 1.8 s
     - 2.6 s, on a busier machine
   * - bench step with the Verilator build
     - 35 s
     - 45 s
   * - line coverage
     - 98.63% (1,296 of 1,314)
     - 98.63% (1,296 of 1,314)
   * - branch coverage
     - 97.83% (540 of 552)
     - 97.83% (540 of 552)
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
   * - mutants caught, control
     - 16 of 20
     - 16 of 20

Unchecked
---------

The five survivors stay. The reasons above rest on the schedule of the *Twill-FDE specification* and on the port
comparison over 71 runs, not on a proof, since sign-off's proof left each of them undecided. The outputs
``out_dec_*``, ``out_soft_*`` and ``ring_out_data`` while their valid is low stay unchecked, as the interface
specification leaves them undefined.
