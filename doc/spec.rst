.. ============================================================================
.. spec.rst
.. Clew-DMS demosaic engine specification
.. ============================================================================

=================================
Clew-DMS demosaic engine
=================================

1. Overview
===========

Clew-DMS is the edge-directed demosaic stage of the camera SoC. It takes raw
Bayer pixels from the sensor front end, two per clock, and delivers two RGB
pixels per clock to the color pipeline. The block runs on one clock, ``clk``,
at 120 MHz and is hardened as one flat macro on IHP SG13G2 with eight
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. The ports, registers and stream
protocols are specified in the interface document (Clew-DMS interface).

2. Algorithm
============

2.1 Conventions
---------------

A frame has ``W`` columns (128 to 2,048, a multiple of 4) and ``H`` rows
(at least 4). ``P(r, c)`` is the raw 12-bit value at row ``r`` and column
``c``. All arithmetic is on integers of unlimited width unless a saturation
is stated. The following operators are used throughout.

=================  ===========================================================
notation           meaning
=================  ===========================================================
``rnd(x, n)``      ``(x + 2**(n-1)) >> n`` with an arithmetic shift, which
                   rounds half up, and ``rnd(x, 0)`` is ``x``
``sat12(x)``       ``x`` limited to 0 to 4095
``|x|``            absolute value
``med3(a, b, c)``  the middle value of three
=================  ===========================================================

2.2 Bayer phase
---------------

The Bayer phase register ``PHASE[1:0]`` gives the position of the red site
within each 2x2 cell. A pixel is red when ``r mod 2 = PHASE[1]`` and
``c mod 2 = PHASE[0]``, blue when ``r mod 2 != PHASE[1]`` and
``c mod 2 != PHASE[0]``, and green otherwise. The four values are listed
below.

=====  =======  ==================
PHASE  pattern  red site (r, c)
=====  =======  ==================
0      RGGB     (even, even)
1      GRBG     (even, odd)
2      GBRG     (odd, even)
3      BGGR     (odd, odd)
=====  =======  ==================

A row that holds red sites is a red row, and a row that holds blue sites is a
blue row.

2.3 Border mirroring
--------------------

Raw samples outside the frame are mirrored about the first and last row and
column, which keeps the Bayer color of every sample.

============  ==============  ============
outside       taken from      range
============  ==============  ============
row -1, -2    row 1, 2
row H, H+1    row H-2, H-3
column -1     column 1        raw, planes
column -2     column 2        raw
column W      column W-2      raw, planes
column W+1    column W-3      raw
============  ==============  ============

The planes of section 2.7 (green estimate, direction and color difference)
are mirrored in the same way: plane row -1 is plane row 1, plane row H is
plane row H-2, plane column -1 is plane column 1 and plane column W is plane
column W-2. Planes are mirrored as computed, never recomputed from mirrored
raw samples. The differences ``DR`` and ``DB`` are mirrored at columns -1
and ``W`` in the same way.

2.4 Gradient sums
-----------------

For every pixel the horizontal and vertical gradient sums are taken over its
5x5 window.

::

  GH = 2*|P(r,c-1) - P(r,c+1)| + |2*P(r,c) - P(r,c-2) - P(r,c+2)|
     + |P(r-1,c-1) - P(r-1,c+1)| + |P(r+1,c-1) - P(r+1,c+1)|

  GV = 2*|P(r-1,c) - P(r+1,c)| + |2*P(r,c) - P(r-2,c) - P(r+2,c)|
     + |P(r-1,c-1) - P(r+1,c-1)| + |P(r-1,c+1) - P(r+1,c+1)|

Each sum lies in 0 to 24,570 and fits 15 bits.

2.5 Direction decision
----------------------

The direction threshold ``TD`` is a 12-bit register. With ``E = GH - GV`` and
``TW = rnd(TD, 1)``, every pixel falls in one class.

=========  ========================================  ==========================
class      condition (first that holds)              decision ``D``
=========  ========================================  ==========================
strong H   ``-E > TD``                               H
strong V   ``E > TD``                                V
weak       ``|E| > TW``                              left neighbor's ``D``
flat       otherwise                                 ``D`` of the pixel above
=========  ========================================  ==========================

The decision takes the values blend (0), H (1, interpolate along the row) and
V (2, interpolate along the column), coded in two bits. The left neighbor of
column ``c`` is the pixel at ``(r, c-1)`` after its own decision, so decisions
are resolved from left to right along a row. A weak pixel in column 0 takes
blend, because its left neighbor lies outside the line. The pixel above is
``(r-1, c)``, with its decision from the previous row of the same frame. A flat
pixel in row 0 takes blend.

2.6 Green estimate
------------------

At a green site the green value ``G`` is the raw sample. At a red or blue
site two directional estimates are formed.

::

  GEH = sat12(rnd(2*(P(r,c-1) + P(r,c+1)) + 2*P(r,c) - P(r,c-2) - P(r,c+2), 2))
  GEV = sat12(rnd(2*(P(r-1,c) + P(r+1,c)) + 2*P(r,c) - P(r-2,c) - P(r+2,c), 2))

The decision selects between them. ``D = H`` gives ``G = GEH``, ``D = V``
gives ``G = GEV``, and blend gives the gradient-weighted mean.

::

  S  = GH + GV
  WH = 4                                  when S = 0
  WH = min(7, max(1, floor(8*GV / S)))    otherwise
  G  = rnd(WH*GEH + (8 - WH)*GEV, 3)

``WH`` is the number of integers ``k`` in 1 to 7 with ``8*GV >= k*S``, limited
to at least 1, so it is formed by comparison without a divider.

2.7 Planes
----------

