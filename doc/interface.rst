Interface
=========

fillet-BCC is controlled and read back over one pair of 64-bit AXI4-Stream
packet ports at the core clock, and receives probe samples on a third stream
at the sample clock. This chapter gives everything that is visible at the
ports: signals, resets, packet formats, registers and the outcome of every
request. All multi-bit fields are little-endian within a beat (bit 0 is the
least significant bit of ``tdata``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 900 MHz (1.111 ns), east edge.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low, east edge.
   * - ``smp_clk``
     - in
     -
     - Sample clock, 491.52 MHz (2.034 ns) from the digital front end,
       asynchronous to ``core_clk``, west edge.
   * - ``smp_rst_n``
     - in
     - async
     - Sample-domain reset, active low, west edge.
   * - ``smp_tdata[63:0]``
     - in
     - smp
     - Two complex samples a beat. Sample 0 (earlier) is I in [15:0] and Q in
       [31:16]; sample 1 is I in [47:32] and Q in [63:48]. Signed 16-bit.
   * - ``smp_tvalid``
     - in
     - smp
     - Beat valid.
   * - ``smp_tuser``
     - in
     - smp
     - Beam start. Marks the first beat of a dwell.
   * - ``smp_tready``
     - out
     - smp
     - High while the sample domain and its crossing logic are out of reset,
       so low during either reset. Beats outside a dwell are taken and
       discarded.
   * - ``pkt_in_tdata[63:0]``, ``pkt_in_tvalid``, ``pkt_in_tlast``
     - in
     - core
     - Request packets.
   * - ``pkt_in_tready``
     - out
     - core
     - Low while the core domain is in reset and while the response queue is
       full (back-pressure on ``pkt_out`` stops ``pkt_in``).
   * - ``pkt_out_tdata[63:0]``, ``pkt_out_tvalid``, ``pkt_out_tlast``
     - out
     - core
     - Response packets.
   * - ``pkt_out_tready``
     - in
     - core
     - Response back-pressure.
   * - ``scan_en``
     - in
     - core
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - static
     - Test mode. Bypasses both reset synchronizers and holds every SRAM's
       chip enable low. Tied low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chains. Chain 0 holds the sample-domain registers and chains 1
       to 7 the core-domain registers.

Every data input and output is registered at the port. ``tready`` outputs are
registered, so a beat is transferred on a rising edge where ``tvalid`` and
``tready`` are both high.

Resets
------

Both reset pins are asynchronous. Each passes through a two-stage synchronizer
in its own domain, so the internal reset is asserted two or three clock cycles
after the pin falls and released two or three cycles after it rises. Every
register behind it has a synchronous reset or none.

Each reset pin must be held low for at least 8 cycles of its own clock and 4
cycles of the other clock, with both clocks running. That is 10 ns for
``core_rst_n`` and 17 ns for ``smp_rst_n``. This covers the synchronizer (3
cycles), the reset of the crossing logic on the far side through its own
two-stage synchronizer (3 cycles of the other clock), and the deepest pipeline
that must be cleared (the record handshake, 2 cycles each way).

The two domains are linked at the crossings. Each side synchronizes the other
side's reset state, and the crossing registers of a side are held in reset
while its own reset or the synchronized reset of the other side is asserted.
Records cross only after both sides have been seen out of reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - Every core register returns to its reset value: registers, status,
       sweep and solve state, the response queue and the packet framer.
       ``pkt_in_tready`` and ``pkt_out_tvalid`` go low. A response that was
       being sent is cut off without ``tlast``. SRAM contents are kept but
       ``data valid`` is cleared, so no solve can run on them. In the sample
       domain the crossing logic is reset, which stops the correlator and
       drops any record in flight, and ``smp_tready`` is low until the crossing
       logic is released.
   * - ``smp_rst_n`` low
     - The correlator, probe generator and peak pick return to idle and
       ``smp_tready`` goes low. In the core domain the record receiver is
       reset. A sweep that is running ends with ``sweep_error`` and
       ``smp_reset_seen`` set in STATUS, and it has ended for every request
       decoded 3 ``smp_clk`` and 4 ``core_clk`` cycles after the pin falls. A
       sweep started while the sample domain is in reset ends at once in the
       same way. Packets are served as usual.
   * - both low
     - Both of the above. After release the block is idle with default
       registers.

``pkt_in_tready`` rises at the third rising edge of ``core_clk`` after
``core_rst_n`` rises (the fourth if the release meets an edge), and the first
beat is taken at the next edge. A request sent in the first cycle after
release waits for it.

Packets
-------

Every request packet starts with a header beat and gets exactly one response
packet. Responses leave in the order of their requests.

Request header:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:48]
     - marker
     - Always 0xBCC5.
   * - [47:40]
     - opcode
     - See the opcode table.
   * - [39:32]
     - tag
     - Free. Returned in the response.
   * - [31:24]
     - count
     - Number of payload beats after the header. It must equal the
       opcode's count.
   * - [23:16]
     - reserved
     - Ignored.
   * - [15:0]
     - address
     - Register, memory word or command, by opcode.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 10 12 8 30 40

   * - Code
     - Name
     - Count
     - Address
     - Action
   * - 0x01
     - REG_WR
     - 1
     - register
     - Writes the payload beat to the register.
   * - 0x02
     - REG_RD
     - 0
     - register
     - Returns the register in one data beat.
   * - 0x03
     - CB_WR
     - 2
     - [7:0] beam, [9:8] part (0 to 2)
     - Writes 128 bits of a codebook word: beat 1 is bits [63:0], beat 2
       bits [127:64] of part ``part``.
   * - 0x04
     - CB_RD
     - 0
     - as CB_WR
     - Returns the 128 bits of that part in two data beats, low half first.
   * - 0x05
     - CMD
     - 0
     - 1 start sweep, 2 start solve, 3 abort
     - Command.
   * - 0x06
     - BEAM_RD
     - 0
     - [7:0] beam
     - Returns the per-beam word.
   * - 0x07
     - GRAM_RD
     - 0
     - [10:8] bank, [7:0] word
     - Returns one Gram bank word.
   * - 0x08
     - SOL_RD
     - 0
     - [5:0] element
     - Returns one word of the projection memory, ``{I[31:0], Q[31:0]}``
       like a Gram word (p, z or g, see Solve).

