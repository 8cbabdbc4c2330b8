Twill-FDE design review
=======================

The plan of Twill-FDE was reviewed against its requirements by working concrete cases through the schedule, the
memories, the crossings, the floorplan and the clock plan. Each item below gives the failing case, its severity, the fix
now in the *Twill-FDE specification* and the *Twill-FDE interface specification* or the reason for none, and the test or
run that covers it, with its outcome. A test or run marked *planned* does not exist yet and covers nothing until it
runs.

Bench runs are named by their arguments and are the runs of the *Twill-FDE specification*, section *Verification*.
All twelve pass on the current RTL in the sign-off bench step, and the RTL's assertions (one access per cycle on each
single-port macro and each port of a 2P macro, at most one valid engine input per cycle, every two-bin spectrum word
written before it is read, and the update's last read of R before pass A rewrites its bank) are on in every one of them
from the first reset. The cycle model of every memory access, the reference model's schedule report, is run with
``python3 -m twill_model.schedule`` and the convergence study with ``python3 study.py``, both in ``model/``. Layout runs
are those of the *Flow runs*, and the schedule run is the run record schedule r1.


Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - With the stage delays 128, 64, ..., 1 every pass takes natural input and gives bit-reversed output, and a
       conversion between passes costs up to 225 cycles. C(m) and B(m) then leave pass A of a window no 256-cycle
       slot in the period that inverts it, so it runs a period ahead, and a block's last output follows its last
       symbol by 1,540 cycles against the required 1,100. The plan first took this for structural.
     - high
     - Fixed by the revised schedule of the specification's section *Block schedule*: stage delays 1, 4, 16, 128,
       64, 32, 8, 2, whose conversions cost at most 85 cycles, the passes C(m), A(m + 1) and B(m) in period m, and
       the update of block m in period m + 1 (V1 to V4).
     - ``+test=workload +case=multipath`` on the revised RTL, run and passed: ``latency_cycles`` 1,005 and
       ``latency_spread_cycles`` 0. Cycle model, run: the same figure over blocks 0 to 7 from a core reset, spread
       0. Run record schedule r1: the order was chosen by placing the memory plan for the 426 orders whose count
       without memory ports stays under 1,027 cycles.
   * - R2
     - With L = 16, s = 17 and T = 12 the loop bound 2L + s + T of at most 63 holds, yet B(m) still holds the engine
       input in the cycles where A(m + 2) starts.
     - medium
     - In the frozen schedule a second bound L + s of at most 31 with s = 8 started B at phase 377, seven cycles
       before pass A. The revised schedule runs A(m + 1) in phases 274 to 529 and B(m) from 530, so the two abut
       without sharing a cycle, and B's start follows V1's rule instead of that bound.
     - Cycle model, run: ``engine passes sharing a cycle: 0``. Engine input assertion in all ten bench runs on the
       revised RTL, run and passed. Engine unit bench (``tb/engine/run.sh``), passes back to back, in the revised
       period and with random gaps and cut passes at widths 13 to 16, run and passed.
   * - R3
     - At the period boundary C(m + 1)'s first reads meet the update's last reads on port B of both tap macros, the
       update's reads meet the apply's writes on ``u_eq_spectrum``, and B(m)'s last writes meet C(m + 1)'s reads on
       ``u_dec_spectrum``, each for several cycles.
     - high
     - The update of block m runs in period m + 1 after C(m + 1)'s apply, so the two no longer meet on the tap
       ports, and the frozen schedule's boundary prefetch buffers are removed. {X_m, Z_m} lie two bins a word in
       spectrum bank m mod 2, so each stream on a bank needs it every other cycle, and one-word write buffers for X
       and for the reorder pairs take a write whose cycle a fixed read holds. Every port's use by phase is
       tabulated in the specification.
     - Cycle model, run: ``memory accesses 59136, double-booked cycles 0, data hazards 0``, and ``memory accesses
       54656, double-booked cycles 0, data hazards 0`` with freeze and a tap reset. SRAM port assertions in all ten
       bench runs on the revised RTL, run and passed.
   * - R4
     - After a core reset C(0) reads X_(-1) and pass A reads the old half of window 0, neither ever written. The
       unknown value spreads over every bin and into the taps, so no output after a reset can be checked.
     - high
     - The first-block flag forces X_(-1) and the old half of window 0 to zero and holds the first update. Taps are
       written in period -1 (S3), and streams across a period boundary keep their own period's flags (P1).
     - ``+test=reset_min +seed=1 +case=identity`` and ``+test=reset_min +seed=2 +case=qam4``, both resets at
       their minimum from power-up, run and passed, and passed again with flops and memories starting at all ones
       and at random values (``+verilator+rand+reset+1`` and ``+2``), on the revised RTL. Four-state
       simulation ``tb/fourstate/run.sh`` on the frozen RTL, run and passed: no unknown control output, and no unknown
       output data with its valid high, after reads of never-written words. It fails with ``+unknown_reset``, as it
       must. The four-state simulation of the revised RTL (planned). Netlist runs with random memory contents
       (planned).
   * - R5
     - Pass A read block m + 2's last sample at phase 895, while a symbol sampled in that cycle is readable only from
       897. A late or missing strobe gave a stale sample in every later block.
     - high
     - The start-up offset places the write of the binding slot one cycle before its read, and the slot closes three
       cycles after its nominal cycle. The binding slot was the last of a block and is slot 99 (window index 227)
       in the revised schedule. Strobes take the nearest slot (S4), which replaces the plan's allowance of 14
       cycles of lateness.
     - ``+test=strobes +case=missing`` on the revised RTL, with slot 99 of every block and the last slot of four
       blocks at their window edges and the other strobes moved at random by up to 3 cycles, run and passed.
   * - R6
     - With a toggle handshake, a ring reset after one transfer (request and acknowledge both 1) clears the request,
       the core sees a change and applies the ring's reset values. The outcome depends on the toggle parity.
     - high
     - Four-phase handshake, idle at reset, capture on the synchronized rising edge of the request. Bundle valid
       flags (S6), bundle registers without reset (S5), and the ring registers reload from the core after a ring
       reset.
     - ``+test=reset_ring +case=qam4``, ``+test=reset_core +case=multipath``, both ``+test=reset_min`` runs and
       ``+test=reset_sweep +case=identity``, run and passed.
   * - R7
     - A tap reset written as 1 then 0, 0.4 us apart, straddles a block boundary about 6% of the time and is lost,
       because configuration applies only at block boundaries.
     - medium
     - Tap reset is an event: the write sets a request that the core answers through status once the taps are
       rewritten.
     - ``+test=config +case=multipath``, tap reset written as 1 then 0 at once, run and passed.
   * - R8
     - A node leaving reset after the first byte of a frame takes a later byte as a hop count and can write a wrong
       register here or in the other equalizer.
     - medium
     - Frames are separated by an idle cycle, and after a ring reset the node acts on bytes only after it has sampled
       an idle cycle.
     - ``+test=reset_ring +case=qam4``, released in each byte of a write frame and in the idle cycle after it, run
       and passed.
   * - R9
     - A 16-bit MSE read byte by byte while a new snapshot lands reads 0x01FF for a step from 0x00FF to 0x0100.
     - medium
     - Reading MSE_LOW copies the high byte into the MSE_HIGH holding register.
     - ``+test=ring``, MSE_LOW read swept across the arrival of 24 snapshots and MSE_HIGH checked against the held
       byte, run and passed.
   * - R10
     - The north row's three 2P strips fill 2,108.5 of about 2,150 um, the centre of the north edge lies over
       ``u_delay128``, and no signal crosses a strip north to south.
     - medium
     - The delay lines abut, and a gap of about 40 um west of ``u_delay128`` carries the north pins, the clock trunk
       and the ring's wiring.
     - ``scripts/check_floorplan.py`` on the placement of run r5, run and passed, pin sides and the pin gap's
       keep-out included. Global route of runs r1 to r5 without overflow, RUDY maps in ``runs/place_r2.rst`` and
       ``runs/place_r4.rst``.
   * - R11
     - The strips total 5,916 um against three rows of about 2,150 um. The south row overflows by 89 um, and the
       north row with its gap has 1.5 um left before any edge spacing.
     - medium
     - The trial outline decides the arrangement. A strip may stand upright at the west end, and none may block the
       middle or southern third of the east edge.
     - Runs r2 to r5 at the trial outline, placement and global-route reports in ``runs/``.
       ``scripts/check_floorplan.py`` (``make check-floorplan``) on run r5's placement, run and passed: macro
       orientation and overlap, pin sides, keep-outs, channels and utilization. A check of every commit in CI
       (planned).
   * - R12
     - The error spectrum includes the discarded half of the window. On a 20 dB notch channel the taps settle 4.6 to
       7.4 dB above the least-squares floor, whatever the step (an estimate from a numerical study).
     - medium
     - None within three passes, since no transform is free for the error, and the structure is the requirements'.
       The reference model measures the floor and the specification states it.
     - Reference model convergence study with the revised update, run. On the notch channel the settled MSE lies
       2.68 dB above the least-squares floor with feedback and 2.06 dB without, where the floor assumes a peak tap
       gain of 6.3 that the 16-bit taps cannot hold.
   * - R13
     - Feedback from the previous block acts only on outputs within the channel's post-cursor span of the block
       start. On a one-symbol echo only output 0 gains, and the gain found was 0.0 dB.
     - low
     - None within the requirements, which fix the feedback on the previous block's decisions. The reference model
       reports the feedback gain.
     - Reference model convergence study with the revised update, with and without feedback, run. The feedback
       gain lies between -0.62 and +0.00 dB on the four test channels.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - S1
     - A suggestion claims the latency limit can be met: engine stage delays in the order 128, 32, 8, 2, 1, 4, 16,
       64 make each order conversion a swap of adjacent address bits (85 cycles), and passes C, A and B started at
       0, 256 and 512 give 1,096 cycles. The delay order holds, since SDF accepts any stage order when the input
       order is permuted to match. X_m then passes from B(m)'s output to C(m + 1)'s apply through one single-port
       memory with about 150 cycles of overlap between its writes and reads, and the update's tap reads overlap
       C(m + 1)'s on the taps' single read port for as long. No arrangement of the nine memories was found that
       carries this.
     - high
     - The stage-order argument holds and the claimed figure does not. The revision takes another order whose
       conversions are swaps of adjacent position bits as well, moves the update to the next period and keeps two
       bins a word in the spectrum banks, which frees the ports that the alternative double-books (R1, V1 to V4).
     - Cycle model, run. The alternative gives 1,163 cycles rather than the claimed figure, and double-books the
       port of ``u_dec_spectrum`` and port B of both tap macros from phase 889 of period 0 in the frozen memory
       plan. The revised schedule passes the same checks (R3).
   * - S2
     - The ECO's output budget of 3.6 ns leaves 3.45 ns for the insertion delay to the output port registers, their
       clock-to-output and the wire to the southern third. A base tree built to its 2.7 ns limit leaves 0.75 ns for
       the last two, and the frozen tree cannot be changed in the ECO.
     - high
     - The base tree caps the slow-corner insertion delay to the output port registers at about 2.1 ns, and they are
       timed at their ECO sites before the freeze. The rule is in the specification's clock section.
     - ``scripts/clock_report.tcl`` on run r13: the output port registers at 1.823 to 1.858 ns at the slow corner,
       passed. ECO run eco_r1 on run r12's tree moved them next to the southern pins with the tree frozen, and
       sign-off's timing group passed the ``out_*`` paths at the 3.6 ns budget (setup slack +1.794 ns by the
       flow's extraction). Run r14 on the revised RTL: the port registers at 1.980 to 1.990 ns, and the ECO
       revision's sign-off passes the ``out_*`` budget of 3.6 ns with its registers at their ECO sites. Run r15:
       the port registers at 1.945 to 1.955 ns, and the ECO revision's worst ``out_*`` setup slack +2.022 ns at
       3.6 ns.
   * - S3
     - After a core reset the taps hold the previous run's values, or none after power-up, and the first update is
       held, so C(0) multiplies by taps that were never written.
     - high
     - Fixed. After every core reset period -1 runs the tap-initialisation stream over all 256 bins.
     - ``+test=reset_core +case=multipath`` and both ``+test=reset_min`` runs, every output after each core reset
       compared, run and passed.
   * - S4
     - With symbols counted by strobes, one lost strobe moves every later symbol of the block one slot early, and the
       error carries into the next blocks' windows.
     - high
     - Fixed. Each strobe takes the nearest slot, and an empty slot is written as zero and sets ``symbol_missing``.
     - ``+test=strobes +case=missing``, missing and doubled strobes with the sticky flags and their clearing, run and
       passed.
   * - S5
     - A ring reset during a configuration transfer resets the ring's bundle register while the core captures it, so
       the core takes a mix of old and reset fields.
     - high
     - Fixed. The bundle registers have no reset and load only while the request and the synchronized acknowledge
       are both low.
     - ``+test=reset_ring +case=qam4``, minimum ring reset at every cycle of a status transfer, and
       ``+test=reset_sweep +case=identity``, run and passed.
   * - S6
     - After both resets each side is told to load its configuration from the other, so the ring reloads the core's
       reset values or the core takes the ring's before either holds a real configuration.
     - high
     - Fixed. Each bundle carries a valid flag, both sides use the reset values while neither is valid, and a host
       write wins over a reload.
     - Both ``+test=reset_min`` runs and ``+test=reset_sweep +case=identity``, run and passed.


