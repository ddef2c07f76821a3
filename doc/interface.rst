Interface
=========

The SSTable output builder (``sstb``) has two streams on the core clock ``clk``, an AHB-Lite control port on the fabric clock ``hclk``, and the scan ports. This document gives everything that is seen at the ports and registers. The file that the output stream carries is defined in the specification's section on formats.

Ports
-----

All ports are active high unless the name ends in ``_n`` or ``n``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 676 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, asserted low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, asserted low, released synchronously to ``hclk``
   * - ``rec_valid``
     - in
     - 1
     - ``clk``
     - a record beat is offered
   * - ``rec_ready``
     - out
     - 1
     - ``clk``
     - the builder takes the beat
   * - ``rec_data``
     - in
     - 512
     - ``clk``
     - byte *i* of the beat on bits [8i+7:8i]
   * - ``rec_bytes``
     - in
     - 7
     - ``clk``
     - number of valid bytes, counted from byte 0 (1 to 64)
   * - ``rec_sop_valid``
     - in
     - 2
     - ``clk``
     - bit *k* marks that record start *k* is present
   * - ``rec_sop_pos``
     - in
     - 12
     - ``clk``
     - byte position of record start *k* on bits [6k+5:6k]
   * - ``rec_last``
     - in
     - 1
     - ``clk``
     - the beat ends the last record of a file
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - an output beat is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the output DMA writer takes the beat
   * - ``out_data``
     - out
     - 512
     - ``clk``
     - byte *i* of the beat on bits [8i+7:8i]
   * - ``out_bytes``
     - out
     - 7
     - ``clk``
     - number of valid bytes, counted from byte 0 (1 to 64)
   * - ``out_offset``
     - out
     - 32
     - ``clk``
     - file offset of byte 0 of the beat
   * - ``out_kind``
     - out
     - 3
     - ``clk``
     - what the beat carries (see below)
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - the beat is the footer, the last beat of a file
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, asserted high
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - shift clocks
     - bypasses the core reset synchronizer
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - shift clocks
     - scan chains 0 to 7

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.

Record input stream
-------------------

A beat is transferred at a rising edge of ``clk`` where ``rec_valid`` and ``rec_ready`` are both high. ``rec_ready`` does not depend on ``rec_valid`` in the same cycle. The sender may change or withdraw an offered beat while ``rec_ready`` is low.

The records of a file form one contiguous byte stream across beats. Each record has a 3-byte header, then its key, then its value:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - key length *K*, 1 to 24
   * - 1, 2
     - value length *V*, 0 to 2048, little-endian
   * - 3 to 2+K
     - key
   * - 3+K to 2+K+V
     - value

The sender must keep these rules:

- Every record start is marked by ``rec_sop_valid`` and ``rec_sop_pos``, at most two in a beat. If two are marked, start 0 lies before start 1. Start 1 is never marked without start 0.
- A record starts at the byte that follows the end of the previous record. The sender ends a beat early with ``rec_bytes`` rather than start a third record in it.
- A beat shorter than 64 bytes ends exactly at the end of a record. This keeps every record's header and key within its start beat and the next beat.
- The first record of a file starts at byte 0 of a beat, and the beat that carries ``rec_last`` ends exactly with the last byte of the file's last record.
- Keys are strictly increasing within a file, compared as unsigned byte strings, where a proper prefix is the smaller.

A beat that breaks one of the first four rules is a framing error. The builder then sets ``FRAMING_ERROR`` in ``IRQ_STATUS``. The content of that file is unspecified from the faulty beat on, but the file still ends with a footer beat after ``rec_last``, every beat keeps the rules of the output stream, and the next file is built correctly. Objects closed by records that start at least two beats before the faulty beat are written correctly.

A record whose key length is 0 or above 24, whose value length is above 2048, or whose key is not greater than the last key accepted into the same file, is dropped. None of its bytes reach the file, ``DROP_COUNT`` counts it and ``RECORD_ERROR`` is set in ``IRQ_STATUS``. The record's extent is still taken from its header, so the stream stays in step. A file in which every record was dropped consists of its footer alone.

