fillet-BCC specification
========================

fillet-BCC is the beam-sweep calibration correlator of the radio unit. While
a 64-element panel steps through a codebook of beams against a known QPSK
probe, the block measures the probe received on each beam and estimates the
complex gain error of each element by weighted least squares. One engine is
time-shared across the four panels of the unit.

The block is one flat level, ``fillet_bcc``, on ASAP7 at 900 MHz. It holds
13 SRAM macros and is sized at the figures of run R4: 128,854 cells after
synthesis and 147,710 placed cells on the routed layout.

Function
--------

For each beam of a sweep the probe correlator takes 1,024 samples (512 beats
of two complex 16-bit samples) at the sample clock and correlates them against
the probe at eight lags. It picks the lag of largest power and takes the mean
power of the other seven as the noise. The result crosses to the core clock
as one record a beam. The beam weighting keeps the beam when its peak power
is at least the threshold times the noise, and gives it a 16-bit weight. A
dropped beam gets weight 0.

Four lanes add each kept beam to the Gram matrix G = A^H W A and the
projection p = A^H W y, where A holds the unit-modulus phasors of the
codebook. Each lane is an 18x18 real-by-complex MAC with a phase lookup. A
4x8 crossbar connects the lanes to eight single-port Gram banks. Because the
codebook is unit-modulus, the diagonal of G is the single sum of the weights
and only the 2,016 entries below the diagonal are stored. After the sweep the
same lanes factor G = L L^H and solve L L^H g = p by forward and back
substitution, with a pipelined reciprocal square root for the pivots.

The host loads the codebook and the settings, starts sweeps and solves, and
reads results over a pair of 64-bit AXI4-Stream packet ports. The ports,
packets, registers and the outcome of each request are given in Interface.
The bit-exact arithmetic is given in Arithmetic, and the units, memory map
and schedules in Microarchitecture.

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 8 26 16 30

   * - Memory
     - Count
     - Macro
     - Size (um)
     - Contents
   * - Gram banks
     - 8
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - G below the diagonal, then L, and the pivots
   * - Codebook
     - 3
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 6-bit phase codes of 256 beams
   * - Per-beam
     - 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Correlation and weight of each beam
   * - Projection
     - 1
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - p, then z, then g

The kit's Verilog models of these macros do not store what the block writes
(the fakeram models OR a write into the old word, and the register file model
is single-port with other pin names). The project therefore models each macro
itself with a plain overwrite, the pins of the LEF and the read data
registered as in the Liberty, and sign-off simulates with these models. The
macros have typical-only timing views, so a timing figure that passes
through a macro is an estimate.

The sizing parameter is ``LANES``, set to 4. Synthesis of the four-lane
design in run R4 gave 128,854 cells. Of these, 120,811 are logic cells
(17,865 of them registers) and the rest are buffers and tie cells. The
routed layout of run R4 has 147,710 placed cells, with fill, decap and tap
cells not counted. A lane maps to about 10,250 cells (run P2), so three lanes
would save about one lane's cells, 8% of the block. The block would still be
more than twice the estimate of about 52,000 placed cells in the
requirements. The requirements accept 715 cycles a beam and 36,000 a solve at
three lanes, which means the lane count is not what moves the block off that
estimate. Four lanes are kept for the shorter beam and solve, and the RTL
accepts only 4. The three-lane schedule (the slot rotation over all eight
banks) is proved in the model but not built.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Edge
     - Period
     - Source
   * - ``core_clk``
     - east
     - 1.111 ns (900 MHz)
     - System clock
   * - ``smp_clk``
     - west
     - 2.034 ns (491.52 MHz)
     - Digital front end, asynchronous to ``core_clk``

The two clocks have no phase or frequency relation. Data cross between them
only through the record handshake, the sweep configuration handshake and the
crossing resets, and each of these holds its data stable while the
synchronized control bit changes, so the constraints declare the two clocks
asynchronous.

