Decoding arithmetic
===================

This chapter fixes every number that the reference model and the RTL must
agree on bit for bit. The reference model in ``model/`` implements exactly
this text, and the RTL is checked against the model's output. Background on
the code, the puncturing, the bit interleaver and the mapping is in the DRM
system specification (ETSI ES 201 980), clause 7.3 and clause 7.4. The
soft-decision Viterbi decoder follows the reference thesis "Thiết kế và cải
tiến lõi giải mã Viterbi quyết định mềm", chapters 2 and 3.

Frame and levels
----------------

A frame holds ``CELLS`` cells (16 to 8,192), of which the first ``CELLS_A``
belong to part A (the higher protected part) and the rest to part B. Each
cell carries a 6-bit two's complement I value, a 6-bit Q value and a 4-bit
channel state ``c`` (0 to 15, larger is more reliable).

The number of levels is 1 for 4-QAM, 2 for 16-QAM and 3 for 64-QAM. Every
level has ``2 * CELLS`` coded bits. Channel bit ``i`` of a part is the I
component of the part's cell ``i / 2`` when ``i`` is even and its Q component
when ``i`` is odd.

Bit interleaver
---------------

Each part of each level is interleaved on its own, with ``xin`` equal to
twice the part's cell count. A part with no cells is skipped. A frame of one
part has ``CELLS_A = 0`` and ``STEPS_A = 0``, so that the tail, whose code
positions follow part B's, has a part to go through. The interleaver
mode of a level is one of none, ``t0 = 13`` and ``t0 = 21``.

With mode none, channel bit ``i`` carries code bit ``i``. Otherwise let ``s``
be the smallest power of two with ``s >= xin`` and ``q = s / 4 - 1``. The
sequence starts at ``P(0) = 0`` and continues with ``(t0 * P + q) mod s``,
and every value of ``xin`` or more is skipped. Channel bit ``i`` carries the
``i``-th accepted value as its code position. A non-empty interleaved part
needs ``xin >= 16`` (eight cells), so that ``q`` is positive, and part B
needs at least six cells for the tail's twelve or more positions. Values
outside the ranges that this chapter and the register tables give are
reserved.

Code positions of part B are offset by ``2 * CELLS_A``. For example, a
16,384-bit part with ``t0 = 13`` gives channel bits 0 to 3 the code positions
0, 4095, 8178 and 12105.

Mapping
-------

A component value is ``A * v``, where ``v`` is an odd integer given by the
level bits ``b0`` (level 0), ``b1`` and ``b2``:

==========  ================================  =====
modulation  ``v``                             ``A``
==========  ================================  =====
4-QAM       ``1 - 2*b0``                      16
16-QAM      ``3 - 2*(b0 + 2*b1)``             8
64-QAM      ``7 - 2*(b0 + 2*b1 + 4*b2)``      4
==========  ================================  =====

This is set partitioning: level 0 separates neighbouring points and needs
the strongest code. The front end scales the components so that the points
fall on these values.

Soft metrics
------------

For a component value ``r`` of a cell with channel state ``c``, the metric of
level ``p`` is computed as follows. Let ``K`` be the set of other levels
whose decisions the pass uses (none in the first pass), each with its
decided bit at its own code position of this channel bit. ``S0`` and ``S1``
are the points whose bit ``p`` is 0 and 1 and whose bits of the levels in
``K`` equal the decisions.

.. code-block:: text

   D0 = min over v in S0 of (r - A*v)^2
   D1 = min over v in S1 of (r - A*v)^2
   L  = (D1 - D0) / (4*A)          exact: always an integer
   W  = L * c
   magnitude = min(7, |W| >> METRIC_SHIFT)
   sign      = 1 when W < 0, else 0

``METRIC_SHIFT`` (0 to 7) is part of the frame's configuration. The 4-bit
metric is ``{sign, magnitude}``. A sign of 1 means that bit value 1 is more
likely. A magnitude of 0 carries no information, whatever the sign.

The metric of code position ``k`` of a level is stored in metric memory
word ``k / 16``, bits ``4*(k % 16) + 3`` down to ``4*(k % 16)``.

Mother code and puncturing
--------------------------