Specification review
--------------------

These cases were found while the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - P1
     - The initialisation stream of period -1 writes bins k = 31, 63, ..., 255 from engine positions 248 to 255,
       which arrive in phases 0 to 7 of period 0. Taken with period 0's live flags they fall under the first-block
       hold and stay unwritten, and C(0) reads them in phases 24 to 248. Likewise the apply of C(0) reads bins 0 to 6
       in period -1, where the live flags give no pass C, no first block and the parity of bank 1, which is not yet
       written. A step or freeze change at a period boundary would also reach the last eight bins of the previous
       block's update.
     - high
     - Fixed. Each stream latches its own period's enables, flags, parity and configuration when it starts.
     - ``+test=workload +case=multipath``, block 0 compared bit for bit with the model's vectors, and
       ``+test=config +case=multipath``, with writes just before and just after a period start, run and passed.
   * - P2
     - The ring clears an event request when a status bundle shows done = 1, and the core clears done only after it
       sees the request low. A host that writes tap_reset again within about 1 us after CONTROL[1] reads 0 (three
       handshake rounds) sets a request that either keeps the core from ever seeing it low or meets a status bundle
       still showing done = 1. The ring clears it and no taps are rewritten. clear_status fails the same way.
     - medium
     - Fixed. The ring passes a request to the core only while the latest status shows done = 0 and clears it only on
       done = 1 after passing it.
     - A tap reset repeated right after the previous one completes, to be added to ``+test=config`` (planned). The
       run of ``+test=config`` repeats a tap reset no sooner than three periods after the last.
   * - P3
     - The core runs with ORDER = 4 and STEP_FF = 2. After a ring reset alone the host writes STEP_FF = 3 in the
       first frame the node accepts, before the first status bundle has arrived. The write sets
       ``ring_config_valid``, so no reload follows, and the next bundle gives the core q = 5 and the reset values of
       the other fields.
     - medium
     - The interface specification forbids configuration writes in the reload window, 16 ``ring_clk`` cycles after
       the release, and states the outcome of one. A hardware fix would reload every field not written since the
       reset.
     - ``+test=reset_sweep +case=identity`` and both ``+test=reset_min`` runs for writes after the reload window,
       run and passed. A write inside it (planned).
   * - P4
     - The status bundle carries the core's active configuration. A write that the core has taken as pending in phase
       100 of a period, followed by a ring reset alone in phase 500 of the same period, reloads the older active
       values, and the ring sends them back over the write.
     - low
     - None yet. Carrying the pending configuration in the status bundle removes it. A host that resets the ring
       writes its configuration again.
     - None yet (planned with the fix).