Each pixel of a row leaves the first half of the datapath with three plane
values: the green value ``G`` (12 bits), the decision ``D`` (2 bits) and the
known color difference ``K`` (13 bits, two's complement).

================  ===========================
site              ``K``
================  ===========================
red or blue       ``P(r, c) - G``
green             0
================  ===========================

2.8 Vertical pass
-----------------

The vertical pass forms the first estimate of both color differences of every
pixel of output row ``r`` from plane rows ``r-1``, ``r`` and ``r+1``. ``DR`` is
the red difference (red minus green) and ``DB`` the blue difference. A value
that the site itself gives is known. The rules for a red row follow. For a
blue row, exchange red and blue, and ``DR`` and ``DB``.

===========  =======  ======================================================
site         value    rule
===========  =======  ======================================================
red          ``DR``   known, ``K(r, c)``
red          ``DB``   ``rnd(K(r-1,c-1) + K(r-1,c+1) + K(r+1,c-1) + K(r+1,c+1), 2)``
green        ``DR``   ``rnd(K(r,c-1) + K(r,c+1), 1)``
green        ``DB``   ``rnd(WU*K(r-1,c) + (4 - WU)*K(r+1,c), 2)``
===========  =======  ======================================================

The vertical weight ``WU`` follows the green plane. With
``GU = |G(r,c) - G(r-1,c)|`` and ``GD = |G(r,c) - G(r+1,c)|``, ``WU`` is 3
when ``2*GU < GD``, 1 when ``2*GD < GU`` and 2 otherwise. The same weight
function is written ``w(a, b)`` below: 3 when ``2*a < b``, 1 when
``2*b < a``, and 2 otherwise.

2.9 Refinement passes
---------------------

``REFINE_PASSES`` horizontal refinement passes follow, each on the values that
the one before it left. A known value never changes. An estimated value ``X``
at column ``c`` is replaced as follows, with ``X(c-1)`` and ``X(c+1)`` the same
difference of the neighbors before the pass.

::

  GL = |G(r,c) - G(r,c-1)|
  GR = |G(r,c) - G(r,c+1)|
  WL = w(GL, GR)
  X' = X                                               when D(r,c) = V
  X' = rnd(4*X + WL*X(c-1) + (4 - WL)*X(c+1), 3)       otherwise

A pixel that was decided V keeps its estimate, because a horizontal mean would
cross the vertical structure that the decision found. The weights add to 8, so
the result stays within the range of its inputs and needs no saturation.

2.10 False-color suppression and output
---------------------------------------

The false-color threshold ``TF`` is a 12-bit register. Every estimated
difference ``X`` is compared with the median of itself and its horizontal
neighbors, ``M = med3(X(c-1), X, X(c+1))``, with ``X(c-1)`` and ``X(c+1)``
the neighbors' differences before suppression. When ``|X - M| > TF`` the
value becomes ``M``, and otherwise it is kept. Known values pass unchanged.
The output pixel is then reconstructed.

::

  R = sat12(G + DR)
  B = sat12(G + DB)

At a red site ``R`` equals the raw sample, and at a blue site ``B`` does.

3. Pipeline
===========

3.1 Lock-step advance
---------------------

The datapath is a lock-step pipeline. One registered signal, the advance,
moves every stage together. It is raised when a beat enters the pipeline (an
input beat, or a beat of a flush line) and, at the end of a frame, while a
stage still holds a valid beat, in both cases only when the output FIFO has
room. Every stage carries a valid bit, kept in ``pipeline_control``. A stage
loads when the pipeline advances and either its input or its own content is
valid, so the last beats of a frame are pushed out by the empty advances of
the drain. ``pipeline_control`` computes this load condition one cycle ahead
for each stage and registers it as ``stage_en[s]``, which opens the stage's
fine clock gate. Within a frame every advance carries a valid beat, so the
pipeline is full between the first output row and the flush.

Each beat carries a position tag (``tag_t``) from the first stage to the last.
For the input row ``y`` of the beat and its beat index ``k`` (pixels ``2k``
and ``2k+1``), the fields are listed below. The first half of the datapath
works on center row ``y - 2`` and the second half on output row ``y - 3``.

=============  ==============================================================
field          meaning
=============  ==============================================================
``col``        beat index ``k``
``first_col``  ``k = 0``
``last_col``   ``k = WIDTH/2 - 1``
``row``        ``y mod 4``
``flush``      0 for an input row, 1 to 3 for the flush rows ``y = H`` to ``H+2``
``prime``      ``y < 2``, no center row yet
``row2``       ``y = 2``, center row 0
``row3``       ``y = 3``, center row 1 and output row 0
=============  ==============================================================

3.2 Units and stages
--------------------

The units, in data-flow order, and the number of advances from the input to
the output of each are listed below. The counts are the ``LAT_*`` constants
of ``clew_pkg``.

======================  ======  ==================================================
unit                    stages  carries out
======================  ======  ==================================================
``stream_input``        (1)     skid buffer, flag checks, configuration decode
``line_buffer``         3       raw SRAMs, column slice of rows ``r-2`` to ``r+2``
``window``              2       5x6 window, column mirroring
``gradient``            2       ``GH`` and ``GV`` of both pixels
``direction``           2       classes, then the vote loop
``green_estimate``      4       ``G`` and ``K`` of both pixels
``plane_buffer``        3       plane SRAMs, plane rows ``r-1`` to ``r+1``
``vertical_pass``       2       first estimates of ``DR`` and ``DB``
``refine_pass``         3 each  one refinement pass
``false_color``         3       median, reconstruction, output flags
``stream_output``       (FIFO)  four-beat output FIFO and output registers
======================  ======  ==================================================

The depth ``D`` of the pipeline, from the line buffer input to the FIFO
write, is ``21 + 3 * REFINE_PASSES`` advances, which is 24, 27 or 30 for one,
two or three passes.

3.3 Latency and drain
---------------------

Output beat ``k`` of row ``r`` is written into the output FIFO by the advance
that takes in the beat ``D`` positions after input beat ``k`` of row
``r + 3``. Output row ``r`` is therefore produced while input row ``r + 3``
streams, and its last ``D`` beats leave as the first beats of row ``r + 4``
enter. Apart from the advances, a beat spends a few clocks in the input skid
buffer and in the output FIFO. These clocks are written ``c`` below, and with
``out_ready`` at 1 they do not depend on the beat spacing.

The latency bound of the interface (Clew-DMS interface, section 3.3) follows
from the order of the beats, with ``L`` the line time defined there. The beat
that completes output beat ``k`` of row ``r`` comes ``W/2 - D`` positions
before beat ``k`` of row ``r + 4``. A beat takes at least one clock, so the
completing beat enters at least ``W/2 - D`` clocks before beat ``k`` of row
``r + 4``, which in turn enters at most ``4L`` after beat ``k`` of row ``r``.
The latency is therefore at most ``4L - (W/2 - D) + c``. For ``W`` of at
least 128 and at most three passes, ``W/2 - D`` is at least 34, so the bound
of four line times plus 32 clocks holds for any beat spacing and any
blanking as long as ``c`` stays below 66 clocks. The flush beats follow
``in_eof`` within a few clocks and then enter one per clock, as do the empty
advances of the drain, so the last rows of a frame meet the bound with more
to spare. If ``D`` exceeded ``W/2``, the completing beat would come after
beat ``k`` of row ``r + 4`` and the latency would grow with the beat
interval. The minimum width of 128 rules this out.

After the beat with ``in_eof`` the block issues ``3 * W/2`` flush beats and
then ``D`` empty advances, one per clock while the output FIFO has room. With
``out_ready`` at 1, ``in_ready`` is therefore low for about
``3 * W/2 + D + c`` clocks after ``in_eof``. This is the shortest vertical
blanking that lets the next frame start without waiting.

4. Memories
===========

4.1 Contents
------------

The line buffer and the plane buffer keep one line in each SRAM, as 512
words of four pixels. Word ``m`` holds columns ``4m`` to ``4m + 3``, which
arrive as beats ``2m`` and ``2m + 1``. While input row ``y`` streams, the
SRAMs hold the rows listed below.

==============  ==============================================  ===============================
SRAMs           rows held                                       row written
==============  ==============================================  ===============================
raw0 to raw3    raw rows ``y-1`` to ``y-4``, with decisions     row ``y`` into raw(``y mod 4``)
green0, green1  ``G`` and ``D`` of plane rows ``y-3``, ``y-4``  plane row ``y-2`` into
                                                                green(``(y-2) mod 2``)
cdiff0, cdiff1  ``K`` of plane rows ``y-3``, ``y-4``            plane row ``y-2`` into
                                                                cdiff(``(y-2) mod 2``)
==============  ==============================================  ===============================

The newest row of each buffer is used as it arrives. The line buffer takes
raw row ``y`` from the input beats, and the plane buffer takes plane row
``y - 2`` from ``green_estimate``.

4.2 Word layout
---------------

The fields of pixel ``p`` (0 to 3, column ``4m + p``) sit in the word as
listed below. A plane word is written whole, with 0 in the bits that are not
listed. A raw word is written in two parts by bit mask. The data write sets
the raw values, the write-back sets the decisions, and the unlisted bits keep
what the SRAM held. The decision field of a raw word therefore holds a
stale value until its write-back, which always lands before the row is read
as the row above (section 4.4).

=====  ========================  ============================================
SRAM   bits                      field
=====  ========================  ============================================
raw    ``16p+11`` to ``16p``     raw value ``P``
raw    ``16p+13`` to ``16p+12``  decision ``D``
green  ``16p+11`` to ``16p``     green value ``G``
green  ``16p+13`` to ``16p+12``  decision ``D``
cdiff  ``16p+12`` to ``16p``     known difference ``K``, two's complement
=====  ========================  ============================================

4.3 Access slots
----------------

Each SRAM has one read slot and one write slot for every column pair, and the
read slot comes first. The slots are counted in advances at the buffer, so a
stall delays them without reordering them. The read slot belongs to beat
``2m`` and the write slot to beat ``2m + 1`` as seen at the buffer's input.

In the read slot of word ``m`` the line buffer reads word ``m`` from all four
raw SRAMs. In the write slot it writes word ``m`` of row ``y``, packed from
beats ``2m`` and ``2m + 1``, into raw(``y mod 4``). That SRAM held row
``y - 4``, which the read slot has just delivered, so the read sees the old
word and the write then replaces it. The plane buffer follows the same
pattern on the beats at its own input. It reads word ``m`` of plane rows
``y - 3`` and ``y - 4`` and then writes plane row ``y - 2`` over row
``y - 4``. Its addresses therefore lag those of the line buffer by the depth
of the first half of the datapath.

The capture register of each SRAM loads the SRAM output in the cycle after a
read and holds it otherwise. A stall between a read and the use of its word
therefore loses nothing.

4.4 Direction write-back
------------------------

The decisions of center row ``y - 2`` leave ``direction`` nine advances after
their beat entered the line buffer, which is the sum of the stage counts of
``line_buffer``, ``window``, ``gradient`` and ``direction``. The line buffer
collects the decisions of beats ``2m`` and ``2m + 1`` and writes them in the
next write slot into raw(``(y - 2) mod 4``), the SRAM that holds the center
row, with the bit mask set on the decision bits alone. The write-back address
therefore lags the read address by about five words. This SRAM takes no data write in the same line,
so the two writes of a write slot always go to different SRAMs.

The decisions are read back one line later, as the row above, when row
``y - 1`` is the center. Word ``m`` is read again ``W/2`` beats after its
first read, while its write-back followed that first read by the lag above.
The lag is far below ``W/2`` beats, so the write-back lands first. This holds
also for the last words of a line, whose decisions are written while the
first beats of the next line enter. Write-backs of prime rows and of flush row
3 are dropped, as are the write-backs still pending when a frame is aborted.

4.5 Mirroring and frame boundaries
----------------------------------

Rows outside the frame are replaced by their mirrors (section 2.3), which are
always rows of the same frame. The rows that make up the slice of each center
row are listed below.

================  ==============  ===========================================
center row ``r``  input row       slice rows ``r-2`` to ``r+2`` taken from
================  ==============  ===========================================
0                 2               2, 1, 0, 1, 2
1                 3               1, 0, 1, 2, 3
2 to ``H-3``      4 to ``H-1``    ``r-2`` to ``r+2``
``H-2``           flush 1         ``H-4``, ``H-3``, ``H-2``, ``H-1``, ``H-2``
``H-1``           flush 2         ``H-3``, ``H-2``, ``H-1``, ``H-2``, ``H-3``
================  ==============  ===========================================

In an input row, row ``y`` of the slice comes from the input beat and the
other rows from the SRAMs. The flush rows carry no pixels, so their slices come
from the SRAMs alone. No raw word is written during the flush, which keeps
rows ``H-4`` to ``H-1`` stored until the frame has drained. Flush row 3
(center row ``H``) passes through the first half of the datapath only to keep
the pipeline in step, and its results are discarded.

The plane buffer mirrors plane rows in the same way. For output row 0 (input
row 3) plane row -1 is the arriving plane row 1, and for output row ``H-1``
(flush row 3) plane row ``H`` is the stored plane row ``H-2``. Plane rows are
written for center rows 0 to ``H-1`` only, so prime rows and flush row 3
write nothing.

No row of an earlier frame is read. A frame begins with two prime rows, which
are written and not read, and the mirroring maps each row outside the frame
onto a row that the frame has already written. Center row 0 does not read the
decisions of the row above (section 2.5), and each later row reads decisions
that were written back during the line before. A frame has at least four
lines (Clew-DMS interface, section 4), so the flush rows mirror stored rows
only. After an abort the pending writes are dropped and the next frame starts
again with prime rows. Whatever reset, memory test or an earlier frame left
in the SRAMs therefore never reaches an output.

5. Clocks, reset and test
=========================

5.1 Clock gating
----------------

The block has one clock, ``clk``. The SRAM clock pins ``A_CLK`` take it
without a gate, tapped early (section 6). The input skid buffer, the
configuration registers, the reset synchronizer, the ``bist_en`` capture
register and the control registers that wake the pipeline are clocked
directly as well. Every other register sits behind one of the gates listed
below, and at least 90% of the flops must be gated. Each gate is a ``clock_gate`` (sg13g2_slgcp_1), and each enable comes
straight from a register.

=====================  ===========================================  =============================================
gate                   clocks                                       open in a cycle in which
=====================  ===========================================  =============================================
``u_front_gate``       front region, ``line_buffer`` to             a register of the region loads (an advance,
                       ``green_estimate``                           an SRAM access, or the clear of an abort)
``u_back_gate``        back region, ``plane_buffer`` to             a register of the region loads
                       ``false_color``
stage gates            one stage register group, on its region      ``stage_en[s]`` of section 3.1 is set
                       clock
FIFO write gate        output FIFO storage and write pointer        a valid beat leaves ``false_color`` on an
                                                                    advance
output read gate       FIFO read pointer and output registers       the FIFO holds or receives a beat, or
                                                                    ``out_valid`` is 1
capture gates          capture register of one SRAM                 its SRAM pins saw a read in the cycle before
``u_bist_clock_gate``  ``A_BIST_CLK`` of the eight SRAMs            memory test runs (``bist_clock_enable``)
memory-test gate       registers of ``bist_port`` behind the        memory test runs, until ``bist_rdata`` is
                       ``bist_en`` capture                          back at 0
=====================  ===========================================  =============================================

The fine gates hang off the region clocks, so a stage enable can only open
its gate while the coarse gate is open. The conditions of the output read
gate are registered. The gate opens on ``out_valid`` as well as on a stored
beat because a lone beat that waits in the output registers must still be
able to clear ``out_valid`` when it is taken, although the FIFO behind it is
empty. The FIFO has its own read-side gate so that it drains while the
pipeline is stopped.

Operand isolation keeps unused logic still. The inputs of the green blend are
held at green sites, the ``bist_rdata`` select is held outside memory test,
and any unit whose result a stage does not use keeps its operands. Every
isolation control comes from a register, and no combinational path runs from
``in_valid`` or ``out_ready`` into the pipeline. ``pipeline_control`` keeps
one copy of the advance register for each unit.

5.2 Reset
---------

``rst_n`` clears every register asynchronously through ``reset_sync``, whose
two flops release the internal reset on the second rising edge of ``clk``
after ``rst_n`` rises. The minimum length of Clew-DMS interface, section 5,
gives the internal reset at least one full clock cycle with every enable at
0. In that cycle each clock-gate latch, which has no reset of its own, takes
its cleared enable, and each SRAM samples ``A_MEN`` and ``A_BIST_MEN`` at 0.
No gated register sees a clock edge at the release, and the handshake outputs
leave reset at 0.

The SRAMs are not reset. A reset that arrives during an SRAM access can
corrupt the addressed word, because the access pins then change inside the
SRAM hold window. This is harmless, since no frame reads a word that it has
not written first (section 4.5). A memory test in progress ends, and the
memory test controller must start it again.

The release is a synchronous path from the second ``reset_sync`` flop to
every reset pin, timed by the recovery check at the slow corner and the
removal check at the fast corner. Its distribution is built at placement as
a tree of its own. The reset pins are grouped by part of the core (the spine,
the south bands and the channels of section 7.2), each group is halved
across its longer side until it holds at most eight pins, and a buffer
stands at the middle of each group, sg13g2_buf_2 at the leaves and
sg13g2_buf_4 and sg13g2_buf_8 above. The buffers are grouped the same way,
level by level, up to the gate that selects between the synchronized and
the direct reset. Every register then sees the release after the same four
levels of buffers, where repair had left chains of up to eight
sg13g2_buf_1.

5.3 Test mode and scan
----------------------

In ``test_mode`` the clock gates are held open through their test input,
``reset_sync`` passes ``rst_n`` straight to the internal reset, and the SRAM
wrappers hold ``A_MEN`` and ``A_BIST_MEN`` at 0, so scan shift and capture
never touch an SRAM. In the ``shift`` mode ``clk`` runs at 25 MHz with
``test_mode`` and ``scan_en`` at 1.

Every flop is an sg13g2_sdfrbpq_1. Scan insertion stitches them into 16
chains of at most 400 flops, from ``scan_in[i]`` to ``scan_out[i]``, ordered
by placement so that each chain stays within one part of the core. The RTL
declares the scan ports and ties ``scan_out`` to 0 until insertion.

5.4 Clock tree
--------------

The tree starts at the ``clk`` pin and follows the two gating levels of
section 5.1. The coarse gates ``u_front_gate`` and ``u_back_gate``, the gates
that hang directly on ``clk`` and the ungated registers are the sinks of the
root tree. Each gate output gets a tree of its own, so the fine stage gates are
sinks of their region's tree and their registers are sinks one level below.
No layer crosses an SRAM northward (section 7.2), so a clock net whose sinks
lie in two parts of a column (the south band below it or one of its two
channels) is split before the tree is built. Each part then gets a subtree
of its own, rooted at a buffer in the spine at the part's mouth. The tree
builder lays its branch points over the SRAMs, and legalization can drop a
buffer into a channel that holds none of its loads. Each tree buffer whose
net reaches two parts of a column is therefore moved once the tree is built,
to the middle of its loads when they lie in one part. When they lie in
several parts, the buffer is split into one copy for each part, placed at
the middle of that part's loads and driven from the same net, unless the
copies would take that net over the fanout limit, in which case the buffer
moves into the spine beside the column. Moved whole into the spine, leaf
buffers drove up to 270 fF and broke the clock-pin slew limit (run r003).
The few ungated registers of the spine, the configuration and memory-test
registers, lie at both of its ends, and the tree builder gave one leaf
buffer six of them 1,200 um apart (286 fF and 156 ps of clock-pin slew at
the typical corner, run r005). The registers of each leaf buffer are
therefore grouped so that each lies within 300 um of another in its group,
and each group beyond the largest gets a copy of the buffer at its middle,
driven from the same net (run r010: worst register clock-pin slew 78.6 ps
at the typical corner).
The kit limits every cell to a fanout of 8,
clock buffers included, so the tree is built with the settings below.

=========================  ===========================================
setting                    value
=========================  ===========================================
leaf cluster               at most 8 sinks within 60 um
buffer distance            100 um on the trunks
buffers                    sg13g2_buf_4, sg13g2_buf_8
tree buffer                sg13g2_buf_8
leaf-cluster buffer        sg13g2_buf_4
root buffer                sg13g2_buf_8
=========================  ===========================================

Up to release 1.4 the buffer list also held sg13g2_buf_16, and the tree
builder took it for 1,676 of its 1,677 buffers, at an average fanout of
4.2. Those buffers drew 34 of the 66 mW of standard-cell power at full load
and 3.2 of the 8.7 mW at idle (run r016). An sg13g2_buf_8 switches for half
the internal energy of an sg13g2_buf_16, and with the list above the tree
builder takes sg13g2_buf_8 for about 1,430 buffers and sg13g2_buf_4 for the
rest (run r019).

The tree builder balances the branches that pass fewer gates with chains of
delay buffers, made of its sg13g2_buf_8. Inside a chain each buffer drives
only the next, and there an sg13g2_buf_2 gives the same delay (0.060 against
0.059 ns at the typical corner) for a quarter of the energy, so every chain
buffer but the last, which drives the branch, is an sg13g2_buf_2. These
chains run ahead of the gates, at every load.

The tree builder's tree of the spine's ungated registers hangs its north
end, with the memory-test registers, off a branch point in the south half
of the spine, and on the routed layout of run r024 those registers took
their clock 0.59 ns after the register mean, against the 0.5 ns that
sign-off allows a port register. That tree sits behind a latency-balancing
chain. While a register takes its clock more than 0.25 ns after the
register mean, the chain above it loses one buffer a round, until no chain
changes. Eight rounds had left the stage-0 registers of ``u_vertical_pass``
0.45 ns after the mean (run r048).

Each clock gate and each channel-mouth buffer roots a branch that the tree
builder builds as a tree of its own, and with the smaller buffers the
registers of these branches spread over 0.88 ns at the slow corner, against
0.76 ns in release 1.4 (runs r019 and r016, tree stage). A branch whose
earliest register leads the latest register of the block by more than
0.50 ns, and whose own latest register leads it by more than 0.25 ns, gets
an sg13g2_buf_4 between its root and its loads, one a round for up to eight
rounds. The guard of 0.25 ns covers the up to 0.19 ns that such a buffer
adds at a channel mouth. On placement estimates a window of 0.62 ns gave a
register skew of 0.59 ns at the slow corner (run r021), which the routed
layout of r024 widened to 0.81 ns, so the window is 0.50 ns. The arrivals
of both steps are the clock latencies that the port budgets use, on
placement estimates at the slow corner.

The ``A_CLK`` pins of the SRAMs are kept off the register tree. The two SRAMs
of a channel face each other with ``A_CLK`` at the same place, and one buffer
between them drives both pins. A chain of sg13g2_buf_8 repeaters, one every
250 um, runs from the ``clk`` pin up the spine and along the channel to that
buffer. Buffers are added at the head of each chain until ``A_CLK`` leads the
mean register arrival by the aim of section 6.2 at the slow corner. The
first repeater is an sg13g2_buf_16, and the last head buffer, which drives
it, is then sized among sg13g2_buf_1 to sg13g2_buf_8 together with the head
buffer ahead of it, among sg13g2_buf_1 to sg13g2_buf_4, to come within
0.015 ns of the aim, since one head buffer moves the lead by about 0.12 ns
and the last one alone reached the aim only in steps of up to 0.06 ns
(run r024). ``A_BIST_CLK`` of the eight SRAMs is driven from
``u_bist_clock_gate``, which is a sink of the root tree, through a tree of its
own.

Once the tree is built the constraints are read again with propagated clocks,
so the port budgets count from the mean register arrival. Setup is then
repaired at the slow corner and hold at the fast and slow corners, with a hold
margin of 0.10 ns. ``scan_en`` is left free during repair so that the shift
paths along the chains get hold repair too.

5.5 Timing closure
------------------

The flow times every stage as sign-off does, with on-chip variation and
the recovery, removal and clock-gating checks. Sign-off extracts with the
kit's nominal rules and scales all capacitance by 1.12 at the slow corner
and by 0.88 at the fast one, so the flow's wire estimates and its own
extraction take the same factors. At global routing, electrical repair aims
at half the kit's slew limit of 2.5 ns, and it alternates with the
channel-mouth repeaters of section 7.3 until a repair adds no repeater, so
the driver of every net that crosses a mouth is repaired after its last
repeater. Setup is repaired once more after that last electrical repair,
which had undone the setup repair before it (run r010). Hold is repaired
there to a margin of 0.03 ns only. Detailed routing starts from setup of at
least -0.40 ns and hold of at least -0.40 ns on routed estimates, since
those estimates read setup about 0.4 ns lower than extraction on the same
paths (runs r005 and r007), and the repair at this stage does not lift the
hold of some SRAM data inputs at the slow corner, which the ECO repairs
(runs r010 and r012).

The last setup and hold misses are repaired on the routed layout by an ECO
stage. It extracts the routed database twice, once as sign-off does and
once with the metal fill that the GDS will carry drawn in as a grounded
net. Sign-off's extraction leaves the fill out, while grounded fill raised
the net capacitance by 8.5% on average and took setup at the slow corner
from +0.186 to -0.122 ns on the layout of run r012. Fill floats in the
chip, so its real effect lies between the two. The ECO repairs setup at the
slow corner on the extraction with the fill, with a margin of 0.05 ns, by
sizing and pin swaps alone, a cell being sized only where the larger cell
fits at its origin (run r009). It then repairs hold at every corner with a
margin of 0.10 ns on the extraction without the fill, since the fill only
adds delay. The port budgets count from a reference register that each
timer picks at the register mean of its own parasitics, and with a margin of
0.05 ns a scan input path read +0.050 ns in the ECO and -0.006 ns in
sign-off (run r029). It legalizes only the new cells,
reroutes the nets on them and extracts again. Setup repair there inserts
no buffer, since the resizer times the nets that it creates on a routed
layout with a wire-load model. A pin that routing left over its slew or
capacitance limit is mended at its driver before the hold repair: a buffer
is sized up one step where the larger cell fits at its origin, and any
other driver hands its loads to a new sg13g2_buf_4 beside it (runs r046
and r047). Its incremental global route, and that of its antenna repair,
may end congested, since only the nets of the changed cells and diodes are
routed again (runs r008 and r046).

Ahead of every repair, the ECO stage trims the capture chains
(section 12.3) and balances the clock on the routed wires. The tree stage
balances on placement estimates, and on the routed layout of run r048 whole
branches came out 0.19 ns earlier to 0.13 ns later than estimated, which
took the register skew to 0.878 ns and the ``A_CLK`` lead of the east lower
channel to 0.652 ns at the slow corner (section 6.2). The balance reads the
extraction without the fill, as the own clock-tree check does, at the slow
and typical corners. Registers that take their clock more than 0.70 ns after
the earliest register lose the nearest chain buffer above them that leaves
every register below it after the earliest one. The highest tree cell whose
registers all take their clock more than 0.70 ns before the latest register
gets an sg13g2_buf_2 ahead of its input. One change is made on any
register's path a round, until the skew is within 0.70 ns. No tree cell
above a capture register or an SRAM clock pin changes. A channel whose
``A_CLK`` lead is over 0.56 ns at the slow corner or 0.37 ns at the typical
corner gets an sg13g2_buf_2 ahead of its first repeater, and one under 0.44
or 0.28 ns loses a head buffer. The margins of 0.08 ns on the skew and
0.04 ns on the lead cover the rerouted nets. The new buffers are legalized
with every other cell in place. Sign-off's frozen check holds the result to
the routed database after the trim and the balance, with only buffers and
sizes changed.

6. Timing budgets
=================

6.1 Paths
---------

The budgets apply at the slow corner (1.08 V, 125 C) with a 5% derate. The
period of 8.333 ns less the setup uncertainty of 0.25 ns leaves 8.08 ns for a
path within one cycle, and the port delays are taken from that. The port
budgets count from the mean clock arrival at the registers (section 5.4), so
the insertion delay of the tree cancels on a port path. What counts is the
offset of the port register from the mean and the derate on its own clock
path. The first estimates assumed an insertion of about 1.2 ns. Run r003
measured 2.66 to 3.51 ns at the register and SRAM clock pins at the slow
corner, with the register mean at 3.16 ns and the port registers within
0.29 ns of it, and the table carries those figures: 0.3 ns of offset and
0.2 ns of derate on each port path. The estimates come from the kit's timing
tables, and the placed and routed timing recorded for each run replaces them.

===================================  =============  ======================================  ==========
path                                 limit, ns      estimate, ns                            margin, ns
===================================  =============  ======================================  ==========
SRAM read                            8.08           7.20 (``A_DOUT`` 6.48, 6.80 derated,    0.9
                                                    capture setup 0.30, wire 0.10)
SRAM read, SRAM clock early          8.08           7.0 (as above, ``A_CLK`` 0.5 early,     1.1
                                                    derate 0.3 on both clock paths)
SRAM input hold                      0.60 at least  0.45 (clock to output, wire)            0.15 short
raw input, pin to register           4.78           1.5 (input buffer, write-side           3.3
                                                    select, setup 1.0, offset and
                                                    derate 0.5)
raw stream outputs, clock to pin     4.78           1.2 (clock to output and wire 0.7,      3.6
                                                    offset and derate 0.5)
RGB outputs, clock to pin            4.33           1.2                                     3.1
``out_ready`` to the FIFO read side  4.33           2.1 (buffer tree to about 80 enables,   2.2
                                                    select, setup 1.6, offset and
                                                    derate 0.5)
BIST inputs, pin to register         3.88           1.1                                     2.8
``bist_rdata``, clock to pin         3.88           1.2                                     2.7
BIST staging leg, about 0.8 mm       8.08           1.5                                     6.6
BIST read-back, about 1.6 mm         8.08           2.5 (capture register, select,          5.6
                                                    north edge register)
advance and gate enables             8.08           5.0 (tree to at most 400 loads and      3.1
                                                    gate setup 2.3, the gate's early
                                                    clock 2.7)
direction vote loop                  8.08           1.5 (clock to output, two selects,      6.6
                                                    setup)
===================================  =============  ======================================  ==========

The SRAM read sets the clock. Its capture register was planned within 50 um
of the ``A_DOUT`` pins, with no logic between, and even so the read leaves
under a nanosecond. The placer puts many capture registers toward the spine,
up to 240 um from their pins, and two such wires loaded their pins over the
64 fF that the SRAM's timing view reaches (run r005). At the tree stage, an
``A_DOUT`` pin with a load over 150 um away therefore gets an sg13g2_buf_4
beside it that drives the wire (run r010: worst ``A_DOUT`` load 35.7 fF at
the typical corner). The SRAM clock pins are therefore tapped about 0.5 ns ahead of
the register tree. That moves the launch of the read earlier. It also means
that the registers driving the SRAM inputs launch 0.5 ns after the SRAM
clock, which takes the same amount off the SRAM hold of 1.05 ns (with 0.05 ns
of hold uncertainty added). The remaining hold is met by about one delay cell
on each data, mask and address pin. The SRAM inputs have a negative setup
time, so the early clock costs them nothing that matters. The sign-off run of
r003 found the worst read (``u_raw1``) at +0.77 ns, since a wire buffer on
the read data and a capture setup of 0.36 ns take 0.2 ns more than the
estimate.

The SRAM's timing view gives ``A_DOUT`` arcs from ``A_CLK`` only, so a
memory-test read, which ``A_BIST_CLK`` launches, is not timed by any check.
``A_BIST_CLK`` comes from the register tree through ``u_bist_clock_gate`` and
reaches each SRAM 0.57 to 0.65 ns after its ``A_CLK`` at the slow corner
(run r003, derated). If the access time is the same as in a functional read,
the memory-test read of ``u_raw1`` keeps about 0.2 ns. This is an estimate
and stands as an open item until the read is timed.

The port paths end or start at registers next to their pins, which keeps
their wires short. ``out_ready`` reaches only the read side of the output
FIFO, and its buffer tree is the only fanout on a port path. The memory-test
requests cross the core in two register stages after the north edge, so each
leg covers about half the distance to the farthest SRAM pin. The longest
memory-test leg is the read-back, which brings the selected capture register
to the north edge in one cycle.

The advance and the gate enables fan out from registers, one copy for each
unit, under the kit's fanout limit of 8. A clock gate sits near the root of
its part of the clock tree, so its enable must arrive before the clock
reaches the registers below it. The coarse gates take their clock less than
1 ns after the ``clk`` pin, and in run r003 they led the register that
launches their enable by 2.7 ns with the derate. The enable of
``u_back_gate`` then used 3.9 ns of the 8.08 ns. The vote loop holds only two cascaded selects and the
decision register, because the strong and weak classes of both pixels are
registered one stage earlier.

6.2 Clock tree
--------------

The clock tree is held to three figures at each corner, taken from the
``clk`` pin with an ideal edge and without derate. The register skew ``S`` is
the spread of the arrivals at the register clock pins. The SRAM lead is the
register mean less the arrival at the ``A_CLK`` pin of each SRAM, and ``L``
is the least of the eight. The insertion ``I`` is the arrival at the latest
sink, a register, ``A_CLK`` or ``A_BIST_CLK`` pin. At the slow corner the
budget follows from the paths of section 6.1.

* Lead. The lower bound of 0.40 ns comes from the SRAM input hold, which at
  0.40 ns asks 0.70 ns of each input path, of which clock to output and
  wire give 0.45 ns and a delay cell (0.64 ns at the slow corner) the rest.
  Timing alone would allow a larger lead, but each tenth of a nanosecond of
  lead puts as much delay ahead of the register tree, and with it insertion,
  so the budget ends at 0.60 ns. In release 1.4 the repeater chains, of
  sg13g2_buf_16, scaled with the corner less than the register tree did,
  and the routed lead at the typical corner came out at 0.76 of the slow
  one (run r010), so the typical budget of 0.39 ns bound at 0.51 ns of slow
  lead and the routed lead was aimed at 0.455 ns. With the chains and the
  tree both of sg13g2_buf_8 (section 5.4), the lead falls faster toward the
  fast corner. At the tree stage the fast lead came out at 0.58 of the slow
  one, against 0.66 in release 1.4 (runs r022 and r016), and the routed
  leads of release 1.4 lay 0.12 to 0.17 ns below the tree stage's at every
  corner. At an aim of 0.455 ns the fast lead would land at 0.17 to 0.22 ns
  against its floor of 0.20 ns. The routed lead is therefore aimed at
  0.535 ns, which raises the fast lead by about 0.04 ns and the typical one
  by about 0.05 ns, since the head buffers keep 0.47 and 0.67 of their slow
  delay there, and leaves the typical lead about 0.015 ns below its ceiling.
  The tree stage reads the lead with the port driver of the constraints,
  which reaches the chain heads 0.045 ns later than the tree's root, and on
  placement estimates, which put the register mean about 0.175 ns later
  than the extracted wires do (runs r010 and r011). It aims at
  0.535 - 0.045 + 0.175 = 0.665 ns.
* Insertion. A coarse gate can take its clock as early as the ``clk`` pin,
  and the register that launches its enable as late as ``I``, so the gate
  enables keep ``8.08 - 2.3 - 1.05 I``, which is positive up to
  ``I = 5.5`` ns. The budget is 5.0 ns.
* Skew. The capture register of an SRAM can lie as far below the register
  mean as ``S``, and the derate takes 5% of both clock paths, each at most
  ``I``. The read then keeps ``0.88 + L - S - 0.10 I``, so with ``L`` at
  0.40 ns and ``I`` at 5.0 ns the skew may reach 0.78 ns.

The other paths of section 6.1 do not bind. A port register stays within
0.5 ns of the mean, which sign-off checks, and with 0.25 ns of derate at
``I = 5.0`` ns the tightest port path (``out_ready``) keeps 2.0 ns. The
other register paths of the table keep at least 4.6 ns, more than skew and
derate can take. The pipeline stages were placed with an ideal clock at
+0.17 ns (run r003), so the setup repair after the tree takes up the skew on
them, and the sign-off slack judges them.

At the typical and fast corners setup has more than 2 ns to spare (run
r003), so the slow budget is scaled there by the delay of the tree against
the slow corner, 0.65 at typ and 0.50 at fast. In run r003 the register mean
fell to 0.64 and 0.45 of its slow value and the skew to 0.64 and 0.48, so the
fast factor follows the skew. Each corner is checked, because a branch whose
delay scales unlike the rest shows at one corner only. At the fast corner a register path
without logic between its flops holds while its capture clock is at most
0.19 ns later than its launch (clock to output 0.14 ns, hold time -0.10 ns,
uncertainty 0.05 ns). Hold repair gives the wider pairs a delay cell.

The budget at each corner is listed below, in ns, and the lead range holds
for every SRAM. The clock-pin slew limit at the typical corner is the one
that sign-off holds the register clock pins to, and it binds the clock-gate
and SRAM clock pins as well.

======  =============  ============  ==============  ==============
corner  register skew  SRAM lead     latest sink     clock-pin slew
======  =============  ============  ==============  ==============
slow    0.78           0.40 to 0.60  5.00
typ     0.51           0.26 to 0.39  3.25            0.150
fast    0.39           0.20 to 0.30  2.50
======  =============  ============  ==============  ==============

The project's clock-tree check measures these figures on the final layout,
one corner a session, and fails on any of them but the slew at the register
clock pins, which sign-off judges. Its figures for run r003
are listed below in ns, with the worst clock-pin slew in ps of the
registers, the clock gates and the SRAM clock pins, in that order.

======  =============  ==============  ==============  =============  ==============
corner  register skew  SRAM lead       sinks           register mean  worst slew
======  =============  ==============  ==============  =============  ==============
slow    0.730          0.417 to 0.503  2.656 to 3.506  3.160          289, 122, 47
typ     0.466          0.311 to 0.357  1.677 to 2.257  2.034          234, 82, 30
fast    0.352          0.222 to 0.252  1.154 to 1.585  1.406          196, 59, 20
======  =============  ==============  ==============  =============  ==============

Run r003 is within the budget at every corner. Its 24 register clock pins of
the plane-buffer branch over 150 ps at the typical corner (234 ps) fail
sign-off's clock check and stand in the pending list.

Run r010 missed the lead at the slow corner, with ``u_raw2`` and ``u_raw3``
at 0.367 ns, since its tree stage aimed at 0.50 ns on its own figure. Run
r012, aimed as in this section, is within budget at every corner, as listed
below in ns.

======  =============  ==============  ==============  =============
corner  register skew  SRAM lead       sinks           register mean
======  =============  ==============  ==============  =============
slow    0.732          0.460 to 0.497  2.563 to 3.365  3.059
typ     0.466          0.335 to 0.361  1.621 to 2.176  1.982
fast    0.338          0.249 to 0.264  1.116 to 1.516  1.380
======  =============  ==============  ==============  =============

The tree of sg13g2_buf_8 and sg13g2_buf_4 (section 5.4), aimed at a routed
lead of 0.535 ns, is within budget at every corner on the routed layout of
release 1.5 (runs r030 and r032, which are equal), as listed below in ns.

======  =============  ==============  ==============  =============
corner  register skew  SRAM lead       sinks           register mean
======  =============  ==============  ==============  =============
slow    0.683          0.525 to 0.569  2.584 to 3.517  3.153
typ     0.407          0.337 to 0.364  1.606 to 2.186  1.971
fast    0.269          0.225 to 0.232  1.084 to 1.461  1.316
======  =============  ==============  ==============  =============

7. Floorplan
============

7.1 Outline
-----------

The core is a rectangle of 1.4:1 with its long side south, sized for a
starting utilization of 52%, where utilization counts the macros and the
standard cells over the core area. The size follows from the areas below.

=============================================  ===========
item                                           area, mm2
=============================================  ===========
eight SRAMs, 150,102 um2 each                  1.20
placed standard cells, at about 19 um2 a cell  0.67
total                                          1.87
core at 52%                                    3.60
=============================================  ===========

A core of 2,250 by 1,605 um (3.61 mm2) has this area and aspect ratio, and
gives 51.8% with the estimate of section 8. The outline is fixed at RTL freeze
from the area measured at the first placement, which gave a core of 2,165.76
by 1,542.24 um (run r003). The positions below are those of that core.

7.2 SRAM placement
------------------

Each SRAM is 784.48 by 191.34 um and has all its pins on one long edge, on
Metal2. The eight SRAMs stand in two columns of four, one against the west
core edge and one against the east, reaching up to the north core edge. Each
column holds two channels of 138 um, which open onto the spine, the 596.48 um
of core between the columns. In a channel two SRAMs face each other, the lower
one mirrored (FS) and the upper one upright (N), so that both pin rows line
the channel. The middle two SRAMs of a column stand back to back, 10.08 um
apart. The SRAMs are only mirrored, never turned by 90 degrees. Their
positions are listed below, with the lower edge measured from the south core
edge before it is snapped to the row grid.

===========  ============  ===========  ===========  ================
west column  east column   orientation  lower edge   channel
===========  ============  ===========  ===========  ================
``u_raw0``   ``u_green0``  FS           490.80 um    lower, pins up
``u_raw1``   ``u_green1``  N            820.14 um    lower, pins down
``u_raw2``   ``u_cdiff0``  FS           1,021.56 um  upper, pins up
``u_raw3``   ``u_cdiff1``  N            1,350.90 um  upper, pins down
===========  ============  ===========  ===========  ================

The west column spans x = 0 to 784.48 um and the east column x = 1,380.96 to
2,165.44 um. A column is 1,051.44 um high, and the south band below it, which
runs the full width of the core, is about 491 um high. Once snapped to the
rows, each channel measures 137.52 um and the back-to-back gap 12.78 um.
Rows are cut 10 um short of each SRAM so that its pins keep room for access.

The capture, pack and address registers and the memory-test pin registers of
each SRAM sit in its channel, under its pins. Data flows from the raw input
pins in the south, up through the spine into the west channels, through the
window, gradient and green logic in the spine, across to the east channels,
and back down to the RGB pins. The SRAMs block Metal1 to Metal4, so signals
cross them only on Metal5, and all north-south traffic runs in the spine.

7.3 Channel routing
-------------------

Every net between a channel and the rest of the core leaves through the
channel's mouth on the spine side. The nets that cross the mouths of the two
west channels after the clock tree (run r003) are counted below, by the SRAM
pins that they serve in the channel. The east channels carry 434 (lower) and
390 (upper) nets.

==============================================================  =====  =====
nets                                                            lower  upper
==============================================================  =====  =====
capture register outputs                                        111    104
memory-test data and mask, one net a bit for both SRAMs         128    130
memory-test address and enables                                 14     14
write data and masks                                            52     60
word addresses                                                  2      15
functional enables                                              2      6
clock, the SRAM clock and the channel register trees            21     11
logic placed in the pin bands                                   124    124
total                                                           454    464
==============================================================  =====  =====

Placement keeps each channel free of logic outside two pin bands, 35 um deep
along the two SRAM pin rows, which hold the registers under the pins.

A net that reaches both channels of a column, or a channel and the south
band, is split at placement, so that a buffer in the spine drives each part
and every net crosses one mouth at most once. The memory-test data and mask
then take one net a bit in each channel.

The channel runs east to west, so these nets use the horizontal layers,
Metal1, Metal3 and Metal5, each at a pitch of 0.42 um. A channel of
137.52 um holds 327 tracks on each. The global router keeps half of Metal1,
less the cell rails, and 95% of Metal3 and Metal5, about 760 tracks at a
mouth, so the busiest mouth is about 61% full. The mouth repeaters stand in
the spine 80 um from the column, where every net of the channel turns. The
160 um of spine in front of each mouth therefore keeps the channel's share
of Metal3, while the rest of the spine and the south band keep 80% of it.
Metal2 and Metal4 run north-south to reach the SRAM pins.

7.4 Pins
--------

Both pixel streams and the clock, reset and test ports are on the south edge,
in the order of Clew-DMS interface, section 1.5. The memory-test ports are on
the north edge, over the spine only, since the SRAM columns reach the north
core edge. The east and west edges carry no pins. All pins are on Metal2.

The north edge sets the pin pitch. Its 215 memory-test pins must fit the
spine, which is 596 um wide in the floorplan of run r001 and allows 2.77 um a
pin. Rounded down to a whole number of Metal2 tracks (0.48 um), this gives
five tracks, a pitch of 2.40 um, and a row 516 um long, centered on the core,
that leaves about 40 um to each column. The south edge has room to spare and uses ten tracks, a pitch of
4.80 um. Its pins stand in three groups 48 um apart. The clock, reset and
test group is centered on the core, with the raw stream to its west and the
RGB stream to its east, so the 144 pins span about 782 um.

7.5 Power grid
--------------

The power grid uses three layers, listed below. TopMetal2 belongs to the
chip and carries nothing of the block.

=========  ==========  ===================================================
layer      direction   role
=========  ==========  ===================================================
Metal1     horizontal  cell rails along every row
Metal5     horizontal  straps over each SRAM, crossing its Metal4 pins
                       ``VDD!``, ``VDDARRAY!`` and ``VSS!``
TopMetal1  vertical    straps at about 75 um pitch over the whole core,
                       which are also the block's power pins
=========  ==========  ===================================================

The TopMetal1 straps connect to the Metal1 rails through via stacks wherever
standard-cell rows lie below them, and to the Metal5 straps over the SRAMs.
``VDDARRAY!`` joins ``VDD``. The static IR drop must stay within 3% on each
rail.

8. Size
=======

The logic of each unit is listed below, with the planning estimate beside the
count that synthesis gave at ``REFINE_PASSES`` = 1 (run r001 in runs/, each
unit counted before the netlist is flattened, ABC buffers included). The SRAM
wrappers hold the 64 capture registers of each macro.

==============================================  ========  ==========
unit                                            estimate  synthesis
==============================================  ========  ==========
``stream_input``                                900       845
``config_regs``                                 300       270
``line_buffer``                                 3,500     3,583
``window``                                      2,000     694
``gradient``                                    4,000     4,265
``direction``                                   600       1,026
``green_estimate``                              3,500     2,346
``plane_buffer``                                3,000     2,261
``vertical_pass``                               2,000     2,907
``refine_pass``, for each pass                  3,500     4,268
``false_color``                                 2,500     3,130
``stream_output``                               700       1,840
``pipeline_control``                            800       674
``bist_port``                                   1,300     1,574
``sram_512x64``, eight wrappers                 0         592
``clock_gate`` and ``reset_sync``               0         49
total at one pass                               28,600    30,324
==============================================  ========  ==========

The window keeps only the 18 samples that the gradient sums read, and the
direction unit carries the green estimate's operands through its two stages,
which moves cells between those two units and ``green_estimate``. The output
FIFO holds five beats of 75 bits in flops, which the estimate left out.

Placement adds the fanout trees that keep the clock, ``scan_en`` and the flop
resets under the kit's fanout limit, and the delay cells on the SRAM inputs
(section 6). The target of about 31,000 cells counts the placed design. A pass
adds or removes one ``refine_pass`` and three advances of depth, and it never
changes the throughput. The placed counts measured in run r001 are listed
below.

=================  =========  ==========
``REFINE_PASSES``  synthesis  placement
=================  =========  ==========
1                  30,205     33,290
2                  34,436     37,577
=================  =========  ==========

``REFINE_PASSES`` is set to 1, whose placed count comes nearest 31,000. Each
pass costs about 4,300 placed cells. At one pass the design holds 5,123 flops,
which fit the 16 scan chains of section 5.3 at 321 flops each.

The sign-off limits set ``cells`` to 62,000. That figure is not the estimate
but a ceiling, set at twice it, because synthesis settings alone (the mapping
script and the buffers that it inserts) can move the count by about half.
Sign-off's size check accepts a synthesized netlist of up to 1.5 times the
ceiling (93,000 cells). The spread was not measured on this design, whose
synthesis settings have not changed since run r001. The estimate stays at
about 31,000 placed cells, and the measured counts are compared with it:
30,205 cells from synthesis and 33,290 from placement at one pass (run r001,
above); section 9 gives the placed cells of the frozen RTL.

9. RTL freeze
=============

The RTL is frozen at commit 09aaac4. A later change needs a reason from a
report, a review or a failing test. The measured figures of the frozen RTL
at one refinement pass, synthesized and placed by the flow of release 1.9
(run r051), are listed below.

============================================  ==================
figure                                        value
============================================  ==================
standard-cell area, synthesized with scan     535,872 um2
standard-cell area, placed                    590,569 um2
placed cells                                  34,113
SRAM area, eight macros                       1,200,819 um2
============================================  ==================

The outline was sized at the first pass from a synthesized area with scan of
535,974 um2, the SRAM area and 52% starting utilization at 1.4:1. With the
row and site margins of the floorplan the die is 2,185.92 by 1,564.92 um
(3,420,790 um2) around a core of 2,165.76 by 1,542.24 um. The sign-off
configuration holds the die to this width and height, and the frozen RTL
fills 53.6% of the core after placement.

10. Power
=========

The power targets count the standard cells only, at the typical corner
(1.20 V, 25 C), as the sign-off power check gives them on the final netlist
with its extracted parasitics and the activity of the testbench's three
runs: the sustained workload for full load, the idle run with the clock
running and no pixels, and the paced run at 1080p30. The SRAMs are left out.
The ratios come from the requirements, and the three ceilings are the
targets of release 1.5, set below the figures of release 1.4 (run r016) to
recover the power of the clock tree, and they hold for release 1.6.

=========================  =================  ==================  ==================  ==================
figure                     target             release 1.4 (r016)  release 1.5 (r032)  release 1.6 (r037)
=========================  =================  ==================  ==================  ==================
full load                  at most 62.0 mW    66.36 mW            48.00 mW            48.02 mW
idle                       at most 5.5 mW     8.66 mW             4.83 mW             4.83 mW
1080p30, paced             at most 25.0 mW    29.31 mW            20.46 mW            20.47 mW
idle of full load          at most 15%        13.0%               10.1%               10.1%
1080p30 of full load       at most 45%        44.2%               42.6%               42.6%
=========================  =================  ==================  ==================  ==================

The project's power check holds each run to its ceiling and the two ratios
to their limits, and it fails on the figures of release 1.4. The Clew-DMS
power document gives the breakdown of each load by group, clock-tree level
and unit.

11. Spare cells
===============

From release 1.6 the layout carries clusters of spare cells in its base
layers, so that a logic fix after the base layers are made needs new metal
and via masks only. Section 11.5 gives the flow stage that makes such a fix.

11.1 Cluster contents
---------------------

The functions of a cluster are those most used in the synthesized netlist of
release 1.5 (run r032), which a fix of the same logic would need again.
Each cluster holds two flops and two MUX2, so that a new register with an
enable of its own fits one cluster, the strong buffer drives a repair wire
across the spine or along a channel, the delay cell repairs the hold of a
new register pair or SRAM input, and the antenna diode protects a long
repair wire, since an ECO adds no cell. Each cluster holds the cells below,
31 cells of 413.7 um2.

========================  =====  ==========================================  ==============
cell                      count  use in the synthesized netlist              area, um2
========================  =====  ==========================================  ==============
``sg13g2_nand2_1``        3      5,952 (7,607 with the 2X drive)             7.26 each
``sg13g2_inv_1``          2      2,853                                       5.44 each
``sg13g2_o21ai_1``        2      2,494                                       9.07 each
``sg13g2_nor2_1``         2      2,312                                       7.26 each
``sg13g2_a21oi_1``        2      1,775                                       9.07 each
``sg13g2_nand3_1``        1      1,513                                       9.07
``sg13g2_xnor2_1``        2      1,348                                       14.52 each
``sg13g2_xor2_1``         1      464                                         14.52
``sg13g2_a22oi_1``        1      324                                         10.89
``sg13g2_mux2_1``         2      167, and the hold loop of a new enable      18.14 each
``sg13g2_buf_8``          1      235, the repair buffer                      23.59
``sg13g2_dlygate4sd3_1``  1      the hold cell of placement and the ECO      16.33
``sg13g2_antennanp``      1      the antenna diode of routing                5.44
``sg13g2_sdfrbpq_1``      2      5,123, every register                       63.50 each
``sg13g2_tielo``          7      ties of the inputs                          7.26 each
``sg13g2_tiehi``          1      tie of the flops' resets                    7.26
========================  =====  ==========================================  ==============

The kit's fanout limit of 8 holds for a tie cell too, so the 54 tied inputs
of a cluster are spread over seven tie-low cells, each serving whole cells,
and one tie-high cell holds both flop resets inactive. No tie cell serves
another cluster, and a fix that cuts one tie connection leaves every other
spare tied. A constant 1 for a fix comes from a spare inverter on a tie-low
net.

The clusters hold no clock gate. A new register with an enable of its own is
made with a spare MUX2 as a hold loop on an existing leaf of the gated clock
whose enable contains it, since a new gate would add a branch that the tree
was never balanced for (section 5.4). The flop resets to 0 only, so a
register that resets to 1 takes an inverter on each side.

11.2 Placement
--------------

The clusters are placed in the ECO stage, after the hold repair and ahead
of its last routing, on a grid of centres. Each cluster is drawn as three
adjoining rows, about 42 um long, with one free site between cells, and
every other cell is locked while the spares are legalized into the free
sites nearest their places. The spares are then fixed, and their tie nets
are routed with the nets of the hold repair. Placed ahead of the logic, the
clusters moved the tree builder's clock gates and spread the register clock
arrivals over 0.89 ns at the slow corner, against the budget of 0.78 ns
(run r034). Placed after the clock tree, they took free sites that the
repairs of global routing had used, and the hold repair then needed 297
buffers against 35, whose routing stopped on an SRAM pin without an access
point (run r035). Placement, the clock tree, routing and every repair are
therefore built without them. The grid is densest where the
data path runs. Its centres are given in die coordinates, whose core starts
at x = 10.08 and y = 11.34 um.

==============  ========  ==========================================  ============
region          clusters  centres (um)                                worst reach
==============  ========  ==========================================  ============
south band      26        x = 360 to 2,120 every 220 at y = 80 and    179 um
                          420, x = 470 to 2,010 every 220 at y = 250
central column  18        x = 900, 1,093 and 1,286 at y = 590 to      186 um
                          1,490 every 180
channels        12        three in each of the four channels, at      190 um
                          x = 140.8, 402.3 and 663.8 um (west) and
                          1,521.8, 1,783.3 and 2,044.8 um (east),
                          halfway between the channel's pin bands
total           56        1,736 cells, 23,166 um2
==============  ========  ==========================================  ============

The worst reach of a region is the largest distance (x plus y) from any
point where its logic can sit to the nearest cluster centre: the south band
from x = 350 to 2,060 um, the central column from 10 um beside the SRAMs,
and both pin bands of every channel over its whole length. The south band
west of x = 350 um and east of x = 2,060 um holds no logic in the layouts of
releases 1.5 and 1.6 and gets no cluster. A register placed there would fail
the reach target below. The channel clusters stand in the middle of the
channel, which the placement keeps free of logic (the keep-out between the
pin bands of section 7.3), and the keep-out is opened under each of them
before they are legalized, so they keep their drawn shape.

The targets of the spares, measured by the project's own check on the final
layout of a release, are listed below. A cluster is complete while none of
its cells is used, so the reach target holds for a release layout and is
reported, not required, after an ECO.

======================================================  ==================
figure                                                  target
======================================================  ==================
reach, each register to the centre of a complete        at most 200 um
cluster (x plus y)
spare area of the placed standard-cell area             at least 1.5%
spares in the final netlist                             every one
======================================================  ==================

11.3 Tie-off and protection
---------------------------

Every spare input is tied through a tie cell of its own cluster, never to a
rail. Outputs are left open. The spare flops' clock, data, scan enable and
scan input are tied low and their reset high, so they are on no scan chain
and on no leaf of the clock tree, and draw leakage only.

The spares are fixed and marked do-not-touch in the database, with their tie
nets. Every repair of the flow, the scan stitching and the clock tree run
before the spares exist, so the chains, the reset tree and the clock tree
reach no spare, and the do-not-touch marks keep later repairs, such as a
metal-only ECO's own, from moving, resizing or using them.

11.4 Counting
-------------

The project's own checks count the spares apart from the design's cells. The
gated-flop figure of section 5.1 counts the 112 spare flops as not gated, and
the flow's setup check lists their tied clocks apart from unclocked
registers. The final netlist holds every spare cell. Where sign-off's
structure check reads an open spare output or a tied spare input as a fault,
its allow list names the spare cells and gives the reason.

11.5 Metal-only ECO
-------------------

A fix after the base layers is made by a scripted stage on the released
layout, in metal and vias alone. Its input is a change of the RTL, kept as a
patch that the stage applies to a copy, with a list of the netlist points
that the change touches: registers whose next state changes, new registers
with the register whose clock and reset they share, and changed outputs.

1. The cone of each point is rebuilt from its stop points (registers,
   primary inputs and macro outputs) by synthesis onto the cluster's cell
   kinds alone. The cone is rebuilt whole, so a point whose cone reaches
   deep logic must be listed nearer to the change.
2. Each gate of the patch is mapped onto a free spare of its kind near the
   pins that it connects. The stage fails when no free spare of a kind lies
   within 400 um (x plus y) of those pins. A new register takes a spare flop,
   whose clock joins the nearest leaf of its reference register's clock that
   drives fewer than eight pins, and whose reset joins the nearest branch of
   that register's reset with fewer than eight pins, so that no net exceeds
   the kit's fanout limit.
3. The D pin of each changed register and the input of each changed
   output's port buffer are cut from their old nets and joined to the patch,
   the spare pins in use are cut from their ties, and nothing else is
   disconnected. The old drivers stay in place with their inputs driven. No
   instance moves, is resized, added or removed. The changed nets, and the
   existing nets that the patch taps, are routed again incrementally, with
   the router's own antenna repair by layer, and a spare antenna diode joins
   a net that this repair leaves open.
4. The GDS is streamed again. Fill below Metal1 (Activ) depends on the cell
   outlines alone and is unchanged, while the metal fill is redrawn around
   the changed wires.
5. The patched netlist is proved equivalent to the changed RTL, with
   ``scan_en`` and ``test_mode`` held at 0. Every register of the RTL must
   match one flop of the netlist, and only unused spare flops may stay
   unmatched. Each register's next state, clock and reset, every output and
   every SRAM input are compared. A proof that does not finish fails, and a
   patch with one wrong connection must fail it.
6. The ECO's GDS is compared with the base release for every layer below
   Metal1, and any XOR area fails.
7. The ECO has its own sign-off configuration with the same limits and a
   frozen table against the release, which allows the rewired pins only. Its
   layout checks, timing at every corner and the project's clock-tree check
   are run on the patched layout.

A new register stays off the scan chains, at the cost of its own scan
coverage, since the spare flops keep their scan input and enable tied.
Stitching it in would cut a chain net in metal and is not part of the stage.
The layers of step 6 are those that the kit's layer table places below
Metal1. Section 11.6 lists them.

11.6 Base layers
----------------

The base-layer comparison of section 11.5 splits the kit's layers by number
into two groups, read from the kit's layer properties and connectivity at
every run and committed as a generated list. The metal group is Metal1 and
every via and metal above it, 13 layer numbers. Every other layer of the
kit is a base layer and is compared with all its datatypes, 112 layer
numbers with 261 defined layer and datatype pairs. This is wider than the
front-end layers alone, since it also holds the kit's markers and its upper
layers that are not routed, none of which a metal-only change may alter. A
layer number in neither group fails the comparison.

The base layers that hold shapes in the release layout are listed below.

===============  ======  ==============================================
layer            number  content
===============  ======  ==============================================
Activ            1/0     cell diffusion
Activ fill       1/22    fill, drawn from the cell outlines alone
GatPoly          5/0     cell gates
Cont             6/0     contacts
pSD              14/0    p+ implant
DigiBnd          16/0    digital boundary of the cells
SRAM             25/0    SRAM marker of the macros
NWell            31/0    n-well
TEXT             63/0    labels, compared by string and position
Recog            99/31   recognition marker of the macros
prBoundary       189/4   cell boundaries
===============  ======  ==============================================

The XOR compares merged shapes, so a base shape that is duplicated or cut
in another way with the same outline is not seen, and labels are compared
by string, orientation and position only.

12. Speed grades
================

12.1 Grades
-----------

The macro has two speed grades on one layout, with the same outline, pins,
pin order and hand-off views. The chip sets the grade by the clock it
drives into ``clk``. The layout is closed at the faster grade's period and
judged by sign-off at both, and the functional SDC reads the period of the grade
from ``FUNC_PERIOD_NS``, which defaults to 8.333 ns.

=======  ==========  =============  ================  ==========================
grade    period, ns  pixel rate     video carried     sign-off configuration
=======  ==========  =============  ================  ==========================
120 MHz  8.333       240 Mpixel/s   up to 1080p100    clew_dms
133 MHz  7.5         266 Mpixel/s   1080p120 at 94%   clew_dms_133
=======  ==========  =============  ================  ==========================

The stream and memory-test ports keep their budgets in ns at both grades.
The budgets that the SDC takes from the period are listed below for the
133 MHz grade. The shift mode keeps its 40 ns period.

===============================  ==================  ==================
budget                           120 MHz             133 MHz
===============================  ==================  ==================
scan chain ports, 40% each way   3.33 ns             3.00 ns
``rst_n`` to every reset pin     4.17 ns             3.75 ns
===============================  ==================  ==================

The interface is the same at both grades: the stream protocol at both
ports, the memory-test read latency of six cycles, the latency bound of
four line times plus 32 clocks and two pixels a clock. No register is
added near a port.

12.2 Release 1.6 at 7.5 ns
--------------------------

Release 1.6's layout, timed at 7.5 ns before any change (run r040), fails
setup on 63 endpoints at the slow corner, by class as below. The
memory-test read has no arc in the SRAM view and is timed by the project's
own script, with the functional access time assumed.

======================================  =========  ===========
class                                   endpoints  worst, ns
======================================  =========  ===========
functional SRAM read                    25         -0.257
memory-test read                        512        -0.638
``out_ready`` to the FIFO read side     34         -0.339
clock-gate enables                      0          +3.331
direction vote loop                     0          +5.176
port paths                              0          +0.902
remaining register paths                4          -0.261
======================================  =========  ===========

No class calls for a change of the RTL. The reads are fixed in the clock tree, and the other paths by
the repair that the faster period asks of every stage of the flow.

12.3 Path budgets at 7.5 ns
---------------------------

As in section 6.1, the budgets apply at the slow corner with a 5% derate.
The period less the setup uncertainty leaves 7.25 ns. The capture offset
``C`` of an SRAM is the clock arrival of its earliest capture register less
the later of its ``A_CLK`` and ``A_BIST_CLK`` arrivals, from the ``clk`` pin
with an ideal edge. The read of section 6.2 keeps ``0.05 + L - S - 0.10 I``
at 7.5 ns, where ``L - S`` is the offset of the worst capture register from
``A_CLK``, and this goes negative with release 1.6's tree. In r040 the
memory-test read of ``u_raw2``, whose offset was -0.024 ns, kept
-0.638 ns, with up to 0.65 ns of wire and three sg13g2_buf_4 between
``A_DOUT`` and the register, so that read keeps about ``-0.61 + 0.95 C``.
The constant differs by SRAM with its read wires and with the share of
the tree that the two clocks have in common, and on r040's worst SRAM the
functional read kept 0.38 ns more than the memory-test read. The table
lists the budgets at 7.5 ns.

===================================  =========  ========================================  ==========
path                                 limit, ns  estimate at 7.5 ns                        margin, ns
===================================  =========  ========================================  ==========
memory-test read                     7.25       ``-0.61 + 0.95 C`` of slack, C = 0.85     +0.20
SRAM read from ``A_CLK``             7.25       as above, ``A_CLK`` 0.62 ns earlier       +0.79
``out_ready`` to the FIFO read side  2.72 from  3.06 in r040, of which 1.68 in five       -0.34, fixed
                                     the pin    sg13g2_buf_1/2 and 0.59 hold delay        by repair
capture register to its loads        7.25       1.16 ns left in r040, less the offset     +0.16, before
                                                added (about 1.0 ns)                      repair
advance and gate enables             7.25       ``7.25 - 2.3 - 1.05 I``, I at most 4.6    +0.12
direction vote loop                  7.25       1.5                                       5.75
BIST read-back, about 1.6 mm         7.25       2.5 after the later capture clock         3.7
===================================  =========  ========================================  ==========

The reads are therefore captured late by design. Each SRAM's capture gate
(``u_capture_gate``) drives its 64 registers through a chain of
sg13g2_buf_2, which the tree stage adds one buffer at a time after the
branch balancing and before the ``A_CLK`` chains, until ``C`` reaches
0.80 ns at the slow corner on placement estimates. The later launch at
that point is ``A_BIST_CLK``, so the offset is sized on the memory-test
read, which binds. Aimed at 0.85 ns, the routed offsets came out 0.04 ns
below to 0.25 ns above their estimates (run r041, 0.838 to 1.159 ns), the
memory-test read kept +0.484 ns with the fill, and the highest offset left
a path from ``u_raw3``'s capture registers +0.006 ns with the fill, hence
the lower aim. Aimed at 0.80 ns, the routed offsets still came out up to
0.32 ns above the aim (run r042), and up to 0.39 ns above it with the
fill in run r047, where the tree stage's figures were 0.821 to 0.875 ns. The ECO stage therefore reads each offset on the
extracted wires at the slow corner, with the fill, and takes the buffer
next to the capture gate out of any chain whose offset is over 1.05 ns,
one at a time, as long as the offset stays over 0.75 ns. The margins of
0.05 ns cover the fill and the rerouted net of the gate. The capture registers' hold is not at risk, since
``A_DOUT`` changes no earlier than 2.32 ns after ``A_CLK`` at the fast
corner. The branch rules of section 5.4, which compare each branch with
the latest register and shorten chains above late registers, run before
the capture chains are added and so leave them alone. A scan link from a
register on the tree into a capture register needs about 1 ns of hold
delay, which the tree stage's hold repair adds (1,595 hold buffers in run
r041 against 1,239 in release 1.6). The scan stage keeps the capture
registers off both ends of every chain, since there they would be port
registers of ``scan_in`` or ``scan_out``, which sign-off holds within
0.5 ns of the register mean (four of them at 1.118 ns in run r041). The memory-test
read keeps its six cycles, because the capture clock stays within the
cycle after the read. The flow's copy of the SRAM view carries an
``A_DOUT`` arc from ``A_BIST_CLK`` equal to the one from ``A_CLK``, so its
repairs and its ECO stage time the memory-test read, with the fill too.

