P2: resized core, Booth multipliers and prefix adders
=====================================================

Commit ``e7e0941``, 8 threads, 43 minutes from synthesis to detailed
placement. The changes after P1: the sweep settings are registered in the
sample domain, synthesis maps multipliers with Booth encoding and carry chains
with a Kogge-Stone tree, and the core is 492.0 x 123.1 um (60,581 um2) with
30 um channels between the Gram bank pairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Cells after synthesis
     - 123,820
     - 118,810
   * - Area after synthesis (cells and macros)
     - 26,009 um2
     - 25,478 um2
   * - Utilization at placement (``check_floorplan``)
     - 74.9%
     - 48.5%
   * - WNS / TNS, functional mode
     - -621 ps / -410.5 ns
     - -427 ps / -311.6 ns
   * - Crossing bound, worst
     - -524 ps
     - met
   * - Sample domain, worst
     - +128 ps
     - +182 ps
   * - Scan chains
     - 8
     - 8 (1,486 sample, 7 x 2,042 core flops)

The tool's lines::

    Design area 29412 um^2 49% utilization.
    check_floorplan: utilization: 48.5% (cells 18644 um2, macros 10768 um2, core 60581 um2, 147806 cells)
    ci_place: pass
    wns max -427.21

``signoff run --early`` on this database passes lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL, 66,054 timed endpoints, 10
exceptions).

Worst endpoint groups (slack in ps, endpoints, start and end):

.. code-block:: text

    -427.2   34 g_lane[].u_lane.kind_pipe[] -> g_lane[].u_lane.u_mac.high0_q[]
    -423.0   25 g_lane[].u_lane.kind_pipe[] -> g_bank[].u_bank.addr_q[]
    -422.8   66 g_lane[].u_lane.kind_pipe[] -> g_lane[].u_lane.wr_data[]
    -404.9   29 g_lane[].u_lane.flag_pipe[] -> g_lane[].u_lane.acc_i[]
    -394.1    1 u_solve.diag_col[] -> u_solve.rsqrt_busy
    -370.5    4 u_solve.end_mask[] -> u_solve.pair_b_i[]
    -335.6    8 g_lane[].u_lane.u_mac.high0_q[] -> g_lane[].u_lane.u_mac.p0[]
    -317.6   31 u_lane_array.rf_out[] -> u_solve.largest[]
    -299.2    2 u_solve.fin_rm[] -> u_solve.u_fin_mac.low0_q[]

Diagnosis. The worst path spends about 560 ps decoding the lane's operation
kind (``kind_pipe``) into the operand selects and buffering them to 18-bit
operands, then about 900 ps in the first multiplier stage. The second
multiplier stage is also over (-336 ps). These are logic depth, not wire:
``repair_timing -setup`` on this database (a trial, not part of the flow)
moved WNS only from -427 to -379 ps in 1,100 iterations, all on the same
endpoint. The solve paths are control compares (``diag_col``, ``end_mask``)
and the search for the largest right-hand side word.

Planned fix: decode the operation kind one stage earlier into registered
one-hot selects, split the MAC into three stages while keeping the
accumulation's read-to-write latency odd, and register the solve's control
compares and split the maximum search over two cycles.

Not run: clock tree, routing, and any timing repair in the flow (ORFS repairs
setup only after the tree).
