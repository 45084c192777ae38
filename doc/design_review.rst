Design review
=============

The specification was reviewed before design work by working concrete cases
through it. Findings DR-1 to DR-10 come from the first reading, R2-1 to
R2-4 from a second reading and C3-1 to C3-4 from a third reading, of the
clock plan alone. Each fix of the first two readings is now part of the
specification. The last column names the check that exercises the case.
Bench runs are named by their ``+test`` plusarg, model checks by their
script, and flow runs by the report they are read from. The state of each cover is given after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The kit's fakeram model ORs a write into the old word. G_01 holds
       0x1000, a later beam writes 0x0800 and the bank keeps 0x1800. The
       kit's 64x64 register file model is single-port with other pin names
       and cannot be bound.
     - serious
     - The project models each of the three macros with a plain overwrite,
       the LEF's pins and the read data registered as in the Liberty, and
       sign-off simulates with these models.
     - ``sram`` (a Gram word overwritten with a smaller value and read back,
       register file read and write in one cycle)
   * - DR-2
     - At three lanes, ownership splits the eight banks 3+3+2, so two lanes
       carry three banks (756 Gram updates) and a beam cannot finish in 715
       cycles.
     - serious
     - At three lanes the lanes share all eight banks on a fixed slot
       rotation over the crossbar (672 Gram updates a lane). The model
       proves for three and four lanes that no bank is read twice, or read
       and written, in one cycle.
     - ``model/schedule.py`` at three and four lanes, ``workload``
       (``beam_cycles``)
   * - DR-3
     - 64 beams with one dropped give rank 63. The last pivot is a few LSB
       of either sign, the reciprocal square root saturates and the solution
       is reported ready. With all beams dropped the banks still hold the
       last sweep's L.
     - serious
     - A sweep clears the banks, the projection and the weight sum. A solve
       with fewer than 64 kept beams is refused. A pivot under PIVOT_FLOOR
       stops the solve with the column in SOLVE_INFO, and the solution is
       marked invalid.
     - ``solve_refusal`` (refused solve, rank-deficient codebook,
       all-dropped sweep)
   * - DR-4
     - An all-zero dwell gives peak 0 and noise 0. The divider returns
       0xFFFF, which passes any threshold, and the empty beam gets the
       largest weight.
     - serious
     - Noise is the larger of the measured value and NOISE_FLOOR (at least
       1). The keep decision compares peak power with threshold times noise
       before dividing, and the quotient saturates at 0xFFFF.
     - ``weights`` (all-zero dwell, peak over noise above 2^16)
   * - DR-5
     - After beam 0 both toggles are 1. ``smp_rst_n`` clears the request
       toggle, the core sees a change and takes the held record as a new
       beam, and each later beam uses the wrong codebook row.
     - serious
     - Records carry a sequence number, and a record of the current sweep
       that is not the next expected ends the sweep with ``seq_error``. The
       first toggle fix (loading each toggle from its synchronized partner)
       was replaced by R2-1.
     - ``resets``, ``reset_min`` (each domain reset alone in every cycle of
       a record transfer, at the minimum length)
   * - DR-6
     - ``core_rst_n`` falls during beat 3 of a codebook write. After reset
       the next payload beat is decoded as a header and can start a sweep.
     - serious
     - Each header carries the marker 0xBCC5, an opcode and a count. A
       missing marker, an unknown opcode, or a ``tlast`` that disagrees with
       the count gets one error response, nothing is applied, and beats are
       dropped through ``tlast``.
     - ``framing`` (reset in mid-packet, unknown opcode, short and long
       packets), ``resets``
   * - DR-7
     - A trunk fed from the east pin to the west end of 340 um of core
       domain needs about 190 ps to the far end and as much padding at the
       near end. The 390 ps of unshared latency, spread 17.4% by the
       derates, takes 68 ps of the 80 ps skew before any real skew.
     - serious
     - The trunk runs unbranched to the middle of the core domain and splits
       both ways. Leaf trees have at most two levels, and unshared latency
       is budgeted at 250 ps or less.
     - Skew check on the routed layout at SS with derates
   * - DR-8
     - If the three codebook macros all face east, about 715 wires must
       cross the 84 um columns on M6 alone, since M4 is blocked, M5 and M7
       run north and south, and M8 and M9 carry power.
     - minor
     - Two codebook macros face a shared channel where their buses meet. M6
       and the strips above and below the macros are the planned crossing
       routes.
     - Congestion report of the first global route
   * - DR-9
     - When both multipliers share one real operand, abs(L)^2 takes two
       lane-cycles. That adds 2,016 lane-cycles, and the solve grows to about
       24,400 cycles at four lanes.
     - minor
     - The lane has a squaring mode with independent operands, so a pivot
       update takes one lane-cycle.
     - ``model/schedule.py`` (factor and solve cycle count), ``workload``
       (``solve_cycles``)
   * - DR-10
     - The core was sized on synthesized area. Scan, repair, hold buffers on
       about 1,200 macro inputs and the clock tree add 8 to 24% of cell area,
       and utilization ends at 56 to 60% instead of 53%.
     - minor
     - Utilization is defined on the final layout (cells, taps and macros
       over the core), and the core is sized for routed area. The first
       synthesis was 2.4 times the plan's estimate, so the core was sized
       from it (60,581 um2).
     - Utilization check on the routed layout
   * - R2-1
     - Both domains reset together with the request toggle at 1 and the
       acknowledge at 0. Each loads the other's old value, so they are still
       unequal and the core takes a false record. Further resets swap them
       again, and the pair never reaches a known state.
     - serious
     - Toggles and synchronizers reset to 0. Either side's reset,
       synchronized, resets both ends of every crossing, and records cross
       only after both sides have been seen out of reset.
     - ``resets``, ``reset_min`` (both resets together and each alone,
       from a random start state)
   * - R2-2
     - After a solve the banks hold L and the projection memory holds g. A
       second start solve still finds 64 kept beams, factors L as if it were
       G, and reports a solution.
     - serious
     - ``data_valid`` is set when a sweep completes and cleared when a sweep
       or a solve starts or a sweep is aborted. A start solve is refused
       while it is clear.
     - ``solve_refusal`` (second solve, solve after an aborted sweep)
   * - R2-3
     - A sweep is aborted while the correlator finishes dwell 0, and a new
       sweep starts at once. The old record 0 arrives with the expected
       number 0 and is taken as the new sweep's first beam.
     - serious
     - Every record carries the sweep identifier, and the core discards a
       record of another identifier. A sample-domain reset during a sweep
       ends the sweep with ``sweep_error`` and ``smp_reset_seen``.
     - ``sweep_id``, ``resets``
   * - R2-4
     - A write of a whole 384-bit codebook word has six payload beats. To
       apply nothing on a wrong ``tlast`` the receiver would have to hold all
       six, nothing buffers them, and the first beats are written before the
       length is known.
     - serious
     - A write packet carries one register or one 128-bit codebook part.
       Its one or two payload beats are held in registers and applied only
       when ``tlast`` arrives on the right beat.
     - ``framing`` (short and long REG_WR and CB_WR)
   * - C3-1
     - The skew was defined on the setup side only. A scan hop from A (200
       ps of unshared latency) to B (260 ps) at SS has a setup skew of
       200 x 1.124 - 260 x 0.95 = -22 ps and passes. Its hold skew is
       260 x 1.124 - 200 x 0.95 = 102 ps, and the hop misses hold by about
       20 ps at SS and 15 ps at FF.
     - serious
     - Setup skew is the late launch latency less the early capture latency,
       and hold skew is the late capture latency less the early launch
       latency, each less the pair's CRPR. Both are at most 80 ps at SS in
       the ``func`` and ``shift`` modes.
     - Skew check on the routed layout with both figures, hold slack in
       ``shift`` at SS and FF
   * - C3-2
     - A macro clock pin on a register leaf spoils that leaf's slew and skew.
       A fakeram clock pin is 25 fF, the load of about 56 flip-flop clock
       pins. On a BUFx4 leaf sized for 20 registers it raises the slew at SS
       from about 50 to about 154 ps and delays the leaf's registers by about
       54 ps.
     - serious
     - Each macro clock pin has a buffer of its own beside the pin. The
       buffer is fed from the register tree at the level of the registers
       that the macro exchanges data with.
     - Clock slew check at every macro clock pin in every corner and mode,
       setup and hold on the macro paths
   * - C3-3
     - In ``shift`` the reset bypass was held to the functional bound.
       ``scan_mode`` is high, so ``core_rst_n`` reaches every core register
       through the synchronizer bypass, up to about 460 um from the pin. The
       pin's 1,111 ps bound still applied, and these paths fail it by at
       least 200 ps.
     - serious
     - The bound ends at the first synchronizer stage and applies in
       ``func`` only. In ``shift`` the bypassed reset is timed at the shift
       period against its 560 ps input budget, with a written reason.
     - Worst reset path in each mode after the clock tree, with its endpoint
       named in the run record
   * - C3-4
     - The latency budget left the reset pin no margin. The 230 um from the
       east pin to the split take about 150 to 180 ps and the 250 um or so
       of branch wire below it about 275 ps, a mean latency of 425 to 455
       ps. The core period less the setup uncertainty, the input budget and
       the latency (1,111 - 30 - 560 - 455) leaves about 66 ps. A port
       buffer (about 44 ps) and the setup of the first stage (about 36 ps)
       need more than that.
     - medium
     - The latency is derived from the floorplan distances. The tree is
       accepted at a mean latency of at most 400 ps with the reset pin's
       slack reported. The first synchronizer stage stands beside the pin
       with no port buffer ahead of it.
     - Latency report of the clock tree stage, ``core_rst_n`` slack in
       ``func`` at SS

