R3 to GDS and the first whole sign-off run
==========================================

Run R3 is the P9 placement (``e042298``) taken through the clock tree and
global route stages of ``615e998`` (see ``r2_r3_full_pass.rst``). Its
detailed route, fill, final report and GDS ran with the flow of ``3f908b7``
(one detailed routing round, ``DETAILED_ROUTE_END_ITERATION = 0``), and
``make signoff`` ran on that layout at ``3f908b7`` with 10 cores. All figures
on this page come from that run unless a line says otherwise.

Detailed routing, fill and GDS
------------------------------

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 35418 violations.
    [INFO DRT-0199]   Number of violations = 48553.
    [INFO DRT-0267] cpu time = 05:14:21, elapsed time = 00:47:17, memory = 44631.52 (MB), peak = 45252.71 (MB)
    5_2_route                       3934          45252
    Total wire length = 1351780 um.   Total number of vias = 1684181.

The stage took 66 minutes at 7 threads, pin access included, with a peak of
45.3 GB. Fill (20 s), the final report (9 min) and the GDS merge (24 s)
followed; the GDS is 220 MB. The router's report file lists at most 10,000
markers of a kind, so the counts by rule below are taken from the sign-off
command's own routing check of the final database.

The final report's own grid analysis (the flow's voltage sources, not the
specification's) read a worst drop of 103 mV on VDD and 93 mV on VSS at the
slow corner (16.3% and 14.8% of 0.63 V), with 0.369 W. These are the flow's
figures, not sign-off's: see IR below.

The sign-off run
----------------

