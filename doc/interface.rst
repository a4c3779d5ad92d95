VDSP core interface
===================

The ``vdsp`` block has two clock domains. The core domain on ``clk`` holds the whole processor, its 64-bit AXI4 master towards the memory fabric and its two 64-bit stream ports towards the image pipeline. The ring domain on ``cfg_clk`` holds the configuration ring node, through which the chip sets the reset vector and cache mode, halts and resumes the core and reads its event counters. This document gives what is seen at the ports and through the ring registers. Operations, bundle rules, latencies, the cache behaviour and the halt causes are in the VDSP core specification.

Ports
-----

The reset column gives an output's value while its domain is in reset. "any" means the value has no meaning while the matching valid is low. A value at edge k is the one sampled at that rising edge.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 8 51

   * - port
     - dir
     - width
     - domain
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 7.52 ns
   * - ``rst_n``
     - in
     - 1
     - clk
     -
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - ring clock, 40 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     -
     - ring reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 forces every clock gate on and takes both resets straight from their pins, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable, unused until scan is inserted, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - per chain
     -
     - scan chain inputs, unused until scan is inserted
   * - ``scan_out``
     - out
     - 8
     - per chain
     - 0
     - scan chain outputs, low until scan is inserted

AXI write channels
~~~~~~~~~~~~~~~~~~

