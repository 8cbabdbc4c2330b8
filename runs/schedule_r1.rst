Schedule r1: engine stage order and pass order for the latency limit
====================================================================

The frozen design takes 1,540 cycles from a block's last symbol to its last output, against the specification's limit
of 1,100. The cause is the engine's stage order. With the delays 128, 64, ..., 1 every pass takes natural input and
gives bit-reversed output, each conversion between passes costs up to 225 cycles, and the loop C(m), B(m), C(m + 1)
leaves no 256-cycle slot early enough for pass A(m + 1), so every window is transformed a period ahead.

The plan's revision 1 keeps the period, the macros and the ports and changes three things: the engine's stage delay
order (the input order follows from it), the pass order C(m), A(m + 1), B(m) within period m, and the tap update,
which for block m now runs in period m + 1 after C(m + 1)'s apply and is first used by C(m + 2). This run builds
that revision in the reference model and checks it in the cycle model of every memory access. The model accepts it
at 1,005 cycles with the stage delays 1, 4, 16, 128, 64, 32, 8, 2.

Model changes
-------------

``twill_model/engine.py`` takes the stage order as the partner bit of each stage. Stage s pairs the input position bit
d_s, which carries time bit 8 - s and is left holding frequency bit s - 1, and the rotations and twiddles take their
standard values through the permuted position bits. An ordered engine does the standard engine's arithmetic on the
same values, and ``python3 -m twill_model.engine`` checks that its results are identical to the standard order's and
within the existing error bound against numpy.fft at widths 13 to 16, for the chosen order by default and for any
order given with ``--delays`` (the plan's first order passes too, and so did 100 random orders at width 14 in a
one-off run). ``make_vectors.py``, ``engine_vectors.py`` and the bench vectors are unchanged, checked by regenerating
both into scratch and comparing. ``--natural-input`` feeds an ordered engine in natural order, and the check then
fails with errors of about 3,900 LSB.

``schedule_search.py`` counts every one of the 40,320 orders with the model's constants: the pass delay 255 + L with L
= 16, the apply lead of 7, the window read lead of 3, the slot close 4 cycles after the nominal strobe, 5 cycles from
a reorder read to the decision input and 8 to the port, one cycle for the output flop, one for a write before its
read and one for the second bin of a word. Alone, without memory ports, the best orders give 978 cycles (delays 1,
128, 16, 4, 8, 32, 64, 2 and three relatives, B(m) between 364 and 530, A(m + 1) at 274), as the plan's first count
said. 1,920 orders can run the passes in this order at all, and 1,556 of them stay within 1,100 cycles.

The count alone is optimistic, because the output bus reads the reorder buffer every other cycle on the bank that
update m needs for X_(m-1). ``twill_model/schedule.py`` therefore places the revision's memory plan for the 426 orders
under 1,027 cycles, each with the earliest start of the output bus that the cycle model accepts, found by bisection
and confirmed one cycle earlier. The best is 1,005 cycles, for the delays 1, 4, 16, 128, 64, 32, 8, 2 and three
relatives that exchange the 1 and 2 or the 4 and 8 stages. The plan's first order places at 1,031 cycles.

The figures of this record come from these commands, run in ``model``:

.. code-block:: sh

    python3 -m twill_model.engine
    python3 schedule_search.py --best 12 --place-under 1027     # about 9 minutes on 4 processes
    python3 -m twill_model.schedule
    python3 schedule_search.py --study --grid                   # python3 study.py --grid gave the frozen timing then

Memory plan
-----------

R_m is ping-ponged in the two receive-spectrum banks. {X_m, Z_m} is in spectrum bank m mod 2 (the two 256x64 macros),
two bins a word, bins k and k + 128 (the bin bit at input position bit 0) in halves 0 and 1: Z pairs at words 0 to
127, X pairs at words 128 to 255. The reorder buffer of C(m) takes the X words of bank m mod 2 after update m - 1 has
read X_(m-2) from them, and X_m takes them again after B(m) has read the decisions. The update of block m-1 in period
m reads its bank at full rate, so the reorder writes, the output bus and the decision feed share the other bank with
the update's reads of X_(m-2). Each bank takes accesses in this order: the apply's reads of X, the output bus and the
decision feed at fixed phases, then waiting writes (one word of write buffer per bank is the most that ever waits),
then the update, which pauses a slot when its bank is taken. Over the output bus's reads the update gets one slot in
four cycles, so it pauses 41 cycles, the whole of its margin: its last read of R_m is in phase 545, the cycle before
A(m + 2) starts writing that bank. One output phase earlier (``--output-start 474``) the update runs into that write,
so the first output at phase 475 is the earliest the plan allows.

