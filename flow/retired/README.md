# ECO steps outside the flow

The scripts here are not sourced by the flow, the build or CI. Each ran as a
step of the routed ECO's rerouting round (`flow/eco_reroute.tcl`) on the
databases of runs R17 to R24; the commit named runs it, by the setting named,
on a routed database of that placement. The figures are those of the run
records of the runs named.

| Step | Script | Runs at | What it did and why it is out |
|---|---|---|---|
| Useful skew at clock gates | `eco_gate_skew.tcl` | `9ef7767` with `ECO_GATE_SKEW = 1` (off from `da98df4` to `270bf7e`) | The clock gates whose enable is short of `ECO_GATE_SKEW_MARGIN` get one `ECO_GATE_SKEW_BUFFER` ahead of their clock pins, kept only where the enables gain and hold keeps `ECO_HOLD_MARGIN`. On R17's database with sign-off's SS extraction the enables of Gram bank 7's port clock gates gained 33 to 42 ps, but hold at the gates' registers fell by 42 to 131 ps (to -93 ps); with an SLVT buffer on R18's database one buffer of six was kept. A buffer's delay is too coarse for this. |
| Trunk guides on M6 and M7 | `eco_trunk_guides.tcl` | `3d963c2` to `270bf7e` with `ECO_TRUNK_GUIDES = 1` (never routed) | Takes the wires off every clock trunk net with wire off M6 and M7 beyond `ECO_TRUNK_ACCESS_UM` of its pins and draws its guides again on M6 and M7. On R17's routed database it found 91 such nets with 770.6 um off those layers. It routes clock nets again after the Vt round has fixed hold, and run R22, the one try, was stopped before its detailed route. |
| Clock buffers to RVT by name | inline in `flow/eco_reroute.tcl` at `38bbf61` | `38bbf61` (`ECO_CLOCK_VT` names three buffers of R17's tree, round 2) | On run R21's sign-off extraction the enables of Gram bank 7's port clock gates missed setup by up to 12.6 ps at SS; their clock buffers `core_clk_tree_s4_r1011_l8`, `core_clk_tree_s4_r1101_l4` and `core_clk_tree_s4_r1101_l5` at RVT delayed those gates by about 10 ps and left hold at FF at 0.76 ps or more (run R24). The names belong to R17's tree; the tree of the placement from synthesis (run R25 on) has no `core_clk_tree_s4_r1101_l5`. |
