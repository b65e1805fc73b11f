Jacobi eigensolver, pivot unit and lane array
=============================================

The Jacobi phase turns the normalized 16x16 Hermitian covariance ``R`` into its
eigenvalue estimates (the diagonal) and eigenvectors (the columns of ``V``). It runs
four cyclic-by-rows sweeps of 120 rotations each, 480 rotations in all, in the order
``(p, q)`` with ``p = 0..14`` and ``q = p+1..15``. Three units take part:

* ``toa_jacobi`` holds the rotation order, the two column caches, the SRAM ports of the
  covariance and eigenvector banks and the operand streams to the array. It contains
  ``toa_pivot``.
* ``toa_pivot`` computes the rotation coefficients with a CORDIC unit and holds the
  diagonal register file, which it updates in closed form after each rotation.
* ``toa_array`` holds ``LANES`` copies of ``toa_lane``, each a complex
  multiply-accumulate with four 24 x 18 multipliers. The covariance and scan phases use
  the same lanes.

The arithmetic below is that of ``model/lane.py`` and ``model/jacobi.py``, and the RTL
matches it bit for bit. ``LANES`` is 4. The RTL also builds and passes its testbench at
3 and 5 lanes.

Formats
-------

.. list-table:: Number formats
   :header-rows: 1

   * - Value
     - Format
   * - ``R`` entries and diagonal
     - 24-bit two's complement, the covariance scale; stored components fit 21 bits
   * - ``V`` entries
     - 24-bit two's complement, 1.0 = 2^22, starting as the identity
   * - cos, sin, phase factor
     - 18-bit two's complement, 1.0 = 2^16
   * - SRAM word
     - ``{16'b0, im[23:0], re[23:0]}``
   * - CORDIC x and y
     - 24-bit two's complement
   * - CORDIC angle
     - 24-bit two's complement, 1 rad = 2^20

The covariance banks hold the upper triangle, entry ``{i, j}`` with ``i < j`` at bank
``(i + j) mod 2`` and address ``{i[3:0], j[3:1]}``. Entry ``(k, q)`` with ``k > q`` is
the conjugate of word ``{q, k}``. Jacobi never reads the diagonal words. ``V[i][j]`` is
at bank ``i mod 2`` and address ``{j[3:0], i[3:1]}``.

Lane operations
---------------

A lane takes an operation, a data operand ``x``, a coefficient ``y`` and a second data
operand ``z`` each cycle, and shows the result four cycles later. The four products of
a cycle are ``a = x.re*y.re``, ``b = u*y.im``, ``c = x.im*y.re`` and ``d = v*y.im``,
with ``(u, v) = (z.re, z.im)`` for a rotation and ``(x.im, x.re)`` otherwise. Each
operation only chooses the signs.

.. list-table:: Lane operations
   :header-rows: 1

   * - Code
     - Name
     - Result re
     - Result im
   * - ``0000``
     - ``OP_NOP``
     - held
     - held
   * - ``0001``
     - ``OP_MUL``, x*y
     - round(a - b)
     - round(c + d)
   * - ``0010``
     - ``OP_MUL_CONJ_X``, conj(x)*y
     - round(a + b)
     - round(d - c)
   * - ``0100``
     - ``OP_ROT``
     - round(a + b)
     - round(c + d)
   * - ``0101``
     - ``OP_ROT_CONJ``
     - round(a + b)
     - round(-c - d)
   * - ``1000``, ``1010``
     - ``OP_MAC``, ``OP_MAC_FIRST``, x*y
     - acc + a - b
     - acc + c + d
   * - ``1001``, ``1011``
     - ``OP_MAC_CONJ``, ``OP_MAC_CONJ_FIRST``, x*conj(y)
     - acc + a + b
     - acc + c - d

* ``round(S) = (S + 2^15) >> 16`` with an arithmetic shift, saturated to
  ``+-(2^23 - 1)``. The saturation is symmetric so that a conjugate never overflows.
  The 24-bit result is sign-extended to 48 bits.
* The ``_FIRST`` codes start from an accumulator of zero. Accumulation is exact in 48
  bits and wraps. The accumulator is the result register, so a MUL or ROT overwrites it.
* The lane has four register stages: operands, partial products (each 18-bit
  coefficient is split into two 9-bit halves), the two product sums with the rounding
  bias, and the result. An operation issued in cycle ``t`` is seen in cycle ``t + 4``.
  The lane has no reset.

One rotation
------------

The pivot is ``g = R[q][p]``, taken from the column-p cache. A rotation first makes
``R[p][q]`` real by multiplying column ``q`` of ``R`` and of ``V`` by the phase factor
``P = e^(i arg g)``, and then applies the real rotation
``col_p' = c col_p - s col_q`` and ``col_q' = s col_p + c col_q`` with
``tan 2θ = 2|g| / (R[q][q] - R[p][p])`` and ``|θ| <= π/4``.
Every row ``k`` of column ``q`` other than ``p`` and ``q`` (14 for ``R``) and every row of
``V`` (16) is one entry, and an entry takes three lane operations.

.. list-table:: Operations of one entry (w is the stored word of column q, u the cache entry)
   :header-rows: 1

   * - Step
     - Operation
     - x, z, y
     - Result goes to
   * - phase product
     - ``OP_MUL``, or ``OP_MUL_CONJ_X`` for an ``R`` row ``k > q``
     - w, -, P
     - ``w'`` (held in the lane's product register)
   * - rotation p
     - ``OP_ROT``
     - u, w', (cos, sin_negative)
     - cache entry ``k``
   * - rotation q
     - ``OP_ROT``, or ``OP_ROT_CONJ`` for an ``R`` row ``k > q``
     - u, w', (sin, cos)
     - SRAM word of row ``k`` of column ``q``

