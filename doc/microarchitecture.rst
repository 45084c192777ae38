Microarchitecture
=================

The block is one flat level, ``fillet_bcc``. Its units sit in data-flow order
from the west edge (samples) to the east edge (packets). All core-domain logic
runs on ``core_clk`` and all sample-domain logic on ``smp_clk``. Internal
resets are synchronous and active high (``rst``), taken from ``bcc_rst_sync``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Clock
     - Function
   * - ``bcc_smp_in``
     - smp
     - Port registers of the sample stream; ``smp_tready``.
   * - ``bcc_probe_gen``
     - smp
     - LFSR probe, two symbols a beat.
   * - ``bcc_corr``
     - smp
     - Eight lags of two complex samples a beat, 28-bit sums, dwell counter.
   * - ``bcc_peak``
     - smp
     - Serial power, peak lag, noise mean (divide by 7); forms the record.
   * - ``bcc_beam_cdc``
     - both
     - Record toggle handshake with held data.
   * - ``bcc_cfg_cdc``
     - both
     - Sweep configuration into the sample domain (four-phase run/ack with
       held fields).
   * - ``bcc_xrst``
     - both
     - Crossing resets: each side's own reset or the other side's, synchronized.
   * - ``bcc_weight``
     - core
     - Record check, keep compare, serial divider, ``w*y``, per-beam memory.
   * - ``bcc_pkt_rx``
     - core
     - Input port registers, framer, header and length checks, payload hold.
   * - ``bcc_pkt_tx``
     - core
     - Response queue and output port registers.
   * - ``bcc_regs``
     - core
     - Configuration and status registers, request decode and execution.
   * - ``bcc_seq``
     - core
     - Sweep and solve state, sweep identifier, expected record number,
       codebook word load, beam issue to the lanes, counters.
   * - ``bcc_codebook``
     - core
     - Three 256x128 macros and the 384-bit word register.
   * - ``bcc_lane_array``
     - core
     - The lanes, crossbar, Gram banks, projection memory, ``rsqrt`` and
       ``solve_ctl``.
   * - ``bcc_lane``
     - core
     - One lane: walkers, phase lookup, MAC, 48-bit accumulator.
   * - ``bcc_phase_lut``
     - core
     - cos and sin of a 6-bit phase code, 18-bit.
   * - ``bcc_mac``
     - core
     - Two 18x18 multipliers (real-by-complex, or squaring with independent
       operands), each a carry-save tree and a final add in two stages. Either
       product can be negated.
   * - ``bcc_xbar``
     - core
     - 4x8 crossbar between lanes and banks.
   * - ``bcc_gram_bank``
     - core
     - One Gram bank (``sram_256x64``) with its port register.
   * - ``bcc_rsqrt``
     - core
     - Reciprocal square root, pipelined.
   * - ``bcc_solve_ctl``
     - core
     - Factorization and substitution schedule.
   * - ``bcc_sram_256x64``, ``bcc_sram_256x128``, ``bcc_rf_64x64``
     - core
     - Macro wrappers (``fakeram_256x64``, ``fakeram_256x128``,
       ``fakeregfile_64x64``). The chip enable is forced low in scan mode.
   * - ``bcc_icg``
     - any
     - Clock gate wrapper (``ICGx1_ASAP7_75t_R``), test enable on ``scan_en``.
   * - ``bcc_sync2``
     - any
     - Two-stage synchronizer.
   * - ``bcc_rst_sync``
     - any
     - Reset synchronizer with the scan-mode bypass.

Gram memory map
---------------

Entry ``S(i,j)``, ``i > j``, has the linear index ``idx = i(i-1)/2 + j`` (0 to
2015). It is stored in bank ``idx mod 8`` at word ``idx div 8`` (0 to 251).
Every bank holds exactly 252 entries. A word is ``{I[31:0], Q[31:0]}``.

Diagonal word ``q`` (0 to 31) holds the pivots ``d[2q]`` in [63:32] and
``d[2q+1]`` in [31:0]. It is stored in bank ``q mod 8`` at word
``252 + (q div 8)``.

The map has these properties, which the model checks:

- Row ``i`` (entries ``j = 0 .. i-1``) lies in consecutive banks, so a walk
  along a row visits every bank in turn.
- In a column, the rows ``i = 8m+1`` to ``8m+8`` of any ``m`` fall in eight
  different banks.
- With four lanes, lane ``l`` owns banks ``2l`` and ``2l+1`` during
  accumulation and finds all of its 504 entries there.

Accumulation schedule
---------------------

