Run R29: the flow of 78e3089 from synthesis, through the third rerouting round
==============================================================================

``make -f flow/flow.mk route NUM_CORES=12 CPU_SET=0-11`` in an empty build
folder, then ``make -f flow/flow.mk orfs-do-6_1_fill NUM_CORES=12
CPU_SET=0-11 ECO_RR_ROUNDS=3`` (the ECO through its third rerouting round and
the final Vt round; the fourth and fifth rounds of the flow in the tree were
not run). Commit ``78e3089``; the area steps (``ECO_ICG_ROUND``,
``ECO_HOLD_TRIM_ROUND``) are off there.

What was read (flow logs, no sign-off run, no GDS):

- Tree: 10,342 hold buffers, as run R25.
- Global route: detour rounds to 42 slew pins, setup -158.9 ps, hold 7.2 ps
  (global route parasitics), as run R25.
- Detailed route: 33,369 markers after the first pass, none at the end, as R25.
- ECO: round 0 setup -212.3 ps, 285 slew pins; Vt round -165.8 ps; round 2
  started at -68.4 ps; round 3 started at -63.7 ps, read -8.7 ps after sizing,
  and its route had 4,122 markers after the first pass and none at the end;
  the final Vt round read +3.3 ps before and +5.1 ps after its swaps, hold
  +3.3 ps, 16 slew pins. These are run R28's figures: at 12 threads the flow
  repeats R25's layout and R28's ECO.
- The stage took 8,422 s (27.9 GB peak).

Not done: the fourth rerouting round (no setup floor on the detour buffers),
the fifth, the area steps, the final report, the GDS and sign-off. The routed
database of the third round (``6_0_eco_rr3_final.odb``) stands in the build
folder for ``ECO_RR_FIRST_ROUND=4``.
