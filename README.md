# fillet-BCC

fillet-BCC is the over-the-air beam-sweep calibration correlator of a mmWave
radio unit. While a 64-element panel steps through a codebook of beams against
a known QPSK probe, the block correlates the received probe, weights each beam
by its signal over noise, accumulates the Gram matrix and projection in four
lanes over eight Gram banks, and then factors and solves the weighted
least-squares problem for each element's complex gain error. It is one flat
block, `fillet_bcc`, on ASAP7 at 900 MHz with 13 SRAM macros, built to a
long-life grade (7% aging derate on top of OCV, 100 ps data and 60 ps clock
transitions, SLVT capped at 25%).

![Routed layout of run R25 (make picture, from the final report's image): supply straps olive over the signal routing of the core](doc/images/routed.png)

**State: not signed off.** The RTL is complete at full size and passes its
bench (16 of 16 items, twelve runs), coverage and mutant bars. Commit
`2618415` repaired four faults of the control: a request decoded while the
lanes drain after a stop now waits for them, the work of a stopped sweep
ends with it on both sides of the crossing, a start solve clears an old
pivot failure, and a solve's end reaches STATUS as the block turns idle. The
bench runs `drain` and `restart` fail on the RTL before that commit and
pass on it. Shift mode now times `scan_en` at the shift period (`b586b6b`).

Run R25 is the run of record: the flow of `72f12d7` from synthesis, the
first layout of the repaired RTL (record
[runs/r25_new_layout.rst](runs/r25_new_layout.rst)). Its sign-off run
(`signoff run --record` from `20b907e`) read SIGNOFF FAIL with 25 checks
passed, among them LVS, DRC beyond a stock block, routing, `rtl`, gate
simulation, the clocks, power and IR drop. Three checks fail: setup at SS
(-64.6 ps on 136 endpoints), hold at FF (-1.5 ps on 2 endpoints, in both
modes) and data slew (47 / 8 / 7 pins at SS / TT / FF, in both modes), and
the crossing check read the reset pins' path in shift mode as unlisted,
which `0b969da` lists (`signoff run --only crossings` on R25's netlist then
passed). The own layout checks fail on clock slew, core skew, the trunk
layers and utilization. The table gives R25's figures beside R24's, each
from that run's sign-off unless marked.

Run R24 was the last layout of the RTL before the repairs, on R17's
placement, whose databases are no longer kept: setup -4.4 ps and one slew
pin at SS after two rerouting rounds of the ECO. The rerouting round
re-drives the loads of short setup endpoints and of slew misses from nearer
points of their own buffer trees (`flow/eco_redrive.tcl`) and puts buffers
along detoured and long nets over the slew limit. It reads the nets that it
changes without wires, so its own figures are optimistic (R25's first
round: -30.2 ps, the extraction of its route: -68.4 ps). R24's second round
also took three clock buffers of R17's tree to RVT for useful skew; those
names (`ECO_CLOCK_VT`) run at `38bbf61` on R17's routed database and are
empty from `72f12d7` on, since R25's tree has other buffers.

* Run R25: the flow of `72f12d7` from synthesis to GDS in an empty build
  folder, 12 threads (`make -f flow/flow.mk finish NUM_CORES=12
  CPU_SET=0-11`, 3 h 43 min): setup -64.6 ps, hold -1.5 ps at FF, 47 / 8 / 7
  slew pins; record [runs/r25_new_layout.rst](runs/r25_new_layout.rst).
* Run R24: R21's ECO result and a second rerouting round of `38bbf61` from
  an extraction of R21's route: three clock buffers to RVT, 26 loads
  re-driven, 17 buffers on slew misses; setup -4.4 ps (6 endpoints) and
  1 / 0 / 0 slew pins at SS / TT / FF in sign-off; record
  [runs/r24_clock_vt.rst](runs/r24_clock_vt.rst).
* Run R23: R21's ECO result and a second rerouting round from an
  extraction of R21's route that re-drove every load along the worst paths
  (`06ab841`): +5.1 ps and no slew miss in the round's own reading, -74.1 ps
  and 36 slew pins in the next extraction; stopped, and path re-driving is
  off; record [runs/r23_path_redrive.rst](runs/r23_path_redrive.rst).
* Run R22: R21's ECO with the trunk nets' guides drawn again on M6 and M7;
  stopped before its detailed route, so `flow/eco_trunk_guides.tcl` is
  still not routed.
* Run R21: R17's routed database and the ECO of `2feac65`: one rerouting
  round working to 96 ps, with buffers along long paths as well as
  detoured ones; sign-off (`--record` from `113f3ea`) read SIGNOFF FAIL
  with 26 passed, setup -12.6 ps at SS on bank 7's port gate enables (the
  round's own reading: +1.9 ps, since it reads the nets it changes without
  wires) and 9 / 1 / 0 slew pins; record
  [runs/r21_slew_aim.rst](runs/r21_slew_aim.rst).
* Run R20: R19's ECO with the detour buffers reaching loads with 5 ps of
  setup slack and shorter detours (`9715346`; 6 slew misses left in the
  round's own reading); its route stopped three times on DRT-1231 (a
  third pin in its third try) and its fourth try was stopped unfinished, so
  it has no sign-off figure; record [runs/r20_detour_floor.rst](runs/r20_detour_floor.rst).
* Run R19: R17's routed database and the ECO of `da98df4`: the Vt round,
  then the rerouting round with the re-driving (20 loads, one new inverter,
  18 buffers removed), 42 buffers along detoured nets and the V1 corner
  mend; record [runs/r19_detour_eco.rst](runs/r19_detour_eco.rst).
* Run R18: R17's routed database and the ECO of `1da49df` (re-driving
  alone); partial sign-off run; record
  [runs/r18_redrive.rst](runs/r18_redrive.rst).
