Verification
============

The top-level testbench ``fillet_bcc_tb`` drives the block only through its
ports, as the radio unit would. It was written from Interface, Arithmetic and
Reference model, and it does not look inside ``dut``. Every run is one
``+test=NAME`` plusarg. The sign-off command adds ``+period_ns`` for the core
clock, and the sample clock runs at 2.034 ns. The ``overrun`` run gives its
own ``+period_ns`` ahead of it, and ``$value$plusargs`` returns the first
match. A run passes when its last line is ``BENCH PASS``. Any mismatch prints
a ``BENCH FAIL`` line, and a watchdog ends a run that hangs.

Bench structure
---------------

The packet driver sends a request beat by beat and waits for
``pkt_in_tready``. It can insert random idle cycles between beats. The output
monitor drives ``pkt_out_tready``, either always high, at a random duty or
held low. It collects the response beats and fails a run when a beat changes
or is withdrawn while it is stalled. The response checker takes the next
response and compares the marker, the echoed opcode, tag and address, the
status, the count and ``tlast`` on each beat before it hands back the data.
Register, codebook, memory and command tasks are built on these three.

Every run starts with both resets low. The sample reset is released after
50 ns, or after 4 core cycles if that is later. The core reset is released at
a falling core edge at least 5 ns later and not before 8 core cycles. Both
therefore meet the minimum lengths of Interface, Resets at any core clock.

The sample driver builds each dwell from the five numbers a beam of Reference
model, Sample recipe (target, lag, noise width, noise seed and gate row), with
the same probe and noise generators in integer operations. Dwells follow each
other without a gap, and ``smp_tuser`` marks the first beat of each. The
bench computes the record of every dwell that it sends (correlation at eight
lags, peak pick and weighting, Arithmetic, Correlator and Weighting) and
expects that per-beam word from BEAM_RD. The bench compares these records
with the model's ``record`` and ``beam`` vectors whenever it plays a model
case, so its own record model is checked in every run that sends one.

Gram, projection, solution and SOLVE_INFO words are compared with the model
vectors of five cases: ``workload`` (96 beams), ``dynamic`` (72 beams, a
dropped all-zero dwell and a saturated weight), ``rank`` (one codebook word
for every beam), ``refuse`` (61 kept beams) and ``pivots`` (256 beams). In
``pivots`` seven pairs of elements have the same phase on all but 0 to 128
beams, so the pivot of the second element of each pair falls to between
2^15 and 2^24 (Q1.30, smallest 0x88EF), with PIVOT_FLOOR at 0x100. Its
solve finishes, with the exponent ``e`` of the reciprocal square root at 0
for 57 pivots and at 3 to 7 for the other seven. Elements 10 and 11 differ
on beam 102 alone, by one phase step, and that beam's target is set to
``0 + 12000j``, which the codebook does not explain. The solution of the
pair then overflows Q3.28, so both parts of ``g(10)`` read 0x7FFF_FFFF and
both parts of ``g(11)`` read 0x8000_0000. The bench fails the run if the
vectors lose this.

Checks made in every run
------------------------

These port checks run from the end of the first reset and are never switched
off:

- ``pkt_in_tready`` and ``pkt_out_tvalid`` are low from the fourth core edge
  of a core reset, ``pkt_in_tready`` stays low for the first two edges after
  release and is high by the fifth.
- ``smp_tready`` is low from the fourth sample edge of a sample reset, and
  low once a core reset has had four core and five sample cycles to reach the
  crossing. It is low for the first two sample edges after a sample reset and
  high once both domains have been out of reset for their synchronizer delays.
