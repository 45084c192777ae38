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
quotes a failing path. The design has been taken to GDS twice and `make
signoff` has run end to end on both with every check reporting. R3's verdict
was SIGNOFF FAIL (seven checks could not run, and pending rows named checks
that passed); R4's is SIGNOFF OPEN: everything that fails is on the pending
list, none of it signed off.

* Run R4, the flow of `a5542a4` (synthesis `6f26a06`, clock tree
  `a5542a4`; sign-off at `3d56434`): inferred clock gates only at the root,
  the core clock groups balanced after the tree. Record:
  [runs/r4_clock_groups.rst](runs/r4_clock_groups.rst).
* Since R4, the clock gates are moved to their registers before the tree
  (`70102ce`); on R4's placement that gave setup TNS -43.1 ns and hold
  -169 ps after the tree against -57.6 ns and -192 ps, not yet routed.
* Run R3, the flow of `3f908b7`, on which seven checks first could not read
  the netlist (25 clock nets named like instances) and were run again on a
  renamed database. Record: [runs/r3_signoff.rst](runs/r3_signoff.rst).

Both were routed with one detailed routing round and no timing repair after
the clock tree, so routing, DRC, LVS, timing, clock and slew checks fail;
the records say what each class is and where it comes from. The run table is
[runs/runs.rst](runs/runs.rst); the picture above is R3's routed layout.

| Target | Specification | R4 | R3 | Where |
|---|---|---|---|---|
| Beam cycles, four lanes | at most 536 | 536 | 536 | sign-off bench |
| Solve cycles, four lanes | under 28,000 | 27,571 | 27,571 | sign-off bench |
| Diagonal read to first scaled element | at most 20 cycles | 19 (`124184d`) | | `scripts/rsqrt_latency.py` |
| Bench items | all pass | 12 of 12 | 12 of 12 | sign-off bench |
| Coverage, lines / branches | 90% / 90% | 98.4% / 97.1% | 98.4% / 97.1% | sign-off coverage |
| Mutants, all / control | 85% / 70% | 90% / 90% | 90% / 90% | sign-off mutants |
| Solution error, workload | stated by the model | 3.2e-3 | | `model/check_error.py` |
| Cells after synthesis | plan 52,000 (ceiling 104,000 in the lock) | 128,854 | 124,654 | sign-off size |
| Setup, func, SS / TT / FF | 0 | -1.439 / -0.983 / -0.721 ns | -1.534 / -1.045 / -0.769 ns | sign-off slack |
| Setup endpoints missing, func SS | 0 | 3,386 (459 ns in all) | 3,422 (502 ns) | sign-off slack |
| Hold, func, SS / TT / FF | 0 | -0.456 / -0.411 / -0.385 ns | -0.557 / -0.479 / -0.430 ns | sign-off slack |
| Hold endpoints missing, func SS | 0 | 9,415 | 9,543 | sign-off slack |
| Clock pin slew at TT | 60 ps | 554 ps, 424 pins over | 628 ps, 505 pins over | sign-off clocks |
| Port register skew, core, SS | 55.6 ps | 75 ps | 68 ps | sign-off clocks |
| Core skew at SS with derates | 80 ps | 604 ps | 628 ps | `layout_checks` |
| Core clock sinks at SS after the tree | | 817 to 973 ps | 894 to 1,179 ps | placement parasitics, one corner |
| Data slew at SS | 100 ps | 9,796 pins over, worst 4.35 ns | 10,714 pins over, worst 2.44 ns | sign-off electrical |
| Capacitance, port buffers | per Liberty and the SDC | pass | pass | sign-off electrical |
| Static IR drop at SS (estimate: typical-only SRAM models) | 2% | 2.72% VDD, 2.56% VSS | 2.72% VDD, 2.56% VSS | sign-off ir |
| Power at SS (estimate: typical-only SRAM models) | | 119.2 mW | 117.9 mW | sign-off power |
| DRC beyond a stock block (130 of 650 windows) | none | 1,451 markers in 16 rules | 1,274 markers in 18 rules | sign-off drc |
| LVS (metal traced to cell pins; no device deck) | clean | 3,687 shorts, 0 opens | 3,735 shorts, 0 opens | sign-off lvs |
| Router markers | none | 35,870 after one round; 7,464 shorts | 34,687 after one round; 7,072 shorts | sign-off routing |
| Antennas | none | not judged: no antenna rules for this kit in the command or the kit's LEF (N/A) | | sign-off antenna |
| Global routing overflow | none | 21 edges | 67 edges | flow log |
| SLVT share | at most 25% | 0% | 0% | `layout_checks` |
| Utilization, routed | at most 53% | 52.1% | 51.5% | `layout_checks` |
| Clock trunk layers | M6 and M7 only | not built | not built | `layout_checks` |
| Scan shift, every chain | no mismatch | pass, 8 chains, 17,865 flip-flops | pass | `scan_shift` on the final netlist |
| Four-state, control outputs after reset | none unknown | pass | pass | `four_state` |
| Equivalence, gate simulation, crossings, structure | pass | pass | pass (renamed database) | sign-off |
| RTL against the layout | pass | 2,074 registers differ | 2,074 registers differ | sign-off rtl, not yet diagnosed |

Closed: the specification and reference model, the schedule proofs, the
full-size RTL at four lanes, the bench with the cycle goals, coverage and
mutants, the constraints in both modes with every exception reasoned and
every crossing listed, scan stitching (the shift simulation passes on the
routed netlist), the floorplan, taps, macros and power grid connectivity,
equivalence with the synthesized netlist, gate-level simulation, crossings
and structure, power, SLVT share and routed utilization. Open: timing repair
after the clock tree and at global route, the clock tree (its latency of
about 1 ns, core skew, clock slew, the M6/M7 trunk), the reset pins' bound
that the long tree breaks, detailed routing to convergence (routing, DRC,
LVS), static IR drop at the register file, the `rtl` comparison, and
hand-off views of a passing layout (`make views` ran on R3). Every open item
is in `signoff/pending` with its figure, together with the five surviving
mutants.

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
