Twill-FDE specification
=======================

Twill-FDE is the frequency-domain decision-feedback equalizer of one polarization of a single-carrier microwave backhaul
modem. It is a flat hard macro, ``twill_fde``, in IHP SG13G2, and the modem instantiates it twice. The core clock
``clk`` runs at 137.5 MHz (7.27 ns). One received symbol arrives every seven cycles, and the equalizer works by
overlap-save on windows of 256 symbols, half new and half kept from the previous block. A block of 128 symbols takes 896
cycles. In that time one 256-point radix-2² transform engine makes three passes, and nine SRAM macros hold the receive
window, the engine's two long delay lines, the taps and the spectra. The equalized soft symbols and their hard decisions
leave as 128 consecutive outputs per block towards the LDPC demapper. A byte-wide register ring on its own clock
``ring_clk`` carries the configuration and the status.

The engine's word width is the parameter ``ENGINE_WIDTH``, written W where it sets a width below, 14 by default and
legal from 14 to 16. It moves area and precision but no cycle of the schedule.

What is seen at the ports and in the registers is specified in the *Twill-FDE interface specification*. This document
gives the arithmetic, the schedule, the resets, the clocking, the floorplan, the power grid and the test structure.


Equalizer
---------

Block m is the symbols of slots 128m to 128m + 127. Window m is blocks m - 1 and m, 256 symbols, and the outputs of
block m are the last 128 samples (the valid half) of the inverse transform of its equalized window. With k the bin (0 to
255):

* R_m is the spectrum of window m.
* X_m is the spectrum of a window of 128 zeros followed by the 128 decisions of block m.
* Z_m = W_k R_m + B_k X_(m-1) is the equalized spectrum, with W_k the feedforward and B_k the feedback taps.
* E = X_m + (-1)^k X_(m-1) - Z_m is the error spectrum. The factor (-1)^k shifts X_(m-1) by half a window, so the
  first two terms are the spectrum of the decisions aligned with Z_m's window.
* The taps follow block LMS: W_k += mu_f conj(R_m) E and B_k += mu_b conj(X_(m-1)) E, once per block, unless frozen.
  The update of block m is added to the taps then in memory and first used by block m + 2, a block LMS with a delay
  of one block.

The engine makes three passes in period m, in the order C, A, B:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Pass
     - Direction
     - Content
   * - C
     - inverse
     - Z_m, giving the time-domain window of block m, of which the valid half is sliced
   * - A
     - forward
     - window m + 1, a period ahead of its inverse pass
   * - B
     - forward
     - 128 zeros followed by the decisions of block m, giving X_m

Two properties follow from this structure, and the reference model reports both on its test channels. The error spectrum
includes the discarded half of the window, so the taps settle away from the least-squares point. On the 20 dB notch
channel at 4-QAM the model (``python3 model/study.py``) settles 2.68 dB above the floor of an error taken on the valid
half alone, or 2.06 dB without feedback; that floor needs a tap gain of 6.3, beyond the 16-bit taps' 4.0. The feedback
from the previous block reaches only the outputs within the channel's post-cursor span of the block start, so its gain
is small on short channels: between -0.62 and 0.00 dB on the four test channels. The same runs fixed the step-size
defaults of the registers at step_ff = 3 and step_fb = 8.

The update waits a block because the schedule that meets the latency limit has no room for it before C(m + 1)'s
apply (section *Block schedule*). Against an update first used by block m + 1, every test channel settles within
0.25 dB at the defaults, with no symbol error in the settled blocks, 1024-QAM at W = 14 included, and acquires up to
five blocks later (run record schedule r1). A step_ff of 2 is no longer usable: the echo channel does not acquire in
100 blocks (-5.2 dB and 1,786 symbol errors in the settled blocks at step_fb = 8), and the multipath channel acquires
only by block 65. With the input 3 dB above its nominal level (multipath, 4-QAM) the equalizer settles at -28.7 dB at
step_ff = 3, 0.5 dB worse than with the earlier update, still without symbol errors.


Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``twill_sequencer``
     - counts the 896 phases of a period, starts the periods after the first symbol and gives every unit the pass
       enables and the period flags
   * - ``twill_input_stage``
     - registers the symbol pins, assigns strobes to slots, writes the receive window and streams it to pass A
   * - ``twill_engine``
     - radix-2² single-path delay feedback (SDF) transform, forward and inverse, with input and output in the
       permuted orders of its stage delays
   * - ``twill_tap_unit``
     - tap apply (Z = W R + B X), tap update and initialisation, the spectrum memories and the write buffer of X
   * - ``twill_output_stage`` and ``twill_slicer``
     - slices the valid half of pass C, reorders it to symbol order in pairs with a write buffer, drives the output
       bus, feeds the decisions to pass B and accumulates the MSE
   * - ``twill_ring``
     - ring node, registers and both crossings between ``ring_clk`` and ``clk``
   * - wrappers
     - ``twill_sram_2p_256x32``, ``twill_sram_1p_256x32``, ``twill_sram_1p_256x64``, ``twill_clock_gate``,
       ``twill_synchronizer`` and ``twill_reset_sync``, one per kit cell or macro kind

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Instance
     - Macro
     - Content
   * - ``u_rx_window``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - receive window, one slot per word at address slot mod 256
   * - ``u_delay128``, ``u_delay64``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - delay lines of engine stages 4 and 5
   * - ``u_ff_taps``, ``u_fb_taps``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - W_k and B_k at address k
   * - ``u_rx_spectrum0``, ``u_rx_spectrum1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - R_m at address k, in bank m mod 2
   * - ``u_eq_spectrum``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - spectrum bank 0: Z_m and X_m of the even blocks, two bins a word, and the reorder buffer of the output stage
   * - ``u_dec_spectrum``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - spectrum bank 1: the same for the odd blocks

Spectrum bank m mod 2 holds block m's spectra two bins a word, bins k and k + 128 in half 0 (bits [31:0]) and half 1
(bits [63:32]). Word i, for i from 0 to 127, holds the Z_m pair of bins n(2i) and n(2i) + 128, with n the engine's
input order (section *Transform engine*), and word 128 + i the X_m pair of the same bins. Between update m - 1's
reads of X_(m-2) and B(m)'s writes of X_m, words 128 to 255 hold the reorder buffer of C(m).

Every macro sits behind its wrapper. A wrapper drives MEN with the enable, WEN with enable and write, REN with enable
and not write, ties ``A_DLY`` and ``B_DLY`` high and the BIST pins low, and passes the bit mask through (a mask bit of 1
writes the bit). On a 2P macro port A writes and port B reads. Every macro input comes from a flop or a constant, the
two spectrum banks' enable, write, address and data through a multiplexer between the tap unit's and the output stage's
flops, and every read data output goes straight into a flop placed at the macro's pin edge. The address of a read is
valid in cycle x, the macro samples it at the end of cycle x, and the registered data is valid in cycle x + 2. A write
in cycle x is seen by a read addressed in cycle x + 1. A single-port macro takes one access per cycle and a 2P macro one
per port per cycle, and every unit asserts this on each port it drives.


