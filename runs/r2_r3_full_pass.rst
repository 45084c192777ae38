R2 and R3: full passes from the fenced placements
=================================================

R2 took the P6 placement (``60d099d``) and R3 the P9 placement (``e042298``)
through the clock tree, global and detailed routing, fill, the final report
and GDS, R2 at 8 threads on cores 0 to 7 and R3 at 7 threads on cores 8 to
14, side by side. Both ran the clock tree and global route stages of
``615e998``; R3's last detailed route ran with the settings of ``309fd26``
(see below).

Clock tree
----------

The sample clock now has a BUFx24 at its pin, and each macro's clock branch
starts beside the nearest ungated leaf buffer with a BUFx12f about every 44 um
(one or two per macro). Latency by ``report_clock_latency`` in the tree
stage's own hook, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Delay buffers
     - core_clk (ps)
     - smp_clk (ps)
     - WNS / TNS, flow SDC
     - Worst hold
   * - R2, balancing off (trial)
     - 0
     - 237 to 1,047
     - 207 to 962
     - -1,093 ps / -37.3 ns
     - -547 ps
   * - R2
     - 312
     - 490 to 1,240
     - 410 to 945
     - -1,192 ps / -137.2 ns
     - -268 ps
   * - R3
     - 223
     - 471 to 1,179
     - 156 to 339
     - -982 ps / -88.8 ns
     - -279 ps

.. note::

   The two ends of each latency range above are read at different corners:
   ``report_clock_latency`` with both corners loaded gives the fast corner's
   least arrival and the slow corner's greatest. At one corner, R3's core
   sinks arrive from 894 to 1,179 ps at SS (285 ps) and from 471 to 649 ps
   at FF (``r3_signoff.rst``, Clock latency: a correction). The spreads of
   about 700 ps quoted on this page are therefore too large.

The sample domain's fence keeps its tree local (183 ps of spread in R3
against 535 in R2). The core spread comes from gates in series. Of the 248
clock gates, 31 are gates that synthesis inferred on registers already behind
a gate of the RTL: five under each lane's gate and eleven under the solve
unit's gate. Each such branch passes two gates and two trees of up to five
BUFx24 levels, and reaches 1,047 ps without balancing. The tree builder's
balancing then delays every other branch towards that latency, with 204 to
241 delay buffers, and still leaves about 700 ps of spread. Trace of the
slowest branch of the trial to ``u_lane_array.u_solve.diag_word[29]``, as
the capture clock of a setup path (early derates)::

    core_clk_trunk_buf/Y (BUFx24)                     206 ps
    clkbuf_leaf_49_core_clk_trunk/Y                   423 ps
    u_lane_array.u_solve.u_solve_icg.u_cell/GCLK      471 ps
    clkbuf_leaf_51_u_lane_array.u_solve.sclk/Y        759 ps
    _223231_/GCLK (inferred gate)                     826 ps
    clkbuf_3_2__f__116616_/Y                         1014 ps

Global routing
--------------

Three faults of the flow's global-route stage were met and fixed on the way:

* With 30 rounds (38 minutes) 34 overflowed edges were left, and the flow's
  incremental route after power recovery, which lacks ``-allow_congestion``,
  stopped with GRT-0116 before any routed database was written. Nothing
  runs between the two incremental calls in this flow, so
  ``flow/route_layers.tcl`` now skips them, saves the first route as it ends,
  and the rounds are fifteen.
* The stage's antenna repair, on a kit without an antenna diode, dropped the
  global routes when overflow was left, and the parasitics estimate after it
  stopped with EST-0005. It is now skipped (``SKIP_ANTENNA_REPAIR``).
  R2 and R3 went on from their saved first routes, which hold the guides
  (``grt::have_routes`` is 1 on them).

.. code-block:: text

    R2  Total  8065794  2272006  28.17%  6 / 3 / 84    wirelength 1583686 um
    R3  Total  8065953  2324643  28.82%  6 / 4 / 67    wirelength 1612315 um

Detailed routing
----------------

R2's detailed router was killed by the kernel for memory in its first round
(33.6 GB at 30%, 10,358 markers) while R3's ran beside it, and it was not
run again. R3's first round ended with 35,418 markers after 48 minutes at a
peak of 46 GB, with a swap file added to the machine during the round. Its
second round had reached 20% after 15 minutes with 48,553 markers, and it was
stopped so that the pass could end after its first round. The router was then
run again from the saved global route with ``DETAILED_ROUTE_END_ITERATION``
set to 1, which turned out to mean two rounds, since the router counts its
last iteration from 0. Its first round again ended with 35,418 markers
(identical at the same thread count), and its second round was at 10% when
this record was committed, at about 7 minutes for each tenth of the design and
47 GB. The setting is now 0, which has not yet been run.

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 35418 violations.
    [INFO DRT-0267] cpu time = 05:28:30, elapsed time = 00:49:25, memory = 46253.54 (MB), peak = 47235.76 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 48553 violations.

Fill, the final report, GDS, the whole sign-off run and the project's own
checks on the routed design were not reached in this session, so no figure
of the routed layout (DRC, LVS, antennas, IR drop, power, sign-off timing,
clock transition and skew on extracted parasitics) exists yet.

Violation classes found so far
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Class
     - Count, worst
     - Cause and planned fix
   * - Setup after the tree, SS, flow SDC
     - -982 ps, TNS -88.8 ns (R3)
     - Clock spread, not logic: placement was within 6 ps on ideal clocks.
       Synthesis is to infer clock gates only on registers of the ungated
       clock (``clockgate`` on a selection that leaves out registers whose
       clock comes from a gate of the RTL), so no branch passes two gates.
       Then balancing, and the clock trunk restriction, can be judged again.
   * - Hold after the tree
     - -279 ps (R3), repair off
     - The same spread, and scan shift paths between neighbours on
       different branches. Hold repair after the tree and ordering the
       chains by clock leaf come after the tree fix.
   * - Clock latency spread
     - core 708 ps, sample 183 ps (R3)
     - As above; the sample domain is local since P7.
   * - Global routing overflow
     - 67 edges after 15 rounds (R3)
     - Not yet located on the congestion map. The router resolves them, but
       its first round leaves 35,418 markers.
   * - Detailed routing markers
     - 35,418 after the first round (R3)
     - Not yet read by rule or place. The first look is to be at the
       east fence's strip (4,717 cells in 17 um beside the pins) and the
       macro pin edges.
   * - Detailed router memory
     - 47 GB at 7 threads
     - Too close to the machine's 48 GB; R2's router was killed with two
       running. One router at a time, and fewer threads if the markers stay.
