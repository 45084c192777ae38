Integration notes
=================

``fillet_bcc`` is delivered as one flat hard block on ASAP7. Its die is
496.368 x 127.44 um, with the core inside a 2.16 um ring. Signals are
routed on M2 to M7, and M8 and M9 carry only the power mesh. The abstract
obstructs M1 to M9 over the whole outline, so the parent routes nothing over
the block. Figures named after a run are from that run's layout and will
change with the layout.

Outline and pins
----------------

All signal pins are on M4 on the two short edges. The long edges carry no
pin. The pins of the sample domain (``smp_*``) are on the west edge and all
others on the east edge. Each clock pin is at the middle of its edge (y =
63.71 um), and buses are placed in bit order.

.. list-table::
   :header-rows: 1
   :widths: 12 10 46 32

   * - Edge
     - Pins
     - Contents
     - Span in run R4 (y, um)
   * - West
     - 69
     - Sample stream, ``smp_clk``, ``smp_rst_n``
     - 56.84 to 63.85
   * - East
     - 138
     - Packet streams, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``scan_mode``
     - 58.38 to 71.44
   * - East
     - 16
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 0.78 to 2.60
   * - North, south
     - 0
     -
     -

The supply pins are described under Power.

Ports
-----

The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 3 fF
on each output. Every data input and output is registered at the port. The
budget is the time that the parent may use outside the block. It counts from
the block's clock edge as it arrives at the block's registers (their mean
arrival), not from the clock pin: from that edge to an input, and from an
output to the next edge. The minimum is 0 for every port, so an input must
be held until the block's registers have been clocked.

.. list-table::
   :header-rows: 1
   :widths: 34 7 8 13 11 27

   * - Port
     - Dir
     - Edge
     - Clock
     - Budget
     - Function
   * - ``smp_clk``
     - in
     - west
     -
     -
     - Sample clock
   * - ``smp_rst_n``
     - in
     - west
     - ``smp_clk``
     - 900 ps
     - Sample reset, active low
   * - ``smp_tdata[63:0]``, ``smp_tvalid``, ``smp_tuser``
     - in
     - west
     - ``smp_clk``
     - 900 ps
     - Sample stream
   * - ``smp_tready``
     - out
     - west
     - ``smp_clk``
     - 900 ps
     - Sample stream ready
   * - ``core_clk``
     - in
     - east
     -
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - east
     - ``core_clk``
     - 560 ps
     - Core reset, active low
   * - ``pkt_in_tdata[63:0]``, ``pkt_in_tvalid``, ``pkt_in_tlast``,
       ``pkt_out_tready``
     - in
     - east
     - ``core_clk``
     - 560 ps
     - Request stream and response back-pressure
   * - ``pkt_in_tready``, ``pkt_out_tdata[63:0]``, ``pkt_out_tvalid``,
       ``pkt_out_tlast``
     - out
     - east
     - ``core_clk``
     - 560 ps
     - Request ready and response stream
   * - ``scan_en``, ``scan_mode``
     - in
     - east
     - ``core_clk``
     - 560 ps
     - Test controls
   * - ``scan_in[0]``
     - in
     - east
     - ``smp_clk``
     - 560 ps
     - Chain 0 input
   * - ``scan_out[0]``
     - out
     - east
     - ``smp_clk``
     - 560 ps
     - Chain 0 output
   * - ``scan_in[7:1]``
     - in
     - east
     - ``core_clk``
     - 560 ps
     - Chain 1 to 7 inputs
   * - ``scan_out[7:1]``
     - out
     - east
     - ``core_clk``
     - 560 ps
     - Chain 1 to 7 outputs

