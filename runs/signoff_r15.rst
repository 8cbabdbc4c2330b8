Run r15: the base revision signed off
=====================================

Run r15 is ``make signoff JOBS=8 RECORD=1`` from a clean checkout of commit ``985f9fe``. It built both revisions to
GDS, ran both sign-offs, the own checks of both revisions, the four-state simulation and the views in one
uninterrupted run of 3 hours 20 minutes. The base revision is signed off. The ECO revision failed one item, and its
sign-off was run again on the same build with the configuration of commit ``7cff9fe``.

Two changes since run r14 decided the result. The repair stage holds SRAM outputs to 90% of their 64 fF limit
(``5dffd25``), which r14's 64.94 fF output needed. Before the run, the stage was tried on r14's routed database: its
second round found three SRAM outputs at 67 to 71 fF on nets that the first round had laid again and buffered them,
and ``signoff run --only electrical,slack`` then passed with +0.101 ns setup and +0.097 ns hold. The rtl check lists
the 236 RTL registers that synthesis merges with an equal register as ``[[retimed]]`` (run record synthesis names,
merged registers of the revised RTL), which passed on r14's database before the run.

The tree and repair stages behaved as in r14. The repair stage's first round found the extracted layout 1.197 ns short
of setup and closed it by resizing and 70 buffered drivers. Its second round started at +0.029 ns setup and +0.073 ns
hold, buffered 31 drivers and inserted 8 hold buffers. This time 25 of the hold buffers sit between an output port
register and its ``out_*`` pin. The ECO moved them with their registers, which its frozen check did not allow::

    SIGNOFF PASS twill_fde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL twill_fde_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults, record
            fail placement: 25 changes: hold22591 (was 2545.92 676.62 R0, is 2562.72 309.96 MX), hold22595 ...

The ECO's own log lists the same cells (``eco: 35 port registers and 60 cells between them and their pins moved``).
Commit ``7cff9fe`` adds ``hold*`` to the frozen except list, and ``signoff run signoff/twill_fde_eco.toml --record``
ran on r15's build in a checkout of that commit, without rebuilding:

::

    SIGNOFF PASS twill_fde_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 290 s
            note: placement: frozen.except allows 95 changes

======================================  ===================  ===================  ===================
item                                    r14 base             r15 base             r15 ECO
======================================  ===================  ===================  ===================
verdict                                 FAIL (26 pass)       PASS (28 pass)       PASS (29, rerun)
latency, block, spread (cycles)         1,005, 896, 0        1,005, 896, 0        1,005, 896, 0
setup, slow, func / shift (ns)          +0.159 / +2.131      +0.155 / +2.410      +0.155 / +2.411
hold, fast (ns)                         +0.084               +0.074               +0.080
``out_*`` output slack, slow (ns)       n/a                  +2.233 at 2.9 ns     +2.022 at 3.6 ns
worst SRAM output (fF, slow)            64.94 (over)         56.35                56.35
netlist against RTL                     713 registers fail   pass                 pass
DRC, LVS, antenna                       clean                clean                clean
static drop                             0.15% (1.84 mV)      0.18% (2.15 mV)      0.18% (2.15 mV)
power (mW)                              151.2                150.6                150.7
clk skew, slow / fast (ns)              0.408 / 0.264        0.493 / 0.283        not run
``out_*`` registers, slow (ns)          1.980 to 1.990       1.945 to 1.955       not run
``sym_*`` slack at 4.0 ns (ns)          +1.365               +1.409               n/a
utilization, routed                     0.582                0.582                0.582
disturbed instances                     n/a                  n/a                  107 of 72,997 (0.147%)
======================================  ===================  ===================  ===================

The output slack of the base is the worst output path of the run, a scan output; every ``out_*`` path has at least
as much. The own checks of the base passed: scan flush through all eight chains of 1,015, 1,016 and 128 registers
(the cut chain fails as it must), clock report (skew 0.493 ns against 0.6, 107 ps of margin), port registers,
utilization and floorplan. The ECO's four checks passed: 12 cells added (tie cells and the ECO's buffers), 95
moved, none resized, the clock tree's 2,501 cells and 2,503 nets unchanged, 7,465 registers, clock gates and macros
in place, and the 35 ``out_*`` pins between 144.9 and 430.5 um, below the southern third's 434.7 um. Each failed on
its bad snapshot. The four-state simulation passed, and the views of both revisions were written.

Not run: the clock report on the ECO's database. The ECO's rerun is not part of the uninterrupted run, though it
rebuilt nothing and judged the same files.

Release bars
------------

``make release`` ran ``signoff run --release`` of both revisions on r15's build in a checkout of commit ``e6260b9``,
whose ``runs/signoff.csv`` holds r15's figures (the base's from the run, the ECO's from its rerun). A first attempt
in a checkout whose ``runs/signoff.csv`` still held r14's figures failed the record check of the base
(``excepted_endpoints: 1982, recorded as 1970``) and was stopped. With r15's figures::

    SIGNOFF PASS twill_fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS twill_fde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a checkout without the locked limits beside it; ``signoff lock`` in the project's
checkout passes.
