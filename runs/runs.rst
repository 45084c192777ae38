Runs
====

Each row is a run of the flow on the full design at 900 MHz. Slack is at SS
with the long-life derates and ideal clocks, from ``scripts/placed_paths.tcl``
(functional mode, placement parasitics); hold is before any hold repair.
Figures through a macro rest on the typical-only macro views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (synthesis)
     - Utilization
     - Record
   * - P1
     - ``d39811f``
     - placement
     - -621
     - -410.5
     - -16
     - not routed
     - not routed
     - 123,820
     - 74.9%
     - ``p1_first_placement.rst``
   * - P2
     - ``e7e0941``
     - placement
     - -427
     - -311.6
     - -16
     - not routed
     - not routed
     - 118,810
     - 48.5%
     - ``p2_resized_core.rst``
   * - P3
     - ``ca9100f``
     - placement
     - -328
     - -176.1
     - +19
     - not routed
     - not routed
     - 123,829
     - 49.7%
     - ``p3_shorter_stages.rst``
