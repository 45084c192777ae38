Reference model
===============

The reference model in ``model/bcc_model.py`` computes every number of the
block in plain Python integers, step by step as the specification gives them
in Arithmetic. Each step is a function of its own (``correlate``,
``peak_pick``, ``weigh``, ``gram_update``, ``projection_update``, ``rsqrt``,
``scale``, ``factor``, ``forward_substitution``, ``back_substitution``,
``solve``), so a unit testbench can call the step it needs. The phase and
reciprocal square root tables come from ``model/gen_tables.py``, which also
writes the RTL package. A value that leaves the width the specification gives
it raises ``RangeError`` instead of wrapping, so a formula that overflows is
seen at once.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``python3 model/gen_vectors.py``
     - Rewrites ``tb/vectors`` from fixed seeds. The output is the same on
       every run.
   * - ``python3 model/schedule.py``
     - Checks the memory map and the accumulation schedules and counts the
       solve cycles. Exits non-zero on any violation.
   * - ``python3 model/check_error.py``
     - Compares the solution with a double-precision solve.

Sample recipe
-------------

The testbench builds every dwell from five numbers a beam, so that no sample
stream is stored. Beam ``b`` has a target ``y = yI + j yQ`` (signed, at most
12,000 in each part), a lag ``L`` (0 to 7), a noise width ``k`` (0 to 12 bits),
a noise seed ``r0`` (16 bits, not 0) and a gate row ``G`` (0 for none).

The probe ``p[n]`` is the one of the specification, Arithmetic, from
PROBE_SEED, restarted for every dwell. Sample ``n`` (0 to 1023, sample 0 of
beat ``n/2`` for even ``n``) is

    ``s[n] = y * p[n - L] + (nI + j nQ)``

with ``p[m] = 0`` for ``m < 0``. The product with a QPSK symbol is
``(yI*pI - yQ*pQ) + j (yI*pQ + yQ*pI)``. When ``G`` is not 0 the term
``y * p[n - L]`` is also 0 wherever bit ``n`` of gate row ``G - 1`` is 0.

The noise comes from a 16-bit Galois LFSR that loads ``r0`` at the first beat
of the dwell. One step is ``r = (r >> 1) ^ (r[0] ? 0xB400 : 0)``. For every
sample, I first and then Q, the register takes 16 steps and the noise value is
``(r & (2^k - 1)) - (2^k >> 1)``, so ``k = 0`` gives no noise. Every sample
fits 16 bits, which the generator checks.

Targets come from a gain vector ``g_true`` of 64 elements and the codebook
phases: ``y_b = round(K * 1024 / (1024 - L_b) * sum over n of
e^(j 2 pi phi[b][n] / 64) g_true[n])``, rounded half away from zero, with one
factor ``K`` a case that puts the largest part at 12,000. The lag factor
cancels the shorter sum at a late peak, so the stored correlation is
``128 K`` times the beam response for every lag.

Note that the probe's own sidelobes set the measured noise of a clean beam.
With PROBE_SEED 0x1234_5678 the peak is about 700 to 900 times the noise, so
the weights of the workload lie near that figure. A gated beam is needed to
reach a peak-to-noise ratio above 2^16: its gate row keeps only the samples
that cancel the seven other lags.

Vector files
------------

Every file in ``tb/vectors`` starts with two comment lines, the first saying
that ``model/gen_vectors.py`` generated it, the second naming the fields.
Then follows one hexadecimal word a line, without prefix, for ``$readmemh``.
Each file name is ``CASE_KIND.hex``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Kind
     - Lines
     - Bits
     - Content
   * - ``params``
     - 5
     - 32
     - SWEEP_CFG (beam count ``N``), PROBE_SEED, THRESHOLD, NOISE_FLOOR,
       PIVOT_FLOOR, in this order.
   * - ``codebook``
     - 768
     - 128
     - Line ``3b + part`` holds bits ``[128 part + 127 : 128 part]`` of the
       codebook word of beam ``b``, the data of CB_WR for that part. All 256
       beams are given, and beams from ``N`` on are not used.
   * - ``stimulus``
     - ``N``
     - 64
     - [15:0] ``yI``, [31:16] ``yQ``, [47:32] ``r0``, [50:48] ``L``, [55:52]
       ``k``, [63:56] ``G``.
   * - ``gate``
     - 16 a row
     - 64
     - Line ``16 (G - 1) + m`` holds the gate bits of samples ``64m`` to
       ``64m + 63``, sample ``64m`` in bit 0. A case without gated beams has
       one row of ones.
   * - ``record``
     - ``N``
     - 128
     - The record of each beam: [127:96] ``ppeak``, [95:64] ``noise``,
       [63:40] ``yI``, [39:16] ``yQ``, [8] kept, [2:0] lag. For unit tests.
   * - ``beam``
     - ``N``
     - 64
     - BEAM_RD word of each beam, dropped beams included.
   * - ``gram_sweep``
     - 2048
     - 64
     - GRAM_RD word after the sweep. Line ``256 bank + word``.
   * - ``proj_sweep``
     - 64
     - 64
     - SOL_RD word of each element after the sweep (``p``).
   * - ``gram_solve``
     - 2048
     - 64
     - GRAM_RD word after a solve that finished: ``L`` and the pivots.
   * - ``z``
     - 64
     - 64
     - Forward substitution result, for unit tests.
   * - ``sol``
     - 64
     - 64
     - SOL_RD word of each element after a solve that finished (``g``).
   * - ``expect``
     - 6
     - 64
     - SWEEP_INFO, SOLVE_INFO, the care mask of SOLVE_INFO, the response
       status of start solve, STATUS after the sweep, STATUS after the solve.