The codebook word of beam ``b`` is 384 bits, parts 0, 1 and 2 from the least
significant end. The phase code of element ``n`` is bits [6n+5:6n].

Response header: marker [63:48] 0xBCC5, opcode [47:40] (echoed; 0 when the
request had no marker), tag [39:32] (echoed; 0 when no marker), count [31:24]
(data beats that follow: 0, 1 or 2), status [23:16], address [15:0] (echoed; 0
when no marker). ``tlast`` is set on the last beat of the response.

.. list-table:: Response status
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Cause
   * - 0x00
     - OK
     - Applied, or read data follow.
   * - 0x01
     - BAD_MARKER
     - A beat that should be a header lacks the marker.
   * - 0x02
     - BAD_OPCODE
     - Unknown opcode.
   * - 0x03
     - BAD_LENGTH
     - The count field is not the opcode's, or ``tlast`` comes before or after
       the beat that the count gives.
   * - 0x04
     - BUSY
     - The memory, register or unit is in use by a sweep or a solve.
   * - 0x05
     - REFUSED
     - A start solve without valid data or with fewer than 64 kept beams; a
       start sweep with a beam count outside 64 to 256.
   * - 0x06
     - BAD_ADDRESS
     - Unknown register, a write to a read-only register, codebook part 3,
       an address with bits set above the field that the opcode uses (for
       example GRAM_RD with any of bits [15:11] set), or an unknown command.

Checks are made in the order of the table, and the first that fails gives the
status. A REG_WR to a read-only or unknown register and a CMD with an unknown
command are the exceptions: they get BAD_ADDRESS during a sweep or a solve
too. A packet with any error is not applied. Its remaining beats are
dropped up to and including the beat with ``tlast``, and its one error
response is sent when the error is found: at the header for BAD_MARKER,
BAD_OPCODE and a wrong count field, at the early ``tlast`` for a short packet,
and at the beat that should have carried ``tlast`` for a long one. The payload
of a write is held in registers and applied only when ``tlast`` arrives on the
right beat, so a short or long write changes nothing.

After the dropped beats the next beat is taken as a header. A beat that
arrives while the framer expects a header and lacks the marker is treated as
a one-packet error, and beats are dropped through its ``tlast``.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0xBCC0_0401
     - [15:8] lane count, [7:0] version 1, [31:16] 0xBCC0.
   * - 0x0001
     - STATUS
     - RO
     - 0 (0x800 once the sample domain is out of reset)
     - See below.
   * - 0x0002
     - SWEEP_CFG
     - RW
     - 256
     - [8:0] beams in a sweep, 64 to 256.
   * - 0x0003
     - PROBE_SEED
     - RW
     - 1
     - [30:0] probe generator seed. 0 acts as 1.
   * - 0x0004
     - THRESHOLD
     - RW
     - 4
     - [15:0] keep threshold on peak power over noise. 0 acts as 1.
   * - 0x0005
     - NOISE_FLOOR
     - RW
     - 1
     - [31:0] least noise power used by the weighting. 0 acts as 1.
   * - 0x0006
     - PIVOT_FLOOR
     - RW
     - 0x0010_0000
     - [31:0] least pivot, Q1.30. 0 acts as 1.
   * - 0x0007
     - SWEEP_INFO
     - RO
     - 0
     - [8:0] records taken, [24:16] kept beams, [55:32] sum of kept weights.
   * - 0x0008
     - SOLVE_INFO
     - RO
     - 0
     - [7:0] solution exponent (signed), [13:8] failing column,
       [20:16] normalization shift s, [29:24] right-hand-side shift t + 1.
       Cleared when a solve starts and set when it ends. The failing column
       reads 0 after a solve that finishes. After a pivot failure the
       exponent and t + 1 are undefined. After an abort every field reads 0.
   * - 0x0009
     - PERF
     - RO
     - 0
     - [15:0] beam cycles, the largest over the beams accumulated in full
       since the last start sweep (0 if none). [47:32] core cycles from the
       last start solve to its end, failure or abort. Both are cleared at
       their start and follow a running sweep or solve.

