Run R17: buffers along detoured nets at global route
=====================================================

Run R17 takes run R15's tree database (``4_cts.odb``: R14's placement, the
tree of ``2e15345``) and runs the flow of ``3cad3bb`` from the global route
on: the stage as in R15, then ``flow/grt_detours.tcl`` after the stage's
repairs; the ECO of ``789fbe8`` (the Vt round, then the rerouting round
with its repair off, which mends the V1 corner pairs). Build folder
``/var/cache/fillet_bcc/r18build`` (a copy of R15's with the results from
the global route on removed); the global route at 8 threads as in R15,
the detailed route and the ECO at 14.

Why
---

In R15 the global route sent nets round the Gram bank pairs that its first
route had taken across them. ``net82223`` (five pins from x = 310 to 361 um
at y = 97 to 98 um, on the two sides of bank pair 4/5) had 72 um of guide
in the stage's first route (``5_1_grt_first.odb``) and 212 um in its
result (``5_1_grt.odb``), down to y = 49 um and back; so did ``net81339``
(52 to 221 um) and ``net79228`` (90 to 217 um). The incremental routes
after ``repair_design`` and ``repair_timing`` route every net of a changed
cell again (1,543 cells resized and 5,854 buffers by the slew repair, 2,284
resized by the setup repair), and with the room over a pair taken they go
round it. After the detailed route 405 of the 466 worst-corner pins over the
slew limit lay on such nets.

Two other ways were tried on R15's stage result first:

- A fresh global route of the final netlist (``global_route`` in a session
  of its own, 519 s at 4 threads): it took those nets back over the pairs
  (``net82223``: 52 um) but sent others round them: 663 nets with more
  than 80 um of guide and more than 1.5 times their pins' half perimeter
  plus 20 um (558 before), 676 pins
  over the slew limit and setup -148.3 ps with the global route's
  parasitics.
- ``read_guides`` of the stage's guides, to run the buffering in a session
  of its own: the command does not give the global route's parasitics
  (GRT-0008), so the buffering has to run inside the stage.

``flow/grt_detours.tcl`` was first tried on that fresh route of R15's result
(in a session that had placed nothing, ``insert_buffer`` stopped on a
floating-point exception in the placer's ``pointOffMacro``, so the script
runs a detailed placement first): three rounds took 398 pins over the limit
to 34, 28 of them on paths that were not detoured, hence the final
``repair_design``.

The global route
----------------

Up to the hook the stage repeats R15's (8 threads): 1,667,556 um after the
first route (787 s), 4,205 slew violations before ``repair_design``, 5,854
buffers, 979 hold buffers. Then, in the global route's parasitics:

.. code-block:: text

    grt_detours: before: 584 slew and 0 capacitance violations, setup -74.5 ps, hold 8.2 ps
    detour: 488 pins over the slew limit, 431 on detoured routes, 673 buffers along them, 57 pins left to the resizer
    grt_detours: after round 1: 156 slew and 0 capacitance violations, setup -119.7 ps, hold 8.2 ps
    detour: 129 pins over the slew limit, 91 on detoured routes, 122 buffers along them, 38 pins left to the resizer
    grt_detours: after round 2: 31 slew and 0 capacitance violations, setup -124.2 ps, hold 8.2 ps
    detour: 27 pins over the slew limit, 3 on detoured routes, 4 buffers along them, 24 pins left to the resizer
    grt_detours: after round 3: 27 slew and 0 capacitance violations, setup -124.2 ps, hold 8.2 ps
    grt_detours: after repair_design: 0 slew and 0 capacitance violations, setup -124.2 ps, hold 8.2 ps

799 detour buffers and 21 from the last ``repair_design`` (12 nets); the
hook took 1,667 s, the stage 2 h 44 min (R15: 2 h 10 min). The slew misses
of the global route's reading are gone, and setup lost 49.7 ps in that
reading: the first round's buffers did it (-74.5 to -119.7 ps), and the
stage repairs no setup after the hook. Which paths lost it was not read.

The detailed route and the ECO
------------------------------

The detailed route (14 threads, 43 min 57 s, peak 28.7 GB): 34,945 markers
after the first pass, 4,443 after the second, none after the 6th iteration
(counting from 0; R15: 34,679 and none after the 7th).

The ECO's Vt round, with the extraction of the routed layout:

.. code-block:: text

    eco: round 0 setup -171.6 ps (TNS -20163.0 ps), hold -4.3 ps, 209 slew and 0 capacitance violations
    eco: round 1 after the setup Vt swaps setup -16.3 ps, hold -4.3 ps
    eco: 206 pins over the slew limit, 152 drivers, 139 swapped to SLVT, 13 SLVT already
    eco: round 1 setup -16.3 ps (TNS -73.6 ps), hold 3.1 ps, 66 slew and 0 capacitance violations
    eco: round 1, 1227 Vt swaps written to .../6_0_eco_1_swaps.txt

Against R15 in the same reading (round 0: setup -137.4 ps, 838 slew
misses; after the round: -2.2 ps and 516): the routed layout's slew misses
fall from 838 to 209 before the Vt round and from 516 to 66 after it,
while setup after the round is 14.1 ps worse. The rerouting round, with
its repair off, found three V1 corner pairs before its route
(``u_lane_array.u_solve.g_buffer[4]``, ``[10]`` and ``[59]``'s entry clock
gates, ICGx8DC_ASAP7_75t_SL) and routed their three clock nets again with
the cuts' places blocked.

