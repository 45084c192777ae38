Run R15: the reset port buffers supplied, and the trials of a rerouting ECO round
==================================================================================

Run R15 takes run R14's placement (run R13's, run R12's, the flow of
``1856380`` from synthesis) and runs the flow of ``2e15345`` from the clock
tree on: the tree stage connects the reset port buffers' supply pins before
it sets their do-not-touch flag, and stops on any supply pin on no net. The
ECO stage is that of ``e4eb765``, the Vt round alone, as in R14; its
rerouting round (``9513f90``, ``flow/eco_reroute.tcl``) ran on R15's routed
database first and is set off again (see below).

Through the ECO's Vt round R15 repeats R14's figures: the tree (3 threads),
the global route (8 threads: 1,667,556 um, no overflow, 5,854 slew buffers,
979 hold buffers, 7,780 s), the detailed route (14 threads: 34,679 markers
after the first pass, none after the 7th iteration) and the Vt round (1,349
swaps; setup -2.2 ps, hold +2.4 ps, 516 slew misses in the flow's reading).

The rerouting round
-------------------

The round, after the Vt round and in an OpenROAD process of its own:
buffers along the routed paths of detoured nets over the slew limit, the
resizer's slew, setup and hold repair with the Vt round's extraction, only
the new and resized cells legalized, the changed nets routed again by the
global router's incremental mode (which writes their guides) and by the
detailed router, which keeps every net that still has wires, and the router
kept off the places of V1 cuts closer than 23 nm, corner to corner, to a
cell's own V1 cut (``flow/v1_corner.tcl``; the sign-off deck's rule V1.S.2,
which the detailed router does not model).

Trials on R14's routed database (trial A: ``detailed_route`` after dropping
the wires of 300 nets, no timing loaded; trial B: a round with the resizer
alone, 26 new cells; trial C: the round of ``fd9b84b`` with the neighbours'
nets; B and C read R14's final extraction from its file), and R15:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets to route
     - Markers in the first pass
     - End
   * - A
     - 300
     - 51 at 30%
     - stopped at 50% to free the memory
   * - B
     - 116
     - 433 at 30%, 756 at 60%
     - DRT-1231 on ``u_lane_array.g_lane[1].u_lane.piv_q[9]$_DFF_P_/SE`` at 60%
   * - C
     - 13,140 (1,021 changed and the neighbours')
     - 9,120 at 30%; 43,614 after the first pass (its retry)
     - DRT-1231 at 60% (the same pin); the retry routed it; a second
       DRT-1231 (``u_lane_array.g_lane[0].u_lane.lane_in[29]$_DFF_P_/D``)
       in the retry's 2nd iteration (counting from 0); stopped to free
       the memory for R15
   * - R15, first
     - 1,075
     - 2,205,664 at 30%
     - stopped; the round had run ``extract_parasitics`` in its own session
   * - R15, second (``9513f90``)
     - 1,021
     - 4,002 at 30%, 6,490 at 60%
     - DRT-1231 at 60% (the same SE pin); the retry in the same session
       routed it and ended with 6,490 markers, unchanged from its 3rd to
       its 19th iteration (counting from 0)

Findings:

- Guides. Run R13's round gave each new net copies of the guides of the
  nets that it split, and its route went from no markers to 2.9 million. The
  round now ends the global router's incremental mode (``global_route
  -end_incremental -allow_congestion``), which routes the changed nets
  globally and writes their own guides; every net to route had guides, and
  the step took under a second in trial B.
- Extraction in the routing session. R13's round and R15's first try ran
  ``extract_parasitics`` in the session that then ran ``detailed_route``
  (2.9 and 2.2 million markers); the tries that read an extraction from a
  file, or none, did not (51 to 9,120 at 30%). The round now reads the Vt
  round's extraction of the same wires. Why the extraction disturbs the
  router was not found.
- DRT-1231 on a pin of a net that the round had not changed, in every try
  that reached 60% of its first pass. With that net's wires dropped the next
  try routed the pin (trial C), as ``signoff help closing`` describes, but
  a retry in the same session keeps the stopped try's markers: R15's second
  try ended with 6,490 markers, 3,694 of them shorts of new nets against old
  ones (for example ``eco_detour_599_net111799`` against ``net77758`` every
  4 um along y = 82.34 um under the Gram banks), the exact count that the
  stopped try had reached at 60%. A retry needs a process of its own from
  the database as it stood before the route; that is not written yet, so the
  stage runs the Vt round alone (``ECO_REROUTE = 0``) and the database with
  the markers was not used.