The west budget leaves 1,134 ps of the 2,034 ps sample period to the block
and the east budget 551 ps of the 1,111 ps core period. A load above 3 fF
must be buffered next to the pin. The path from each reset pin into the
block is also bounded to 1.111 ns without clock latency. The signals,
packets and registers are given in Interface.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 20 36

   * - Clock
     - Edge
     - Period
     - Uncertainty
     - Source
   * - ``core_clk``
     - east
     - 1.111 ns
     - 30 ps setup, 8 ps hold
     - System clock
   * - ``smp_clk``
     - west
     - 2.034 ns
     - 60 ps setup, 8 ps hold
     - Digital front end

The two clocks are asynchronous and every crossing is synchronized inside,
so the parent keeps no phase between them. Each clock must reach its pin
with a transition of at most 60 ps. In shift mode the tester drives both
clock ports at 10 ns.

Because the budgets count from the arrival at the registers, the parent
must deliver each clock to the pin earlier than to its own registers by the
block's insertion delay. The insertion delay is in the Liberty models as the
clock tree path of each clock pin. The tree as built in run R4:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure (run R4)
     - Value
   * - ``core_clk`` latency, SS, after balancing (tree stage)
     - 817 to 973 ps over 16,393 sinks
   * - ``smp_clk`` latency (tree stage)
     - 303 to 331 ps at SS, 150 to 170 ps at FF, 1,486 sinks
   * - ``core_clk`` clock tree path, slow model
     - 801.6 ps early, 1,392.2 ps late
   * - ``core_clk`` clock tree path, fast model
     - 529.5 ps early, 1,009.6 ps late
   * - ``smp_clk`` clock tree path, slow model
     - 237.3 ps early, 323.3 ps late
   * - ``smp_clk`` clock tree path, fast model
     - 149.4 ps early, 210.3 ps late
   * - Core skew with derates, SS, setup / hold (limit 80 ps)
     - 506.5 / 508.4 ps
   * - Port register skew of ``core_clk``, SS (limit 55.6 ps)
     - 75 ps
   * - Clock pin transition, TT (limit 60 ps)
     - 554 ps worst, 424 pins over

The tree stage figures use placement parasitics, and the others come from
the final layout. The models' figures include the long-life derates. Run R4
misses the skew and transition limits, so the parent cannot yet balance to a
single insertion delay. The flow has since replaced R4's tree by its own
(Specification, Clock tree). On run R10's routed layout sign-off read a
mean ``core_clk`` arrival of 410.7 ps at SS, 31.9 ps of port register skew
and 42.8 ps of worst register clock pin transition; the project's own check
read core register latencies of 409.9 to 492.4 ps late at SS and 83.7 ps at
eight inputs of the tree's upper nodes. Run R13's routed tree (repeaters on
the spine) read 436.5 to 539.1 ps late and 97.1 ps at first-level buffer
inputs in the own check. Run R14's (four first-level buffers a tap buffer)
read a mean ``core_clk`` arrival of 432.4 ps at SS, 30.5 ps of port register
skew and 53.9 ps of worst register clock pin transition in sign-off, and
436.0 to 525.6 ps late and 73.8 ps at six first-level buffer inputs in the
own check. None of these layouts signs off, so no models of them are
delivered, and the parent's insertion delays are to come from the models of
a signed-off layout.

Each reset pin drives one BUFx4f beside it (a buffer at every port, as
sign-off asks), and that buffer drives the synchronizer's first stage and
the scan bypass's buffer; the pin's input capacitance is the BUFx4f's.

Resets
------

Each domain has an active-low asynchronous reset pin, ``core_rst_n`` and
``smp_rst_n``, which passes through a two-stage synchronizer in its own
domain. A reset pin must be held low for at least 8 cycles of its own clock
and 4 cycles of the other clock with both clocks running: 10 ns for
``core_rst_n`` and 17 ns for ``smp_rst_n``. A shorter pulse, or a reset
with a stopped clock, is not supported.

