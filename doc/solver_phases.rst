Solver phases: covariance, subspace select, scan and detection
==============================================================

The solver runs its phases in order on the shared lane array: covariance, Jacobi,
subspace select, scan and detection. Jacobi has its own note. The arithmetic below is
that of ``model/covariance.py``, ``model/scan.py`` and ``model/detect.py``, and the RTL
matches these models bit for bit.

Covariance
----------

We give one lane to each receive chain, so the four lanes run the four chains side by
side and the cross-lane sum is taken in the covariance unit after each lane result.
Tone ``k`` of field ``f`` of chain ``c`` is ``x[k]``, a 12-bit complex sample. The
covariance is built in four steps.

* Row 0 is summed directly, ``R[0][j] = sum over f, c and k = 0..48 of x[k] conj(x[k+j])``.
  Two capture words are read for each snapshot pair: word A holds tones ``2w, 2w+1`` and
  word B holds the two tones ``j`` further on. For odd ``j`` those tones straddle two
  words, so the upper tone of the previous B word is kept and each lag starts with one
  priming read. The products for ``k = 49`` are not issued.
* The corrections ``D[i][j] = sum over f, c of x[49+i] conj(x[49+j]) - x[i] conj(x[j])``
  are summed for ``0 <= i <= j <= 14`` in row order, four reads and four products an
  entry. The first entry of a row (``j = i``) reads the tones ``x[i]`` and ``x[49+i]`` of
  both fields, which are held for the rest of the row. The subtracted term enters the
  lane as ``x[i]`` times ``(-re(x[j]), im(x[j]))`` on the plain multiply-accumulate, which
  gives ``-x[i] conj(x[j])`` with one negated component.
* The diagonal recursion ``R[i+1][j+1] = R[i][j] + D[i][j]`` runs along each diagonal
  ``l = j - i``, whose position ``p`` is the entry ``{p, p+l}`` for ``p = 0..L`` with
  ``L = 15 - l``. Because ``R[15-j][15-i]`` is position ``L - p`` of the same diagonal,
  the forward-backward sum ``F[i][j] = R[i][j] + R[15-j][15-i]`` is formed there too.
  One running sum builds ``R`` from position 0 to the middle ``floor(L/2)`` and is then
  doubled, which is ``F`` of the middle entry of an odd diagonal. ``F`` then steps
  outwards one mirrored pair ``(q, L - q)`` at a time. Each step adds the correction at
  position ``q``, subtracts the one at ``L - q + 1`` (the first pair of an even diagonal
  only adds), and writes ``F`` to both positions. The corrections are read from the bank
  again rather than buffered. A lower read fetches a word that the previous pair or the
  middle entry writes next, and it reaches the bank at least one cycle before that write.
  No read of a bank meets a write of the same word in one cycle, which an assertion in
  ``toa_cov`` checks on both banks. A second assertion counts each word's writes in the
  job at the write ports. A read by the sums must find exactly one write (the correction
  or first-row sum), and a read by the normalization must find the forward-backward sum
  as the last write, so a read that reaches its bank after its word's write fails.
* Normalization needs the largest component, which is known only at the end, so every
  ``F`` is first stored in a temporary word and rewritten in place once the shift is
  known.

The normalization is one block shift for the whole matrix. With ``m`` the largest ``|re|`` or
``|im|`` over the 136 upper entries of ``F``, the shift is ``s = max(0, bitlen(m) - 19)``
and a component ``v`` is stored as ``(v + 2^(s-1)) >> s`` (arithmetic shift) for
``s > 0``. A stored component can reach ``2^19`` after rounding up, so it fits 21 bits
signed rather than 20. Lower entries are the conjugates of the rounded upper entries,
so their rounding is that of the upper entry.

Temporary words
~~~~~~~~~~~~~~~

``F`` needs up to 34 bits a component, so two components do not fit one 64-bit word.
We store each ``F`` exactly while the running maximum of the components seen so far is
below ``2^22``. From the first component at or above ``2^22`` on, the final shift is at
least 4, and ``F`` is stored floor-shifted by 3 with bit 62 set. A rounding shift of
``s`` on ``v`` equals a rounding shift of ``s - 3`` on ``floor(v / 8)`` when ``s >= 4``,
so the result stays exact.

