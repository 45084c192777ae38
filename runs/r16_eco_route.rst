Run R16: the rerouting ECO round to sign-off, each detailed route in a process of its own
=========================================================================================

Run R16 takes run R15's routed database (R14's placement, the tree and
routes of ``2e15345``) and runs the fill stage again with the ECO of
``6348226``: the Vt round as in R15, then the rerouting round
(``flow/eco_reroute.tcl``) with its repair, and the detailed route of the
round in OpenROAD processes of their own (``flow/eco_route.tcl``, started
by ``flow/eco.tcl`` per pass and per try, from the round's database as it
stood before the route). Build folder ``/var/cache/fillet_bcc/r17build``
(a copy of R15's), 10 threads for the ECO.

The ECO
-------

The Vt round repeated R15's figures (1,349 swaps; setup -2.2 ps, hold
+2.4 ps, 516 slew misses in the flow's reading). The rerouting round then
read, in the resizer's reading with the new nets not extracted:

.. code-block:: text

    eco: round rr_start setup -2.2 ps (TNS -3.0 ps), hold 2.4 ps, 516 slew and 0 capacitance violations
    detour: 466 pins over the slew limit, 405 on detoured routes, 613 buffers along them, 61 pins left to the resizer
    eco: round rr_after_slew setup 0.0 ps (TNS 0.0 ps), hold 2.4 ps, 114 slew and 0 capacitance violations
    eco: round rr_after_repair setup 5.2 ps (TNS 0.0 ps), hold 3.1 ps, 114 slew and 0 capacitance violations
    eco: round rr: 1021 nets touched, 1021 nets to route, 0 of them without guides

The detailed route, 10 threads:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets to route
     - Result
   * - 1 (fresh process)
     - 1,024 (the 1,021 changed and the 3 nets of the V1 corner pairs)
     - DRT-1231 on ``u_lane_array.g_lane[1].u_lane.piv_q[9]$_DFF_P_/SE`` at
       60% of the first pass (6,490 markers then), as in R15
   * - 2 (fresh process, that pin's net dropped too)
     - 1,025
     - 12,037 markers after the first pass, 412 after the second, 167
       after the third, none after the fourth (iterations 0 to 3); 23 min
       41 s, peak 26.7 GB; then no V1 corner pair left of 478,568 router
       cuts, fillers placed, 6_1_fill.odb written

So a retry in a process of its own from the saved database routes where the
retry in the same process (R15) kept 6,490 markers. The stage took 58 min
(16:59 to 17:57), its route 24 min of that; the final report and GDS 11 min.

Sign-off
--------

``signoff run signoff/fillet_bcc.toml -j 12 --record`` from ``3cad3bb``
(the ECO's files as in ``6348226``; the pending rows were R15's), build
link on R16:

.. code-block:: text

    FAIL  drc    fail pending/*: nothing fails under the pending row fillet_bcc:drc: remove the row
    OPEN  electrical  fail slew/func/SS: 228 pins over; worst eco_detour_310111513/A 1.487 ns, wire111823/Y 1.347 ns
                      (TT 161, FF 129 pins; shift the same); capacitance 2 pins over, worst wire111823/Y 56.08 fF (at most 23.04)
    OPEN  slack  fail setup/func/SS: -0.56526 ns, u_regs.cfg_noise_floor[8]$_SDFFE_PP0P_/QN to u_weight.nf[1]$_DFFE_PP_/D;
                 201 of 37937 endpoints miss, by 26.7 ns in all
                 fail setup/func/TT: -0.030081 ns, the same path; 33 endpoints miss

The V1 corner mend works: no V1.S.2 marker is left on the sampled windows,
and ``drc`` fails only on its pending row. The round's repair made slack
and slew worse than R15's (-2.2 ps and 516 pins):

- The worst setup path runs through ``wire111823``, an HB1xp67_ASAP7_75t_R
  that the round's repair put on the layout, driving 56 fF (281.9 um of
  wire to ``eco_detour_310111513``) at 1.35 ns of slew. The stages of the
  flow bar ``DONT_USE_CELLS`` themselves (``set_dont_use``); the round's
  process did not, and twelve HB1xp67 cells came into the layout (none in
  R15's).
- The round's new nets were routed globally in the incremental mode and
  went round the Gram bank pairs again: ``net106542``, from ``wire106545``
  (314.5, 84.9 um) to two detour buffers at (345.9, 65.1 um), 319.5 um of
  wire for pins about 51 um apart, 0.62 ns of slew at FF. The resizer
  estimates a new net from its pins and does not see it.

Fixes that followed (``789fbe8``): the round bars ``DONT_USE_CELLS``, and
its repair is off (``ECO_RR_REPAIR = 0``), so that the round is the V1
corner mend alone. The buffers for detoured nets move to the global-route
stage (``flow/grt_detours.tcl``, run R17), where each round of buffering
is routed and read again with the global route's parasitics before the
detailed route.

The summary line:

.. code-block:: text

    SIGNOFF FAIL fillet_bcc (not signed off): 25 passed; failed: drc; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold +2.1 ps at FF, power 122.6 mW at SS (estimate: typical-only SRAM
models), 1,407,700 um of wire. ``--record`` wrote these figures to
``runs/signoff.csv``, which so holds R16's, the last recorded run.

Own checks
----------

``make own-checks`` on R16: ``scan_shift`` passes (8 chains, 17,807 scan
flops), ``four_state`` passes, ``layout_checks`` fails: routed utilization
54.80% (the round's 613 buffers), clock slew 74.2 ps at SS on 6 pins, core
setup and hold skew 108.16 and 120.48 ps, 692.9 um of core trunk wire off
M6 and M7; SLVT share 3.35%.