The cache entry of ``q`` is set to zero when the rotation starts, and the diagonal
entries ``p`` and ``q`` are replaced by the closed-form update. That is 90 lane
operations per rotation.

Pivot unit
----------

The pivot unit takes ``g``, ``a = R[p][p]`` and ``b = R[q][q]`` and runs the steps below
in order. The pivot loop table further down gives their cycles.

#. ``δ = b - a`` (25 bits) was formed before the load from the diagonal file.
#. The normalization shift is ``sh = 18 - bitlen(m(g.re) | m(g.im) | m(δ))`` with
   ``m(v) = v`` for ``v >= 0`` and ``~v`` otherwise, so ``-7 <= sh <= 18``. The
   pivot is turned into the right half plane: unchanged if ``g.re >= 0``,
   ``(g.im, -g.re)`` if ``g.re < 0 <= g.im``, and ``(-g.im, g.re)`` otherwise.
#. The turned pivot and ``δ`` are shifted left by ``sh`` (arithmetic right shift for a
   negative ``sh``).
#. Micro-rotations 0 to 44 run two a cycle in cycles 3 to 25, 15 for each of three groups.
   Micro-rotation ``i`` of a vectoring uses direction ``d = +1`` if ``y < 0``, else ``-1``,
   and ``x' = x - d (y >> i)``, ``y' = y + d (x >> i)``.

   * 0 to 14: vectoring on the normalized pivot, giving ``x15 = K |g| 2^sh`` and the 15
     directions.
   * 15 to 29: vectoring on ``(X, 2 x15)`` with
     ``X = (|δ 2^sh| * 107922 + 2^15) >> 16``, that is ``K |δ|``, so that both inputs
     carry the gain once. The angle starts at 0 and becomes ``z - d A[i]``. It ends at
     ``α = |2θ|`` and ``x = K^2 ρ 2^sh`` with ``ρ = sqrt(δ^2 + 4 |g|^2)``.
   * 30 to 44: rotation of ``(2547003, 0)`` (``2^22 / K``) with the remaining angle
     starting at ``α >> 1``. Its sense ``e = +1`` when the remaining angle is
     ``>= 0``, and the direction is ``d = e``, or ``-e`` when ``δ < 0``. The angle becomes
     ``z - e A[i]``.
#. In cycles 4 to 11 the phase rotation turns ``(2547003, 0)``, or ``(0, 2547003)`` and
   ``(0, -2547003)`` for the two turned quadrants, through the 15 vectoring directions
   with the opposite sign, one cycle behind the vectoring.
#. Cycle 12 rounds the phase factor and cycle 25 rounds the coefficients, both as
   ``(v + 32) >> 6``: ``cos`` from x, ``sin`` from y and ``sin_negative`` as
   ``(32 - y) >> 6``.
#. The diagonal update uses ``r = (x * 24167 + 2^15) >> 16`` (``2^16 / K^2``) of the
   second vectoring, brought back as ``ρ = (r + 2^(sh-1)) >> sh`` for ``sh > 0`` and
   ``r << -sh`` otherwise. With ``t = a + b - ρ`` for ``δ >= 0`` and ``a + b + ρ``
   otherwise, the new entries are ``a' = sat(t >> 1)`` and ``b' = sat(a + b - (t >> 1))``,
   saturated to ``+-(2^23 - 1)``, which keeps the trace. The file has one write port, so
   ``a'`` is written in cycle 24 and ``b'`` in cycle 25. The next rotation's prefetch
   reads ``p`` and ``q+1``, never the entry written last.

