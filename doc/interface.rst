.. ============================================================================
.. interface.rst
.. Ports, registers and protocols of Clew-DMS
.. ============================================================================

=========================
Clew-DMS interface
=========================

1. Ports
========

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``,
which is asserted asynchronously. Every output is driven by a register and
changes only after a rising edge of ``clk``, except that it clears
asynchronously when ``rst_n`` is asserted (section 5). The ports are listed
below by interface.

1.1 Raw stream
--------------

==================  =====  =====  ===============================================
port                dir    bits   function
==================  =====  =====  ===============================================
``in_valid``        in     1      beat offered
``in_ready``        out    1      beat accepted at this edge when ``in_valid`` is 1
``in_sof``          in     1      first beat of a frame
``in_eol``          in     1      last beat of a line
``in_eof``          in     1      last beat of a frame, with ``in_eol``
``in_cfg``          in     1      the beat is a configuration word
``in_pixel0``       in     12     pixel of the even column, or register address
``in_pixel1``       in     12     pixel of the odd column, or register value
``in_error``        out    1      one-clock pulse for a malformed beat
==================  =====  =====  ===============================================

1.2 RGB stream
--------------

==================  =====  =====  ===============================================
port                dir    bits   function
==================  =====  =====  ===============================================
``out_valid``       out    1      beat offered
``out_ready``       in     1      beat taken at this edge when ``out_valid`` is 1
``out_sof``         out    1      first beat of an output frame
``out_eol``         out    1      last beat of an output line
``out_eof``         out    1      last beat of an output frame, with ``out_eol``
``out_red0``        out    12     red of the even column
``out_green0``      out    12     green of the even column
``out_blue0``       out    12     blue of the even column
``out_red1``        out    12     red of the odd column
``out_green1``      out    12     green of the odd column
``out_blue1``       out    12     blue of the odd column
==================  =====  =====  ===============================================

1.3 Memory test
---------------

==================  =====  =====  ===============================================
port                dir    bits   function
==================  =====  =====  ===============================================
``bist_en``         in     1      hands every SRAM to the memory test controller
``bist_men``        in     8      memory enable, one bit for each SRAM
``bist_wen``        in     1      write enable
``bist_ren``        in     1      read enable
``bist_addr``       in     9      word address
``bist_wdata``      in     64     write data
``bist_bm``         in     64     write bit mask, 1 writes the bit
``bist_sel``        in     3      SRAM whose read data returns on ``bist_rdata``
``bist_rdata``      out    64     read data
==================  =====  =====  ===============================================

The SRAMs are numbered as follows for ``bist_men`` and ``bist_sel``.

======  ========  ======  ========
number  SRAM      number  SRAM
======  ========  ======  ========
0       raw0      4       green0
1       raw1      5       green1
2       raw2      6       cdiff0
3       raw3      7       cdiff1
======  ========  ======  ========

1.4 Clock, reset and test
-------------------------

==================  =====  =====  ===============================================
port                dir    bits   function
==================  =====  =====  ===============================================
``clk``             in     1      core clock, 120 MHz, 25 MHz in scan shift
``rst_n``           in     1      reset, active low
``test_mode``       in     1      scan test: clock gates open, reset direct, SRAMs off
``scan_en``         in     1      scan shift enable
``scan_in``         in     16     scan chain inputs
``scan_out``        out    16     scan chain outputs
==================  =====  =====  ===============================================

``test_mode`` and ``scan_en`` are held at 0 in functional operation.
``scan_out`` is held at 0 until scan chains are inserted.

1.5 Pin order
-------------

Both pixel streams and the clock, reset and test ports leave the south edge
in one row, in the order below from west to east, with bit 0 of each bus
first. The RGB stream follows the bit order of the color pipeline, and the
raw stream is ordered in the same way. The pitch and position of the row are
given in the specification (Clew-DMS demosaic engine, section 7.4).

