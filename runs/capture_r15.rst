Capture r15: timing of a scan capture cycle
===========================================

Sign-off times two modes, ``func`` (``scan_en`` 0, ``test_mode`` 0, ``clk`` at 7.27 ns) and ``shift`` (both at 1,
both clocks at 40 ns). A capture cycle holds ``scan_en`` at 0 and ``test_mode`` at 1, and no mode times it. In the RTL
``test_mode`` does two things only: it bypasses the two reset synchronizers (``twill_reset_sync``), so that ``rst_n``
and ``ring_rst_n`` clear their registers directly, and it forces the test enables of the four clock gates. This run
timed capture once on run r15's base revision to find out whether func and shift already cover it.

``scripts/capture_timing.tcl`` reads one corner's cell and SRAM Liberty, r15's ``build/flow/repair.odb`` and the
extracted SPEF of the same corner (``build/checks/repair_slow.spef`` or ``repair_fast.spef``), sets
``::SIGNOFF_MODE func`` and ``::clock_tree_built 1`` and reads the constraints. It times func, then sets
``test_mode`` to 1 by case analysis, which leaves ``scan_en`` at 0 and ``clk`` at 7.27 ns, times capture, and writes
every endpoint whose setup or hold slack moves by more than 1 ps to a table. A second session reads the constraints in
shift mode and compares the slack of each endpoint of the table with capture's, and fails if one differs. Each corner
ran in OpenROAD sessions of its own, on r15's build and with two versions of the constraints, those of commit
``985f9fe`` from which r15 was built and those of commit ``171a779``, which end the reset exceptions at register reset
pins::

    CAPTURE_CORNER=slow CHECK_DB=.../r15/build/flow/repair.odb CAPTURE_SPEF=.../r15/build/checks/repair_slow.spef \
        CAPTURE_TABLE=<table> openroad -no_splash -exit -threads 1 scripts/capture_timing.tcl
    CAPTURE_MODE=shift ... (the same variables) openroad -no_splash -exit -threads 1 scripts/capture_timing.tcl

The runs with ``985f9fe``'s constraints added ``CAPTURE_SDC`` with the ``flow/twill_fde.sdc`` of r15's checkout.

The worst slacks of capture equal func's at both corners, with either version of the constraints. The worst setup
path of both modes at the slow corner runs from ``u_eq_spectrum``'s read data to a tap unit register.

======  ===========  ==========  ==============  =============
corner  func setup   func hold   capture setup   capture hold
======  ===========  ==========  ==============  =============
slow    +0.291 ns    +0.162 ns   +0.291 ns       +0.162 ns
fast    +3.024 ns    +0.090 ns   +3.024 ns       +0.090 ns
======  ===========  ==========  ==============  =============

These figures rest on the platform's nominal extraction, unscaled, and so differ from sign-off's (+0.155 ns setup at
the slow corner and +0.074 ns hold at the fast), which scales the capacitance by 1.12 and 0.88. Both modes of the
table see the same parasitics.

Of 16,691 endpoints, 855 change slack with the constraints of ``171a779`` and 861 with those of ``985f9fe``. They are
the reset pins of the 851 registers that the two synchronizers clear, which func checks against ``clk`` from the
synchronizer and capture bounds from the reset pin at 7.27 ns with clock latency ignored (worst slack +2.728 ns slow and
+5.449 ns fast, against +2.490 ns and +5.254 ns in func), and the two inputs of each bypass multiplexer, where the
case analysis ends the one path or the other without a check. With ``985f9fe``'s constraints six antenna diodes on the
reset nets were also bounded endpoints in capture. Shift timed every one of these endpoints with capture's slack,
because it holds ``test_mode`` at 1 as well and the reset bound does not depend on the clock's period::

    > 855 endpoints of the table have the same slack in shift as in capture, 0 differ
    CAPTURE PASS shift times every moved endpoint as capture does

Func and shift together therefore cover capture at a ``clk`` period of 7.27 ns or longer: a longer period only adds
setup slack, and hold does not depend on the period. The *Twill-FDE integration guide*, section *Capture cycles*,
says so, and no sign-off mode was added. The shift comparison failed, as it must, on a copy of the slow table in
which one reset pin's capture setup slack was set to 2.5 ns (``CAPTURE FAIL shift does not time 1 of the moved
endpoints as capture does``), and the script fails on a missing SPEF (``CAPTURE FAIL no file``).

Not checked: the ECO revision and the typical corner; the transition of ``scan_en`` between the last shift edge and
the capture edge, which the flow's five-cycle budget for the scan controls governs; and removal at the directly
cleared registers in test mode, since the constraints check no hold from the reset pins in any mode.
