Armyworm-ME interface
=====================

Armyworm-ME takes 10-bit luma blocks of 16x16 samples on a source stream,
fetches a search window for each block from two stored reference planes, and
returns the best integer motion vector and cost for each block and reference
on a result link. Software writes one parameter set per frame over AXI4-Lite.
This document gives everything that is seen at the ports of both levels, in
enough detail to verify the design from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.188 GHz (841.7 ps).
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``axil_clk``
     - in
     - Register clock, 594 MHz (1683.4 ps), divided from ``clk`` outside the
       block. Its rising edges fall on every other rising edge of ``clk``.
   * - ``axil_rst_n``
     - in
     - Register reset, active low, asynchronous assertion.

Each reset pin feeds a reset synchronizer in its own domain with two outputs.
The gate output falls with the pin and rises on the second clock edge after
the pin rises. It only blocks the port handshakes. The logic output is
synchronized on both edges (two flops) and drives the synchronous resets of
every other register, so the whole domain enters and leaves reset at one
clock edge. In ``test_mode`` both outputs follow the pin.
Each reset pin must stay low for at least two cycles of its own clock, so
that the logic output falls too.

No transfer is accepted on a port while its domain's gate output is low. The
handshake outputs (``src_ready``, ``res_valid``, ``m_axi_arvalid``,
``m_axi_rready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready``, ``s_axil_rvalid``) are ANDed with the gate output, so they
fall as soon as the reset pin falls. The accepting input registers are gated
the same way.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain (``clk``)
     - Register domain (``axil_clk``)
   * - ``rst_n`` low
     - All blocks in flight are dropped. Outstanding reads are dropped, and
       read data that arrives after the reset ends belongs to no request and
       is never accepted, because ``m_axi_rready`` stays low until the clk
       edge that completes the first new address handshake
       (``m_axi_arvalid`` and ``m_axi_arready`` high) and rises only at that
       edge. ``res_valid`` is low. The frame counter restarts at 0.
       After the reset the core drops source beats until the next ``src_sof``
       and waits there for a committed set.
     - Untouched. Registers keep their values. A set that is committed and
       not yet taken stays pending and is taken at the next ``src_sof``.
   * - ``axil_rst_n`` low
     - Untouched. The core finishes the frame it is on with the set it holds.
       A frame start then waits until a new set is committed. When the reset
       meets a take, the core either takes the whole committed set or finds
       the commit cleared and waits at the frame start for the next commit.
     - Every register but ``FRAME_COUNT`` returns to its default, and a
       pending commit is cleared. No access is accepted until the reset ends.

The memory fabric's port is reset with ``rst_n``. An implementation of the
fabric must therefore drop its outstanding read data when ``rst_n`` falls.

Top ports
---------

Every port is registered at its pins. Budgets are counted from the mean clock
arrival at the port registers, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - Read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - Read address ready
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - Byte address, aligned to 32 bytes
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - Beats minus one, 0 to 3
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - Read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - Read data ready
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     - Read data, byte ``k`` of the beat in bits ``8k+7:8k``
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - Read response. Any value but OKAY sets ``FETCH_ERROR``, and the beat's
       data is used as it is
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - Last beat of a burst
   * - ``src_valid``
     - in
     - 1
     - ``clk``
     - Source beat valid
   * - ``src_ready``
     - out
     - 1
     - ``clk``
     - Source beat ready
   * - ``src_data``
     - in
     - 128
     - ``clk``
     - Eight 10-bit samples, sample ``i`` in bits ``16i+9:16i``
   * - ``src_sof``
     - in
     - 1
     - ``clk``
     - First beat of a frame
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result ready
   * - ``res_data``
     - out
     - 96
     - ``clk``
     - Result word
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - 
     - 
     - ``axil_clk``
     - AXI4-Lite slave: ``awaddr[7:0]``, ``awvalid``, ``awready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
       ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[7:0]``, ``arvalid``,
       ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - ``STATUS.SET_TAKEN`` and ``CONTROL.IRQ_ENABLE``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. Low in functional operation
   * - ``test_mode``
     - in
     - 1
     - 
     - Clock gates open, reset synchronizers bypassed. Low in functional
       operation, because with it high every gated register loads in every
       cycle
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - 
     - Chains 0 to 31 run through the partitions (chain ``4p+k`` is chain
       ``k`` of partition ``p``), 32 and 33 through the top's ``clk``
       registers, 34 through its ``axil_clk`` registers

