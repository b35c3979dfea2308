Tincal-RDU interface
====================

Tincal-RDU adds streams of FP32 or BF16 elements exactly into a tile of 512
long-accumulator rows and returns each row once, rounded to nearest even, as
an FP32 value. This document gives what you see at the block's ports and
registers, and the rules you need to verify the block from outside. Every
clocked port samples and drives on the rising edge of its clock. The cycle
counts in this document hold at the rated periods, 943 ps and 2.0 ns.

Block ports
-----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Datapath clock, 943 ps in functional mode.
   * - ``fab_clk``
     - in
     - 1
     - AHB-Lite clock, 2.0 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - Datapath reset, active low. Asserted asynchronously, released through
       a two-stage synchronizer in ``core_clk``. In functional mode a pulse
       of at least 325 ps resets the ``core_clk`` domain fully.
   * - ``fab_rst_n``
     - in
     - 1
     - AHB-Lite bus reset, active low, asserted and released synchronously to
       ``fab_clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also forces every clock gate open.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the core reset synchronizer with ``core_rst_n``.
       Hold at 0 in functional operation.
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs. Chains 0 to 15 are ``core_clk`` chains, chain
       ``k`` passing through partition ``k / 4``. Chain 16 is the ``fab_clk``
       chain.
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs, as ``scan_in``.

