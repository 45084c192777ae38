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

![Routed layout of run R3: macros as cyan blocks, supply straps olive, signal routing in the core; the white crosses are the detailed router's markers after its one round](doc/images/routed.png)

**State: not signed off.** The RTL is complete at full size and passes its
bench, coverage and mutant bars. The RTL was frozen at commit `59f54f2`: a
later change to `rtl/` needs a reason from a report, a review or a failing
test, and the one since (`30334a9`, the solve unit's final value registered)
quotes a failing path. Run R3 (placement `e042298`, detailed routing, fill
and GDS with the flow of `3f908b7`) is the first layout taken to GDS, and
`make signoff` ran on it end to end at `3f908b7`: SIGNOFF FAIL, with every
check reporting. Seven checks could not read that layout's netlist (25 clock
nets named like instances); they were run again on the same database with
those nets renamed. The layout was routed with one detailed routing round and
no timing repair after the clock tree, so routing, DRC, LVS, timing, clock
and slew checks fail; the causes are in
[runs/r3_signoff.rst](runs/r3_signoff.rst). Run R4 (`a5542a4`) changes the
clock gates and balances the core clock groups, see
[runs/r4_clock_groups.rst](runs/r4_clock_groups.rst). Figures below come from
run R3 unless they name another run; the run table is
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Beam cycles, four lanes | at most 536 | 536 | sign-off bench, R3 run |
| Solve cycles, four lanes | under 28,000 | 27,571 | sign-off bench, R3 run |
| Diagonal read to first scaled element | at most 20 cycles | 19 | `scripts/rsqrt_latency.py`, `124184d` |
| Bench items | all pass | 12 of 12 | sign-off bench, R3 run |
| Coverage, lines / branches | 90% / 90% | 98.4% / 97.1% | sign-off coverage, R3 run |
| Mutants, all / control | 85% / 70% | 90% (27 of 30) / 90% (18 of 20) | sign-off mutants, R3 run |
| Solution error, workload | stated by the model | 3.2e-3 | `model/check_error.py` |
| Cells after synthesis | plan 52,000 (ceiling 104,000) | 124,654 (R4: 128,867) | sign-off size, R3 run |
| Setup, func, SS / TT / FF | 0 | -1.534 / -1.045 / -0.769 ns; 3,422 endpoints at SS | sign-off slack, R3 |
| Hold, func, SS / TT / FF | 0 | -0.557 / -0.479 / -0.430 ns; 9,543 endpoints at SS | sign-off slack, R3 |
| Setup and hold, shift, SS | 0 | -2.831 ns / -0.557 ns | sign-off slack, R3 |
| Clock pin slew | 60 ps | 628 ps at TT, 505 pins over | sign-off clocks, R3 |
| Core skew at SS with derates | 80 ps | 628 ps setup skew | `layout_checks`, R3 |
| Core clock sinks at SS after the tree | | 894 to 1,179 ps (R3); 817 to 973 ps (R4) | placement parasitics, one corner |
| Port register skew, core, SS | 55.6 ps | 68 ps | sign-off clocks, R3 |
| Data slew | 100 ps | 10,714 pins over at SS, worst 2.44 ns | sign-off electrical, R3 |
| Capacitance, fanout, port buffers | per Liberty and the SDC | pass | sign-off electrical, R3 |
| Static IR drop at SS (estimate: typical-only SRAM models) | 2% | 2.72% VDD, 2.56% VSS | sign-off ir, R3 renamed |
| Power at SS (estimate: typical-only SRAM models) | | 117.9 mW | sign-off power, R3 renamed |
| DRC beyond a stock block | none | 1,274 markers in 18 rules | sign-off drc, R3 |
| LVS | clean | 3,735 shorts, 0 opens | sign-off lvs, R3 |
| Router markers | none | 34,687 after one round | sign-off routing, R3 |
| Antennas | none | not judged: the sign-off command has no antenna rules for this kit (N/A), and the kit's LEF has none for the flow's check | sign-off antenna, R4 run |
| Global routing overflow | none | 67 edges (R3); 21 edges (R4) | flow log |
| SLVT share | at most 25% | 0% | `layout_checks`, R3 |
| Utilization, routed | at most 53% | 51.5% | `layout_checks`, R3 |
| Clock trunk layers | M6 and M7 only | not built: 26,174 um of trunk off M6/M7 | `layout_checks`, R3 |
| Scan shift, every chain | no mismatch | pass, 8 chains, 17,865 flip-flops | `scan_shift`, R3 final netlist |
| Four-state, control outputs after reset | none unknown | pass | `four_state` |
| Equivalence, gate simulation, crossings, structure | pass | pass | sign-off, R3 renamed |
| RTL against the layout | pass | 2,074 registers differ, not yet diagnosed | sign-off rtl, R3 renamed |

Closed: the specification and reference model, the schedule proofs, the
full-size RTL at four lanes, the bench with the cycle goals, coverage and
mutants, the constraints in both modes with every exception reasoned, scan
stitching (the shift simulation passes on the routed netlist), the floorplan,
taps, macros and power grid connectivity, equivalence with the
synthesized netlist, gate-level simulation, crossings and structure, SLVT
share and routed utilization. Open: timing repair after the clock tree and
at global route, the clock tree (core skew, clock slew, the M6/M7 trunk),
the reset pins' bound, detailed routing to convergence (routing, DRC, LVS),
static IR drop at the register file, the `rtl` comparison, and hand-off
views of a passing layout (`make views` ran on R3). Every open item is in `signoff/pending` with its figure, together
with the five surviving mutants.

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF
PASS signs the block off. The build also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, with the ASAP7 platform), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: schedule proof, table check, the latency check, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan check and its spoiled cases, the four-state check, and the scan-shift check on the placed netlist with the spoiled cases of both |
| `make signoff` | The flow to GDS, the whole `signoff run`, then `scan_shift`, `four_state` and `layout_checks` on the final database; fails if any of them fails |
| `make views` | Hand-off views into `build/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlist, SPEF, SDC, the long-life setup and the clock wire length by layer |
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
