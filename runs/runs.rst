Runs
====

Each row is a run of the flow on the full design at 900 MHz. Slack is at SS
with the long-life derates in functional mode. At placement it is read with
ideal clocks by ``scripts/placed_paths.tcl`` (placement parasitics, hold
before any hold repair); after the clock tree it is read with propagated
clocks.
Figures through a macro rest on the typical-only macro views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (synthesis)
     - Utilization
     - Record
   * - P1
     - ``d39811f``
     - placement
     - -621
     - -410.5
     - -16
     - not routed
     - not routed
     - 123,820
     - 74.9%
     - ``p1_first_placement.rst``
   * - P2
     - ``e7e0941``
     - placement
     - -427
     - -311.6
     - -16
     - not routed
     - not routed
     - 118,810
     - 48.5%
     - ``p2_resized_core.rst``
   * - P3
     - ``ca9100f``
     - placement
     - -328
     - -176.1
     - +19
     - not routed
     - not routed
     - 123,829
     - 49.7%
     - ``p3_shorter_stages.rst``
   * - P4
     - ``59f54f2``
     - placement
     - -326 (-157 without ``scan_in``)
     - -47.8
     - +19
     - not routed
     - not routed
     - 114,228
     - 48%
     - ``p4_deeper_pipelines.rst``
   * - R1
     - ``ca9100f`` placed, ``ed771a8`` stages
     - GDS
     - -604 after the tree (-547 without the reset pin)
     - -399.3
     - -324
     - 0 after 14 rounds
     - see record
     - 123,829
     - see record
     - ``r1_first_full_pass.rst``
   * - P5
     - ``d9183eb``
     - placement
     - -94.2
     - -0.97
     - +13
     - not routed
     - not routed
     - 124,667
     - 48.7%
     - ``p5_prefix_adders.rst``
   * - P6
     - ``60d099d``
     - placement
     - -360.4
     - -2.61
     - +18
     - not routed
     - not routed
     - 124,667
     - not measured
     - ``p6_p9_fences.rst``
   * - P7
     - trial, not committed
     - placement
     - -182.8
     - -13.02
     - +19
     - not routed
     - not routed
     - 124,667
     - not measured
     - ``p6_p9_fences.rst``
   * - P8
     - trial, not committed
     - placement
     - -56.4
     - -3.32
     - +19
     - not routed
     - not routed
     - 124,667
     - not measured
     - ``p6_p9_fences.rst``
   * - P9
     - ``e042298``
     - placement
     - -5.9
     - -0.03
     - +19
     - not routed
     - not routed
     - 124,667
     - 49.4%
     - ``p6_p9_fences.rst``
   * - R2
     - ``60d099d`` placed, ``615e998`` stages
     - detailed routing, killed for memory in its first round
     - -1,192 after the tree
     - -137.2
     - -268
     - 84 edges after 15 rounds
     - not finished
     - 124,667
     - not measured
     - ``r2_r3_full_pass.rst``
   * - R3
     - ``e042298`` placed, ``615e998`` tree and global route, ``3f908b7`` detailed route to GDS
     - GDS and the whole sign-off run (SIGNOFF FAIL)
     - -1,534 sign-off (reset pin bound); -982 after the tree
     - -502.2 sign-off
     - -557 sign-off
     - 67 edges after 15 rounds
     - 34,687 router markers; 1,274 DRC beyond stock
     - 124,667
     - 51.5% routed
     - ``r2_r3_full_pass.rst``, ``r3_signoff.rst``
   * - R4
     - ``6f26a06`` synthesis, ``a5542a4`` tree, sign-off at ``3d56434``
     - GDS and the whole sign-off run (SIGNOFF OPEN)
     - -1,439 sign-off (reset pin bound); -916 after the tree
     - -459.4 sign-off
     - -456 sign-off
     - 21 edges after 15 rounds
     - 35,870 router markers; 1,451 DRC beyond stock
     - 128,854
     - 52.1% routed
     - ``r4_clock_groups.rst``
   * - R6
     - ``a453508`` from synthesis (own clock tree, ``-nofsm -nordff``)
     - global routing, stopped before detailed routing
     - -0.8 after the tree; -348 at global route
     - -0.0 after the tree; -53.4 at global route
     - -45 after 18,087 hold buffers
     - 393 edges after 15 rounds
     - not routed
     - 128,776
     - not routed
     - ``r6_clock_tree.rst``
   * - R8
     - ``12f5acb`` tree and repairs on R6's placement (trunk of four, sample root fanout twelve)
     - global routing, stopped before detailed routing
     - -21.1 after the tree; -478 at global route
     - -0.2 after the tree; -248 at global route
     - -38.5 after 18,038 hold buffers
     - 287 edges after 15 rounds (trial R8g with the ``d49c9d3`` adjustments: none)
     - not routed
     - 128,776
     - not routed
     - ``r8_spine.rst``

   * - R9
     - ``9335456`` tree and repairs on R6's placement, SLVT for the repairs
     - global routing, stopped before detailed routing
     - 0.0 after the tree; -524 at global route (trial R9g with the ``d49c9d3`` adjustments: -299)
     - 0.0 after the tree; -176 at global route (R9g: -60.5)
     - -27.8 after 17,871 hold buffers
     - 310 edges after 15 rounds (R9g: none)
     - not routed
     - 128,776
     - not routed
     - ``r8_spine.rst``

   * - R10
     - ``d49c9d3`` from synthesis, ``7164c2c`` global route, ``320efd7`` detailed route
     - GDS (detailed routing converged); sign-off: SIGNOFF FAIL (slack, data slew, one DRC marker, record; LVS, IR, clocks, routing and ``rtl`` pass)
     - -2.2 after the tree; -17.4 after repair at global route; -106.8 sign-off (273 endpoints)
     - -0.0 after the tree; -25.5 at the first global route; -6.5 sign-off
     - -0.9 after 18,222 hold buffers; +5.0 at global route after 291 more; -9.4 sign-off (FF, 22 endpoints)
     - none after 15 rounds
     - 0 router markers after seven rounds; 1 DRC marker beyond stock on 130 of 650 windows
     - 128,776
     - 54.3% routed
     - ``r8_spine.rst``, ``r13_eco.rst`` (sign-off)
   * - R13
     - R12's placement (``1856380`` from synthesis); ``3d00e1e`` tree and routing; ``42c9adc`` ECO (Vt swaps)
     - GDS; sign-off: SIGNOFF FAIL (25 passed; drc failed only on its stale pending row, since removed; open: slack (hold at FF), electrical)
     - -27.6 after the tree; -57.5 after repair at global route; -117.6 routed before the ECO; +5.1 sign-off
     - -18.3 routed before the ECO; 0 sign-off
     - +8.9 after 11,538 hold buffers; +5.0 at global route after 81 more; -11.7 sign-off (FF, 39 endpoints)
     - none after 15 rounds
     - 0 router markers after eight rounds; no DRC marker beyond stock on 130 of 650 windows
     - 128,776
     - 53.5% routed
     - ``r13_eco.rst``
   * - R14
     - R13's placement (``1856380`` from synthesis); ``5971759`` from the tree on (reset port buffers, tap fanout four, slew repair at global route, Vt ECO for setup, slew and hold)
     - GDS; sign-off: SIGNOFF FAIL (23 passed; failed: grid and ir on the port buffers' unsupplied pins, mended in ``2e15345``, and drc on 2 V1.S.2 markers; open: slack (setup), electrical)
     - -24.3 after the tree; -29.4 after repair at global route; -137.4 routed before the ECO; -2.2 sign-off (3 endpoints)
     - -0.3 after the tree; -16.9 routed before the ECO; -0.003 sign-off
     - +10.0 after 10,703 hold buffers; +7.8 at global route after 979 more; -6.8 routed before the ECO; +2.4 sign-off (FF)
     - none after 15 rounds
     - 0 router markers after the 7th iteration; 2 DRC markers (V1.S.2) beyond stock on 130 of 650 windows
     - 128,776
     - 54.7% routed
     - ``r14_grt_repair.rst``
   * - R15
     - R14's placement; ``2e15345`` from the tree on (reset port buffers' supply pins connected), Vt ECO of ``e4eb765``; the rerouting ECO round of ``9513f90`` tried on its routed database and left off
     - GDS; sign-off: SIGNOFF FAIL (23 passed; failed: grid and ir on their pending rows, under which nothing failed any more, and both passed in a ``--only grid,ir`` run without the rows; open: drc (the 2 V1.S.2 markers of R14), slack (setup), electrical)
     - -24.3 after the tree; -29.4 after repair at global route; -137.4 routed before the ECO; -2.2 sign-off (3 endpoints)
     - -0.3 after the tree; -16.9 routed before the ECO; -0.003 sign-off
     - +10.0 after 10,703 hold buffers; +7.8 at global route after 979 more; -6.8 routed before the ECO; +2.4 sign-off (FF)
     - none after 15 rounds
     - 0 router markers after the 7th iteration; 2 DRC markers (V1.S.2) beyond stock on 130 of 650 windows
     - 128,776
     - 54.7% routed
     - ``r15_eco_reroute.rst``
   * - R16
     - R15's routed database; the ECO of ``6348226``: the Vt round, then the rerouting round with its repair, its detailed route in a process of its own per try
     - GDS; sign-off: SIGNOFF FAIL (25 passed; failed: drc only on its pending row, no V1.S.2 marker left; open: slack, electrical)
     - -2.2 after the Vt round; +5.2 in the resizer's reading after the round; -565.3 sign-off (201 endpoints; an HB1xp67 that the round placed drives 56 fF on the worst path)
     - -26.7 sign-off
     - +2.1 sign-off (FF)
     - none after 15 rounds
     - the round's route: 12,037 markers after the first pass, none after the 4th iteration (a retry after DRT-1231); no DRC marker beyond stock on 130 of 650 windows
     - 128,776
     - 54.8% routed
     - ``r16_eco_route.rst``
   * - R17
     - R15's placement and tree; ``3cad3bb`` from the global route on (buffers along detoured nets after the stage's repairs, ``flow/grt_detours.tcl``); the ECO of ``789fbe8`` (Vt round, then the V1 corner mend)
     - GDS; sign-off (``--record`` from ``80c8435``): SIGNOFF FAIL (25 passed; failed: drc only on its pending row, no V1.S.2 marker; open: slack with setup -16.3 ps on 6 endpoints, electrical with 66 / 17 / 7 slew pins at SS / TT / FF); run of record from here
     - -74.5 at global route before the detour buffers, -124.2 after them; -171.6 routed before the ECO; -16.3 after the Vt round (flow's reading with the extraction); -16.3 sign-off
     - -20.2 routed before the ECO; -0.074 after the Vt round (flow's reading); -0.074 sign-off
     - +8.2 at global route; -4.3 routed before the ECO; +3.1 after the Vt round (flow's reading); +3.1 sign-off (FF)
     - none after 15 rounds
     - 0 router markers after the 6th iteration (34,945 after the first pass); no DRC marker beyond stock on 130 of 650 windows
     - 128,776
     - 54.8% routed
     - ``r17_grt_detours.rst``
   * - R18
     - R17's routed database; the ECO of ``1da49df`` (Vt round, then the rerouting round with the re-driving of ``flow/eco_redrive.tcl`` and the V1 corner mend)
     - GDS; ``--only slack,electrical,drc`` (from ``93b793d``): slack open at setup -8.0 ps on 6 endpoints, electrical open at 55 / 11 / 6 slew pins at SS / TT / FF, drc passes
     - -16.3 after the Vt round; +1.9 in the round's reading after the re-driving (no parasitics on the changed nets); -8.0 in the partial sign-off run
     - -0.038 in the partial sign-off run
     - +3.1 in the partial sign-off run (FF)
     - as R17
     - the round's route: 255 markers after the first pass, none after the 3rd iteration (a retry after DRT-1231); no DRC marker beyond stock on 130 of 650 windows
     - 128,776
     - not read
     - ``r18_redrive.rst``
   * - R19
     - R17's routed database; the ECO of ``da98df4`` (Vt round, then the rerouting round with the re-driving, buffers along detoured nets over the slew limit and the V1 corner mend)
     - GDS; sign-off (``--record`` from ``3d963c2``): SIGNOFF FAIL (26 passed; failed: slack only on its pending row, setup met everywhere; open: electrical with 15 / 2 / 1 slew pins at SS / TT / FF); run of record from here
     - -16.3 after the Vt round; +1.9 in the round's reading; +1.8 sign-off
     - 0 sign-off
     - +3.1 sign-off (FF)
     - as R17
     - the round's route: 1,460 markers after the first pass, none after the 3rd iteration (a third try after two DRT-1231 stops); no DRC marker beyond stock on 130 of 650 windows
     - 128,776
     - 54.84% routed
     - ``r19_detour_eco.rst``
   * - R20
     - R17's routed database; the ECO of ``9715346`` (R19's, with detour buffers down to 5 ps of setup slack and 60 um, and hold swaps that add a slew miss taken back)
     - ECO route stopped, unfinished, in its fourth try (three DRT-1231 stops); no final database, no sign-off run
     - +1.9 in the round's reading
     - not read
     - not read
     - as R17
     - third try: 1,840 markers after the first pass, 116 after the second, then DRT-1231
     - 128,776
     - not read
     - ``r20_detour_floor.rst``
   * - R21
     - R17's routed database; the ECO of ``2feac65`` (one rerouting round aiming 4 ps under the slew limit, buffers along long paths too, DRT-1231 seed pins)
     - GDS; sign-off (``--record`` from ``113f3ea``): SIGNOFF FAIL (26 passed; failed: slack, electrical with 9 / 1 / 0 slew pins at SS / TT / FF)
     - +1.9 in the round's reading; -12.6 sign-off (12 endpoints)
     - -0.080 sign-off
     - +3.1 sign-off (FF)
     - as R17
     - the round's route: 4,680 markers after the first pass, none after the 4th iteration, one try; sign-off drc and routing pass
     - 128,763
     - 54.87% routed
     - ``r21_slew_aim.rst``
   * - R22
     - R21's ECO with the trunk nets' guides drawn again on M6 and M7 (``ECO_TRUNK_GUIDES=1`` on the command line)
     - stopped before its detailed route (memory and time went to R23); not routed, no figure
     - +1.9 in the round's reading
     - not read
     - not read
     - as R17 (91 trunk nets with 770.6 um off M6 and M7 given new guides)
     - not run
     - 128,763
     - not read
     - this table
   * - R23
     - R21's ECO result; a second rerouting round of ``06ab841`` from R21's extraction, re-driving every load along the worst paths
     - stopped in its third round; no final database, no sign-off run
     - +5.1 in the second round's reading; -74.1 in the extraction of its route (36 slew pins)
     - -1.084 (extraction)
     - +3.1 (extraction, SS)
     - as R17
     - second round: 1,246 markers after the first pass, none after the 5th iteration
     - 128,763
     - not read
     - ``r23_path_redrive.rst``
   * - R24
     - R21's ECO result; a second rerouting round of ``38bbf61`` from R21's extraction (three clock buffers of bank 7's port gates to RVT, endpoint re-driving, buffers on slew misses)
     - GDS; sign-off (``--record`` from ``e1ae7a6``): SIGNOFF FAIL (26 passed; failed: slack, electrical with 1 / 0 / 0 slew pins at SS / TT / FF); run of record from here
     - -1.2 in the round's reading; -4.4 sign-off (6 endpoints)
     - -0.017 sign-off
     - +1.1 sign-off (FF)
     - as R17, three clock buffers at RVT
     - the round's route: 328 markers after the first pass, none at the end, one try; sign-off drc and routing pass
     - 128,763
     - 54.87% routed
     - ``r24_clock_vt.rst``
   * - R25
     - ``72f12d7`` from synthesis (RTL of ``2618415``, shift mode of ``b586b6b``), 12 threads
     - GDS; sign-off (``--record`` from ``20b907e``): SIGNOFF FAIL (25 passed; failed: crossings, slack, electrical with 47 / 8 / 7 slew pins at SS / TT / FF); run of record from here
     - -64.6 sign-off (136 endpoints); -212.3 routed before the ECO
     - -3.379 sign-off
     - -1.5 sign-off (FF)
     - none (global route, 15 rounds)
     - 33,369 after the first pass, none at the end; the ECO's two routes none; sign-off drc and routing pass
     - 128,752
     - 55.23% routed
     - ``r25_new_layout.rst``
   * - R26
     - ``872afb2`` from synthesis, 12 threads (R25's flow to the route; the ECO with a final Vt round and hold buffers)
     - ECO's first rerouting round; stopped, no final database and no sign-off
     - -212.3 routed before the ECO; -165.8 after the first Vt round (read afresh in R27; its own session read -337.5 after the hold step)
     - -5.129 (the Vt session's own reading)
     - -1.5 (the ECO's reading, as R25)
     - none (global route, as R25)
     - 33,369 after the first pass (as R25)
     - 128,752
     - not read
     - ``r26_final_vt.rst``
   * - R27
     - ``52eb142``, the ECO alone on R26's routed database (R25's layout), 12 threads
     - GDS; sign-off (``--record`` from ``52eb142``): SIGNOFF FAIL (26 passed; failed: slack; open: electrical with 21 / 10 / 7 slew pins at SS / TT / FF)
     - -23.7 sign-off (7 endpoints); -63.7 before the final Vt round
     - -0.079 sign-off
     - +3.3 sign-off (hold met in both modes)
     - none (R26's global route)
     - the ECO's two routes: 5,866 and 1,117 markers after the first pass, none at the end; sign-off drc and routing pass
     - 128,752
     - 55.24% routed
     - ``r27_eco_to_end.rst``
   * - R28
     - ``f7d1cef``, R27's ECO from its second rerouting round: a third round with sizing and the final Vt round, 12 threads
     - GDS; sign-off (``--record`` from ``0022528``): SIGNOFF FAIL (26 passed; failed: slack, only on the pending row for setup, which it asked to remove; open: electrical with 16 / 8 / 5 slew pins at SS / TT / FF); run of record from here
     - +5.1 sign-off; -8.7 in the third round's own reading
     - 0 sign-off
     - +3.3 sign-off (FF)
     - none (R26's global route)
     - the third round's route: 4,122 markers after the first pass, none at the end; sign-off drc and routing pass
     - 128,752
     - 55.25% routed
     - ``r28_sizing_round.rst``
   * - R29
     - ``78e3089`` from synthesis, 12 threads, ``ECO_RR_ROUNDS=3`` on make's command line
     - the ECO through the third rerouting round and the final Vt round; no GDS, no sign-off
     - +5.1 in the final Vt round's own reading (as R28)
     - 0 (the final Vt round's reading)
     - +3.3 (the final Vt round's reading)
     - none (global route, as R25)
     - 33,369 after the first pass, none at the end; the third round's route: 4,122 after the first pass, none at the end
     - 128,752
     - not read
     - ``r29_rebuild.rst``
