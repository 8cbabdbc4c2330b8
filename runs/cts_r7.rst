Clock tree r7: where the insertion delay comes from
===================================================

The tree of r6 reaches the registers 3.08 to 3.90 ns after the clock pin at the slow corner, against 2.7 ns. Its
worst paths show why. Behind the root the ungated registers hang on a chain of 13 ``sg13g2_buf_16`` delay buffers
(``delaybuf_89_clk`` to ``delaybuf_101_clk``, 1.6 ns), which the tree builder inserts to balance them against the
three gated trees. Each gated tree serves one clock gate with up to 4,138 sinks (the tap unit) and runs over 1 to
2 mm of the die with a buffer every 100 um (``CTS_BUF_DISTANCE = 100``), at about 0.1 ns a buffer.

Two trees were built on r6's placement, each changing one thing for one stated cause, and measured with
``scripts/clock_report.tcl`` (late arrivals with the 5% derate):

* ``-no_insertion_delay`` removes the balancing chain. The gated trees stay as long, so only the spread grows: the
  ungated registers arrive from 2.03 ns and the gated ones up to 4.21 ns. Rejected.
* ``CTS_BUF_DISTANCE = 300`` lets each ``sg13g2_buf_16`` drive three times the wire, which cuts the repeaters on the
  long branches. Insertion falls by 0.67 ns and the hold buffers by 77, with setup still met.

::

    clk        slow     8152   1099     2.429     3.233     2.665   0.805  FAIL (limits 2.7 and 0.6 ns)
    out_ports  slow       35            2.718     3.233     3.155   0.515  FAIL (limit 2.1 ns)
    [INFO RSZ-0032] Inserted 883 hold buffers.
    worst slack max 0.012    worst slack min 0.049

=============================  ===============  ===================  =====================
figure                         r6               no insertion delay   buffer distance 300
=============================  ===============  ===================  =====================
clk insertion, slow (ns)       3.084 to 3.901   2.029 to 4.208       2.429 to 3.233
clk skew, slow (ns)            0.817            2.179                0.805
clk insertion, fast (ns)       1.488 to 2.122   1.106 to 2.316       1.194 to 1.843
out_* registers, slow (ns)     3.386 to 3.901   2.291 to 2.777       2.718 to 3.233
hold buffers                   960              568                  883
setup / hold after repair      +0.002 / 0.051   -0.013 / 0.050       +0.012 / 0.049
=============================  ===============  ===================  =====================

The flow now uses a buffer distance of 300 um. The tree still misses both limits: the latest sinks are the ``out_*``
port registers on the east edge, about 2 mm from the clock pin in the north pin gap, and the gated trees are still
built behind three large gates. The next changes follow from that: split each large clock gate into gates of a few
hundred registers placed with their loads, and drive the ``out_*`` leaf from a branch of its own, so that the port
registers come at or below 2.1 ns as the plan's clock section asks. None of this has been run.