All AXI ports are in the clk domain.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 59

   * - port
     - dir
     - width
     - reset
     - meaning
   * - ``m_axi_awid``
     - out
     - 2
     - any
     - 2
   * - ``m_axi_awaddr``
     - out
     - 32
     - any
     - byte address, 8-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - any
     - 0 (one beat)
   * - ``m_axi_awsize``
     - out
     - 3
     - any
     - 3 (8 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - any
     - 01 (INCR)
   * - ``m_axi_awlock``
     - out
     - 1
     - any
     - 0
   * - ``m_axi_awcache``
     - out
     - 4
     - any
     - 0011
   * - ``m_axi_awprot``
     - out
     - 3
     - any
     - 0
   * - ``m_axi_awqos``
     - out
     - 4
     - any
     - 0
   * - ``m_axi_awvalid``
     - out
     - 1
     - 0
     - write address valid
   * - ``m_axi_awready``
     - in
     - 1
     -
     - write address ready
   * - ``m_axi_wdata``
     - out
     - 64
     - any
     - write data, byte lane i for address awaddr + i
   * - ``m_axi_wstrb``
     - out
     - 8
     - any
     - byte strobes (see AXI usage)
   * - ``m_axi_wlast``
     - out
     - 1
     - any
     - 1
   * - ``m_axi_wvalid``
     - out
     - 1
     - 0
     - write data valid
   * - ``m_axi_wready``
     - in
     - 1
     -
     - write data ready
   * - ``m_axi_bid``
     - in
     - 2
     -
     - response ID, always 2
   * - ``m_axi_bresp``
     - in
     - 2
     -
     - 00 OKAY, any other value is an error
   * - ``m_axi_bvalid``
     - in
     - 1
     -
     - response valid
   * - ``m_axi_bready``
     - out
     - 1
     - 0
     - response ready

AXI read channels
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 59

   * - port
     - dir
     - width
     - reset
     - meaning
   * - ``m_axi_arid``
     - out
     - 2
     - any
     - 0 I-cache refill, 1 D-cache refill
   * - ``m_axi_araddr``
     - out
     - 32
     - any
     - byte address, 16-byte aligned on ID 0, 8-byte aligned on ID 1
   * - ``m_axi_arlen``
     - out
     - 8
     - any
     - 1 on ID 0 (two beats), 0 on ID 1
   * - ``m_axi_arsize``
     - out
     - 3
     - any
     - 3 (8 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - any
     - 01 (INCR)
   * - ``m_axi_arlock``
     - out
     - 1
     - any
     - 0
   * - ``m_axi_arcache``
     - out
     - 4
     - any
     - 0011
   * - ``m_axi_arprot``
     - out
     - 3
     - any
     - 0
   * - ``m_axi_arqos``
     - out
     - 4
     - any
     - 0
   * - ``m_axi_arvalid``
     - out
     - 1
     - 0
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     -
     - read address ready
   * - ``m_axi_rid``
     - in
     - 2
     -
     - ID of the read the beat belongs to
   * - ``m_axi_rdata``
     - in
     - 64
     -
     - read data, byte lane i for address araddr + 8 * beat + i
   * - ``m_axi_rresp``
     - in
     - 2
     -
     - 00 OKAY, any other value is an error
   * - ``m_axi_rlast``
     - in
     - 1
     -
     - last beat of the read
   * - ``m_axi_rvalid``
     - in
     - 1
     -
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - 0
     - read data ready

Stream and ring ports
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 8 49

   * - port
     - dir
     - width
     - domain
     - reset
     - meaning
   * - ``stream_in_valid``
     - in
     - 1
     - clk
     -
     - a word is offered
   * - ``stream_in_ready``
     - out
     - 1
     - clk
     - 0
     - the core has room for a word
   * - ``stream_in_data``
     - in
     - 64
     - clk
     -
     - word offered
   * - ``stream_out_valid``
     - out
     - 1
     - clk
     - 0
     - a word is offered
   * - ``stream_out_ready``
     - in
     - 1
     - clk
     -
     - the receiver takes the word
   * - ``stream_out_data``
     - out
     - 64
     - clk
     - any
     - word offered
   * - ``ring_in_valid``
     - in
     - 1
     - cfg_clk
     -
     - a ring byte is present
   * - ``ring_in_data``
     - in
     - 8
     - cfg_clk
     -
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - cfg_clk
     - 0
     - a ring byte is present
   * - ``ring_out_data``
     - out
     - 8
     - cfg_clk
     - any
     - ring byte

A transfer on a valid/ready pair takes place at a rising clock edge at which both are high.

Pin positions
~~~~~~~~~~~~~

The block's outline is its die, 3,560.64 x 1,016.82 um (3.50:1), with the origin at the south-west corner. Every port has a fixed position, so the image pipeline to the north and the memory fabric to the south can be built against it. Each pin is 0.2 um wide and reaches 0.72 um into the die. The table below gives the middle of its outer side, which lies on the die edge.

The AXI ports lie on Metal4 in the gap of the south macro row at a pitch of 1.92 um, the stream ports on Metal4 in the gap of the north row at 3.84 um, and the clocks, resets, scan and ring ports on Metal3 on the west edge at 4.2 um. Within each interface the ports follow the order of the port tables above, and bus bits run in ascending order, eastward on the north and south edges and southward on the west edge. The supply pins are the TopMetal1 stripes of the block's grid. TopMetal2 is left to the chip.

.. include:: pins.rst

Resets
------

The edges below follow from the reset synchronizers and the clock rules in the specification, section Resets. Each reset must be held low for at least three cycles of its clock. With ``scan_mode = 1`` the resets act straight from the pins and the edges below do not apply.

Core reset
~~~~~~~~~~

Let edge 1 be the first rising edge of ``clk`` at which ``rst_n`` is low.

- Transfers at edge 1 and edge 2 complete normally on every core port.
- After edge 2 every AXI valid and ready, ``stream_in_ready`` and ``stream_out_valid`` are low, so no transfer takes place from edge 3 until the release.
- After edge 3 the core logic is in reset. What this discards is listed in the specification, section Resets.

Let edge R be the first rising edge of ``clk`` at which ``rst_n`` is high again.

- The core logic leaves reset after edge R+2. No handshake output is high before that, so the earliest transfer on any core port is at edge R+3.
- ``stream_in_ready`` is high at edge R+4, since the stream-in buffer is empty. A word offered from edge R on, with ``stream_in_valid`` held high, is taken at the first edge at which ``stream_in_ready`` is high and becomes the first word that SPOP reads.
- The tag sweep follows, so the first AXI request (the I-cache refill at the reset vector) comes at least 256 cycles after edge R+2.
- ``stream_out_valid`` stays low until the program's first SPUSH.

The chip resets the AXI fabric port of this master with ``rst_n``. The slave must drop every transaction in flight when ``rst_n`` is low, because the core does not wait for the responses.

Ring reset
~~~~~~~~~~

Let edge 1 be the first rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is low. ``ring_out_valid`` is low from edge 3, so bytes sampled from edge 1 on are not forwarded, and bytes sampled from edge 3 on are dropped. After edge 3 the ring registers, the snapshot and halt-status holding registers and the snapshot toggles are at their reset values. A frame that is cut by the reset has no effect. A resume by CTRL bit 2 whose byte 5 is sampled less than three ``cfg_clk`` cycles before edge 1 may be lost, because the reset clears both ends of the resume toggle.

Let edge R be the first rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is high again. Bytes sampled up to edge R+2 are dropped. The first byte sampled at edge R+3 or later with ``ring_in_valid`` high is taken as byte 0 of a frame, so a frame that starts at edge R+3 is handled normally. The ring master must keep ``ring_in_valid`` low through edge R+2, or the tail of a frame cut by the reset is read as a new frame.

AXI usage
---------

The core uses four kinds of transaction. Every transaction has burst INCR (01), cache 0011, prot 0, qos 0 and lock 0, and every beat is 8 bytes (size 3). All addresses are cacheable and little-endian: the byte at address A is in data bits 8 * (A mod 8) + 7 to 8 * (A mod 8).

.. list-table::
   :header-rows: 1
   :widths: 28 8 6 8 50

   * - transaction
     - channel
     - ID
     - len
     - address and strobes
   * - I-cache refill
     - read
     - 0
     - 1
     - 16-byte aligned line, beat 0 holds bytes 0 to 7
   * - D-cache refill
     - read
     - 1
     - 0
     - 8-byte aligned line
   * - write-through store
     - write
     - 2
     - 0
     - store address rounded down to 8 bytes, ``wstrb`` marks the stored bytes (SB one, SH two, SW and MSW four)
   * - write-back of a dirty line (victim or DCWBI)
     - write
     - 2
     - 0
     - line address, ``wstrb`` 8'hFF

Byte lanes of ``wdata`` outside ``wstrb`` carry any value. ``wlast`` is 1 on the single beat of every write. ``rlast`` is expected on the last beat of each read. A response other than OKAY (00) on ``bresp`` or ``rresp`` is an error, and its effect is given in the specification, section Memory faults. On an I-cache refill an error on either beat counts for the whole line.

Ordering:

- At most one read on ID 0 and one on ID 1 are outstanding. The slave may return the two in any order, and a beat on ID 1 may come between the two beats on ID 0.
- Every write uses ID 2, and up to four are outstanding. The core may present W before, with or after its AW. The slave must apply and answer the writes in the order they were sent, as AXI requires for one ID.
- A read on ID 1 is sent only after every write sent before it has its response, so the slave never has to order a D-side read against a write.
- A read on ID 0 can be outstanding together with writes. Code written by the core is ordered against it only by ICINV (see Where requests meet).
- ``bready`` and ``rready`` may be low at any time, and the slave must wait for them.

After a halt:

Let cycle H be the cycle in which a halt is taken (the core is halted from cycle H + 1, and STATUS bit 0 follows within four ``cfg_clk`` cycles). From cycle H + 1 until a resume, a core reset or a ring reset, the port starts only these transactions.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - ID
     - at most
     - which
   * - 0
     - one read
     - the refill that the master took in cycle H or earlier, presented in cycle H + 1 at the latest. A refill request not yet taken is withdrawn, and the line is fetched again after the resume
   * - 1
     - three reads, one at a time
     - refills for the memory operations of the bundles in E1, E2 and E3 when the halt was taken
   * - 2
     - five writes (write-through) or three (copy-back)
     - the write that the master presents at the halt and the queued write-through stores, or the write-backs of those bundles' misses and DCWBI

Responses to transactions started earlier arrive as usual. No bound in cycles holds for the last of them, since each waits for the slave. Each starts within 24 ``clk`` cycles of cycle H or of the last cycle in which the port was busy (any valid high or any transaction outstanding), whichever is later. A port that has been idle for 24 cycles from cycle H on therefore stays idle until the core is resumed or reset. A refill request withdrawn at the halt may have cleared the valid bit of its victim way, so the halt can cost one I-cache line.

Stream
------

Stream in
~~~~~~~~~

The core buffers up to two words. ``stream_in_ready`` is high while the buffer has room. SPOP with imm12[0] = 0 reads the low 32 bits of the oldest word and leaves it in the buffer. SPOP with imm12[0] = 1 reads the high 32 bits and removes the word. Words are read in the order they arrived. The usual pattern is a SPOP of the low half followed by a SPOP of the high half.

At empty, D holds a SPOP until a word has arrived, and the program simply waits. A transfer and a removing SPOP in the same cycle both take effect. While the core is halted the buffer still takes words until it is full.

Stream out
~~~~~~~~~~

SPUSH places ``{m[mb], m[ma]}`` (m[ma] in bits 31:0) in a two-word buffer. ``stream_out_valid`` is high while the buffer holds a word, and the oldest word stays on ``stream_out_data`` until it is taken. Words leave in the order they were pushed. At full, D holds a SPUSH until a word has been taken. A word taken and a SPUSH in the same cycle both take effect. While the core is halted the buffer still drains.

A SPOP or SPUSH in every bundle moves two words in three cycles. A SPOP or SPUSH whose predicate is false changes nothing, but it may still wait at empty or full like a true one. Tests must not rely on it passing an empty or full buffer.

Configuration ring
------------------

Frames
~~~~~~

The ring is a byte-wide loop through the chip's blocks. A frame is six bytes with ``ring_in_valid`` high on consecutive ``cfg_clk`` cycles. A cycle with ``ring_in_valid`` low restarts framing, so a frame cut short has no effect. Its bytes up to the cut are forwarded as in a whole frame. The byte after byte 5 of a frame is byte 0 of the next, so frames may follow each other directly.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - contents
   * - 0
     - node ID, 8'h5D for this block
   * - 1
     - bit 7 write (1) or read (0), bits 6:0 register address
   * - 2 to 5
     - data, bits 7:0 in byte 2 up to bits 31:24 in byte 5

Every byte, with its valid, is forwarded: a byte sampled on ``ring_in`` at edge k is on ``ring_out`` at edge k+2. Frames for other node IDs pass unchanged. A read frame for 8'h5D is answered by replacing its four data bytes with the register's value, taken one edge after ``ring_in`` is sampled for byte 1 (edge k+1 for byte 1 sampled at edge k). A write frame for 8'h5D passes unchanged, and the register takes its data one edge after ``ring_in`` is sampled for byte 5. Writes to read-only registers are ignored.

Registers
~~~~~~~~~

Reset values are those after a ring reset. A core reset changes none of them, apart from the STATUS bits that follow the core.

.. list-table::
   :header-rows: 1
   :widths: 7 16 8 14 55

   * - addr
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5644_5350
     - block identifier
   * - 0x01
     - CTRL
     - RW
     - 0
     - halt, cache mode and resume (below)
   * - 0x02
     - RESET_VECTOR
     - RW
     - 0
     - address of the first bundle after a core reset, bits 1:0 read 0
   * - 0x03
     - STATUS
     - RO
     - 0x0000_0400
     - halt, flags and snapshot state (below)
   * - 0x04
     - HALT_ADDR
     - RO
     - 0
     - bundle address of the last halt
   * - 0x05
     - SNAPSHOT
     - WO
     -
     - a write requests a snapshot of every counter, reads 0
   * - 0x06
     - CYCLES
     - RO
     - 0
     - snapshot of the cycle counter
   * - 0x07
     - BUNDLES
     - RO
     - 0
     - snapshot of the bundle counter
   * - 0x08
     - MACS
     - RO
     - 0
     - snapshot of the multiply-accumulate counter
   * - 0x09
     - IMISSES
     - RO
     - 0
     - snapshot of the I-cache refill counter
   * - 0x0A
     - DMISSES
     - RO
     - 0
     - snapshot of the D-cache refill counter
   * - 0x0B
     - STALLS
     - RO
     - 0
     - snapshot of the stall counter
   * - other
     -
     -
     - 0
     - read 0, writes ignored

The STATUS reset value assumes the core is running. Bit 11 shows the core's own reset state.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 14 76

   * - bit
     - name
     - meaning
   * - 0
     - halt
     - 1 stops issue at the next bundle boundary with cause RING, 0 resumes a ring halt
   * - 1
     - copy_back
     - D-cache mode, 0 write-through, 1 copy-back, sampled by the core only while it is in reset or halted
   * - 2
     - resume
     - writing 1 resumes a HALT_OP halt at the next bundle, reads 0
   * - 31:3
     -
     - read 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 10 62

   * - bit
     - name
     - reset
     - meaning
   * - 0
     - halted
     - 0
     - the core is halted now, 0 while it runs or is in reset. With CTRL bit 0 = 1 through a core reset it reads 1 from the first cycle after the reset, during the tag sweep
   * - 7:4
     - cause
     - 0
     - cause of the last halt (causes table of the specification), kept through a resume and a core reset
   * - 8
     - nx
     - 0
     - the core's sticky NX flag
   * - 9
     - write_error
     - 0
     - the core's write error flag
   * - 10
     - snapshot_ready
     - 1
     - no snapshot request is pending
   * - 11
     - core_reset
     - live
     - the core logic is in reset
   * - others
     -
     - 0
     - read 0

Bits 0, 8, 9 and 11 follow the core through synchronizers and show a change within four ``cfg_clk`` cycles. The cause and HALT_ADDR are loaded when a halt is taken, before bit 0 rises, so a read after bit 0 reads 1 returns the new values. The flags are cleared by a core reset and by RDSTAT with imm12[0] = 1. When a flag is set and cleared in the same cycle, it stays set.

Counters and snapshots
~~~~~~~~~~~~~~~~~~~~~~

The counters are 32 bits, wrap, and are reset by the core reset. They cannot be read directly. A write to SNAPSHOT clears STATUS bit 10 and, within four ``clk`` cycles of the write, copies every counter into its holding register in one ``clk`` cycle. Bit 10 is then set again. Counter registers must be read only while bit 10 is 1. A SNAPSHOT write while bit 10 is 0 is ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - counter
     - counts
   * - CYCLES
     - every ``clk`` cycle from the one after the core logic leaves reset, including the tag sweep, stalls and halts
   * - BUNDLES
     - bundles that enter E1, whatever their predicates. An illegal bundle and one with a fetch fault never enter E1 and are not counted
   * - MACS
     - 2 for every MAC with a true predicate that enters E1
   * - IMISSES
     - I-cache refills sent on AXI (ID 0), counted when the master takes the request
   * - DMISSES
     - D-cache refills sent on AXI (ID 1)
   * - STALLS
     - cycles of the global stall (D-cache miss, ICINV and DCWBI waits)

Halt and resume
~~~~~~~~~~~~~~~

A write of CTRL bit 0 = 1 reaches the core through a synchronizer, so the bundle at which the core stops is not fixed relative to the frame. HALT_ADDR gives it. A write of bit 0 = 0 resumes at that bundle. A write of bit 2 = 1 resumes a HALT_OP halt at the bundle after the HALT. If bit 0 is 1 at that time, the core stops again at the next bundle boundary with cause RING, before any bundle issues, so HALT_ADDR is the bundle after the HALT. A resume is ignored while the core runs and after ILLEGAL or a fault, which only a core reset clears. With bit 0 = 1 during a core reset the core stops before its first bundle, with cause RING and HALT_ADDR equal to the reset vector.

A write of RESET_VECTOR or of CTRL bit 1 must not end in the two ``cfg_clk`` cycles before ``rst_n`` is released. One that ends earlier is used at the next start, and a later one, during a halt before the first bundle too, waits for the next core reset. A write of CTRL bit 1 also takes effect while the core is halted, including the write that resumes it.

While the core is halted it starts no I-cache refill, so no read on ID 0 starts later than the first cycle after the halt is taken. What the AXI port can still show after a halt is given in section AXI usage, and what a power manager can rely on in the integration notes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - load and an older store to the same bytes
     - The load returns the store's bytes, whether the store is still in the store buffer, in the write queue or already in memory.
   * - D-cache read miss and queued write-through stores
     - The refill is sent only after the queue is empty and every write has its response, so it returns memory with every older store in it.
   * - fill and the two younger accesses behind the miss
     - They read the macros again after the fill and see the line as filled. A store waiting in the store buffer is written before the victim is chosen and is never lost.
   * - two stores to one address
     - Memory and cache end with the younger store's bytes. Write-through stores go out in program order on ID 2.
   * - ICINV and older stores or write-backs
     - ICINV waits until the store buffer and write queue are empty and every write has its response, then invalidates the set in both ways, drops any I-cache refill in flight and fetches the next bundle again. Code stored before the ICINV is then fetched from memory. In copy-back mode the stored lines must first be written back with DCWBI.
   * - I-cache refill and stores without ICINV
     - The order is free: code at a stored address may execute in its old or its new form.
   * - DCWBI and older stores to its line
     - The write-back includes them. In write-through mode the queued stores go out as usual and the line is only invalidated.
   * - victim choice
     - Free. Tests must not depend on which way a fill replaces, nor on exact IMISSES, DMISSES and STALLS counts where a fill can evict a line that the program uses again.
   * - two writers of one register in one bundle
     - The higher-priority writer's result remains (specification, section Bundles).
   * - two taken branches or jumps in one bundle
     - I0's target is taken, and the other operations of the bundle complete (specification, section Bundles).
   * - taken branch inside a loop body
     - A target inside the body keeps the loop with the branching iteration's count, a target outside clears it (specification, section Hardware loop).
   * - SPOP at empty, SPUSH at full
     - The operation waits in D until a word or an entry is available (section Stream).
   * - stream transfer and SPOP or SPUSH in one cycle
     - Both take effect.
   * - ring frame during a core reset
     - Handled normally. Reads return the held values, STATUS bit 11 reads 1 and writes take effect.
   * - snapshot during a core reset
     - Taken normally, with every counter at 0.
   * - core reset during a ring counter read
     - The read returns the whole last snapshot, because the holding registers are reset only by the ring reset.
   * - snapshot during a ring reset
     - The request is dropped. After the reset STATUS bit 10 is 1 and the counter registers read 0.
   * - ring frame during a ring reset
     - Dropped. The registers are at their reset values afterwards, whatever the frame wrote (section Ring reset).
   * - access in the first cycle after the core reset ends
     - No transfer before edge R+3, and a word held on stream in is taken and read first (section Core reset).
   * - access in the first cycle after the ring reset ends
     - A frame from edge R+3 on is handled normally, and earlier bytes are dropped (section Ring reset).
   * - ring halt and HALT in flight together
     - The earlier stop wins. A HALT that issues first halts with HALT_OP, and a later resume meets the ring halt and stops with RING.
   * - RDSTAT and the NX flag of an older load
     - RDSTAT waits for every older load and returns its flag. A load in the same bundle is not seen.
   * - RDSTAT and a write error
     - A write response that arrives after the RDSTAT issues is not seen by it.