``out_ready`` stays combinational into the output registers' enables
(design review R1), so the fix lies in its fanout. The flow times at
7.5 ns from placement on, and its setup repair then rebuilds the tree of
weak buffers toward the enables. The output registers took their clock
0.45 ns ahead of the port budget's reference in r040, within the 0.5 ns
that sign-off allows. The remaining register paths are high-fanout
selects built of sg13g2_buf_1 by placement's repair, which the same repair
takes up.

12.4 Clock-tree budgets at 7.5 ns
---------------------------------

The lead and skew budgets of section 6.2 stand at both grades. The lead
comes from the SRAM input hold, which the period does not change, and the
skew is taken without the capture registers, which are clocked apart by
design and have a row of their own. The latest sink binds the gate
enables at ``7.25 - 2.3 - 1.05 I``, positive up to ``I = 4.69`` ns, so the
budget is 4.60 ns at the slow corner, scaled by 0.65 and 0.50 at the
typical and fast corners as in section 6.2. The capture offset holds the
memory-test read at the slow corner from below and the capture registers'
loads from above. At the typical and fast corners the reads keep over
2 ns, so only the upper bound stands there. The budgets are listed below
in ns, with those of the 120 MHz grade where they differ.

======  =============  ============  ============  ==============  ==============
corner  register skew  SRAM lead     latest sink   capture offset  capture offset
                                                   at 133 MHz      at 120 MHz