The model runs from a core reset (period -1 first, with no earlier access), over blocks 0 to 7, once with the update
in every period from 2 on and once with a frozen block 2, a tap reset in period 4 and the hold after it in period
5. ``python3 -m twill_model.schedule`` prints both reports after those of the frozen schedule, which still pass::

    revised schedule: passes C 0, A(m + 1) 274, B 530, engine stage delays (1, 4, 16, 128, 64, 32, 8, 2)
      first strobe at cycle -1292 of period 0, output of symbol 128 at phase 475
      latency from last strobe to last output: 1005 to 1005 cycles over blocks 0 to 7, spread 0
      engine passes sharing a cycle: 0
      update pauses per period {2: 41, 3: 41, 4: 41, 5: 41, 6: 41, 7: 41}, last read phase per period {2: 545, ...}
      write buffer words at most: {'spectrum0': 1, 'spectrum1': 1}
      memory accesses 59136, double-booked cycles 0, data hazards 0
    revised schedule, freeze and tap reset: ...
      update modes by period {-1: 'initialise', 0: 'hold', 1: 'hold', 3: 'hold', 4: 'initialise', 5: 'hold'}, ...
      latency from last strobe to last output: 1005 to 1005 cycles over blocks 0 to 7, spread 0
      memory accesses 54656, double-booked cycles 0, data hazards 0