Arithmetic
----------

Formats
~~~~~~~

A complex sample in the engine is a signed W-bit real and imaginary part. A memory word holds a complex value as {re,
im}, each field 16 bits sign-extended, so word[31:16] is re and word[15:0] is im. An input symbol (12 bits per axis)
enters the engine sign-extended to W bits with the same LSB. The taps are complex with 16-bit parts, 1.0 = 8192 (Q2.13).
The twiddles are round(16384 cos(2 pi e/256)) and round(16384 sin(2 pi e/256)), and the engine multiplies by W_256^e =
cos(2 pi e/256) - j sin(2 pi e/256).

sat_N(x) clamps x to [-2^(N-1), 2^(N-1) - 1]. rnd(x, s) = (x + 2^(s-1)) >>> s, an arithmetic shift that rounds half up,
for s of at least 1. Negation in the engine's conjugates and in a multiplication by -j saturates: neg(x) = sat_W(-x).

Transform engine
~~~~~~~~~~~~~~~~

The engine is a 256-point decimation-in-frequency SDF pipeline of eight stages. Stage s pairs the samples whose
positions differ in bit d_s, with d = (0, 2, 4, 7, 6, 5, 3, 1), so the stage delays are 1, 4, 16, 128, 64, 32, 8 and 2
from stage 1 to stage 8. Stages 4 and 5 keep their delay lines in ``u_delay128`` and ``u_delay64``, the others in
flops. Each sample carries its position t within its pass (0 to 255), its pass and a valid bit through the pipeline.
Bit lists below are written from bit 7 down. Input position t takes sample n(t) = {t[0], t[2], t[4], t[7], t[6],
t[5], t[3], t[1]} of the pass, its logical position, and stage s treats t[d_s] as bit 8 - s of it, so the arithmetic
is that of the stage order 128, 64, ..., 1 on the logical positions.

1. An inverse pass conjugates its input: (re, im) becomes (re, neg(im)).
2. Stage s combines the earlier partner a (bit d_s of t is 0) with the later partner b (that bit is 1) into the sum
   a + b, which keeps the earlier position, and the difference a - b, which takes the later one. Both are exact at
   W + 1 bits. Odd stages saturate each result with sat_W, even stages take sat_W(rnd(x, 1)), because the largest
   difference rounds to one step past full scale.
3. Before each even stage, a sample is multiplied by -j, (re, im) becoming (im, neg(re)), when bits d_s' and d_(s'+1)
   of its position are both 1, s' being the odd stage just done: t[0] and t[2] after stage 1, t[4] and t[7] after
   stage 3, t[6] and t[5] after stage 5, t[3] and t[1] after stage 7.
4. After stages 2, 4 and 6 every sample is multiplied by the twiddle W_256^e with e = l[5:0] (l[7] + 2 l[6]),
   e = 4 l[3:0] (l[5] + 2 l[4]) and e = 16 l[1:0] (l[3] + 2 l[2]) respectively, all mod 256, where l = n(t) is the
   logical position. With c and s the twiddle integers, re' = sat_W(rnd(re c + im s, 14)) and im' = sat_W(rnd(im c -
   re s, 14)). For e = 0 the sample passes unchanged.
5. The output at position t is bin k(t) = {t[1], t[3], t[5], t[6], t[7], t[4], t[2], t[0]}, or time index k(t) for an
   inverse pass, which conjugates its output.

Every unit keeps a natural position count t and forms its addresses from it by wiring n and k. From the output order
of one pass to the input order of the next, bin k moves between position bits 0 and 1, 2 and 3, 4 and 5, and 6 and 7,
so a conversion between passes costs at most 64 + 16 + 4 + 1 = 85 cycles.

A forward pass computes the DFT divided by 16 and an inverse pass the inverse DFT multiplied by 16, so both are unitary
and an inverse of a forward pass returns its input up to rounding. Passes C are inverse, passes B and A forward.

The engine runs in every cycle. It has three inputs (apply, decision and window), of which at most one is valid in a
cycle, and it starts a pass at the first valid sample after an invalid cycle or after 256 valid samples. A sample
presented in cycle c leaves the engine from a flop in cycle c + 255 + L, for every position, with the engine latency L =
16 cycles including its SRAM reads. The requirements allow up to 24.

Tap apply
~~~~~~~~~

For each bin k of pass C(p), in the engine's input order, Z = W_k R_p + B_k X_(p-1) is formed exactly, and each part
goes to the engine as sat_W(rnd(part, 13)). X_(p-1) is zero for the first block after a core reset.

Tap update
~~~~~~~~~~

The update of block m runs in period m + 1, after C(m + 1)'s apply has read the taps, with block m's step sizes, and
for each bin k:

* E = sat_W(X_m + (-1)^k X_(m-1) - Z_m), with the sum formed exactly first.
* new W_k = sat_16(W_k + rnd(conj(R_m) E, S_f)) with S_f = 8 + step_ff.
* new B_k = sat_16(B_k + rnd(conj(X_(m-1)) E, S_b)) with S_b = 8 + step_fb.

W_k and B_k on the right are the taps in memory, which C(m + 1) has used, and C(m + 2) is the first pass to use the
result. The complex products, their conjugates included, are exact and each part is rounded on its own. The stream
writes nothing when block m is frozen, for block 0, whose X_(m-1) is forced to zero (first-block hold), and for a block
whose period ran a tap initialisation, since its Z was formed with the discarded taps. The two blocks after an
initialisation therefore use the initial taps. The stream writes the initial taps instead of the update in period -1 and
whenever a tap reset is taken. These are B_k = 0 and W_k = (round(8192 cos theta), -round(8192 sin theta)) with theta =
2 pi k d / 256, d being the cursor delay, which places the main cursor at output d. The initialisation reads nothing and
has priority over freeze and the holds.

Slicer and MSE
~~~~~~~~~~~~~~

Per axis, with v the engine's output component and q the order (points per axis 2^q, q from 1 to 5):

* soft = sat_12(v)
* i = clamp(floor((soft + 2048) / 2^(12-q)), 0, 2^q - 1)
* d = (2i + 1 - 2^q) 2^(11-q)

The outputs are the index i (``out_dec``) and soft (``out_soft``). The decision value d, sign-extended to W bits, is
what pass B transforms. The MSE of a block is the exact sum over its 128 outputs of (soft_i - d_i)^2 + (soft_q - d_q)^2,
and the snapshot is min(sum >> 7, 65535).