- A stalled ``pkt_out`` beat holds its data and ``tlast``.
- Every response has the fields and the beat count that its request calls
  for.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Rule or finding
   * - ``workload``
     - The ``workload`` case at the sample rate: 96 dwells back to back, then
       STATUS, SWEEP_INFO, all 96 per-beam words, all 2,048 Gram words and
       the 64 projection words. A solve follows. During the solve BEAM_RD and
       CB_RD are served and GRAM_RD, SOL_RD, a register write and both starts
       get BUSY. Then STATUS, SOLVE_INFO, all Gram words (L and the pivots)
       and the 64 solution words. A second start solve is refused. The run
       prints ``FIGURE beam_cycles`` and ``FIGURE solve_cycles`` from PERF and
       fails above 536 and 28,000 cycles, or when PERF counts more solve
       cycles than the bench saw.
     - Arithmetic; Interface, Solve; DR-2, DR-9, R2-2
   * - ``weights``
     - The ``dynamic`` case with its solve. Four short sweeps that are aborted
       after their records: THRESHOLD, NOISE_FLOOR and PROBE_SEED at 0 (each
       acts as 1), THRESHOLD near the peak-to-noise ratio of clean beams, a
       noise floor above the measured noise, and the largest settings, which
       drop every beam. SWEEP_INFO and every per-beam word are checked.
     - Arithmetic, Weighting; DR-4
   * - ``solve_refusal``
     - The ``rank`` case, whose solve stops at column 1 with ``solve_fail``,
       then a refused second solve. A sweep of 64 all-zero dwells after the
       rank sweep and its partial factorization: its solve is refused and all
       2,048 Gram words and 64 projection words must read 0. A solve after an
       aborted sweep is refused. Then the ``pivots`` case at SWEEP_CFG 256,
       with two dwells more than the beam count sent back to back. The sweep
       must end with exactly 256 records and no error bits, and STATUS,
       SWEEP_INFO, every per-beam, Gram and projection word, SOLVE_INFO, L
       with the pivots and the solution are compared with the model.
     - Interface, Solve; DR-1, DR-3, R2-2
   * - ``framing``
     - Register reset values, field masks, read-only and unknown registers,
       beam counts outside 64 to 256, commands while idle, addresses outside
       each field. A header without the marker, alone and with beats up to
       ``tlast``. Unknown opcodes, wrong count fields, short and long REG_WR,
       REG_RD, CMD and CB_WR (nothing is applied). Requests sent back to back
       read their own writes. 200 reads with ``pkt_out`` held: ``pkt_in``
       stops, and after release every response arrives in order under random
       back-pressure. Random gaps on ``pkt_in``. During a sweep every request
       of Interface, Resources and request order gets its answer and nothing
       is applied.
     - Interface, Packets and Registers; DR-6, R2-4
   * - ``sram``
     - Every codebook part of all 256 beams written with ones, then with
       random smaller words, and read back. Two short sweeps, the second with
       smaller correlations, and the second's per-beam words read back.
     - DR-1
   * - ``sweep_id``
     - Three sweeps aborted in dwell 0: in mid-dwell, at the end of the
       dwell and 40 cycles after it, each followed at once by a new start.
       Then the ``refuse`` case, followed by two more dwells, must take
       exactly its own 64 records, with its per-beam, Gram and projection
       words, and its solve is refused with 61 kept beams. Last, a sweep of
       64 beams with one more dwell behind it: STATUS is polled until the
       sweep ends, which is during that dwell, and a new sweep is started at
       once. The new sweep must take its own two records with no error bits.
     - Interface, Sweep and Solve; R2-3, DR-3
   * - ``resets``
     - A core reset during a sweep, then a read of STATUS in the first cycle
       after release, which must wait for ``pkt_in_tready``. Register reset
       values, the codebook kept, the solve refused, and a new sweep. A core
       reset between beats of a codebook write: the held payload beat is
       answered with BAD_MARKER and the codebook is unchanged. A core reset
       while a response is stalled: no beat of it appears afterwards. A
       sample reset during a sweep: requests are served during it, the sweep
       ends with ``sweep_error`` and ``smp_reset_seen``, records taken before
       it are kept, and a new sweep works.
     - Interface, Resets; DR-5, DR-6, R2-3
   * - ``reset_min``
     - Random packets, random back-pressure and a running sweep of
       full-scale noise, cut by a core reset, a sample reset and both, each
       at its minimum length (10 ns and 17 ns). Then the time from a dwell's
       last beat to its record is measured, and resets are placed at every
       cycle of the reset's own clock from 40 ns before to 12 ns after that
       point, after dwell 0 and after dwell 1, for each reset alone and both
       together (every 3 ns). After every trial the records taken, their
       words and STATUS are checked, and the next trial's sweep must take its
       own first record.
     - Interface, Resets; DR-5, R2-1
   * - ``sweep_wrap``
     - A sweep of 64 beams with one more dwell behind it. The record transfer
       time is measured on dwell 0. STATUS is polled until the sweep ends,
       and then 15 starts, each but the last followed by an abort, are sent
       back to back. The last start must be answered before a record of the
       further dwell could reach the core (its last beat plus the transfer
       time). The last sweep must then run with no error bits and take
       exactly its own two records.
     - Interface, Sweep
   * - ``overrun``
     - A core clock of 500 ns (2 MHz), eight dwells back to back in a sweep
       of 64 beams. The sweep must end with ``sweep_error`` and ``overrun``
       after one record (``seq_error`` is not checked), and a new sweep
       clears them. The run fails at a core clock that could take every
       record within a dwell (three core and four sample cycles within 512
       sample cycles). Then a sweep of 64 all-zero dwells, each sent 56
       core cycles after the last beat of the one before, so that every
       record is weighted before the next arrives, and a further dwell 8
       core cycles after the last. A record of the further dwell would reach
       the core while the last record is still weighted. STATUS must read
       0x801 at the further dwell's last beat plus the transfer time measured
       on dwell 0, and the sweep must end with STATUS 0x80C and SWEEP_INFO
       of 64 records, none kept. Then a sweep whose dwell 0 follows the bank
       clear (300 cycles after start sweep) and whose dwell 1 is sent 56
       core cycles after it: SWEEP_INFO must show both beams weighted and
       kept within 450 cycles of record 0 being seen taken, while beam 0
       still accumulates and beam 1 waits for the lanes, and an abort must
       then read STATUS 0x880. A start sweep aborted 900 cycles later, with
       no record taken, must leave 32 Gram words (words 0, 64, 128 and 192
       of each bank) and 16 projection words reading zero.
     - Interface, Registers and Sweep
   * - ``drain``
     - Requests sent back to back behind an abort or a sample reset while
       the lanes drain. Start sweep, then abort 10 to 110 cycles later in the
       bank clear, GRAM_RD and STATUS: each answered, STATUS 0x880. Abort of
       a running solve followed at once by SOL_RD, GRAM_RD and STATUS: each
       answered, STATUS 0x888. ``smp_rst_n`` low for 17 ns while a beam
       accumulates, a GRAM_RD or SOL_RD header 2 to 11 cycles after the pin
       falls (OK or BUSY), then STATUS and the read again: both answered.
       Abort and start sweep in adjacent packets while beam 1 accumulates,
       and again in a running solve, then 72 fresh dwells of ``dynamic``:
       its Gram, projection and per-beam words.
     - Interface, Sweep and Resources and request order
   * - ``restart``
     - STATUS read back to back across the end of a solve: 0x80A until the
       first 0x828, then 0x828 only. A dwell of ``rank`` fed, then 15 pairs
       of abort and start sweep 100 cycles after its last beat and 64 fresh
       dwells: STATUS, SWEEP_INFO and every word of ``rank``. Abort and start
       sweep 487 cycles after dwell 0's last beat, once its record is taken
       and while it is weighted: records 64, kept 64, SWEEP_INFO and every
       word of the new sweep. A solve that fails at column 0 (PIVOT_FLOOR
       0x7FFF_FFFF), then a new sweep of ``dynamic`` and its solve, which
       must finish with the model's L, SOLVE_INFO and solution.
     - Interface, Sweep and Solve; Arithmetic, Factorization

