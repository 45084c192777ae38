Run R24: a second rerouting round with useful skew by Vt
========================================================

Run R24 takes run R21's ECO result and runs a second rerouting round of
``38bbf61`` from an extraction of R21's route, resumed at round 2 on R21's
saved routed database (``ECO_RR_FIRST_ROUND=2`` on the command line) in
``/var/cache/fillet_bcc/r24build``, 14 threads. A make from the committed
files runs R21's first round and then this one.

What changed
------------

Three clock buffers of bank 7's port gates go from SLVT to RVT in the
round (``ECO_CLOCK_VT``): ``core_clk_tree_s4_r1011_l8``,
``core_clk_tree_s4_r1101_l4`` and ``core_clk_tree_s4_r1101_l5``. Taken one
at a time on R21's sign-off extraction, each delayed its gates by about
10 ps and left the worst hold at FF at 0.76, 2.79 and 2.00 ps; the buffer
of ``u_cell_3`` (``core_clk_tree_s4_r1011_l7``) gained nothing and stayed.
The re-driving takes only endpoints again (R23's path re-driving is off).

What ran
--------

.. code-block:: text

    eco: round rr_start setup -12.6 ps (TNS -80.1 ps), hold 3.1 ps, 9 slew and 0 capacitance violations
    eco: round rr_after_clock_vt setup -11.5 ps (TNS -84.4 ps), hold 0.8 ps, 21 slew and 0 capacitance violations
    redrive: 26 loads re-driven, 0 inverters made, 2 repeaters removed
    eco: round rr_at_the_limit setup -1.2 ps (TNS -1.6 ps), hold 0.8 ps, 1 slew and 0 capacitance violations
    eco: round rr leaves eco_detour_30112053/A at 101.08 ps, over the limit
    eco: round rr: 38 nets touched, 44 nets to route, 0 of them without guides

The re-driving moved bank 7's ``u_cell_3`` to ``u_cell_8`` to
``place67206`` (17 to 29 um) and twenty data inputs of the solve unit's
entry registers, whose launch the clock swaps had delayed. The route ran
once (328 markers after the first pass, none at the end), no V1 corner
pair left.

Sign-off
--------

``signoff run --record`` from ``e1ae7a6`` (14 threads):

.. code-block:: text

    fail slew/func/SS: 1 pins over; worst eco_detour_30112053/A 0.1011 ns (at most 0.1)
    fail setup/func/SS: -0.004409 ns (at least 0), u_regs.rd_addr[8]$_DFFE_PP_/QN to u_lane_array.g_bank[7].u_bank.u_port_icg.u_cell_12/ENA; 6 of 37937 endpoints miss, by 0.01719 ns in all

The flow's own extraction of the final database reads the same: bank 7's
``u_cell_3`` to ``u_cell_8`` now meet setup by 26 to 35 ps, while
``u_cell_9`` to ``u_cell_12`` (-2.9 to -4.4 ps), whose clock buffers went
to RVT, and two lane inputs (``g_lane[0]`` ``lane_in[62]``, ``lane_in[58]``,
-1.6 and -0.95 ps) miss. Sign-off read hold +1.1 ps at FF (R21: +3.1 ps), +8.8 ps at TT and +17.1 ps at SS, and 26 checks passed. The one slew pin is the
input of a buffer that R21's round placed; this round's detour passes
left it to the resizer (the reason for that pin was not read).

Left open
---------

A third round from this route's extraction, re-driving the four gates'
enables and buffering the one slew pin, is the next step; the figures of
this run show that the round's own reading of the nets it changes is
optimistic by a few ps, so each round needs the extraction after it.

Own checks on the final database: scan shift and four-state pass; the
layout checks fail as in R21 (utilization 54.87%, clock slew 73.2 ps on 7
pins, core skew 105.98 / 117.34 ps, 703.8 um and 67.2 um of trunk wire
off M6 and M7, SLVT 3.39%).
