Twill-FDE interface specification
=================================

Twill-FDE takes one received symbol every seven ``clk`` cycles on its west edge and sends 128 equalized soft symbols and
decisions per 896-cycle block on its east edge. The host configures it and reads its status through a byte-wide register
ring on ``ring_clk``, which passes through every equalizer of the modem. This document gives every port and register,
their timing, and the outcome wherever two requests meet. The arithmetic, the schedule and the internal effects of each
reset are in the *Twill-FDE specification*.

A cycle of a clock begins at its rising edge. A signal sampled at edge e is held by its pin register in the cycle that
begins at e, and "in cycle n" refers to that register or to an output flop.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.27 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, released after two ``clk`` flops
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - symbol strobe, nominally one cycle high every seven cycles
   * - ``sym_i``, ``sym_q``
     - in
     - 12 each
     - ``clk``
     - received symbol, two's complement, valid with the strobe
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - high on each of the 128 consecutive cycles that carry a block's outputs
   * - ``out_dec_i``, ``out_dec_q``
     - out
     - 5 each
     - ``clk``
     - decision index per axis, 0 to 2^q - 1
   * - ``out_soft_i``, ``out_soft_q``
     - out
     - 12 each
     - ``clk``
     - soft symbol per axis, two's complement
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asserted asynchronously, released after two ``ring_clk`` flops
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - byte strobe
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - forwarded byte strobe
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - forwarded byte
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers and opens the clock gates, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, of no meaning in functional operation

Every functional input is sampled by a flop directly at the pin and every functional output leaves a flop. The data
outputs ``out_dec_*``, ``out_soft_*`` and ``ring_out_data`` are undefined while their valid output is low. The budgets,
drivers and loads of the ports are in the *Twill-FDE specification*, section *Ports, budgets, drivers and loads*.


Symbol input
------------

The first strobe after a core reset defines cycle t0, the cycle in which it is in the pin register, as slot 0. Slot i
has the nominal cycle t0 + 7i, and its window is the seven cycles from three before to three after it in which a strobe
can be in the pin register. Every strobe therefore belongs to the nearest slot, and the windows of consecutive slots
leave no gap. A slot's value is fixed once its window has passed. The grid does not follow a drifting source: a strobe
stream whose period differs from seven cycles walks out of its windows and is counted as missing and doubled symbols.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Strobes in a slot's window
     - Outcome
   * - one
     - the symbol sampled with it is the slot's value
   * - none
     - the slot's value is zero and ``symbol_missing`` is set
   * - two or more
     - the first is the slot's value, the others are ignored and ``symbol_collision`` is set

No strobe changes the slot of a later symbol. ``symbol_missing`` and ``symbol_collision`` are sticky in the core,
cleared by a core reset or by ``clear_status``, and read in STATUS. The equalizer never waits for symbols: without
strobes it keeps running on zero samples.


Output bus
----------

Block p's outputs are its symbols in order, one per cycle. The output for slot 128p + i (i from 0 to 127) is on the
ports in cycle t0 + 1767 + 896p + i with ``out_valid`` high, and ``out_valid`` is low in the other 768 cycles of each
period, so slot 0's output is the first after a core reset. The interval from a block's last symbol to its last output
is the same for every block and is derived in the *Twill-FDE specification*, section *Sizes and margins*. With cursor d
= 0, an ideal channel and the initial taps, ``out_soft`` equals the received symbol of the same slot up to the
rounding of the two passes.

``out_soft_*`` is the soft symbol and ``out_dec_*`` the index i of the decision for the order in force, computed as the
*Twill-FDE specification*, section *Slicer and MSE*, gives. Bit-exact values for test inputs come from the reference
model.


Register ring
-------------

Frames
~~~~~~

A frame is three bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high: hop, command and data. Frames are
separated by at least one cycle with ``ring_in_valid`` low. A frame is addressed to this node when its hop byte is 0.
Command bit 7 is 1 for a write and 0 for a read, and bits 6 to 0 are the register address.

The node forwards every byte it accepts: a byte sampled at edge e is on ``ring_out_valid`` and ``ring_out_data`` from
edge e + 1, so each node adds two cycles pin to pin. The hop byte is forwarded as hop - 1 (mod 256), so a frame for the
n-th node downstream of the host carries hop n - 1 and leaves the node it addressed with hop 255. The command byte is
forwarded unchanged. The data byte is forwarded unchanged, except in a read addressed to this node, where it is replaced
by the register's value, taken at edge e + 1. A write addressed to this node takes effect at edge e + 1 of its data
byte. A burst of other than three bytes is outside the protocol, and the node frames again from the first byte after the
next idle cycle.