Covers run so far (bench and mutants at commit ``d9183eb``, flow runs P5 and
R1):

- Passed: ``sram``, ``weights``, ``solve_refusal``, ``framing``, ``resets``,
  ``reset_min``, ``sweep_id``, ``workload`` (536 cycles a beam, 27,571 a
  solve) and ``model/schedule.py`` at three and four lanes with the
  read-to-write latency of 7. These cover DR-1 to DR-6, DR-9 and R2-1 to
  R2-4. DR-2 is covered at four lanes only, since the RTL builds four lanes.
- Failed: the skew check (DR-7). After the clock tree of run R1, with
  placement parasitics, setup skew at SS is 499 ps without uncertainty. The
  trunk is built as planned, but the tree builder puts twelve delay buffers
  at the root of the ungated register tree and the macro clock buffers load
  leaf input nets. Run R1 gives the diagnosis.
- Run, not routed through: the first global route (DR-8) ended with no
  overflow after 14 rounds once the tree builder's double-spacing rule was
  taken off the clock nets. Before that, the overflow after five rounds lay
  mostly over the Gram bank row (x 250 to 350 um), with 59 of 3,110 gcells
  near the codebook columns (x 75 to 125 um).
  DR-10 reads 51.6% after the clock tree in run R1, and the routed figure is
  still to come.