The encoder is the rate-1/4 code with constraint length 7 and the generator
polynomials 133, 171, 145 and 133 (octal), starting from the all-zero
state. With the register ``R = {a(t), a(t-1), ..., a(t-6)}`` (``a(t)`` in
bit 6), output ``r`` of step ``t`` is the parity of ``R & G(r)``.

A level's trellis has ``T = STEPS_A + STEPS_B + 6`` steps: ``STEPS_A``
information bits of part A, ``STEPS_B`` of part B, and six zero tail bits.
The outputs of step ``t`` that are transmitted, in the order ``r = 0`` to
``3``, are those whose bit is set in a puncturing pattern:

============================  =======================================
step                          pattern bit
============================  =======================================
``t < STEPS_A``               ``PATTERN_A[4*j + r]``, ``j = t mod PERIOD_A``
``t < STEPS_A + STEPS_B``     ``PATTERN_B[4*j + r]``, ``j = (t - STEPS_A) mod PERIOD_B``
tail                          ``TAIL[4*j + r]``, ``j = t - STEPS_A - STEPS_B``
============================  =======================================

Periods run from 1 to 8. Code order is the order of the transmitted bits,
and firmware chooses patterns and step counts so that a level's code
positions number exactly ``2 * CELLS``, part A's exactly ``2 * CELLS_A``.

Branch and state metrics
------------------------

The state after step ``t`` is ``S = {a(t), ..., a(t-5)}`` with ``a(t)`` in
bit 5. The predecessors of state ``n`` are ``{n[4:0], d}`` for ``d`` 0 and 1,
and the decoded bit of a step is bit 5 of its state.

The branch metric of a transition is the sum, over the transmitted outputs
of the step, of the metric's magnitude wherever the metric's sign differs
from the transition's output bit (0 to 28). Punctured outputs add nothing.

State metrics are 10 bits and wrap modulo 1,024. Before step 0, state 0
holds 0 and every other state 96. For each state ``n`` the two candidates
``m0`` and ``m1`` are the predecessors' metrics plus their branch metrics,
modulo 1,024. The decision ``d`` is 1 when ``(m1 - m0) mod 1024 >= 512``,
that is when ``m1`` is strictly smaller, and the new metric is that of
candidate ``d``.

Survivors and trace-back
------------------------

The trellis is cut into blocks of 64 steps, block ``b`` holding steps
``64b`` to ``64b + 63``. A block is decided by trace-back from a state 176
steps beyond its end:

* When ``64b + 239 <= T - 1``, trace-back starts from the best state after
  step ``64b + 239``: the state with the smallest metric, and the lowest
  number among equals. The spread of the 64 metrics stays below 168 (six
  steps of at most 28), so comparing them modulo 1,024 gives their true
  order.
* Otherwise it starts from state 0 after step ``T - 1``, because the tail
  ends the trellis there.

From the start state, trace-back follows the stored decisions backwards to
step ``64b`` and outputs the decoded bits of the block's steps. Tail bits
are decoded like others and are zero by construction of the last start
state.

Re-encoding and decisions
-------------------------

In every pass but the last, the decoded bits of all ``T`` steps are encoded
and punctured again, exactly as above, and the coded bits are written to
the level's decision memory in code order: code bit ``k`` is bit ``k % 32``
of word ``k / 32``. In the last pass the ``STEPS_A + STEPS_B`` information
bits are written instead, information bit ``t`` in bit ``t % 32`` of word
``t / 32``. Bits past the end of the last word are zero.

Passes
------

A frame is decoded in ``1 + ITERATIONS`` passes (``ITERATIONS`` 0 to 2).
Pass 0 uses no decisions. In pass 1 and 2, level ``p`` uses the decisions
of the levels set in bits 0 to 2 of its field in ``PASS1_USE`` or
``PASS2_USE``, taken from the previous pass. Its own bit, and the bits of
levels that the modulation lacks, are ignored.

Output order
------------

The output is the information bits of part A of level 0, 1 and 2 (as many
as the modulation has), then part B of each level in the same order. The
bits of all parts and levels form one stream, packed into bytes with the
first bit in bit 7, so only the frame's last byte can be partial. It is
filled with zeros.