A pivot of exactly ``(0, 0)`` is not rotated: the phase factor is ``(2^16, 0)``, cos is
``2^16``, both sines are 0 and the diagonal is left as it is. Every lane operation of
such a rotation returns its operand unchanged, so an all-zero covariance leaves ``V``
at the identity.

.. list-table:: CORDIC constants
   :header-rows: 1

   * - Name
     - Value
   * - ``A[0..14]`` (atan 2^-i, 2^20 = 1 rad)
     - 823550, 486170, 256879, 130396, 65451, 32757, 16383, 8192, 4096, 2048, 1024,
       512, 256, 128, 64
   * - ``K``, gain of 15 micro-rotations
     - 1.6467602570986222
   * - ``K 2^16``, ``2^22 / K``, ``2^16 / K^2``
     - 107922, 2547003, 24167

Two chained micro-rotations a cycle, each a 24-bit add or subtract behind a variable
shift and steered by the sign of the one before, are the longest logic of the pivot
unit. Three a cycle (16 per group, a 25-cycle loop) missed the clock by about 200 ps
after placement, so we use the two-a-cycle form with 15 micro-rotations per group. The
last angle step is then ``atan 2^-14``, and on the channel cases the error of the
selected subspace against a floating-point eigensolver stayed at the level of 16
micro-rotations (``1e-4`` to ``4e-4``), while 14 micro-rotations doubled it. Each
stage's shift amount and group start come from registers, with one copy of the shift
amount per shifter, so that only the data passes through.

Schedule
--------

A rotation is counted from the cycle ``L`` that loads the pivot register. Lane ``l``
handles one entry per position of three cycles, and position ``j`` runs as follows.

.. list-table:: Cycles of position j of a rotation loaded in cycle L
   :header-rows: 1

   * - Cycle
     - Event
   * - ``L + 14 + 3j + r``
     - SRAM read enable of the entry's word (``r`` = 0, 1 or 2 when lanes share a bank)
   * - ``L + 19 + 3j``
     - phase product issued
   * - ``L + 26 + 3j``
     - rotation p issued
   * - ``L + 27 + 3j``
     - rotation q issued
   * - ``L + 30 + 3j``
     - rotated cache entry written
   * - ``L + 32 + 3j + r``
     - SRAM write enable of the rotated word

Lane 0 takes the ``R`` rows ``q+1, q+3, ...`` and lane 1 the rows ``q+2, q+4, ...``,
both modulo 16 and without row ``p``. These are the two covariance banks, and a row
keeps its position, or moves one earlier, from one rotation to the next. Lanes 2 and 3
take ``V`` rows 0 to 7 and 8 to 15. So a rotation needs 8 positions, 24 cycles of the
array, and the pivot loop sets the rotation period to 30 cycles. At 3 lanes the ``R``
lanes also take the ``V`` rows from 10 on (10 positions), and at 5 lanes the third to
fifth lanes share the ``V`` rows (still 8 positions). The period is 30 in both cases.
The phase factor is copied when a rotation's products start, because at 3 lanes they
outlast the pivot unit's phase register.

Row ``q+1`` is the first entry of lane 0, so the next pivot ``R[q+1][p]`` is rotated
first. It arrives from the lane in cycle ``L + 30``, is forwarded into the pivot
register in that same cycle, and the next rotation starts.

.. list-table:: Pivot loop
   :header-rows: 1

   * - Cycles
     - Step
   * - 0
     - pivot register loaded from the lane result (forwarded) or the cache
   * - 1
     - normalization shift, quadrant turn
   * - 2
     - normalization
   * - 3 to 10
     - first vectoring (micro-rotations 0 to 14, and 15 in cycle 10)
   * - 10 to 17
     - second vectoring (15 to 29)
   * - 18 to 25
     - rotation by θ (30 to 44)
   * - 25
     - rounding of cos and sin behind the last micro-rotation, loaded straight into
       the lane operand registers
   * - 26 to 29
     - lane: rotation p of row ``q+1``
   * - 30
     - result written to the cache and forwarded as the next pivot
   * - Total
     - 31 cycles, both ends counted (limit 32)

An assertion in ``toa_jacobi`` counts this loop on every rotation and fails above 32
cycles, and also if a rotation starts before the previous one reached its first
rotated element.

Rows, caches and hazards
------------------------

