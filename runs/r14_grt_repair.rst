Run R14: port buffers, slew repair at global route and the ECO's Vt rounds for slew and hold
=============================================================================================

Run R14 takes run R13's placement (run R12's, the flow of ``1856380`` from
synthesis) and runs the flow of ``5971759`` from the clock tree on:

- a BUFx4f beside each reset pin drives the synchronizer's first stage and
  the scan bypass's buffer, since sign-off's ``port_buffers`` item failed
  R13's unbuffered pins;
- a tap buffer drives up to four first-level buffers again (R13's two raised
  the routed core skew from R10's 94 to 122 ps);
- data nets are repaired again at global route with the global route's
  parasitics, 20% under the slew and capacitance limits, and hold there to
  10 ps (5 in R13); SLVT is freed again for those repairs, which the stage's
  second ``set_dont_use`` had barred in R13;
- the routed ECO's Vt round swaps, after the setup swaps, the driver of
  every pin over the slew limit to SLVT and, on each path short of hold, the
  launching flop and the data path's cells to RVT where setup allows.

Trial of the ECO's Vt round on R13's routed database
----------------------------------------------------

The stage of ``5971759`` run on R13's routed database with R13's
extraction (``ECO_SPEF_0``), in the flow's own reading with that extraction:

.. code-block:: text

    eco: round 0 setup -117.6 ps (TNS -18258.6 ps), hold -11.7 ps, 5791 slew and 0 capacitance violations
    eco: round 1 after the setup Vt swaps setup 5.1 ps, hold -11.7 ps
    eco: 5672 pins over the slew limit, 2437 drivers, 2252 swapped to SLVT, 185 SLVT already
    eco: hold round 0, 81 paths short, 84 cells to RVT, hold -4.8 ps, setup 5.7 ps
    eco: hold round 1, 12 paths short, 2 cells to RVT, hold -4.8 ps, setup 5.7 ps
    eco: round 1 setup 5.7 ps (TNS 0.0 ps), hold -4.8 ps, 3280 slew and 0 capacitance violations
    eco apply: 3515 Vt swaps on the routed database, every net keeps its wires

The SLVT drivers take the slew misses from 5,672 to 3,280 pins (the flow's
count over both loaded corners); the rest are nets whose wire, not their
driver, sets the edge. An LVT scan flop's clock-to-QN grows by about 6 ps at
FF from LVT to RVT, so the Vt round alone mends hold misses of a few ps; the
larger ones need the hold margin at global route.

Clock tree (placement parasitics)
---------------------------------

10,703 hold buffers after the tree (R13: 11,538), setup -24.3 ps after the
tree stage's repair. Core register latency at SS 432.2 to 469.8 ps, mean
454.6 ps (R13: 432.4 to 477.4, mean 458.2); sample domain 118.8 to 155.2 ps;
no tree pin over 60 ps (worst 59.3 ps at ``smp_clk_tree_l1_9/A``). With the
port buffers (20.0 and 19.7 ps at SS) the reset bounds keep +39.8 ps
(``core_rst_n``) and +11.3 ps (``smp_rst_n``).

Global route
------------

No overflow after 15 rounds (M2 50.2%, M3 40.7%, M4 39.5%, M5 19.3%, M6
31.1%, M7 6.1% of capacity used; 1,667,556 um). With the global route's
parasitics 4,205 slew violations before the repair; ``repair_design``
inserted 5,854 buffers on 3,115 nets and resized 1,543 cells (+2.1% cell
area); setup read -339.3 ps at the start of the timing repair after it,
which took it to -29.4 ps (2,284 resized, 2,194 of them Vt swaps, 43 buffers) and hold
to +7.8 ps with 979 hold buffers (977 endpoints under 10 ps). The stage took
8,309 s at 8 threads, most of it in ``repair_design`` (about 5,700 s, the
stage's time less its timed steps, about 28 nets a second) and the hold
repair (1,328 s). The same repair at a margin of 10% on R13's global route
took 1,116 s at 4 threads and inserted 4,276 buffers (trial, state not kept).

Detailed route, fill and ECO
----------------------------

The flow's ``finish`` target from the global route on, at 14 threads on
cores 0 to 13: the detailed router's first pass (its 0th iteration) left
34,679 markers after 14 minutes, and its 7th iteration none; the stage took
2,692 s with a peak of 28.2 GB. The ECO stage of ``5971759`` on the routed database, in the flow's own
reading with its extraction:

.. code-block:: text

    eco: round 0 setup -137.4 ps (TNS -16922.8 ps), hold -6.8 ps, 838 slew and 0 capacitance violations
    eco: round 1 after the setup Vt swaps setup -2.2 ps, hold -6.8 ps
    eco: 826 pins over the slew limit, 488 drivers, 425 swapped to SLVT, 63 SLVT already
    eco: hold round 0, 53 paths short, 55 cells to RVT, hold 0.0 ps, setup -2.2 ps
    eco: hold round 1, 2 paths short, 1 cells to RVT, hold 2.4 ps, setup -2.2 ps
    eco: round 1 setup -2.2 ps (TNS -3.0 ps), hold 2.4 ps, 516 slew and 0 capacitance violations
    eco apply: 1349 Vt swaps on the routed database, every net keeps its wires

The repair at global route left 838 slew misses after routing (R13: 5,791
in the same reading). The setup swaps stopped at -2.2 ps on
``u_regs.rd_addr[10]`` to the clock gate enable of Gram bank 3's port: a
path across the block from the east edge to the west half, every cell and
the launching flop SLVT already, launched through the east half of the spine
(the register's clock at 469.7 ps at SS) and captured through the west half
(the gate's clock at 364.7 ps), so about 105 ps of the clock's spread between
the halves falls against it. Each stage of the spine's east branch is about
7 to 10 ps slower than its twin in the west (``core_clk_tree_s1_r1`` drives
28.4 fF, ``core_clk_tree_s1_r0`` 19.3 fF).

Own checks on the final database
--------------------------------

``make own-checks`` (build link on R14):

.. code-block:: text

    scan_shift: pass 8 chains, lengths 1482/2332/2332/2332/2333/2332/2332/2332 (17807 scan flip-flops), inverting chains 4
    four_state: pass
    layout_checks: slvt_share: 3.37% (5603 SLVT of 166416 cells)
    layout_checks: fail routed_utilization: 54.68%, outside 45 to 53%
    layout_checks: clock_trunk_layers: core_clk: 239 trunk nets, 7569.2 um on M6 and M7, 779.7 um pin access, 692.7 um elsewhere
    layout_checks: fail clock_slew: SS func core_clk: 6 pins over 60 ps, worst 73.8 ps at core_clk_tree_s4_r1011_l0/A
    layout_checks: fail core_skew: SS func setup skew 107.56 ps (CRPR 29.70 ps removed, clock uncertainty 30.00 ps not included)
    layout_checks: fail core_skew: SS func hold skew 119.50 ps (CRPR 29.70 ps removed, clock uncertainty 8.00 ps not included)
    layout_checks: core_skew: SS func latency over 16338 register clock pins: 436.0 to 525.6 ps late, 360.0 ps early

Against R13 the tap fanout of four took the clock slew misses from 16 pins
(97.1 ps) to 6 (73.8 ps) and the setup and hold skew from 122.3 and 129.2 ps
to 107.6 and 119.5 ps; the 5,854 slew buffers at global route took the
routed utilization from 53.52% to 54.68%.

Sign-off run on R14
-------------------

``signoff run signoff/fillet_bcc.toml -j 12 --record`` from the commit of
``5971759`` (the pending rows then were R13's), 70 minutes. Verdict and the
items that did not pass, from its log:

.. code-block:: text

    SIGNOFF FAIL fillet_bcc (not signed off): 23 passed; failed: grid, ir, drc; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  grid   fail pins: 4 supply pins are on no net of their kind (global_connect ties cells that were added late):
                 core_rst_n_port_buf/VDD, core_rst_n_port_buf/VSS, smp_rst_n_port_buf/VDD, smp_rst_n_port_buf/VSS
    ERROR ir     error run: the current of core_rst_n_port_buf, smp_rst_n_port_buf cannot be counted, since their
                 supply pins are on no supply net
    FAIL  drc    fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances' at (358.34, 103.31),
                 (184.85, 77.39); stock blocks have none
            note: the deck ran on 130 of the die's 650 windows; 82843 markers lie in 16 rules that stock blocks break too
    OPEN  electrical  fail slew/func/SS: 516 pins over; worst wire108628/A 0.4152 ns (TT 362, FF 313 pins; shift the same)
    OPEN  slack  fail setup/func/SS: -0.00219 ns, u_regs.rd_addr[10]$_DFFE_PP_/QN to
                 u_lane_array.g_bank[3].u_bank.u_port_icg.u_cell/ENA; 3 of 37937 endpoints miss, by 0.003048 ns in all
    figures: bench_beam_cycles=536 bench_solve_cycles=27571 synth_cells=1.2876e+05 die_area_um2=63257 core_area_um2=60581
      cell_area_um2=22148 wire_length_um=1.3894e+06 power_mw=122.5 period_ns=1.111 setup_slack_ns=-0.00219
      hold_slack_ns=0.002444 timed_endpoints=76012 exceptions=16 excepted_endpoints=724 max_delays_ns=1.111

Passed: lock, size, placement, design, structure, bench, coverage,
crossings, equiv, lvs, power, parasitics, corners, gatesim, macros, mutants,
constrained, exceptions, clocks, sdc, routing, rtl and goals. From the
report's figures: setup +67.5 / +90.6 ps at TT / FF, hold +17.7 / +11.6 /
+2.4 ps at SS / TT / FF in both modes, shift setup +475.5 ps at SS; mean core
clock arrival 432.4 ps at SS, port register skew 30.5 ps, register clock pin
slew 53.9 ps, clock skew figure 81.3 ps; power 122.5 mW at SS (estimate:
typical-only SRAM models); routed utilization 54.68%; reset bounds at SS
through the port buffers +27.7 ps (``core_rst_n``) and +20.4 ps
(``smp_rst_n``). Port buffers pass; hold, which failed at FF in R13, passes.

The grid and ir failures come from the tree stage: it set the new port
buffers' do-not-touch flag before its last ``global_connect``, and the
database refuses connections to such an instance, so their supply pins stayed
on no net through routing. ``2e15345`` sets the flag after the
connection and makes the stage stop on any supply pin on no net; the guard,
run on R14's tree database, stops on 26,536 such pins (the port buffers and
the repair's buffers, which a later stage connects), and a tree stage of
``2e15345`` at 3 threads on R14's placement passed it with both port buffers
on VDD and VSS. That tree is not routed or signed off yet.

The two V1.S.2 markers (corner-to-corner spacing of two V1 cuts with M2
end-caps) are the rule that left one marker in run R10; the detailed router
does not model it. Each of the three lies inside a leaf clock gate
ICGx8DC_ASAP7_75t_SL (R14: ``u_lane_array.u_odd_icg.u_cell_8`` and
``u_lane_array.u_solve.g_buffer[4].u_entry_icg.u_cell_2``; R10:
``u_lane_array.u_solve.g_buffer[29].u_entry_icg.u_cell``), found by the
markers' coordinates against the final databases' instance outlines, so the
vias on that cell's pins are the next place to look.

Not done in this run: views (no signed-off layout), a second ECO round with
buffers for the 516 slew pins and the setup path (the ECO routes no new
cell), and a rebalanced spine.