- Routing the neighbours' nets of the new cells too made the route as
  heavy as a whole block's (trial C), and did not take in the pin of the
  second DRT-1231; the round routes only the changed nets.

Detoured nets and the slew misses
---------------------------------

On R14's routed database 405 of the 466 pins over the 100 ps limit (the
report's worst corner) lie on routed paths at least 80 um long and 1.5
times their pins' distance. The worst are two-pin nets between the two sides
of a Gram bank pair (x about 300 to 370 um), whose pins lie 40 to 50 um
apart at the height of the banks (y 84 to 125 um): the route goes down the
channel west of the pair to y 41 to 50 um and back up east of it, 150 to
212 um of wire (``net106828``: 204.7 um for pins 47 um apart). Its global
route guide already makes the detour, so the global router, not the
detailed router, chose it. A bank's obstructions cover M1 to M4, so over a
bank only M5 to M7 are free, and M6 alone runs across. The round's buffers,
one every 60 um along such a path (613 on R14's database, 661 in R15's
first try), took the count to 114 pins in the resizer's reading with the
new nets not yet extracted (R15's second try: the same 114, setup +5.2 ps,
hold +3.1 ps). None of this reached sign-off.

The V1 corner check
-------------------

``flow/v1_corner.tcl`` compares every router V1 cut with every cell's own V1
cuts (the kit's cells carry V1 and M2 of their own). On R14's final database
it finds three cuts (64 s), each on a leaf clock gate
ICGx8DC_ASAP7_75t_SL's CLK hook-up, 18.4 to 20.6 nm corner to corner from
the gate's own cut: the two V1.S.2 markers of R14's sign-off windows and one
outside them (``u_lane_array.u_solve.g_buffer[10].u_entry_icg.u_cell_2``).
R15's routed database has the same three. In R15's second try of the round
the three clock nets were routed again with the cuts' places blocked, and
the check then found none of 478,568 cuts; that database is the one with
the shorts, so the mend has not reached sign-off either.

Own checks on the final database
--------------------------------

``make own-checks`` (build link on R15): ``scan_shift`` passes (8 chains,
17,807 scan flops), ``four_state`` passes, and ``layout_checks`` fails with
R14's figures: clock slew 73.8 ps on 6 pins at SS, core setup and hold skew
107.56 and 119.50 ps, 692.7 um of core trunk wire off M6 and M7, routed
utilization 54.68%; SLVT share 3.37%.

Sign-off run on R15
-------------------

``signoff run signoff/fillet_bcc.toml -j 12 --record`` from the commit of
``e4eb765`` (the pending rows then were R14's), 56 minutes:

.. code-block:: text

    SIGNOFF FAIL fillet_bcc (not signed off): 23 passed; failed: grid, ir; open: drc, slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  grid   fail pending/*: nothing fails under the pending row fillet_bcc:grid: remove the row
    FAIL  ir     fail pending/*: nothing fails under the pending row fillet_bcc:ir: remove the row
    OPEN  drc    fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances...' at (358.34, 103.31),
                 (184.85, 77.39); stock blocks have none
    OPEN  electrical  fail slew/func/SS: 516 pins over; worst wire108628/A 0.4152 ns (TT 362, FF 313 pins; shift the same)
    OPEN  slack  fail setup/func/SS: -0.00219 ns, u_regs.rd_addr[10]$_DFFE_PP_/QN to
                 u_lane_array.g_bank[3].u_bank.u_port_icg.u_cell/ENA; 3 of 37937 endpoints miss, by 0.003048 ns in all

The same commit with the two supply rows taken out of ``signoff/pending``
(a worktree of it, the same build), ``signoff run --only grid,ir -j 2``
into a folder of its own:

.. code-block:: text

    PASS  grid         7 of 7 items passed, 263 s
    PASS  ir           2 of 2 items passed, 1378 s
            note: static, with ideal supplies: VSS over its 25 pin shapes on M9; VDD over its 25 pin shapes on M9

IR drop 1.80% on VDD (11.3 mV worst) and 1.59% on VSS at SS (estimate:
typical-only SRAM models). Every other figure of the full run equals R14's:
setup -2.2 ps at SS, hold +2.4 ps at FF, power 122.5 mW, the clocks' figures
(mean core arrival 432.4 ps at SS, port register skew 30.5 ps, register clock
pin slew 53.9 ps, skew figure 81.3 ps), setup +67.5 / +90.6 ps at TT / FF and hold +17.7 / +11.6 / +2.4 ps at SS / TT / FF. The reset bounds were not read in this run.
