Run R28: a third rerouting round with sizing
============================================

Run R28 continues run R27's ECO on its second rerouting round's routed
database (``6_0_eco_rr2_final.odb``) with the flow of ``f7d1cef``: a third
rerouting round that also sizes up the cells of short setup paths
(``ECO_RR_ROUNDS = 3``, ``ECO_RR_SIZE = 3``), then the final Vt round on an
extraction of its route, then the final report and the GDS:

.. code-block:: text

    ECO_RR_FIRST_ROUND=3 make -f flow/flow.mk orfs-do-6_1_fill NUM_CORES=12 CPU_SET=0-11
    make -f flow/flow.mk orfs-do-6_1_fill.sdc orfs-do-6_final.sdc orfs-do-6_report orfs-do-gds NUM_CORES=14 CPU_SET=0-13

Rounds 1 and 2 are R27's, which the flow of ``f7d1cef`` runs unchanged
(``ECO_RR_SIZE = 3`` sizes from round 3 on), so a make of ``f7d1cef`` from
synthesis runs the same sequence in one stage. The first try of the
round's detailed route, at 4 threads beside R27's sign-off, was killed by
the kernel for memory (the route held 25 GB and sign-off 12 GB, with DRC's
layout jobs besides) at half of its first pass; the run above is the
second try, alone at 12 threads (27.97 GB peak, 48 minutes for the stage).

ECO
---

.. code-block:: text

    eco: round rr_start setup -63.7 ps (TNS -3327.9 ps), hold 3.3 ps, 52 slew and 0 capacitance violations
    eco: round rr_after_detour setup -63.7 ps (TNS -3327.9 ps), hold 3.3 ps, 60 slew and 0 capacitance violations
    [INFO RSZ-0051] Resized 947 instances: 172 up, 0 up match, 0 down, 775 VT
    eco: round rr_after_size setup -8.7 ps (TNS -8.7 ps), hold 3.3 ps, 34 slew and 0 capacitance violations
    eco: round rr_at_the_limit setup -8.7 ps (TNS -8.7 ps), hold 3.3 ps, 28 slew and 0 capacitance violations
    eco: round rr: 301 nets touched, 1373 nets to route, 0 of them without guides
    eco: route pass 1: 0 router V1 corner pairs left (of 482908 cuts)
    eco: round vt_final_start setup 3.3 ps (TNS 0.0 ps), hold 3.3 ps, 22 slew and 0 capacitance violations
    eco: round vt_final after the setup Vt swaps setup 5.1 ps, hold 3.3 ps
    eco: 22 pins over the slew limit, 17 drivers, 2 swapped to SLVT, 15 SLVT already, 0 taken back for setup
    eco: round vt_final setup 5.1 ps (TNS 0.0 ps), hold 3.3 ps, 16 slew and 0 capacitance violations
    eco apply: 4 Vt swaps on the routed database, every net keeps its wires

The sizing took the round's reading from -63.7 to -8.7 ps; on the
extraction of the round's route the final Vt round read +3.3 ps before its
swaps and +5.1 ps after them. The route: 4,122 markers after the first
pass, none at the end. The round's detour step left 45 of the 52 pins over
its 96 ps aim for their setup slack (under ``ECO_DETOUR_SETUP_FLOOR``, 5
ps), among them ``_146668_/A`` at 265 ps behind 29.3 fF of wire from the
first round's buffer ``eco_long_61113580`` for pins 31 um apart.

Sign-off
--------

``signoff run --record`` from ``0022528`` (13 threads; the own checks beside
it on one core):

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 16 pins over; worst _146668_/A 0.2637 ns (at most 0.1), eco_detour_21113381/A 0.1844 ns (at most 0.1)
            fail slew/func/TT: 8 pins over; worst _146668_/A 0.2506 ns (at most 0.1), eco_detour_21113381/A 0.1779 ns (at most 0.1)
            fail slew/func/FF: 5 pins over; worst _146668_/A 0.2439 ns (at most 0.1), eco_detour_21113381/A 0.1756 ns (at most 0.1)
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row fillet_bcc:slack:setup/func/SS: remove the row
    SIGNOFF FAIL fillet_bcc (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew pins repeat in shift mode. The slack check's one failure is the
pending row for setup, which the commit after this run removes: setup and
hold are met at every corner in both modes. Worst slacks from the sign-off
timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +5.1 / +66.9 / +90.5
     - +21.1 / +12.1 / +3.3
   * - shift
     - +451.5 / +666.9 / +783.4
     - +21.1 / +12.1 / +3.3

Paths through a macro rest on the typical-only macro views (estimates).
The reset pins at SS in func: ``core_rst_n`` +58.7 ps, ``smp_rst_n``
+19.6 ps.

Own checks on the final database: scan shift (8 chains, 17,807 flops) and
four-state pass; the layout checks fail on clock slew (73.3 ps at SS on 6
pins), core skew (85.13 / 84.91 ps), the trunk layers (560.8 um of core
trunk wire off M6 and M7) and utilization (55.25%); SLVT share 4.21%.

Left open
---------

Data slew (16 / 8 / 5 pins at SS / TT / FF) and the own layout items of
the tree and the placement. For the slew pins, ``f7d1cef`` has an option
that drops the detour buffers' setup floor from a given rerouting round on
(``ECO_DETOUR_NO_FLOOR_ROUND``), with that round's sizing and the final Vt
round after the buffers; it is off and has not run.