Block schedule
--------------

Periods
~~~~~~~

The sequencer counts phases 0 to 895 in each period. After a core reset it is idle until the first symbol strobe is in
the pin register, in cycle t0, which is slot 0. It starts in cycle t0 + 2 at phase 502 of an idle period -2, so that
period -1 starts at t0 + 396 and period p in cycle S0 + 896p with S0 = t0 + 1292. Pass A runs from period -1 on, and
period -1 transforms window 0 and carries the tap initialisation. Passes C and B run from period 0 on. Once started
the sequencer never stops or waits.

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - Pass in period p
     - Engine input phases
     - Engine output phases
     - Source
   * - C(p)
     - 0 to 255
     - 271 to 526
     - tap apply
   * - A(p + 1)
     - 274 to 529
     - 545 to 800
     - receive window
   * - B(p)
     - 530 to 785
     - 801 to 1056, of which 896 to 1056 are phases 0 to 160 of period p + 1
     - decision feed (zeros at the even positions)

The sequencer gives every unit, from flops, ``running``, the phase, a pulse at phase 0 and the flags of the current
period: the enables of passes C, B and A, ``first_block`` (p = 0), ``window_first`` (this period's pass A reads window
0, whose old half is forced to zero), ``init_taps`` (p = -1) and the parity p mod 2, which is 0 for p = -2.

Receive window
~~~~~~~~~~~~~~

Strobes are assigned to slots as the interface specification, section *Symbol input*, gives. Slot i closes in cycle t0 +
7i + 4, and exactly one word is then written through port A of ``u_rx_window`` at address i mod 256: the slot's symbol,
or zero.

Pass A(p + 1) reads window index n(t), slot 128p + n(t), in period p. The read of position t is addressed through port
B in phase 271 + t and presented to the engine in phase 274 + t. For window 0 the old half (n < 128) is zero. Window
index 227, slot 128m + 99 of block m, is read at position 31 in phase 302 and binds the schedule: its slot is written
in cycle t0 + 896m + 697 and read in the next. The last slot of a block is read at position 255 in phase 526.

Tap apply and update
~~~~~~~~~~~~~~~~~~~~

The apply of C(p) reads R_p, W_k and B_k for bin k = n(t) in phase t - 7 and presents Z on the engine's apply input in
phase t, so it starts in phase 889 of period p - 1. For even t it also reads the X_(p-1) word of bins k and k + 128,
word 128 + (t >> 1) of bank (p - 1) mod 2, and for p = 0 it forces X_(-1) to zero and reads nothing. For odd t it
writes the Z_p word of bins k - 128 and k, word t >> 1 of bank p mod 2, in phase t + 1 (2 to 256).

B(p)'s output at position t, phase 801 + t, is bin k(t). Bins k and k + 128 leave at positions t and t + 2 (t[1] = 0
and 1), and their word is written after the second, in phase 802 + t for t[1] = 1, to word 128 + {t[6], t[7], t[4],
t[5], t[2], t[3], t[0]} of bank p mod 2. Where that phase is one of the apply's X reads of the bank, the odd phases from
889 of period p, the word waits a cycle in a one-word write buffer, which 43 of the 128 words do. The words 170 and 171
are written in phases 76 and 78 of period p + 1 and read by the apply in the next cycle, and the last word is written
in phase 162. R_m from pass A(m) is written to bank m mod 2 at address k(t) in phase 546 + t of period m - 1.

The tap stream of period p handles block p - 1, with block p - 1's step sizes and freeze, which the tap unit keeps from
period p - 1. It starts in phase 246. Slot i, for i from 0 to 127, handles the bins k0 = n(2i) and k1 = k0 + 128 and
starts in phase s = 248 + 2i for i up to 109 (248 to 466), 469 + 4(i - 110) for i from 110 to 123 (469 to 521) and
531 + 4(i - 124) for the last four (531 to 543). The slot reads word i (Z_(p-1)) of bank (p - 1) mod 2 in s and word
128 + i (X_(p-1)) in s + 1, word 128 + i of bank p mod 2 (X_(p-2)) in s + 1, or in s in the odd slots 13 to 109, where
the output stage has that bank in s + 1, and R_(p-1), W and B of k0 in s + 1 and of k1 in s + 2. It writes W and B of
k0 in s + 10 and of k1 in s + 11, in phases 258 to 554 over the stream. Its last read of R_(p-1) is in phase 545, and
A(p + 1) writes that bank from phase 546. An initialisation stream writes the initial taps in the same write phases
and reads nothing, and a held stream reads and writes nothing. In period -1 there is no pass B, and the
initialisation stream runs on the phases alone.

Output stage
~~~~~~~~~~~~

C(p)'s output at position t, phase 271 + t, is time index j = k(t). Only the valid half (j from 128, t[1] = 1) is
kept, and it leaves in pairs (j, j + 1), j even, at positions t and t + 1. The pair is written after its second sample,
in phase 272 + t for t = 3 mod 4, to reorder word 128 + r of bank p mod 2, r = t >> 2 = {j[3], j[4], j[5], j[2], j[6],
j[1]}, with sample j in half 0. Where the output bus reads the bank in that phase (the 16 pairs j = 152 to 158, 184 to
190, 216 to 222 and 248 to 254) the pair waits a cycle in a one-word write buffer. The output bus reads the pair in
phase 339 + j, and symbol j of block p leaves the output stage's last register in phase 346 + j and the port register
in phase 347 + j. The decision feed reads the pair of B input positions t and t + 2, t = 1 mod 4, in phase 525 + t, and
samples n(t) and n(t) + 1 reach the engine's decision input in phases 530 + t and 532 + t. The output bus and the
decision feed each slice their own stream. B(p)'s even positions carry zeros with the valid bit set.

Memory use by phase
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Memory and port
     - User
     - Phases of period p
   * - ``u_rx_window`` A
     - slot writes
     - every seventh cycle
   * - ``u_rx_window`` B
     - pass A(p + 1) reads
     - 271 to 526
   * - ``u_ff_taps``, ``u_fb_taps`` A
     - update or initialisation writes of period p's stream
     - 258 to 554
   * - ``u_ff_taps``, ``u_fb_taps`` B
     - apply of C(p), update reads
     - 889 of p - 1 to 248, 249 to 545
   * - ``u_rx_spectrum`` bank p mod 2
     - apply reads of R_p
     - 889 of p - 1 to 248
   * - ``u_rx_spectrum`` bank (p + 1) mod 2
     - update reads of R_(p-1), writes of R_(p+1) from A(p + 1)
     - 249 to 545, 546 to 801
   * - spectrum bank (p - 1) mod 2
     - apply reads of X_(p-1), the last of B(p - 1)'s X_(p-1) writes, update reads of Z_(p-1) and X_(p-1)
     - odd phases 889 of p - 1 to 247, to 162, 248 to 544
   * - spectrum bank p mod 2
     - Z_p writes, update reads of X_(p-2), reorder writes, output bus, decision feed, X_p writes
     - even phases 2 to 256, 249 to 544, 275 to 528, odd phases 467 to 593, 526 to 778, 804 to 162 of p + 1