==========  ========================================================================================
positions   ports, west to east
==========  ========================================================================================
0 to 6      ``in_valid``, ``in_ready``, ``in_sof``, ``in_eol``, ``in_eof``, ``in_cfg``, ``in_error``
7 to 18     ``in_pixel0[0]`` to ``in_pixel0[11]``
19 to 30    ``in_pixel1[0]`` to ``in_pixel1[11]``
31 to 34    ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
35 to 50    ``scan_in[0]`` to ``scan_in[15]``
51 to 66    ``scan_out[0]`` to ``scan_out[15]``
67 to 71    ``out_valid``, ``out_ready``, ``out_sof``, ``out_eol``, ``out_eof``
72 to 83    ``out_red0[0]`` to ``out_red0[11]``
84 to 95    ``out_green0[0]`` to ``out_green0[11]``
96 to 107   ``out_blue0[0]`` to ``out_blue0[11]``
108 to 119  ``out_red1[0]`` to ``out_red1[11]``
120 to 131  ``out_green1[0]`` to ``out_green1[11]``
132 to 143  ``out_blue1[0]`` to ``out_blue1[11]``
==========  ========================================================================================

The memory test ports leave the north edge in the order below, from west to
east.

==========  =======================================
positions   ports, west to east
==========  =======================================
0           ``bist_en``
1 to 8      ``bist_men[0]`` to ``bist_men[7]``
9 to 10     ``bist_wen``, ``bist_ren``
11 to 13    ``bist_sel[0]`` to ``bist_sel[2]``
14 to 22    ``bist_addr[0]`` to ``bist_addr[8]``
23 to 86    ``bist_wdata[0]`` to ``bist_wdata[63]``
87 to 150   ``bist_bm[0]`` to ``bist_bm[63]``
151 to 214  ``bist_rdata[0]`` to ``bist_rdata[63]``
==========  =======================================

2. Configuration registers
==========================

A configuration word is a beat with ``in_cfg`` set. ``in_pixel0`` carries the
register address and ``in_pixel1`` the value. An accepted word is written to a
shadow register, and every shadow register is copied to the active set when a
frame starts (``in_sof``). The registers are listed below.

=======  =================  =====  ========  ===========================================
address  register           bits   reset     legal values
=======  =================  =====  ========  ===========================================
0x000    ``PHASE``          2      0         0 to 3 (section 2.2 of the specification)
0x001    ``WIDTH``          12     1920      128 to 2,048, a multiple of 4
0x002    ``DIR_THRESHOLD``  12     64        any
0x003    ``FC_THRESHOLD``   12     32        any
=======  =================  =====  ========  ===========================================

The value bits above a register's width are ignored for ``PHASE``. A word with
any other address, or a ``WIDTH`` outside its legal values, pulses
``in_error`` and changes no register.

3. Stream protocol
==================

3.1 Transfers
-------------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both 1 (on the RGB stream, ``out_valid`` and ``out_ready``).
``in_ready`` does not depend on ``in_valid`` in the same cycle, and
``out_valid`` does not depend on ``out_ready``. Once the block raises
``out_valid`` it holds the beat unchanged until it is taken. The source may
change or withdraw a beat that was not taken.

3.2 Frames
----------

A frame is a sequence of pixel beats. Its first beat carries ``in_sof``. Each
line has ``WIDTH / 2`` beats, the last of which carries ``in_eol``. The last
beat of the last line carries ``in_eof`` and ``in_eol``. A frame has at least
four lines and no upper limit. Beats may be spaced by any number of idle
cycles, inside and between lines.

Output row ``r`` is produced while input row ``r + 3`` streams. After the
beat with ``in_eof`` the block produces three flush lines internally, then
empties its pipeline. ``in_ready`` stays low from the cycle after the
``in_eof`` beat is accepted until every pipeline stage, the output FIFO and
the output register are empty (``out_valid`` is 0), so the next frame's
configuration never meets the previous frame's last beats.

3.3 Latency and throughput
--------------------------

With ``out_ready`` held at 1, a pixel leaves at most four line times plus 32
clocks after it enters. A line time is the largest interval between beats in
the same position of two consecutive lines of the frame (beat ``k`` of one
line and beat ``k`` of the next). For lines that share one beat pattern, as a
sensor delivers them, it is the interval between their first beats. With beats
offered in every cycle and ``out_ready`` at 1, one beat is accepted in every
cycle from ``in_sof`` to ``in_eof`` (two pixels per clock).