The script exits with an error when a revised report shows a double-booked port, a hazard, a pass overlap, an update
read after phase 545, a latency over 1,100 or a spread. It fails as it should with ``--output-start 474`` (12
hazards, R_m read after A(m + 2) overwrote it) and with ``--b-start 531`` (28 hazards, X_m read by C(m + 1)'s apply
before its word is written, the case of the review's finding V1).

==========================================  ====================  ======================================
figure                                      frozen schedule       revised schedule
==========================================  ====================  ======================================
engine stage delays, stage 1 first          128 ... 1             1, 4, 16, 128, 64, 32, 8, 2
pass starts in period m                     C(m) 0, B(m) 377,     C(m) 0, A(m + 1) 274, B(m) 530
                                            A(m + 2) 640
latency, last symbol to last output         1,540 cycles          1,005 cycles
latency spread                              0                     0
first period after the first strobe         t0 + 2 (period -2)    t0 + 396 (period -1), S0 = t0 + 1292
output of slot 128p + i                     t0 + 2302 + 896p + i  t0 + 1767 + 896p + i
tap update of block m, used first by        C(m + 1)              C(m + 2)
boundary buffers and write buffers          2,816 flops           2 words, 128 flops at W = 14
==========================================  ====================  ======================================

Changes for the RTL
-------------------

The text below gives the revision unit by unit, in phases of period p, and can be taken into the specification's
*Block schedule* section. All values come from the model's revised report. Bit lists are written from bit 7 down.

Engine. Stage s has delay 2^d_s with d = (0, 2, 4, 7, 6, 5, 3, 1): delays 1, 4, 16, 128, 64, 32, 8, 2. Stage 4 keeps
its delay line in ``u_delay128`` and stage 5 in ``u_delay64``; stages 1, 2, 3, 6, 7 and 8 use flops of depths 1, 4,
16, 32, 8 and 2, the same 63 entries as now. The stage's butterfly test, run start and drain position stay as they
are, on partner bit d_s. The rotation after odd stage s applies where position bits d_s and d_(s+1) are both 1: bits
0 and 2 after stage 1, 4 and 7 after stage 3, 6 and 5 after stage 5, 3 and 1 after stage 7. The twiddle stages form
their exponent from the logical position l = {t[0], t[2], t[4], t[7], t[6], t[5], t[3], t[1]} of the sample's
position t, with the formulas they use now (e = l[5:0] (l[7] + 2 l[6]) after stage 2 and so on). The engine latency
stays L = 16. Input position t takes index n = {t[0], t[2], t[4], t[7], t[6], t[5], t[3], t[1]}, and output position
t gives index k = {t[1], t[3], t[5], t[6], t[7], t[4], t[2], t[0]}. Every unit keeps its natural position count t and
forms its addresses from it by wiring these permutations.

========  =================  ==================  =================================
pass      engine input       engine output       source
========  =================  ==================  =================================
C(p)      0 to 255           271 to 526          tap apply
A(p + 1)  274 to 529         545 to 800          receive window
B(p)      530 to 785         801 to 1056         decision feed (zeros at even t)
========  =================  ==================  =================================

Sequencer. After a core reset the sequencer starts at t0 + 2 as now but loads phase 502 of an idle period -2, so that
period -1 starts at t0 + 396 and period 0 at S0 = t0 + 1292. Period -1 carries the window of block 0 (its old half
forced to zero) and the tap initialisation. C and B run from period 0 on, A from period -1 on. The update stream is
held in periods 0 and 1, in the period after an initialisation stream, and when the block it updates is frozen.

Input stage. A(p + 1) reads window index n(t) of slot 128p + n(t) through port B in phase 271 + t and presents it in
phase 274 + t. Index 227 (position 31, read in phase 302) binds: its slot is written in t0 + 896m + 697 for block m
and read in the next cycle. The last slot of a block is read at position 255 in phase 526.

Tap apply. C(p) reads R_p, W_k and B_k for bin k = n(t) in phase t - 7 (-7 to 248). For even t it reads the word of
bins k and k + 128 of X_(p-1) from spectrum bank (p - 1) mod 2 at address 128 + (t >> 1); for p = 0 it forces X_(-1) to
zero and reads nothing. For odd t it writes the word {Z_p of bin k, Z_p of bin k - 128} to bank p mod 2 at address t >>
1 in phase t + 1 (2 to 256), half 1 being the bin with k[7] = 1.

Decision spectrum. B(p)'s output at position t, phase 801 + t, is bin k(t), and bins k and k + 128 leave at positions t
and t + 2 (t[1] = 0 and 1). The word is written after the second, in phase 802 + t for t[1] = 1, to bank p mod 2 at
address 128 + {t[6], t[7], t[4], t[5], t[2], t[3], t[0]}, half t[1]. When that phase is one of the apply's reads of the
bank (odd phases from -7 of period p + 1), the word waits one cycle in a one-word write buffer (43 of the 128 words).
The words at addresses 170 and 171 are written in phases 76 and 78 of period p + 1 and read by the apply in the
next cycle, with no spare cycle. The last word is written in phase 162.

Tap update. The stream of period p handles block p - 1 with block p - 1's step sizes and freeze, which the tap unit
keeps from the previous period. It samples the tap-reset request in phase 248, and a request seen then makes the
stream an initialisation. Slot i (0 to 127) handles the bins k0 = n(2i) and k1 = k0 + 128 and starts in phase 248 + 2i
for i up to 109 (248 to 466), 469 + 4(i - 110) for i from 110 to 123 (469 to 521) and 531 + 4(i - 124) for the last
four (531 to 543). In slot phase s it reads Z word i of bank (p - 1) mod 2 in s and X word 128 + i of that bank in s +
1, X_(p-2) word 128 + i of bank p mod 2 in s + 1, or in s where the output stage uses that bank in s + 1 (slots 13, 15,
..., 109), R_(p-1) and W, B of k0 in s + 1 and of k1 in s + 2, and writes W and B of k0 in s + 10 and of k1 in s + 11
(258 to 554). An initialisation stream writes the initial taps in the same write phases and reads nothing; a held
stream reads and writes nothing. The last read of R_(p-1) is in phase 545 and A(p + 1) writes that bank from 546.

Output stage. C(p)'s output at position t, phase 271 + t, is time index j(t) = {t[1], t[3], t[5], t[6], t[7], t[4],
t[2], t[0]}, and the valid half (t[1] = 1) leaves in pairs (j, j + 1) at t and t + 1. The pair is written after its
second sample, in phase 272 + t for t = 3 mod 4 (275 + 4r), to bank p mod 2 at reorder address 128 + r with r = t >> 2
= {j[3], j[4], j[5], j[2], j[6], j[1]}, half j[0]. Where the output bus reads the bank in that phase (16 pairs, j =
152 to 158, 184 to 190, 216 to 222 and 248 to 254 in steps of 2) the pair waits a cycle in a one-word buffer. The
output bus reads pair (j, j + 1) in phase 339 + j (467 to 593) and symbol j leaves the port register in phase 347 + j
(475 to 602). The decision feed reads the pair that starts at B input position t, t = 1 mod 4, in phase 525 + t (526 to
778): sample n(t) reaches the engine's decision input in phase 530 + t and sample n(t) + 1 in 532 + t. The output bus
and the decision feed each slice their own stream. The output stage's clock gate must stay open from phase 260 to
about 790 (now 260 to 645).