``sweep_wrap`` and ``overrun`` are runs of the design's own bench, like the
rest of this table (``+test=overrun +period_ns=500`` for the second).

Interpretations
---------------

The bench reads Interface as follows where it leaves a choice open:

- SWEEP_INFO counts a record when it is taken, and the kept count, the weight
  sum and the per-beam word follow when its weighting ends. The bench waits
  200 core cycles after the record count before it reads them or aborts.
- A sample reset can arrive after a record is taken but before its weighting
  ends. The record is then counted in SWEEP_INFO [8:0] but not in the kept
  count or the weight sum, and its per-beam word keeps its old value. The
  bench accepts this, since the sweep ends on ``sweep_error`` and the record
  is never used, but it fails a per-beam word that is neither the old one nor
  the record's own, and any other SWEEP_INFO.
- The diagonal words of the Gram banks are checked after a solve only. After
  a sweep the model gives them as 0.
- A dwell after the last beam of a sweep is taken and discarded, and it sends
  no record. The bench waits 1,500 core cycles after such dwells (more than
  the 1,041 ns of a dwell and the 534 ns to its record) before it reads
  STATUS and SWEEP_INFO.
- Interface, Sweep gives 15 identifiers but not their order. The bench takes
  them to be used in turn, so that the fifteenth start after a sweep gives
  that sweep's identifier again. With another order ``sweep_wrap`` must still
  pass, but it may not reuse the identifier.