The apply's X reads, the output bus and the decision feed use a spectrum bank at fixed phases, a waiting write takes
the next cycle they leave free, and the update's slot table fits around both. The update reads its own block's bank in
every cycle of a slot, so over the output bus's reads it gets one slot in four cycles and pauses 41 cycles in all.

Streams across a period boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two streams cross a period boundary: the apply of C(p) begins in phase 889 of period p - 1, and B(p)'s output and its
X_p writes end in phase 162 of period p + 1. Each takes its enables, flags and bank parity from the period it belongs
to, never from the live period flags, and latches them when it starts. The apply of C(0) therefore runs and forces
X_(-1) to zero from phase 889 of period -1, where the live flags still say that no pass C runs. The tap stream lies
within its period but updates the previous block, whose configuration it keeps.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The core keeps a pending configuration, taken from the ring, and an active one. At phase 0 of each period the active
configuration (freeze, order, step_ff, step_fb and cursor) is loaded from the pending one. The configuration of period p
applies to all of block p: its slicing, outputs and MSE, its tap update in period p + 1, for which the tap unit keeps
block p's freeze and step sizes, and a tap initialisation run in period p, which takes its cursor. The update stream
samples the tap-reset request when it starts, in phase 246 of every period from -1 on, and a request seen then turns
that period's stream into the initialisation stream. While the sequencer is not running, the active configuration
follows the pending one at once, so a configuration written before the first symbol applies to period -1 and block 0.


Sizes and margins
-----------------

A path through memory or flops has spare cycles when the data is ready earlier than the one cycle between a write and a
read that the SRAM timing requires.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Derivation
   * - block period
     - 896 cycles
     - 128 symbols of 7 cycles, and three passes of 256 with their gaps fit in it
   * - engine latency L
     - 16 cycles
     - requirement at most 24
   * - start of B(p), b
     - phase 530
     - b = 896 - (271 + 85 + 7 + 3): pass delay, order conversion, apply lead, and one cycle each for the output
       flop, the write before the read and the second bin of a word
   * - start of A(p + 1)
     - phase 274
     - b - 256, so that A(p + 1) and B(p) abut on the engine input, and S0 places window index 227's read in the cycle
       after its slot is written
   * - engine input idle
     - 18 and 110 cycles
     - phases 256 to 273 and 786 to 895
   * - first output, symbol 128 on the port
     - phase 475
     - the update, with its pauses, ends its reads of R_(p-1) before A(p + 1) rewrites them
   * - receive window, write of a slot to its first read
     - 0 spare cycles
     - window index 227, section *Receive window*
   * - X_p, write to C(p + 1)'s apply read
     - 0 spare cycles
     - words 170 and 171, section *Tap apply and update*
   * - R_(p-1), update's last read to A(p + 1)'s first write
     - 0 spare cycles
     - section *Tap apply and update*
   * - reorder buffer, write of a pair to its read
     - 8 spare cycles to the output bus, 166 to the decision feed
     - from the cycle model
   * - reorder word over X_(p-2), update read to reorder write
     - 25 spare cycles
     - from the cycle model
   * - taps, read of a tap to its rewrite
     - 8 spare cycles
     - update read in s + 1, write in s + 10
   * - receive window, last read of a slot to its overwrite
     - 204 spare cycles
     - from the cycle model
   * - write buffers
     - 2 words, 138 flops at W = 14
     - one word each for X_p (4W data bits) and the reorder pairs (64 bits), each with an 8-bit address and a valid
       bit; the pair registers of the two-bin words add about 250 flops at W = 14 (an estimate)
   * - latency, last symbol to last output
     - 1,005 cycles
     - from t0 + 896m + 889 to S0 + 896m + 602, against the requirement of 1,100
   * - latency spread
     - 0 cycles
     - fixed phases for every block with nominal strobes, and up to 3 cycles either way for a strobe elsewhere in
       its window

The window read, C(p + 1)'s read of X_p and the update's last read of R_(p-1) run without a spare cycle, so a register
added on the window read, the X_p path to C(p + 1), the output bus or the update moves the whole schedule. Each later
phase of the first output adds a cycle of latency and frees about a cycle of the update, and the cycle model accepts
every first output from phase 475 to 492. At phase 474 the update's reads of R_(p-1) run past A(p + 1)'s writes. The
model also accepts phase 473, which the schedule does not use.

The planned size is that of run r15's synthesis of the revised RTL at W = 14 (``make -C flow synth``, Yosys with
``ABC_AREA = 1``, counted from its ``synth_stat.txt``): 59,567 logic cells, 7,239 of them flip-flops, on 830,844 um2,
buffers and tie cells left out as sign-off's size check leaves them out. Synthesis also writes 61,780 buffers
(615,129 um2), which the floorplan removes again (``REMOVE_ABC_BUFFERS``). The trial synthesis of the frozen RTL
(*Twill-FDE runs*, trial synthesis) counted about 7% more logic cells. The outline is that of the section
*Floorplan*. The requirements estimate about 31,000 cells. The specification's limit of 62,000 cells is a ceiling at
twice that estimate, which the netlist meets with 4% to spare, and sign-off lets the synthesized netlist hold 1.5
times the limit.

The table gives each instance of the top its part of the netlist. A flip-flop belongs to the unit in its name. Any
other cell belongs to the unit whose registers, macro pins or ports its output reaches before the next register,
found by tracing run r15's netlist (``1_2_yosys.v``) back from every register input, and the 167 cells that reach
several units are split evenly between them. ``scripts/unit_shares.py`` writes the table from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 18 16

   * - Unit
     - Logic cells
     - Flip-flops
     - Area (um2)
     - Share of cells
   * - ``u_tap_unit``
     - 32,146
     - 2,953
     - 406,399
     - 54.0%
   * - ``u_engine``
     - 22,428
     - 3,224
     - 336,612
     - 37.7%
   * - ``u_output_stage``
     - 3,151
     - 581
     - 52,639
     - 5.3%
   * - ``u_ring``
     - 919
     - 255
     - 18,144
     - 1.5%
   * - ``u_input_stage``
     - 468
     - 168
     - 10,990
     - 0.8%
   * - logic at the SRAM macro pins
     - 328
     - 0
     - 2,682
     - 0.6%
   * - ``u_sequencer``
     - 87
     - 19
     - 1,465
     - 0.1%
   * - the top's port registers and ``u_core_reset``, ``u_ring_reset``
     - 39
     - 39
     - 1,913
     - 0.1%

