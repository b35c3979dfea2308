Tincal-RDU implementation plan
==============================

Tincal-RDU adds FP32 and BF16 gradient elements exactly into a tile of 512
long-accumulator rows and reads each row out once, rounded to nearest even.
Because the sum is exact, it does not depend on the order in which elements
arrive, so every copy of the block in the accelerator returns the same bits.
The method is the long accumulator of *The Fifth Floating-Point Operation
for Top-Performance Computers* (section 6, a fixed-point word that covers
the whole exponent range), rounded once as in *Validated Roundings of Dot
Products by Sticky Accumulation* (section "Error Monitoring"), with special
values carried beside the sum as sticky flags, in the way that paper
propagates its flags (section "Implementation of Sticky Accumulation").
What the block shows at its ports and registers is given in *Tincal-RDU
interface*.

The block is built in ASAP7 for ``core_clk`` at 943 ps at the slow corner
(SS, 0.63 V, 100 C) with 5% on-chip variation, and is signed off at two
levels: the partition ``rdu_partition``, hardened once and placed four
times, and the top ``tincal_rdu``.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Macros
   * - ``rdu_partition``
     - four lanes (``rdu_lane``), carry resolver (``rdu_resolver``),
       partition control (``rdu_partition_ctrl``)
     - 8 ``fakeregfile_128x64`` (two per lane, banks E and O)
   * - ``tincal_rdu``
     - ingress capture, pair collector, buffer and header array, credits
       and dispatch (``rdu_ingress``), four rounding units (``rdu_round``),
       result FIFOs and result port (``rdu_result``), AHB-Lite registers
       (``rdu_regs``) and clock-domain crossings, core reset synchronizer
     - 4 ``fakeram_256x128`` and the 4 partitions

Row format
----------

A finite FP32 value with biased exponent ``E`` and fraction ``F`` is a
24-bit significand ``m`` placed at bit ``p = max(E, 1) - 1`` of a
fixed-point row whose bit 0 weighs 2^-149. The largest finite value has
``p = 253``, so its top bit is bit 276. The row has eight segments of 40
digits, 320 bits in all, which leaves 43 bits above bit 276. The sum of
``n`` elements below 2^277 in magnitude stays below 2^319 for ``n`` up to
2^42, so it fits a 320-bit two's complement number.

Segment ``k`` is stored as one 64-bit two's complement word ``W(k)``, and
the row's value is the sum of ``W(k) * 2^(40k)``. The low 40 bits are the
segment's digits and the high 24 bits its deferred-carry count. An element
lands at segment ``k = p / 40`` with offset ``o = p mod 40``, and ``m << o``
has at most 63 bits, so it spans segments ``k`` and ``k + 1``. These have
opposite parity, so bank E (segments 0, 2, 4, 6) and bank O (1, 3, 5, 7)
each take one signed add per element. A negative element adds ``-lo`` and
``-hi`` to the two words, with no borrow between them.

Count limit and sweep margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each part that is added is below 2^40 in magnitude, so one add moves a
count by at most one. The count field holds -2^23 to 2^23 - 1. A lane
requests a sweep when a write leaves a count at 2^22 or beyond in either
direction, which leaves 2^22 - 1 further adds to that word before it could
overflow. A word takes at most one add per cycle, and the request reaches
the dispatch and stops it within about 20 cycles (count check, the
partition's output register, the top's input register, the beats already
in the lane pipeline), so the margin is more than 2^21 adds.

For test, ``SWEEP_LIMIT`` lowers the limit to 2^SHIFT with ``SHIFT`` from
1 to 22, which lets a testbench reach a sweep within a few beats. Every
finite element, a zero too, writes both its words, and NaN and infinities
write none.

Resolve
~~~~~~~

Readout and sweep resolve a row from segment 0 upwards: ``t = W(k) + c``,
the digit is ``t mod 2^40`` and the carry into the next segment is ``t``
shifted right by 40 with its sign. A readout sends the 320 digits to the
top as a two's complement number and writes zeros back. A sweep writes the
digits back with zero counts into segments 0 to 6, and ``W(7) + c`` into
segment 7, so the row's value is unchanged and every count is 0 or -1.

Rounding
~~~~~~~~

The top's rounding unit takes the 320-bit sum and its three sticky flags.
Specials are decided by the flags alone. Otherwise the magnitude's leading
one at bit ``P`` gives the biased exponent ``P - 22`` for ``P`` of 23 or
more, and the 23 fraction bits are rounded to nearest even from the bits
below. For ``P`` of 22 or less the result is subnormal and exact, because
bit 0 weighs the smallest subnormal. A biased exponent that reaches 255
after rounding returns the infinity of the sign.

