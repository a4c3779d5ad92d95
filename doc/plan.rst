VDSP core specification
=======================

The VDSP core is the four-issue VLIW media DSP of the machine-vision camera SoC. It is hardened as one flat block (top module ``vdsp``) in IHP SG13G2 at 133 MHz (7.52 ns) and sits between the image pipeline to the north and the memory fabric to the south. Every cycle it can issue a bundle of up to four 32-bit operations to two integer pipes (I0, I1) and two media pipes (M0, M1). The integer pipes follow RV32I and add predicate compares, moves between the register files, media loads and stores, stream access, a zero-overhead hardware loop and cache maintenance. The media pipes work on two signed 16-bit lanes and accumulate products into 40-bit lane accumulators. Code and data come from an 8 KB two-way I-cache and a 4 KB two-way D-cache, refilled through a 64-bit AXI4 master. A 64-bit valid/ready stream in each direction connects the core to the image pipeline, and a byte-wide configuration ring sets the reset vector and cache mode, halts the core and reads its event counters.

The packing flag, predication, non-excepting loads and SIMD media pipes follow the FR500 family, described in "FR500 VLIW-architecture High-performance Embedded Microprocessor" (sections FR500 hardware and FR500 software) and in "VLIW Processor Core for System on a Chip (SOC)". The encoding is our own. Ports, bus protocols, ring registers and the outcome of requests that meet on one resource are specified in the VDSP core interface document. The findings that shaped the rules below are listed in the VDSP core design review.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``vdsp_fetch``
     - next fetch address, fetch buffer of eight operations, hardware loop control
   * - ``vdsp_icache``
     - I-cache tags, way select, refill
   * - ``vdsp_align``
     - bundle end, bundle rules, steering to the four pipes
   * - ``vdsp_decode``
     - decode, interlocks, bypass selects, issue, halt and status
   * - ``vdsp_irf``, ``vdsp_mrf``
     - integer file (4 read, 2 write ports), media file (4 read, 3 write ports)
   * - ``vdsp_ipipe`` (two)
     - integer ALU, compares, branch resolve, address generation
   * - ``vdsp_mpipe`` (two)
     - SIMD add and shift, multiply-accumulate, extract, four accumulators each
   * - ``vdsp_lsu``, ``vdsp_dcache``
     - loads, stores, store buffer, write queue, miss control
   * - ``vdsp_axi``
     - AXI master, arbitration of I-refill, D-refill, write queue and write-back
   * - ``vdsp_stream``
     - stream in and out buffers
   * - ``vdsp_ring``, ``vdsp_counters``
     - configuration ring node, event counters and snapshots
   * - wrappers
     - ``vdsp_sram_256x64``, ``vdsp_sram_256x48``, ``vdsp_clock_gate``, ``vdsp_sync``, ``vdsp_reset_sync``

Operations
----------

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - file
     - registers
     - width
     - notes
   * - integer
     - x0 to x31
     - 32
     - x0 reads 0 and ignores writes
   * - media
     - m0 to m(MEDIA_REGS-1)
     - 32
     - lane 0 is bits 15:0, lane 1 is bits 31:16
   * - predicate
     - p0 to p7
     - 1
     - p0 reads 1 and is never written
   * - accumulator
     - a0 to a7
     - 2 x 40
     - one signed 40-bit value per lane, a0 to a3 in M0, a4 to a7 in M1

``MEDIA_REGS`` may be 16 to 32. It was planned at 32 and is set to 16 after the first synthesis (section Measured area), so the media registers are m0 to m15. After a core reset the register contents are not defined, except x0 and p0, so programs write a register before reading it.

Operation word
~~~~~~~~~~~~~~

Every operation is 32 bits. Bit 31 (``E``) ends the bundle and bits 30:28 (``P``) name the predicate. An operation whose predicate is 0 changes nothing. It has no register, predicate, accumulator, memory, stream, loop or halt effect and no fault, and a memory operation makes no cache access.

If bits 27:26 are ``2'b11`` the operation is in U format. Otherwise the opcode is bits 27:22 (0x00 to 0x2F) and the operands sit in bits 21:0. Immediates are sign-extended, and bits that a format does not use are ignored.

.. list-table:: Formats
   :header-rows: 1
   :widths: 10 90

   * - format
     - fields
   * - U
     - bit 25 selects LUI (0) or AUIPC (1), rd 24:20, imm20 19:0
   * - R
     - rd 21:17, rs1 16:12, rs2 11:7, funct 3:0
   * - I
     - rd 21:17, rs1 16:12, imm12 11:0
   * - L
     - rd 21:17, rs1 16:12, nx 11, imm11 10:0
   * - S
     - rs2 21:17 (data), rs1 16:12 (base), imm12 11:0
   * - B
     - rs1 21:17, rs2 16:12, imm12 11:0
   * - J
     - rd 21:17, imm17 16:0
   * - PC
     - rs1 21:17, rs2 16:12, pd 11:9, pn 8:6, cond 5:3
   * - M
     - md 21:17, ma 16:12, mb 11:7
   * - MS
     - md 21:17, ma 16:12, sh 3:0
   * - AC
     - acc 21:19, ma 16:12, mb 11:7
   * - EX
     - md 21:17, acc 16:14, sh 5:0

LUI writes ``imm20 << 12`` to x[rd]. AUIPC writes the address of the AUIPC operation plus ``imm20 << 12``. Both are integer-class operations.

Opcodes
~~~~~~~

The class decides the pipe: I for the integer pipes, M for the media pipes. Operations marked mem use the single memory slot of the bundle. The last column gives the media-register reads that bundle rule 4 counts.

