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

![Routed layout of run R10 (make picture, from the final report's image): supply straps olive over the signal routing of the core; detailed routing ended with no markers](doc/images/routed.png)

**State: not signed off.** The RTL is complete at full size and passes its
bench, coverage and mutant bars. It was frozen at commit `59f54f2`, and the
one change since (`30334a9`, the solve unit's final value registered) quotes
a failing path. Runs R3 and R4 took the design to GDS and through the whole
`make signoff` (R4: SIGNOFF OPEN, 20 checks passed, everything that fails on
the pending list). Runs R6 to R10 rebuilt the clock tree, the timing repair
and the global route's settings; R10 is the first run since R4 whose global
route has no overflow and whose timing nearly meets there; its detailed
routing converged to no markers in seven rounds (68 minutes) and the flow
ended with GDS (record [runs/r8_spine.rst](runs/r8_spine.rst)). The sign-off
run on R10's final database had been started but had not ended at this
commit, so the sign-off figures below are still R4's; R10's routed figures
come from the project's own `layout_checks` and an own timing read of the
final database with its SPEF (flow setup, not sign-off's).

* Run R10, the flow of `d49c9d3` from synthesis (`98686db` from the global
  route on, `320efd7` for detailed routing). The core clock tree is a spine:
  the trunk runs from the east pin along a rail near the south edge, where
  M6 is free of the block's long horizontal buses, splits east and west into
  columns, then north to taps, every branch of a depth of the same length;
  its cells are SLVT. At the tree stage the core sinks arrive at 399 to
  437 ps at SS (mean 421.5 ps, R4: 817 to 973) and no clock pin exceeds
  60 ps. Global routing ends with no overflow (R6: 393 edges) once M6 and M7
  hold back 5% instead of 15%; with its parasitics the core sinks arrive at
  420 to 473 ps and both reset pins keep their bounds, and timing repair
  there, with SLVT free for repair, takes setup from -242 ps to -17 ps.
  R10's synthesis and placement ran with the SLVT libraries and LEF loaded
  (barred from use); from `1856380` the flow adds SLVT at the tree stage
  only, and run R12 checks that flow through placement.
* Run R4, the flow of `a5542a4` (synthesis `6f26a06`, sign-off at
  `3d56434`): the tree builder's tree, 1 ns long. Record:
  [runs/r4_clock_groups.rst](runs/r4_clock_groups.rst). The picture above
  is R10's routed layout.

The run table is [runs/runs.rst](runs/runs.rst).

| Target | Specification | R10 (`d49c9d3`, global route `7164c2c`, fill `087c93a`), tree, global route and routed layout (own checks) | R4 (`3d56434`), sign-off | Where |
|---|---|---|---|---|
| Beam cycles, four lanes | at most 536 | 536 (`fcc6541`) | 536 | sign-off bench |
| Solve cycles, four lanes | under 28,000 | 27,571 (`fcc6541`) | 27,571 | sign-off bench |
| Diagonal read to first scaled element | at most 20 cycles | | 19 (`124184d`) | `scripts/rsqrt_latency.py` |
| Bench items | all pass | 14 of 14 (`fcc6541`) | 12 of 12 | sign-off bench |
| Coverage, lines / branches | 90% / 90% | 98.6% / 97.3% (`fcc6541`) | 98.4% / 97.1% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 93.3% / 95% (`fcc6541`) | 90% / 90% | sign-off mutants |
| Cells after synthesis, macros included | planned size as measured | 128,776 (synthesis report, R6's netlist) | 128,867 (synthesis report; 128,854 in sign-off size) | synthesis report |
| Mean core clock latency at SS | at most 400 ps | 421.5 ps at the tree stage (placement estimate); 448.0 ps with global-route parasitics; 451.0 ps routed | 1,054 ps | tree stage / global route |
| Core clock sinks at SS | | 399.0 to 436.5 ps (16,325 sinks) at the tree stage; 419.9 to 473.2 ps at global route; 409.9 to 492.4 ps routed | 817 to 973 ps | tree stage / global route |
| Clock pin slew at SS | 60 ps | 59.3 ps, none over, at the tree stage; 83.7 ps, 8 pins over, routed (rail node inputs) | 554 ps at TT, 424 pins over | tree stage / global route / sign-off clocks |
| Core reset pin bound, func SS | 0 | +64.5 ps at global route; +74.3 ps routed | -1,439 ps | global route / sign-off slack |
| Sample reset pin bound, func SS | 0 | +18.5 ps at global route; +28.5 ps routed | | global route |
| Setup, func SS / TT / FF | 0 | -2.2 ps after the tree; -241.9 ps (545 endpoints) at the first global route, -17.4 ps after repair there; routed -106.8 ps at SS, TNS -6.5 ns (worst at the beam macro's write data: estimate) | -1.439 / -0.983 / -0.721 ns | flow / sign-off slack |
| Hold, func SS / TT / FF | 0 | -0.9 ps after the tree (17,913 + 309 hold buffers); +5.0 ps after repair at global route (291 more); routed -6.1 ps | -0.456 / -0.411 / -0.385 ns | flow / sign-off slack |
| Port register skew, core, SS | 55.6 ps | not yet routed | 75 ps | sign-off clocks |
| Core skew at SS with derates, setup / hold | 80 ps | 94.4 / 100.4 ps (func, routed) | 506.5 / 508.4 ps (both modes) | `layout_checks` |
| Data slew at SS | 100 ps | repaired after the tree (2,535 buffers, nets over 100 um buffered, `scan_mode` included) | 9,796 pins over, worst 4.35 ns | sign-off electrical |
| Static IR drop at SS (estimate: typical-only SRAM models) | 2% | 1.79% VDD, 1.67% VSS with the register file straps, own analysis on R4's placement | 2.72% VDD, 2.56% VSS | own `analyze_power_grid` / sign-off ir |
| Power at SS (estimate: typical-only SRAM models) | | | 119.2 mW | sign-off power |
| Global routing overflow | none | none (R6: 393 edges) | 21 edges | flow log |
| Router markers | none | 0 after seven rounds (33,388 after the first) | 35,870 after one round | router log / sign-off routing |
| DRC beyond a stock block | none | not yet routed | 1,451 markers in 16 rules | sign-off drc |
| LVS | clean | not yet routed | 3,687 shorts, 0 opens | sign-off lvs |
| Antennas | none | | N/A: no antenna rules for this kit | sign-off antenna |
| RTL against the layout | pass | 7 of 7 items on R6's synthesized netlist with `-nofsm -nordff` | 2,074 registers differ | sign-off rtl |
| Equivalence, gate simulation, crossings, structure | pass | | pass | sign-off |
| Scan shift, four-state | pass | | pass on the routed netlist | own checks |
| SLVT share | at most 25% | 2.51% routed (4,197 of 167,361 cells) | 0% | `layout_checks` |
| Utilization, routed | at most 53% | 54.31% | 52.1% | `layout_checks` |
| Clock trunk layers | M6 and M7 only | 650 um of 8,960 um of core trunk wire off M6 and M7 beside vias (routed) | not built | `layout_checks` |
| Hand-off views | from a signed-off layout | | made from R4 and read back (`make views`) | `make views` |

Closed: the specification and reference model, the schedule proofs, the
full-size RTL at four lanes, the bench with the cycle goals, coverage and
mutants (two survivors caught by new runs, three left), the constraints in
both modes with every exception reasoned and every crossing listed, the reset
pins' bound ending at the first synchronizer stage in func mode only, scan
stitching, the floorplan, taps, macros and power grid connectivity, the clock
structure (one gating level, local leaf gates, no delay chains, a spine of
equal branches above them), a global route without overflow, the hand-off
view scripts with their read-back, and the integration notes.

Open, each in `signoff/pending` with its figure: the sign-off run on R10's
routed layout (timing, DRC, LVS, IR, `rtl`, port register skew), the mean
core latency against 400 ps (421.5 ps at the tree stage), clock slew (83.7
ps on 8 rail-node inputs, routed), core skew (94.4 / 100.4 ps against 80),
the trunk layers (short router pieces off M6 and M7), routed utilization
(54.31% against 53%), the ECO stage, views of a passing layout, and three surviving mutants. Found and
not explained: with the SLVT LEF in the database through placement, two scan
inputs (`u_regs.cfg_noise_floor[11]`, `u_regs.cfg_pivot_floor[25]`) come out
unconstrained; the flow therefore adds SLVT only at the tree stage, and run
R10, placed before that change, carries the two.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF
PASS signs the block off. The build also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with the ASAP7 platform), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: schedule proof, table check, the latency check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan check and its spoiled cases, the four-state check, and the scan-shift check on the placed netlist with the spoiled cases of both |
| `make signoff` | The flow to GDS, the whole `signoff run`, then `scan_shift`, `four_state` and `layout_checks` on the final database; fails if any of them fails |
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