The design is about twice the requirements' estimate mainly because of its multipliers. The tap unit forms Z
from eight exact real products of 16 by 14 bits and the update from eight of 14 by 14 bits, each summed in carry-save
form, and its apply and update hold 29,286 cells. The engine's stages 2, 4 and 6, which multiply every sample by its
twiddle, hold 17,349. Together they are 78% of the logic. The flip-flops are 12% of the cells but 43% of the area
(354,630 um2 at 49.0 um2 each). Of them, 1,764 are the flop delay lines of engine stages 1, 2, 3, 6, 7 and 8, and
6,384 have no reset.

The final layout of run r15 holds 72,988 cells on 1,141,308 um2, fill aside (sign-off's ``placed_cells`` and
``cell_area_um2``). Its 59,902 logic cells, flops and clock gates differ from the netlist's by the clock gates, which
the flow copies to 252, and by 87 cells of the flow's repair steps. The layout adds 8,448 buffers of the clock trees, the
scan controls and timing repair, 976 hold delay cells, 3,407 tie cells, most of them on the reset pins of the flops
without reset, and 255 antenna diodes. Every flop becomes a scan flop of 63.5 um2, which adds 105,083 um2.


Resets
------

``rst_n`` resets the core (every unit on ``clk``) and ``ring_rst_n`` the ring node, the registers and the ring side of
both crossings. Each is asserted asynchronously and released through a two-flop ``twill_reset_sync`` on its own clock.
Control flops have an asynchronous clear and datapath flops have none. No pipeline holds a valid bit outside the control
flops, so the asynchronous assertion clears every transfer in flight at once, and nothing needs clock cycles during the
reset. The specified minimum is three cycles of the domain's own clock for each reset (21.8 ns for ``rst_n`` and 120 ns
for ``ring_rst_n``), which is far above the cells' minimum reset pulse and is the length at which the testbench checks
the resets.

A core reset alone stops the sequencer and clears the core's side of both crossings, its pending and active
configuration and ``core_config_valid``, the sticky flags, the tap-reset and clear-status done flags and the MSE
snapshot. The memories keep their contents, but none is read before it is written again: the first-block flag forces
X_(-1) and the old half of window 0 to zero and holds the first update, and period -1 writes every tap. Until a
configuration bundle arrives the core uses the registers' reset values. When the ring holds a valid configuration it
reaches the core within the crossing delay given in the interface specification, section *Configuration and status
crossing*, long before period -1 begins, so the tap initialisation and block 0 use it. The ring keeps forwarding frames,
its registers keep their values, and a pending tap reset is answered by the initialisation of period -1.

A ring reset alone returns the registers to their reset values, clears ``ring_config_valid``, any pending event and the
MSE holding register, and clears the ring's side of both crossings. The core keeps running with its configuration,
because it takes configuration bundles only while they carry ``ring_config_valid`` = 1. When ``core_config_valid`` is
set, the first status bundle after the release reloads the ring registers from the core's active configuration, so a
read returns what is in force. The first configuration bundle after the release carries no event request, so the core
withdraws a tap reset that it has not yet taken. A stream that has already taken it still writes the initial taps but
answers no request, since a stream answers only the request that stayed pending from its start. Both resets together
leave both sides at the reset values until the host writes.

The bundle registers of both crossings have no reset and load only while their request and the synchronized acknowledge
are both low, so a reset on one side never changes a bundle that the other side is capturing. Each reset clears only its
own side's request, acknowledge and synchronizer flops, and the other side completes or abandons the transfer by the
four-phase rules.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``clk``
     - func
     - 7.27 ns
     - the core, all nine macros and the core side of the crossings
   * - ``ring_clk``
     - func
     - 40 ns
     - ring node, registers and the ring side of the crossings, asynchronous to ``clk``
   * - both
     - shift
     - 40 ns
     - scan shift

Clock uncertainty is 220 ps for setup and 50 ps for hold in both modes. Timing is signed off at the slow corner (1.08 V,
125 C) with 5% OCV, and hold also at the fast corner.