Spectrum banks. ``u_eq_spectrum`` becomes bank 0 and ``u_dec_spectrum`` bank 1, with the same layout. Per period the
bank of the previous block carries the apply's X reads, then B(p - 1)'s X writes' tail and update p - 1's reads,
which read it in every cycle of a slot. The other bank carries the apply's Z writes, the reorder writes, the output
bus, the decision feed and the update's X_(p-2) reads.

Spare cycles, from the revised report: the window read of index 227 and the apply's read of X_m's last word have none,
the output bus reads 8 cycles after a pair is written at the least, the decision feed 166, and a reorder word
replaces X_(m-1) at least 25 cycles after update m has read it. The update's last read of R_m has none before A(m +
2)'s writes. Each later phase of the first output adds a cycle of latency and frees about a cycle of the update (every
start from 475 to 491 passes in the model).

Update delay
------------

``python3 schedule_search.py --study --grid`` runs the convergence study with the update of block m first used by C(m
+ 2), as the model's datapath, and so ``study.py``, now do by default, the hold after the first block and after an initialisation included. At the defaults step_ff = 3 and step_fb = 8
every test channel settles within 0.25 dB of the frozen design's timing, with no symbol error in the settled blocks, 1024-QAM
at W = 14 included, and acquires up to five blocks later. The defaults stay. The cases that get worse by more than
that are these. With step_ff = 2 the echo channel no longer acquires in 100 blocks (-5.2 dB and 1,786 errors in the
settled blocks at step_fb = 8, against -24.8 dB and none) and the multipath channel acquires only by block 65 (was
7), so step_ff = 2 is no longer a usable setting. With the input 3 dB above nominal (multipath, 4-QAM) the equalizer
settles at -28.7 dB at step_ff = 3 (was -29.2) and -24.9 dB at step_ff = 2 (was -28.2), still without errors. The reference datapath (``twill_model/datapath.py``) still runs the current
timing, so the bench vectors of the revised RTL need its update moved as in ``run_delayed``.

==============  ========================  ========================  =================================
channel         settled MSE, current      settled MSE, delayed      last symbol error, current/delayed
==============  ========================  ========================  =================================
identity        -39.37 dB                 -39.19 dB                 none / none
multipath       -39.39 dB                 -39.15 dB                 block 7 / block 9
echo            -25.59 dB                 -25.44 dB                 block 39 / block 44
notch20         -15.76 dB                 -15.74 dB                 block 34 / block 34
==============  ========================  ========================  =================================

Open and unchecked
------------------

* The RTL is unchanged. No bench has run the revision, so the model's arbitration (fixed reads first, then waiting
  writes, then the update) and the slot table are unproven in RTL.
* The update slots follow from the output stage's fixed phases. Any register added on the window read, the X_m path to
  C(m + 1), the output bus or the update moves the whole plan, since those paths have no spare cycle. A start of the
  output bus a few phases later buys update margin at a cycle of latency each.
* The search bisects the output start, and for 21 of the 426 orders one phase earlier also passes, so their figures
  are upper bounds. The best order's figure was scanned phase by phase from 455 to 491 (473 also passes, 474 does not).
* The held and initialisation streams read nothing in the model. If the RTL lets a held stream read, its port use is
  a subset of the update's, but its reads are not checked for hazards.
* The pair registers that two bins a word needs (the first bin of each X_m, Z_m and reorder pair, the second bin of
  each word the update and the decision feed read) are not counted; at W = 14 they come to about 250 flops.
* The configuration of the update stream (block p - 1's step sizes and freeze in period p) is described, not modelled
  in the cycle model, which only knows whether a stream updates, holds or initialises.
