Algorithm
=========

This chapter gives every rule that the reference model and the RTL share. The results at the pixel output are bit-exact against the model for every mode, setting and picture height.

Coordinates
-----------

The engine works in window coordinates. A window column ``x`` runs from 0 to 271, and window word ``w = x / 8`` from 0 to 33. The engine's stripe is columns 16 to 255. Window block ``b`` covers columns ``8b`` to ``8b + 7``, so blocks 2 to 31 are the 30 stripe blocks and blocks 1 and 32 are the margin blocks that are searched. Picture lines ``y`` run from 0 to ``H - 1``, where ``H = 8 R`` and ``R`` is the number of block rows (register ``ROWS``). Block row ``n`` covers lines ``8n`` to ``8n + 7``.

The edge flags in ``CTRL`` say whether the window reaches past the picture's left or right edge. They give the valid column range:

========================  ==========================
setting                   valid columns
========================  ==========================
no flag                   ``lo = 0``, ``hi = 272``
``left_edge``             ``lo = 16``
``right_edge``            ``hi = 256``
========================  ==========================

A luma pixel ``(x, y)`` is valid when ``lo <= x < hi`` and ``0 <= y < H``. A chroma pixel ``(cx, cy)`` is valid when ``lo/2 <= cx < hi/2`` and ``0 <= cy < H/2``. The window is the only source of pixels, so a column outside 0 to 271 is never valid.

A block is searched when it is one of blocks 1 to 32 and it has at least one valid column. With ``left_edge`` set, block 1 lies wholly outside the picture and is not searched. With ``right_edge`` set, block 32 is not searched. The first and last searched blocks are called ``bfirst`` and ``blast``.

Block search
------------

Each searched block gets a forward and a backward search. The forward search takes the block from the previous frame P as the current block and searches the next frame N. The backward search takes the block from N and searches P. Both searches follow the same rules.

Candidates and cost
~~~~~~~~~~~~~~~~~~~

The per-pixel validity masks and the MAD normalized by a Q15 reciprocal table follow N. Beucher, *Conception et mise en oeuvre de processeurs configurables pour la conversion de taux de trames vidéos avec compensation de mouvement* (École Polytechnique de Montréal, 2007), section 3.2.3, which handles the picture's borders this way.

A candidate is an integer vector ``(dx, dy)``. For current pixel ``(x, y)`` of block ``(b, n)`` the reference pixel is ``(x + dx, y + dy)``. Current pixels of a searched block are always valid. The pair counts when the reference pixel is valid. With ``count`` the number of counted pairs (0 to 64) and ``SAD`` the sum of absolute differences over them:

* ``MAD = (SAD * RECIP[count]) >> 15``, with ``RECIP[0] = 0`` and ``RECIP[k] = floor(32768 / k)`` for ``k`` from 1 to 64. MAD never exceeds 255.
* A candidate is eligible when ``count > 0``, ``|dx| <= 16``, ``|dy| <= 6`` and it lies inside its pass's range (below).

Order of candidates
~~~~~~~~~~~~~~~~~~~

The search keeps a running winner ``(v, m)``, which starts as the zero vector with MAD 255 and no candidate found. Candidates are taken in the order below. An eligible candidate replaces the winner when no candidate has been found yet or its MAD is strictly less than ``m``, so the first minimum in this order wins.

1. Predictors, in this order: left, top, top-right, zero.

   * left: this direction's raw vector of block ``(b - 1, n)``, or the zero vector when ``b - 1`` is not searched.
   * top: this direction's raw vector of block ``(b, n - 1)``, or the zero vector when ``n = 0``.
   * top-right: this direction's raw vector of block ``(b + 1, n - 1)``, or the zero vector when ``n = 0`` or ``b + 1`` is not searched.
   * zero: ``(0, 0)``.

2. Horizontal pass around the winner ``(cx, cy)`` after step 1: ``(dx, cy)`` for ``dx`` from -16 to 16 in increasing order. The pass range is ``|dx - cx| <= 16``.

3. Vertical pass around the winner ``(cx, cy)`` after step 2: ``(cx, dy)`` for ``dy`` from ``cy - 6`` to ``cy + 6`` in increasing order. The pass range is ``|dy| <= 6``.

The final winner is the block's raw vector and MAD for that direction. A block with no eligible candidate keeps the zero vector and MAD 255. A searched block always has the zero predictor eligible, so this happens only when the rules change.

Vector post-processing
----------------------