Column ``p`` of ``R`` (in the orientation ``R[k][p]``) and of ``V`` is held in two caches
of 16 entries for the whole row. A row runs as follows:

* Load, 11 cycles: two rows of each column a cycle, conjugating the ``R`` words of
  rows ``k > p``.
* The rotations ``q = p+1..15``, one every period.
* Drain, ``3 * positions + 32`` cycles from the start of the last rotation, which
  covers its last write.
* Write-back, 8 cycles, conjugating again. It runs in the first 8 cycles of the next
  row's load, which uses the SRAM read ports only. Both walk the caches in the same pair
  order, and the load writes a pair of ``R`` three cycles and a pair of ``V`` two cycles
  after the write-back has read it. Only the last row of the phase writes back alone.

The old column ``p`` and the new column share one word (``{p, p+1}``, or ``{0, 14}`` at
the start of a sweep). The load does not read it. In the cycle the row changes, the
new column's entry of the old ``p`` takes the conjugate of the old column's entry of
the new ``p``, which the write-back stores in that word. Neither entry is loaded or
written back, so the copy can go ahead of the load.

Each cache has its own read and write ports, which the table below lists. A port
carries one access a cycle. ``R`` writes are split by row parity because the two load
banks, and the two ``R`` lanes, always write rows of opposite parity. Lane 0 holds the
``R`` rows of covariance bank 1 and lane 1 those of bank 0, so an ``R`` lane always
reads and writes the same bank.

.. list-table:: Column cache ports
   :header-rows: 1

   * - Port
     - Serves
   * - ``R`` read 0 and 1
     - lane 0 and 1 rotations, the write-back pair of banks 0 and 1; read 0 also the
       entry copied at a row change and the pivot of a row's first rotation
   * - ``V`` read k, one for each lane that holds ``V`` rows
     - that lane's rotations; reads 0 and 1 also the write-back pair
   * - ``R`` write, even rows and odd rows
     - the load bank and the ``R`` lane of that parity, the copy at a row change, and the
       zeroed pivot entry, which replaces lane 0's rotated value of the same row
   * - ``V`` write k, one for each lane that holds ``V`` rows
     - that lane's rotated entries; writes 0 and 1 also load banks 0 and 1, straight from
       the SRAM read data

Lane results are matched to their operations by an arrival engine, a copy of the
rotation engine started ``LANE_LATENCY + 1`` cycles later, so no tag travels with an
operation. Every lane that issues in a cycle takes the same coefficient, so one
register drives ``jac_y`` of all lanes. A rotated word is written to its bank in the
cycle after it arrives. Where two ``V`` lanes meet on a bank, the later one waits one
cycle for each lane before it, and only lanes that can meet another keep a waiting
register (lane 3 at 4 lanes).

A rotation reads only column ``q``, and writes only column ``q`` and the caches. Column
``q+1`` of the next rotation shares one word with column ``q``, ``{q, q+1}``. It is
written at ``L + 32`` by the first position of lane 0 and read by the next rotation
in its last or last but one position, 30 cycles later at the earliest. A row moves at
most one position earlier from one rotation to the next (at 3 lanes up to three, with
the longer period), so the cache entry that a rotation reads was written by the
previous rotation at least 16 cycles before. The next row's load starts after the last
write of the row. So no read meets a pending write, and there is no
forwarding from the SRAM write path. A second assertion keeps a pending flag for every
word of the four banks, set by the read that starts an update and cleared by its write,
and fails on any read of a pending word, even in the cycle of its write.

Cycle count
-----------

From the start pulse to the done pulse the phase takes
``10 + 4 * sum over p of (43 + 3 * positions + (14 - p) * period)`` cycles.

.. list-table:: Jacobi cycles
   :header-rows: 1

   * - LANES
     - Positions
     - Period
     - Cycles
   * - 3
     - 10
     - 30
     - 16,990
   * - 4
     - 8
     - 30
     - 16,630
   * - 5
     - 8
     - 30
     - 16,630