The AXI4 optional signals ``ARID``, ``ARSIZE``, ``ARBURST``, ``RID``,
``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS`` and the AXI4-Lite ``AWPROT``
and ``ARPROT`` are not ported. Their AXI4 defaults apply: one ID of 0, full
32-byte beats and INCR bursts.

Source stream
-------------

A frame is sent block by block in raster order of the frame. A block takes 32
beats: beat ``2r + h`` carries samples ``8h`` to ``8h + 7`` of row ``r``.
Sample ``i`` of a beat lies in the low 10 bits of 16-bit lane ``i``, and bits
15:10 of each lane are ignored. ``src_sof`` is high on the first beat of a
frame and low on every other beat. A frame is ``WIDTH_BLOCKS *
HEIGHT_BLOCKS * 32`` beats of the set committed for it.

The core keeps bits 9:2 of each sample for the search.

.. list-table:: Source stream cases
   :header-rows: 1

   * - Case
     - Outcome
   * - The next beat after a complete frame, or the first beat after a
       core reset
     - ``src_ready`` stays low until a set is pending and the window side
       has issued every block of the previous frame. A beat with
       ``src_sof`` is then accepted and starts the new frame with the new
       set. A beat without it is accepted and dropped.
   * - ``src_sof`` arrives while no set is pending
     - The beat is held (``src_ready`` low) until a set is committed. The
       core then takes the set and accepts the beat.
   * - ``src_sof`` arrives while the window side still has blocks of the
       previous frame to issue
     - The beat is held until the window side has issued the previous
       frame's last block. Both sides then change to the new set at once.
   * - ``src_sof`` arrives before the current frame is complete (short
       frame)
     - The beat is accepted into the source queue, and ``src_ready`` falls
       after at most three more beats. The rest of the current frame is filled
       with zero samples (a half row too, when the frame broke off after an
       odd beat), so that every block of it is searched and returned, and
       ``STATUS.SOURCE_ERROR`` is set. The new frame then starts with the
       held beat.
   * - A beat without ``src_sof`` arrives after a frame is complete (long
       frame), or after a core reset before any ``src_sof``
     - The beat is accepted and dropped, and ``STATUS.SOURCE_ERROR`` is set.

Fetch port
----------

The window of block ``(bx, by)`` against reference ``f`` is 80 samples by 48
rows at origin ``(wx, wy)``. The fetch engine reads it as one request for
each row, row 0 first, reference 0's 48 rows before reference 1's, and blocks
in raster order. Row ``r`` starts at byte address ``A = BASE_f + (wy + r) *
STRIDE + wx`` and ends at ``A + 79``. The request reads the 32-byte beats
from ``A & ~31`` to ``(A + 79) & ~31``, which is 3 or 4 beats. A request
that would cross a 4 KB boundary is split there into two bursts, the lower
one first. All reads use one ID, so data returns in request order.

The fetch engine issues a block's reads only when the target partition has a
free fill buffer, so ``m_axi_rready`` is high whenever a read is outstanding
and the domain is out of reset. Read data without an outstanding request is
not accepted.

Result link
-----------

Each block gives two result words, reference 0 first. Blocks leave in raster
order of their frame, and frames in order. ``res_valid`` and ``res_data`` hold
until ``res_ready`` takes the word, as in AXI4-Stream, and only a core reset
withdraws a word that is offered.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``BLOCK_X``
     - Block column
   * - 15:8
     - ``BLOCK_Y``
     - Block row
   * - 16
     - ``REF``
     - Reference index
   * - 17
     - ``LAST``
     - Last block of the frame
   * - 31:18
     - ``MV_X``
     - Vector, horizontal, integer samples, two's complement
   * - 45:32
     - ``MV_Y``
     - Vector, vertical
   * - 63:46
     - ``COST``
     - SAD plus motion-vector cost of the best candidate
   * - 79:64
     - ``SAD``
     - SAD of the best candidate
   * - 95:80
     - ``FRAME``
     - Frame number since the last core reset, from 0

Registers
---------