Review of revision 1
--------------------

The revised schedule of the specification's section *Block schedule* was reviewed against the requirements for faults
in operation, at limits and at mode changes, and against the budgets, by reading and arithmetic. The cycle model's
probes ``--b-start 531`` and ``--output-start 474`` each move one phase of the schedule and must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - V1
     - The decision spectrum reaches C(m + 1) late. With B(m) a phase later, at 531, word 170 of bank m mod 2, the
       X_m pair of bins 104 and 232, is not yet written when C(m + 1)'s apply reads it in phase 77, and the apply
       takes the reorder samples still in the word instead of X_m.
     - high
     - B(m) starts at phase 530 and A(m + 1) at 274, by the rule b = 896 - (271 + 85 + 7 + 3), in which the output
       flop, the write before the read and the second bin of a word take a cycle each. A one-word write buffer takes
       the X words whose write cycle is one of the apply's reads.
     - Cycle model, run: ``memory accesses 59136, double-booked cycles 0, data hazards 0``. With ``--b-start 531``
       it reports ``data hazards 28`` and fails, the first ``spectrum0 apply C(1) X104 wants ('X', 0, 104), finds
       ('y', 0, 232)`` in phase 77 of period 1. ``+test=workload +case=multipath`` on the revised RTL, every output
       against the model's vectors, and the write-before-read assertion on the two-bin words in all ten bench
       runs, run and passed.
   * - V2
     - The first update after a tap reset adds a gradient formed with the discarded taps. A reset taken in period p
       writes the initial taps for C(p + 1), and the stream of period p + 1 would add block p's update, whose Z the
       old taps formed, so C(p + 2) would not start from the initial taps. In the config run's reset of period 9
       this changes 128 outputs of block 11.
     - low
     - The update after a tap initialisation is held, as after the first block, so the two blocks after the reset
       use the initial taps.
     - ``+test=config +case=multipath`` on the revised RTL, run and passed: after the tap resets of periods 5 and 9
       the bench's reference checks that the two blocks after each use the initial taps, and the design's outputs,
       which its taps decide, are compared with the reference. With ``+unheld_reference`` the reference
       applies the update and the run fails at block 11, as it must. Cycle model with freeze and a tap reset, run:
       a held stream in the period after the initialisation, no double-booked cycle and no hazard.
   * - V3
     - The reorder buffer, the output bus and the update's reads overload one bank. In period p the update of block
       p - 1 reads its own block's bank in every cycle of a slot and X_(p-2) from the bank that C(p)'s reorder writes
       and the output bus's reads, a pair every other cycle, also use. Paused for them, the update runs late: with
       the first output at phase 474 its last reads of R_(p-1) fall in phases 802 and 803, after A(p + 1) has
       rewritten that bank.
     - low
     - The update's slot table takes a slot every other cycle up to phase 466 and then one in four cycles around the
       output bus, 41 cycles of pause, and ends its reads of R_(p-1) in phase 545. It reads X_(p-2) a cycle early
       where the output stage takes the second cycle of a slot, and one-word write buffers take the writes that meet
       a fixed read. No prefetch buffer is needed.
     - Cycle model, run: ``update pauses per period {2: 41, ...}``, ``last read phase per period {2: 545, ...}``,
       ``write buffer words at most: {'spectrum0': 1, 'spectrum1': 1}`` and no double-booked cycle or hazard (V1).
       With ``--output-start 474`` it reports ``data hazards 12`` and fails, the update reading R_1 in period 2
       after A(3) rewrote it. SRAM port assertions and the assertion on the update's last read of R in all ten
       bench runs on the revised RTL, run and passed.
   * - V4
     - Re-forming Z in the update would use other taps than C(m) used: after update m - 1 changed W_k by dW, a
       re-formed Z differs from C(m)'s by dW R_m.
     - low
     - The fallback of re-forming Z is removed. The stored Z_m fits in words 0 to 127 of its bank, and the update
       reads it.
     - None needed.