Either clock may run below its rated frequency. The block then works as
specified, but the cycle and throughput figures hold only at the rated
clocks, and a sweep whose beams come faster than the core takes them ends
with ``overrun``.

The block has two modes. In ``func`` both clocks run at speed and
``scan_mode`` and ``scan_en`` are low. In ``shift`` the tester drives both
clock ports at 10 ns (100 MHz) and the constraints keep the clock names
``core_clk`` and ``smp_clk``. ``scan_mode`` is high there and ``scan_en`` is
left free, so its change between shift and capture is timed at 10 ns with
the east port budget into every scan multiplexer and clock gate. Full scan
uses eight chains. Chain 0 holds the sample registers and chains 1 to 7 the
core registers, and since no chain mixes the domains no lockup latch is
needed. Clock gates are ICG cells behind a wrapper with their test enable on
``scan_en``. ``scan_mode`` bypasses both
reset synchronizers so that the tester controls reset during capture, and
holds the chip enables of the SRAMs low.

Each domain has an active-low asynchronous reset pin (``core_rst_n`` east,
``smp_rst_n`` west) that passes through a two-stage synchronizer in that
domain. Inside, registers have a synchronous reset or none, because the ASAP7
scan flops have no asynchronous reset. Each side of a crossing is held in
reset by its own reset or by the other side's reset synchronized into it, and
records cross only after both sides have been seen out of reset. The minimum
reset lengths and what a reset of one domain alone does are given in
Interface, Resets.

Floorplan
---------

The core is sized for the area of the final layout. Utilization is counted
on the final layout as cells, taps and macros over the core area, with fill
and decap left out, and its target is 53%.

.. list-table:: Core area
   :header-rows: 1
   :widths: 40 16 44

   * - Item
     - Area (um2)
     - Basis
   * - Gram banks and per-beam macro
     - 6,320
     - 9 x 16.72 x 42.0
   * - Codebook macros
     - 4,213
     - 3 x 16.72 x 84.0
   * - Projection register file
     - 234
     - 8.36 x 28.0
   * - Macros
     - 10,770
     -
   * - Cells after scan insertion
     - 8,300
     - Estimate of the requirements, 52,000 cells at about 0.16 um2 each
   * - Cells on the final layout
     - 9,900
     - Repair, hold buffers on about 1,200 macro inputs and the clock tree
       add 8 to 24%
   * - Tap cells
     - 200
     - About 6,700 taps of 0.029 um2 at 25 um spacing
   * - Counted area
     - 20,900
     -
   * - Core at 53%
     - 39,400
     -

The plan's estimate gave a core of about 39,800 um2 (400 x 100 um). The
first synthesis at four lanes gave 123,820 cells and 15,464 um2 of cells, 2.4
times the estimate, and that core reached 74.9% at placement (run P1 of the
run records). The core is therefore sized from the measured area: 25,478 um2
of cells and macros after synthesis, with about 15% more cells after scan,
repair and the clock tree, needs about 60,000 um2 at 53%. It is 9,112 sites by
456 rows (492.0 x 123.1 um, 60,581 um2) at 4:1, inside a 2.16 um ring. The
placed design measures 49.7% (run P3); the clock tree and hold repair are
expected to bring it toward 53%, which is checked on the routed layout.

The long axis runs west to east in the order of the data flow. Each column
strip spans the full height of the core.

.. list-table:: Column strips, west to east
   :header-rows: 1
   :widths: 22 50 28

   * - Strip
     - Contents
     - Width (um)
   * - Sample
     - Sample port registers, probe generator, correlator, peak pick and the
       sample side of the crossings, with the whole ``smp_clk`` tree
     - Share of the remainder
   * - Codebook
     - The three 256x128 macros as full-height columns
     - 70 (3 x 16.72 and a 20 um channel)
   * - Weighting
     - Beam weighting, sequencer, per-beam macro at the north edge, and the
       384-bit codebook word register
     - Share of the remainder
   * - Lane array
     - Eight Gram banks at the north edge in four back-to-back pairs, the four
       lanes under their pairs, the crossbar along the south, ``rsqrt`` in
       the middle
     - 254 (4 x 33.44 and four 30 um channels)
   * - East
     - Solve control, projection register file and the packet interface
     - Share of the remainder