For each kept beam, ``bcc_seq`` loads the codebook word and issues the beam to
the lanes. Lane ``l`` walks the entries of bank ``2l`` at even cycles and of
bank ``2l+1`` at odd cycles, word 0 to 251. An update is a read at cycle
``c`` and a write of the same word at ``c + 7``. The read-to-write latency is
odd, so each bank sees reads on one parity of cycle and writes on the other.
Lanes 0 and 1 spend cycles 0 to 31 on 16 projection elements each (two
products per element, one register-file read and one write every two cycles),
then 504 cycles on Gram entries. Lanes 2 and 3 do the Gram entries first and
the projection in cycles 504 to 535. No more than two lanes update the
projection at a time, so the 1R1W register file serves one read and one write
a cycle. A beam takes 536 cycles from the first issue to the last.

Lane ``l`` handles projection elements ``16l`` to ``16l+15``.

Internal interfaces
-------------------

These are the boundaries between the unit groups, so that each group can be
built and tested on its own. All are in the core domain unless stated.

``bcc_beam_cdc`` core side to ``bcc_weight``:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``rec_valid``
     - 1
     - One-cycle pulse: a new record is held.
   * - ``rec_id``
     - 4
     - Sweep identifier.
   * - ``rec_seq``
     - 9
     - Record number in the sweep.
   * - ``rec_lag``
     - 3
     - Peak lag.
   * - ``rec_flags``
     - 2
     - [0] overrun (an earlier record was dropped), [1] ``smp_tuser`` inside
       the dwell.
   * - ``rec_yi``, ``rec_yq``
     - 24
     - Correlation at the peak lag.
   * - ``rec_ppeak``, ``rec_noise``
     - 32
     - Peak power and noise.

``bcc_seq`` to ``bcc_weight``: ``sweep_active``, ``sweep_id[3:0]``,
``expect_seq[8:0]``, ``threshold[15:0]``, ``noise_floor[31:0]``. ``bcc_weight``
to ``bcc_seq``: ``rec_taken`` (pulse, the record is of this sweep and in
sequence), ``rec_bad`` (pulse, of this sweep but out of sequence or with the
overrun flag), then, when the weight is ready, ``beam_valid`` (pulse),
``beam_seq[8:0]``, ``beam_keep``, ``beam_w[15:0]``, ``beam_wy_i[17:0]``,
``beam_wy_q[17:0]``. The per-beam memory is inside ``bcc_weight`` and has a
read port for BEAM_RD: ``beam_rd_req``, ``beam_rd_addr[7:0]``,
``beam_rd_valid``, ``beam_rd_data[63:0]``.

The work of a sweep ends with the sweep on both sides of the crossing. A
record still in ``bcc_weight`` when ``sweep_active`` falls is dropped, and so
is a dwell's record still in ``bcc_peak`` when ``s_run`` falls. Every sweep
that raised ``run`` sees ``s_run`` fall before the next one starts, so a
record that reaches the core under a later sweep is at most one sweep old and
its identifier differs.

``bcc_seq`` to ``bcc_lane_array``:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``clear_start``
     - 1
     - Pulse: zero every bank word and projection word.
   * - ``beam_start``
     - 1
     - Pulse: accumulate one beam with the inputs below, held until
       ``busy`` falls.
   * - ``acc_w``
     - 16
     - Weight.
   * - ``acc_wy_i``, ``acc_wy_q``
     - 18
     - ``w*y`` operands.
   * - ``cb_word``
     - 384
     - Codebook word register (from ``bcc_codebook``).
   * - ``solve_start``
     - 1
     - Pulse: factor and solve.
   * - ``sum_w``
     - 24
     - Weight sum.
   * - ``pivot_floor``
     - 32
     - PIVOT_FLOOR.
   * - ``abort``
     - 1
     - Pulse: stop and return to idle.
   * - ``busy``
     - 1
     - Clearing, accumulating or solving.
   * - ``solve_end``
     - 1
     - Pulse at the end of a solve (done or failed).
   * - ``solve_fail``, ``fail_col``
     - 1, 6
     - Pivot failure and its column, valid from ``solve_end`` to the next
       ``solve_start``.
   * - ``sol_exp``, ``norm_s``, ``rhs_t``
     - 8, 5, 6
     - Solution exponent, ``s`` and ``t + 1``, valid from ``solve_end`` to
       the next ``solve_start``.
   * - ``beam_cycles``
     - 16
     - Cycles from the first to the last lane issue of the last beam.
   * - ``rd_req``, ``rd_rf``, ``rd_addr``
     - 1, 1, 11
     - Readback while idle: a Gram word (bank in [10:8]) or a projection word.
   * - ``rd_valid``, ``rd_data``
     - 1, 64
     - Read data, a fixed number of cycles after ``rd_req``.

