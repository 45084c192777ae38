Run R25: the repaired RTL laid out from synthesis
=================================================

Run R25 is the first layout of the repaired RTL (``2618415``) and of the
shift-mode constraint that times ``scan_en`` (``b586b6b``): the flow of
``72f12d7`` from synthesis to GDS, ``make -f flow/flow.mk finish
NUM_CORES=12 CPU_SET=0-11`` in an empty build folder
(``/var/cache/fillet_bcc/b1``). A make from the committed files with these
settings repeats it. Runs R12 to R24 had built R17's layout over several
commits and thread counts, and their databases are gone with the machine
that held them, so this run also is the first clean-checkout layout since
then. The ECO's clock buffers by name (``ECO_CLOCK_VT``) were chosen on
R17's tree and are empty here (``72f12d7``): this tree has no
``core_clk_tree_s4_r1101_l5``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (12 threads)
     - Result
   * - Synthesis to placement
     - 17 min
     - 26,898 um2 of cells after synthesis
   * - Tree and its repairs
     - 7.7 min
     - 10,342 hold buffers (R14: 10,703), setup -38.0 ps (R14: -24.3)
   * - Global route and its repairs
     - 1 h 56 min
     - no overflow (29.6% of the derated capacity); setup -78.7 ps after
       ``repair_timing`` and 983 hold buffers; detour rounds 271 to 42 slew
       pins with 499 buffers, setup -158.9 ps at the end (global route
       parasitics)
   * - Detailed route
     - 32 min, 27.8 GB
     - 33,369 markers after the first pass, none at the end
   * - ECO, two rounds
     - 40 min
     - routed: setup -212.3 ps, 285 slew pins; Vt round to -165.8 ps;
       round 1 read -30.2 ps and 12 slew pins without the new wires, the
       extraction of its route -68.4 ps and 67 pins; round 2 read -64.1 ps
       and 41 pins; hold -1.5 ps throughout

The ECO's rounds do not converge on this layout. As on R17's layout, a
round's own reading of the nets that it changes is optimistic (round 1:
-30.2 ps and 12 slew pins; the extraction of its route: -68.4 ps and 67
pins). The setup repair at global route left 631 endpoints failing
(-78.7 ps before the detour buffers), and the routed database starts at
-212.3 ps.

Sign-off
--------

``signoff run --record`` from ``20b907e`` (13 threads, 42 min; the own
checks beside it):

.. code-block:: text

    FAIL  crossings    8 of 9 items passed
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (core_clk) to u_xrst.u_core_to_smp.meta (smp_clk), smp_rst_n (smp_clk) to u_xrst.u_smp_to_core.meta (core_clk)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 47 pins over; worst _146668_/A 0.2671 ns (at most 0.1), eco_detour_21113381/A 0.1848 ns (at most 0.1)
    FAIL  slack        33 of 36 items passed
            fail hold/func/FF: -0.001475 ns (at least 0), u_weight.yi[3]$_DFF_P_/QN to u_weight.u_beam_mem.u_macro/wd_in[43]; 2 of 37820 endpoints miss
            fail setup/func/SS: -0.064642 ns (at least 0), u_regs.cfg_probe_seed[17]$_SDFFE_PP0P_/QN to u_seq.run_seed[0]$_SDFFCE_PP1P_/D; 136 of 37987 endpoints miss, by 3.379 ns in all
    SIGNOFF FAIL fillet_bcc (not signed off): 25 passed; failed: crossings, slack, electrical

The electrical and hold misses repeat in shift mode with the same pins.
Shift mode now times ``scan_en`` (setup +451.5 ps at SS in shift), and it
reads the same 47 / 8 / 7 slew pins as func, so no pin of the ``scan_en``
network is over the limit. The crossing failure is the reset
pins' path in shift mode, which the case analysis on ``scan_en`` had hidden:
``scan_mode`` takes each pin straight to the other domain's crossing reset
synchronizer. ``0b969da`` lists both as reset crossings in shift mode, and
``signoff run --only crossings`` on this netlist then passed 11 of 11.
LVS, DRC beyond a stock block, routing, ``rtl``, gate simulation, the
clocks, power (123.0 mW, estimate) and IR drop (1.80%, estimate) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (R17's layout, RTL before the repairs)
     - R25
   * - Setup at SS, func
     - -4.4 ps, 6 endpoints
     - -64.6 ps, 136 endpoints
   * - Hold at FF / TT / SS
     - +1.1 / +8.8 / +17.1 ps
     - -1.5 / +9.4 / +19.2 ps
   * - Data slew pins at SS / TT / FF
     - 1 / 0 / 0
     - 47 / 8 / 7
   * - Mean core clock arrival at SS
     - 432.5 ps
     - 402.7 ps
   * - Core skew, setup / hold (own)
     - 105.98 / 117.34 ps
     - 85.12 / 84.82 ps
   * - Clock slew over 60 ps (own)
     - 7 pins, 73.2 ps
     - 6 pins, 73.3 ps
   * - Trunk wire off M6 and M7 (own)
     - 703.8 + 67.2 um
     - 560.8 + 41.6 um
   * - Utilization (own)
     - 54.87%
     - 55.23%

Own checks on the final database: scan shift (8 chains, 17,807 flops) and
four-state pass; the layout checks fail on the four items of the table.

Left open
---------

Setup, hold at FF and data slew. The next step is a rerouting round from
this route's extraction with its choices read on it, and the setup repair
at global route, which here left 631 endpoints. Not run.