======  =============  ============  ============  ==============  ==============
slow    0.78           0.40 to 0.60  4.60 (5.00)   0.70 to 1.10    -0.30 to 1.10
typ     0.51           0.26 to 0.39  3.00 (3.25)   0.00 to 1.10    -0.30 to 1.10
fast    0.39           0.20 to 0.30  2.30 (2.50)   0.00 to 1.10    -0.30 to 1.10
======  =============  ============  ============  ==============  ==============

The lower bound at 120 MHz follows release 1.6, whose offsets lay between
-0.22 and +0.14 ns at the slow corner with the memory-test read at
+0.195 ns (run r037). The 512 later capture registers move the register
mean by about a tenth of their offset. The lead stays defined against the
mean of every register, which the port budgets also use, and the
``A_CLK`` chains are aimed after the capture chains, against the moved
mean, so the typical ceiling of 0.39 ns holds at both grades. The
registers that drive the SRAM inputs then lead the moved mean by about
0.09 ns at the slow corner, and that much more SRAM input hold falls to
the flow's hold repair, which sign-off's hold check judges. Aimed at
0.665 ns on estimates, the routed leads of run r041 came out 0.084 ns
below to 0.027 ns above the tree stage's figures, by channel, and reached
0.682 ns at the slow corner and 0.440 ns at the typical one. The tree
stage therefore aims at 0.57 ns on its estimates. The project's
clock-tree check takes the grade from the SDC's period and holds each
figure at every corner.