The AXI4-Lite slave has one read and one write channel, each with one access
at a time. A write needs ``AWVALID`` and ``WVALID`` together and completes
both in one cycle. ``WSTRB`` is ignored, so every write is a full word.
Address bits 1:0 are ignored. Unmapped addresses return SLVERR and read as
0. Bits outside the fields read as 0 and are ignored on write. Every register
but ``FRAME_COUNT`` resets to 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - [0] ``COMMIT``: writing 1 commits the staged set, reads as
       ``STATUS.PENDING``. [1] ``IRQ_ENABLE``.
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - [0] ``PENDING`` (RO): a committed set waits for the core.
       [1] ``SET_TAKEN``: the core took a set. [2] ``SOURCE_ERROR``: source
       beats were dropped or rows were filled. [3] ``FETCH_ERROR``: a read
       response was not OKAY. Writing 1 to bits 3:1 clears them.
   * - 0x08
     - ``FRAME_SIZE``
     - RW
     - [8:0] ``WIDTH_BLOCKS`` (5 to 256), [23:16] ``HEIGHT_BLOCKS`` (3 to
       144)
   * - 0x0C
     - ``STRIDE``
     - RW
     - [15:0] bytes from one reference line to the next
   * - 0x10
     - ``LAMBDA``
     - RW
     - [7:0] cost per bit of motion-vector difference
   * - 0x14
     - ``FRAME_COUNT``
     - RO
     - [15:0] frames started since the last core reset. ``axil_rst_n``
       leaves it.
   * - 0x20, 0x40
     - ``REFn_BASE_LO``
     - RW
     - Base address of reference n, bits 31:0
   * - 0x24, 0x44
     - ``REFn_BASE_HI``
     - RW
     - [7:0] base address bits 39:32
   * - 0x28 to 0x3C, 0x48 to 0x5C
     - ``REFn_A0`` to ``REFn_A5``
     - RW
     - Affine parameters, signed, 16 fractional bits

The staged set is ``FRAME_SIZE``, ``STRIDE``, ``LAMBDA`` and the reference
registers. Values outside the stated ranges are not supported.

.. list-table:: Register cases
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one register are accepted in the same cycle
     - The read returns the value before the write.
   * - A write to a staged register while ``PENDING`` is 1
     - Ignored, with SLVERR, so a set cannot change while the core may take
       it.
   * - A write of ``CONTROL`` with ``COMMIT`` set while ``PENDING`` is 1
     - Ignored as a whole, ``IRQ_ENABLE`` too, with SLVERR.
   * - A write to ``FRAME_COUNT``
     - Ignored, with OKAY.
   * - A core event (set taken, source error or fetch error) reaches
       ``STATUS`` in the same cycle as a W1C write that clears its bit
     - The bit (``SET_TAKEN``, ``SOURCE_ERROR`` or ``FETCH_ERROR``) ends
       at 1. The new event wins over the clear.
   * - A commit lands in the cycle in which the core reaches a frame's first
       block
     - The core sees ``PENDING`` from the second ``clk`` edge after the
       commit's ``axil_clk`` edge and takes the set then, two cycles later.
       No block is issued with the old set.

The core takes a set at every frame's first block: it copies the staged set
into its own registers, clears ``PENDING``, sets ``SET_TAKEN`` and so raises
``irq`` when enabled. Software may write the next set as soon as ``PENDING``
is 0.

The core holds each event for two clk cycles, so exactly one ``axil_clk``
edge samples it. The table below gives the latest edge at which the register
changes, in clk cycles after the clk edge that accepts the beat at its port.
It holds for a source beat that finds the source queue empty. A beat that
waits in the queue shows that much later, whether behind beats held for a
partition or, for a take, for the zero fill of a short frame or for a
commit.

.. list-table:: Core events in the registers
   :header-rows: 1

   * - Beat
     - Register
     - At most
   * - A read beat whose response is not OKAY
     - ``FETCH_ERROR`` set
     - 3 clk cycles
   * - A source beat that is dropped
     - ``SOURCE_ERROR`` set
     - 4 clk cycles
   * - The ``src_sof`` beat that cuts a frame short
     - ``SOURCE_ERROR`` set
     - 4 clk cycles
   * - The ``src_sof`` beat of a take
     - ``FRAME_COUNT`` incremented
     - 3 clk cycles
   * - The ``src_sof`` beat of a take
     - ``PENDING`` cleared, ``SET_TAKEN`` set, ``irq`` raised when enabled
     - 5 clk cycles

The core copies the set at the third clk edge after it accepts the ``src_sof``
beat of a take. A read returns every register as it stands after the
``axil_clk`` edge that accepts its address, except ``FRAME_COUNT``, which it
returns as it stands one clk cycle later. ``FRAME_COUNT`` can therefore show
a new frame while ``PENDING`` still reads 1.

