R4: inferred clock gates at the root only, and the core clock groups balanced
=============================================================================

Run R4 takes the flow of P9 and R3 with two changes, from synthesis on, at
``6f26a06`` (synthesis) and ``a5542a4`` (clock tree): inferred clock
gates only on registers of an ungated clock, and the core clock's groups
brought to a common arrival after the tree. Synthesis, placement, the tree
and global routing ran at 4 to 6 threads on cores 0 to 5 and 11 to 14 beside
R3's detailed routing and sign-off run.

Synthesis
---------

``clockgate`` in Yosys works on whole modules only, so ``flow/synth.tcl``
first turns the enables of registers whose clock does not come straight from
``core_clk`` or ``smp_clk`` into feedback multiplexers (``dffunmap -ce-only``
on that selection), then runs ``clockgate``, and stops if any gate is left
behind another. The same selection found 31 nested gates on the unrestricted
``clockgate`` of the same netlist.

.. code-block:: text

    R3  clock gates: 166 from RTL, 82 inferred     124,667 cells, 26,538 um2
    R4  clock gates: 166 from RTL, 51 inferred     128,867 cells, 26,908 um2

Placement
---------

The setup repair after legalization ended at -22.5 ps in the flow's own view
(R3's placement: -12.2 ps). The endpoints are in the Gram banks' and the
weighting unit's registers, which now have enable multiplexers.

Clock tree
----------

Latency at every register and macro clock pin, at one corner each
(placement parasitics, SS late and FF early arrivals):

.. code-block:: text

    R3  core 16,393 sinks   SS  894 to 1,179 ps   FF 471 to 649 ps
    R4  core 16,393 sinks   SS  767 to   972 ps   FF 418 to 529 ps   (before balancing)
    R4  core                SS  817 to   973 ps                       (after balancing)
        sample 1,486 sinks  SS  303 to   331 ps   FF 150 to 170 ps

Where the spread came from, in R4 before balancing: the tree builder puts
every clock gate's clock pin and the ungated registers on one top tree and
pads the early branches with chains of BUFx24 delay buffers (163 in the core
tree; 16 in series ahead of the ungated registers' root alone, 27 ps each).
The result by group, at SS: the 1,604 registers behind the solve unit's gate
at 767 to 813 ps, the four lanes' 1,199 to 1,211 each at 838 to 885 ps, the
solve unit's 128 small entry groups at 846 to 950 ps, and the 1,368 ungated
registers at 883 to 972 ps.

``flow/cts_balance.tcl`` (sourced by ``flow/cts_post.tcl``) groups the core
sinks by the gate above them and brings each group's median arrival to the
0.75 quantile of the group medians (931.5 ps): an early group gets BUFx4f
stages ahead of its gate, the first one measuring the delay of a stage at that
gate; the ungated group's root chain is shortened where that group is late;
and a group with a wide spread of its own is raised only until its latest
sink meets the ungated group's latest. 318 buffers went in.

.. code-block:: text

    cts_balance: before: 16393 core sinks in 205 groups, 766.9 to 972.0 ps at SS, median 867.4
    cts_balance: target 931.5 ps, the 0.75 quantile of 205 group medians
    cts_balance: latest sinks 972.5 ps (from 826.4, median 845.5), 44 sinks, u_cfg_cdc.u_hold_gate.u_cell
    cts_balance: latest sinks 972.0 ps (from 883.3, median 916.4), 1368 sinks, core_clk_trunk_buf
    cts_balance: latest sinks 967.8 ps (from 816.9, median 837.3), 44 sinks, _232255_
    cts_balance: after: 16393 core sinks in 205 groups, 816.9 to 972.5 ps at SS, median 931.1
    cts_balance: 318 buffers inserted

Without the two 44-sink groups that spread over 150 ps on their own, the core
sinks arrive from 883 to 973 ps, and those 90 ps are the ungated group's own
spread across the die. After the tree (flow SDC, placement parasitics, no
repair):

.. code-block:: text

    R3                          setup -982 ps   TNS  -88.8 ns   hold -279 ps
    R4 before balancing         setup -859 ps   TNS  -92.8 ns   hold -242 ps
    R4 after balancing          setup -916 ps   TNS  -57.6 ns   hold -192 ps

The worst setup endpoint in all three is the core reset pin's bound, which
moves with the mean clock arrival; TNS and hold follow the spread.

Global routing
--------------

.. code-block:: text

    R3  Total  8065953  2324643  28.82%  6 / 4 / 67    wirelength 1612315 um
    R4  Total  8066185  2300132  28.52%  3 / 2 / 21    wirelength 1603388 um

Detailed routing, fill and GDS
------------------------------

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 50953.
    [INFO DRT-0267] cpu time = 05:01:30, elapsed time = 00:40:07, memory = 46328.29 (MB), peak = 47574.20 (MB)
    5_2_route                       3276          47574

One round at 8 threads took 55 minutes with pin access, at a peak of 47.6 GB
of the machine's 48: no second router or large job can run beside it.

The sign-off run
----------------

``make signoff`` at ``3d56434`` (the flow of ``a5542a4``) with 13 cores:
SIGNOFF OPEN, 20 checks passed, everything that fails is on the pending
list, and no check failed to run.

.. code-block:: text

    SIGNOFF OPEN fillet_bcc (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks,
      electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=1.2885e+05 cell_area_um2=20567 wire_length_um=1.3381e+06 power_mw=119.23
      setup_slack_ns=-2.7668 hold_slack_ns=-0.45567

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - R4
     - R3
   * - Setup func SS / TT / FF (ns)
     - -1.439 / -0.983 / -0.721
     - -1.534 / -1.045 / -0.769
   * - Setup endpoints missing, func SS
     - 3,386, 459.4 ns in all
     - 3,422, 502.2 ns in all
   * - Hold func SS / TT / FF (ns)
     - -0.456 / -0.411 / -0.385
     - -0.557 / -0.479 / -0.430
   * - Hold endpoints missing, func SS
     - 9,415
     - 9,543
   * - Clock pin slew at TT
     - 554 ps, 424 pins over 60 ps
     - 628 ps, 505 pins
   * - Core port register skew, SS
     - 75 ps (71 of 149 over 55.6)
     - 68 ps (68 of 147)
   * - Data slew at SS
     - 9,796 pins over 100 ps, worst 4.35 ns
     - 10,714 pins, worst 2.44 ns
   * - Router markers / shorts
     - 35,870 / 7,464
     - 34,687 / 7,072
   * - DRC beyond a stock block (130 of 650 windows)
     - 1,451 in 16 rules
     - 1,274 in 18 rules
   * - LVS shorts
     - 3,687
     - 3,735
   * - IR drop VDD / VSS (estimate)
     - 2.72% / 2.56%
     - 2.72% / 2.56%
   * - Power at SS (estimate)
     - 119.2 mW
     - 117.9 mW
   * - Core skew with derates (own check)
     - 604 ps
     - 628 ps
   * - Clock slew, own check, SS
     - 863 core pins over 60 ps, worst 652 ps at ``clkbuf_0_u_lane_array.u_solve.sclk/A``
     - 985 pins, worst 708 ps
   * - Routed utilization / SLVT
     - 52.1% / 0%
     - 51.5% / 0%

The balancing gained about 100 ps of hold and a little setup; the clock
still arrives about 1 ns after the pin. The worst clock slew is now at the
input of the solve unit's first tree buffer: the solve unit's gate stands at
x = 464 um, by the east edge, and drives that buffer at x = 305 um over
159 um of wire, and the worst data slew (4.35 ns at ``_122048_/A1``) is on the
``scan_mode`` port's net, 16 loads driven straight from the port. ``make own-checks`` passed the scan shift (8 chains) and
the four-state check on R4's routed netlist.

Trial R5: the tree without latency balancing
--------------------------------------------

R4's placement was taken through the tree stage again with the tree
builder's latency balancing off (``CTS_ARGS`` with ``-no_insertion_delay``,
not committed), to see how long the tree is without its delay chains:

.. code-block:: text

    cts_balance: before: 16393 core sinks in 205 groups, 432.6 to 992.3 ps at SS, median 643.2
    cts_balance: latest sinks 902.7 ps (from 856.3, median 879.7), 1604 sinks, u_lane_array.u_solve.u_solve_icg.u_cell
    cts_balance: latest sinks 762.7 ps (from 727.5, median 734.8), 1199 sinks, u_lane_array.g_lane\[3\].u_lane.u_icg.u_cell
    cts_balance: 0 buffers inserted
    after the tree: setup -647 ps, TNS -27.8 ns, hold -502 ps (flow SDC, placement parasitics)

The 1,604 registers behind the solve unit's single gate arrive at 856 to
903 ps even without any delay buffer, and the lanes' at 700 to 763 ps, while
the ungated registers arrive from 433 ps. The balancing script raised
nothing, because its cap (the ungated group's latest sink) was below every
late group. So the depth of the big gated subtrees sets the latency: a
balanced tree cannot be shorter than the solve unit's gated branch, about
880 ps at SS. Splitting that gate (and the lanes') into several gates near
their registers, each with a shallow subtree, is the next step for the tree;
the reset pins' bound needs the mean latency under about 350 ps.

Trial R5b: clock gates at their registers
-----------------------------------------

``flow/cts_pre.tcl`` now moves each clock gate to the median position of the
cells its output clocks before the tree is built (``70102ce``). On R4's
placement, tree stage only, flow SDC and placement parasitics:

.. code-block:: text

    cts_pre: 217 clock gates moved to the median of their registers
    cts_balance: before: 16393 core sinks in 205 groups, 755.2 to 979.1 ps at SS, median 859.3
    cts_balance: after: 16393 core sinks in 205 groups, 791.3 to 979.1 ps at SS, median 928.0
    after the tree: setup -910 ps, TNS -43.1 ns, hold -169 ps   (R4: -916 ps, -57.6 ns, -192 ps)

The latest groups are now the solve unit's small entry groups at about
975 ps. The latency stays near 1 ns, since the tree builder's delay chains
still set it. This change is on main but has not been routed or signed off;
the README's R4 figures are from ``a5542a4``.

Trial R5c: hold repair after the tree
-------------------------------------

The same tree as R5b with ``CTS_REPAIR_HOLD = 1`` (``repair_timing -hold``,
20 ps margin, both corners loaded), stopped by hand after 29 minutes:

.. code-block:: text

    [INFO RSZ-0046] Found 23060 endpoints with hold violations.
    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS       | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -169.291 | -370912.250 | u_lane_array.u_solve.init_q[17]$_DFFE_PP_/SI
          270 |       2 |     334 |            0 |    +0.1% | -145.755 | -359553.938 | u_lane_array.u_solve.init_q[17]$_DFFE_PP_/SI

At about 24 buffers a minute against 23,060 endpoints, most of them scan
inputs (``SI``), the repair would take many hours and tens of thousands of
buffers. Hold repair is only worth running once the spread between clock
groups is small; ordering the scan chains within clock groups would remove
most shift paths between groups as well.
