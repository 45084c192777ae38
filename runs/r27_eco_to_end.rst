Run R27: the ECO of R26 run to its end, with the final Vt round
================================================================

Run R27 runs the fill stage with the ECO again on run R26's routed
database (``5_route.odb`` of R26, the flow of ``872afb2`` from synthesis,
which repeats R25 to the route), with the slew step of ``41fc85c`` and the
round tag fix of ``52eb142``:

.. code-block:: text

    ECO_SPEF_0=<R26's 6_0_eco_0.spef> make -f flow/flow.mk orfs-do-6_1_fill NUM_CORES=12 CPU_SET=0-11
    ECO_RR_FIRST_ROUND=3 make -f flow/flow.mk orfs-do-6_1_fill NUM_CORES=12 CPU_SET=0-11
    make -f flow/flow.mk orfs-do-6_1_fill.sdc orfs-do-6_final.sdc orfs-do-6_report orfs-do-gds NUM_CORES=12 CPU_SET=0-11

``ECO_SPEF_0`` hands the first Vt round R26's extraction of the same routed
database instead of extracting it again (about 14 minutes). The first
command stopped at the final Vt round on a format error (its round tag is
text), after both rerouting rounds had routed; ``52eb142`` fixes it, and the
second command (``ECO_RR_FIRST_ROUND = 3`` with two rounds: no rerouting
round, the final Vt round on the second round's routed database) ran the
final Vt round alone. The sequence is the one that a make of ``52eb142``
runs in one stage.

ECO
---

.. code-block:: text

    eco: round 0 setup -212.3 ps (TNS -32476.9 ps), hold -1.5 ps, 285 slew and 0 capacitance violations
    eco: round 1 after the setup Vt swaps setup -165.8 ps, hold -1.5 ps
    eco: 268 pins over the slew limit, 186 drivers, 166 swapped to SLVT, 20 SLVT already, 0 taken back for setup
    eco: round rr_start setup -165.8 ps (TNS -1352.2 ps), hold -1.5 ps, 103 slew and 0 capacitance violations
    eco: round rr_after_redrive setup -30.2 ps (TNS -455.0 ps), hold -1.5 ps, 217 slew and 0 capacitance violations
    eco: round rr_after_hold setup -30.2 ps (TNS -451.5 ps), hold 3.0 ps, 22 slew and 0 capacitance violations
    eco: round rr_start setup -68.4 ps (TNS -3801.7 ps), hold 3.0 ps, 66 slew and 0 capacitance violations
    eco: round rr_at_the_limit setup -62.5 ps (TNS -3169.2 ps), hold 3.3 ps, 41 slew and 0 capacitance violations
    eco: round vt_final_start setup -63.7 ps (TNS -3327.9 ps), hold 3.3 ps, 52 slew and 0 capacitance violations
    eco: round vt_final after the setup Vt swaps setup -23.7 ps, hold 3.3 ps
    eco: round vt_final setup -23.7 ps (TNS -78.8 ps), hold 3.3 ps, 21 slew and 0 capacitance violations
    eco apply: 197 Vt swaps on the routed database, every net keeps its wires

The slew step took back none of its 166 swaps: the worst setup slack did
not fall with any of them. The hold buffers of the rerouting rounds (14 in
the first, 1 in the second) end the hold miss at FF. The rerouting rounds'
routes: 5,866 markers after the first pass of the first round's route and
1,117 in the second's, none at the end of either. The final Vt round reads
an extraction of the second round's route and changes no wire, so its
reading (-23.7 ps, 21 slew pins) is the one that sign-off then made.

Sign-off
--------

``signoff run --record`` from ``52eb142`` (13 threads beside the own checks
and, from its 20th minute, the ECO of run R28 at 4 threads):

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 21 pins over; worst _146668_/A 0.2653 ns (at most 0.1), eco_detour_21113381/A 0.1815 ns (at most 0.1)
            fail slew/func/TT: 10 pins over; worst _146668_/A 0.2524 ns (at most 0.1)
            fail slew/func/FF: 7 pins over; worst _146668_/A 0.2454 ns (at most 0.1)
    FAIL  slack        35 of 38 items passed
            fail pending/hold/func/FF: nothing fails under the pending row fillet_bcc:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row fillet_bcc:slack:hold/shift/FF: remove the row
            fail setup/func/SS: -0.023714 ns (at least 0), u_weight.beam_keep$_DFFE_PP_/QN to _231974__4/ENA; 7 of 37987 endpoints miss, by 0.07882 ns in all

.. code-block:: text

    SIGNOFF FAIL fillet_bcc (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 85 minutes (42 alone in run R25); LVS, DRC beyond a stock
block, routing, ``rtl``, gate simulation, crossings, the clocks, power
(123 mW, estimate) and IR drop pass. The reset pins at SS in func:
``core_rst_n`` +58.7 ps, ``smp_rst_n`` +19.6 ps (worst hold 3.3 ps).

The slew pins repeat in shift mode. Hold at FF passes in both modes, and
the pending list no longer holds its two rows. Crossings pass 11 of 11
with the reset pins listed.

The worst setup path runs from ``u_weight.beam_keep`` through 25 repeaters
(BUFx3 to BUFx8, all SLVT) to the enable of a clock gate, ``_231974__4``,
whose clock arrives before the registers' (a clock gating check). The slew
pin ``_146668_/A`` sits behind ``eco_long_61113580``, a buffer that the
first rerouting round placed on an L-shaped stand-in path of 39.4 um (the
net had no routed path then); after the round's route its net holds
29.3 fF of wire for pins 31 um apart, and the later rounds left it for its
setup slack (-39.5 ps) under the detour floor of 5 ps.

Own checks on the final database: scan shift (8 chains, 17,807 flops) and
four-state pass; the layout checks fail on clock slew (73.3 ps at SS on 6
pins), core skew (85.13 / 84.81 ps), the trunk layers (560.8 um of core
trunk wire off M6 and M7) and utilization (55.24%): the tree and the
placement are R25's.

Left open
---------

Setup (-23.7 ps on 7 endpoints), data slew (21 / 10 / 7 pins), and the own
layout items of the tree and the placement. Run R28 adds a rerouting round
with sizing on this run's second round.