Ports of toa_jacobi
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronous active-low reset of the control state
   * - ``start``
     - in
     - one-cycle pulse while ``busy`` is low, with ``R``, ``V`` and the diagonal file loaded
   * - ``busy``
     - out
     - high from the cycle after ``start`` until the done cycle
   * - ``done``
     - out
     - one-cycle pulse; every write has completed before it
   * - ``cov_rd_*``, ``cov_wr_*``, ``eig_rd_*``, ``eig_wr_*``
     - out, in
     - ports of the two covariance and two eigenvector banks (index = bank); read data
       is expected one cycle after the enable, so the solver muxes them without a register
   * - ``jac_op``, ``jac_x_*``, ``jac_y_*``, ``jac_z_*``
     - out
     - lane operands, from flops; ``OP_NOP`` outside ``busy``; ``jac_y`` is the same
       for every lane
   * - ``result_re``, ``result_im``, ``result_valid``
     - in
     - lane results
   * - ``diag_load_en``, ``diag_load_index``, ``diag_load_data``
     - in
     - writes one entry of the diagonal file while idle
   * - ``diag_read_index``, ``diag_read_data``
     - in, out
     - registered read of the diagonal file, one cycle, while ``busy`` is low

All outputs come from flops. After ``done`` the eigenvector banks hold ``V`` and the
diagonal file the eigenvalue estimates, and the covariance banks hold no meaningful data.

Accuracy
--------

We compared the model with a floating-point eigensolver on five random positive
semidefinite matrices of rank 1 to 4 at full stored scale. The largest eigenvalues came
out within 0.05% (a small upward bias), the noise eigenvalues within 150 LSB,
``V^H V`` within ``1.3e-4`` of the identity, and the largest off-diagonal entry of
``V^H R V`` at most ``3.7e-4`` of the largest eigenvalue. The pivot alone was checked on
2,000 random cases for the phase, the zeroing angle and the closed-form diagonal.

Verification
------------

``tests/unit/toa_jacobi_tb.sv`` runs ``toa_jacobi`` with ``toa_array`` and the
behavioural register files on seven matrices from ``tests/unit/toa_jacobi_vectors.py``
(zero, diagonal only, rank one at full scale, one path, three paths, full rank, and an
indefinite matrix at full scale that drives the saturation). It loads the banks and the
diagonal through the ports, checks the cycle count against the model, then reads back
all 16 diagonal entries and all 256 words of ``V``. Before the seven runs, a run is cut
by a two-cycle reset in the middle of a row, after which the unit must be idle with no
SRAM enable and no lane operation. Both assertions are active, and so are the checks
that each cache write port carries one access a cycle, that the ``R`` lanes keep to their
banks, that lanes without a waiting register never meet another lane on a bank, and
that the diagonal file's write port never meets a load. ``make unit`` runs this bench
at 4 lanes.

Each cache read port is checked in the same way. In every cycle at most one of its
accesses takes its data (a lane's rotation operand, the write-back pair, the copy at a
row change, or the pivot of a row's first rotation when it is not forwarded). The row
that the access needs is rebuilt from the requests it serves, never from the signals
that steer the port:

* A rotation operand must be the cache row of the column-q word that its lane read from
  a bank, ``12 - r`` cycles before rotation p and ``13 - r`` before rotation q, as in
  the schedule.
* A write-back read must be the row of the bank word that its data is written to in the
  next cycle, and that word must belong to the column that the eigenvector write names.
* The copy must read the column after the one loaded last (0 after 14).
* A pivot read from the cache must be ``q``, counted in launch order from that column.

So a row that is formed wrongly before the port's select is seen too. With R read port 0
taking the pivot during a lane's rotation read, the fault of row 32 of the design review,
the check fails from the first rotation, where the bench alone shows only 1,360 wrong
values at the end. It also fails with V read ports 0 and 1 swapped in the write-back,
and with the load shortened to 7 cycles, which starts a row's first rotation during the
write-back (pivot and write-back on R read port 0 in one cycle). In that case the cache
load check and the pivot unit's checks fire first. Four more faults leave each port on
the row that its select names, and the check fails on each: the rotation entries
registered one cycle late, the next ``p`` not wrapping after row 14, both ``R`` ports on
one parity in the write-back, and a job's first rotation at ``q = 2``.
``make assertion-faults`` applies each of these faults as a patch from
``tests/cases/assertion_faults`` to a copy of the unit and passes only when this bench
then fails with the check's message.

``tests/unit/toa_array_tb.sv`` drives 4,000 cycles of random operations from
``tests/unit/toa_array_vectors.py`` into every lane, including extreme operands that
reach the saturation, switches the source now and then, and drives the two unselected
sources with unrelated values. Every lane result and valid flag is compared with
``model/lane.py``.

* Both testbenches pass in the simulator and in Verilator (``--assert``), at 4 lanes
  and, with the package changed, at 3 and 5 lanes.
* Each fails on one changed expected value. The pending-word assertion fired on a copy
  of ``toa_jacobi`` with the rotation period set to 18 cycles, and the pivot loop
  assertion fired with the limit set to 30 and passed with 31.