.. list-table::
   :header-rows: 1
   :widths: 6 9 8 6 63 8

   * - hex
     - name
     - class
     - fmt
     - operation
     - m reads
   * - 00
     - NOP
     - I
     -
     - nothing
     - 0
   * - 01
     - OP
     - I
     - R
     - funct 0 ADD, 1 SUB, 2 SLL, 3 SLT, 4 SLTU, 5 XOR, 6 SRL, 7 SRA, 8 OR, 9 AND (RV32I, shift by rs2[4:0]). Funct 10 to 15 is illegal.
     - 0
   * - 02
     - ADDI
     - I
     - I
     - x[rd] = x[rs1] + imm12
     - 0
   * - 03
     - SLTI
     - I
     - I
     - signed compare with imm12
     - 0
   * - 04
     - SLTIU
     - I
     - I
     - imm12 sign-extended, then compared unsigned
     - 0
   * - 05
     - XORI
     - I
     - I
     -
     - 0
   * - 06
     - ORI
     - I
     - I
     -
     - 0
   * - 07
     - ANDI
     - I
     - I
     -
     - 0
   * - 08
     - SLLI
     - I
     - I
     - shift amount imm12[4:0]
     - 0
   * - 09
     - SRLI
     - I
     - I
     - shift amount imm12[4:0]
     - 0
   * - 0A
     - SRAI
     - I
     - I
     - shift amount imm12[4:0]
     - 0
   * - 0B
     - LB
     - I mem
     - L
     - load byte, sign-extended, from x[rs1] + imm11
     - 0
   * - 0C
     - LH
     - I mem
     - L
     - load halfword, sign-extended, 2-byte aligned
     - 0
   * - 0D
     - LW
     - I mem
     - L
     - load word, 4-byte aligned
     - 0
   * - 0E
     - LBU
     - I mem
     - L
     - load byte, zero-extended
     - 0
   * - 0F
     - LHU
     - I mem
     - L
     - load halfword, zero-extended, 2-byte aligned
     - 0
   * - 10
     - MLW
     - I mem
     - L
     - m[rd] = word, 4-byte aligned (integer-class media writer)
     - 0
   * - 11
     - SB
     - I mem
     - S
     - store x[rs2][7:0] to x[rs1] + imm12
     - 0
   * - 12
     - SH
     - I mem
     - S
     - store x[rs2][15:0], 2-byte aligned
     - 0
   * - 13
     - SW
     - I mem
     - S
     - store x[rs2], 4-byte aligned
     - 0
   * - 14
     - MSW
     - I mem
     - S
     - store m[bits 21:17], 4-byte aligned (integer-class media reader)
     - 1
   * - 15
     - BEQ
     - I
     - B
     - branch if x[rs1] == x[rs2]
     - 0
   * - 16
     - BNE
     - I
     - B
     -
     - 0
   * - 17
     - BLT
     - I
     - B
     - signed
     - 0
   * - 18
     - BGE
     - I
     - B
     - signed
     - 0
   * - 19
     - BLTU
     - I
     - B
     - unsigned
     - 0
   * - 1A
     - BGEU
     - I
     - B
     - unsigned
     - 0
   * - 1B
     - JAL
     - I
     - J
     - x[rd] = address of the first operation after this bundle, jump to the JAL address + imm17 * 4
     - 0
   * - 1C
     - JALR
     - I
     - I
     - x[rd] = address of the first operation after this bundle, jump to (x[rs1] + imm12) & ~3
     - 0
   * - 1D
     - PCMP
     - I
     - PC
     - c = cond(x[rs1], x[rs2]) with cond 0 EQ, 1 NE, 2 LT, 3 GE, 4 LTU, 5 GEU. Then p[pd] = c if pd != 0 and p[pn] = !c if pn != 0. Cond 6 or 7 and pd == pn != 0 are illegal.
     - 0
   * - 1E
     - MTM
     - I
     - I
     - m[rd] = x[rs1] (integer-class media writer)
     - 0
   * - 1F
     - MFM
     - I
     - I
     - x[rd] = m[bits 16:12] (integer-class media reader)
     - 1
   * - 20
     - SPOP
     - I mem
     - I
     - m[rd] = low word of the stream-in head if imm12[0] = 0 (the word stays), high word if imm12[0] = 1 (the word is removed) (integer-class media writer)
     - 0
   * - 21
     - LOOP
     - I
     - I
     - start a hardware loop of x[rs1] iterations over imm12[7:0] lines (0 lines is illegal)
     - 0
   * - 22
     - ICINV
     - I mem
     - I
     - invalidate the I-cache set of x[rs1] + imm12 in both ways
     - 0
   * - 23
     - DCWBI
     - I mem
     - I
     - write back if dirty, then invalidate, the D-cache line holding x[rs1] + imm12
     - 0
   * - 24
     - RDSTAT
     - I
     - I
     - x[rd] = {30'b0, write error flag, sticky NX flag}, both flags cleared after the read if imm12[0] = 1
     - 0
   * - 25
     - HALT
     - I
     -
     - stop after this bundle, cause HALT_OP
     - 0
   * - 26
     - ADDH
     - M
     - M
     - md.lane = ma.lane + mb.lane, wrapping
     - 2
   * - 27
     - SUBH
     - M
     - M
     - md.lane = ma.lane - mb.lane, wrapping
     - 2
   * - 28
     - SLLH
     - M
     - MS
     - md.lane = ma.lane shifted left by sh
     - 1
   * - 29
     - SRLH
     - M
     - MS
     - logical shift right by sh
     - 1
   * - 2A
     - SRAH
     - M
     - MS
     - arithmetic shift right by sh
     - 1
   * - 2B
     - MAC
     - M
     - AC
     - acc.lane = (acc.lane + sext(ma.lane) * sext(mb.lane)) mod 2^40
     - 2
   * - 2C
     - ACLR
     - M
     - AC
     - both lanes of acc = 0
     - 0
   * - 2D
     - EXT
     - M
     - EX
     - md.lane = saturated, rounded acc.lane >> sh (below). sh > 39 is illegal.
     - 0
   * - 2E
     - SPUSH
     - M mem
     - M
     - push {m[mb], m[ma]} to stream out, m[ma] in bits 31:0 (md is ignored)
     - 2
   * - 2F
     - MMOV
     - M
     - M
     - md = ma
     - 1

The opcode space 0x00 to 0x2F is fully used and the U format covers the rest, so an illegal operation is always an illegal funct, cond, predicate pair, loop size, extract shift or media register field. Branch targets are the address of the branch operation plus ``imm12 * 4``.

EXT takes each lane as a signed 40-bit value ``v``. If ``sh > 0`` then ``v = floor((v + 2^(sh-1)) / 2^sh)``, which rounds half up. The lane result is ``v`` clamped to -32768 to 32767. Loads and stores are little-endian and every address is cacheable.

Bundles
-------

A bundle is the operations from the current address up to and including the first with ``E = 1``, counted in bundle order from slot 0. It may cross a 16-byte line, except at the end of an active loop body.

Steering
~~~~~~~~

- Integer-class operations go to I0, then I1, in bundle order.
- Accumulator operations (MAC, ACLR, EXT) go to the pipe that owns the accumulator: a0 to a3 to M0, a4 to a7 to M1.
- Other media-class operations then fill the free media pipe, M0 first, in bundle order.

Illegal bundles
~~~~~~~~~~~~~~~

A bundle that breaks any of these rules halts the core with cause ILLEGAL and the bundle's address, and changes nothing. The rules are checked on every bundle, including operations whose predicate turns out false.

1. No ``E`` bit within four operations.
2. More than two integer-class or more than two media-class operations.
3. More than one mem operation (loads, stores, MLW, MSW, SPOP, ICINV, DCWBI, SPUSH).
4. More than four media-register reads in all (the "m reads" column), or more than one integer-class media reader (MSW, MFM). With one integer-class media reader, the media operation steered to M1 may read at most one media register.
5. More than one integer-class media writer (MLW, MTM, SPOP).
6. Two accumulator operations for one media pipe.
7. An illegal funct, a PCMP with cond 6 or 7 or with pd == pn != 0, a LOOP of 0 lines, an EXT with sh > 39, or a media register field at or above ``MEDIA_REGS`` in a field that the operation uses.
8. A LOOP, HALT or ICINV together with another control operation (branches, JAL, JALR, LOOP, HALT, ICINV).
9. A bundle that runs past the last operation of an active loop body.

Rule 4 follows from the media file's ports. It has four read ports, two for each media pipe, and an integer-class reader takes M1's second port. {MSW m7, MAC a4 m1 m2} reads three registers, but both need M1's second port, so it is illegal. The media file has three write ports, one per media pipe and one for loads, and rule 5 keeps the load port to one writer.

Reads and writes within a bundle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every operand of a bundle is read before any result of that bundle is written. When two operations of one bundle with true predicates write the same register, one result remains:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - winner
   * - integer
     - I1 over I0
   * - predicate
     - I1 over I0
   * - media
     - the integer-class writer (MLW, MTM, SPOP) over M1, and M1 over M0

The bypass network, the register files and the model follow the same order, so a later reader sees only the winner, even when the loser's result would be ready earlier.

When both integer pipes take a branch or jump in one bundle, I0 (the earlier operation) sets the target. The other operations of the bundle still complete, including the link write of a JAL or JALR in I1.

Hardware loop
-------------

LOOP sets up one level of zero-overhead loop over whole 16-byte lines. The body starts at ``start``, the 16-byte line after the line that holds the LOOP, and ends at ``end = start + 16 * lines - 1``, with ``lines`` taken from imm12[7:0]. When the LOOP reaches E1 with a true predicate, the count is x[rs1], taken as unsigned:

- Count 0 clears the loop, and execution continues at ``start + 16 * lines``.
- Any other count sets the loop with ``remaining = count``, and execution continues at ``start``.

Either way the LOOP redirects the front end like a taken branch, once. Operations after the LOOP's bundle in its own line are skipped.

When sequential execution passes from the last operation of the body (at ``end - 3``) to the next address, the front end continues at ``start`` and decrements ``remaining`` if it is greater than 1. With ``remaining = 1`` the loop becomes inactive and execution falls out to ``end + 1``. The body therefore runs ``count`` times. The last bundle of the body must end exactly at ``end - 3`` (bundle rule 9).

A taken branch or jump whose target lies outside ``[start, end]`` clears the loop. A target inside keeps it, with the remaining count of the iteration that branched. The front end has usually fetched past the wrap by then, so every fetched line carries a 3-bit wrap sequence tag and the front end restores the count of the branching iteration from it. For example, with count 3 and one taken branch to ``start`` in the second pass, the body is entered four times. A LOOP while a loop is active replaces it. The loop state is kept while the core is halted and cleared by a core reset.

The shortest body is one line. A loop of full bundles runs one bundle per cycle with no lost cycle at the wrap, because the front end selects ``start`` in P as the next fetch address after the line that holds ``end``.

Pipeline and latencies
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - stage
     - integer pipes I0, I1
     - media pipes M0, M1
     - front end
   * - P
     -
     -
     - next fetch address (sequential, loop, redirect) to the I-cache macros
   * - F1
     -
     -
     - I-cache tag and data read, outputs registered at the macro pins
   * - F2
     -
     -
     - tag compare, way select, fetch buffer
   * - A
     -
     -
     - bundle end, bundle rules, steering
   * - D
     - decode, register read, interlocks, bypass selects, issue
     - same
     -
   * - E1
     - ALU, compare, branch resolve, address generation
     - SIMD add and shift, Booth recoding, three carry-save levels (nine rows to three vectors)
     -
   * - E2
     - D-cache tag and data read, outputs registered, predicate write
     - last carry-save level beside the accumulator read, 40-bit accumulate, extract shift by multiples of 8
     -
   * - E3
     - tag compare, way select, load align
     - rest of the extract shift (0 to 7), rounding, saturation
     -
   * - W
     - register write
     - register write
     -

On cache hits P reads one line a cycle, and F2 appends it to the fetch buffer of eight operations, from which A offers one bundle a cycle. P holds a line back only when the buffer and the lines in F1 and F2 would leave no room for it once D has taken its bundles of the next three cycles. Bundles whose end is in the buffer count with their size. A bundle not yet seen whole counts with the operations already buffered plus one, or with the size of the bundle before it (after the head bundle, also that of the last bundle offered) if that is larger, and with at least two. After a cycle in which D held its bundle, nothing is counted. A line that does not fit when it reaches F2 is dropped and read again in the next cycle, unless D holds its bundle. Runs of bundles of one size on cache hits thus issue one bundle a cycle for every size and start word, after at most one cycle of start-up loss (testbench run workload, fetch rate: 16 bundles take 17 cycles, 18 for bundles of two operations from word 1 or 3). Code that mixes sizes can lose cycles where the count of a bundle not yet seen whole is too high: P then reads a line that does not fit when it reaches F2, and the buffer runs dry while the line is read again. For sizes 3, 4, 1 repeated from word 2 of a line, three bundles issue in five cycles (a probe of the fetch rate sequence with mixed sizes on the release 1.2 RTL, outside the testbench: 32 bundles take 53 cycles from word 2 or 3, 33 from word 0 or 1; sizes 4, 4, 1 take 41 to 45 cycles from every start word, sizes 2, 4 take 47 or 49 from word 1 or 3).

A bundle issues when it enters E1. Every register result is written in W, and results bypass from the E1, E2 and E3 stage registers and from W. Accumulators are read and written only in E2 (MAC and ACLR write, MAC and EXT read), and each pipe holds one operation a stage, so a younger MAC never races an older EXT. The table gives the issue distance, the number of cycles from the issue of a producer to the earliest issue of a consumer.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - producer to consumer
     - result at
     - issue distance
   * - integer ALU, LUI, AUIPC, PCMP, MTM, MFM, SPOP, RDSTAT, link of JAL and JALR, to any reader
     - end of E1
     - 1
   * - ADDH, SUBH, SLLH, SRLH, SRAH, MMOV to any reader
     - end of E1
     - 1
   * - load or MLW (hit) to any reader
     - end of E3
     - 3
   * - EXT to any reader
     - end of E3
     - 3
   * - MAC or ACLR to a MAC or EXT of the same accumulator
     - end of E2
     - 1
   * - MAC to a reader of the EXT that follows it
     -
     - 4
   * - taken branch, JAL, JALR or LOOP to the target bundle
     - E1
     - 6 (five lost cycles), 7 when the target bundle runs into the next line. LOOP targets start a line and keep 6.

The integer pipes apply the zero a operand of LUI and AUIPC and every immediate b operand in D, so an E1 operand passes only the bypass select. A PCMP result is registered in its pipe at the end of E1, and the predicate file takes it one cycle later. Until then every predicate read sees the registered result over the file, I1 over I0, so the issue distance stays 1.

The requirements allow seven cycles from a MAC to a dependent operation and six from a load hit, against 4 and 3 here. D holds a bundle until every register, predicate and accumulator operand is available. D also holds a bundle for the store buffer and write queue (see Memory system), for a SPOP with the stream-in buffer empty and a SPUSH with the stream-out buffer full (see the interface document, section Stream), and holds a RDSTAT until every older load and MLW has left W, so that RDSTAT sees their NX flags.

The global stall freezes every stage register from P to W. It is raised by a D-cache miss and by the waits of ICINV and DCWBI. An I-cache miss stalls only the front end.

Memory system
-------------

Caches
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - instance
     - macro
     - contents
   * - I-cache data, way 0 low and high, way 1 low and high
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, four
     - 8 KB, two ways, 16-byte lines, 256 sets
   * - I-cache tag
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - per way a 20-bit tag and valid
   * - D-cache data, way 0 and way 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, two
     - 4 KB, two ways, 8-byte lines, 256 sets
   * - D-cache tag
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - per way a 21-bit tag, valid and dirty

The I-cache indexes with address bits 11:4 and tags with bits 31:12. The D-cache indexes with bits 10:3 and tags with bits 31:11. Each macro sits behind its wrapper (``vdsp_sram_256x64``, ``vdsp_sram_256x48``), which ties the BIST inputs low and ``A_DLY`` high. The macros have one port, so a read and a write never share a cycle. The victim way comes from a free-running way counter, so no per-set state is written on a hit.

The D-cache runs in write-through (CTRL bit 1 = 0) or copy-back (1) mode. In write-through mode a store hit updates the line and every store also goes to memory, and a store miss does not allocate. In copy-back mode a store miss allocates the line like a load miss and the store then marks it dirty.

Store buffer
~~~~~~~~~~~~

A store reads the tag in E2 and compares it in E3, then waits in a one-entry store buffer until it can write the data macro. The buffer drains only in a cycle whose E2 makes no D-cache access, and a copy-back drain writes the dirty bit (through the bit mask) in the same cycle. D counts the stores in E1 to E3 and holds a load or store while those stores and the buffer could overflow it. A load compares its address with the buffer and takes the buffered bytes.

Write queue
~~~~~~~~~~~

In write-through mode every store also enters a four-entry write queue, which drains as up to four outstanding AXI writes on ID 2. D holds a store unless the queue has room for it and for every earlier store that has issued and not yet entered the queue. Without the second part, stores already in E1 to E3 could overflow a queue that is held full by a slow write channel.

Miss stall and replay
~~~~~~~~~~~~~~~~~~~~~

A D-cache miss is found in E3 and registered, and that register raises the global stall from the next cycle. The missed access moves on to W in that cycle, together with the two younger bundles behind it. The controller then works in this order:

1. It drains the store buffer in the first stall cycle, so that a buffered store is never lost to the fill.
2. It picks the victim and reads it. A dirty victim in copy-back mode is written back on ID 2.
3. It sends the refill read on ID 1 once the write queue is empty and every write sent before has its response.
4. It writes the line into the data and tag macros, and the refill data into the result register of the load in W.
5. It repeats the macro reads of the two younger accesses in E2 and E3, because the fill can replace the line they read, and then releases the stall.

At most one I-cache refill and one D-side read are outstanding, so no ordering between the AXI read and write channels is relied on. An I-cache miss refills one 16-byte line (two beats on ID 0) and stalls only the front end. While the core is halted no refill starts (see Faults and halt, Port activity after a halt).

Cache maintenance
~~~~~~~~~~~~~~~~~

ICINV raises the global stall until the store buffer and write queue are empty and every AXI write, write-backs included, has its response. It then clears the valid bits of both ways in the set (a bit-masked tag write), discards any I-cache refill in flight, and execution continues at the next bundle, which is fetched again. In copy-back mode the stores that wrote the code are still in the D-cache, so a program writes those lines back with DCWBI before the ICINV.

DCWBI takes effect after every older store, including one still in the store buffer. If the line is present and dirty it is written back on ID 2 and the global stall holds until the write response. The line is then invalidated. In write-through mode DCWBI only invalidates, and queued stores still go out in order.

A new cache mode takes effect only at a core reset or halt (interface document, register CTRL). A mode change with dirty lines in the D-cache is not defined, so a program writes back every written line before the mode is changed.

Memory faults
~~~~~~~~~~~~~

- A misaligned excepting load (LH, LHU, LW, MLW) or store (SH, SW, MSW) halts with LOAD_FAULT or STORE_FAULT. It is found in E1, and the bundle and every younger one change nothing.
- A non-excepting load (nx = 1) that is misaligned or whose refill answers with an error writes 0, sets the sticky NX flag and does not allocate the line.
- An excepting load whose refill answers with an error halts with LOAD_FAULT.
- A write response error sets the write error flag and does not halt. A copy-back store miss whose refill answers with an error is treated the same way: the store is dropped, the line is not allocated and the write error flag is set.
- An I-cache refill that answers with an error on either beat does not fill the line. Only when issue reaches an operation of that line does the core halt, with FETCH_FAULT and that bundle's address, so an error on a line that is fetched but never issued has no effect.

Faults and halt
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 15 37 18 24

   * - code
     - cause
     - taken when
     - halt address
     - effect
   * - 0
     - RUNNING
     - no halt since the ring reset
     -
     -
   * - 1
     - HALT_OP
     - HALT with a true predicate
     - the HALT bundle
     - the bundle completes, a ring resume continues at the next bundle
   * - 2
     - ILLEGAL
     - the bundle breaks a bundle rule
     - that bundle
     - the bundle changes nothing
   * - 3
     - LOAD_FAULT
     - misaligned excepting load, or an error response to its refill
     - that bundle
     - the bundle and younger change nothing
   * - 4
     - STORE_FAULT
     - misaligned SH, SW or MSW
     - that bundle
     - the bundle and younger change nothing
   * - 5
     - FETCH_FAULT
     - issue reaches an operation of a line whose refill failed
     - that bundle
     - the bundle changes nothing
   * - 6
     - RING
     - CTRL bit 0 written to 1
     - the next bundle
     - issue stops at a bundle boundary

After any halt no new bundle issues, and the older bundles already issued complete. A HALT_OP halt ends with a ring resume, and a ring halt ends when CTRL bit 0 is written to 0. After ILLEGAL and the three faults only a core reset restarts the core. Between bundles the oldest cause wins. Within one bundle FETCH_FAULT comes before ILLEGAL, ILLEGAL before LOAD_FAULT and STORE_FAULT, and each of these before HALT_OP.

A ring halt that is requested after a core reset before the first bundle has reached D stops the core at once, with cause RING and the reset vector as its address. With CTRL bit 0 = 1 through the core reset this is the first cycle after the core logic leaves reset, and the tag sweep still runs. A RESET_VECTOR write made during such a halt is not used until the next core reset. If the first refill after the reset is already on its way when the ring halt comes, that refill completes, and its first bundle also halts in D in the usual way, at the same address.

Port activity after a halt
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core starts no I-cache refill while it is halted, whatever the cause. A line that misses in F2 while the core is halted stays in P, as after any miss, and is fetched again after the resume, when its refill goes out as usual. A refill request that the AXI master has not taken when the halt is taken is withdrawn in the first halted cycle, and its line is fetched again after the resume in the same way. IMISSES counts a refill when the master takes it.

Let cycle H be the cycle in which the halt is taken, so that the core is halted from cycle H + 1. From cycle H + 1 on, until a resume, a core reset or a ring reset, the AXI port shows only these transactions.

- At most one read on ID 0: the refill whose request the master took in cycle H or earlier. Its AR is presented in cycle H + 1 at the latest. It completes and fills its line.
- The D-side transactions of the bundles that issued before the halt, at most one memory operation in each of E1, E2 and E3. They start at most three reads on ID 1, one at a time, and at most five writes in write-through mode (the one that the master presents and the four that the write queue holds or has room reserved for) or three write-backs in copy-back mode.
- The responses of transactions that started before cycle H + 1.

No bound in cycles holds for the last of them, because each D-side transaction waits for the slave. The core starts each within 24 cycles of cycle H or of the last cycle with a valid high or a transaction outstanding, whichever is later (see the interface document, section AXI usage). IMISSES does not change from cycle H + 2 on.

One case is not precise. An excepting load whose refill answers with an error is found in W after the miss stall, when the two bundles behind it have already passed E1. Their register, predicate and memory effects are suppressed, but a SPOP or SPUSH among them has already taken effect. Accumulators written in this window are not visible, since only a core reset restarts the core and register contents are not defined after it.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.52 ns
     - the whole core, AXI and stream ports
   * - ``cfg_clk``
     - 40 ns
     - configuration ring, asynchronous to ``clk``

The ring crosses into the core through a halt request (two-flop synchronizer), a resume pulse and a counter snapshot request and acknowledge (toggle synchronizers), and the reset vector and cache mode. The core samples the reset vector only while it is in reset, and the cache mode also while it is halted and for two cycles after the halt ends, since the mode of a write that resumes the core can pass its synchronizer up to two cycles after the halt bit. The snapshot and halt-status holding registers, the core's acknowledge toggle and its request synchronizer are clocked by ``clk`` but reset by ``cfg_rst_n``, through a reset synchronizer in the ``clk`` domain. A core reset alone therefore leaves what the ring reads untouched, and a ring reset clears both toggles together.

Resets
~~~~~~

``rst_n`` resets the core domain and ``cfg_rst_n`` the ring domain. ``rst_n`` passes a three-flop synchronizer in ``clk`` (``vdsp_core_reset``), and ``cfg_rst_n`` one in ``cfg_clk`` (``vdsp_core_reset``) and one in ``clk`` (``vdsp_reset_sync``) for the ring's registers in that domain. Each samples its pin as data and has no asynchronous clear, so every reset is asserted and released on clock edges. Each clock must run while its reset is low, and ``clk`` must also run during a ring reset, because the holding registers reset through a synchronizer in the ``clk`` domain. The second flop forces the port handshake registers low and the third resets the rest of the logic one cycle later. Port handshakes therefore fall a cycle before the logic behind them resets, and no port accepts a transfer while that logic is in reset. Asynchronous assertion would drop the handshakes in mid-cycle, and a neighbour that is not reset could then capture half a transfer. The exact edges are given in the interface document, section Resets.

A core reset alone has these effects.

- It aborts every AXI transaction in flight. The chip resets the fabric port of this master with ``rst_n``.
- It discards the D-cache, including dirty lines, and the write-through stores still queued, with no write-back.
- It empties both stream buffers and clears the loop, the flags, the counters and the halt state.
- It leaves the ring registers (reset vector, cache mode, halt request) and the snapshot and halt-status holding registers as they are.

After the release the controllers sweep the 256 sets of both tag macros to zero, with fetch and the LSU held, because the macros power up with random contents. Fetch then starts at the reset vector.

A ring reset alone keeps ``ring_out_valid`` low and drops ring bytes, and returns the ring registers, the holding registers and the toggles to their reset values. The core keeps running. A core halted by the ring resumes, because CTRL bit 0 returns to 0, and the cache mode returns to write-through at the core's next reset or halt.

Modes and scan
~~~~~~~~~~~~~~

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns from the tester. Scan is full scan with mux-D scan flops in eight chains, none mixing the two clock domains. The split of the chains is set at scan insertion and listed with the chains. ``scan_mode`` forces every clock gate on through its test enable and takes both resets straight from their pins, past the synchronizers. In the RTL ``scan_en`` and ``scan_in`` are unused and ``scan_out`` is tied low until scan is inserted. In ``func`` the scan inputs are held by case analysis and ``scan_out`` is not timed, because it carries no functional data.

Clock gating
~~~~~~~~~~~~

Clock gates (``vdsp_clock_gate`` on ``sg13g2_slgcp_1``) serve each register of both register files and each pipeline stage register. Their enable is the stage's valid and not stalled.

Floorplan
---------

Macro and pin sizes come from the kit's LEF files. Cell areas come from the first synthesis of the full RTL, and the placed figures from the runs named in the run records.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is 3.5:1, with the long edges north and south. Starting utilization is the standard-cell area (with scan flops, clock gates and tie cells, before timing repair) plus the macro area, over the core area. It is 52%.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - item
     - size
     - area (um2)
   * - 256x64 macro (six)
     - 784.48 x 118.78 um
     - 6 x 93,180.5 = 559,083
   * - 256x48 macro (two)
     - 596.48 x 118.78 um
     - 2 x 70,849.9 = 141,700
   * - macros in all
     -
     - 700,783
   * - standard cells with scan flops, ``MEDIA_REGS`` = 16
     - 78,036 cells
     - 1,129,484
   * - core at 52%
     - 3,540.48 x 994.14 um
     - 3,519,733
   * - die at 3.50:1
     - 3,560.64 x 1,016.82 um
     - 3,620,530

The block's outline is its die, which the chip places between its neighbours, so the die takes the 3.5:1 ratio (3.50 to two decimals). The core is 263 rows of 3.78 um by 7,376 sites of 0.48 um, and it sits 10.08 um inside the die across and 11.34 um up and down, on the site and row grids. At the floorplan stage the frozen RTL with the decode fix fills 52.0% of it (1,831,648 um2). The outline is fixed at this size, and cells added later by cloning and repair do not move it. The cell figures are those of the frozen RTL after tie cells are spread and ABC's buffers removed, from the floorplan stage. The plan estimated 750,000 um2 of cells and a core of about 3,071 x 877 um. The cells came out about 50% larger, so the outline grew with them and keeps the 52% of the plan.

Measured area
~~~~~~~~~~~~~

The first synthesis of the full RTL (ORFS synthesis with the area script, ABC buffers removed, tie cells inserted) gave the counts below for both ends of the media register range, on the same RTL. Tie cells are counted because every kit flop has a reset pin that a flop without reset must tie.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``MEDIA_REGS``
     - cells
     - of which ties
     - area with scan flops (um2)
   * - 32
     - 80,998
     - 8,137
     - 1,170,136
   * - 16
     - 75,406
     - 8,073
     - 1,090,941

The plan assumed about 34,000 cells. Both counts lie far above it, and 16 registers come nearest, so ``MEDIA_REGS`` is 16. The sustained workload and every test case use m0 to m15. Most of the excess is in the register files with their four read ports each, the bypass network and the 8,170 flops. The counts come from the run record "Synthesis at both ends of the media register range" (RTL of commit 1f4d6bc).

Macro rows
~~~~~~~~~~

Every macro has its signal pins along one long edge, data across its whole width and address and control at the middle, and Metal1 to Metal4 are blocked over it. The eight macros are placed unturned in two rows along the north and south core edges, pins facing the logic band between the rows. Vertical signal routes cannot cross a macro, so each row leaves one gap for its edge's ports.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - row
     - orientation
     - west to east
   * - north
     - R0, pins facing south
     - I-data way 0 low, I-data way 0 high, D-data way 0, gap, D-tag
   * - south
     - MX, pins facing north
     - I-data way 1 low, I-data way 1 high, I-tag, gap, D-data way 1

Each row holds three 256x64 and one 256x48 macro, 3 x 784.48 + 596.48 = 2,949.92 um. At 3,540.48 um of core width this leaves about 591 um per row for the port gap and the spacing between macros. The logic band is the core height less two macro rows, 994.14 - 2 x 118.78 = 756.6 um.

Logic follows the data. Fetch, way select and align sit under the I-cache macros at the west end, with the ring node. Decode, the integer file and the integer pipes sit in the middle. The LSU sits between the D-cache data macros and the D-cache tag, and the media file and media pipes sit at the east end under the stream gap. The operand buses of the bypass network run east to west along the middle of the band.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 38

   * - edge
     - ports
     - pins
     - placement
   * - south
     - AXI master ``m_axi_*``
     - 274
     - in the south gap, on Metal4 every 1.92 um (four tracks), 526 um
   * - north
     - ``stream_in_*``, ``stream_out_*``
     - 132
     - in the north gap, on Metal4 every 3.84 um (eight tracks), 503 um
   * - west
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``, ``ring_*``
     - 40
     - in the logic band, on Metal3 every 4.2 um (ten tracks), 164 um

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid uses Metal1 followpins along the standard-cell rows, Metal5 horizontal stripes and TopMetal1 vertical stripes, which are the block's supply pins. TopMetal2 is left to the chip.

Each macro has vertical Metal4 supply straps, split into a ``VDD!`` window (the 39 um next to its pins) and a ``VDDARRAY!`` window (the far 73 um). The Metal5 stripes over each macro are placed from the macro's position so that at least one stripe of each net crosses the straps in both windows. Turning a macro would lay its straps parallel to the Metal5 stripes, with no via between them, which is one more reason all macros are unturned.

Static IR drop must stay within 3% of the supply on each rail. The analysis feeds the grid at the points where the chip's TopMetal2 straps land on our TopMetal1 stripes, so the figure is this block's share and the chip's own grid drop comes on top.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge and runs east on a trunk along the middle of the band, with local trees below it. The skew within the core domain must be at most 0.6 ns. ``cfg_clk`` serves only the ring node at the west end and gets its own small tree.

The clock nets route on Metal4 and Metal5, which have about a quarter of the resistance that the platform assumes for clock wires, and the tree is built on an estimate of those two layers. Every register hangs on a leaf buffer (``sg13g2_buf_4``) that drives at most eight registers within 100 um, and every leaf on a group head. For gated registers the head is a copy of the stage clock gate, made for each group of eight of its registers and placed among them; for the others it is an ``sg13g2_buf_1``, whose delay with one leaf beside it is within 0.05 ns of the gate's. The tree builder then balances only the heads and the macros, all at one depth, with ``sg13g2_buf_8`` cluster buffers and ``sg13g2_buf_16`` above them, a buffer every 500 um on the trunk, and no delay chains or dummy loads. Each clock pin drives one ``sg13g2_buf_4`` beside it, and ``sg13g2_buf_8`` repeaters every 600 um or less carry ``clk`` to the root in the middle of the band. Each macro has a head and a leaf of its own and may be clocked later by up to 0.3 ns where its read side has the slack.

Release 1.0 built the tree from ``sg13g2_buf_16`` throughout, with a clone for every 16 registers within 200 um and two levels of buffers under each, 245 delay buffers and 394 dummy loads: about 3,600 of the largest buffer for 8,633 clock pins, and 58.8 mW of its 160.5 mW in the clock network. On the same placement the tree stage of release 1.1 leaves the registers' clock within 0.251 ns of each other (0.629 ns before) at a mean latency of 2.15 ns (flow run of 0ceb0ba, slow corner, placement estimate, before repair). Cluster buffers of ``sg13g2_buf_4`` and levels of ``sg13g2_buf_8`` above them served on the estimate, but the crowded pipe region's clock wires held twice their estimated capacitance once routed, and the registers' clock spread 0.73 ns extracted (flow run of b777132).

Timing budgets
--------------

All figures here are planned. Setup and hold are checked at the slow corner (1.08 V, 125 C) and hold also at the fast corner (1.32 V, -40 C for the standard cells, -55 C for the SRAM Liberty).

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers, so the block's insertion delay does not eat into them. Every AXI, stream and ring output comes straight from a flip-flop, and every AXI and stream data input is captured in a flip-flop before use.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 30

   * - ports
     - mode
     - clock
     - input and output delay
     - left for the block
     - driver and load
   * - ``m_axi_*``
     - func
     - clk
     - 3.4 ns
     - 3.9 ns
     - ``sg13g2_buf_2``, 20 fF
   * - ``stream_*``
     - func
     - clk
     - 2.7 ns
     - 4.6 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``ring_*``
     - func
     - cfg_clk
     - 16 ns
     - 23.8 ns
     - ``sg13g2_buf_2``, 10 fF
   * - every port
     - shift
     - both, 40 ns
     - 16 ns
     - 23.8 ns
     - ``sg13g2_buf_2``, 10 fF

The time left is the period less the external delay and the 225 ps setup uncertainty. The minimum external delay is 0 for hold. The scan ports take the ring's budget because they come from the same west edge at the same 25 MHz. The AXI pin-to-register path is planned at about 3.1 ns.

Clock uncertainty and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Uncertainty is 225 ps for setup and 50 ps for hold on both clocks in both modes. Cell and net delays are derated by 5% (late 1.05, early 0.95) at both corners with extracted parasitics.

Internal paths
~~~~~~~~~~~~~~

- SRAM read. The macros' clock-to-output is 5.15 to 5.46 ns at the slow corner (Liberty table), so a macro output goes straight into a register at its pins and nothing else shares that cycle. The path is planned at about 6.4 ns of 7.52.
- SRAM hold. Address and data hold is up to 1.4 ns at the slow corner and 0.64 ns at the fast one, so every macro input is hold-buffered (about 1,000 delay cells, estimate).
- Miss stall. About 3.5 ns from the registered miss to the farthest stage enable.
- Bypass loop. About 5.1 ns from a result register through the bypass select to the next operand register.
- Media stages. The worst paths of E1, E2 and E3 in the media pipes must differ by no more than 15% of the period (1.13 ns) at the slow corner. We aim at 5.0 to 6.0 ns for each after placement, with the split given in Pipeline and latencies.

Fanout
~~~~~~

After routing, no flop in the execution pipes drives more than 32 sinks, counted through buffers. Timing-driven cloning never touches local loads that meet timing, so these are split in the RTL by count:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - register
     - sinks unsplit
     - copies in the RTL
   * - W result, write data of each file
     - 31 write muxes and the bypass, 36
     - one per 16 registers and a separate bypass copy
   * - load result
     - about 72
     - one per file and one for the bypass
   * - extract shift selects
     - 80
     - the shifts by 8, 16 and 32 in E2 and by 1, 2 and 4 in E3, one copy per third of a lane
   * - media operand selects, subtract and move
     - up to 65
     - one per lane
   * - media shift amount, left-shift reversals and extract controls
     - up to 65
     - one per byte
   * - memory operation's pipe select in decode
     - 138
     - a one-hot pair for each 16 bits of address and store data, and one pair for the kind
   * - I0 redirect, as the redirect address select
     - 64
     - one per 8 address bits
   * - integer pipe selects of the stream word, operand inversion, jump address and shift result
     - 33 to 65
     - one per 16 bits, the inverted select of a multiplexer in a copy of its own
   * - integer E1 operand selects
     - 32
     - one per 16 bits
   * - integer result selects
     - 32 to 34
     - one per 8 bits, each the ALU select already combined with the result select
   * - media read addresses in D
     - 34, merged with the operation register
     - kept apart from the operation register

Registers whose loads spread along the block are cloned from placed timing: the issue valids, the miss stall, the bypass selects and the multiplier operands. The cloned registers are handed over with their per-stage slack. The fanout script runs on the synthesized netlist as well as the routed database.

Sustained workload
------------------

On cache hits the core must sustain one full bundle per cycle, four 16-bit multiply-accumulates. The workload is a hardware loop of full bundles, each with an MLW that hits, one integer operation and two MACs, one on an accumulator of each media pipe. Such a bundle reads four media registers and has one integer-class media writer, so it is legal.

The figure ``macs_per_kcycle`` is ``floor(1000 * dMACS / dCYCLES)``, taken from two snapshots of the core's event counters read over the ring (registers MACS and CYCLES of the interface document). Both snapshots are taken while the loop runs from a warm cache, at least 256 cycles apart, with at least one wrap of the loop between them. The target is 4000, which allows no lost cycle in the window. The testbench prints ``FIGURE macs_per_kcycle N``, and the activity of this run gives the power figure.