Registers read back as written, and 0 acts as 1 only where the value is
used. A REG_WR to a read-only register gets BAD_ADDRESS. Bits outside the
fields read as 0 and are ignored on write. A write to SWEEP_CFG,
PROBE_SEED, THRESHOLD, NOISE_FLOOR or PIVOT_FLOOR while a sweep or a solve
runs gets BUSY.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Name
     - Meaning
   * - [1:0]
     - state
     - 0 idle, 1 sweep, 2 solve.
   * - [2]
     - data_valid
     - A sweep has completed and since then no sweep or solve has started,
       no sweep or solve was aborted and the core was not reset.
   * - [3]
     - sweep_done
     - The last sweep took all its records.
   * - [4]
     - sweep_error
     - The last sweep ended on an error (bits 8 to 10).
   * - [5]
     - solve_done
     - The last solve finished and the solution is valid.
   * - [6]
     - solve_fail
     - The last solve stopped on a pivot under PIVOT_FLOOR.
   * - [7]
     - aborted
     - The last sweep or solve was aborted.
   * - [8]
     - smp_reset_seen
     - The sample domain was reset during the last sweep.
   * - [9]
     - seq_error
     - A record of the current sweep arrived out of sequence. The record
       after a dropped one also sets it.
   * - [10]
     - overrun
     - A record was dropped because the previous one was not yet taken,
       either by the record crossing or, when the core clock runs below its
       rating, by the lanes.
   * - [11]
     - smp_active
     - The sample domain is out of reset, as seen from the core.

Bits 3 to 10 are cleared when a sweep starts; bits 5 to 7 also when a solve
starts.

Sweep
-----

A start sweep is accepted when the block is idle and SWEEP_CFG holds 64 to
256. It clears ``data_valid``, gives the sweep a new identifier (1 to 15, never
0), clears the eight Gram banks, the projection memory, the weight sum and
SWEEP_INFO, and starts the sample side. The sample side waits for a beat with
``smp_tuser`` and correlates the 512 beats from it as dwell 0, then takes the
next ``smp_tuser`` beat as dwell 1, and so on until it has sent one record a
beam. The first ``smp_tuser`` beat that arrives 40 ``smp_clk`` cycles or more
after the response to start sweep is dwell 0. An earlier one may be taken or
missed. A ``smp_tuser`` beat inside a dwell is taken as an ordinary sample and
flagged in the record. Beam ``b`` of the sweep uses codebook word ``b``.

Each record carries the sweep identifier and its sequence number. The core
discards a record whose identifier is not the current sweep's. A record of the
current sweep whose number is not the next expected, or that carries the
overrun flag, ends the sweep with ``sweep_error`` and ``seq_error`` or
``overrun``. A reset of the sample domain during a sweep ends it with
``sweep_error`` and ``smp_reset_seen``. A sweep that takes all its records
sets ``sweep_done`` and ``data_valid``. At the rated clocks a sweep ends
within 1,200 core cycles of the last beat of its last dwell.

Abort stops a sweep or a solve at once. The next request sees the block
idle with ``aborted`` set and ``data_valid`` clear. Abort while idle only
answers OK and changes nothing, ``data_valid`` included.

Solve
-----

A start solve is accepted when the block is idle, ``data_valid`` is set and at
least 64 beams were kept; otherwise it gets REFUSED (or BUSY during a sweep or
solve). It clears ``data_valid``, so the same data can never be solved twice.
The lanes factor the Gram matrix into L in place, then the projection memory
is overwritten by z and then by the solution g. A pivot under PIVOT_FLOOR
stops the solve with ``solve_fail`` and the column in SOLVE_INFO. Otherwise
``solve_done`` is set and SOL_RD returns g. The arithmetic is in the
specification, Arithmetic.

After a pivot failure at column j, the entries of the columns below j read L,
and the diagonal words whose two columns lie below j hold the pivots used.
After a failure at column 0 every entry reads ``S << s`` and every diagonal
word ``D0 << s``. Other words are undefined. The projection memory keeps p.

Resources and request order
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Request
     - During a sweep
     - During a solve
   * - REG_RD
     - served
     - served
   * - REG_WR to a configuration register
     - BUSY
     - BUSY
   * - REG_WR to a read-only or unknown register
     - BAD_ADDRESS
     - BAD_ADDRESS
   * - CB_WR, CB_RD
     - BUSY
     - served
   * - BEAM_RD
     - BUSY
     - served
   * - GRAM_RD, SOL_RD
     - BUSY
     - BUSY
   * - start sweep, start solve
     - BUSY
     - BUSY
   * - CMD with an unknown command
     - BAD_ADDRESS
     - BAD_ADDRESS
   * - abort
     - stops the sweep
     - stops the solve

Requests are executed one at a time in arrival order, so a read that follows a
write to the same register or codebook word returns the new value. A command
takes effect before the next request is decoded, so a STATUS read right after
an accepted start sweep shows state 1. A sweep or solve that ends while a
request is being decoded is seen as running by that request, and as ended by
the next.