The pins can be asserted and released in either order. Each side of a
crossing is held in reset by its own reset and by the other side's reset
synchronized into it, and records cross only after both sides have been seen
out of reset. ``pkt_in_tready`` rises after ``core_rst_n`` as Interface,
Resets gives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - The core returns to idle with default registers. A response in
       progress is cut off without ``tlast``. SRAM contents are kept, but
       ``data_valid`` is cleared. In the sample domain the crossing logic is
       reset, the correlator stops and ``smp_tready`` is low until the
       crossing logic is released.
   * - ``smp_rst_n``
     - The correlator returns to idle and ``smp_tready`` goes low. A running
       sweep ends with ``sweep_error`` and ``smp_reset_seen`` set in STATUS.
       Packets are served as usual.

The full rules are given in Interface, Resets.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Functional use, both clocks at speed
   * - ``shift``
     - 1
     - 1
     - Chains shift, both clocks at 10 ns
   * - Capture
     - 1
     - 0
     - One capture pulse between shifts

Both test pins are tied low in functional use. ``scan_en`` is also the
test enable of every clock gate. ``scan_mode`` bypasses both reset
synchronizers, so that the tester drives the resets directly, and holds the
chip enables of the SRAMs low. The macros are not in the chains, and the
block has no memory self-test. Capture has no constraints of its own. Its
data paths are those of ``func``, which is timed at speed with
``scan_mode`` low, and the reset bypass that ``scan_mode`` opens is timed
in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 48

   * - Chain
     - Clock
     - Flip-flops (run R4)
     - Route
   * - 0
     - ``smp_clk``
     - 1,486
     - From the east edge to the sample strip and back
   * - 1 to 7
     - ``core_clk``
     - 2,339 to 2,340 each
     - A horizontal strip of the core domain each, folded so that both ends
       lie near the east edge

No chain mixes the domains, so the chains hold no lockup latch and both
clocks are pulsed together in shift. Chain 4 inverts its data in run R4 and
the others do not. The chains are stitched by location in each run, so
lengths and polarity must be taken from the run that is delivered.

Power
-----

The block has one supply. Its pins VDD and VSS are vertical M9 straps,
1.6 um wide on a 20 um pitch, from y = 2.151 to 125.289 um. VSS starts at
x = 5.36 um and VDD at x = 8.56 um, with 25 straps each.

The block's static IR drop is limited to 2% of the SS supply (12.6 mV of
0.63 V) on each rail, measured from its M9 pins with 4 mW for each 256x64
SRAM, 6 mW for each 256x128 SRAM and 2 mW for the register file. The drop
of the parent's grid up to the block's pins adds to it, so the block takes
2% of the chip's budget on each rail and the parent must keep its own drop
to the pins within the rest.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (run R4, estimate)
     - Value
   * - Static IR drop, VDD / VSS
     - 2.72% / 2.56%
   * - Power at SS
     - 119.2 mW

Both figures rest on the assumed macro powers. Run R4 is over the 2% limit.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 28 42

   * - Memory
     - Count
     - Macro
     - Views
   * - Gram banks, per-beam
     - 9
     - ``fakeram_256x64``
     - Kit LEF, typical-only Liberty, empty GDS cell
   * - Codebook
     - 3
     - ``fakeram_256x128``
     - Kit LEF, typical-only Liberty, empty GDS cell
   * - Projection
     - 1
     - ``fakeregfile_64x64``
     - Kit LEF, typical-only Liberty, empty GDS cell

The kit gives the macros one typical Liberty view and no layout. The block
times them with 1.177 late and 0.90 early on their delays, so every timing
figure that passes through a macro is an estimate. Having no layout, each
macro stands in the block's GDS as an empty cell of its own name.
Simulation uses the project's own macro models, since the kit's models do
not store what the block writes (Specification, Function).

Views
-----