4. Malformed input
==================

A malformed beat pulses ``in_error`` and aborts the frame in flight. When the
beat is accepted at edge ``n``, ``in_error`` is set at edge ``n + 2`` and is 1
for the one cycle that follows. Each case and its outcome are listed below.

==========================================  ==============================================
case                                        outcome
==========================================  ==============================================
``in_eol`` on a beat other than beat        frame aborted
``WIDTH/2 - 1`` of a line, or missing on
that beat
``in_sof`` inside a frame                   frame aborted, the beat is discarded
configuration word inside a frame           frame aborted, the word is accepted
``in_eof`` before the fourth line           frame aborted, nothing was output
``in_eof`` without ``in_eol``               frame aborted
==========================================  ==============================================

An abort ends the frame at once. Beats already in the output FIFO are
delivered, and beats inside the pipeline are discarded, so the aborted
frame's output ends without ``out_eof``. The delivered part is a prefix of
the frame's output. Its length is free, up to the output beats that the pixel
beats accepted before the malformed beat complete (Clew-DMS demosaic engine,
section 3.3). Until the next ``in_sof`` the block discards pixel beats and
accepts configuration words. A pixel beat outside a frame that does not carry
``in_sof`` is discarded without ``in_error``.

After any accepted pixel beat that carries ``in_eof``, malformed or not,
``in_ready`` is 0 from the cycle after such a beat is accepted. For a beat in
a frame it stays 0 until the pipeline, the output FIFO and the output
register are empty (``out_valid`` is 0), as in section 3.2. For a beat
outside a frame, how long is free.

5. Reset
========

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. It must stay low for at least 2 cycles of ``clk``. Reset clears
every register, sets the configuration registers to their reset values and
ends any frame and memory test in progress. Every output clears to 0
asynchronously when ``rst_n`` is asserted, not at a clock edge. The rule that
this sets for a chip that resets the block alone while its neighbors run is
given in the integration notes (Clew-DMS integration, section 4.4).
``in_ready`` and ``out_valid`` are 0 while the internal reset is active and
for at least one cycle after it ends, so no transfer is accepted while the
logic behind a port is in reset. In ``test_mode`` the internal reset follows
``rst_n`` directly.

6. Memory test
==============

While ``bist_en`` is 1 every SRAM belongs to the memory test controller. The
pipeline stops and the frame in flight is aborted as in section 4, without
``in_error``. Beats in the output FIFO are still delivered. Below, ``bist_en``
is first 1 in cycle ``n`` and first 0 again in cycle ``f``. ``in_ready`` is a
register behind the staged ``bist_en``, so it is 0 from cycle ``n + 3`` on.
A beat accepted in cycle ``n`` is judged as part of the frame in flight
(section 4). Beats accepted in cycles ``n + 1`` and ``n + 2`` are judged as
beats outside a frame. A pixel beat among them is discarded without
``in_error`` whatever its flags, and a configuration word is written to the
shadow registers.

Every memory test input is registered at the north edge and passes two more
register stages to the SRAM pins. A request applied in cycle ``m`` therefore
reaches the SRAM pins in cycle ``m + 3``. The SRAM datasheet forbids an access
in the cycle before and the cycle after ``A_BIST_EN`` changes, so
``A_BIST_MEN`` is held at 0 in the first and last cycle in which ``A_BIST_EN``
is 1, and every functional ``A_MEN`` is held at 0 up to and including the
first cycle in which ``A_BIST_EN`` is 0 again. ``A_BIST_EN`` is 1
in cycles ``n + 3`` to ``f + 2`` and the functional enables are held off in
cycles ``n + 2`` to ``f + 3``. The first test access that reaches an SRAM is
one applied in cycle ``n + 1``, and the last is one applied in cycle
``f - 2``.