The routed layout of release 1.9 (run r051) gave the figures below, in ns,
with the capture registers apart from the register skew. The ECO's trim
took eight buffers out of four capture chains, and its clock balance took
one chain buffer out and put four buffers in (section 5.5). Every figure is
within its budget at both grades.

======  =============  ==============  ==============  ==============  =============
corner  register skew  SRAM lead       capture offset  sinks           register mean
======  =============  ==============  ==============  ==============  =============
slow    0.587          0.477 to 0.566  0.881 to 1.083  2.743 to 4.193  3.309
typ     0.339          0.315 to 0.372  0.547 to 0.681  1.702 to 2.604  2.074
fast    0.233          0.206 to 0.252  0.352 to 0.476  1.141 to 1.728  1.393
======  =============  ==============  ==============  ==============  =============

12.5 Targets
------------

At 133 MHz the targets are those of the 120 MHz grade at 7.5 ns: sign-off
pass of ``clew_dms_133``, setup of at least +0.05 ns with the fill drawn
in (which the project's fill check holds at both grades), the memory-test read at least +0.05 ns with the fill drawn in (an
estimate, with the functional access time assumed), hold at every corner,
the clock tree of section 12.4, port-register skew of at most 0.5 ns and
clock-pin slew of at most 150 ps at the typical corner. The same layout
keeps every target of release 1.6 at 120 MHz.

Power scales with the clock. At 133 MHz release 1.6's figures (run r037)
give about 53.3 mW at full load, 5.4 mW idle and 22.7 mW paced. The paced
run keeps its clocks per pixel, so at 133 MHz it stands for about
1080p33, a heavier load than 1080p30. The power targets of each grade are
listed below, standard cells at the typical corner.

=========================  ==================  ==================
figure                     120 MHz             133 MHz
=========================  ==================  ==================
full load                  at most 62.0 mW     at most 62.0 mW
idle                       at most 5.5 mW      at most 6.0 mW
paced                      at most 25.0 mW     at most 27.5 mW
idle of full load          at most 15%         at most 15%
paced of full load         at most 45%         at most 45%
=========================  ==================  ==================

Both grades keep IR drop of at most 3%, at least 90% of the flops gated
with the spare flops counted as ungated, the spare cells of section 11 and
at most 62,000 cells.