Predictor and window
--------------------

For block ``(bx, by)`` the centre is ``cx = 16 bx + 8``, ``cy = 16 by +
8``. With the parameters of reference ``f``::

    px = sat14((A0 + A1 * cx + A2 * cy + 2^15) >>> 16)
    py = sat14((A3 + A4 * cx + A5 * cy + 2^15) >>> 16)

where ``>>>`` is an arithmetic shift and ``sat14`` saturates to -8192..8191.
The window origin is::

    wx = clamp(16 bx + px - 32, 0, 16 WIDTH_BLOCKS - 80)
    wy = clamp(16 by + py - 16, 0, 16 HEIGHT_BLOCKS - 48)

Partition ports
---------------

The partition is clocked by ``clk``. Its ``rst_n`` is the top's synchronized
core reset, already synchronous to ``clk``. All ports are on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronous reset
   * - ``fill_valid``
     - in
     - 1
     - Fill beat valid
   * - ``fill_desc``
     - in
     - 1
     - The beat is a block descriptor
   * - ``fill_addr``
     - in
     - 8
     - [7] reference, [6:0] word address 0 to 119
   * - ``fill_data``
     - in
     - 256
     - Four 64-bit window words, bank ``k`` in bits ``64k+63:64k``, or a
       descriptor
   * - ``fill_free``
     - out
     - 1
     - The fill buffer holds no part of a block
   * - ``src_valid``
     - in
     - 1
     - Source row valid
   * - ``src_ready``
     - out
     - 1
     - The source slot being written is free
   * - ``src_data``
     - in
     - 128
     - One block row, sample ``j`` in bits ``8j+7:8j``
   * - ``res_valid``, ``res_ready``, ``res_data[95:0]``
     - out, in, out
     - 
     - Result words as at the top
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - 
     - Scan

A block's fill is one descriptor beat followed by 240 window beats, 120 for
each reference, in any order after the descriptor. Beat address ``a`` of
reference ``f`` holds the window's linear words ``4a`` to ``4a + 3``, where
linear word ``L = 10 r + w`` holds samples ``8w`` to ``8w + 7`` of window row
``r``, sample ``8w + k`` in bits ``8k+7:8k``. The fill port has no ready. The
sender starts a block only when ``fill_free`` is high and it has not started
one since ``fill_free`` was last seen low. ``fill_free`` is low from the
cycle after the clock edge that accepts the descriptor beat, and rises when
the buffers swap. After ``rst_n`` rises, ``fill_free`` and ``src_ready`` rise
at the second clock edge.

A block's source is 16 rows, row 0 first. ``src_valid`` and ``src_ready``
form a standard handshake: a row transfers at a clock edge where both are
high. Once the first row of a block has transferred, ``src_ready`` stays high
until the block's last row has transferred, because a slot is marked full
only on its last row. At the edge of that last row ``src_ready`` is updated
for the next slot, so a sender that only starts blocks while ``src_ready`` is
high never has a row refused in mid-block. Slots are used in the order of
the partition's blocks.

.. list-table:: Descriptor in ``fill_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``BLOCK_X``
   * - 15:8
     - ``BLOCK_Y``
   * - 31:16
     - ``FRAME``
   * - 32
     - ``LAST``
   * - 40:33
     - ``LAMBDA``
   * - 52:41, 64:53
     - ``WX0``, ``WY0``: window origin of reference 0
   * - 78:65, 92:79
     - ``PX0``, ``PY0``: predictor of reference 0, 14-bit signed
   * - 104:93, 116:105
     - ``WX1``, ``WY1``
   * - 130:117, 144:131
     - ``PX1``, ``PY1``
   * - 255:145
     - Zero

The buffers swap when the search is idle and the fill buffer holds a complete
block whose source slot is full. The search then reads only the active
buffer, and the fill port writes only the other one. A source slot is freed
when its block's search ends. The two result words of a search wait in a
two-word output buffer, and a search cannot end while that buffer still
holds words of the previous block.

.. list-table:: Partition resource cases
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill beats and the search
     - Never meet: they use different buffers.
   * - A source row write and a search read of the source memory in one
       cycle
     - The search reads on every other cycle and writes take the others, so
       a row waits at most one cycle in the write register. ``src_ready``
       does not fall for it.
   * - A search ends while the result buffer is full
     - The search holds its result until the buffer is empty.