Output stream
-------------

A beat is transferred at a rising edge of ``clk`` where ``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is high, it and every other ``out_*`` output hold until the beat is transferred. ``out_valid`` does not depend on ``out_ready`` in the same cycle.

Each beat carries ``out_bytes`` bytes of one file, from file offset ``out_offset`` on. Bytes at and above ``out_bytes`` are undefined.

.. list-table::
   :header-rows: 1

   * - ``out_kind``
     - content
     - beats
   * - 0
     - data block
     - entries and restart array in beats of 64 bytes, the last one shorter, then the 5-byte trailer in a beat of its own
   * - 1
     - filter partition
     - 256 beats of 64 bytes
   * - 2
     - index partition
     - beats of 64 bytes (two slots), the last one 32 bytes for an odd number of slots
   * - 3
     - top-level index
     - as an index partition
   * - 4
     - footer
     - one beat of 64 bytes, with ``out_last`` high

The order of beats follows these rules, and is otherwise free:

- Every byte of a file is sent exactly once.
- The beats of one object (a data block, a filter partition, an index partition, the top-level index) go out in ascending offset order. Data blocks go out in file order, each with its trailer before the next block's first beat.
- Filter and index partitions may go out between the beats of later data blocks, at the offsets reserved for them.
- Every beat of a file goes out before any beat of the next file, and the footer is the last beat of its file.

Throughput
----------

With an always-ready output, ``rec_ready`` stays high and the builder takes one beat and up to two records every cycle, as long as each input beat's records encode to at most 64 output bytes, counting the restart array, trailer and index slot of each block and the 16 KiB filter of each partition. The specification gives the rates for record shapes beyond that budget. ``rec_ready`` can also fall at a partition close, for two reasons. It stays low until the inactive filter set is cleared, which takes at least 512 cycles after that set's own close. And when the partition closes while a block is still going out, the block after the closing one needs that block's buffer, so ``rec_ready`` stays low until that block has been read out: up to 80 cycles with 4 KiB blocks, for the rest of the block (up to 65 beats), the index beats that go ahead of it (one in eight cycles at most, since each index beat takes four memory reads), and the few cycles before the block's first read and before the freed buffer takes the next block. ``rec_ready`` also falls for a few cycles at a time when a filter bank's queue reaches the hold threshold, which random keys cause in the share of cycles that the specification gives in section Filter engine; sorted keys do so in the same share.

Register map
------------

The control port is an AHB-Lite slave with 32-bit registers at word addresses. A transfer's address phase is taken at a rising edge of ``hclk`` where ``hsel``, ``hready`` and ``htrans[1]`` are high. Every transfer completes with zero wait states. A transfer with ``hsize`` other than 2 (a word) or with ``haddr[1:0]`` not zero gets the two-cycle ERROR response at any address and has no effect. Addresses from 0x038 to 0xFFC read as zero and ignore writes, with an OKAY response. A write to a read-only register is ignored. A read returns the value that a write in the previous transfer left.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``BLOCK_SIZE``
     - RW
     - 4096
     - [12:0] target data block size in bytes, trailer included
   * - 0x004
     - ``PARTITION_BLOCKS``
     - RW
     - 128
     - [7:0] data blocks in a partition
   * - 0x008
     - ``RESTART_INTERVAL``
     - RW
     - 16
     - [5:0] entries between restart points
   * - 0x00C
     - ``BITS_PER_KEY``
     - RW
     - 10
     - [5:0] filter bits for each key
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] ``FILE_OPEN``: a file has begun and its footer has not gone out, and a file abandoned by a core reset is not open; [1] ``CORE_RESET``: the core clock domain is in reset; [2] ``CONFIG_PENDING``: a configuration transfer to the core is in progress, or due after a core reset
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``FILE_DONE``: a footer went out; [1] ``RECORD_ERROR``: a record was dropped; [2] ``FRAMING_ERROR``: a framing error was seen
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] enables for the bits of ``IRQ_STATUS``
   * - 0x01C
     - ``ID``
     - RO
     - 0x53535442
     - block identifier
   * - 0x020
     - ``FILE_COUNT``
     - RO
     - 0
     - files whose footer has gone out
   * - 0x024
     - ``BLOCK_COUNT``
     - RO
     - 0
     - data blocks whose trailer has gone out
   * - 0x028
     - ``KEY_COUNT``
     - RO
     - 0
     - records accepted into files
   * - 0x02C
     - ``DROP_COUNT``
     - RO
     - 0
     - records dropped
   * - 0x030
     - ``OUT_BYTES``
     - RO
     - 0
     - bytes sent on the output stream, modulo 2^32
   * - 0x034
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles of ``clk`` with ``rec_valid`` high and ``rec_ready`` low, outside reset