STATUS is given with ``smp_active`` set and the state idle.

The Gram banks after a sweep hold the sums ``S`` at their entries and 0 in the
32 diagonal words (word 252 to 255 of each bank), because the sweep clears
every bank word and the diagonal during accumulation is the single value
``D0`` held outside the banks. The factorization writes the pivots there.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Case
     - Beams
     - Purpose
   * - ``workload``
     - 96
     - Sustained sweep and solve. Every beam is kept. The first 64 beams are a
       DFT codebook with a random phase offset on each element, in random
       order, and the other 32 are random.
   * - ``dynamic``
     - 72
     - Beam 5 has all-zero samples and is dropped. Beam 9 is gated and has a
       peak-to-noise ratio above 2^16, so its weight is 0xFFFF. The other 71
       beams are kept and the solve finishes.
   * - ``rank``
     - 64
     - Every beam has the same codebook word. PIVOT_FLOOR is 0x0010_0000 and
       the solve stops at column 1.
   * - ``refuse``
     - 64
     - Beams 7, 30 and 51 carry only noise and are dropped, with THRESHOLD 8
       and NOISE_FLOOR 100. Start solve is refused with 61 kept beams.
   * - ``pivots``
     - 256
     - A random codebook in which seven pairs of elements share their phase on
       all but 0 to 128 beams, with PIVOT_FLOOR at 0x100. The solve finishes
       with pivots down to 0x88EF, so the rsqrt exponent ranges from 0 to 7.
       Beam 102, the only beam on which elements 10 and 11 differ, has the
       target ``y = 0 + 12000j``, which the codebook does not explain. Both
       parts of ``g(10)`` saturate at the largest Q3.28 value and both parts
       of ``g(11)`` at the smallest.

SOLVE_INFO of a failed solve is checked only in the failing column and
``s``, since Interface, Registers leaves its other fields undefined.

Accumulation schedules
----------------------

``model/schedule.py`` builds the schedule of one beam cycle by cycle, with a
bank read at issue and its write 7 cycles later, and a register-file write 8
cycles after its read. It checks every cycle of the beam, and of a second
beam started at every spacing from the beam length to the 938-cycle dwell:

- every Gram entry is updated once and every projection product done once,
- each lane issues at most one product a cycle,
- no bank is accessed twice in a cycle, so never read and written together,
- the register file sees at most one read and one write a cycle, never of one
  word,
- no word is read again before its last write.

With four lanes the schedule is the one of the specification,
Microarchitecture. Each lane stays in its own two banks.

With three lanes every lane visits all eight banks on a fixed rotation. At
cycle ``c`` lane ``l`` has bank ``2 ((l + c/2) mod 4) + (c mod 2)``, so the
three lanes hold three different banks of the parity of the cycle, and every
bank is read on one parity and written on the other as at four lanes. A lane
that is busy with the projection leaves its slot unused. Any eight
consecutive slots of a lane cover the eight banks once, so the ``m``-th visit
of lane ``l`` to a bank takes word ``3m + l`` and the three lanes share every
bank's 252 words without a counter between them.

.. list-table:: Three-lane beam
   :header-rows: 1
   :widths: 10 30 30 30

   * - Lane
     - Gram (672 updates)
     - Projection
     - Elements
   * - 0
     - cycles 43 to 714
     - cycles 0 to 42
     - 0 to 20, first product of 63
   * - 1
     - cycles 0 to 671
     - cycles 672 to 714
     - second product of 63, 21 to 41
   * - 2
     - cycles 0 to 335 and 378 to 713
     - cycles 336 to 377
     - 42 to 62