Tile and index map
------------------

With four lanes a tile holds 4 x 4 x 32 = 512 indices. Index ``i`` maps
to partition ``i[1:0]``, lane ``i[3:2]`` and row ``i[8:4]``. Each lane owns
two ``fakeregfile_128x64`` macros, each holding 32 rows of four words at
word address ``row * 4 + segment / 2``.

A BF16 beat gives partition ``q`` the elements ``q``, ``q+4``, ``q+8`` and
``q+12``, one per lane. An FP32 beat gives partition ``q`` the elements
``q`` and ``q+4``, on lanes ``2 * base[3]`` and ``2 * base[3] + 1``. Each
partition therefore takes a 64-bit payload from every beat, and the block
accepts 16 BF16 or 8 FP32 elements per cycle.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Work
   * - I0
     - top, west edge
     - capture beat, op and base index
   * - I1
     - top
     - buffer write, or bypass when the queue is empty and dispatch runs
   * - I2, I3
     - top
     - buffer read, payload select per partition, dispatch registers
   * - L0
     - partition
     - dispatch input register
   * - L1
     - lane
     - unpack, classify, align, word addresses, read addresses to both banks
   * - L2
     - lane
     - macro read, read data registered, forwarding matches precomputed
   * - L3
     - lane
     - forwarding select, 64-bit add in each bank, count check input
   * - L4
     - lane
     - macro write of the L3 result, count check
   * - R0 to R3
     - partition
     - carry resolver, one word pair per stage, one row per cycle
   * - T0
     - top, above the partition column
     - row capture at the rounding unit's input
   * - T1 to T3
     - top, above the partition column
     - magnitude, leading-digit search, normalize, round, pack
   * - T4
     - top, east edge
     - result FIFOs, result beat, output register

The L3 add takes one cycle because an element for the same index can
follow in the next cycle. A macro read at the edge of a write to the same
word returns undefined data, and a read sampled up to three edges after an
add's L3 cycle still misses that add's write. L3 therefore forwards from
three registers per bank that hold the results of one, two and three
cycles earlier with their word addresses and valid bits. The newest valid
match wins, and all three are cleared when a readout, a sweep or the clear
after reset writes the lane's banks. The loop from the L3 result register
through the forwarding select and the adder back to that register is the
critical path of the partition.

Commands and flow control
-------------------------

Commands travel to the partitions in order behind the adds. The top stops
dispatch after a READOUT or SWEEP and sends the command to all four
partitions in the same cycle. Each partition starts it after its own last
add has been written and answers with a one-cycle ``part_done`` pulse. The
top counts one pulse from each partition before it resumes, because a level
such as an idle flag still shows the state from before the command for the
length of the round trip. After reset each partition clears its banks and
sends one ``part_done``, so the first command is handled the same way.

Ingress buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four ``fakeram_256x128`` macros stand side by side as one single-port
array of 256 rows of 512 bits, two beats a row. Writes are collected in
pairs and reads return pairs, so one access per cycle carries one beat in
and one beat out on average. The op, base index and a valid bit of each
beat stand in a 512-entry flip-flop array beside the macros. The pair
collector, the array and the read-pair register form one queue in order. A
beat bypasses the array only when all three are empty and dispatch runs. A
beat left alone in the collector goes to dispatch when the array is empty,
and is otherwise written alone into its half of a row.

The buffer holds 512 beats, and the sender holds 512 credits after reset.
A readout stops dispatch for at most 150 cycles while ``res_ready`` stays
1, a sweep for at most 150, and a sender at full rate fills 150 places in
that time. The remaining credits cover a credit return loop of over 300
cycles, so a sender on a link of ordinary length does not wait for credits
at a readout or sweep that finds the buffer empty. The first beat after a
core reset is dispatched at most 140 cycles after the release.

Result credits
~~~~~~~~~~~~~~

Each partition holds one row credit for each entry of its result FIFO at
the top (16). The loop from a row's launch in the partition through the
resolver, the partition's output register, the rounding unit, the FIFO and
the credit's return takes about 16 cycles, so 16 credits let a readout run
at one beat per cycle while ``res_ready`` stays high.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - ingress, lanes, resolvers, rounding, result port
   * - ``fab_clk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite registers, top only