The mend's route (14 threads) stopped on DRT-1231 at the same scan flop pin
as in R15 and R16 (``u_lane_array.g_lane[1].u_lane.piv_q[9]$_DFF_P_/SE``),
although only three clock nets had lost their wires and no cell had
changed; the second try, in a new process with that pin's net unrouted too
(4 nets), ended with 41 markers after the first pass, 1 after the second
and none after the third (15 min 56 s, peak 27.3 GB), and then no V1 corner
pair was left of 479,010 router cuts. The ECO stage took 41 min (20:02 to
20:43).

Partial sign-off run
--------------------

R17 has no full sign-off run yet.
``signoff run signoff/fillet_bcc.toml --only slack,electrical,drc -j 14``
from ``93eab84`` into a folder of its own (the pending rows were R15's;
18 min), build link on R17:

.. code-block:: text

    OPEN  electrical  fail slew/func/SS: 66 pins over; worst wire105764/A 0.1263 ns (at most 0.1), wire105370/A 0.1253 ns
                      (TT 17, FF 7 pins; shift the same); no capacitance miss
    OPEN  slack  fail setup/func/SS: -0.016337 ns, u_regs.rd_addr[8]$_DFFE_PP_/QN to
                 u_lane_array.g_bank[7].u_bank.u_port_icg.u_cell/ENA; 6 of 37937 endpoints miss, by 0.07355 ns in all
    FAIL  drc    fail pending/*: nothing fails under the pending row fillet_bcc:drc: remove the row

Against R15's sign-off: 66 slew pins at SS against 516 (worst 126.3 ps
against 415 ps), setup -16.3 ps on 6 endpoints against -2.2 ps on 3 (the
same kind of path, from ``u_regs.rd_addr`` to a Gram bank's port clock
gate enable), and no V1.S.2 marker on the sampled windows. Setup passes at
TT (+68.3 ps) and FF (+91.5 ps); hold +17.1 / +11.0 / +3.1 ps at SS / TT /
FF; shift setup +474.3 / +686.6 / +803.6 ps and hold as in func. The other
checks (lvs, grid, ir, clocks, power, rtl and the rest) were not run on R17.

Own checks
----------

``make own-checks`` on R17: ``scan_shift`` passes (8 chains, 17,807 scan
flops), ``four_state`` passes, ``layout_checks`` fails: routed utilization
54.83%, clock slew 73.2 ps at SS on 7 pins (first-level buffer inputs such
as ``core_clk_tree_s4_r1011_l0/A``), core setup and hold skew 105.53 and
117.31 ps, 703.4 um of core trunk wire off M6 and M7; SLVT share 3.28%;
register clock latency 435.9 to 523.0 ps late at SS.

Full sign-off run
-----------------

``signoff run signoff/fillet_bcc.toml -j 12 --record`` from ``80c8435``
(22:04 to 23:02, 57 min), build link on R17:

.. code-block:: text

    SIGNOFF FAIL fillet_bcc (not signed off): 25 passed; failed: drc; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  drc         3 of 4 items passed: pending/*: nothing fails under the pending row fillet_bcc:drc: remove the row
    OPEN  electrical  7 of 13 items passed: slew/func/SS 66 pins over, worst wire105764/A 0.1263 ns;
                      TT 17 pins, worst place67452/A 0.1174 ns; FF 7 pins, worst place67452/A 0.1142 ns
    OPEN  slack       35 of 36 items passed: setup/func/SS -0.016337 ns, u_regs.rd_addr[8]$_DFFE_PP_/QN to
                      u_lane_array.g_bank[7].u_bank.u_port_icg.u_cell/ENA; 6 of 37937 endpoints miss, by 0.07355 ns in all
    PASS  ir          VDD 1.7998 % at u_lane_array.u_rf.u_macro, VSS 1.5919 % (at most 2)
    figures: clock_latency_ns 0.432, clock_skew_ns 0.079, clock_slew_ps 53.4, hold_slack_ns 0.003078,
             power_mw 122.64, cell_area_um2 22244, wire_length_um 1.3996e+06

Every check that the partial run left out passed (lvs, grid, ir, clocks,
routing, rtl, gatesim, power, macros and the rest), and ``drc`` failed only
on its pending row, with no marker left under it on the 130 windows that the
run drew, so that row goes. Setup and slew read as in the partial run;
hold is met at every corner in both modes (worst +3.1 ps at FF, a Gram bank
4 address register to its macro's ``addr_in[6]``). R17 is the run of record
from here, in place of R15 (whose sign-off run failed ``drc`` on two V1.S.2
markers and read 516 slew pins).

The worst setup path, read in the sign-off report with the cells'
places from the routed database: ``u_regs.rd_addr[8]`` stands at
(477.6, 73.4) um; twelve buffers take the bit west to the address decode at
x = 236 um, and the decode's output reaches bank 7's port clock gates at
(289, 121) um through twelve more that run east to x = 376 um and back
(two of them detour buffers at y = 41 to 61 um), 342 ps from the decode's
last gate to the enable. The gates sit beside bank 3's macro, not bank 7's
(x = 396 um), as do bank 7's address registers, which the placer drew
toward the shared address multiplexer at x = 240 um. Points of the same
buffer tree stood 10 to 60 um from each short gate, 200 to 290 ps earlier;
bank 3's gates (-9.5 ps, from ``u_regs.rd_rf``) have only points of the
other polarity near them. The ECO's re-driving (``1da49df``) takes these
loads to those points.

Open after R17
--------------

- Setup at SS: -16.3 ps on the Gram banks' port clock gate enables (6
  endpoints). The detour buffers cost 49.7 ps at global route (-74.5 to
  -124.2 ps in that reading); on the worst path two of them stand among
  24 buffers.
- 66 pins over the slew limit at SS, worst 126.3 ps.