Covers of the third reading:

- C3-1: the ``core_skew`` item of the layout checks reports the setup and
  the hold skew in both modes (changed in this revision). No routed run has
  given the figures yet.
- C3-2: each macro clock pin has a leaf buffer of its own beside the pin, a
  leaf driver like those of the registers, so it is the same number of
  buffers below the split (``flow/clock_tree.tcl``). At the tree stage of run
  R6 the macros' clock pins arrive at 420 to 464 ps at SS, inside the
  registers' 399 to 465 ps; in run R8's spine tree at 480.5 to 497.8 ps,
  inside the registers' 462 to 501 ps. Setup and hold on the macro paths
  have not been read on a routed layout.
- C3-3: in ``func`` the bound ends at ``u_core_rst.u_sync.meta`` and
  ``u_smp_rst.u_sync.meta`` (``flow/constraints/resets_func.tcl``). In
  ``shift`` the reset pins are timed as ordinary inputs. Run R4's worst reset
  path ended at ``u_core_rst.u_sync.meta`` through eleven placement buffers
  from the pin (-1.439 ns); at R6's tree stage the same endpoint keeps
  +89 ps with the stage beside the pin. The shift-mode reset paths have not
  been read on a routed layout.
- C3-4: the first synchronizer stage is placed beside its pin, the pin's
  buffers are taken out and a buffer beside the pin drives the scan bypass
  (``flow/cts_pre.tcl``). The sign-off command's ``port_buffers`` item
  failed that plan on run R13 (no buffer or pad at ``core_rst_n`` and
  ``smp_rst_n``), so from commit ``5971759`` one BUFx4f beside each reset pin
  drives the first stage and the bypass buffer; at run R14's tree stage the
  bounds keep +39.8 ps (``core_rst_n``) and +11.3 ps (``smp_rst_n``) at SS
  with placement parasitics. Run R6's tree met the bound at the tree stage
  (+89 ps) but missed it by 114 to 144 ps with the global route's parasitics
  (mean latency 634 ps, runs R6 and R6c). Run R10's spine tree with SLVT
  cells has a mean core latency of 421.5 ps at the tree stage and 448.0 ps
  with the global route's parasitics, and ``core_rst_n`` keeps +64.5 ps and
  ``smp_rst_n`` +18.5 ps there. The acceptance figure of at most 400 ps is
  not met (21.5 ps over at the tree stage); the reset bounds have not been
  read on a routed layout.