The two clocks are asynchronous. ``SWEEP_LIMIT`` goes from ``fab_clk`` to
``core_clk`` through two-flop synchronizers with a four-phase request and
acknowledge handshake, and the status counters come back the same way. A
four-phase handshake returns to its idle state by levels alone, so a reset
of one side that cuts a transfer short leaves no false request or lost
acknowledge. A reset drops the request of its side and holds the
``SWEEP_LIMIT`` acknowledge at 0, so a value that a core reset cuts short
is taken again after it. The status acknowledge is held at 1 in a fabric
reset, so the ``core_clk`` side drops a request that the reset cuts short,
and the first copy after the reset comes from a snapshot taken after it. The ``fab_clk`` side resends the control values after its own
reset, after it sees the ``core_clk`` domain leave reset, and after each
write, so both domains hold the same values once both are out of reset.

``core_rst_n`` is asserted asynchronously and released through a
synchronizer in ``core_clk``. Every other register of the core domain uses
the synchronized reset synchronously, because the kit's scan flop has no
asynchronous reset. In ``test_mode`` the synchronizer is bypassed by the
pin. ``fab_rst_n`` is the AHB-Lite bus reset, whose release is synchronous
to ``fab_clk``, so the register block uses it directly as a synchronous
reset and takes a transfer in the first cycle after its release.

