Twill-FDE integration guide
===========================

Output bus pin order
--------------------

The output bus leaves on the east edge in both revisions. Each pin is a Metal3 rectangle of 1.0 by 0.2 um on the
die's edge, from x = 2,579.48 to 2,580.48 um, centred on a Metal3 track (pitch 0.42 um from y = 0). Bit 0 is the
southernmost pin. Both revisions keep one order: ``out_valid``, then ``out_dec_i``, ``out_dec_q``, ``out_soft_i``
and ``out_soft_q``, each field LSB first, from south to north. Read north to south, the edge therefore carries
``out_soft_q[11:0]``, ``out_soft_i[11:0]``, ``out_dec_q[4:0]``, ``out_dec_i[4:0]`` and ``out_valid``, MSB first
in each field.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Edge
     - Span of the centres
   * - base
     - east, middle third (434.70 to 869.40 um)
     - 509.46 to 794.64 um
   * - ECO
     - east, southern third (0 to 434.70 um)
     - 144.90 to 430.50 um

The base's pin script rounds each pin to the track grid from a first position that falls on half a track, so its
steps are 19, 20 or 21 tracks (7.98, 8.40 or 8.82 um). The ECO places every pin exactly 20 tracks (8.40 um) above
the one before, with the northernmost pin half a pitch below the boundary of the southern third, nearest the output
stage's last registers. The pitch column gives the step from the pin below.

Base revision
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 18 26

   * - Bit
     - Port
     - Layer
     - Pitch (um)
     - Centre y (um)
   * - 0
     - ``out_valid``
     - Metal3
     -
     - 509.46
   * - 1
     - ``out_dec_i[0]``
     - Metal3
     - 8.40
     - 517.86
   * - 2
     - ``out_dec_i[1]``
     - Metal3
     - 8.40
     - 526.26
   * - 3
     - ``out_dec_i[2]``
     - Metal3
     - 7.98
     - 534.24
   * - 4
     - ``out_dec_i[3]``
     - Metal3
     - 8.40
     - 542.64
   * - 5
     - ``out_dec_i[4]``
     - Metal3
     - 8.82
     - 551.46
   * - 6
     - ``out_dec_q[0]``
     - Metal3
     - 8.40
     - 559.86
   * - 7
     - ``out_dec_q[1]``
     - Metal3
     - 8.40
     - 568.26
   * - 8
     - ``out_dec_q[2]``
     - Metal3
     - 8.40
     - 576.66
   * - 9
     - ``out_dec_q[3]``
     - Metal3
     - 7.98
     - 584.64
   * - 10
     - ``out_dec_q[4]``
     - Metal3
     - 8.82
     - 593.46
   * - 11
     - ``out_soft_i[0]``
     - Metal3
     - 8.40
     - 601.86
   * - 12
     - ``out_soft_i[1]``
     - Metal3
     - 8.40
     - 610.26
   * - 13
     - ``out_soft_i[2]``
     - Metal3
     - 8.40
     - 618.66
   * - 14
     - ``out_soft_i[3]``
     - Metal3
     - 7.98
     - 626.64
   * - 15
     - ``out_soft_i[4]``
     - Metal3
     - 8.82
     - 635.46
   * - 16
     - ``out_soft_i[5]``
     - Metal3
     - 8.40
     - 643.86
   * - 17
     - ``out_soft_i[6]``
     - Metal3
     - 8.40
     - 652.26
   * - 18
     - ``out_soft_i[7]``
     - Metal3
     - 8.40
     - 660.66
   * - 19
     - ``out_soft_i[8]``
     - Metal3
     - 7.98
     - 668.64
   * - 20
     - ``out_soft_i[9]``
     - Metal3
     - 8.82
     - 677.46
   * - 21
     - ``out_soft_i[10]``
     - Metal3
     - 8.40
     - 685.86
   * - 22
     - ``out_soft_i[11]``
     - Metal3
     - 8.40
     - 694.26
   * - 23
     - ``out_soft_q[0]``
     - Metal3
     - 8.40
     - 702.66
   * - 24
     - ``out_soft_q[1]``
     - Metal3
     - 7.98
     - 710.64
   * - 25
     - ``out_soft_q[2]``
     - Metal3
     - 8.82
     - 719.46
   * - 26
     - ``out_soft_q[3]``
     - Metal3
     - 8.40
     - 727.86
   * - 27
     - ``out_soft_q[4]``
     - Metal3
     - 8.40
     - 736.26
   * - 28
     - ``out_soft_q[5]``
     - Metal3
     - 8.40
     - 744.66
   * - 29
     - ``out_soft_q[6]``
     - Metal3
     - 7.98
     - 752.64
   * - 30
     - ``out_soft_q[7]``
     - Metal3
     - 8.82
     - 761.46
   * - 31
     - ``out_soft_q[8]``
     - Metal3
     - 8.40
     - 769.86
   * - 32
     - ``out_soft_q[9]``
     - Metal3
     - 8.40
     - 778.26
   * - 33
     - ``out_soft_q[10]``
     - Metal3
     - 8.40
     - 786.66
   * - 34
     - ``out_soft_q[11]``
     - Metal3
     - 7.98
     - 794.64

