R8 and R9: a spine clock tree, and SLVT for the repairs
=======================================================

Runs R8 and R9 take run R6's placement (synthesis ``a453508``) through a new
clock tree and global routing. R8 is the flow of ``12f5acb`` with four trunk
buffers and a root fanout of twelve in the sample domain (both settings are
in ``9335456``); R9 is the flow of ``9335456``, which adds the SLVT
libraries for the repairs after the tree. Both were stopped at global
routing, before detailed routing, since neither met timing there. The tree
stage ran at 8 threads on cores 0 to 7.

Why the tree was rebuilt again
------------------------------

Run R6's tree met its figures with placement parasitics, but at global route
its upper levels drove twice their estimated capacitance and its core sinks
spread over 186 to 230 ps (runs R6c, R6d). The global route's guides of R6d
show the cause on the trunk itself: the net from ``core_clk_trunk_1_buf`` to
``core_clk_trunk_2_buf``, 72 um apart on one row at the middle of the block,
went down 30 um on M7, along M6 at y = 32 um and back up, since M6 along the
middle of the block carries the long horizontal buses. M6 guide usage of R6d
by 5.7 um band and 62 um column (project's own count, capacity about 3,900 um
of M6 a cell after the straps) reads 2,400 to 3,900 um between y = 57 and
80 um over x = 186 to 434 um, and under 1,600 um in the band y < 6 um over
the whole core domain.

The spine
---------

``flow/clock_tree.tcl`` builds the core domain's tree above its first level
as a spine, and ``flow/cts_pre.tcl`` runs the trunk to it:

- the trunk's first buffer stands beside the east pin; from there the trunk
  turns south on M7 to a rail 3 um above the south edge and runs west on M6
  to the middle of the core domain, its four buffers evenly spaced on that
  path;
- from the middle the rail is halved east and west into columns at most
  60 um wide (two levels on the rail); a column's node stands at the
  column's centre, reached north on M7;
- each column is halved north and south into taps of 55 x 64 um; a tap has
  tap buffers side by side at its centre, each for at most
  ``CLOCK_SPINE_TAP_FANOUT`` first-level buffers, and those drive the leaf
  gates and leaf buffers of run R6 (at most 8 within 40 um each);
- every part of one depth has the same size, so every branch of a depth has
  the same length, and every register is nine buffers below the pin (four
  trunk, three spine, tap, first level) plus its leaf driver.

At SS with derates a BUFx24 stage takes about 35 ps and 120 um of M6 about
15 ps (tree stage of R8), so no branch gets a repeater (``CLOCK_SPINE_PITCH``
120 um) and the tree has as few stages as the 60 ps slew limit allows: a
first level of ten leaf drivers gave 67 ps at the leaf gates, three trunk
buffers 62 ps at the last one. The sample pin buffer got a twin beside it on
the same input, each driving half of the domain's first-level buffers, since
one driver for eight of them gave 73 ps and a level more would take about
35 ps from the sample reset pin's bound.

After the tree, ``repair_design`` buffers every net longer than 100 um and
keeps 20% under the slew and capacitance limits (``REPAIR_MAX_WIRE_LENGTH``,
``REPAIR_SLEW_MARGIN``), since in run R6 the global route put long nets from
placement on detours and the configuration wires from the east edge reached
238 ps of slew.

Run R8
------

.. code-block:: text

    clock_tree: core_clk_trunk spine of depth 4: 14 nodes, 0 repeaters, 27 tap buffers, 165 level buffers
    tree stage (placement parasitics, before repair)
      core sinks   SS 462.1 to 501.3 ps, mean 487.0   (R6: 399 to 465, mean 432)
      sample sinks SS 136.2 to 178.2 ps, mean 164.5   (R6: 158 to 187)
      clock pin slew worst 61.2 ps, 2 pins over 60 (leaf gate clock pins)
    repair after the tree
      repair_design   Found 55 long wires.  Inserted 2502 buffers in 1049 nets.
      setup repair    -284 ps before, -16.4 ps after 213 iterations (693 VT swaps, 95 buffers removed)
      hold repair     Found 16578 endpoints with hold violations.  Inserted 18038 hold buffers.
      after:          setup -21.1 ps (TNS -0.22 ns), hold -38.5 ps (the pkt_in inputs)
                      core_rst_n +28.3 ps, smp_rst_n +2.7 ps
    global route (15 rounds, 19 minutes)
      M4 29, M6 101, M7 150 overflowed edges, 287 in all (R6: 393)
      core sinks   SS 485.5 to 560.1 ps, mean 515.6   (R6c: 586 to 772, mean 634)
      sample sinks SS 140.5 to 188.5 ps, mean 172.0
      clock pin slew worst 79.8 ps at a first-level buffer's input, 41 pins over 60
      setup -478.0 ps, 1,837 endpoints, TNS -248 ns; hold -40.6 ps
      core_rst_n -0.4 ps, smp_rst_n -3.6 ps