``clk`` enters at the north pin gap and a trunk feeds the engine band and the tap band. Its insertion delay is at most
2.7 ns and its skew at most 0.6 ns over every sink, macro clock pins included. Leaf clusters hold at most eight sinks.
The macro clocks may arrive up to 0.3 ns early to give the macro inputs their hold time (0.85 to 1.03 ns at the slow
corner), the remainder being closed by one or two delay cells per input. The read path keeps about 1.1 ns of slack at the slow corner with the capture flop at the
macro pins (an estimate from the kit's slow liberty).

The output port registers sit on a branch of their own, five leaves of seven registers, and the base tree caps the
slow-corner insertion delay to them at about 2.1 ns. The ECO's output budget of 3.6 ns leaves 7.27 - 3.6 - 0.22 = 3.45
ns for the insertion delay, the clock-to-output of the port register and the wire to the southern third of the east
edge, and the frozen tree cannot be changed afterwards. The port registers are timed at their ECO sites before the
tree is frozen.

The SRAM strips cut the core into free rectangles: horizontal slabs between the strips' edges, each split at the
strips that cross it. The flow splits each clock gate into copies of at most 32 registers that lie in one free
rectangle and within 200 um of each other, so that the tree builder's branch points below a copy fall inside that
rectangle and no leaf wire runs around a strip. A register whose leaf buffer still lies across an SRAM after the
tree is built moves to a copy of that buffer beside it, fed from the buffer's own input, which keeps its insertion
delay. No clock cell is added or moved after routing.

The tree builder's placement estimate puts the tree about 0.35 ns later, and the ``out_*`` branch about 0.45 ns later,
than the extracted wires do (runs r10 to r12). The tree stage therefore builds the branch 0.05 ns below the registers'
mean by estimate, which is 0.15 ns below it as extracted, inside sign-off's window of 0.3 ns around the mean and under
the 2.1 ns that the ECO's output budget allows. The SRAM clock pins aim 0.1 ns, and at most 0.18 ns, before the
registers' mean.

The repair stage after routing runs three rounds, each on the previous round's result, so that every net which the
previous round laid again is timed by its extracted wires. An input port net that the repair changes gets a buffer
beside its pin, because a port net has no driver whose diffusion drains the charge its wires collect.

``ring_clk`` drives a small tree for the ring, which sits in the engine band below the pin gap.

Each of the engine, the tap unit, the output stage and the ring registers has one ``twill_clock_gate``, the kit's
``sg13g2_slgcp_1`` with its test enable tied to ``test_mode``. The engine's gate is open while the sequencer runs, the
output stage's in phases 260 to 790, the tap unit's while the sequencer runs, and the ring registers' on any accepted
byte or crossing activity.

Each copy of a gate sits beside its group and is driven by the gate's own enable and test enable. The tree builder
balances a tree behind one large gate against the free registers only with long chains of delay buffers at the root,
and the copies keep every gated tree short. The copies are functionally the gate itself, so the netlist stays
equivalent to the synthesized one.

Configuration crosses from ``ring_clk`` to ``clk``, and status back, each as one bundle with a four-phase request and
acknowledge through ``twill_synchronizer``. No other signal crosses. Every crossing path is limited with ``set_max_delay
-ignore_clock_latency`` to 7.27 ns, the shorter period, and its hold check is removed with ``set_false_path -hold``. The
bundle is stable from its load until the acknowledge returns, at least two receiving cycles after the request arrives,
so one ``clk`` period keeps it settled before it is captured. No clock groups are declared.


Ports, budgets, drivers and loads
---------------------------------

Every input other than the clocks, resets, ``scan_en``, ``test_mode`` and ``scan_in`` enters a flop with no logic
between pin and flop, and every output leaves a flop with no logic before the pin. The ``out_*`` port registers take the
output stage's last register flop to flop, so that the ECO moves only them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Clock
     - Base budget
     - ECO budget
     - Driver or load (assumed)
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - ``clk``
     - input 3.3 ns
     - input 4.0 ns
     - driven by ``sg13g2_buf_4``
   * - ``out_*``
     - ``clk``
     - output 2.9 ns
     - output 3.6 ns
     - 10 fF
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 16 ns (40%)
     - as base
     - driven by ``sg13g2_buf_4``
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 16 ns (40%)
     - as base
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of its period
     - as base
     - ``sg13g2_buf_4``, 10 fF
   * - ``clk``, ``ring_clk``
     -
     - ideal at the pin
     - as base
     - driven by the top's clock tree
   * - ``rst_n``, ``ring_rst_n``
     -
     - asynchronous
     - as base
     - driven by ``sg13g2_buf_4``
   * - ``scan_en``, ``test_mode``
     -
     - constant per mode
     - as base
     - driven by ``sg13g2_buf_4``

Minimum input and output delays are 0 ns. The limits give no budget for the scan ports, and this specification gives
them 40% of their chain clock's period in both modes, 2.9 ns on ``clk`` in ``func`` and 16 ns in ``shift``. The symbol,
output and ring budgets of ``func`` hold in ``shift`` as well. The drivers and loads are this block's assumptions until the top gives its own.
The reset pins reach only the clear pins of their synchronizers in ``func`` mode, so their timing from the pin is cut
with a written reason (asynchronous assertion, release re-timed by the synchronizer). ``scan_en`` and ``test_mode`` are
set by case analysis in each mode.


Floorplan
---------

The outline is a rectangle about twice as long west to east as it is tall, at a starting utilization of 53%, fixed at
RTL freeze from the trial synthesis. The first estimate, 0.45 mm² of cells and 0.77 mm² of macros, gave about 2,150 by
1,070 um. The full-size synthesis of placement run r2 (*Twill-FDE runs*, run r2) has 1.735 mm² of cells and macros
after the scan swap, so the core is 2,560.32 by 1,281.42 um and the die, with its 10 um margin for the power ring,
2,580.48 by 1,304.10 um. Placement run r4 reaches 58% utilization on it. The RTL is frozen at commit ``b3efc30``,
whose synthesis has the same area within 0.2%, so this outline is final: die 2,580.48 by 1,304.10 um, core 2,560.32
by 1,281.42 um. Later RTL changes need a reason from a report, a review or a failing test. The schedule of the
section *Block schedule* is such a change: run r12 failed the sign-off goal bench_latency_cycles with 1,540 cycles
against 1,100, and the revised RTL keeps the nine macros and the ports.

The macros are horizontal strips with their pins on one long edge, and they block Metal1 to Metal4. Metal5 runs east to
west, so a signal crosses a strip only in that direction, and nothing crosses a strip north to south.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - Size (um)
     - Count
     - Total width (um)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 5
     - 3,514.2
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2
     - 833.3
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2
     - 1,569.0

The strips total 5,916.4 um against three rows of about 2,150 um and cover 0.767 mm². Strips side by side in a row
stand 4.8 um apart, because their edge shapes break the kit's Metal1, Metal3 and well spacing rules where two strips
touch (3.2 um between buried n-layers is the widest of those rules). The first floorplan places three rows, pins
facing the logic:

* The north row holds ``u_rx_window``, ``u_delay128`` and ``u_delay64``, pins facing south over the engine band.
  A gap of about 40 um between ``u_rx_window`` and ``u_delay128`` carries the north pins, the clock trunk and the
  ring's wiring into the band. The three strips and the gaps take 2,153.3 um.
* The middle row holds ``u_eq_spectrum`` and ``u_dec_spectrum``, pins facing south. It stops short of both ends, which
  leaves a west column for the input stage and an east column for the slicer, the output stage and the output pins.
* The south row holds ``u_ff_taps``, ``u_fb_taps`` and both receive-spectrum banks, pins facing north, 2,253.3 um in
  all. The tap unit occupies the band between the middle and south rows.

At the estimated outline the north row has 1.5 um to spare before any edge spacing and the south row overflows by 89 um.
The trial outline decides the arrangement. At 2,560 um every row lies flat, and the south row ends about 250 um short
of the east edge, clear of its southern third. Had a row not fitted, a strip would have been turned upright at the west
end with its pins facing east, where Metal5 still carries the symbol bus over it. No strip blocks the middle or southern third of the
east edge, which the output bus needs in the two revisions. Channels where pins face pins are at least 40 um wide.
Engine-to-tap traffic crosses the middle row through its gaps and ends, and the congestion is expected there and on the
engine's output-to-input path. Macro placement, channels and blockages are scripts that find objects by query, and they
are judged at placement and global route before any detailed route.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Pins, in order
   * - west, middle
     - ``sym_valid``, ``sym_i[0:11]``, ``sym_q[0:11]``, south to north, LSB first
   * - east, middle third (base)
     - ``out_valid``, ``out_dec_i[0:4]``, ``out_dec_q[0:4]``, ``out_soft_i[0:11]``, ``out_soft_q[0:11]``, south to
       north, LSB first
   * - east, southern third (ECO)
     - the same bus in the same order, at the positions of the *Twill-FDE integration guide*, section *Output bus pin
       order*
   * - north, in the pin gap
     - ``ring_in_valid``, ``ring_in_data[0:7]``, ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``,
       ``ring_out_valid``, ``ring_out_data[0:7]``, west to east
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[0:7]`` at the west end and ``scan_out[0:7]`` at the east end, west to
       east

The output stage's last register is placed near the east edge at the boundary of the middle and southern thirds,
followed by the port registers with no logic between them. A placement region of 80 by 75.6 um against the east edge,
centred on the boundary, holds its 35 flops from global placement on. The ECO then moves only the port registers and buffers their
nets. It adds, resizes or moves at most 3% of the instances, a count to be measured by the ECO run.

The floorplan gives every tied pin a tie cell of its own, nearly all of them on the reset pins of registers without a
reset. After global placement the tied pins within one 32 um square share a tie cell, up to the fanout limit of eight,
which removes about three quarters of the tie-high cells. Ties that reach a macro or a port keep their own cell.


Power
-----

The grid has Metal1 follow-pin rails, Metal5 straps east to west, TopMetal1 straps north to south, and Metal5 straps
over each macro's Metal4 supply pins. Each macro's ``VDD!`` and ``VDDARRAY!`` pins connect to the block's VDD and its
``VSS!`` to VSS. The block's supply pins are on TopMetal1, and TopMetal2 belongs to the top.

The drop analysis assumes that the top runs TopMetal2 straps east to west over the block, one VDD and one VSS strap
every 200 um, and feeds the block at every crossing of such a strap with a TopMetal1 strap of the same net. The top must
feed at least this densely. The block's share of the drop limit is 3% of the supply per rail, measured from these feed
points. The top's drop to them is the top's own share.


Test
----

Every flop is a mux-D scan flop on one of eight chains, stitched by placement. Chains 0 to 6 run on ``clk`` and chain 7
on ``ring_clk``. No chain ends on a synchronizer's first stage. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 40 ns, and in ``func`` both are 0. ``test_mode`` bypasses the reset synchronizers and opens every
clock gate. The RTL ties ``scan_out`` to zero and the flow stitches the chains.


Hand-off views
--------------

``make views`` writes the views of the finished block to ``build/views``. Each corner's timing view and parasitics
come from an OpenROAD session of their own, because a session with several corners loaded gives the fast view the slow
corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``twill_fde.gds``
     - the layout with fill, SRAM macros included
   * - ``twill_fde.lef``
     - the abstract: outline, pins, and obstructions on every layer the block uses
   * - ``twill_fde.v``
     - the routed netlist
   * - ``twill_fde.sdc``
     - the ``func`` constraints, without driving cells
   * - ``twill_fde_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing model of each corner, with the clock tree's latency and no source latency
   * - ``twill_fde.spef``
     - the routed parasitics, extracted with the platform's rules, which have a single corner

The constraints and timing models omit the driving cells because ``write_timing_model`` would count the driver into
every arc of the block.

Verification
------------

The reference model gives, for each test case, the expected outputs and MSE snapshots, and a schedule report of the
schedule in force, the frozen one and the alternative examined. The self-checking testbench, ``tb/twill_fde_tb.sv``, is written from
this specification and the interface specification and drives the pins only. It compares every output and every MSE
snapshot with its own reference, which must agree with the case's vectors wherever a run plays a case at the case's
configuration. The RTL's assertions are on from the first reset in every run, and a failing assertion stops the run.

The sign-off bench step (``signoff run signoff/twill_fde.toml --only lock,design,bench``) builds the bench with
Verilator and runs the twelve runs below, named by their arguments. All twelve pass on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - Content and checks
     - Outputs checked
   * - ``+test=workload +case=multipath``
     - the case's symbols with nominal strobes, every output and MSE against the case's vectors, and the throughput
       and latency figures printed
     - 2,048 in 16 blocks
   * - ``+test=ring``
     - reset values of all 128 addresses, frames for other nodes forwarded without effect, back-to-back reads, field
       widths, a read right after a write, bursts of other than three bytes abandoned, writes to read-only and
       unused addresses ignored, clear_status, and MSE_LOW reads swept across the arrival of 24 snapshots with
       MSE_HIGH held
     - 3,200 in 25 blocks
   * - ``+test=strobes +case=missing``
     - strobes moved at random by up to 3 cycles, slot 99 and the last slot of a block at their window edges,
       missing and doubled strobes, sticky flags and their clearing
     - 896 in 7 blocks
   * - ``+test=qam1024 +case=identity``
     - the case's blocks, then 1024-QAM at full scale, the slicer's corner points, out-of-grid extremes and constant
       blocks that saturate the first stages, with every block's MSE
     - 1,024 in 8 blocks
   * - ``+test=config +case=multipath``
     - order, steps, freeze and cursor written in the middle of a block and just before and after a period start,
       each block checked against a single configuration, and tap reset before the first symbol, while frozen, as a
       short write and merged with a second request; the reference checks that the two blocks after every
       initialisation use the initial taps, and that without the hold 128 outputs of block 11 would differ
     - 1,664 in 13 blocks
   * - ``+test=crossing +case=multipath``
     - STATUS read two crossing delays after the first write following both resets, then a new order for each of 15
       periods, written so that its data byte is sampled between 524 and 592 ns before the period starts, at a new
       alignment to the handshake each time
     - 2,048 in 16 blocks
   * - ``+test=reset_core +case=multipath``
     - core reset alone in mid-traffic at three points of the schedule, one with strobes at the first three edges
       after it and one in the middle of a block's outputs, the registers, MSE and STATUS after it, and every MSE
       snapshot after the first and the last of them
     - 1,494 in 11 blocks
   * - ``+test=reset_ring +case=qam4``
     - ring reset alone in mid-traffic, released in each byte of a frame and in the idle cycle after it, a frame in
       the first cycle after it, the minimum length at every cycle of a status transfer, and the reload each time
     - 1,792 in 14 blocks
   * - ``+test=ring_events +case=multipath``
     - ``ring_rst_n`` falling 30 ns into the cycle of a forwarded data byte, which must stay on ``ring_out_data``
       until the next edge; a tap reset written in phase 273 of period 4 and discarded by a ring reset 1 us later,
       which must never be performed; and a tap reset taken in period 8, a ring reset in phase 250 and a new cursor
       and tap reset written after the reload window, which must run in period 9 with the new cursor while
       CONTROL[1] reads 1
     - 1,536 in 12 blocks
   * - ``+test=reset_min +seed=1 +case=identity``
     - both resets at their minimum from power-up, then minimum resets alone and together at random points under
       traffic with jittered and missing strobes, with the MSE snapshots after the core reset alone and after both
     - 1,152 in 9 blocks
   * - ``+test=reset_min +seed=2 +case=qam4``
     - the same with another seed and case
     - 1,280 in 10 blocks
   * - ``+test=reset_sweep +case=identity``
     - core reset at each of 48 ``clk`` cycles after a configuration write, ring reset at each of 12 ``ring_clk``
       cycles after the core took one, and both together at 12 points after a write, with the configuration checked
       after each, then full function
     - 512 in 4 blocks

``+test=reference`` checks the bench's own reference against a case's vectors without the design. It is not among the
bench runs, since every run above that plays a case at the case's configuration makes the same comparison. Both
``+test=reset_min`` runs also pass with flops and memories starting at all ones and at random values
(``+verilator+rand+reset+1`` and ``+2``), which the bench step does not set. The crossing run fails, as it must,
with ``+crossing_ns=100``, which moves its STATUS read and its writes to a fifth of the crossing delay. It also passes
with ``+crossing_ns=300`` and fails with ``+crossing_ns=200``.

The workload run prints these figures, which the limits bound:

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Line
     - Meaning
     - Bound
     - Result
   * - ``FIGURE block_cycles N``
     - longest interval in ``clk`` cycles between the last outputs of two consecutive blocks
     - 896
     - met
   * - ``FIGURE latency_cycles N``
     - longest interval from the edge that samples a block's last symbol to the edge on which its last output is
       valid
     - 1,100
     - met, the figure of the section *Sizes and margins*
   * - ``FIGURE latency_spread_cycles N``
     - longest minus shortest of those intervals
     - 0
     - met

The four-state simulation, ``tb/fourstate/run.sh`` (Icarus with the kit's memory and cell models), applies both resets
from power-up, runs two blocks of traffic whose first outputs read never-written memory words, and then applies each
reset alone and both together in mid-traffic. It fails on any unknown control output and reports unknown output data
with its valid high. On the frozen RTL it passes with 512 outputs and 39 ring bytes and no unknown value of either
kind, and it fails with ``+unknown_reset``, which leaves ``rst_n`` unknown, as it must. It has not yet run on the
revised RTL. Sign-off's ``gatesim`` repeats the bench on the
synthesized and routed netlists, and its ``power`` check reads the workload's activity.

The model's schedule report (``python3 -m twill_model.schedule`` in ``model/``) finds in the schedule of this
specification no cycle in which two passes share the engine, no double-booked memory port and no data hazard over
blocks 0 to 7 from a core reset, once with the update in every period and once with a frozen block, a tap reset and
the hold after it, and it exits with an error otherwise. It fails, as it must, with ``--output-start 474`` and with
``--b-start 531``. Its convergence study (``python3 study.py``) measures the settled MSE and the feedback gain on the
test channels with the update of this specification.

The engine unit bench, ``tb/engine/run.sh WIDTH SCHEDULE SEED``, builds the engine with Verilator and compares it bit
for bit with vectors from ``model/engine_vectors.py``, passes back to back, in the period of this schedule or with
random gaps and cut passes. It passes at widths 13 to 16 in each schedule, with seeds 3 and 11 for the random one, and
the vectors of the stage order 128, 64, ..., 1 must make it fail.

The layout checks run on the repair stage's database, ``build/flow/repair.odb``, as part of ``make signoff``, and
``scripts/check_floorplan.py`` also runs on the placed database in CI. Results are those of run r15 (*Twill-FDE runs*,
run r15). The ECO revision has four checks of its own, in *Twill-FDE runs*, run record eco_r1, which all pass in run
r15 with 107 of 72,997 instances disturbed.

``make signoff`` runs the same layout checks on the ECO's database, ``build/flow/eco.odb``, with the ECO's
constraints (``make checks-eco``). There the ``out_*`` pins must lie in the southern third of the east edge, the
``out_*`` port registers within 100 um of the east edge in that third, and the ``out_*`` outputs meet the ECO's 3.6 ns
budget. Each check extracts the database it checks, and the ECO's results go to ``build/checks/eco`` and
``build/scan_flush_eco``. Each ECO check also runs on a bad input on which it must fail: the cut chain, the placed
database without a clock tree, the base's database for the port register sites and the pin sides, and a 6.0 ns
``out_*`` budget for the output timing. On run r15's ECO database all pass, with the clock figures of the base, the
port registers at 1.964 to 2.000 ns and within 38.6 um of the east edge, and worst slacks of 2.082 ns for ``out_*``
and 1.409 ns for ``sym_*``.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Content
     - Result
   * - ``scripts/check_floorplan.py``
     - macro sites, orientation and overlap, pin sides, channels, keep-outs, utilization against 0.62 of the core,
       scan chains and their clocks, clock gates, routing layers and supply grid
     - pass, utilization 0.582
   * - ``scripts/clock_report.tcl``
     - insertion delay and skew of each clock at the slow and fast corners, and the insertion delay to the output
       port registers, against the section *Clocks*; antenna diodes on clock nets are counted, any other cell that
       is neither a sink nor a tree cell fails
     - pass: 0.493 ns skew at the slow corner and 0.283 ns at the fast, port registers at 1.945 to 1.955 ns
   * - ``scripts/scan_flush.py``
     - a pattern shifted through every chain of the final netlist, which must return it at ``scan_out`` after the
       chain's traced length, and the same run with a chain cut, which must fail
     - pass for all eight chains, and the cut chain fails
   * - ``scripts/port_registers.tcl``
     - the output stage's last registers near the east edge, the port registers on leaves of their own, the
       ``sym_*`` capture registers, the ECO's 4.0 ns input budget at the present register sites, and the ``out_*``
       outputs against the base's 2.9 ns budget
     - pass, worst input slack 1.409 ns, worst output slack 3.140 ns
   * - ``scripts/antenna_check.py``
     - the kit's KLayout antenna deck on the final GDS with the SRAMs drawn, made stricter at run time so that a
       driver or diode counts only from the metal that joins it; a ratio more than 10% over its rule's limit fails,
       and the check must fail on a generated gate under a 500 um Metal2 wire (``tests/cases/antenna_bad.py``)
     - run r26: pass, 46 markers in the base and 10 in the ECO stand at most 1.9% over the limit
   * - ``scripts/macro_diode_check.tcl``
     - an antenna diode within 60 um on the net of every SRAM input and every gate that an SRAM output drives, on the
       final database; the check must fail on the same database with one SRAM address pin's diode removed
     - run r26: pass, 2,728 pins in each revision

Test cases are folders in ``tests/cases/``, written by the reference model and read by the bench with ``$readmemh``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``params.hex``
     - five lines: q, step_ff, step_fb, cursor d and the number of blocks N
   * - ``symbols.hex``
     - one line per slot from slot 0, {valid, sym_i[11:0], sym_q[11:0]} in 7 digits, at least 128N + 128 slots, where
       valid = 0 means no strobe, and slot i is driven in cycle t0 + 7i
   * - ``expected.hex``
     - one line per output in output order from block 0's symbol 128, {dec_i[4:0], dec_q[4:0], soft_i[11:0],
       soft_q[11:0]} in 9 digits, 128N lines
   * - ``mse.hex``
     - one line per block, its MSE snapshot in 4 digits