A read applied in cycle ``m`` returns its word on ``bist_rdata`` in cycle
``m + 6``, from the SRAM that ``bist_sel`` named in cycle ``m``. A request
with ``bist_wen`` and ``bist_ren`` writes the word and returns it
(write-through). ``bist_rdata`` is 0 from cycle ``f + 5`` until ``bist_en``
rises again. In between it is free, except in the cycles in which a read
returns. After ``bist_en`` falls, ``in_ready`` rises again no earlier than 5
cycles later, and the next frame starts with ``in_sof``.

7. Where requests meet
======================

Requests can meet on an SRAM word, on the configuration registers, on the
stream ports and on the output FIFO. The outcome of each meeting is listed
below. Where the order is free, both requests take effect and neither sees
the other.

================  ======================================  ========================================================
resource          requests that meet                      outcome
================  ======================================  ========================================================
SRAM word         functional read and write of one        The read comes first and returns the old word, the
                  column pair                             row being replaced. The write lands after it.
raw SRAMs         direction write-back and data write     They go to different SRAMs, the one that holds the
                  in one write slot                       center row and the one that holds the oldest row, so
                                                          the order is free. No SRAM takes two accesses in one
                                                          slot.
raw SRAM word     direction write-back and the read of    The write-back lands first.
                  the same word as the row above
every SRAM        memory test and functional access       Memory test wins. The functional enables are held off
                                                          as section 6 states, the pipeline stops and the frame
                                                          in flight is aborted without ``in_error``.
pipeline          memory test and the flush or drain      The frame counts as in flight and is aborted. Beats
                  of a frame                              already in the output FIFO are delivered, and its
                                                          output ends without ``out_eof``.
``in_ready``      memory test and a configuration word    Once ``in_ready`` is 0 (section 6) the word waits.
                                                          The configuration registers keep their values.
SRAMs             several ``bist_men`` bits in one        Each enabled SRAM performs the same access.
                  request                                 ``bist_rdata`` returns the SRAM that ``bist_sel`` names.
shadow registers  configuration word inside a frame       ``in_error`` pulses, the frame is aborted and the word
                                                          is written to the shadow registers. It takes effect at
                                                          the next ``in_sof``.
``in_ready``      configuration word and the drain        ``in_ready`` is 0 and the word waits until the drain
                                                          ends.
active registers  configuration word and the ``in_sof``   The word takes effect in the frame that this ``in_sof``
                  right after it                          starts.
shadow register   two configuration words to one          The later word wins.
                  register between frames
beat decode       ``in_cfg`` with ``in_sof``, ``in_eol``  The beat is a configuration word, and its other flags
                  or ``in_eof``                           are ignored.
output FIFO       abort and beats in the FIFO             The beats are delivered, and the aborted frame's
                                                          output ends without ``out_eof``.
SRAMs             abort and pending SRAM writes           The pending writes are dropped.
output FIFO       write and read in one cycle             The order is free, and both take effect.
whole block       reset and any other request             Reset wins. It ends the frame, drain or memory test in
                                                          progress, empties the pipeline and the output FIFO
                                                          without delivering their beats, and sets the
                                                          configuration registers to their reset values. No
                                                          transfer takes place while the internal reset is
                                                          active or in the cycle after it ends (section 5).
every SRAM        ``bist_en`` held at 1 through a reset   Memory test starts again after the reset as if
                                                          ``bist_en`` had risen in the first cycle after the
                                                          internal reset ends, with the first access that
                                                          section 6 permits.
frame             ``in_eol`` misplaced or missing         The frame is aborted (section 4).
frame             ``in_sof`` inside a frame               The frame is aborted and the beat is discarded. The
                                                          frame that it would have started is discarded up to
                                                          the next ``in_sof``.
frame             ``in_eof`` before the fourth line       The frame is aborted, and it has output nothing.
frame             pixel beat outside a frame without      The beat is discarded without ``in_error``.
                  ``in_sof``
configuration     word with an unknown address or an      ``in_error`` pulses and no register changes (section 2).
                  illegal ``WIDTH``                       Inside a frame the frame is also aborted.
``in_error``      one beat malformed in more than one     ``in_error`` pulses once for the beat.
                  way
================  ======================================  ========================================================