The spine holds at global route: the core sinks spread over 75 ps (R6c:
186 ps) and the mean rises by 29 ps (R6: about 200 ps). The slew misses are
on the tap nets, where a tap buffer drove eight first-level buffers spread
over its 55 x 64 um part.

Data paths did not hold. Of the 1,837 failing endpoints, the worst groups
are the sequencer (188 endpoints, -44.5 ns), the Gram banks (406, -43.2 ns,
and their port gates' enables, 60, -16.9 ns), the configuration registers
(129, -37.0 ns), the lanes (424, -27.0 ns), the packet transmitter (172,
-20.4 ns) and the beam weighting (93, -17.3 ns). The worst path, from
``u_regs.rd_addr[10]`` to ``u_lane_array.g_bank[5].u_bank.we_q``, crosses
215 um in one net driven by a BUFx3 from placement (68.8 fF, 614 ps of wire
at global route): ``repair_design`` had buffered the long nets, and setup
repair's buffer removal took buffers off again where placement's parasitics
showed slack. Over all signal nets of more than 50 um between pins, the
global route's guides are 1.74 times the pins' half-perimeter (project's own
count), so the parasitics that the repairs after the tree work with are
short of the global route's by about a third. Timing repair at global route
ran 290 of its 600 iterations without gain (-244 ps) and the run was stopped.

Trial R8g: the global route's layer adjustments
-----------------------------------------------

R8's overflow lay on M6 and M7 (251 of 287 edges), which carried 35% and 8%
of their derated capacity, and its markers sat under the Gram bank row (x 250
to 350 um, y 80 to 120 um), where horizontal wires can cross a macro only on
M6. Trial R8g routed R8's tree again with M4 holding back 20% (from 30%) and
M6 and M7 5% (from 15%), M2, M3 and M5 as before, without timing repair:

.. code-block:: text

    R8   adjustments M4 0.3, M6 0.15, M7 0.15   287 overflowed edges   1,800,587 um   setup -478.0 ps, TNS -248 ns
    R8g  adjustments M4 0.2, M6 0.05, M7 0.05     0 overflowed edges   1,685,915 um   setup -302.0 ps, TNS -104 ns
    R8g  core sinks 485.5 to 566.0 ps; clock pin slew worst 109.3 ps (a first-level buffer's input), 34 pins over 60

With the capacity the router no longer detours: 6% less wire, and 176 ps
back on the worst path. The adjustments are the flow's from ``d49c9d3``.

Run R9
------

R9 is R8 with the SLVT libraries (``9335456``): synthesis and placement
still use LVT and RVT only (SLVT stays in ``DONT_USE_CELLS``), and the
repairs after the tree and at global route free the SLVT cells that no other
pattern bars (``flow/slvt.tcl``: 240 library cells). The tree's own buffers
and gates are SLVT, a tap buffer drives at most four first-level buffers,
setup repair after the tree aims 50 ps above zero with 400 iterations and
removes no buffers. R8's placement was made before the SLVT LEF joined the
flow, so the trial read it into the placed database before the tree.

.. code-block:: text

    clock_tree: core_clk_trunk spine of depth 4: 14 nodes, 0 repeaters, 45 tap buffers, 165 level buffers
    repair after the tree
      repair_design   Found 55 long wires.  Inserted 2507 buffers in 1052 nets.
      setup repair    -242 ps before (against the 50 ps margin), +15.4 ps after (1,877 VT swaps)
      hold repair     Found 16382 endpoints with hold violations.  Inserted 17871 hold buffers.
      after (placement parasitics):
        core sinks   SS 399.0 to 436.5 ps, mean 421.5   (R8: 462 to 501, mean 487)
        sample sinks SS 118.8 to 155.2 ps, mean 143.4
        clock pin slew worst 59.3 ps, none over 60
        setup 0.0 ps, hold -24.5 ps
    global route, R8's adjustments (R9)
      310 overflowed edges (M7 194, M6 89, M4 24, M2 3)
      core sinks 420.6 to 472.6 ps, mean 445.7; sample sinks 122.6 to 164.7 ps
      clock pin slew worst 85.6 ps at a leaf gate's clock pin, 26 pins over 60
      setup -523.9 ps, TNS -176 ns; core_rst_n +65.8 ps, smp_rst_n +18.9 ps
    global route, R8g's adjustments (trial R9g, no timing repair)
      0 overflowed edges, 1,684,403 um
      core sinks 419.9 to 466.3 ps, mean 444.8; sample sinks 123.0 to 166.0 ps
      clock pin slew worst 68.4 ps at leaf gates' clock pins, 12 pins over 60
      setup -299.5 ps, 664 endpoints, TNS -60.5 ns; hold -30.2 ps
      core_rst_n +65.5 ps, smp_rst_n +18.4 ps

The SLVT tree cells take 65 ps off the mean core latency (421.5 ps at the
tree stage against R8's 487 ps, 21.5 ps above the 400 ps acceptance figure)
and leave both reset pins positive at global route. With R8g's adjustments
the failing endpoints fall from 1,837 to 664 and TNS from -248 to -60.5 ns.

What still fails at global route (R9g, by endpoint group): the sequencer
(128 endpoints, -25.3 ns, worst -263.9 ps), the Gram banks' port gate
enables (57, -10.7 ns, worst -299.5 ps) and their registers (145, -8.0 ns),
the lanes (104, -4.9 ns), the beam weighting (80, -4.6 ns). The sequencer's
worst path is a round trip across the block in one cycle:
``u_seq.main_state[1]`` at x = 466 um, through an AND2x6 that placement put
at x = 255 um beside its other input from the lanes, and back to
``u_seq.perf_beam_cycles[7]`` at x = 474 um, about 430 um of wire through
eleven buffers. The port gates' enables run from ``u_regs.rd_addr`` at the
east edge to the bank row. These are placement and architecture paths, not
repair ones: a gate that joins an east-edge state with a lane signal sits
between them.

Run R10
-------

R10 is the flow of ``d49c9d3`` from synthesis (placement on cores 8 to 13 at
6 threads, the tree and global routing at 8 threads on cores 0 to 7), and
``320efd7`` for detailed routing. Against R9 it adds:

- setup repair after the tree with the signal wires' estimate scaled by 1.4
  (``CTS_WIRE_SCALE``: the global route's guides were 1.74 times the pins'
  half-perimeter on long nets, about 1.4 times placement's Steiner estimate)
  and a 20 ps margin; hold repair with the platform's values;
- ``flow/hold_patch.tcl``: hold misses that the repair leaves (RSZ-0064, the
  ``pkt_in`` inputs) get a buffer ahead of the pin per round where setup
  keeps 100 ps; tried on R8's tree database it took hold from -38.5 ps to
  +0.01 ps with 391 buffers in four rounds;
- R8g's layer adjustments at global route.

Synthesis with the SLVT libraries loaded gave a netlist whose nets Yosys
numbered differently in two places (264 lines of 1_2_yosys.v, against the
netlist of R6, which the LVT and RVT libraries reproduce bit for bit), and
after placement two scan inputs, ``u_regs.cfg_noise_floor[11]`` and
``u_regs.cfg_pivot_floor[25]``, were unconstrained, so ``ci_place`` fails on
R10's placed database. From ``4da4ea2`` synthesis reads the LVT and RVT
libraries only and reproduces R6's netlist (same MD5). Why the renumbered
netlist leaves two scan inputs untimed after stitching was not found; it is
listed as a weakness of the scan stitch.

.. code-block:: text

    tree stage, after repair (placement parasitics)
      repair_design   Found 53 long wires.  Inserted 2535 buffers in 1052 nets.
      setup repair    -390.7 ps before against the 20 ps margin with wires scaled by 1.4 (2,100 VT swaps)
      hold repair     Found 16411 endpoints with hold violations.  Inserted 17913 hold buffers.
      hold_patch      198, 68 and 43 endpoints in three rounds, 309 buffers
      core sinks   SS 399.0 to 436.5 ps, mean 421.5; sample sinks 118.8 to 155.2 ps
      clock pin slew worst 59.3 ps, none over 60
      setup -2.2 ps, hold -0.9 ps (one session, placement parasitics)
    global route (15 rounds, 11 minutes)
      0 overflowed edges, 1,686,920 um
      core sinks   SS 419.9 to 473.2 ps, mean 448.0; sample sinks 123.0 to 165.9 ps
      first route: setup -241.9 ps, 545 endpoints, TNS -25.5 ns
      first route: core_rst_n +64.5 ps, smp_rst_n +18.5 ps; hold -11.7 ps
      first route: clock pin slew worst 70.7 ps at a column node's input (core_clk_tree_s3_r010/A),
                   15 pins over 60
      timing repair at global route (SLVT free): setup -17.4 ps on one endpoint (490 resized, 445 of
                   them VT swaps, 15 buffers)
      hold repair at global route to a 5 ps margin: 269 endpoints, 291 hold buffers, +5.0 ps
      after the incremental route: no overflow

The global route's hold repair first ran with the tree stage's 20 ps margin:
the stage calls the repair once for setup and hold together, and the hold
part went on for over 700 iterations, one buffer each, from +4 to +9 ps of
slack (it does not stop at ``-max_iterations``), so the stage was stopped
twice and run again with a margin of 5 ps at global route
(``GRT_HOLD_SLACK_MARGIN``, ``7164c2c``). The tree stage and the first route
are the same in all three attempts; the figures above are the third's.

Detailed routing started at 17:39 on cores 0 to 7 at 8 threads
(``320efd7``: at most 20 rounds). Its first round:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 33388.      (R4: 50,953 after its first round)
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    274      0    190      0    103      0     90      0
    EOL                  0      0   1209      0    239      0    210      0     19      0      3      0      3
    Metal Spacing       32      0    634      0   1916      0    543      0     26      0     58      0      3
    Recheck             42      0   7285      0   4583      0   1335      0    451      0    185      0     41
    Short                0      2   2174     68    487     21    800     29    337     29    366     15     55
    eolKeepOut           0      0   7374      0    861      0   1149      0    120      0     18      0      9
    [INFO DRT-0267] cpu time = 02:52:41, elapsed time = 00:23:04, memory = 24802.54 (MB), peak = 25412.05 (MB)
    Total wire length = 1384152 um.

The round took 23 minutes (R4: 40) and 25.4 GB at its peak (R4: 47.6 GB).
Most markers are on M2 and M3 (end-of-line keep-out, recheck, shorts), where
the pins are. The second round (iteration 1) took 23 minutes more:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 4087.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    109      0     31      0      3      0     13      0
    EOL                  0    196      0     46      0     80      0      5      0      4      0      0
    Metal Spacing       14     47      0    705      0     96      0      5      0      4      0      0
    Recheck             25    509      0    398      0     51      0      0      0      0      0      0
    Short                0     98      1     91      1    102      0      8      0      6      0      3
    eolKeepOut           0    867      0    178      0    343      0     33      0     15      0      0
    [INFO DRT-0267] cpu time = 02:44:59, elapsed time = 00:22:55, memory = 24774.09 (MB), peak = 26229.05 (MB)

(R3's second round had risen to 48,553.) The router then converged:

.. code-block:: text

    round     markers   elapsed
    0          33,388   22:53
    1           4,087   22:45
    2           2,646   11:04
    3              55    3:40
    later           9, 9, 0
    5_2_route   Elapsed time: 1:07:45   Peak memory: 26,858,552 KB (8 threads)

The fill stage then stopped on the SLVT cells (``[ERROR DPL-0050] No fillers
found for SLVTN.``), since the flow had left the SLVT fillers out; with the
fillers of all three Vts (``087c93a``) it placed 288,079 fillers and the
flow ended with ``6_final.odb``, its SPEF and the GDS.

The project's own layout checks on R10's final database (``layout_checks``,
sign-off's parasitics from the final SPEF):

.. code-block:: text

    slvt_share: 2.51% (4197 SLVT of 167361 cells, FILLER, DECAP and TAPCELL masters left out)
    fail routed_utilization: 54.31%, outside 45 to 53%
    clock_trunk_layers: core_clk: 229 trunk nets, 7544.3 um on M6 and M7, 767.2 um pin access, 650.3 um elsewhere
    clock_trunk_layers: smp_clk: 13 trunk nets, 538.8 um on M6 and M7, 34.4 um pin access, 55.3 um elsewhere
    clock_wire_by_layer: core_clk: 1485 nets, 38068.0 um (M2 9412.0, M3 14425.4, M4 5850.1, M5 821.0, M6 3726.8, M7 3832.7)
    fail clock_slew: SS func core_clk: 8 pins over 60 ps, worst 83.7 ps at core_clk_tree_s1_r1/A
    clock_slew: SS func smp_clk: worst 57.3 ps at smp_clk_tree_l1_9/A, 0 of 1655 pins over 60 ps
    fail core_skew: SS func setup skew 94.37 ps (CRPR 30.28 ps removed)     R4: 506.5 ps
    fail core_skew: SS func hold skew 100.35 ps (CRPR 30.28 ps removed)     R4: 508.4 ps
    core_skew: SS func latency over 16338 register clock pins: 409.9 to 492.4 ps late, 339.2 ps early
    fail clock_slew: TT func core_clk: 7 pins over 60 ps, worst 79.4 ps; FF func: 5 pins, 78.3 ps

An own timing read of the final database with its SPEF (the flow's setup
and SDC, ``report_checks`` at SS; not sign-off's):

.. code-block:: text

    core sinks 409.9 to 492.4 ps, mean 451.0; sample sinks 115.3 to 156.5 ps
    setup -106.78 ps, TNS -6.5 ns; worst u_weight.u_beam_mem.u_macro/wd_in[13] (typical-only macro model: estimate)
          then u_cfg_cdc.u_hold_gate.u_cell_1/ENA -83.8 ps, u_codebook.macro_ce[0] -81.1 ps
    hold  -6.10 ps
    core_rst_n +74.3 ps, smp_rst_n +28.5 ps

The trunk layer misses are short pieces that the detailed router laid on M3
to M5 beside the clock nets' vias (0.1 to 23 um a net, 650 um of 8,960 um on
the core trunk nets), more than 1.5 um from a pin. The worst clock slew is at
the input of a rail node (``core_clk_tree_s1_r1``, 109 um from the last trunk
buffer), and the utilization is 1.3 points over the range after 18,513 hold
buffers and the repairs. The layout-check sessions in shift mode were still
running when this record was written, and the sign-off run on the final
database had been started.

Run R12: the flow through placement
-----------------------------------

R12 runs the flow of the final commits from synthesis through placement
(cores 8 to 13, 6 threads) to check the SLVT handling:

.. code-block:: text

    synthesis with LVT and RVT only    1_2_yosys.v equal to R6's (MD5 b08f54b6...)
    SLVT LEF in the database from synthesis (f4aa8cf)
        ci_place: fail constrained: Warning: There are 2 unconstrained endpoints.
        ci_place: fail constrained:   u_regs.cfg_noise_floor[11]$_SDFFE_PP0P_/SI
        ci_place: fail constrained:   u_regs.cfg_pivot_floor[25]$_SDFFE_PP0P_/SI
    SLVT LEF read at the tree stage only (1856380)
        ci_place: 55092 timing endpoints
        ci_place: pass
        check_floorplan: slvt: 0.0% of cells (0)
        check_floorplan: pass

The same two scan inputs were unconstrained after R10's placement, whose
synthesis had the SLVT libraries loaded, so the SLVT LEF in the database
through placement is what the two follow; why was not found. The tree stage
of the final flow reads the SLVT LEF (``flow/cts_pre.tcl``); R12's tree
stage on that flow has not been run.
