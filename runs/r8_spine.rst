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

Run R9
------

To be filled from the run.
