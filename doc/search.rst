Search program
==============

Each partition searches one block against the windows of two references.
This page defines the search exactly. The reference model in ``model/`` and
the RTL follow it bit for bit.

Terms
-----

``C`` is ``CANDIDATES`` (6 to 10, 6 as built) and ``H = C / 2``, rounded
down. A window is 80 samples by 48 rows of 8-bit luma, ``W[y][x]``. The
source block is 16 by 16 samples ``S[r][j]``, each bits 9:2 of the 10-bit
input sample. A candidate is a window offset ``(x, y)`` with ``0 <= x <= 64``
and ``0 <= y <= 32``. Its SAD is::

    SAD(x, y) = sum over r, j in 0..15 of |W[y + r][x + j] - S[r][j]|

A group is ``C`` horizontally adjacent candidates ``(x0 + i, y)``, ``i = 0
.. C-1``, with ``0 <= x0 <= 65 - C``. It is read as rows ``y`` to ``y + 15``
of the span ``x0`` to ``x0 + C + 14``, one row a cycle, so every read lies
inside the window.

Evaluating a point ``(qx, qy)`` means: skip it when ``qx`` is outside 0..64
or ``qy`` is outside 0..32, and otherwise evaluate the group at ``x0 =
clamp(qx - H, 0, 65 - C)``, row ``qy``.

Cost and selection
------------------

For the block at ``(bx, by)`` with window origin ``(wx, wy)`` and predictor
``(px, py)`` of the reference, candidate ``(x, y)`` has the vector ``v = (wx
+ x - 16 bx, wy + y - 16 by)`` and the cost::

    cost = SAD + LAMBDA * (bits(v.x - px) + bits(v.y - py))
    bits(d) = 2 * floor(log2(u + 1)) + 1,  u = 2d - 1 for d > 0, else -2d

so ``bits(0) = 1``, ``bits(1) = 3``, ``bits(-1) = 3``, ``bits(2) = 5``. The
predictor here is the unclamped one from the descriptor.

A group's best is its lowest cost, and on equal costs the lowest ``i``. The
running best of a reference starts at no candidate and is replaced only by a
strictly lower cost, so on equal costs the candidate evaluated first wins.
Groups are folded into the running best in program order.

Program
-------

The program runs for each reference on its own. A stage's points are all
taken relative to a centre fixed at the start of the stage, so the groups of
one stage do not depend on each other.

1. Start. The start point is the predictor's window offset clamped into the
   search range, ``s = (clamp(16 bx + px - wx, 0, 64), clamp(16 by + py -
   wy, 0, 32))``. Evaluate ``s``. Then evaluate the zero vector's offset
   ``z = (16 bx - wx, 16 by - wy)`` when it is inside the range. Because
   ``s`` is always inside, every block has a best.
2. Expansion, around the best ``e`` after the start stage. For ``d`` = 1, 2,
   4, 8, 16 in turn, evaluate ``e`` plus each offset of the pattern for
   ``d``. ``best_distance`` starts at 0 and is set to ``d`` whenever a group
   of distance ``d`` replaces the running best.

   * ``d`` = 1, 2, 4: ``(0, -d)``, ``(-d, 0)``, ``(d, 0)``, ``(0, d)``
   * ``d`` = 8, 16: ``(0, -d)``, ``(-d/2, -d/2)``, ``(d/2, -d/2)``,
     ``(-d, 0)``, ``(d, 0)``, ``(-d/2, d/2)``, ``(d/2, d/2)``, ``(0, d)``

3. Raster, only when ``best_distance >= 8``. For row ``y`` = 0, 4, ... 32,
   and for ``k`` = 0 to ``K - 1``, evaluate the group at ``x0 = min(k C, 65 -
   C)``, row ``y``, where ``K = min(ceil(65 / C), 9)``. With ``C < 8`` the
   raster covers only ``x0`` below ``9 C``, to keep the bound below.
4. Refinement, at most four rounds. Each round takes the running best ``c``
   as its centre and evaluates ``c`` plus ``(0, -2)``, ``(0, -1)``, ``(-H,
   0)``, ``(C - H, 0)``, ``(0, 1)``, ``(0, 2)``. The search ends after a round
   in which the running best did not move, or after the fourth round.

The result of a reference is its running best: vector, cost and SAD.

Bound
-----

A reference evaluates at most 2 + 28 + 9 K + 24 groups: 135 with ``C`` from 6
to 8, where ``K`` is 9.
A group takes 16 cycles, so both references take at most 4,320 cycles of
reads, and the stage changes and the buffer swap fit into the 480 cycles
that remain of 4,800.

Pipeline and interleave
-----------------------

A group reads one window row a cycle. From the read of a group's last row to
the first read of a group that depends on its result takes at most 11
cycles: address, SRAM, rotate, span select, absolute difference, tree, tree
with accumulate, cost, group best, running best with the stage decision,
next address. The sequencer alternates the groups of the two references, so
the other reference's 16-cycle group covers the loop. A reference may issue
the next group of the same stage without waiting. It waits for its own
results only at a stage or round boundary, and only when the other
reference has no group ready to fill the gap. The interleave changes timing
only: each reference's result depends on its own groups alone.
