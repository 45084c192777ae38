Run R23: a second rerouting round re-driving along the worst paths (stopped)
============================================================================

Run R23 takes run R21's ECO result and runs a second rerouting round from
an extraction of R21's route (``06ab841``, resumed at round 2 on R21's
saved routed database in a copy of R21's build folder,
``/var/cache/fillet_bcc/r24build``). In that round the re-driving takes
every load pin along the worst path of each setup endpoint short of 5 ps,
not only the endpoint: on R21 the worst path left ``u_regs.rd_addr[8]``
through twelve buffers (380 ps) that run east and back before the decode
gate.

What ran
--------

The round's extraction read what R21's sign-off had read (setup -12.6 ps,
TNS -80.1 ps, 9 slew pins), so the flow's extraction and sign-off agree on
this layout. The round, in its own reading:

.. code-block:: text

    redrive: 184 setup endpoints short of 5 ps, 18 loads over the slew limit
    redrive: 59 loads re-driven, 4 inverters made, 44 repeaters removed
    eco: round rr_after_redrive setup 5.1 ps (TNS 0.0 ps), hold 3.1 ps, 18 slew and 0 capacitance violations
    eco: round rr_at_the_limit setup 5.1 ps (TNS 0.0 ps), hold 3.1 ps, 0 slew and 0 capacitance violations
    eco: round rr: 78 nets touched, 81 nets to route, 0 of them without guides

The route converged in one try (1,246 markers after the first pass, none
after the fifth iteration). The third round's extraction of that route
read:

.. code-block:: text

    eco: round rr_start setup -74.1 ps (TNS -1083.5 ps), hold 3.1 ps, 36 slew and 0 capacitance violations

The third round made it worse again in its own reading (-45.7 ps, 19 pins
up to 228 ps) and the run was stopped before its route; it has no final
database and no sign-off run.

Cause
-----

A re-driven load hangs on a point up to 60 um away, and the round reads
the new wire without parasitics and plans it at 0.5 ps a um. On a routed
layout such wires, and the loads that they add to points of a tree that
other loads share, cost far more. Path re-driving is set off
(``ECO_REDRIVE_PATHS = 0``); the endpoint-only re-driving of the first
round stays.