A write to a configuration register clamps the whole 32-bit value to the register's range, so a value above the range gives the maximum and a value below it the minimum.

.. list-table::
   :header-rows: 1

   * - register
     - range
   * - ``BLOCK_SIZE``
     - 256 to 4096
   * - ``PARTITION_BLOCKS``
     - 1 to 128
   * - ``RESTART_INTERVAL``
     - 1 to 32
   * - ``BITS_PER_KEY``
     - 4 to 32

Unused bits read as zero. ``irq`` is high while any bit of ``IRQ_STATUS`` and its enable are both set. When an event and a write that clears its bit meet in the same cycle, the bit stays set.

Configuration
~~~~~~~~~~~~~

The four configuration registers are copied to the core domain by a handshake after a write. ``CONFIG_PENDING`` is high while it runs. A write during a transfer is copied by the next one, and ``CONFIG_PENDING`` falls within 12 cycles of ``hclk`` after the last write. The core takes the configuration that it holds when it accepts the first beat of a file, and keeps it for the whole file. A write therefore takes effect at the next file whose first beat is accepted after ``CONFIG_PENDING`` has fallen. Writes during a file never change that file.

Counters
~~~~~~~~

The counters count in the core domain and wrap at 2^32. The control port refreshes its copy of them continuously, so a read returns values at most 40 cycles of ``hclk`` old. While the core is in reset, the counters and ``FILE_OPEN`` keep the values that they read when it began, and they follow the core again within 40 cycles of ``hclk`` after release. Events while the core is in reset are not counted. Counts of two events in the same cycle, for example two accepted records, are both counted.

Resets
------

Each reset acts on its own domain. Neither stream accepts a transfer while the core is in reset, and the control port takes no transfer while ``hresetn`` is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 4 cycles of ``clk`` and 2 cycles of ``hclk``
     - ``rec_ready`` and ``out_valid`` fall as soon as ``rst_n`` is asserted. Every core register returns to its reset state, the open file is abandoned and its remaining beats are never sent, and the core counters return to zero. After release the core clears both filter sets and reloads the configuration from the control port, and ``rec_ready`` rises between 258 and 320 cycles of ``clk`` after release. The control port keeps its registers and answers transfers throughout. ``STATUS.CORE_RESET``, taken from a register on ``hclk``, rises at the second or third rising edge of ``hclk`` after ``rst_n`` is asserted and falls at the fourth or fifth after its release, when the core has already left reset. No interrupt event is raised or lost by the reset itself.
   * - ``hresetn`` alone
     - 2 cycles of ``hclk`` and 4 cycles of ``clk``
     - Every control port register returns to its reset value and ``irq`` falls. ``hreadyout`` is high from the first rising edge of ``hclk`` in reset. The core goes on with the open file and its configuration. The default configuration reaches the core within 12 cycles of ``hclk`` after release, and a file whose first beat is accepted before that keeps the configuration from before the reset. Interrupt events during the reset are lost, and none is raised by the reset itself. The counters and ``FILE_OPEN`` read their core values again within 40 cycles of ``hclk`` after release. A transfer whose address phase is at the first rising edge of ``hclk`` after release is taken.
   * - both
     - the longer of the two
     - as each alone; the core takes the default configuration, and ``rec_ready`` rises 258 to 320 cycles of ``clk`` after the release of ``rst_n``, or within 12 cycles of ``hclk`` after the release of ``hresetn`` where that is later