* Run R17: R15's placement and tree and the flow of `3cad3bb` from the
  global route on: after the stage's repairs, buffers along the nets that
  its incremental routes sent round a Gram bank pair, three rounds with the
  global route's parasitics (`flow/grt_detours.tcl`: 584 pins over the slew
  limit to none in that reading, 820 buffers, setup -74.5 to -124.2 ps
  there); the ECO of `789fbe8` (the Vt round, then the V1 corner mend);
  record [runs/r17_grt_detours.rst](runs/r17_grt_detours.rst).
* Run R16: R15's routed database and the ECO of `6348226`, whose rerouting
  round buffers detoured nets, repairs and routes again in processes of its
  own: the route converged (none of 12,037 markers left after the 4th
  iteration) and no V1.S.2 marker was left, but sign-off read setup
  -565.3 ps and 228 slew pins, from the round's own new nets sent round the
  bank pairs and twelve HB1xp67 cells that its process had not barred;
  record [runs/r16_eco_route.rst](runs/r16_eco_route.rst).
* Run R15: run R14's placement and the flow of `2e15345` from the tree on
  (the reset port buffers' supply pins connected), the Vt-only ECO of
  `e4eb765`. Its layout repeats R14's but for those supply connections. A
  rerouting ECO round (`flow/eco_reroute.tcl`: buffers along detoured nets,
  sizing, the changed nets routed again, V1 corner spacing kept) was tried on
  R14's and R15's routed databases and is set off: its detailed route stopped
  on DRT-1231, and the retry in the same session left 6,490 markers.
* Run R14: run R13's placement (run R12's, the flow of `1856380` from
  synthesis) and the flow of `5971759` from the tree on: a port buffer at
  each reset pin, four first-level buffers a tap buffer, data nets repaired
  again at global route with its parasitics (5,854 buffers), hold there to
  10 ps, and an ECO whose Vt round also swaps slew-violating drivers to SLVT
  and the cells of hold-short paths to RVT (1,349 swaps; no wire changes);
  record [runs/r14_grt_repair.rst](runs/r14_grt_repair.rst).
