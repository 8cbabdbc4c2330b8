Trial synthesis and the engine word width
=========================================

The first full-size synthesis sets ``ENGINE_WIDTH``. The requirement estimates about 31,000 standard cells and lets
the width range from 13 to 16 bits, the width nearest that estimate to be taken unless it costs function. Both
netlists below come from ``make -C flow synth`` (Yosys with ``ABC_AREA = 1``), counted from ``synth_stat.txt``.
Buffers are left out of the logic count, because the flow removes the ABC buffers before placement.

===========================  ===============  ===============
figure                       W = 14           W = 13
===========================  ===============  ===============
cells, buffers included      130,171          121,627
logic cells                  63,827           59,556
flip-flops                   8,089            7,779
synthesized area (um2)       2,237,148        2,243,822
===========================  ===============  ===============

The W = 14 netlist is that of placement run r3; the W = 13 netlist was made afterwards with
``VERILOG_TOP_PARAMS="ENGINE_WIDTH 13"`` on the RTL that already had the carry-save twiddle multiplier, which is why
its area does not follow the cell count.

Neither width comes near 31,000 cells: the tap unit alone (four complex multipliers, prefetch and X buffers) holds
about 30,000 cells and the engine about 24,000. The reference model decides between the two widths. At 13 bits the
12-bit symbols keep one bit of headroom, and the unitary transform saturates on 1024-QAM::

    python3 model/study.py                    (datapath width 13)
    identity  (1024-QAM, SNR 40 dB)  settled MSE -18.61 dB, 2127 symbol errors in the last 2560 symbols
    multipath (1024-QAM, SNR 40 dB)  settled MSE -18.18 dB, 2223 symbol errors in the last 2560 symbols

    python3 model/study.py                    (datapath width 14)
    identity  (1024-QAM, SNR 40 dB)  settled MSE -39.4 dB, no symbol errors
    multipath (1024-QAM, SNR 40 dB)  settled MSE -39.4 dB, no symbol errors

``ENGINE_WIDTH`` therefore stays at 14. The design is about twice the requirement's estimate and 3% above the planned
size of 62,000 cells that the specification's limits carry; sign-off allows 1.5 times that in the synthesized netlist,
and its size check passes (sign-off r6). Nothing was added to reach a size and no function was cut.