Scan uses muxed flip-flops in separate chains for each clock domain, so no
lockup latch is needed: 16 ``core_clk`` chains, chain ``k`` running through
a segment of the top and then chain ``k mod 4`` of partition ``k / 4``, and
one ``fab_clk`` chain. No chain ends on a synchronizer's first stage. Clock
gates (the kit's ICG, behind ``rdu_clock_gate``) turn off idle lanes, the
resolver, the rounding units and groups of header array rows, and pass the
clock while ``scan_en`` is 1.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside
     - Left inside
     - Consequence
   * - ``ing_*`` inputs to capture registers
     - 613 ps
     - 330 ps less setup and 28 ps uncertainty
     - capture registers at the west edge, no logic ahead of them
   * - ``ing_ready``, ``ing_credit``
     - 613 ps
     - 330 ps for clock-to-output and wire
     - both straight from registers at the west edge
   * - ``res_*``
     - 425 ps
     - 518 ps
     - ``res_ready`` drives only the enables of the output register and
       a two-entry skid buffer, so beat forming and credits see registers
   * - ``ahb_*``
     - 1.0 ns
     - 1.0 ns of 2.0 ns
     - one level of decode and read multiplexing
   * - dispatch registers to partition inputs
     - partition input 40% of the period
     - 60% for the top's register and the wire across the channel
     - one dispatch register copy above each partition column
   * - partition row outputs to rounding units
     - partition output 40% of the period
     - 60% for the wire to the strip and the first stage
     - the lower partitions' row buses run on M7 over the upper ones
   * - L3 loop in each lane
     - none
     - 943 ps less uncertainty and derate
     - forwarding matches precomputed in L2, so L3 holds a 4:1 select and
       a 64-bit adder
   * - crossings between ``core_clk`` and ``fab_clk``
     - bounded by ``set_max_delay``
     - one period of the faster clock
     - through two-flop synchronizers only

Floorplan
---------

ASAP7's M7 is vertical, and the partitions own M1 to M6, so the top can
cross a partition only north to south. The block is therefore 1.2 times as
tall as it is wide. The four partitions stand in a 2 x 2 grid in the
south-east part with a channel of 12 um between the columns and 10 um
between the rows, all in orientation R0 with every pin on the north edge.
The channel between the upper partitions has no placement rows, so that it
carries wires only (run tincal_rdu-route-7). The top's own logic sits in an L: a strip along the
north edge and a column along the west edge.

The ingress pins are on the west edge, with the capture registers and the
header array in the west column beside them, and the four buffer macros
stand upright in one row at the strip's west end, against the core's top
edge. They form two pairs
whose pin edges face each other across a 10 um queue band, because a turned
macro leaves its first read data pin without access (DR-9). Above each partition column the strip holds that
column's dispatch registers and its two rounding units. The rounding
outputs run east along the strip to the result registers at the east edge,
and the AHB pins and registers sit on the north edge east of the macros.

Inside a partition each lane is a vertical slice a quarter of the width
wide, with its two macros stacked at the south end and their pins facing
the lane's logic. The dispatch inputs, the resolver and the row outputs lie
along the north edge. The row output pins stand in groups of eight, in bit
order from west to east, over the whole edge, so that the lower
partitions' rows cross the upper partitions on M7 spread over their width
(DR-10).

Outlines and RTL freeze
-----------------------

The RTL is frozen at commit 140494b. From here on, an RTL change needs a
reason from a report, a review or a failing test, and its commit and run
record give that reason.

One change followed the freeze. In run tincal_rdu-signoff-1 the worst
setup path (-219.0 ps at SS) ran from partition 3's row output across
partition 1 and through the whole rounding T0 logic in one cycle, and the
rounding band where the rows of both partition rows arrive was where the
global route overflowed. Each rounding unit now captures its partition's
row and flags in a register stage of its own (T0), so the crossing and the
window select each get a cycle. The rounding pipeline is four cycles long
instead of three. The row credits are unchanged, because a row in flight
between the partition and its result FIFO always holds a credit (DR-12).

Planned size
------------

The planned size follows the first synthesis at four lanes a partition
(run first-synthesis): 33,221 cells a partition and 33,404 at the top,
166,288 cells and 36 macros for the block. The specification estimates
about 24,000 a partition, 16,000 at the top and 112,000 for the block. The
difference lies mainly in the resolver (39% of the partition) and the
header array. The sign-off limits plan 48,000 cells a partition and 32,000
at the top and allow half as much again, counting logic cells without
buffers and ties (31,756 at the top in run tincal_rdu-signoff-1).

The outlines follow from the frozen RTL's synthesis. The partition is a
square at 52% utilization: 33,203 cells of 4,062.6 um2, 322.1 um2 more for
the scan flops and 2,247.2 um2 of macros give 6,631.9 um2, so the side is
the square root of 6,631.9 / 0.52 = 112.93 um, rounded up to two rows. The
partition is 113.40 x 113.40 um, 12,859.56 um2.

The block is 1.2 times as tall as it is wide. Its partition grid is
236.952 x 237.060 um, with channels of 10.152 um between the columns and
10.260 um between the rows (each column is moved west until its M5 pins
lie on the top's tracks). At half fill the top's region (north strip and
west column) would hold its 34,256 synthesized cells (5,341.6 um2) and the
four buffer macros (5,617.9 um2) in 21,919.1 um2, which gives a die of
257.040 x 308.610 um with a strip of 69.390 um. The upright buffer macros
need a strip of 84 um plus two halos of 2 um and eight rows for their
track alignment, 90.16 um, so the strip sets the height instead: the core
is 272.376 x 327.240 um and the die 274.536 x 329.400 um (ratio 1.200),
90,432.2 um2. The strip is 272.376 x 90.180 um and the column 35.532 x
237.060 um, 32,986.1 um2 together, filled to 33.2% rather than about half.

Two changes after run tincal_rdu-route-5 keep this outline. The channel
between the columns is 11.880 um wide (``TOP_CHANNEL_X = 12``), for the
rows and commands that rise through it, so the grid is 238.842 um wide and
the column 33.534 x 237.060 um (run tincal_rdu-route-6). The macro row
stands 0.24 um under the core's top edge, where rows and M4 tracks meet,
which leaves a 5.94 um strip of rows under it instead of 3.78 um.

Clock tree and power
--------------------

The ``core_clk`` root is at the middle of the strip's north edge. Its trunk
runs on M6 and M7 to the top's register groups and to each partition's
clock pin in the middle of its north edge, and on M5 and M6 inside a
partition. The SRAM clock pins hang on the register tree. At the top the
register tree is built below one tap for each region (strip, west column,
channels), so that no branch crosses a partition east to west, where the
top has no horizontal layer. Each partition's clock pin is driven from the
root through a buffer beside the root, a repeater at the strip's south
edge and a buffer beside the pin, and each region's tap is delayed by
buffers to the mean arrival of the partitions' registers (DR-11). The
targets are
an insertion delay of at most 595 ps and a skew of at most 100 ps over
every ``core_clk`` register and macro of both levels.

The top's grid has M8 and M9 meshes fed at the block's M9 pins, M7 straps
that keep off the reserved tracks, and M5 and M6 straps down to the rails.
A partition has M1 rails and M5 and M6 straps, with its supply pins on M6,
where the top's M7 straps drop onto them. The 3% static drop is split as
2% for the top and 1% for each partition. The top's analysis must carry
the partitions' current through M9, M8 and M7, so it loads each
partition's M6 supply pins with that partition's whole power (24 mW for
its eight macros plus its cells' power from the sustained workload), and
not only the top's own cells and buffer macros.

Manufacturability rules
-----------------------

Clock trunk nets route on M6 and M7 at the top and on M5 and M6 in
partitions, and only leaf nets go lower. Every cell with five or more
signal pins gets one site of padding on each side before each
legalization. One M7 track in four over the whole outline carries a
routing blockage at the top, and the top's M7 straps avoid those tracks.
Each rule has a script that reports its figure, and each figure must read
zero in the final database.