Surviving mutants
-----------------

The sign-off mutant check of ``--only lock,design,bench,mutants,coverage``
at commit ``0947e69`` caught 28 of 30 mutants of the whole draw and 18 of 20
of the control draw. After the lane and solve pipeline changes for timing the
draw moved, and the same check caught 27 of 30 and 18 of 20, with one new
survivor (the first in the list below). After the registered final value of
the solve unit (commit ``30334a9``) the check caught 26 of 30 and 18 of 20.
The new survivor was bit 1 of the positive saturation constant of the final
value (``32'sh7fff_ffff``) inverted. The only solution part that saturated
upwards in any run was ``g(20).I`` of ``pivots``, and the mutant survived
it. At commit
``21ab1e0`` the ``pivots`` case drives both parts of ``g(10)`` upwards and
both parts of ``g(11)`` downwards, and the check caught 27 of 30 and 18 of
20. That mutant now fails ``solve_refusal`` on the ``pivots`` solution words.
The ``pivots`` solve also catches the mutant that holds one pair of the
leading pair search of the reciprocal square root on, because its small
pivots need an exponent ``e`` above 3.

The bench run at the working tree of 2026-12-26 added ``sweep_wrap`` and
``overrun`` to the design's bench (``signoff run signoff/fillet_bcc.toml -j 4
--only lock,design,bench,mutants,coverage``). The check caught 28 of 30 and
19 of 20 with the same draw, every run passed with no mutant on, and
coverage rose to 98.6% of lines and 97.3% of branches. The three survivors
below remain.

- Bit 9 of the shift amount inverted in the row phase select of lane 2
  (``cb_word[6 * s0_row +: 6]``). The amount is at most 378, so its bit 9 is
  always 0 in the design, and the mutant moves every select outside the
  384-bit word. Yosys gives the select a 10-bit signed index, and Verilator
  5.046, which runs the benches, returns the design's bits for the mutated
  index. A one-module Verilator test of the mutated expression
  (``w[$signed({1'b1, 3 * row, 1'b0}) +: 6]``) gave the same six bits as the
  design's index for rows 0, 21, 42 and 63. The mutant therefore simulates
  as the design, and no stimulus can catch it in this simulator. The Gram
  words of lane 2's banks, which are compared in every model case, would
  show it in a simulator that returns zero or unknown bits for a select
  outside the word.
- The reset value of the beat valid flag of the sample port registers
  inverted. These registers are reset by the sample reset at once, and the
  correlator only two sample cycles later by the crossing reset, so the
  mutant adds at most two beats to a running dwell. The crossing reset then
  clears the correlator, the peak pick and the record handshake before any
  record of that dwell can leave, which takes about 250 sample cycles. At
  the release of either reset the sample side still holds its run flag low
  for two synchronizer cycles, so the one stale beat is ignored.
- The chip enable of Gram bank 6 held on. The bank then repeats its last
  access in every idle cycle: a write stores the same data in the same word,
  and a read reloads the output register with the same word, since no other
  path writes the bank. ``scan_mode`` still holds the enable of the macro
  low. Only the macro's pins change while idle.

Two former survivors are caught by the new runs in the same check:

- Bit 8 of the beam count carried to the sample side inverted, so the
  correlator does not stop after the last beam. It correlates the next dwell,
  whose record carries the finished sweep's identifier and number ``N``. The
  sweep ends about 1,200 ns after its last dwell, and that record reaches the
  core about 1,575 ns after it, when the core is idle or runs a sweep with
  another identifier, so the extra dwells of ``solve_refusal`` and
  ``sweep_id`` saw no difference. ``sweep_wrap`` answered its fifteenth
  start 62 cycles after the sweep ended and 300 ns before the record
  arrived. That sweep had the finished sweep's identifier again, took the
  record as its own out of sequence and ended on it. The peak pick now drops
  a record in work when ``s_run`` falls, so the record never leaves the
  sample side after its sweep has ended, and the mutant passes
  ``sweep_wrap``, ``sweep_id`` and ``solve_refusal``. It is caught by
  ``overrun`` instead, as described below.
