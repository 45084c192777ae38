Run R20: detour buffers with a lower setup floor (stopped)
=========================================================

Run R20 takes run R17's routed database (``5_route.odb``) and runs the ECO
stage of ``9715346``: as R19, with the Vt round's hold swaps taken back
where they add a pin over the slew limit, and the rerouting round's detour
buffers reaching loads with at least 5 ps of setup slack (R19: 30 ps) on
routed paths of at least 60 um and 1.3 times the pins' distance (R19:
80 um and 1.5 times). Build folder ``/var/cache/fillet_bcc/r21build`` (a
copy of R17's), 14 threads. Its detailed route was held (SIGSTOP) from
02:07 to 02:18 while run R19's sign-off run went on, since an ECO route
(27.6 GB) beside a sign-off run's drc and routing checks had left 505 MB
free in R18's time.

Why
---

R19's sign-off read 15 pins over the slew limit at SS: 8 on detoured nets
with 8 to 24 ps of setup slack (under R19's floor), 4 on nets whose routed
path to the load was under 80 um or 1.5 times the pins' distance, and 3
flop inputs 0.2 to 1.3 ps over behind BUFx2 and BUFx3 RVT drivers.

What ran
--------

The Vt round took no swap back for slew (``0 more taken back for slew`` in
both hold rounds): the three flop inputs were not over the limit in the
flow's own reading. The rerouting round, in its own reading:

.. code-block:: text

    redrive: 20 loads re-driven, 1 inverters made, 18 repeaters removed
    eco: round rr_after_redrive setup 1.9 ps (TNS 0.0 ps), hold 3.1 ps, 58 slew and 0 capacitance violations
    detour: 58 pins over the slew limit, 52 on detoured routes, 55 buffers along them, 6 pins left to the resizer
    eco: round rr_after_detour setup 1.9 ps (TNS 0.0 ps), hold 3.1 ps, 6 slew and 0 capacitance violations
    eco: round rr: 127 nets touched, 127 nets to route, 0 of them without guides

The route stopped on DRT-1231 at the same two scan flop pins as in R19
(first try at 60% of the first pass; second try after 1,831 and 112
markers), and the third try, after 1,840 and 116 markers, at a third pin
(``u_lane_array.g_lane[0].u_lane.lane_in[29]$_DFF_P_/D``). The fourth try
was stopped unfinished; R20 has no final database and no sign-off figure.
