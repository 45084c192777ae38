P3: shorter lane and solve stages
=================================

Commit ``ca9100f``, 8 threads, 45 minutes from synthesis to detailed
placement, on the P2 floorplan. The lane's operand selects are decoded a
stage earlier into registered one-hot sets, the multiplier is built from
three 18x6 slices, the lane's write-port and accumulator controls come a
stage earlier, the pivot compare moved to the diagonal read, and the
right-hand-side maximum is searched over two cycles. Latencies are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Cells after synthesis
     - 118,810
     - 123,829
   * - Utilization at placement (``check_floorplan``)
     - 48.5%
     - 49.7%
   * - WNS / TNS, functional mode (``scripts/placed_paths.tcl``)
     - -427 ps / -311.6 ns
     - -328 ps / -176.1 ns
   * - Worst hold, functional mode
     - not read
     - +19 ps
   * - ``signoff --early``
     - pass
     - pass (67,450 timed endpoints)
   * - Bench, coverage, mutants
     - pass
     - pass (27 of 30, 18 of 20)

The tool's lines::

    Design area 30126 um^2 50% utilization.
    wns max -328.00
    tns max -176143.47
    ci_place: pass

Worst endpoint groups:

.. code-block:: text

    -328.0    1 scan_in[] -> u_codebook.cb_word[]
    -324.3   12 g_lane[].u_lane.u_mac.low0_q[] -> g_lane[].u_lane.u_mac.p0[]
    -324.1   17 g_lane[].u_lane.u_mac.mid1_q[] -> g_lane[].u_lane.u_mac.p1[]
    -272.3   12 g_lane[].u_lane.acc_neg_i -> g_lane[].u_lane.acc_i[]
    -269.4   13 g_lane[].u_lane.lane_in[] -> g_lane[].u_lane.u_mac.high1_q[]
    -267.8    5 u_solve.end_mask[] -> u_solve.pair_a_q[]

Diagnosis. The decode paths are gone from the top of the list. What remains
is adder depth: the three-input sum of the multiplier's second stage, the
48-bit accumulator with its negate, the first stage's 18x6 products and the
solve's pair sums, each about 1.3 to 1.4 ns at SS with derates. The
``scan_in`` path ends on a codebook word register through the stitched chain
and was not examined.

Planned fix: a third multiplier stage (the partial products summed in a
carry-save stage), with a second matching stage in the lane so that the
accumulation's read-to-write latency stays odd, and the solve schedule's
latencies moved with it; then a clock tree with timing repair, which the flow
has not run yet. The ``ci_place.tcl`` figure (-582 ps) times both corners
with ``scan_en`` free, so it includes shift paths at the functional period,
and is not the functional figure.