Ingress (west edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ing_valid``
     - in
     - 1
     - A beat is offered.
   * - ``ing_op``
     - in
     - 2
     - Operation of the beat (see `Operations`_).
   * - ``ing_index``
     - in
     - 9
     - Base index of the beat.
   * - ``ing_data``
     - in
     - 256
     - Elements of an ADD beat. Not used by READOUT.
   * - ``ing_ready``
     - out
     - 1
     - The block can take a beat. Registered.
   * - ``ing_credit``
     - out
     - 1
     - One-cycle pulse for each beat that leaves the ingress buffer.
       Registered.

A beat is transferred at a rising edge of ``core_clk`` where ``ing_valid``
and ``ing_ready`` are both 1. Until it is transferred, a beat may be changed
or withdrawn. The sender holds 512 credits after reset, spends one for each
beat it transfers, and gets one back for each cycle in which ``ing_credit``
is 1. A sender that keeps to its credits never sees
``ing_ready`` low outside reset. The ingress buffer holds 512 beats, so
``ing_ready`` falls only when 512 beats are waiting.

Result port (east edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``res_valid``
     - out
     - 1
     - A result beat is offered. Registered.
   * - ``res_data``
     - out
     - 128
     - Four FP32 results. Bits ``[32q+31:32q]`` hold index ``res_index + q``.
   * - ``res_index``
     - out
     - 9
     - Index of the first result in the beat, ``4j`` for beat ``j``.
   * - ``res_last``
     - out
     - 1
     - 1 on the last beat of a readout (``j = 127``).
   * - ``res_ready``
     - in
     - 1
     - The receiver takes the beat.

A result beat is transferred at a rising edge where ``res_valid`` and
``res_ready`` are both 1. While ``res_valid`` is 1 and ``res_ready`` is 0,
the beat and ``res_valid`` hold their values. The receiver may hold
``res_ready`` low for any number of cycles, and no result is lost.

AHB-Lite (north edge, ``fab_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block is an AHB-Lite slave with the standard signals
``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` in, and ``ahb_hrdata[31:0]``,
``ahb_hreadyout`` and ``ahb_hresp`` out. The slave has no wait states, so
``ahb_hreadyout`` is always 1 and ``ahb_hresp`` is always 0 (OKAY).

A transfer is taken in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). Every transfer
is a 32-bit access to the register at ``ahb_haddr[11:2]``. ``ahb_hsize``,
``ahb_hburst``, ``ahb_hprot`` and ``ahb_haddr[1:0]`` are ignored. A write
takes effect at the end of its data phase. Read data is driven in the data
phase from the register's value at that time, so a read directly behind a
write to the same register returns the written value.

Operations
----------

.. list-table::
   :header-rows: 1

   * - ``ing_op``
     - Name
     - Action
   * - 0
     - ADD_BF16
     - Add 16 BF16 elements. Element ``e`` is ``ing_data[16e+15:16e]`` and
       goes to index ``ing_index + e``. The base must be a multiple of 16.
   * - 1
     - ADD_FP32
     - Add 8 FP32 elements. Element ``e`` is ``ing_data[32e+31:32e]`` and
       goes to index ``ing_index + e``. The base must be a multiple of 8.
   * - 2
     - READOUT
     - Return the tile as 128 result beats and clear it.
   * - 3
     - reserved
     - No effect (see `Special cases`_).

Beats take effect in the order in which they are transferred. Every ADD
beat transferred before a READOUT belongs to the tile that it reads out, and
every ADD beat after it to the next tile.

Arithmetic
~~~~~~~~~~

Each index holds the exact sum of the finite elements added to it since the
last readout, and three sticky flags: NaN, +Inf and -Inf. A BF16 element is
first widened to FP32 by appending 16 zero bits. An element with exponent
255 sets the flag NaN (fraction not zero) or the infinity of its sign, and
leaves the sum unchanged. Subnormal elements and both zeros are added
exactly. The exact sum covers at least 2^40 additions of the largest finite
FP32 value without loss.

At readout each index returns one FP32 value:

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - NaN flag, or both infinity flags
     - ``0x7FC00000``
   * - +Inf flag alone
     - ``0x7F800000``
   * - -Inf flag alone
     - ``0xFF800000``
   * - Sum exactly zero
     - ``0x00000000``
   * - Otherwise
     - The sum rounded to nearest, ties to even, with subnormal results
       rounded the same way. A sum whose rounded magnitude reaches 2^128
       returns the infinity of its sign.

The result does not depend on the order of the elements, on the beat
format in which they arrived, or on sweeps. After a readout every sum is
zero and every flag is clear.

Readout
~~~~~~~

A READOUT returns 128 result beats, ``j = 0`` to ``127`` in that order,
with ``res_index = 4j`` and ``res_last = 1`` on beat 127. The first beat
of a readout follows the last beat of the previous readout. Results of a
READOUT appear only after every ADD beat ahead of it has been added.

ADD beats that arrive while a readout is in progress wait in the ingress
buffer and are added to the next tile. A readout stops dispatch for at most
150 cycles while ``res_ready`` stays 1. The ingress buffer keeps returning
credits only as beats leave it, so a sender that runs out of credits waits
for the readout to finish.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52440001``
     - Block identifier.
   * - ``0x004``
     - ``SWEEP_LIMIT``
     - RW
     - ``0x00000016``
     - ``[4:0]`` SHIFT: a deferred-carry count that reaches ``2^SHIFT`` in
       magnitude requests a carry-resolve sweep. Values 0 and 23 to 31 act
       as 22. Lower values are meant for test, to reach a sweep quickly.
       Bits ``[31:5]`` read 0.
   * - ``0x008``
     - ``STATUS``
     - RO
     - see fields
     - ``[0]`` CORE_READY: the ``core_clk`` domain is out of reset.
       ``[1]`` BUSY: a clear, readout or sweep is in progress.
       ``[2]`` CONFIG_PENDING: a ``SWEEP_LIMIT`` value has not yet reached
       the ``core_clk`` domain. Bits ``[31:3]`` read 0.
       Bit 0 follows ``core_rst_n`` within 4 ``fab_clk`` cycles, so the
       value read after a fabric reset depends on the core. Bit 2 reads 1
       from the end of a fabric reset until the first value is
       acknowledged. After ``core_rst_n`` falls, bit 2 reads 1 from at most
       4 ``fab_clk`` cycles later until the resend is acknowledged. With
       both domains out of reset, bit 2 reads 0 within 24 ``fab_clk``
       cycles of the last write or reset.
   * - ``0x00C``
     - ``EVENTS``
     - RO
     - ``0x00000000``
     - ``[15:0]`` readouts completed, ``[31:16]`` sweeps completed, each
       modulo 2^16.
   * - ``0x010``
     - ``ERRORS``
     - RO
     - ``0x00000000``
     - ``[15:0]`` beats with the reserved op code, ``[31:16]`` ADD beats
       with a misaligned base, each modulo 2^16.

Reads of any other offset return 0, and writes to them or to read-only
registers are ignored, with an OKAY response. ``STATUS[1]``, ``EVENTS``
and ``ERRORS`` are counted in the ``core_clk`` domain and copied to the
``fab_clk`` domain continuously, so a value read is at most 12 ``fab_clk``
cycles older than the count behind it. A beat with the reserved op code or
a misaligned base is counted two ``core_clk`` cycles after its transfer.
After a fabric reset the three read 0 until the first copy taken after the
release, at most 12 ``fab_clk`` cycles later.
``STATUS[1]``, ``EVENTS`` and ``ERRORS`` return to 0 with a core reset, and
read 0 while the core is in reset. ``BUSY`` reads 1 again during the clear
after the reset. A readout counts as completed, and ``BUSY`` falls, once
the partitions have sent every row. Up to 18 of its last result beats can
then still wait at the result port.

Special cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The same index in consecutive beats, or at a distance of 2 to 4
       beats
     - Every element is added exactly. There is no rate limit.
   * - ADD beats and a READOUT in the same stream
     - In stream order, as in `Operations`_.
   * - A READOUT directly behind ADD beats, and ADD beats directly behind a
       READOUT
     - The READOUT returns exactly the ADD beats ahead of it. The ADD beats
       behind it go to the next tile.
   * - A count reaching its limit (sweep)
     - The block stops dispatch for at most 150 cycles, resolves all
       deferred carries of the tile, and resumes. Not visible at the ports
       apart from the delay and ``EVENTS[31:16]``.
   * - A sweep requested during a readout
     - The readout resolves every row, so no sweep follows.
   * - 512 beats waiting (buffer full)
     - ``ing_ready`` is 0 until a beat leaves the buffer.
   * - Buffer empty and dispatch running
     - A beat passes to the partitions two cycles after it is transferred.
       Its ``ing_credit`` pulse is sampled at the second edge after the
       transfer.
   * - ``res_ready`` held at 0 during a readout
     - The readout pauses, no result is lost, and the block stops only when
       its result FIFOs and the ingress buffer are full.
   * - A misaligned base index on an ADD beat
     - The low bits (``[3:0]`` for BF16, ``[2:0]`` for FP32) are taken as
       0, the beat is otherwise added normally, and ``ERRORS[31:16]`` counts
       it. A READOUT's index is ignored.
   * - The reserved op code
     - The beat is transferred, spends and returns a credit, changes no
       sum, and ``ERRORS[15:0]`` counts it.
   * - An AHB access to an unmapped offset
     - Read data 0, write ignored, OKAY.
   * - ``core_rst_n`` alone asserted in mid-traffic
     - The ingress buffer and the tile are emptied, any readout is
       abandoned, ``ing_ready``, ``ing_credit`` and ``res_valid`` are 0 from
       the first ``core_clk`` edge in reset, and the sender's credit count
       is reset with the block to 512. A beat transferred at the first
       ``core_clk`` edge in reset, where ``ing_ready`` can still be 1, is
       discarded with the buffer. The registers keep their values, and
       ``SWEEP_LIMIT`` is sent to the ``core_clk`` domain again after the
       reset ends. AHB accesses complete normally during a core reset.
   * - ``fab_rst_n`` alone asserted in mid-traffic
     - The registers return to their reset values, and the reset value of
       ``SWEEP_LIMIT`` is sent to the ``core_clk`` domain after the reset
       ends. The datapath keeps running, and no beat or result is lost.
   * - First ``core_clk`` cycle after ``core_rst_n`` rises
     - ``ing_ready`` is sampled 1 at the fourth rising ``core_clk`` edge
       after the release at the latest, one edge later when the release
       meets the first edge. A beat offered from the first cycle is taken
       when ``ing_ready`` is 1, and is added once the tile has been
       cleared. The first beat is dispatched at most 140 cycles after the
       release.
   * - First ``fab_clk`` cycle after ``fab_rst_n`` rises
     - A transfer whose address phase is in that cycle is taken like any
       other.

Resets
------

Each reset acts on its own domain alone. The control registers live in the
``fab_clk`` domain, and their values are copied to the ``core_clk`` domain by
a four-phase request and acknowledge handshake. The ``fab_clk`` side sends
every control value after its own reset ends, after each register write,
and whenever the ``core_clk`` side reports that it holds no value. That
report is a flag in the ``core_clk`` domain which a core reset clears and
the next received value sets, so a core reset shorter than a ``fab_clk``
cycle still leads to a resend. The ``core_clk`` side
holds its acknowledge at 0 during its reset, so a handshake that one reset
cuts short completes once both sides are out of reset. Between a reset and
the end of the resend, the two domains may hold different values of
``SWEEP_LIMIT``, and ``STATUS[2]`` reads 1.

Partition ports
---------------

``rdu_partition`` is the hardened partition. Four copies stand in the
block, partition ``q`` holding indices ``i`` with ``i[1:0] = q``. Inside it,
index ``i`` is held by lane ``i[3:2]`` in row ``i[8:4]``. Every input and
output is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the block's synchronizer.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the block.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four ``core_clk`` scan chains.
   * - ``cfg_sweep_shift``
     - in
     - 5
     - Sweep limit exponent, 1 to 22, already clamped by the block.
   * - ``disp_valid``
     - in
     - 1
     - A command or a quarter beat is dispatched.
   * - ``disp_op``
     - in
     - 2
     - 0 ADD_BF16, 1 ADD_FP32, 2 READOUT, 3 SWEEP.
   * - ``disp_row``
     - in
     - 5
     - Row of the beat, ``base[8:4]``.
   * - ``disp_half``
     - in
     - 1
     - ``base[3]``. An FP32 beat goes to lanes ``2 * disp_half`` and
       ``2 * disp_half + 1``.
   * - ``disp_payload``
     - in
     - 64
     - BF16: lane ``l`` takes ``[16l+15:16l]``. FP32: the lower lane takes
       ``[31:0]``, the upper ``[63:32]``.
   * - ``row_valid``
     - out
     - 1
     - A resolved row is sent.
   * - ``row_sum``
     - out
     - 320
     - The row's exact sum as a 320-bit two's complement number whose bit 0
       weighs 2^-149.
   * - ``row_flags``
     - out
     - 3
     - ``[0]`` NaN, ``[1]`` +Inf, ``[2]`` -Inf.
   * - ``row_credit``
     - in
     - 1
     - One pulse per entry freed in the block's result FIFO for this
       partition.
   * - ``sweep_req``
     - out
     - 1
     - A count has reached its limit. Held until the next sweep or readout
       starts.
   * - ``part_done``
     - out
     - 1
     - One-cycle pulse when a clear, readout or sweep has finished.

A partition sends its rows during a readout in the order ``j = 4 * row +
lane``, one row for each credit. It starts with as many credits as the
result FIFO has entries (16). A partition starts a READOUT or SWEEP only
after every ADD dispatched ahead of it has been written, and answers each
with one ``part_done`` pulse. After reset it clears its banks and answers
with one ``part_done`` pulse, and the block dispatches nothing before it has
seen that pulse from all four partitions.
