R4: inferred clock gates at the root only, and the core clock groups balanced
=============================================================================

Run R4 takes the flow of P9 and R3 with two changes, from synthesis on, at
``6f26a06`` (synthesis) and ``a5542a4`` (clock tree): inferred clock
gates only on registers of an ungated clock, and the core clock's groups
brought to a common arrival after the tree. Synthesis, placement, the tree
and global routing ran at 4 to 6 threads on cores 0 to 5 and 11 to 14 beside
R3's detailed routing and sign-off run.

Synthesis
---------

``clockgate`` in Yosys works on whole modules only, so ``flow/synth.tcl``
first turns the enables of registers whose clock does not come straight from
``core_clk`` or ``smp_clk`` into feedback multiplexers (``dffunmap -ce-only``
on that selection), then runs ``clockgate``, and stops if any gate is left
behind another. The same selection found 31 nested gates on the unrestricted
``clockgate`` of the same netlist.

.. code-block:: text

    R3  clock gates: 166 from RTL, 82 inferred     124,667 cells, 26,538 um2
    R4  clock gates: 166 from RTL, 51 inferred     128,867 cells, 26,908 um2

Placement
---------

The setup repair after legalization ended at -22.5 ps in the flow's own view
(R3's placement: -12.2 ps). The endpoints are in the Gram banks' and the
weighting unit's registers, which now have enable multiplexers.

Clock tree
----------

Latency at every register and macro clock pin, at one corner each
(placement parasitics, SS late and FF early arrivals):

.. code-block:: text

    R3  core 16,393 sinks   SS  894 to 1,179 ps   FF 471 to 649 ps
    R4  core 16,393 sinks   SS  767 to   972 ps   FF 418 to 529 ps   (before balancing)
    R4  core                SS  817 to   973 ps                       (after balancing)
        sample 1,486 sinks  SS  303 to   331 ps   FF 150 to 170 ps

Where the spread came from, in R4 before balancing: the tree builder puts
every clock gate's clock pin and the ungated registers on one top tree and
pads the early branches with chains of BUFx24 delay buffers (163 in the core
tree; 16 in series ahead of the ungated registers' root alone, 27 ps each).
The result by group, at SS: the 1,604 registers behind the solve unit's gate
at 767 to 813 ps, the four lanes' 1,199 to 1,211 each at 838 to 885 ps, the
solve unit's 128 small entry groups at 846 to 950 ps, and the 1,368 ungated
registers at 883 to 972 ps.

``flow/cts_balance.tcl`` (sourced by ``flow/cts_post.tcl``) groups the core
sinks by the gate above them and brings each group's median arrival to the
0.75 quantile of the group medians (931.5 ps): an early group gets BUFx4f
stages ahead of its gate, the first one measuring the delay of a stage at that
gate; the ungated group's root chain is shortened where that group is late;
and a group with a wide spread of its own is raised only until its latest
sink meets the ungated group's latest. 318 buffers went in.

.. code-block:: text

    cts_balance: before: 16393 core sinks in 205 groups, 766.9 to 972.0 ps at SS, median 867.4
    cts_balance: target 931.5 ps, the 0.75 quantile of 205 group medians
    cts_balance: latest sinks 972.5 ps (from 826.4, median 845.5), 44 sinks, u_cfg_cdc.u_hold_gate.u_cell
    cts_balance: latest sinks 972.0 ps (from 883.3, median 916.4), 1368 sinks, core_clk_trunk_buf
    cts_balance: latest sinks 967.8 ps (from 816.9, median 837.3), 44 sinks, _232255_
    cts_balance: after: 16393 core sinks in 205 groups, 816.9 to 972.5 ps at SS, median 931.1
    cts_balance: 318 buffers inserted

Without the two 44-sink groups that spread over 150 ps on their own, the core
sinks arrive from 883 to 973 ps, and those 90 ps are the ungated group's own
spread across the die. After the tree (flow SDC, placement parasitics, no
repair):

.. code-block:: text

    R3                          setup -982 ps   TNS  -88.8 ns   hold -279 ps
    R4 before balancing         setup -859 ps   TNS  -92.8 ns   hold -242 ps
    R4 after balancing          setup -916 ps   TNS  -57.6 ns   hold -192 ps

The worst setup endpoint in all three is the core reset pin's bound, which
moves with the mean clock arrival; TNS and hold follow the spread.

Global routing
--------------

.. code-block:: text

    R3  Total  8065953  2324643  28.82%  6 / 4 / 67    wirelength 1612315 um
    R4  Total  8066185  2300132  28.52%  3 / 2 / 21    wirelength 1603388 um

Detailed routing, fill and GDS of R4 had not finished when this was committed.
