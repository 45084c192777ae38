P1: first placement of the full design
======================================

The full RTL at four lanes (the working tree of 05:57, committed as
``d39811f`` with no change to the synthesized units) was taken through
synthesis, floorplan and placement on a 400 x 100 um core, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 123,820 (15,572 flip-flops, 236 clock gates)
   * - Cell area after synthesis
     - 15,464 um2, plus 10,545 um2 of macros
   * - Utilization at placement
     - 74.9% (target 53%)
   * - WNS / TNS at SS with derates, ideal clocks, no timing repair
     - -621 ps / -410.5 ns
   * - Worst hold
     - -16 ps
   * - Run time
     - 52 minutes (global placement 21)

The tool's lines::

    Design area 29906 um^2 75% utilization.
    [INFO GPL-0106] Timing-driven: worst slack -5.9823907e-10
    wns max -621.06

Causes read from the 400 worst endpoints:

- The crossing bound (-524 ps). ``u_cfg_cdc.s_seed`` (core clock) fed the
  probe generator and the correlator's 28-bit sums of the sample domain
  directly, about 40 gates, against the 1,111 ps bound. The settings are now
  copied into sample-domain registers as the synchronized run rises.
- Adders (-621 ps in the lane MAC, -500 ps in the solve's final scaling,
  -474 ps in rsqrt). Every path ends in a chain of 10 to 15 ``MAJx2`` cells:
  the project's synthesis script had dropped the Kogge-Stone carry map and
  Booth encoding that the stock script adds. Both are now passed to
  ``synth``.
- Size. The design maps to 2.4 times the planned 52,000 cells, so the 400 x
  100 um core sized on the plan's estimate cannot give 53%. The core was
  resized from the measured area.

The run left out timing repair, which the flow runs only after the clock
tree, and routability-driven placement.
