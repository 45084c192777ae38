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

![Routed layout of run R28 (make picture, from the final report's image): supply straps olive over the signal routing of the core](doc/images/routed.png)

**State: not signed off.** The RTL is complete at full size and passes its
bench (16 of 16 items), coverage and mutant bars.

Run R28 is the run of record: R25's flow from synthesis to the route
(repeated exactly by run R26 with the flow of `872afb2`), then the routed
ECO of `f7d1cef` to GDS: a Vt round, three rerouting rounds (the third also
sizes the cells of short setup paths) and a final Vt round (records
[runs/r27_eco_to_end.rst](runs/r27_eco_to_end.rst) for the first two
rounds, [runs/r28_sizing_round.rst](runs/r28_sizing_round.rst)).
Its sign-off run (`signoff run --record` from `0022528`) read SIGNOFF FAIL
with 26 checks passed, among them LVS, DRC beyond a stock
block, routing, `rtl`, gate simulation, crossings, the clocks, power and IR
drop. Setup and hold are met at every corner in both modes (setup +5.1 ps
at SS, hold +3.3 ps at FF); the slack check failed only on the pending row
for setup, which it asked to remove, and which this page's commit removes.
Data slew stays open (16 / 8 / 5 pins at SS / TT / FF, in both modes). The
own layout checks fail on clock slew, core skew, the trunk layers and
utilization, all four set by the placement and the tree. The table gives
R28's figures beside those of R24, the last layout of the RTL before the
control repairs of `2618415` (R17's placement), each from that run's
sign-off unless marked.

R28 is the last finished layout; its ECO is that of `f7d1cef`. The flow in
the tree from `311af8f` on (a fourth rerouting round whose detour buffers
take every load over the slew aim, and a fifth where needed) has made no
finished layout yet: run R29 rebuilt the layout from synthesis with it and
stopped after the third round and the final Vt round, whose figures repeat
R28's ([runs/r29_rebuild.rst](runs/r29_rebuild.rst)).

The runs and their records are in [runs/runs.rst](runs/runs.rst). ECO steps
that the flow no longer runs are in `flow/retired`, whose README names the
commit at which each runs.

| Target | Specification | R28 (R25's layout to the route, the ECO of `f7d1cef`), sign-off (`--record` from `0022528`) unless marked | R24 (R21's ECO result and a second rerouting round of `38bbf61`), sign-off (`--record` from `e1ae7a6`) unless marked | Where |
|---|---|---|---|---|
| Beam cycles, four lanes | at most 536 | 536 | 536 | sign-off bench |
| Solve cycles, four lanes | under 28,000 | 27,571 | 27,571 | sign-off bench |
| Diagonal read to first scaled element | at most 20 cycles | 19 (RTL of `2618415`) | 19 (`124184d`, RTL unchanged since) | `scripts/rsqrt_latency.py` |
| Bench items | all pass | 16 of 16 | 14 of 14 | sign-off bench |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.7% (R25's sign-off; passes in R28's, same RTL and bench) | 98.6% / 97.3% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 93.3% / 95% (R25's sign-off; passes in R28's, same RTL and bench) | 93.3% / 95% | sign-off mutants |
| Cells after synthesis, macros included | planned size as measured | 128,752 | 128,763 | sign-off size |
| Mean core clock latency at SS | at most 400 ps (tree acceptance) | 402.7 ps (R25's sign-off; the tree is R25's) | 432.5 ps sign-off (mean port register arrival; the tree is R15's, three buffers at RVT) | tree stage / sign-off clocks |
| Core register latency at SS, own reading |  | 416.6 to 469.1 ps late (own, routed) | 435.9 to 523.1 ps late (own, routed) | `layout_checks` |
| Clock pin slew | 60 ps at every pin of both trees, every corner | 73.3 ps at SS on 6 pins (own); sign-off clocks pass | 53.418 ps sign-off (register clock pins); 73.2 ps at SS on 7 first-level buffer inputs (own) | sign-off clocks / `layout_checks` |
| Core skew at SS with derates, setup / hold | 80 ps | 85.13 / 84.91 ps (own) | 105.98 / 117.34 ps (own) | `layout_checks` / sign-off clocks |
| Core reset pin bound, func SS | 0 | core_rst_n +58.7 ps, smp_rst_n +19.6 ps | core_rst_n +26.5 ps, smp_rst_n +21.1 ps | sign-off slack |
| Setup, func SS / TT / FF | 0 | +5.1 / +66.9 / +90.5 ps (estimate: typical-only SRAM views) | -4.4 ps at SS (6 endpoints, TNS -17.2 ps) | sign-off slack |
| Hold, func and shift, SS / TT / FF | 0 | +21.1 / +12.1 / +3.3 ps | +17.1 / +8.8 / +1.1 ps | sign-off slack |
| Setup, shift, SS / TT / FF | 0 | +451.5 / +666.9 / +783.4 ps (`scan_en` timed) | +474.3 / +686.6 / +803.6 ps | sign-off slack |
| Data slew at SS / TT / FF | 100 ps | 16 / 8 / 5 pins over, worst 263.7 ps; the same in shift; every port buffered | 1 / 0 / 0 pins over, worst 101.1 ps; every port buffered | sign-off electrical |
| Static IR drop at SS (estimate: typical-only SRAM models) | 2% | passes (sign-off ir) | 1.7997% (VSS 1.5924%) | sign-off ir |
| Supply connections | every cell's supply pins on their nets | pass | pass | sign-off grid |
| Power at SS (estimate: typical-only SRAM models) |  | 123.1 mW | 122.7 mW | sign-off power |
| Global routing overflow | none | none | none (R17's global route) | flow log |
| Router markers | none | 33,369 after the first pass, none at the end; the ECO's three routes: none at the end (flow log); sign-off routing passes | R17's route; the ECO's two rounds: 0 at the end of each (flow log); sign-off routing passes | router log / sign-off routing |
| DRC beyond a stock block | none | none | none | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| Antennas | none | N/A: no antenna rules for this kit | N/A: no antenna rules for this kit | sign-off antenna |
| RTL against the layout | pass | pass | pass (17571 of 18096 registers' next states proved equal to the RTL) | sign-off rtl |
| Equivalence, gate simulation, crossings, structure | pass | pass (crossings 11 of 11) | pass | sign-off |
| Scan shift, four-state | pass | pass (8 chains, 17,807 flops) / pass, on the RTL | pass (8 chains, 17,807 flops) / pass, on the RTL | own checks |
| SLVT share | at most 25% | 4.21% (own) | 3.39% (own) | `layout_checks` |
| Utilization, routed | at most 53% | 55.25% (own) | 54.87% (own) | `layout_checks` |
| Clock trunk layers | M6 and M7 only | 561 um of core trunk wire off M6 and M7 (own) | 704 um of core trunk wire off M6 and M7 (own) | `layout_checks` |
| Hand-off views | from a signed-off layout | not made (no signed-off layout) | not made (no signed-off layout) | `make views` |

Closed: the specification and reference model, the schedule proofs, the
full-size RTL at four lanes with the repairs of `2618415`, the bench with
the cycle goals, coverage and mutants (three survivors left), the
constraints in both modes with every exception reasoned (`scan_en` timed in
shift mode, the reset pins' crossing listed), scan stitching, the
floorplan, taps, macros and power grid, the clock structure (one gating
level, local leaf gates, no delay chains, a spine of equal branches above
them), a global route without overflow, detailed routing to no markers,
DRC beyond a stock block and LVS, setup and hold at every corner in both modes, a
buffer at every port, every cell's supply pins on their nets, IR drop under
2%, the hand-off view scripts with their read-back, and the integration
notes.

Open, each in `signoff/pending` with its figure (run R28 unless named):
data slew (16 / 8 / 5 pins at SS / TT / FF in both modes; most are loads
that the ECO leaves unbuffered for their setup slack, and the worst,
`_146668_/A` at 263.7 ps, sits behind 29.3 fF of wire that an ECO route
laid for pins 31 um apart), clock slew (73.3 ps on 6 pins, own check), core
skew (85.13 / 84.91 ps against 80, own check), the trunk layers (561 um of
core clock wire off M6 and M7, own check), routed utilization (55.25%
against 53%), views of a passing layout, and three surviving mutants. Data
slew and utilization are worse than R24's figures, which came from R17's
placement; the layout from synthesis (R25) placed the design anew. The
bench's twelve runs took 64 s together in R28's sign-off, beside its other jobs (the
bench's own bound is 40 s).

The ECO (`flow/eco.tcl`) runs a Vt round on the routed database, then
rerouting rounds (`flow/eco_reroute.tcl`, each route in processes of its
own, `flow/eco_route.tcl`), each from an extraction of the last one's
route, then a final Vt round on an extraction of the last route
(`flow/eco_vt_final.tcl`). A rerouting round re-drives loads from nearer
points of their own buffer trees (`flow/eco_redrive.tcl`), buffers detoured
and long nets over the slew limit where the load has at least 5 ps of
setup slack, gives hold misses hold buffers and mends the V1 corner pairs
(`flow/v1_corner.tcl`); the third round also sizes up the cells of short
setup paths (`ECO_RR_SIZE = 3`). From the fourth round (`ECO_DETOUR_NO_FLOOR_ROUND = 4`) the detour buffers
take every load over the slew aim with no setup floor; up to five rounds run
(`ECO_RR_ROUNDS = 5`), a round after the first changing nothing where its
input's extraction meets every limit. The area steps of `flow/eco_area.tcl`
(`ECO_ICG_ROUND`, `ECO_HOLD_TRIM_ROUND`), the full repair (`ECO_RR_REPAIR`)
and re-driving every load along the worst paths (`ECO_REDRIVE_PATHS`) are off.
The buffers for detoured nets are first placed at global route
(`flow/grt_detours.tcl`).
Found and not explained: with the SLVT LEF in the database through
placement, two scan inputs (`u_regs.cfg_noise_floor[11]`,
`u_regs.cfg_pivot_floor[25]`) come out unconstrained, so the flow adds SLVT
only at the tree stage; an extraction (`extract_parasitics`) in the session
that then routes in detail made that route see millions of markers (runs R13
and R15), so the rerouting round reads its extraction from a file; every
detailed route of the ECO on this placement stopped with DRT-1231 on the
same scan flop pin (`u_lane_array.g_lane[1].u_lane.piv_q[9]$_DFF_P_/SE`, a
net that the round had not changed), so the first try drops the nets of the
pins that earlier routes named (`flow/eco_drop_seed.txt`); and the Vt
round's own session reads a worse setup slack after its hold step than a
fresh session reads on the database that it writes (-337.5 against
-165.8 ps in runs R26 and R27).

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