The sample strip is 50 um wide. The macro strips and their channels take
about 340 um of the 492 um, and the east strip is about 43 um wide. Logic of
the lane array also fills the southern strip under the banks.

Each macro has its signal pins on M4 along its west edge (east when mirrored)
and blocks M1 to M4. A codebook macro is 84 um tall, which leaves strips of
about 8 um above and below it. M5 and M7 run north and south and M4 is
blocked over the macro, so a signal crosses the codebook column only on M6
(84 um give about 1,300 tracks at the 0.064 um pitch, less the straps) or in
the strips above and below. If all three macros faced east, about 715 wires
would have to cross on M6. Two macros therefore face a shared channel of 20
um where their buses meet, and the third stands back to back with the second
and faces the weighting strip. The record handshake, the codebook buses and
the sample scan chains are budgeted over this column, and the wire count is
checked on the congestion map of the first global route.

The Gram banks are 42 um tall at the north edge, which leaves a southern
strip of 81 um for the lanes and the crossbar. Each pair has its pins on
its outer sides, and the channels between pairs are 30 um wide. A
channel narrower than 14 um between macros gets no tap cells and takes a
placement blockage. Macros that stand back to back are therefore blocked
between them.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Pins
     - Count
     - Port delay
   * - West
     - Sample stream, ``smp_clk``, ``smp_rst_n``
     - 69
     - 900 ps
   * - East
     - Packet streams, ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 154
     - 560 ps
   * - North, south
     - None
     - 0
     -

Signal pins are on M4. The 154 east pins on 123.1 um leave about 0.8 um a
pin. The supply pins are on M9. The floorplan scripts find macros and pins by
query.

Clock tree
----------

``core_clk`` enters at the east edge. Its trunk runs unbranched on M6 to the
middle of the core domain and splits there into an east and a west branch,
whose buffer levels are described below. The unshared
latency (from the split to any register clock pin) is at most 250 ps. Above
the last buffer level, clock wire is only on M6 and M7.

Core skew is taken over every pair of ``core_clk`` flip-flops and macros with
a timing path between them, in the ``func`` and ``shift`` modes, with the
clock reconvergence pessimism of the pair removed. Setup skew is the late
launch latency less the early capture latency, and hold skew is the late
capture latency less the early launch latency. Both are at most 80 ps at SS
with the long-life derates. A clock gate's enable is not a register, so it
forms no pair. The clock uncertainty is a separate margin that every slack
already contains, and it is not part of the skew.

Timing removes the derate spread on the shared trunk by clock reconvergence
pessimism removal, but not below the split. The late cell derate of 1.124 and
the early derate of 0.95 differ by 0.174, which spreads any unshared latency
by about 17%. At 250 ps this uses 44 ps of the 80 ps core skew and leaves 36
ps for the imbalance of the tree itself. A trunk fed from the east edge to the
far west end of the 340 um core domain would need three trunk stages (about
190 ps) and as much padding at the east end, about 390 ps of unshared latency,
and the derates alone would then take 68 ps of the skew. Splitting at the
middle halves each branch.

Port registers are balanced to the mean arrival of the tree.

The flow builds the tree itself (``flow/clock_tree.tcl``), and the tree
builder of the flow does not run. Its buffers and gates are SLVT. The trunk
is four BUFx24 buffers: the first beside the east pin, the others evenly
spaced on the path from there south on M7 to a rail 3 um above the south
edge and west along it on M6 to the middle of the core domain, since M6
along the middle of the block carries the long horizontal buses. Below the
trunk every register is clocked by a leaf driver:

- each clock gate of the netlist is split by placement into leaf gates
  (ICGx8DC) of at most 32 registers within 20 um, each with the gate's own
  enable and test enable,