* Run R13: R12's placement, the tree and routing of `3d00e1e` (two
  first-level buffers a tap buffer), the Vt-only ECO of `42c9adc`; record
  [runs/r13_eco.rst](runs/r13_eco.rst).
* Run R10, the flow of `d49c9d3` from synthesis: the spine tree without
  repeaters, no ECO; record [runs/r8_spine.rst](runs/r8_spine.rst).
* Run R4, the flow of `a5542a4`: the tree builder's tree, 1 ns long; record
  [runs/r4_clock_groups.rst](runs/r4_clock_groups.rst).

The run table is [runs/runs.rst](runs/runs.rst).

| Target | Specification | R25 (the flow of `72f12d7` from synthesis), sign-off (`--record` from `20b907e`) unless marked | R24 (R21's ECO result and a second rerouting round of `38bbf61`), sign-off (`--record` from `e1ae7a6`) unless marked | Where |
|---|---|---|---|---|
| Beam cycles, four lanes | at most 536 | 536 | 536 | sign-off bench |
| Solve cycles, four lanes | under 28,000 | 27,571 | 27,571 | sign-off bench |
| Diagonal read to first scaled element | at most 20 cycles | 19 (RTL of `2618415`) | 19 (`124184d`, RTL unchanged since) | `scripts/rsqrt_latency.py` |
| Bench items | all pass | 16 of 16 | 14 of 14 | sign-off bench |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.7% | 98.6% / 97.3% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 93.3% / 95% | 93.3% / 95% | sign-off mutants |
| Cells after synthesis, macros included | planned size as measured | 128,752 | 128,763 | sign-off size |
| Mean core clock latency at SS | at most 400 ps (tree acceptance) | 402.7 ps sign-off (mean port register arrival) | 432.5 ps sign-off (mean port register arrival; the tree is R15's, three buffers at RVT) | tree stage / sign-off clocks |
| Core register latency at SS, own reading |  | 416.6 to 469.1 ps late (own, routed) | 435.9 to 523.1 ps late (own, routed) | `layout_checks` |
| Clock pin slew | 60 ps at every pin of both trees, every corner | 44.0 ps sign-off (register clock pins); 73.3 ps at SS on 6 pins (own) | 53.418 ps sign-off (register clock pins); 73.2 ps at SS on 7 first-level buffer inputs (own) | sign-off clocks / `layout_checks` |
| Port register skew | within the command's bound | 15.7 ps (core), 28.4 ps (sample), func SS | 11.6 ps (core func), 30.9 ps (core shift) | sign-off clocks |
| Core skew at SS with derates, setup / hold | 80 ps | 85.12 / 84.82 ps (own) | 105.98 / 117.34 ps (own) | `layout_checks` / sign-off clocks |
| Core reset pin bound, func SS | 0 | not read for R25 | core_rst_n +26.5 ps, smp_rst_n +21.1 ps | sign-off slack |
| Setup, func SS / TT / FF | 0 | -64.6 ps (136 endpoints, TNS -3.38 ns) / +66.9 / +90.5 ps (estimate: typical-only SRAM views) | -4.4 ps (6 endpoints, TNS -17.2 ps) / +68.3 / +91.5 ps (estimate: typical-only SRAM views) | sign-off slack |
| Hold, func SS / TT / FF | 0 | +19.2 / +9.4 / -1.5 ps (2 endpoints at FF) | +17.1 / +8.8 / +1.1 ps | sign-off slack |
| Setup / hold, shift, worst corner | 0 | setup +451.5 / +666.9 / +783.4 (`scan_en` timed), hold +19.2 / +9.4 / -1.5 ps (SS / TT / FF) | setup +474.3 / +686.6 / +803.6, hold +17.1 / +8.8 / +1.1 ps (SS / TT / FF) | sign-off slack |
| Data slew at SS / TT / FF | 100 ps | 47 / 8 / 7 pins over, worst 267.1 ps; the same in shift; every port buffered | 1 / 0 / 0 pins over, worst 101.1 ps; every port buffered | sign-off electrical |
| Static IR drop at SS (estimate: typical-only SRAM models) | 2% | 1.80% | 1.7997% (VSS 1.5924%) | sign-off ir |
| Supply connections | every cell's supply pins on their nets | pass | pass | sign-off grid |
| Power at SS (estimate: typical-only SRAM models) |  | 123.0 mW | 122.7 mW | sign-off power |
| Global routing overflow | none | none | none (R17's global route) | flow log |
| Router markers | none | 33,369 after the first pass, none at the end; the ECO's two routes: none at the end (flow log); sign-off routing passes | R17's route; the ECO's two rounds: 0 at the end of each (flow log); sign-off routing passes | router log / sign-off routing |
| DRC beyond a stock block | none | none | none | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| Antennas | none | N/A: no antenna rules for this kit | N/A: no antenna rules for this kit | sign-off antenna |
| RTL against the layout | pass | pass (525 of 55,280 compare points rest on random cycles) | pass (17571 of 18096 registers' next states proved equal to the RTL) | sign-off rtl |
| Equivalence, gate simulation, crossings, structure | pass | pass, but crossings: the reset pins in shift mode unlisted at `20b907e`; listed at `0b969da`, where `--only crossings` passes 11 of 11 | pass | sign-off |
| Scan shift, four-state | pass | pass (8 chains, 17,807 flops) / pass, on the RTL | pass (8 chains, 17,807 flops) / pass, on the RTL | own checks |
| SLVT share | at most 25% | 3.75% (own) | 3.39% (own) | `layout_checks` |
| Utilization, routed | at most 53% | 55.23% (own) | 54.87% (own) | `layout_checks` |
| Clock trunk layers | M6 and M7 only | 561 um of core trunk wire off M6 and M7 (own) | 704 um of core trunk wire off M6 and M7 (own) | `layout_checks` |
| Hand-off views | from a signed-off layout | not made (no signed-off layout) | not made (no signed-off layout) | `make views` |

Closed: the specification and reference model, the schedule proofs, the
full-size RTL at four lanes with the repairs of `2618415`, the bench with
the cycle goals, coverage and mutants (three survivors left), the
constraints in both modes with every exception reasoned (`scan_en` timed in
shift mode), scan stitching, the floorplan, taps, macros and power grid,
the clock structure (one gating level, local leaf gates, no delay chains, a
spine of equal branches above them), a global route without overflow,
detailed routing to no markers, DRC beyond a stock block and LVS, a buffer
at every port, every cell's supply pins on their nets, IR drop under 2%,
the hand-off view scripts with their read-back, and the integration notes.

Open, each in `signoff/pending` with its figure (run R25 unless named):
setup at SS (-64.6 ps on 136 endpoints), hold at FF (-1.5 ps on two
endpoints into the beam memory, in func and shift; hold met in R24), data
slew (47 / 8 / 7 pins at SS / TT / FF in both modes), clock slew (73.3 ps
on 6 pins, own check), core skew (85.12 / 84.82 ps against 80, own check),
the trunk layers (561 um of core clock wire off M6 and M7, own check),
routed utilization (55.23% against 53%), views of a passing layout, and
three surviving mutants. The crossing check failed in R25's sign-off on the
reset pins' path in shift mode; `0b969da` lists it and the crossing check
alone passes on R25's netlist, but no whole sign-off run has been made
since. The bench's twelve runs took 42.7 s together in a mutant check on a
loaded machine (the bench's own bound is 40 s) and 27.5 s in R25's
sign-off. R25's ECO rounds do not converge: each round's own reading is
optimistic and the setup repair at global route left 631 endpoints.
The ECO's rerouting round (`flow/eco_reroute.tcl`, `flow/eco_route.tcl`)
routes in a process of its own per try, which got past DRT-1231 in runs R16
and R17, and runs with its repair off (`ECO_RR_REPAIR = 0`, from run R16):
it re-drives loads from nearer points of their own buffer trees
(`flow/eco_redrive.tcl`), buffers the detoured nets over the slew limit
(`ECO_RR_DETOUR = 1`) and mends the V1 corner pairs
(`flow/v1_corner.tcl`); the buffers for the detoured nets are first placed
at global route (`flow/grt_detours.tcl`, run R17). The round runs twice,
the second time from an extraction of the first one's route. Three further
ECO steps are written and off: re-driving every load along the worst paths
(`ECO_REDRIVE_PATHS`, run R23: -74.1 ps in the next extraction), useful skew at clock gates (`flow/eco_gate_skew.tcl`,
taken back wherever tried, since a buffer's delay cost hold behind the
gates more than the enables gained) and the trunk nets' guides drawn again
on M6 and M7 (`flow/eco_trunk_guides.tcl`, not routed yet: run R22 was
stopped before its route).
Found and not explained: with the SLVT LEF in the database through
placement, two scan inputs (`u_regs.cfg_noise_floor[11]`,
`u_regs.cfg_pivot_floor[25]`) come out unconstrained, so the flow adds SLVT
only at the tree stage; an extraction (`extract_parasitics`) in the session
that then routes in detail made that route see millions of markers (runs R13
and R15), so the rerouting round reads its extraction from a file; and
every detailed route of the ECO on this placement stopped with DRT-1231 on
the same scan flop pin (`u_lane_array.g_lane[1].u_lane.piv_q[9]$_DFF_P_/SE`,
a net that the round had not changed), even in R17's, which routed only
three clock nets again; a new process with that net's wires dropped routes
it, and from run R21 the first try drops the nets of the pins that earlier
routes named (`flow/eco_drop_seed.txt`).

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF
PASS signs the block off. The build also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with the ASAP7 platform), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: schedule proof, table check, the latency check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan check and its spoiled cases, the four-state check, and the scan-shift check on the placed netlist with the spoiled cases of both |
| `make signoff` | The flow to GDS, the whole `signoff run`, then `scan_shift` on the final netlist, `four_state` on the RTL and `layout_checks` on the final database; fails if any of them fails |
| `make views` | Hand-off views into `build/views`: GDS, the netlist with and without fill and taps, LEF, Liberty at the slow and fast corners with the long-life derates (one session each), SPEF, the SDC of both modes, the long-life setup and the clock wire length by layer, each read back as the target ends (`VIEWS_FROM` names another final folder); `make views-bad` shows the read-back failing on six spoiled views |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | Schedule proof and solution error |
| `make latency` | Reciprocal square root latency, diagonal read to first scaled element, in simulation, against 20 cycles |
| `make vectors` | Regenerates `tb/vectors` from the model |
| `make picture` | The routed layout picture of this page, from the final report's image (ImageMagick) |
| `make -f flow/flow.mk place` | Synthesis, floorplan and placement into `build/flow` (also `cts`, `route`, `finish`) |
| `make -f flow/flow.mk check-floorplan-bad` | Shows the floorplan check failing on five spoiled databases |
| `make own-checks-bad`, `make layout-checks-bad` | Show the own checks failing on their spoiled inputs |

`build/` is scratch; link it to a cache folder if you like. Everything is
rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`bcc_tables_pkg.sv` is generated by `model/gen_tables.py`) |
| `sim/` | Behavioral models of the three macros, named in the sign-off configuration |
| `tb/` | Top-level bench and generated vectors |
| `model/` | Bit-exact reference model, vector generator, schedule proof |
| `flow/` | ORFS configuration, hooks, long-life setup and constraints |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `doc/` | Specification (reStructuredText), starting at `doc/specification.rst` |
| `runs/` | Run table and run records |
