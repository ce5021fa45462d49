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
                   rounds half up; ``rnd(x, 0)`` is ``x``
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
are mirrored in the same way: plane row -1 is plane row 1, plane row H is plane
row H-2, plane column -1 is plane column 1 and plane column W is plane column
W-2. Planes are mirrored as computed, never recomputed from mirrored raw
samples.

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
neighbors, ``M = med3(X(c-1), X, X(c+1))``. When ``|X - M| > TF`` the value
becomes ``M``; otherwise it is kept. Known values pass unchanged. The output
pixel is then reconstructed.

::

  R = sat12(G + DR)
  B = sat12(G + DB)

At a red site ``R`` equals the raw sample, and at a blue site ``B`` does.

3. Pipeline
===========

3.1 Lock-step advance
---------------------

The datapath is a lock-step pipeline. One registered signal, the advance,
moves every stage together, and it is raised only when a beat enters the
pipeline (an input beat, or a beat of a flush line) and the output FIFO has
room for it. Every stage carries a valid bit, kept in ``pipeline_control``.
A stage loads when the pipeline advances and either its input or its own
content is valid, so that the last beats of a frame are pushed out by empty
advances. ``pipeline_control`` computes this load condition one cycle ahead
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
``gradient``            3       ``GH`` and ``GV`` of both pixels
``direction``           2       classes, then the vote loop
``green_estimate``      4       ``G`` and ``K`` of both pixels
``plane_buffer``        3       plane SRAMs, plane rows ``r-1`` to ``r+1``
``vertical_pass``       2       first estimates of ``DR`` and ``DB``
``refine_pass``         3 each  one refinement pass
``false_color``         4       median, reconstruction, output flags
``stream_output``       (FIFO)  four-beat output FIFO and output registers
======================  ======  ==================================================

The pipeline depth from the line buffer input to the FIFO write is
``23 + 3 * REFINE_PASSES`` advances.