- the ungated registers are grouped the same way, each group on a leaf
  buffer (BUFx12f, about the gate's delay),
- each macro clock pin (25 fF) has a leaf buffer of its own beside the pin.

There is one level of gating, so a register is never behind two gates. The
core domain's tree above the leaf drivers is a spine. From the last trunk
buffer the rail is halved east and west twice more into columns at most
60 um wide, with each node on the rail at its part's middle; a column's node
stands at the column's centre, reached north on M7; each column is halved
north and south into taps of at most 64 um on a side. Every branch between
two nodes is cut by BUFx24 repeaters into equal pieces of at most 60 um, so
the two rail branches of 110 um and the column branches of 86 um each have
one. A tap has BUFx24 tap buffers side by side at its centre, each for at
most two first-level buffers, and a first-level BUFx24 drives at most 8 leaf
drivers within 40 um. Every part of one depth has the same size, so every
branch of a depth has the same length and the same repeaters, every register
and macro is the same number of buffers below the split, and no branch
carries delay buffers. ``smp_clk`` has
first-level buffers of the same kind below a BUFx24 beside its west pin and
a twin of it on the same input, each driving the first-level buffers of its
half of the strip. Global routing keeps every clock net above the leaf
drivers on M6 and M7.

The first stage of each reset synchronizer stands beside its reset pin,
because the pin's bound counts its port budget from the mean clock arrival
and ends at that stage. One small buffer beside the pin (a BUFx4f) drives
that stage and the scan bypass's buffer: the sign-off command wants a buffer
or pad at every digital port (its ``electrical`` check, ``port_buffers``),
which the plan's unbuffered pin fails, and the buffer's delay of about 20 ps
at SS comes out of the bound's slack (``core_rst_n`` +39.8 ps and
``smp_rst_n`` +11.3 ps at run R14's tree stage with the buffer).

``smp_clk`` enters at the west edge and its tree stays within the sample
strip. It has no skew target beyond the setup and hold margins.

The clock transition limit of 60 ps is measured on the final layout at every
pin of both trees (buffers, gates, muxes and register clock pins), at each
corner and mode, and ``make signoff`` fails where a pin is over. The tree is
built to meet the limit at SS.

Power grid
----------

Cells take power from M1 rails. Straps on M5, M6 and M7 carry it to a mesh
on M8 and M9, which is fed from the block's supply pins on M9. M8 and M9 carry
power only. The static IR drop is at most 2% of the SS supply (12.6 mV of
0.63 V) on each rail. The analysis takes 4 mW for each 256x64 macro, 6 mW for
each 256x128 macro and 2 mW for the 64x64 register file (56 mW for the
thirteen macros), with the cell power from the activity of the sustained
workload.

Long-life setup
---------------

The unit is qualified for 15 years of outdoor service. A script derives the
long-life setup from the installed kit and only tightens it. The block is
timed and closed under this setup.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Value
     - Basis
   * - Late derate, cells
     - 1.124
     - 5% OCV times 7% aging (1.05 x 1.07)
   * - Late derate, macros
     - 1.177
     - 10% for the typical-only views times 7% aging (1.10 x 1.07)
   * - Early derate, cells
     - 0.95
     - 5% OCV
   * - Early derate, macros
     - 0.90
     - 10% for the typical-only views
   * - Net derate
     - 1.05 late, 0.95 early
     -
   * - Maximum transition
     - 100 ps data, 60 ps clock
     - At SS
   * - SLVT cells
     - at most 25% of cells
     - SLVT ages fastest
   * - Clock trunk layers
     - M6 and M7
     - Above the last buffer level

Timing targets
--------------

Setup and hold are closed at SS (0.63 V, 100 C) and hold also at FF (0.77 V,
0 C), in both modes, with extracted parasitics and the long-life setup.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Value
     - Condition
   * - ``core_clk`` period
     - 1.111 ns
     - ``func``
   * - ``smp_clk`` period
     - 2.034 ns
     - ``func``
   * - Shift clock period
     - 10 ns, both clocks
     - ``shift``
   * - Setup uncertainty
     - 30 ps ``core_clk``, 60 ps ``smp_clk``
     -
   * - Hold uncertainty
     - 8 ps
     - SS and FF
   * - West port input and output delay
     - 900 ps
     - Against ``smp_clk``
   * - East port input and output delay
     - 560 ps
     - Against ``core_clk``
   * - Maximum transition
     - 100 ps data, 60 ps clock
     - SS
   * - Core skew
     - 80 ps
     - SS with derates
   * - Unshared ``core_clk`` latency
     - 250 ps
     - SS
   * - SLVT cells
     - 25% of cells
     -
   * - Static IR drop
     - 2% per rail
     - SS, macro powers above
   * - Clock trunk wire
     - M6 and M7 only
     -
   * - Utilization
     - 53%
     - Final layout
   * - Diagonal to first scaled element
     - 20 cycles
     - No contention
   * - Cycles a beam
     - 536 (715 at three lanes)
     - Workload
   * - Factor and solve cycles
     - 28,000 (36,000 at three lanes)
     - Workload

Every data input and output is registered at the port, so a port delay
leaves the rest of the cycle to the wire and the port register. The 48-bit
lane accumulator closes in one cycle. The reciprocal square root wait
includes the bank read and the crossbar, which lie inside the loop.

Throughput
----------

A beam adds one update to each of the 64 x 63 / 2 = 2,016 Gram entries below
the diagonal and two to each of the 64 projection entries (w y is complex),
2,144 read-modify-write updates in all. A lane owns two banks and reads one
while it writes the other. The read-to-write latency is odd, so a single-port
bank gives one read and one write every two cycles and each lane retires one
update a cycle. Four lanes take 2,144 / 4 = 536 cycles a beam. Three lanes
cannot divide eight banks evenly, so they share all eight on a fixed slot
rotation and take 715 cycles (672 Gram updates a lane).

A dwell is 1,024 samples at 983.04 MS/s (two samples a beat at 491.52 MHz),
1,041.7 ns or 937.5 core cycles (938 rounded up). Four lanes leave about
400 cycles for the record crossing, the weighting and the codebook word load,
and three lanes about 220. The first dwell of a sweep also clears the banks
(256 words each, one write a cycle) and the projection memory.

Factor and solve work is counted at one lane-cycle for each real-by-complex
product, which is what a lane does in one cycle. A complex-by-complex product
takes two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Count
     - Lane-cycles
   * - Trailing updates, L(i,j) conj(L(k,j)) for i > k > j
     - C(64,3) = 41,664 complex products
     - 83,328
   * - Column scaling, L(i,j) = A(i,j) r(j)
     - 2,016
     - 2,016
   * - Pivot updates, abs(L(k,j))^2 in squaring mode
     - 2,016
     - 2,016
   * - Forward and back substitution (2,016 complex products and 64 final
       scalings each)
     - 2 x 4,096
     - 8,192
   * - Total
     -
     - 95,552

Four lanes take 95,552 / 4, about 23,900 cycles, and three lanes about
31,900. The solve must finish in under 28,000 cycles at four lanes, so
control overhead, the pivot waits that the look-ahead does not hide and bank
conflicts must stay under about 4,100 cycles. At three lanes the same
overhead gives about 36,000. Without the squaring mode each pivot update
would take two lane-cycles and the four-lane figure would be about 24,400.

The workload bench reports ``FIGURE beam_cycles`` (core cycles from the first
to the last lane issue of a beam, the largest over the sweep) and ``FIGURE
solve_cycles`` (from the accepted start solve to the solution-ready status).
The goals are 536 and 28,000 at four lanes.

.. toctree::
   :maxdepth: 1

   interface
   arithmetic
   microarchitecture
   model
   verification
   design_review
   integration