- The overrun flag of the record crossing stuck at 0. At the specified clocks
  a record leaves the correlator at most once a dwell (1,041 ns), and the
  handshake of a record is busy for four sample and three core cycles (about
  12 ns). Neither a reset nor a gap in ``smp_tvalid`` can keep it busy
  longer, so no run at 1.111 ns can set the flag. ``overrun`` runs the core
  at 500 ns, where the handshake is busy for more than a dwell. The design
  ends the sweep with STATUS 0xE10 (``overrun``, ``seq_error`` and
  ``sweep_error``), and the mutant with 0xA10, without ``overrun``.

At 1.111 ns no run can show the beam count mutant. The sweep ends about 600
core cycles after its last record is taken, and the record of a further dwell
cannot follow sooner than one dwell (938 core cycles) later. At 500 ns the
weighting of a record (about 53 core cycles, 26.5 us) outlasts a dwell, so
``overrun`` now sends its further dwell once the record handshake is free, and
its record reaches the core 5.5 us after the last record, while that record is
still weighted. The core cannot take a record while it weighs another, so it
treats the mutant's record as out of sequence, and the sweep ends with STATUS
0xA10 (``sweep_error`` and ``seq_error``) where the design reads 0x801 and
then 0x80C. The sign-off mutant check at the bench of ``0bd77eb``
(``signoff run signoff/fillet_bcc.toml -j 3 --only
lock,design,bench,mutants``) caught 28 of 30 and 19 of 20, with the beam count
mutant caught by ``overrun``. Its survivors are the three listed above, and
every run passed with no mutant on.

A beam waits for the lanes only while they are busy with the bank clear or
an earlier beam; at 1.111 ns that lasts one cycle at most, so no run at that
clock stops a sweep while a beam waits. The last part of ``overrun`` does
(see its row); with the clear of the waiting-beam register in ``bcc_seq``
removed, it fails on all 48 words read (seed 1, RTL bench only).

Checks on the netlist and layout
--------------------------------

Three scripts cover what the sign-off command does not measure. ``make
signoff`` runs them after the sign-off run, ``scan_shift.py`` on the final
netlist, ``four_state.py`` on the RTL and ``layout_checks.tcl`` on the final
database, and each
fails on the spoiled inputs in ``tests/cases`` (``make own-checks-bad`` and
``make layout-checks-bad``). A missing tool, file or report section, a crash,
a time-out or an output that cannot be parsed is a failure.

``scripts/scan_shift.py`` traces the eight chains in a netlist from each
``scan_out`` back through SI, QN, buffers and inverters to its ``scan_in``
and fails if a scan flip-flop is in no chain, a chain ends at the wrong port,
a scan enable does not come from ``scan_en`` or a chain mixes clock domains.
It then writes the netlist as one flat module with the kit's cell functions,
shifts 4,440 cycles of random bits and a walking one and zero through all
chains at once in Verilator with ``scan_mode`` and ``scan_en`` high, and
compares each ``scan_out`` with its input delayed by the traced length and
inverted where the traced polarity says so. It tests shift only: no capture,
no reset bypass, no timing, and Verilator's two-state values cannot show an
unknown in a chain. Both clocks are one clock in this simulation.

``scripts/four_state.py`` elaborates the RTL with Yosys into one flat module,
since Icarus Verilog cannot compile some of the RTL's constructs, and runs it
in Icarus from all-unknown state. Both resets are held for their minimum
lengths from Interface, Resets, the block then idles, and the check fails on
an unknown ``smp_tready``, ``pkt_in_tready``, ``pkt_out_tvalid``,
``pkt_out_tlast`` or ``scan_out`` from three cycles of each clock after the
later release. ``pkt_out_tdata`` may be unknown while ``pkt_out_tvalid`` is
low. Two weaknesses are known. A run that never asserts ``smp_rst_n`` still
passes, because the core reset also resets the sample side of the crossings
and the sample port, so the case is not used as a bad input. Internal
registers without a reset, such as the probe generator, are not looked at.