``make signoff`` ran ``signoff run signoff/fillet_bcc.toml -j 10 --record``
and then the project's own checks. The verdict is SIGNOFF FAIL. Every check
reported except seven that could not read the layout's netlist (below); those
seven were run again on a corrected database, so every check has a result.
The figures the run recorded are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Check
     - Result
     - Figure and cause
   * - lock, design, bench, coverage, mutants, size, goals
     - pass
     - bench 12 of 12 (beam 536, solve 27,571 cycles); lines 98.4%,
       branches 97.1%; mutants 27 of 30 and 18 of 20; 124,654 cells after
       synthesis
   * - placement, macros, grid, antenna, corners, sdc, constrained,
       exceptions, record
     - pass
     - their items all pass; they failed only on their pending rows, now
       removed. Taps within 12.4 um; the grid fed and connected; 10
       exceptions, each with a reason. Antenna has nothing to judge: the
       command has no antenna rules for this kit (N/A in run R4's sign-off)
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - error, then see below
     - the netlist written from the layout declared 25 nets with the names
       of instances (``clkbuf_macro_*``, the macro clock branches of
       ``flow/cts_post.tcl``), and Yosys stopped on it
   * - routing
     - fail
     - 34,687 router markers in 7 rules (table below); 7,072 shorts; no
       open net, nothing above M7
   * - drc
     - fail
     - 1,274 markers in 18 rules that stock blocks do not have (table
       below); 84,286 markers in 16 rules that stock blocks also have; the
       deck ran on 130 of the die's 650 windows, a sample; the GDS matches
       the database
   * - lvs
     - fail
     - 3,735 shorts, 0 opens; wells, devices and port labels pass. The
       kit has no LVS deck: the command traces the GDS's metal and vias to
       the cells' pins and extracts no device
   * - parasitics
     - fail
     - 25 of 143,415 nets without parasitics: the same 25 macro clock nets
   * - slack
     - fail
     - setup func SS -1.534 ns (3,422 of 37,137 endpoints, 502 ns in all),
       TT -1.045, FF -0.769; hold func SS -0.557 ns (9,543 endpoints),
       TT -0.479, FF -0.430; shift setup SS -2.831 ns; pulse width func SS
       -0.214 ns on 52 clock pins
   * - clocks
     - fail
     - clock pin slew at TT 628 ps against 60 (505 of 17,865 pins); port
       register skew core SS 68 ps against 55.6 (68 of 147)
   * - electrical
     - fail
     - data slew at SS: 10,714 pins over 100 ps, worst 2.44 ns; capacitance
       and fanout pass; every port buffered

The worst setup endpoint in every mode is the core reset pin's bound
(``core_rst_n`` to the first stage of its synchronizer). The bound is
``set_max_delay 1.111 -ignore_clock_latency``, and the pin's input budget
counts from the mean clock arrival by a reference pin, whose latency the
bound does not remove. So the mean core latency, the 560 ps budget and the
path inside the block must together stay within 1,111 ps. R3's mean latency
is 1.15 ns at SS, twice what the bound leaves; a tree of 300 to 400 ps, as
the kit's notes give for this size, would leave the path about 200 ps. The
fix is the shorter tree, not the constraint. This is the item
``reset_pin_bound`` of the pending list.

The seven checks again, on a renamed database
---------------------------------------------

``flow/rename_clashing_nets.tcl`` renamed the 25 nets (an ``_out`` suffix,
the name that the clock tree hooks now give them) in R3's ``6_final.odb``,
after a copy of the original was kept; connectivity and shapes are
unchanged. The seven checks and
the parasitics then ran with ``signoff run --only`` into
``build/signoff/r3_rename``. Such a run is no sign-off (SIGNOFF PARTIAL).

.. code-block:: text

    FAIL  structure    6 of 7 items passed, 103 s     (the pending row only)
    FAIL  equiv        6 of 7 items passed, 278 s     (the pending row only)
    FAIL  power        4 of 5 items passed, 1185 s    (the pending row only)   power_mw=117.92
    FAIL  parasitics   3 of 4 items passed, 1258 s    (the pending row only)
    FAIL  gatesim      16 of 17 items passed, 1266 s  (the pending row only)
    OPEN  ir           0 of 2 items passed, 1656 s
            fail drop/VSS: 2.5586 % (at most 2), 16.1 mV at u_lane_array.u_rf.u_macro (446.98, 111.168)
            fail drop/VDD: 2.7192 % (at most 2), 17.1 mV at u_lane_array.u_rf.u_macro (446.98, 111.168)
            note: static, with ideal supplies: VSS over its 25 pin shapes on M9; VDD over its 25 pin shapes on M9
    OPEN  rtl          4 of 6 items passed, 1878 s
            fail registers: 2074 of 18006 registers' next states differ from the RTL: u_codebook.g_macro[1].u_sram.ce,
                 u_codebook.cb_rd_data[0], ...
            fail macros: 11 of 1236 macro inputs differ from the RTL: u_weight.u_beam_mem.u_macro/addr_in[0], ...
            note: 171 registers of the RTL have no partner: u_pkt_tx.write_pointer[0], u_pkt_tx.read_pointer[0], ...
            note: 68 registers of the final netlist have no partner: _223255_, _223256_, ...
    OPEN  crossings    2 of 3 items passed, 252 s
            fail unlisted/func: 249 crossings with no [[crossing]] entry

A check that fails only on its pending row passes every item of its own.
Power and IR drop are estimates: the three macros have typical views only,
and their power is the specification's figure for each. Equivalence with the
synthesized netlist and the gate-level simulation pass, but the ``rtl``
comparison with the RTL does not: 171 registers of the RTL find no partner
in the netlist, and the registers and macro pins that read them are then
reported as different. That has not been diagnosed further; it is listed
open.

Crossings first reported 249 crossings without a ``[[crossing]]`` entry:
the configuration listed only the reset pins. The handshake control bits
(synchronizers), the data they carry (qualified), and the synchronized
resets that hold the other side of each crossing are now listed in
``signoff/fillet_bcc.toml`` with their reasons, and a ``--only crossings``
run passed every item (``build/signoff/r3_crossings``).

Routing markers by rule
-----------------------

From the sign-off routing check (R3, one detailed routing round):

.. code-block:: text

    Lef58EolKeepOut          16598  M2 11634, M3 2789, M4 2046, M5 111, M6 18
    Short                     8326  M2 5444, M3 1582, M4 914, M5 170, M6 198, M7 18
    Metal_Spacing             5059  M1 38, M2 1276, M3 3038, M4 637, M5 27, M6 42, M7 1
    Lef58SpacingEndOfLine     3643  M2 2368, M3 839, M4 416, M5 17, M6 3
    Lef58CutSpacingTable       757  V3 534, V4 122, V5 84, V6 17
    Cut_Short                  273  V2 234, V3 26, V4 8, V5 2, V6 3
    Corner_Spacing              31  M2 8, M3 19, M4 4
    total                    34687

Nine tenths are on M2 to M4, and the router's own report puts most of them
between x = 150 and 400 um, over the lanes and the solve unit, where the
global route also had its overflow (67 edges). The router ran one round of
the usual dozens, so the markers are what a first pass leaves, not a
converged result; many are against VDD and VSS (followpin and strap ends).

DRC by rule
-----------

From the sign-off deck, which ran on 130 of the die's 650 windows (a
sample; ``--seed`` draws others), only rules that stock blocks have no marker
of:

.. code-block:: text

    M4.AUX.3 470   M4.S.1 390   M4.S.2 278   V5.S.1-2-3 37   V4.S.1-2-3 25
    M5.S.2 16      V6.S.1-2-3 12  V3.S.2 10  M3.S.6 6   M5.AUX.3 6
    M6.AUX.3 6     M6.S.1 6     V3.S.1 4    M6.S.2 2    M7.S.1 2
    V6.W.1 2       M2.S.6 1     V3.W.1 1                  total 1274

1,199 of the 1,274 lie between x = 150 and 400 um, over the lanes and the
solve unit, where the router's markers are densest; no 10 um square holds
more than 67. They are taken to be unfinished routing rather than a rule the
flow cannot meet, since the router stopped after its first round; that has
not been shown by a converged route.

The project's own checks
------------------------

``make own-checks`` on R3's final database and netlist (before the rename):