Release review
--------------

These cases were found when release 1.0 was built again from a clean checkout in another folder.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - E1
     - One commit built another layout in another folder. Two flow hooks sorted odb handles, whose text is a memory
       address: the output stage's last registers took their grid sites in that order, and the scan stitching by
       location followed, so the builds parted at global placement and every later figure moved. Release 1.0's
       figures did not reproduce, and both revisions failed the record check.
     - high
     - Fixed. Both hooks sort by instance name (commit ``5aa30d5``).
     - Runs r16 and r17 (*Flow runs*, run record reproduction r16): two clean checkouts in two folders gave equal
       databases at every stage, compared by ``scripts/compare_builds.py``. Runs r18 and r19 (run record release
       r18): the same for release 1.0.1, with both GDS equal but their dates, and both runs signed off both
       revisions. Runs r20 and r21 (run record release r20): single ``make signoff`` runs from clean checkouts of
       release 1.0.1 in two folders built run r18's layout again and signed off both revisions.
   * - E2
     - The reset exceptions covered every pin the reset reaches, the antenna diodes on the reset nets among them, so
       the count of excepted endpoints followed the layout.
     - medium
     - Fixed. The four reset exceptions end at the registers' reset pins (commit ``171a779``).
     - Sign-off's timing group on run r15's database with the new constraints, run and passed: 1,966 excepted
       endpoints, none of them a diode. Runs r16 and r17 (run record reproduction r16).
   * - E3
     - The clock report, the port register check, the floorplan check and the scan flush ran on the base revision's
       database only, so the ECO revision's clock insertion, skew and port register sites were not measured.
     - medium
     - Fixed. ``make signoff`` runs the same checks on the ECO's database with its constraints, pin third and port
       budgets (commit ``0ff370f``).
     - Run r16 (run record reproduction r16): the ECO's clock report gave ``clk`` 1.803 to 2.258 ns with 0.455 ns
       of skew at the slow corner and the ``out_*`` registers at 2.024 to 2.068 ns. Every check of both revisions
       passed but the ECO's port register check, which took two antenna diodes on a port register's clock leaf for
       other loads; after commit ``bb2db57`` it passes on r16's ECO database. Each ECO check failed on its bad input.
       Run r18 (run record release r18): ``clk`` 1.806 to 2.261 ns with 0.455 ns of skew at the slow corner, the
       ``out_*`` registers at 2.026 to 2.071 ns, and every check of both revisions passed, as again in runs r20
       and r21 (run record release r20).
   * - E4
     - The ECO's move can leave an antenna violation on a port register's clock leaf. The repair step held every clock
       net with dont_touch through routing, and repair_antennas stops on a held net (ODB-0373), which ended the
       first attempt of runs r16 and r17.
     - high
     - Fixed. The hold ends after the timing repair, and antennas are mended with jumpers before diodes (commit
       ``c8c340e``).
     - Run r16, resumed on its own build (run record reproduction r16): jumpers left the five antenna violations,
       six diodes cleared them, and the ECO's sign-off passed its antenna, clock tree and routing items.
   * - E5
     - The repair stage's second round judged a net within its capacitance margin and then laid it again, and
       sign-off read the new wire of ``fanout21616`` at 302.9 fF against 300 fF in run r16.
     - medium
     - Fixed. A third repair round judges the second round's wires by extraction (commit ``3eeab1b``).
     - Runs r18 and r19 (*Flow runs*, run record release r18): the third round found the net at 303 fF and buffered
       it, and both revisions' sign-offs passed their electrical items.
   * - E6
     - The ECO's timing repair resized base cells, and its legalization left them free, so a cell that had grown
       into its neighbour moved to another site, which the frozen check does not allow. In run r18's first attempt
       two buffers moved one row and flipped.
     - high
     - Fixed. Every base cell keeps its site in the ECO's legalization, and a resized cell that overlaps a neighbour
       gets its old size back and the repair runs again (commit ``655d01f``).
     - Runs r18 and r19 (run record release r18): both ECOs restored the same three cells and passed the frozen
       check, 89 instances disturbed and none of the base's cells moved but the 70 that the ECO moves.