Each stripe block ``(b, n)`` (blocks 2 to 31) is post-processed once all the raw vectors that it reads exist. A neighbour is addressed with its column clamped to ``bfirst`` to ``blast`` and its row clamped to 0 to ``R - 1``, so that a neighbour outside the searched blocks or the picture's block rows is replaced by the nearest searched block.

Median
~~~~~~

The filtered forward vector ``f = (fx, fy)`` takes, for each component separately, the median of the nine raw forward vectors of blocks ``(b + i, n + j)`` with ``i`` and ``j`` from -1 to 1. The filtered vector is stored beside the raw vectors, so a median always reads raw neighbours.

Consistency check
~~~~~~~~~~~~~~~~~

The filtered vector lands on block ``lb = floor((8b + 4 + fx) / 8)`` of row ``ln = floor((8n + 4 + fy) / 8)``, clamped as above. With ``u = (ux, uy)`` the raw backward vector of the landing block, the error is ``e = |fx + ux| + |fy + uy|``.

Classifier
~~~~~~~~~~

With ``mf`` and ``mb`` the block's own forward and backward MADs, and ``CONS`` and ``OCC`` the thresholds of register ``THRESH``:

=========  ==========================================================
class      condition, first match
=========  ==========================================================
normal     ``e <= CONS``
covered    ``mf >= mb + OCC``
uncovered  ``mb >= mf + OCC``
normal     otherwise
=========  ==========================================================

The sums ``mb + OCC`` and ``mf + OCC`` are taken without overflow (9 bits).

Compensation
------------

Each stripe block is compensated along its filtered forward vector ``f`` at phase ``a / 4``, where ``a`` is 1, 2 or 3.

Sampling
~~~~~~~~

A sample at quarter-pel position ``(qx, qy)`` of a plane takes ``x0 = qx >> 2``, ``u = qx & 3``, ``y0 = qy >> 2`` and ``t = qy & 3`` (arithmetic shifts), and the four pixels ``A = (x0, y0)``, ``B = (x0 + 1, y0)``, ``C = (x0, y0 + 1)`` and ``D = (x0 + 1, y0 + 1)``. Each coordinate of each pixel is first clamped into that plane's valid range. The sample is::

    ((4 - u)(4 - t) A + u (4 - t) B + (4 - u) t C + u t D + 8) >> 4

Positions
~~~~~~~~~

For luma pixel ``(x, y)`` of the block, the P sample is at ``(4x - a fx, 4y - a fy)`` and the N sample at ``(4x + (4 - a) fx, 4y + (4 - a) fy)``.

A block's chroma covers ``cx`` from ``4b`` to ``4b + 3`` and ``cy`` from ``4n`` to ``4n + 3`` in each of Cb and Cr. Its P sample is at ``(4cx + ((-a fx) >>> 1), 4cy + ((-a fy) >>> 1))`` and its N sample at ``(4cx + (((4 - a) fx) >>> 1), 4cy + (((4 - a) fy) >>> 1))``, where ``>>>`` is the arithmetic shift.

Blend
~~~~~

The output pixel is ``(wp * Ps + wn * Ns + 8) >> 4`` with weights in sixteenths:

==========  ============  ============
class       ``wp``        ``wn``
==========  ============  ============
normal      ``16 - 4a``   ``4a``
covered     16            0
uncovered   0             16
==========  ============  ============

Modes
-----

======================  ========================================================================
mode                    output per stripe block
======================  ========================================================================
3D                      one blended block at phase ``a`` = ``CTRL.phase`` (1 to 3; 0 counts as 2)
2D interpolation        three blended blocks, at ``a`` = 1, 2 and 3 in turn
2D pass-through         one block of P's pixels, unchanged; nothing is searched
======================  ========================================================================

Reach
-----

The rules above bound what each step reads, and the memory plan follows from them.

=======================  ==================================  =============================
step, block row ``n``    luma lines                          window words of block ``b``
=======================  ==================================  =============================
search                   ``8n - 6`` to ``8n + 13``           ``b - 2`` to ``b + 2``
compensation             ``8n - 5`` to ``8n + 12``           ``b - 2`` to ``b + 2``
compensation, chroma     chroma ``4n - 3`` to ``4n + 6``     chroma word ``(b - 2) / 2`` to ``(b + 2) / 2``
=======================  ==================================  =============================

Lines and columns outside the picture are replaced by the rules above, so their memory contents are never used.