.. list-table:: Covariance bank words during the phase
   :header-rows: 1

   * - Content
     - Location
     - Format
   * - Row-0 sum ``R[0][l]``
     - address ``{2'b11, l[3:2], 1'b0, l[1:0]}`` in both banks (lower-triangle words that
       the Jacobi unit never reads)
     - bank 0 holds re, bank 1 holds im, each sign-extended to 64 bits
   * - Correction ``D[i][j]``
     - the word of entry ``{i+1, j+1}``
     - ``{im[31:0], re[31:0]}``
   * - Temporary ``F[i][j]``
     - the word of entry ``{i, j}``
     - bit 62 shifted flag, ``im`` in [61:31], ``re`` in [30:0]
   * - Final entry
     - the word of entry ``{i, j}``, bank ``(i+j) mod 2``, address ``{i, j[3:1]}``
     - ``{16'b0, im[23:0], re[23:0]}``

The covariance phase also writes ``V = identity`` (1.0 = ``2^22``) into both eigenvector
banks in the first 128 cycles of the diagonal sums, so that the eigenvector banks are
idle during the accumulation. It loads the 16 normalized diagonal entries into the
pivot unit's diagonal file while it normalizes. The row-0 scratch words stay in the
covariance banks after the phase.

Subspace select
---------------

The select unit reads the 16 eigenvalue estimates from the diagonal file and keeps the
four largest, largest first (``order[0..3]``). A tie goes to the lower index. The
copies below are always made, but the scan reads and multiplies only the first ``d``
columns, and the other lanes stay idle.

Each lane takes one eigenvector, so the scan needs ``V[i][order[m]]`` for the four ``m`` in
one cycle. Row ``i`` of every column sits in eigenvector bank ``i mod 2``, so we copy three
of the columns first, which gives each lane its own bank:

.. list-table:: Column copies before the scan
   :header-rows: 1

   * - Lane
     - Column
     - Read for element ``i`` from
   * - 0
     - ``order[0]``
     - eigenvector bank ``i mod 2``, address ``{order[0], i[3:1]}`` (not copied)
   * - 1
     - ``order[1]``
     - covariance bank 0, address ``i``
   * - 2
     - ``order[2]``
     - covariance bank 1, address ``i``
   * - 3
     - ``order[3]``
     - eigenvector bank ``1 - i mod 2``, address ``{spare, i[3:1]}``

``spare`` is the lowest column index that is not selected, so the copy overwrites a
column that the scan does not use. The copies take 24 cycles, two entries a cycle.

Steering values
---------------

A steering value is ``(cos, sin)`` of an angle ``t`` in 1/4096 of a turn, 18 bits signed
with 1.0 = ``2^16``. With ``t = {q[1:0], h[4:0], l[4:0]}``:

* ``H = (round(2^16 cos(2 pi h / 128)), round(2^16 sin(2 pi h / 128)))``,
* ``L = (round(2^16 cos(2 pi l / 4096)), round(2^16 sin(2 pi l / 4096)))``, where round
  is ``floor(x + 0.5)``,
* ``c = (Hc Lc - Hs Ls + 2^15) >> 16`` and ``s = (Hs Lc + Hc Ls + 2^15) >> 16``,
* the quadrant maps ``(c, s)`` to ``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for
  ``q`` = 0 to 3.

The unit stores ``2^16 - Lc`` (7 bits) instead of ``Lc`` and splits each multiplier
operand in two, so its partial products are at most 17 x 6 bits. It has a latency of
five cycles.

Scan and scores
---------------

Element ``i`` of the steering vector of a bin with phase step ``p`` has the angle
``(p * i) mod 4096``. Coarse bin ``b`` has ``p = 16 b``, and fine bin ``k`` around the
coarse peak ``b0`` has ``p = (16 (b0 - 2) + k) mod 4096``. A lane accumulates the exact
sum ``A_m = sum over i of V[i][m] a[i]`` (operation MAC, no conjugate). The score of a bin
is

``score = min(2^32 - 1, sum over the first d columns m of |re(A_m) >> 25|^2 + |im(A_m) >> 25|^2)``

where ``>>`` is an arithmetic shift and each magnitude is limited to 65535 before it is
squared. For orthonormal columns the score stays below ``2^30``. One squarer serves the
eight components of a bin in the 16 cycles that the next bin takes on the array.

Scores are written two to a word of the scan SRAM, even bin in [31:0]. Coarse bins take
words 0 to 127 and fine bins words 128 to 159.

Detection
---------

A coarse bin ``b`` qualifies when ``s[b] >= threshold``, ``s[b] > s[b-1]`` and
``s[b] >= s[b+1]``, with the neighbours taken circularly. The earliest qualifying bin,
the lowest index, is ``b0``. The strict comparison on the left means a flat score
curve has no peak and a plateau reports its first bin. The detector reads the 128
coarse words, judges two bins a word, and judges bins 0 and 255 after the last word.

When no bin qualifies, the fine scan is skipped and the result word has ``found = 0``,
``d`` and the shift set and every other field zero.

Otherwise the fine peak ``k`` is the first maximum of the 64 fine scores. With
``left``, ``centre`` and ``right`` its neighbours and itself:

* ``den = 2 centre - left - right`` and ``diff = right - left``,
* ``q`` is the 7-bit restoring quotient of ``64 |diff| / den``,
* ``frac = sign(diff) ((q + 1) >> 1)``, which is ``32 diff / den`` rounded half away from
  zero, and +32 is clamped to +31.

``frac`` is 0 when ``k`` is 0 or 63 or when ``den`` is 0. The delay field is
``((16 (b0 - 2) + k) 64 + frac) mod 2^18`` and the score field is the fine score of ``k``,
bits [31:14].

Sequencer and clock gates
-------------------------

.. list-table:: Phase output and work
   :header-rows: 1

   * - ``phase``
     - Work
   * - 0
     - idle, no result held
   * - 1
     - covariance, identity ``V``, diagonal file load
   * - 2
     - Jacobi
   * - 3
     - subspace select and column copies
   * - 4
     - coarse scan, and later the fine scan
   * - 5
     - coarse peak search, and later the fine peak search and interpolation
   * - 6
     - result held on ``det_data`` with ``det_valid`` high until ``det_ready``

A job with a qualifying peak passes through phases 4 and 5 twice. Without one it goes
from the coarse search straight to phase 6. The sequencer copies ``cfg_d`` and
``cfg_threshold`` in the cycle that it takes ``job_start``, and the scan and detection use
that copy.

.. list-table:: Clock gates open in each phase
   :header-rows: 1

   * - Gate
     - Phases
   * - covariance unit
     - 1
   * - Jacobi unit with the pivot unit and diagonal file
     - 1, 2, 3
   * - array
     - 1, 2, 4
   * - select and scan units
     - 3, 4
   * - detector
     - 5
   * - covariance SRAMs
     - 1, 2, 3, 4
   * - eigenvector SRAMs
     - 1, 2, 3, 4
   * - scan SRAM
     - 4, 5

Each gate stays open for two cycles after its last phase so that done pulses and the
last writes are clocked out. The covariance SRAMs stay open through the select and scan
phases because they hold two of the selected columns. The solver registers its reset once, so the unit
gates open from the edge after the reset reaches the solver's pin and stay open while it holds. The SRAM
gates open only in the cycles that read or write their SRAMs, so they stay shut through a reset, whose
first registered edge clears every SRAM enable. Every gate is open when ``test_mode`` is high (test enable
of the gate). The sequencer itself is on the ungated
solver clock. The result word is held in the detector, whose gate is shut in phase 6.

Cycle counts
------------

Figures at 4 lanes were measured in the whole-solver testbench, from the first cycle
of a phase to the last. The 3 and 5 lane figures are from the cycle functions of the
models. The RTL of the covariance and scan units elaborates only with 4 lanes (covariance)
or at least 4 lanes (scan); the 3-lane figures assume a second pass that is not built.

.. list-table:: Cycles by phase
   :header-rows: 1

   * - Phase
     - 3 lanes
     - 4 lanes
     - 5 lanes
   * - Covariance
     - 4,483
     - 2,387
     - 2,387
   * - Subspace select and column copies
     - 47
     - 47
     - 47
   * - Coarse and fine scan
     - 10,288
     - 5,168
     - 5,168
   * - Detection, coarse and fine search
     - 181
     - 181
     - 181

The covariance count is row 0 (1,616), corrections (480), diagonal sums (200),
normalization (72) and pipeline drains (19).

Verification
------------

Each unit testbench compares the RTL with the model bit for bit. The vectors are
written into the build folder by the generator beside each testbench
(``tests/unit/toa_*_vectors.py``).

.. list-table:: Unit and solver testbenches
   :header-rows: 1

   * - Testbench
     - Stimulus
     - Checks
   * - ``toa_cov_tb``
     - seven capture halves (zero, small, moderate, medium, random and full-scale samples,
       and a tone sweep), shifts 0 to 14
     - every upper covariance word, all 256 identity words, the 16 diagonal loads, the
       shift, and the unit's assertions that no bank is read and written at one word in one
       cycle and that each bank read finds the writes of its word that its phase needs
   * - ``toa_steer_tb``
     - all 4096 angles, with gaps in the valid stream
     - every steering value
   * - ``toa_scan_tb``
     - six orthonormal eigenvector sets, d = 1 to 4, one set whose selected columns include
       0 to 3
     - the select order and all 160 score words
   * - ``toa_detect_tb``
     - 21 score sets: peaks at bins 0 and 255, no qualifying bin, flat and plateau scores,
       fine peaks at either end, equal neighbours and random sets
     - coarse bin and found flag, the result word
   * - ``toa_solver_tb``
     - the 17 cases of ``tests/cases`` through the whole solver with the clock gate model,
       then ``rst_n`` in each of phases 1 to 5, then a job with ``test_mode`` high
     - every result word against the reference model, ``det_valid`` held until
       ``det_ready``, idle after each reset, the next job correct

Every testbench passes in the simulator and in Verilator, and each was seen to fail
when one expected value was changed. The covariance unit's bank port assertion fails on
a copy of the unit whose bank reads reach the bank one cycle later, at the 14 reads of
each job that otherwise come one cycle before a write of their word (98 over the seven
cases). The word order assertion checks 1,456 bank reads of the sums and 952 of the
normalization over the seven cases. It fails 938 times on a copy whose reads of the sums
reach the bank six cycles later, after their word's forward-backward write, where no read
meets a write in one cycle and the first assertion stays silent. Its normalization part
fails 448 times on a copy that drops the mirror write of every outer pair.
``make assertion-faults`` repeats these runs from patches in ``tests/cases/assertion_faults``.
The interpolation rule was also checked against exact rational rounding on 200,000 random
triples in the model alone.