.. code-block:: text

    scan_shift: pass 8 chains, lengths 1486/2340/2340/2340/2339/2340/2340/2340 (17865 scan flip-flops),
                inverting chains 4, 4936 shift cycles, 21623 bits compared
    four_state: pass resets released at core_rst_n 10.000 ns, smp_rst_n 17.000 ns, checked from 26.435 ns
                to 2001.000 ns over 1776 core and 971 sample cycles
    layout_checks: slvt_share: 0.00% (0 SLVT of 143465 cells)
    layout_checks: routed_utilization: 51.47% (cells 20413 um2, macros 10768 um2, core 60581 um2)
    layout_checks: clock_trunk_layers: core_clk: 939 trunk nets, 6078.1 um on M6 and M7, 2440.0 um pin access, 26173.7 um elsewhere
    layout_checks: clock_slew: SS func core_clk: 985 pins over 60 ps, worst 708.0 ps at clkbuf_macro_108721_clk_0/A
    layout_checks: clock_slew: SS func smp_clk: 11 pins over 60 ps, worst 64.6 ps
    layout_checks: core_skew: SS func setup skew 627.57 ps without uncertainty, beyond 80 ps
    layout_checks: core_skew: SS func latency over 16392 register clock pins: 1137.7 to 1621.1 ps late, 946.9 ps early
    layout_checks: clock_wire_by_layer: core_clk: 2433 nets, 79989.3 um (M2 18362.9, M3 26120.0, M4 18243.1,
                   M5 7667.5, M6 7169.1, M7 2426.7)
    layout_checks: fail (850)

The scan shift and the four-state simulation pass; SLVT (0%) and routed
utilization (51.5% against 53%) pass; clock slew, core skew and the clock
trunk layers fail. The worst clock slew is at the macro clock branches, whose
parasitics were misread (see above). The clock trunk layers fail because
the tree builder routes its own levels on every layer: the M6 and M7
restriction has not been built.

Clock latency: a correction
---------------------------

The latency spreads of the tree stage quoted for R1 to R3 (for R3, 471 to
1,179 ps) were the two ends of ``report_clock_latency`` with both corners
loaded: the least arrival is the fast corner's and the greatest the slow
corner's. Measured at one corner on the same R3 tree (placement parasitics,
``get_property arrival_max_rise`` and ``arrival_min_rise`` at every register
and macro clock pin), core sinks arrive from 894 to 1,179 ps at SS (285 ps)
and from 471 to 649 ps at FF; sample sinks from 315 to 339 ps at SS. The
diagnosis of the nested clock gates stands, but the spread they caused at SS
was about 285 ps, not 700.

Violation classes and where they come from
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Class
     - Count, worst (R3)
     - Cause and planned fix
   * - Setup
     - -1.534 ns func SS; 3,422 endpoints
     - The reset pins' bound (above). Among the rest, clock gate enable
       checks: a gate's clock pin is early by its own subtree, and the
       launching registers sit on the ungated tree, which the tree builder
       made about 100 ps later than the gated ones. No repair ran after the
       tree or at global route. Fix: group balancing after the tree
       (``flow/cts_balance.tcl``, run R4), repair after the tree, and a tree
       of 300 to 400 ps in place of about 1 ns, which the reset bound
       needs.
   * - Hold
     - -0.557 ns func SS; 9,543 endpoints
     - Scan shift paths between neighbours on different clock groups, and
       functional paths across groups; no hold repair ran. Fix: smaller
       spread (R4), then hold repair after the tree.
   * - Clock slew
     - 628 ps at TT (sign-off), 505 pins
     - The own check's worst (708 ps) is at a macro clock branch, whose
       parasitics were misread; the sign-off worst (a Gram bank register's
       clock pin) was not traced in R3. In R4 the worst is a clock gate
       placed 159 um from its tree's first buffer (``r4_clock_groups.rst``).
       Fix: the renamed nets (done in the hooks), and gates placed at their
       trees.
   * - Core skew
     - 628 ps setup skew with derates (own check)
     - Spread between clock groups plus derates on 1 ns of latency. Fix:
       R4's balancing and a shorter tree.
   * - Data slew
     - 10,714 pins over 100 ps, worst 2.44 ns
     - No repair after the tree. In R4 the worst is the ``scan_mode`` port's
       net, 16 loads driven straight from the port across the die.
   * - Port register skew
     - 68 ps against 55.6 (core, SS)
     - Port registers on different groups; follows the spread.
   * - Routing markers
     - 34,687 (48,553 by the router's count)
     - One detailed routing round of dozens.
   * - DRC beyond stock
     - 1,274 in 18 rules
     - Spread over the logic where the router's markers are; taken to be
       the same unfinished routing.
   * - LVS shorts
     - 3,735
     - The router's shorts.
   * - IR drop
     - 2.72% VDD, 2.56% VSS at SS (estimate)
     - Both worst at the register file macro near the east end of the lane
       row; the block's supply pins are 25 shapes a net on M9. Fix: more
       M8/M9 straps or pins over the macro row, judged with the same check.
   * - Clock trunk layers
     - all trunk nets off M6 and M7
     - Not built yet.