Element 63 is split over two lanes as two separate read-modify-writes far
apart in time, which gives the same sum because each product is added on its
own. Only one lane works on the projection at a time.

.. list-table:: Schedule results (``python3 model/schedule.py``)
   :header-rows: 1

   * - Lanes
     - Cycles a beam
     - Last bank write
     - Next beam free of conflict from
   * - 4
     - 536
     - cycle 543
     - 536 cycles
   * - 3
     - 715
     - cycle 721
     - 722 cycles

At three lanes a beam started within 722 cycles of the last would meet the
previous beam's last writes, so the next beam must wait for ``busy`` to fall.
The dwell is 938 cycles, so this never limits a sweep.

The map checks cover the properties listed in the specification,
Microarchitecture, and that the 2,016 entries and 32 diagonal words fill the
2,048 bank words once. ``--broken map``, ``--broken latency`` (an even
read-to-write latency) and ``--broken rotation`` (lane 2 takes the bank of
lane 1 every 16 cycles) each make the script exit with 1.

Solve cycle count
-----------------

The count takes one lane-cycle for each real-by-complex product and one for
each squared magnitude. Column ``j`` with ``m = 63 - j`` entries below the
diagonal needs ``m`` scalings, ``m`` squares and ``m (m - 1)`` products of
the trailing update. A substitution row ``i`` needs ``2i`` products and one
final scaling. In all that is 95,552 lane-cycles.

A column cannot start before its pivot is final and its reciprocal square
root is back. The column latency (from the first scaling of column ``j`` to
the final ``d[j+1]`` in its bank) plus the 20-cycle loop of the reciprocal
square root is the shortest column. A substitution row waits for the row
before it for a step latency. The column latency is taken as 14 cycles, from
the lane pipeline (a scaled element is written 9 cycles after its read and a
pivot update 7). The step latency is taken as 15 cycles, from the
substitution reduction and the registered final scaling. Fixed costs are 160 cycles at
the start (the search for ``M`` over 64 register-file reads, ``s`` and the
pivot start) and 16 cycles before and after the substitutions. Bank
conflicts during the factorization are not modelled: the count assumes that
the column spread of the memory map lets every lane find its words.

.. list-table:: Solve cycles (``python3 model/schedule.py``, column latency 14, step latency 15)
   :header-rows: 1

   * - Lanes
     - Products
     - Exposed latency
     - Total
     - Budget
     - Largest column latency in budget
   * - 4
     - 23,888
     - 682
     - 24,842
     - 28,000
     - 167
   * - 3
     - 31,851
     - 551
     - 32,644
     - 36,000
     - 192

Solution error
--------------

``python3 model/check_error.py`` gives the figures of the specification,
Arithmetic, and splits each into two parts: the error of the sums (a double
solve of the model's own ``S`` and ``p`` against the reference) and the error
of the factorization and substitutions (the model's ``g`` against that double
solve). It exits with 1 when a case with a condition number under 100 is over
``--limit`` (0.05).

.. list-table:: Error parts (``python3 model/check_error.py``)
   :header-rows: 1

   * - Case
     - Condition number
     - Total
     - Sums
     - Factor and solve
   * - workload
     - 3.7
     - 3.20e-3
     - 1.91e-3
     - 2.48e-3
   * - DFT 64
     - 1.2
     - 1.94e-3
     - 1.82e-3
     - 1.39e-3
   * - random 96
     - 85
     - 1.51e-2
     - 3.56e-3
     - 1.15e-2
   * - random 128
     - 25
     - 8.80e-3
     - 2.97e-3
     - 5.92e-3
   * - random 256
     - 7.5
     - 3.78e-3
     - 1.39e-3
     - 2.62e-3
   * - dynamic (72 beams)
     - 12,700
     - 6.03e-2
     - 1.10e-2
     - 4.96e-2
   * - random 64
     - 7,200
     - 1.61
     - 0.42
     - 1.19

With ``wy = sat_18((w*y) >>> 18)`` the sums and the factorization add about
equally on well-conditioned codebooks. A square random codebook is too poorly
conditioned for the 18-bit lane operands and gives no useful solution.

The script also fits one complex factor between the model's solution and
``g_true``. The workload's solution lies within 3.30e-3 of that multiple of
``g_true``, close to its total error, so the stimulus itself adds little. In
the dynamic case the gated beam does not follow ``g_true`` and the figure is
4.2e-1.
