Run R21: the rerouting round aims under the slew limit
======================================================

Run R21 takes run R17's routed database (``5_route.odb``) and runs the ECO
stage of ``2feac65`` with one rerouting round. Build folder
``/var/cache/fillet_bcc/r22build`` (a copy of R17's), 14 threads.

Why
---

R19's sign-off read 15 pins over the data slew limit at SS and R20's round
left 6 in its own reading, all on paths shorter than the detour bounds. The
round now works to 96 ps, 4 ps under the constraints' 100 ps, since
sign-off had read three flop inputs 0.2 to 1.3 ps over the limit that the
round's estimate had under it. Loads still over that aim with at least
30 um of routed path take a buffer every 25 um along it, detoured or not,
and a load on a net that the round made or re-drove (no routed path yet)
takes the L-shaped path between its pins. The first route try drops the
nets of the three pins that earlier routes of this placement named in
DRT-1231.

What ran
--------

The Vt round repeats R20's (1,227 swaps). The rerouting round, in its own
reading:

.. code-block:: text

    eco: round rr aims at a data slew of 96.0 ps (limit 100.0000 ps): 195 pins over it
    redrive: 25 loads re-driven, 1 inverters made, 18 repeaters removed
    detour: 176 pins over the slew limit, 126 on detoured routes, 130 buffers along them, 50 pins left to the resizer
    detour: 45 pins over the slew limit, 43 on detoured routes, 64 buffers along them, 2 pins left to the resizer
    eco: round rr_at_the_limit setup 1.9 ps (TNS 0.0 ps), hold 3.1 ps, 0 slew and 0 capacitance violations
    eco: round rr: 373 nets touched, 373 nets to route, 0 of them without guides

The route ran once, with no DRT-1231 stop: 4,680 markers after the first
pass, 177, 101, 1 and none after the fourth iteration; no V1 corner pair
was left. The stage took 38.5 minutes with a peak of 29.8 GB.

Sign-off
--------

``signoff run --record`` from ``113f3ea`` (14 threads for the flow, 8 for
sign-off): SIGNOFF FAIL, 26 checks passed (drc, lvs, routing, rtl, clocks,
ir and power among them); hold +3.1 ps at FF, +17.1 ps at SS.

.. code-block:: text

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 9 pins over; worst _150445_/A2 0.115 ns (at most 0.1), eco_detour_124112147/A 0.1135 ns (at most 0.1)
            fail slew/func/TT: 1 pins over; worst _150445_/A2 0.1018 ns (at most 0.1)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.012645 ns (at least 0), u_regs.rd_addr[8]$_DFFE_PP_/QN to u_lane_array.g_bank[7].u_bank.u_port_icg.u_cell_4/ENA; 12 of 37937 endpoints miss, by 0.08009 ns in all

Cause
-----

The round reads the nets that it makes or changes without wires, so its
own figures are optimistic there. Its +1.9 ps became -12.6 ps on the
enables of bank 7's port clock gates: the re-driving had hung three of the
nine gates on ``wire104515`` and ``place67207``, whose routed wire then
slowed the tree's last six gates behind two global-route detour buffers.
Four of the nine slew misses are on nets that the round changed
(``_150445_/A2``, whose L-shaped estimate of 67.6 um passed the aim, two
of the round's own buffer inputs and ``eco_long_52112205/A``). An
extraction of the flow (the final report's) read the same -12.6 ps and 9
pins, so a second round from an extraction of the first one's route sees
what sign-off sees.

Own checks: scan shift and four-state pass; the layout checks fail as in
R19 (utilization 54.87%, clock slew 73.2 ps on 7 pins, core skew 105.95 /
117.31 ps, trunk wire 703.4 um and 67.2 um off M6 and M7, SLVT 3.39%).