``scripts/layout_checks.tcl`` reads the final database and its SPEF in one
OpenROAD session for each corner (SS, TT, FF) and mode and measures the
clock slew at every pin of both clock trees against 60 ps, the core skew at
SS with the derates against 80 ps on both sides in both modes (the pairs of
the timer's own skew listing, with the uncertainty reported beside the
figures and not added), the SLVT share against 25%
of cells (fill, decap and taps left out), the routed utilization against 53%
(and at least 45%), and the wire of every clock net above the last buffer
level, which may lie on M6 and M7 only apart from segments within 1.5 um of
the net's pins. It writes the clock wire length by layer as a hand-off view.
With a gate's ``SE`` pin high the timer passes no rising edge through the
gate, so for the skew in shift mode the gates' ``SE`` pins are held low,
which gives the gated registers the same arrivals as in ``func``.

Results
-------

The runs below were made with Verilator 5.046 by the sign-off bench check
(``signoff run signoff/fillet_bcc.toml -j 3 --only
lock,design,bench,mutants,coverage``, three runs at a time on three cores)
at commit ``21ab1e0``. Every run passed, in 27.2 s together as the
sign-off measures it. Lines were covered to 98.4 % and branches to 97.1 %.
The time depends on the load of the machine. At commit ``c571bc9``, with
the same runs, the same check gave 38.2 s and a bench check alone 33.6 s,
against the bar of 40 s.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Wall time (s)
     - Figures
   * - ``workload``
     - 3.7
     - ``beam_cycles`` 536, ``solve_cycles`` 27,571
   * - ``weights``
     - 3.9
     -
   * - ``solve_refusal``
     - 10.2
     -
   * - ``framing``
     - 0.1
     - ``pkt_in`` stops after 6 requests with ``pkt_out`` held
   * - ``sram``
     - 0.8
     -
   * - ``sweep_id``
     - 2.9
     - The sweep with one more dwell ends 1,086 cycles after its last
       configured dwell, and the next sweep starts 17 cycles later.
   * - ``resets``
     - 0.3
     - ``smp_tready`` high at the sixth sample edge after a sample reset
   * - ``reset_min``
     - 6.7
     - 124 reset trials from 510.6 to 542.6 ns after a dwell, whose record
       is taken about 534 ns after its last beat. In 23 sample reset trials
       the weighting of the last record was cut.

The workload takes 91,108 core cycles for 96 beams at the sample rate, so a
beam's 536 cycles fit the 938-cycle dwell. ``framing``, ``resets`` and
``reset_min`` passed with seeds 2, 3 and 7 in an earlier check of the same
three tests. Those seeds were not run again for this table.

At the working tree of 2026-12-26 the same check with 8 jobs (``signoff run
signoff/fillet_bcc.toml -j 8 --only lock,design,bench,mutants,coverage``)
passed every check in 454 s of wall time, with ``sweep_wrap`` and
``overrun`` then given as an extra bench. With both in the design's bench the
check with 4 jobs passed lock, design, bench (10 runs), coverage and mutants
(28 of 30, control 19 of 20). The bench runs took 36.7 s together as the
sign-off measures it, on a machine that was also running the flow, against
the bench's 40 s. Lines were covered to 98.6 % (2,022 of 2,050) and branches
to 97.3 % (804 of 826).

The spaced sweep of ``overrun`` costs about 8.5 s, because the sample clock
keeps running through 2 ms of simulated time. In the sign-off mutant check at
the bench of ``0bd77eb`` the twelve runs took 42.7 s together as the
sign-off measures it, ``overrun`` 8.9 s of it, on a machine that was also
running the flow (load average about 5). The bench check of commit ``c7ebe27``
took 25.1 s earlier the same day, with ``overrun`` at 0.24 s. Run three at a
time at a load average of about 11, alternating with the bench of ``c7ebe27``
built with the sign-off's Verilator command, the twelve runs took 35.7 s and
39.4 s against 31.4 s and 30.6 s. The port checks now format their messages
only on a failure. In a profile of ``sweep_id`` that formatting had taken
about 6 % of the run. The bench is therefore close to its 40 s when the
machine is loaded.