Review after release 1.0.1
--------------------------

These cases were found in the RTL and in the project's own checks after release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 28

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - F1
     - A tap reset pending in the core when a ring reset withdrew it stayed pending, since only ``tap_reset_done``
       cleared it, and the next phase 246 performed it: blocks 6 and 7 of the failing case lost their adapted taps.
     - high
     - Fixed. A configuration bundle with the request low withdraws a pending tap reset (commit ``5ea0c69``).
     - Bench run ``+test=ring_events``: fails at block 6's outputs on the RTL of release 1.0.1 with only F3 mended,
       passes on ``5ea0c69``. The bench of runs r22 and r23 on the RTL and both netlists, run and passed.
   * - F2
     - A tap reset written during an initialisation that began before a ring reset was answered by that
       initialisation's done, so it was never performed and the new cursor never applied.
     - high
     - Fixed. The tap update answers only while the request its stream took at phase 246 stays pending (commit
       ``5ea0c69``).
     - Bench run ``+test=ring_events``: fails at CONTROL[1] in period 9 with F1 and F3 mended alone, passes on
       ``5ea0c69``. The bench of runs r22 and r23, run and passed.
   * - F3
     - ``ring_out_data`` was cleared between edges when ``ring_rst_n`` fell, so the next node could take a byte with
       some bits cleared while its valid was high.
     - high
     - Fixed. The ring node's data register has no reset (commit ``5ea0c69``).
     - Bench run ``+test=ring_events``: fails at the forwarded byte on the RTL of release 1.0.1, passes on
       ``5ea0c69``. Four-state simulation, run and passed.
   * - F4
     - The clock report and the port register check timed the slow corner on the nominal extraction, so the clock
       insertion, skew and port register figures rested on lighter wires than the corner they name.
     - medium
     - Fixed. Both take the slow corner's parasitics, the capacitance scaled by 1.12 and the cuts at the LEF's
       resistance (commit ``8d0a8a6``).
     - Run r22 (run record signoff r22): the clock report fails both revisions on ``clk`` insertion and skew and on
       the port registers. Run r23 (run record signoff r23): it passes both, and the ECO's fails on a 1.5 ns port
       register limit, as it must.
   * - F5
     - The tree stage's obstruction-aware branch points and the port branch's 200 um cut made run r22's tree 0.4 ns
       slower than run r20's, with 0.739 ns of skew, and left nine leaves on the port branch's root buffer.
     - high
     - Fixed in the flow (commit ``02cf243``).
     - Run r23 (run record signoff r23): port branch roots of 4 and 5 leaves, ``clk`` at 1.875 to 2.317 ns with
       0.442 ns of skew and the port registers at 1.991 to 2.002 ns (base) and 2.027 to 2.068 ns (ECO) at the slow
       corner, and sign-off's electrical check passes in both revisions.
