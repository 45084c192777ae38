Run R18: loads re-driven from nearer points of their own buffer trees
=====================================================================

Run R18 takes run R17's routed database (``5_route.odb``: R15's placement
and tree, R17's global and detailed route) and runs the ECO stage of
``1da49df``: the Vt round as in R17, then the rerouting round with the
re-driving of ``flow/eco_redrive.tcl`` (``ECO_REDRIVE = 1``) and the V1
corner mend; then the final report and the GDS. Build folder
``/var/cache/fillet_bcc/r19build`` (a copy of R17's), 14 threads.

Why
---

R17's sign-off read setup -16.3 ps at SS on 6 endpoints, the enables of the
Gram banks' port clock gates. On the worst path (record
``r17_grt_detours.rst``) the decode's output reaches bank 7's gates at
(289, 121) um through twelve buffers that run east to x = 376 um and back,
while buffers of the same tree stand 25 to 60 um from the gates, about
200 ps earlier, with no macro between. A load of a buffer tree may take its
signal from any output in that tree with the same polarity, outside its own
fan-out, without a change of function.

The round
---------

The rerouting round's log (``6_0_eco_rr.log``), in its own reading (the
Vt round's extraction, no parasitics on the changed nets):

.. code-block:: text

    eco: round rr_start setup -16.3 ps (TNS -73.6 ps), hold 3.1 ps, 66 slew and 0 capacitance violations
    redrive: 14 setup endpoints short of 5 ps, 66 loads over the slew limit
    redrive: u_lane_array.g_bank[3].u_bank.u_port_icg.u_cell/ENA (setup-inverter) from net104461 (driver 52.7 um away)
             to _228780_/Y at 17.1 um, 269.1 ps earlier late, 161.7 ps earlier early
    redrive: u_lane_array.g_bank[7].u_bank.u_port_icg.u_cell/ENA (setup) from net91188 (driver 62.0 um away)
             to wire104515/Y at 55.3 um, 214.5 ps earlier late, 143.6 ps earlier early
    redrive: 20 loads re-driven, 1 inverters made, 18 repeaters removed
    eco: round rr_after_redrive setup 1.9 ps (TNS 0.0 ps), hold 3.1 ps, 58 slew and 0 capacitance violations

Twelve clock gate enables of banks 3, 5, 6 and 7 moved (three of bank 3's
through one new inverter, since only points of the other polarity stand
near them), and eight slew loads moved to nearer points; eighteen buffers
left without loads were removed, and 22 nets were routed again. The route
(14 threads) stopped on DRT-1231 at the same scan flop pin as in R15 to R17
(``u_lane_array.g_lane[1].u_lane.piv_q[9]$_DFF_P_/SE``); the retry in a new
process with that net unrouted too (26 nets) went from 255 markers after
the first pass to none after the 3rd iteration (20 min 56 s, peak 27.6 GB),
and no V1 corner pair was left. The ECO stage took 55 min (22:20 to 23:15),
the final report and GDS 13 min.

Partial sign-off run
--------------------

``signoff run signoff/fillet_bcc.toml --only slack,electrical,drc -j 14``
from ``93b793d`` into a folder of its own (19 min):

.. code-block:: text

    OPEN  slack   fail setup/func/SS: -0.00796 ns, u_regs.rd_addr[8]$_DFFE_PP_/QN to
                  u_lane_array.g_bank[7].u_bank.u_port_icg.u_cell_4/ENA; 6 of 37937 endpoints miss, by 0.03807 ns in all
    OPEN  electrical  slew/func/SS 55 pins over, worst wire105764/A 0.1263 ns; TT 11; FF 6 (shift the same)
    PASS  drc     3 of 3 items passed (no marker beyond a stock block on 130 of 650 windows)
    figures: setup_slack_ns=-0.00796 hold_slack_ns=0.003066

Against R17: setup -8.0 ps on 6 endpoints (TNS -38.1 ps) against -16.3 ps
(TNS -73.6 ps), 55 / 11 / 6 slew pins against 66 / 17 / 7, hold unchanged
(+17.1 / +11.0 / +3.1 ps at SS / TT / FF), drc passes. The moved enables
are met; the six short ones now are bank 7's other port gates (``u_cell_3``
to ``u_cell_8``, at x = 369 to 374 um), at the end of the same tree: the
55 and 59 um of wire that ``u_cell`` and ``u_cell_1`` now hang on
``wire104515``'s net and the 33 um on ``place67207``'s slow every load
behind them, which the round, without the new nets' parasitics, did not
see. Those gates have no point of their tree within 60 um that a path off
the macros reaches: the tree comes from the decode at x = 249 um and runs
round bank pair 4/5 down to y = 41 um. The other checks were not run on
R18.

A useful-skew step for such gates (``flow/eco_gate_skew.tcl``: a buffer on
the gates' clock pins, kept only where the enable gains and hold and the
launched paths keep their margins) was tried on R17's database with
sign-off's SS extraction in a session of its own: the enables gained 33 to
42 ps, but hold at the gates' registers fell by 42 to 131 ps, more than the
enables gained, so every buffer was taken back. Read on one gate (bank 7's
``u_cell``): the BUFx2 RVT took 54.5 ps on the late clock and about 37 ps on
the early one, and the tightest hold behind the gate is a scan path (bank
3's ``wdata_q[52]`` to bank 7's ``addr_q[1]/SI``, +45.4 ps), which fell to
-8.9 ps. With BUFx2 SLVT on R18's database (the partial sign-off run's SS
extraction) the enables gained 22 to 31 ps and hold at the gates' registers
fell by 30 to 106 ps; one buffer of six was kept. A buffer's delay is too
coarse for this margin, so the step is off (``ECO_GATE_SKEW = 0``).

Open after R18
--------------

- Setup at SS: -8.0 ps on 6 endpoints, bank 7's port clock gates at the
  end of its enable tree. The cause is the placement: the address decode
  for every bank stands at x = 236 to 250 um (beside the shared address
  multiplexer), 120 to 165 um from bank 7's gates, and the tree between
  runs round a bank pair.
- 55 pins over the slew limit at SS, worst 126.3 ps; 50 of them on nets
  with 80 to 133 um of wire for pins 1.5 to 3 times closer (run R19 buffers
  them).