ECO revision
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 18 26

   * - Bit
     - Port
     - Layer
     - Pitch (um)
     - Centre y (um)
   * - 0
     - ``out_valid``
     - Metal3
     -
     - 144.90
   * - 1
     - ``out_dec_i[0]``
     - Metal3
     - 8.40
     - 153.30
   * - 2
     - ``out_dec_i[1]``
     - Metal3
     - 8.40
     - 161.70
   * - 3
     - ``out_dec_i[2]``
     - Metal3
     - 8.40
     - 170.10
   * - 4
     - ``out_dec_i[3]``
     - Metal3
     - 8.40
     - 178.50
   * - 5
     - ``out_dec_i[4]``
     - Metal3
     - 8.40
     - 186.90
   * - 6
     - ``out_dec_q[0]``
     - Metal3
     - 8.40
     - 195.30
   * - 7
     - ``out_dec_q[1]``
     - Metal3
     - 8.40
     - 203.70
   * - 8
     - ``out_dec_q[2]``
     - Metal3
     - 8.40
     - 212.10
   * - 9
     - ``out_dec_q[3]``
     - Metal3
     - 8.40
     - 220.50
   * - 10
     - ``out_dec_q[4]``
     - Metal3
     - 8.40
     - 228.90
   * - 11
     - ``out_soft_i[0]``
     - Metal3
     - 8.40
     - 237.30
   * - 12
     - ``out_soft_i[1]``
     - Metal3
     - 8.40
     - 245.70
   * - 13
     - ``out_soft_i[2]``
     - Metal3
     - 8.40
     - 254.10
   * - 14
     - ``out_soft_i[3]``
     - Metal3
     - 8.40
     - 262.50
   * - 15
     - ``out_soft_i[4]``
     - Metal3
     - 8.40
     - 270.90
   * - 16
     - ``out_soft_i[5]``
     - Metal3
     - 8.40
     - 279.30
   * - 17
     - ``out_soft_i[6]``
     - Metal3
     - 8.40
     - 287.70
   * - 18
     - ``out_soft_i[7]``
     - Metal3
     - 8.40
     - 296.10
   * - 19
     - ``out_soft_i[8]``
     - Metal3
     - 8.40
     - 304.50
   * - 20
     - ``out_soft_i[9]``
     - Metal3
     - 8.40
     - 312.90
   * - 21
     - ``out_soft_i[10]``
     - Metal3
     - 8.40
     - 321.30
   * - 22
     - ``out_soft_i[11]``
     - Metal3
     - 8.40
     - 329.70
   * - 23
     - ``out_soft_q[0]``
     - Metal3
     - 8.40
     - 338.10
   * - 24
     - ``out_soft_q[1]``
     - Metal3
     - 8.40
     - 346.50
   * - 25
     - ``out_soft_q[2]``
     - Metal3
     - 8.40
     - 354.90
   * - 26
     - ``out_soft_q[3]``
     - Metal3
     - 8.40
     - 363.30
   * - 27
     - ``out_soft_q[4]``
     - Metal3
     - 8.40
     - 371.70
   * - 28
     - ``out_soft_q[5]``
     - Metal3
     - 8.40
     - 380.10
   * - 29
     - ``out_soft_q[6]``
     - Metal3
     - 8.40
     - 388.50
   * - 30
     - ``out_soft_q[7]``
     - Metal3
     - 8.40
     - 396.90
   * - 31
     - ``out_soft_q[8]``
     - Metal3
     - 8.40
     - 405.30
   * - 32
     - ``out_soft_q[9]``
     - Metal3
     - 8.40
     - 413.70
   * - 33
     - ``out_soft_q[10]``
     - Metal3
     - 8.40
     - 422.10
   * - 34
     - ``out_soft_q[11]``
     - Metal3
     - 8.40
     - 430.50
