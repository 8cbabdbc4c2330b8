Register names through synthesis and the rtl check
==================================================

Sign-off r6 found 340 of 8,511 registers of the final netlist unlike the RTL. Both causes lie before layout, so every
run below judges the synthesized database ``1_synth.odb`` as the final one, with ``--only rtl,equiv``. The same route
on r6's own synthesis gives r6's figures exactly.

The 336 delay-line registers came from Yosys's memory passes. The front end reads each flop array (the engine's
delay lines, the apply unit's ``x_delay`` and the update's buffers) as a memory with one write port per word.
``memory_share`` and ``opt_mem_widen`` merge those ports into words two to four times as wide, and ``memory_map`` then
names the flops after the wide words (``line[0][28]`` to ``line[0][55]`` and so on), which the RTL does not have. ``flow/synth_names.tcl``, run as
``SYNTH_CANONICALIZE_TCL``, maps every memory to flops and logic before synthesis, as the check's own reading of the
RTL does. ROMs are mapped there too, because otherwise ``memory_dff`` moves the tap initialization's angle register
behind its cosine ROM once the angle register is a plain flop.

The four ``sum[21]`` bits were not a naming matter. In the update's four product sums the top bit of the carry-save
sum row is a constant one from the first clock on: the product registers' top bits always load zero, and above them
only the constant correction row is left. Synthesis removes those zero flops, the top bit of ``high_sum`` then has a
constant input, and that flop is removed as well. Outputs never see the difference, which is why ``equiv`` and
``gatesim`` pass. The check cannot follow it: the flop has no reset, the tap unit's clock is stopped during reset, so
the check starts the register at zero, and a register that starts at zero and then holds one is not a constant to
it. The RTL now stores the top bit's two carry-save rows as their sum in one flop, which is exact because no carry
leaves the top bit, and ``high_carry`` is one bit narrower. The product sums of the apply unit take the same change.

::

    r6 synthesis           fail registers: 340 of 8511 registers' next states differ from the RTL
    hook alone             fail registers: 4 of 8749 registers' next states differ from the RTL: u_tap_unit.u_update.u_fb_im.sum[21], ...
    hook and RTL change    pass registers: 8741 of 8741 registers' next states proved equal to the RTL
                           pass outputs: 44 of 44 outputs proved equal to the RTL
                           pass macros: 2412 of 2412 macro inputs proved equal to the RTL

==================================  ==============  ==============  ====================
figure                              r6 synthesis    hook alone      hook and RTL change
==================================  ==============  ==============  ====================
registers differing (rtl)           340 of 8,511    4 of 8,749      0 of 8,741
registers without a partner         258 and 364     6 and 0         6 and 0
undecided points                    4               5               0
cells, buffers included             131,065                         130,697
flip-flops                          8,266                           8,260
synthesized area (um2)              2,349,762                       2,352,802
==================================  ==============  ==============  ====================

Partners are counted in the RTL and in the netlist. The six RTL registers left without one are bit 0 of the first kept
row (``re_kept[0][0]``, ``im_kept[0][0]``) in the three twiddle multipliers, which synthesis removes; every point that
reads them is proved. ``make bench``, ``make mutants`` (30 mutants at 93%, control 80%) and ``make fourstate`` pass on
the changed RTL, and a random simulation of 200,000 cycles matches the old and new product sum for the update's and
the apply unit's parameters.

The check was not run on a routed database. The floorplan database is no substitute: its scan flops keep open scan
inputs until stitching, and both ``equiv`` and ``rtl`` report nearly every register there. The rtl check still fails
on the pending row that r6 left for this item until that row is removed.

Merged registers of the revised RTL
-----------------------------------

Run r14, the first to build the RTL of the revised schedule, failed the rtl check again: 713 of 7,602 registers'
next states and 120 SRAM inputs differed, and 236 RTL registers had no partner in the netlist. The check's note traced
every difference through those 236 registers. They are not renamed but merged: synthesis keeps one flop where the
RTL has several with the same next state and reset, and the survivor bears the other register's name. The revised
RTL has many such pairs. The sequencer's ``b_enable`` and ``c_enable`` both load bit 1 of the next period count and
survive as ``period_count[1]``, the update's ``slot_3`` loads ``slot_2`` as the top bit of the first bin index does,
the spectrum banks' and the reorder buffer's write words carry each sign bit twice, and the tap banks' address and
enable registers repeat one another.

The check compares a merged register only when it is named, so ``signoff/twill_fde.retimed.toml`` lists the 236 as
``[[retimed]]``. ``scripts/retimed_registers.py`` writes it from the check's ``points.txt``, and both sign-off
configurations include it. What those registers feed is then proved where the proof reaches and rests on the
check's random runs elsewhere. A first version matched the names by patterns with ``?`` for the brackets, which the
check refused (``'decision_im?12?' matches no register of the RTL``). On run r14's database, with the exact names::

    PASS  rtl          7 of 7 items passed, 292 s
          note: not a full proof: 6 of 25195 compare points rest on 20000 random cycles (u_eq_spectrum.u_macro/A_ADDR[7],
          u_dec_spectrum.u_macro/A_ADDR[7], u_engine.g_stage[2].g_twiddle.u_twiddle.cosine_digits[14] and 3 more)

=====================================  ==============  ==============
figure, run r14's database             without list    with list
=====================================  ==============  ==============
registers differing                    713 of 7,602    0
SRAM inputs differing                  120 of 2,412    0
compare points on random cycles only   n/a             6 of 25,195
=====================================  ==============  ==============

The list is tied to synthesis: a change of the RTL or of the synthesis script that merges other registers needs the
list written again from a failing run's ``points.txt``, and a name that no longer exists stops the check.
