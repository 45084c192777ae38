Run R26: R25's flow to the route again, the ECO with a final Vt round
====================================================================

Run R26 runs the flow of ``872afb2`` from synthesis in an empty build folder,
``make -f flow/flow.mk route NUM_CORES=12 CPU_SET=0-11``, then the fill
stage with the ECO (``make -f flow/flow.mk orfs-do-6_1_fill NUM_CORES=12
CPU_SET=0-11``). The flow to the route is R25's (``872afb2`` changes only
the ECO), and it repeated R25: 26,897.8 um2 of cells after synthesis, 10,342
hold buffers at the tree, 33,369 markers after the detailed route's first
pass.

``872afb2`` adds to the ECO a final Vt round on an extraction of the last
rerouting round's route (``ECO_FINAL_VT = 1``, ``flow/eco_vt_final.tcl``)
and hold buffers in the rerouting rounds (``ECO_RR_HOLD = 1``), and moves
the gate skew and trunk guide steps out of the flow (``flow/retired``).

What ran
--------

The ECO's first Vt round, from the extraction of the routed database
(``6_1_fill.log``):

.. code-block:: text

    eco: round 0 setup -212.3 ps (TNS -32476.9 ps), hold -1.5 ps, 285 slew and 0 capacitance violations
    eco: round 1 after the setup Vt swaps setup -165.8 ps, hold -1.5 ps
    eco: 268 pins over the slew limit, 186 drivers, 166 swapped to SLVT, 20 SLVT already
    eco: hold round 0, 14 swaps to RVT taken back, setup would fall below 5 ps
    eco: round 1 hold Vt swaps: 0
    eco: round 1 setup -337.5 ps (TNS -5128.5 ps), hold -1.5 ps, 103 slew and 0 capacitance violations
    eco apply: 2000 Vt swaps on the routed database, every net keeps its wires

R25's record gives the same routed figures, -165.8 ps after the setup swaps
and hold -1.5 ps; the later lines were not in its record. The -337.5 ps of
the round's last line is that session's own reading: run R27 applied the
same swaps with a slew step that takes back any swap that lowers the worst
setup slack (none was taken back), and the rerouting round's fresh session
read the database that the Vt round wrote at -165.8 ps (TNS -1.35 ns). The
drop comes after the hold step, whose 14 swaps were all taken back; why
that session's reading fell was not read.

The rerouting rounds and the final Vt round had not ended when the run
was stopped at the end of the working time; the run has no final database,
no GDS and no sign-off figure. The hold buffers and the final Vt round are
not yet measured.

Left open
---------

Everything of R25's sign-off; run R27 takes the ECO to its end.