``bcc_regs`` to ``bcc_codebook``: ``cb_wr`` (pulse), ``cb_beam[7:0]``,
``cb_part[1:0]``, ``cb_wdata[127:0]``, ``cb_rd_req``, ``cb_rd_valid``,
``cb_rd_data[127:0]``. ``bcc_seq`` to ``bcc_codebook``: ``cb_load`` (pulse),
``cb_load_beam[7:0]``, ``cb_load_done`` (pulse, the word register holds the
word).

``bcc_seq`` to ``bcc_cfg_cdc`` (core side): ``run``, ``run_id[3:0]``,
``run_beams[8:0]``, ``run_seed[30:0]``, and back ``run_ack``. The fields change
only while ``run`` and ``run_ack`` are both low. Sample side: ``s_run``,
``s_id``, ``s_beams``, ``s_seed``; ``s_run`` is synchronized and the fields
are held stable while it is high.

``bcc_xrst`` gives ``core_xrst`` (core side crossing reset) and ``smp_xrst``
(sample side), and ``smp_active`` in the core domain for STATUS.

Solve schedule
--------------

The solve starts by writing the 32 diagonal words with ``D0 << s`` (4
cycles). The shift by ``s`` of the off-diagonal entries is applied as column
0 reads them, so no separate pass is needed. A pivot failure at column 0 is
the exception: the lanes then run one pass of 540 cycles that shifts every
entry, so that the banks hold ``S << s``.

Each column has two steps.

- Scale. The rows below the diagonal are taken in groups of four (rows
  ``4q+1`` to ``4q+4``, one row a lane), one group a cycle. The groups of a
  block of eight rows are issued in the order 0, 1, 3, 2, so that two fixed
  sets of four banks alternate. Read to write is 9 cycles.
- Trailing update. Each group of four rows walks the columns in lockstep, one
  step every two cycles (two products an entry). The column operand
  ``L(k,j)`` comes from a flip-flop buffer of 64 complex operands through
  four 16:1 read selects, and each lane holds its own row's ``L(i,j)``. All
  reads fall on one parity of cycle and all writes on the other. The pivot
  words are updated in lane slots left idle at the end of each walk.

The update of ``d[j+1]`` is in the first group of column ``j``'s trailing
update, so its diagonal read and reciprocal square root overlap the rest of
the column. From the diagonal read request to the first scaled element takes
19 cycles (17 from the bank's read edge), against the limit of 20. This was
measured in simulation on the RTL of commit ``21ab1e0`` (unchanged since
``30334a9``) by ``scripts/rsqrt_latency.py``. The script binds a probe into
``bcc_solve_ctl``, runs the bench's ``workload`` test and counts from the
cycle of each diagonal read request to the first ``scale_valid`` of that
column. Only the columns whose scale step waited for its root (0 and 58 to
62) count as free of contention, and all of them took 19 cycles. The other
columns took 19 to 1,055 cycles, because their root was ready before the
trailing update of the previous column had ended. The same script gives 19
cycles on the RTL of ``59f54f2``, so the registered final value of the solve
unit did not change this path.

Both substitutions use the same four-row groups, with each lane accumulating
one row in its 48-bit accumulator, a four-way reduction and the final scaling
(``fin``) in ``bcc_solve_ctl``. The saturated result of ``fin`` is
registered before it is written to the operand buffer and the register file,
because its shift and saturation alone take most of a cycle. A group waits
only for the newest ``z`` or ``g`` that it needs.

The scale and trailing issue slots are fixed by the schedule, and each of
the 63 columns has a gap of 10 cycles after its scale step and 6 after its
trailing update, which cover the scale and update latencies. The rest of the
total is measured only as a whole.

.. list-table:: Solve cycles at four lanes (bench ``workload``)
   :header-rows: 1

   * - Phase
     - Cycles
   * - Scale steps
     - 543
   * - Trailing updates
     - 23,330
   * - Gaps between phases
     - 1,008
   * - rsqrt waits, substitutions and other control
     - 2,690
   * - Total, ``solve_start`` to ``solve_end``
     - 27,571

The accumulation's readback has a latency of 4 cycles from ``rd_req`` to
``rd_valid``. An abort takes ``busy`` low within 11 cycles, once the
pipelines have drained. ``bcc_seq`` is idle at once and raises ``draining``
while the lanes are busy, and ``bcc_regs`` decodes no request until it
falls, so that every readback and every start reaches the lanes idle. A
solve's end is taken into STATUS and SOLVE_INFO as ``busy`` falls, when the
state turns idle.