Registers
~~~~~~~~~

All registers are 8 bits. Bits not listed read 0. Writes to read-only or unused addresses are ignored, and reads of
unused addresses return 0. The values in brackets are the ring reset values.

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 70

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - R
     - constant 0xD5
   * - 0x01
     - CONTROL
     - R/W
     - [0] freeze, a level [0]. [1] tap_reset, an event: writing 1 requests it, and it reads 1 until the core has
       done it [0]. [2] clear_status, an event like tap_reset [0]. Writing 0 to an event bit has no effect.
   * - 0x02
     - ORDER
     - R/W
     - [2:0] q, 2^q points per axis [5]. The core uses 1 for 0 and 5 for 6 or 7, and a reload returns the value used.
   * - 0x03
     - STEP_FF
     - R/W
     - [3:0] step_ff, the feedforward update is shifted right by 8 + step_ff bits [3]
   * - 0x04
     - STEP_FB
     - R/W
     - [3:0] step_fb, the feedback update is shifted right by 8 + step_fb bits [8]
   * - 0x05
     - CURSOR
     - R/W
     - [4:0] cursor delay d, applied at the next tap initialisation [0]
   * - 0x06
     - STATUS
     - R
     - [0] symbol_missing, [1] symbol_collision, [2] core_config_valid, [3] ring_config_valid [all 0]
   * - 0x07
     - MSE_LOW
     - R
     - MSE[7:0] of the latest snapshot. Reading it copies MSE[15:8] into the MSE_HIGH holding register [0].
   * - 0x08
     - MSE_HIGH
     - R
     - the MSE[15:8] held at the last MSE_LOW read [0]

Freeze holds the taps: a block whose period has freeze set leaves them unchanged. A tap reset rewrites them with the
initial taps for the cursor in force, B_k = 0 and W_k a pure delay of d symbols. MSE is the block's snapshot of its
squared slicing errors, defined in the *Twill-FDE specification*, section *Slicer and MSE*. STATUS bits 0, 1 and 2 and
the MSE are the latest values received from the core, and bit 3 is the ring's own flag.

Configuration and status crossing
---------------------------------

The ring sends its configuration (freeze, q, step_ff, step_fb, cursor, ``ring_config_valid`` and the two event requests)
to the core continuously, and the core sends its status (``core_config_valid``, its active configuration, the two event
done flags, the sticky flags and the MSE) back, each as a bundle with a four-phase handshake. A round of either
handshake takes at most 8 ``ring_clk`` and 8 ``clk`` cycles, and a value waits at most one round before it is loaded. A
write therefore reaches the core's pending configuration, and a change in the core reaches the ring, within the crossing
delay of 0.5 us. Intermediate values of a register written twice within the crossing delay may never reach the core.

The core takes the configuration fields only from bundles with ``ring_config_valid`` = 1, and then sets
``core_config_valid``. Until then it uses the reset values above. ``ring_config_valid`` is set by any write to CONTROL,
ORDER, STEP_FF, STEP_FB or CURSOR and by a reload, and cleared by a ring reset. While it is 0, a status bundle with
``core_config_valid`` = 1 reloads freeze, ORDER, STEP_FF, STEP_FB and CURSOR from the core's active configuration and
sets it.

The pending configuration becomes active at phase 0 of the next period and applies to that period's whole block, as the
*Twill-FDE specification*, section *Configuration timing*, gives. A write sampled at least the crossing delay before a
period starts is in force for that period's block, and no block is ever sliced, measured or updated with two
configurations. Before the first symbol after a core reset the pending configuration is active at once.

Events
~~~~~~

For each event the ring keeps a request that a write of 1 sets and CONTROL reads. It passes the request to the core only
while the latest status bundle shows that event's done flag at 0, and clears it when a status bundle shows done = 1
after the request was passed. The core, seeing a request with done = 0, performs the event and sets done, and clears
done when it sees the request low. A new request therefore waits until the core has seen the previous one withdrawn.

* clear_status: the core clears ``symbol_missing`` and ``symbol_collision`` when it takes the request.
* tap_reset: the core takes the request when a period's tap update starts, as the *Twill-FDE specification*, section
  *Configuration timing*, gives. The next block is the first equalized with the initial taps, and done is set once the
  last of them is written. The block after it is equalized with the initial taps as well, because the core does not
  apply the update of the block in progress when it takes the request.

MSE and status
~~~~~~~~~~~~~~

