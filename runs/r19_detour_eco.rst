Run R19: re-driving and detour buffers in the ECO
=================================================

Run R19 takes run R17's routed database (``5_route.odb``) and runs the ECO
stage of ``da98df4``: the Vt round as in R17 and R18, then the rerouting
round with the re-driving of R18 (``flow/eco_redrive.tcl``), buffers along
the detoured nets over the slew limit (``ECO_RR_DETOUR = 1``: SLVT BUFx4f
every 60 um along the routed path, for paths of at least 80 um and 1.5
times the pins' distance, loads with at least 30 ps of setup slack) and the
V1 corner mend; then the final report and the GDS. Build folder
``/var/cache/fillet_bcc/r20build`` (a copy of R17's), 14 threads.

Why
---

R18's partial sign-off run read 55 pins over the slew limit at SS; 50 of
them lay on nets with 80 to 133 um of wire for pins 1.5 to 3 times closer,
driven by BUFx3 to BUFx6f cells (``wire105764/A``: 97 um of wire for pins
39 um apart, 126.3 ps).

The round
---------

From the rerouting round's log, in its own reading (no parasitics on the
changed nets):

.. code-block:: text

    eco: round rr_start setup -16.3 ps (TNS -73.6 ps), hold 3.1 ps, 66 slew and 0 capacitance violations
    redrive: 20 loads re-driven, 1 inverters made, 18 repeaters removed
    eco: round rr_after_redrive setup 1.9 ps (TNS 0.0 ps), hold 3.1 ps, 58 slew and 0 capacitance violations
    detour: 58 pins over the slew limit, 39 on detoured routes, 42 buffers along them, 19 pins left to the resizer
    eco: round rr_after_detour setup 1.9 ps (TNS 0.0 ps), hold 3.1 ps, 19 slew and 0 capacitance violations
    eco: round rr: 102 nets touched, 102 nets to route, 0 of them without guides

The re-driving made the same 20 moves as in R18. The route (14 threads)
stopped on DRT-1231 twice: at 60% of the first pass on
``u_lane_array.g_lane[1].u_lane.piv_q[9]$_DFF_P_/SE`` as in R15 to R18, and
in the second try, after 1,451 and 76 markers, on
``u_lane_array.g_bank[3].u_bank.rdata[2]$_DFF_P_/SE``; the third try, with
both nets unrouted too (107 nets), went from 1,460 markers after the first
pass to none after the 3rd iteration (16 min 36 s, peak 27.7 GB), and no V1
corner pair was left. The ECO stage took 73 min (00:00 to 01:14), the final
report and GDS 11 min.

Sign-off run
------------

``signoff run signoff/fillet_bcc.toml -j 14 --record`` from ``3d963c2``
(01:24 to 02:19, 54 min), build link on R19:

.. code-block:: text

    SIGNOFF FAIL fillet_bcc (not signed off): 26 passed; failed: slack; open: electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack       36 of 37 items passed: pending/*: nothing fails under the pending row fillet_bcc:slack: remove the row
                      setup/func/SS +0.001847 ns, u_regs.rd_addr[8]$_DFFE_PP_/QN to u_lane_array.g_bank[7].u_bank.u_port_icg.u_cell_4/ENA
                      hold/func/FF +0.00306 ns, u_lane_array.g_bank[4].u_bank.addr_q[6]$_DFF_P_/QN to ..._macro/addr_in[6]
    OPEN  electrical  7 of 13 items passed: slew/func/SS 15 pins over, worst _156428_/B 0.1211 ns; TT 2; FF 1 (shift the same)
    PASS  drc, lvs, routing, grid, ir (VDD 1.7998 %, VSS 1.5919 %), clocks, rtl, gatesim, power and the rest
    figures: setup_slack_ns=0.001847 hold_slack_ns=0.00306 clock_latency_ns 0.432 clock_skew_ns 0.079
             clock_slew_ps 53.4 power_mw=122.64 cell_area_um2=22246 wire_length_um=1.3983e+06

Setup is met at every corner in both modes, by 1.8 ps at SS, so the
``slack`` row leaves ``signoff/pending``. The worst path is R18's (the
enable of bank 7's port gate ``u_cell_4``, +1.8 ps against -8.0 ps): on it
``place67207`` took 41.8 ps against R18's 51.7 ps, since the router drew
``wire104515``'s net, to which the re-driving had hung two gates 55 and
59 um away, differently in this route; the detour buffers are not on the
path. The margin rests on that route. Hold +17.1 / +11.0 / +3.1 ps at SS /
TT / FF. 15 pins stay over the slew limit at SS, worst 121.1 ps.

The 15 pins, read with sign-off's SS extraction: 8 on detoured nets (80 to
116 um of wire) with 8 to 24 ps of setup slack, under the round's floor of
30 ps; 4 on nets of 67 to 117 um whose routed path to the load was under
80 um or 1.5 times the pins' distance; and 3 flop inputs (0.2 to 1.3 ps
over) behind BUFx2 and BUFx3 RVT drivers, which were not over the limit in
the flow's own reading before the round.

Own checks
----------

``make own-checks`` on R19: ``scan_shift`` passes (8 chains, 17,807 scan
flops), ``four_state`` passes, ``layout_checks`` fails: routed utilization
54.84%, clock slew 73.1 ps at SS on 7 pins (``core_clk_tree_s4_r1011_l0/A``),
core setup and hold skew 105.72 and 117.20 ps, 703.4 um of core trunk wire
and 67.2 um of sample trunk wire off M6 and M7; SLVT share 3.30%; register
clock latency 435.9 to 522.9 ps late at SS.

Open after R19
--------------

- 15 pins over the data slew limit at SS (2 at TT, 1 at FF), worst
  121.1 ps (run R20 takes the round's floor to 5 ps and its path bounds to
  60 um and 1.3 times, and bars the Vt round's hold swaps that add a slew
  miss).
- Setup is met by 1.8 ps on a path whose cause is the placement (the
  address decode for all banks at x = 236 to 250 um).
- The own checks' clock slew, core skew, trunk layers and utilization, as
  in R17.