``make views`` writes these views from the final database of the flow (or
from a run's folder given as ``VIEWS_FROM``) into ``build/views``. Each
timing model is written in an OpenROAD session of its own, and at the end
each view is read back by the tool that consumes it. A read-back that fails
makes the target fail, and ``make views-bad`` shows each read-back failing
on its spoiled inputs. The read-backs are recorded in
``views_readback.rpt``, ``views_gds.rpt`` and ``views_compare.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Made by
     - Read back
   * - ``fillet_bcc.gds``
     - The flow's GDS, copied
     - KLayout: the top cell is ``fillet_bcc`` alone and its bounding box
       equals the die
   * - ``fillet_bcc.v``
     - ``write_verilog`` without fill, decap and tap cells, for simulation
     - OpenSTA, in the port comparison
   * - ``fillet_bcc_lvs.v``
     - ``write_verilog`` with every cell and the supply pins, for LVS
     - Not read back
   * - ``fillet_bcc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - OpenROAD: size equals the die, every signal pin on M4 on its own
       edge and none on the long edges, VDD and VSS on M9 only,
       obstructions on M1 to M9
   * - ``fillet_bcc_slow.lib``, ``fillet_bcc_fast.lib``
     - ``write_timing_model`` at SS and at FF, from the ``func``
       constraints without ``set_driving_cell``, with the long-life derates
     - OpenROAD: ports as in the abstract, the fast clock-to-output below
       the slow one, and the slow model against the flat design
   * - ``fillet_bcc.spef``
     - The flow's extraction of the final layout, copied
     - OpenSTA, in the port comparison
   * - ``fillet_bcc_func.sdc``, ``fillet_bcc_shift.sdc``
     - Each mode's constraints read on the final layout at SS and written
       out expanded by ``write_sdc``
     - OpenSTA reads ``func`` without ``set_driving_cell`` in the port
       comparison. ``shift`` is not read back.
   * - ``longlife.tcl``
     - The long-life setup script, copied
     - Not read back
   * - ``clock_wire_by_layer.csv``
     - The layout checks' clock wire length by layer
     - Not read back

The expanded constraints name as reference pins the registers nearest the
mean clock arrival at SS. The parent times paths into and out of the block
with ``longlife.tcl``, so that both sides carry the same derates (1.124 late
and 0.95 early on cells, 1.05 and 0.95 on nets, 1.177 and 0.90 on the
macros).

``write_timing_model`` sets the derates aside. The writer therefore scales
each arc's delay by its derate in a delay file, reads it back as
annotation, and stops unless the annotated design times as the derated one
did (worst slack within 0.5 ps, total within 0.01%). The driving cell is
left out because ``write_timing_model`` would count it into every arc. The
models carry the insertion delay as the clock tree path of each clock pin,
which OpenSTA counts only with propagated clocks, so the parent must
propagate its clocks into them. Their ``VDD`` and ``VSS`` are plain
input pins without arcs.

The port comparison times ``pkt_in_tdata[0]`` and ``pkt_out_tdata[0]``
against ``core_clk`` on the slow model, instantiated in a wrapper with 3 fF
on the output, and on the flat design in OpenSTA with the SPEF at SS alone,
both without clock uncertainty. Setup and hold must agree within 1 ps and
the late clock-to-output within 15 ps, since the model loads its output
driver with lumped capacitance. The record is ``views_compare.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (run R4, estimate, ps)
     - Flat
     - Slow model
     - Fast model
   * - Setup, ``pkt_in_tdata[0]`` to ``core_clk``
     - -896.7
     - -896.7
     - -634.5
   * - Hold, ``pkt_in_tdata[0]`` to ``core_clk``
     - 1,117.3
     - 1,117.3
     - 784.2
   * - ``core_clk`` to ``pkt_out_tdata[0]``, late
     - 1,243.8
     - 1,253.4
     - 796.3
   * - ``core_clk`` to ``pkt_out_tdata[0]``, early
     - 1,030.7
     - 1,251.7
     - 796.1

The models keep the late path alone, so their early clock-to-output is
about their late one, here 221 ps later than on the flat design. Hold at a
parent register fed by a block output is therefore optimistic on the
models, and such paths must be timed on the flat netlist with the SPEF.
Every figure of the Liberty models and of the comparison rests on the
typical-only macro views and is an estimate.