Block p's MSE snapshot is taken after its last output and reaches the ring within the crossing delay. A sticky flag is
set when its slot closes and reaches STATUS within the crossing delay. To read the 16-bit MSE, read MSE_LOW and then
MSE_HIGH, and the two bytes always belong to the same snapshot.


Resets
------

The minimum length of each reset and its internal effects are in the *Twill-FDE specification*, section *Resets*. Either
reset may be asserted alone or with the other, at any time.

While ``rst_n`` is low and for two ``clk`` edges after it rises, ``out_valid`` is low and strobes are ignored. A strobe
sampled at the third or a later rising edge of ``clk`` at which ``rst_n`` is high can be the first strobe.

While ``ring_rst_n`` is low and for two ``ring_clk`` edges after it rises, ``ring_out_valid`` is low and bytes are
ignored. From the third edge at which ``ring_rst_n`` is high, the node waits for a sample with ``ring_in_valid`` low. It
acts on and forwards bytes only from the next sample on, so a frame in progress at the release is dropped whole and
never reaches the next node, and the earliest accepted frame begins at the fourth edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What the ports and registers show
   * - core alone
     - The outputs stop and resume as the section *Output bus* gives, from the next first strobe. The ring forwards and
       answers throughout. The sticky flags and the MSE read 0 once the first status bundle after the release has
       crossed, within 0.8 us after ``rst_n`` rises. STATUS bit 2 reads 1 once the core has taken a valid configuration.
       A valid ring configuration is applied from the first block, and a pending tap reset completes with the
       initialisation that follows every core reset.
   * - ring alone
     - The output bus is unaffected and the core keeps its configuration. The registers read their reset values and
       STATUS and MSE read 0 until the first status bundle arrives, within the reload window. It reloads the
       configuration in force when ``core_config_valid`` is 1. Pending events are discarded.
   * - both
     - The core runs at the reset values until the host writes a configuration register.

After a ring reset alone the first status bundle arrives within 16 ``ring_clk`` cycles after ``ring_rst_n`` rises (the
release and at most one handshake round), which is the reload window. The host must not write CONTROL, ORDER, STEP_FF,
STEP_FB or CURSOR in the reload window. A write in it sets ``ring_config_valid`` before the reload, so no reload
follows, and the fields not written go to the core at their reset values.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - strobe while the core is in reset, or at one of the first two edges after it
     - ignored, not counted as a first strobe
   * - frame while the ring is in reset, or begun before the node has sampled an idle cycle after it
     - dropped whole, not forwarded
   * - frame while the core is in reset
     - handled normally, a configuration write reaches the core after the core's release
   * - configuration write while a block is in progress
     - in force from a later period start, never within a block
   * - two writes to one register within the crossing delay
     - the later value wins, the earlier may never reach the core
   * - write and reload in the same ``ring_clk`` cycle
     - the written field keeps the write, the other fields reload
   * - configuration write in the reload window after a ring reset
     - the fields not written reach the core at their reset values
   * - write to CURSOR
     - no effect on the taps until the next tap initialisation, which a tap reset or a core reset starts
   * - configuration write before the first strobe after a core reset
     - active at once, used by the tap initialisation and by block 0
   * - tap_reset written while CONTROL[1] reads 1
     - merged with the pending request
   * - tap_reset written after the previous one completed, while the core still shows done
     - held in the ring and performed once the core has withdrawn done
   * - tap reset with freeze set
     - the initial taps are written, and later blocks keep them while frozen
   * - tap reset taken in period 0 (block 0) or in period -1
     - the initial taps are written, with the cursor in force
   * - tap reset pending at a core reset
     - completed by the initialisation of period -1
   * - ring reset less than one period after a configuration write that the core has taken
     - the write can be lost, because the registers reload the configuration active in the core
   * - tap reset or clear_status pending at a ring reset
     - discarded, and an event the core has already performed stays done. The core can still take a discarded tap
       reset while ``ring_rst_n`` is low and until the first configuration bundle after the release reaches it,
       within the reload window
   * - clear_status taken in the ``clk`` cycle of a new sticky flag event
     - the flag is set afterwards
   * - MSE_LOW read at the ``ring_clk`` edge that receives a status bundle
     - the read and the held high byte take the value before that edge, and the next read sees the new one
   * - snapshot received between an MSE_LOW read and the MSE_HIGH read
     - MSE_HIGH returns the byte held from the MSE_LOW read
   * - MSE_HIGH read with no MSE_LOW read since the ring reset
     - 0
   * - STATUS read at the edge that receives a status bundle
     - the value before that edge
