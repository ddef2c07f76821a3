SSTable output builder
======================

The SSTable output builder turns a sorted stream of key-value records into SSTable files, one at a time. It is one of four identical builders of the compaction offload chip, one for each compaction channel. Records arrive from the merge engine on a 512-bit stream, at one beat and up to two records each cycle of the 1.48 GHz core clock ``clk``. Keys are prefix-encoded into data blocks of up to 4 KiB, each with a restart array and a CRC32C trailer. Every key is hashed into a partitioned, blocked Bloom filter, and every data block gets a slot in a partitioned index. The builder sends the data blocks, filter partitions, index partitions, the top-level index and a footer to the output DMA writer, each beat tagged with its offset in the file. An AHB-Lite slave on the 400 MHz fabric clock ``hclk`` holds the configuration, counters and interrupt.

The ports, stream protocols, register map and resets are given in the interface document. This document defines the file that the builder writes and how the block is built.

Design parameters
-----------------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``RECORD_LANES``
     - 2 (1 or 2)
     - records that the intake handles in one cycle; with 1, a beat with two record starts takes two cycles
   * - core clock
     - 676 ps
     - 1.48 GHz
   * - fabric clock
     - 2.5 ns
     - 400 MHz, asynchronous to the core clock

A third lane would never be used, because a beat carries at most two record starts, so ``RECORD_LANES`` stops at 2.

File format
-----------

All multi-byte integers are little-endian. A varint is the usual base-128 encoding, low seven bits first, with bit 7 set on every byte but the last.

A file consists of, in this order of offsets:

#. The data blocks of partition 0, then its filter partition, then its index partition.
#. The same for partitions 1, 2 and so on, to the last partition of the file.
#. The top-level index.
#. The footer.

The filter and index partitions of a partition are placed at the offset that follows the partition's last data block, and the next data block follows them. A file has at most 128 partitions.

Data block
~~~~~~~~~~

A data block holds entries, then the restart array, then the trailer. Entry *i* of a block is a restart entry when *i* is a multiple of ``RESTART_INTERVAL``, so entry 0 always is one.

.. list-table::
   :header-rows: 1

   * - field
     - size
     - content
   * - shared length
     - 1 byte varint
     - bytes that the key shares with the previous entry's key; 0 in a restart entry
   * - unshared length
     - 1 byte varint
     - key length less the shared length
   * - value length
     - 1 or 2 byte varint
     - *V*
   * - key suffix
     - unshared length
     - the key from byte *shared length* on
   * - value
     - *V*
     - the value

The shared length is the length of the longest common prefix of the key and the previous entry's key. Because keys strictly increase, the unshared length is at least 1. An entry is therefore 3 bytes longer than its key suffix and value when *V* is below 128, and 4 bytes longer otherwise.

The restart array follows the last entry. It holds the 4-byte offset, from the start of the block, of each restart entry in order, then the 4-byte number of restart entries.

The trailer is 5 bytes: a type byte of 0, then the masked CRC32C. The CRC is CRC32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial value and final XOR 0xFFFFFFFF) over the entries, the restart array and the type byte. It is masked as ((crc >> 15) | (crc << 17)) + 0xA282EAD8, modulo 2^32.

Filter partition
~~~~~~~~~~~~~~~~

Each partition has a filter of 2048 words of 64 bits (16 KiB). Word *w* lies at bytes 8w to 8w+7 of the partition, and bit *b* of the word is bit *b* mod 8 of byte *b*/8 of the word.

Every key accepted into the partition is hashed to 64 bits *h* and sets six bits in one word:

- the word is *w* = 8 h[10:3] + *g*, which is word h[10:3] of bank *g*, one of eight banks;
- the bank is *g*, whose bit *b* (0, 1 or 2) is the XOR over *i* = 0 to 10 of bit (*b* + *i*) mod 4 of S(h[4\ *i*\ +6:4\ *i*\ +3]), where S is the 4-bit substitution that maps 0 to 15 to C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2 (hexadecimal);
- the bits are h[16:11], h[22:17], h[28:23], h[34:29], h[40:35] and h[46:41]; two fields may name the same bit.

The hash is CRC-64 with the ECMA-182 polynomial 0x42F0E1EBA9EA3693, not reflected, with initial value 0 and no final XOR. It runs, most significant bit of each byte first, over 25 bytes: the key padded with zero bytes to 24, then the key length. Every bit of *h* is therefore an XOR of key and length bits.

The bank is not an XOR of key bits: the substitution is not linear, and each bank bit takes a bit of the substitution of every nibble of h[46:3], so of every key bit. A bank that is an XOR of key bits sends eight keys in a row of a number that rises by a fixed step to one, two or three banks for many steps and bytes, because such keys differ from each other in a few fixed patterns of bits. With the substitution, sorted keys that end in a number rising by any fixed step, at any byte of a key of any length, followed by a constant tail or by none, fall in the banks as random keys do, and random keys are spread evenly. Section Filter engine gives the queue study's figures.

A reader computes *w* and the six bits in the same way and tests a key by checking its six bits. A key that was added always tests positive.

Index partition and top-level index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An index partition has one 32-byte slot for each data block of its partition, in block order. The top-level index has one slot for each partition of the file, in partition order.

.. list-table::
   :header-rows: 1

   * - bytes
     - index partition slot
     - top-level index slot
   * - 0
     - separator length (1 to 24)
     - separator length
   * - 1 to 24
     - separator, padded with zero bytes
     - separator of the partition's last data block
   * - 25 to 29
     - offset of the data block
     - offset of the partition's index partition
   * - 30, 31
     - size of the data block, trailer included
     - size of the index partition (32 bytes a slot)

The filter partition of a partition starts 16384 bytes before its index partition.

The separator of a block is chosen from its last key *L* and the first key *F* of the next block in the same file. Let *p* be the length of their common prefix. If *p* is shorter than both keys and *L*\ [p] + 1 < *F*\ [p], the separator is the first *p* bytes of *L* followed by the byte *L*\ [p] + 1. Otherwise it is *L*. The last block of a file has *L* as its separator. Every separator *S* of a block meets *L* <= *S* < *F*.

Footer
~~~~~~

The footer is 64 bytes at the end of the file.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 7
     - offset of the top-level index
   * - 8 to 11
     - size of the top-level index
   * - 12 to 15
     - number of partitions
   * - 16 to 19
     - number of data blocks
   * - 20 to 23
     - number of records
   * - 24
     - ``BITS_PER_KEY`` of the file
   * - 25
     - ``RESTART_INTERVAL`` of the file
   * - 26, 27
     - ``BLOCK_SIZE`` of the file
   * - 28
     - ``PARTITION_BLOCKS`` of the file
   * - 29 to 55
     - zero
   * - 56 to 63
     - the ASCII string ``SSTBLDR1``

A file in which every record was dropped is a footer alone, with the top-level index at offset 0 and every count zero.

Close rules
-----------

The configuration of a file is the one that the core holds when it accepts the file's first beat. Let *B* be ``BLOCK_SIZE`` and *C* = floor(131072 / ``BITS_PER_KEY``) the key capacity of a partition.

Each accepted record is appended in order, after these decisions:

#. If the open partition already holds *C* keys, the open block and then the open partition close.
#. The record's entry is sized as the next entry of the open block, a restart entry or not by its position. If the block already holds an entry, and either the block with this entry, its restart array and the trailer would exceed *B* bytes, or the block would need more than 64 restart entries, the block closes. The record then becomes entry 0 of a new block.
#. After the entry is appended, nothing closes.

A block that closes is added to the open partition. If the partition then holds ``PARTITION_BLOCKS`` blocks, the partition closes. When a partition closes, its filter partition and index partition take the next offsets. If that was the 128th partition of the file, the file closes and the next record starts a new file.

A block's first entry is always taken, so a block can exceed *B*. The largest block holds one entry of a 24-byte key and a 2048-byte value, 2,089 bytes with its restart array and trailer.

At ``rec_last`` the open block, then the open partition, then the file close. A file closes by writing the top-level index and the footer.

Every close is decided when the next accepted record arrives, or at ``rec_last``. A dropped record closes nothing. A block's separator therefore needs the first key of the next block, and the index builder holds a closing partition's last slot until that key is known.

When the 128th partition closes, the accepted record that caused the close starts the new file, even in the middle of a beat, and the new file keeps the configuration of the file before it. That record was checked against the last key of the closed file. The closed file's last block takes its own last key as separator.

The footer counts accepted records only. A file without any accepted record still carries its four configuration fields in the footer.

Output budget and rates
-----------------------

The output stream carries 64 bytes a beat at most, and the output writer sends the objects as the interface document's table of kinds lays out. The input rate can therefore stay at one beat a cycle only while a beat's records give at most 64 output bytes, counting the data block's beats, its trailer beat, 32 bytes of index for each block and 16 KiB of filter for each partition. The sustained input rate is

   *R* = 1000 x min(1, *I* / *O*) beats per 1000 cycles,

where *I* is the number of input beats and *O* the number of output beats over a long stretch of records of one shape. With 10 bits per key and 4 KiB blocks:

.. list-table::
   :header-rows: 1

   * - record shape
     - output beats for each input beat
     - *R*
   * - workload: 16-byte keys (8-byte prefix and 8-byte big-endian sequence number), 13-byte values, two records a beat
     - 0.63
     - 1000 beats, 2000 records
   * - 16-byte random keys, 13-byte values, two records a beat (sorted random keys share about 2 bytes)
     - 1.04
     - about 959 beats, 1918 records
   * - the same with no shared bytes at all
     - 1.07
     - about 933 beats, 1866 records
   * - 16-byte keys, 2048-byte values (one entry a block, so the filter costs two beats a block)
     - 1.13
     - about 884 beats, 27 records

These figures come from the reference model (``model/sstb_model.py``) over long record streams of each shape. With ``RECORD_LANES`` = 1, a beat with two record starts takes two cycles, so the workload runs at 500 beats and 1,000 records per 1,000 cycles.

Pipeline
--------

Each record is handled in the slot of the beat in which it starts. A header and key are at most 27 bytes, so they end within the next beat, and key extraction reads a window of the start beat and the next one. A beat therefore waits in the intake until the next beat arrives, or until it carries ``rec_last``.

.. list-table::
   :header-rows: 1

   * - edge after acceptance
     - register loaded
   * - 0
     - pin registers
   * - 1
     - start and header decode, beat window
   * - 2
     - extracted keys
   * - 3
     - shared lengths, restart, block and partition decisions, encoded headers
   * - 4
     - first record of the beat edited
   * - 5
     - second record edited
   * - 6
     - row staging, rotated to the write offset
   * - 7
     - block buffer write

The edges count from the acceptance that completes the beat's window, which is the next beat's. A beat that carries ``rec_last`` counts from its own acceptance, or from the edge after it when the beat ahead of it has not yet left the intake, because the intake issues one beat a cycle. Every byte of the beat reaches the block buffer at edge 7, the bytes of a record whose header and key run into the next beat included, since that record is handled in its start beat's slot.

Each buffer's row staging keeps the row that is being filled in a partial-row register, and a complete row that finds the buffer's port taken in a spare row register. Both registers are part of the block buffer. Edge 7 either writes a byte to its row of the macros or loads it into one of these registers, which is what happens to the bytes that run past the end of a row. The partial row goes to the macros with the write that completes it, and at the latest with the last row of the block's restart array. The spare row is written before the first row of the restart array, so every byte of a block is in the macros before the drain reads the buffer, and the drain never reads either register.

The count assumes that no unit downstream (the filter queues, the index builder or the output) holds the intake back. Two cases of the intake's own hold it for one cycle, and each moves the count one edge later for the beats then in the intake:

- A beat in which the second record closes a block that the first record opened touches three blocks, and the third needs the first block's buffer. Such a beat is decided in two passes, the second record in the second, so that the third block claims its buffer after the first has gone out. By size this needs more than 231 bytes of key and value in the two records, because a 256-byte block leaves 247 bytes after its restart count and trailer and an entry adds at most 8 bytes of header and restart to its key and value. By close rule 1 it needs only that the first record brings the partition to its key capacity.
- A slot that offers the filter its keys and a partition or file close in more than one phase keeps the slot behind it one cycle for each further phase.

The edit network (edges 4 and 5) removes each record's header and shared key bytes and inserts its entry header. The row rotators (edge 6) are 64 bytes wide with six mux levels. Each of the two block buffers has its own row staging and rotator, so a beat whose first record closes a block and whose second starts the next writes both buffers in the same cycle. The closing block's restart array is written through its own buffer's path while the next block fills.

A buffer takes one row a cycle. A slot of 65 bytes that starts at row offset 63 completes two rows, and its second row is written from the partial row register a cycle after the first. The slot behind it is staged as usual and loads the partial row register at that edge. When that slot completes a row of the same buffer as well, the row is loaded into the spare row register at its edge 7. In each cycle the port writes the partial row first, then the spare row, then the staged row, and a staged row that finds the port taken is loaded into the spare as the spare's own row is written. A run of slots that each complete a row therefore keeps the spare full without delaying any of them, and the spare is written in the first cycle in which the port has no other row.

The pipeline is held for one cycle only when a second slot of 65 bytes at row offset 63 arrives while the spare is still full and the slot behind it completes a row too, because the partial row, the spare row and a staged row would then meet in one cycle. The bytes of the slot behind then reach the buffer at edge 8. The hold is decided a cycle ahead from the registers of the spare, the staging and the partial row. While the spare stays full every slot completes a row, so the row offset rises by at most the one inserted header byte a slot. Returning to offset 63 takes 63 records with values of 128 bytes or more in the same block, which is more than the 4096 bytes of a block buffer can hold, so the hold is kept as a guard and is not expected in operation.

A beat that opens a block in the buffer that the output writer is still reading is held at edge 4 for the new block's part only. Its bytes for the closing block, the close and the restart array go ahead, so the closed block's done event reaches the writer while the other buffer is read, and the writer reads the two blocks back to back. The new block's part follows in the cycle after the buffer is released, and the beats behind it wait until then. The restart array starts in the cycle after the closing slot's bytes. It starts later when those bytes take two rows, or when its first row would still find the spare full, because the array's rows must never wait in the spare. The wait is at most two cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - record intake
     - ``record_intake``
     - pin registers, start and header decode, key extraction for each lane, prefix compare, record checks, restart and close decisions, entry header encode
   * - block assembler
     - ``block_assembler``
     - edit network, row rotators and staging for each buffer, restart array, block buffer writes
   * - hash lane
     - ``hash_lane``
     - CRC-64 of a key in two stages, bank, word and bit fields
   * - filter engine
     - ``filter_engine``, ``filter_bank``
     - distribution of bit sets to 16 banks, a queue and read-modify-write pipeline for each bank, set switch, drain and clear
   * - index builder
     - ``index_builder``
     - separators, index slots, ping-pong index partition buffer, top-level index
   * - output writer
     - ``output_writer``
     - offsets, arbitration between blocks, partitions and footer, CRC32C, trailers
   * - control port
     - ``control_port``
     - AHB-Lite registers, counters, interrupt, clock-domain crossings
   * - wrappers
     - ``sram_64x256``, ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``sync_bit``, ``reset_sync``
     - kit macros and cells

Filter engine
~~~~~~~~~~~~~

The engine has two sets of eight banks. The active set takes the bit sets of the open partition. When the partition closes, the sets switch, and the closed set is drained to the output writer one row of eight words (one 64-byte beat) at a time and cleared behind the read. A set switch needs the other set to be cleared. Every bit set of the closing partition, queued or in flight, completes before its set drains. After every core reset both sets are cleared, 256 cycles with all 16 banks writing at once, before ``rec_ready`` rises.

Bank *i* of both sets shares one queue and one read-modify-write engine, because only the active set takes new keys. The queue is therefore the active bank's own queue, and the engine drives both macros, so the drain and clear of the closed set run on the other macro at the same time. A queue entry holds the set, the word and the six 6-bit bit indices (45 bits), and the mask is decoded beside the macros.

A single-port bank completes one read-modify-write every two cycles: the head entry is read in one cycle and written back in the next. In one cycle, the queue selects the requests of both lanes that target its bank, compares their words with the word being read and the word being written back, and merges a match by OR into that word's write data. A bit set that targets a word in flight is therefore never lost or written twice. Requests to a word that is only queued take their own entry and their own read-modify-write, which gives the same result. Requests are registered twice on their way from the hash lanes, and the second register stands beside its bank.

The intake stops taking beats while any queue, counted with the requests still in the hash lanes' second stage and the two request registers, holds 8 or more. At most 7 more requests can then reach a queue before it drains, and the queue is 16 entries deep, so a bit set is never dropped. The reference model's study (``model/filter_queue.py``) and a cycle model of this pipeline both saw at most 9 entries in a queue for two random keys a cycle, and 14 when every key targets one bank. Under this hold rule the study held the intake in 0.03% of cycles for random keys, for at most 8 cycles at a time. Sorted keys behave as random keys do. Counter keys that count up in any one byte of a key of any length from 1 to 24 bytes, as consecutive big-endian integers of up to 8 bytes ending at that byte and followed by a constant tail, took at least 1.994 keys a cycle at two keys a cycle in each of the 300 shapes, holding the intake in 0.03% of cycles on average, for at most 10 cycles at a time, and leaving at most 8 entries in a queue, and 1.000 keys a cycle with one lane. Numbers that rise by a fixed step took at least 1.996 keys a cycle in each of 249 shapes, for at most 9 cycles at a time: the 18 named below, and at every other byte of every length a power of two from 2 to 128 or a random step of 3 to 999. The study also runs two bad banks and requires them to come out short: bits 0 to 2 of the last key byte alone, which bits 0 to 2 of key byte 7 do not reach, took 1.40 keys a cycle with two lanes and 0.90 with one on 9-byte keys whose counter ends at byte 7; and an XOR of key bits (the hash of the key with bits 0 to 2 of every byte cleared, XOR bits 0 to 2 of every key byte) took 1.537 keys a cycle on the named shapes. The named shapes, as key length, the byte at which the number ends and the step, are (13, 12, 30), (19, 18, 31), (20, 18, 33), (17, 16, 8), (18, 16, 8), (14, 12, 60), (18, 17, 17), (15, 14, 50), (8, 7, 60), (5, 4, 41), (22, 16, 4), (23, 22, 11), (15, 14, 7), (16, 14, 9), (10, 9, 27), (24, 23, 100), (16, 14, 64) and (12, 11, 64).

The closed set is read at one row a cycle, one cycle ahead of the drain register. A row that finds the register still full is read again, and the row read behind it is dropped. Rows that have gone out are cleared in the cycles without a read, so a filter partition goes out in 256 cycles when the output takes it at full rate, and the set is cleared at most 256 cycles later. A set therefore stays busy for at least 512 cycles after its partition closes, which matters only when partitions hold very few blocks.

.. list-table::
   :header-rows: 1

   * - ``filter_engine`` port
     - direction
     - function
   * - ``key_valid[l]``, ``key_data[l]`` (192 bits), ``key_length[l]`` (5 bits)
     - in
     - a key of lane *l*, byte *i* on bits [8i+7:8i], zero beyond its length
   * - ``partition_close``
     - in
     - the open partition closes; keys offered in the same cycle belong to the next partition
   * - ``switch_ready``
     - out
     - the other set is cleared, so ``partition_close`` may be offered
   * - ``hold``
     - out
     - registered; keys may still be offered in the cycle in which it rises and in the two cycles after it, and then not until it falls
   * - ``filter_ready``
     - out
     - the clear after reset is done
   * - ``drain_valid``, ``drain_ready``, ``drain_data`` (512 bits), ``drain_last``
     - out, in, out, out
     - rows 0 to 255 of the closed partition's filter, in order; byte *j* of row *r* is byte 64r + *j* of the filter partition

Control port
~~~~~~~~~~~~

The control port holds the registers in the ``hclk`` domain and the counters in the ``clk`` domain. Its core-side outputs are the configuration (``cfg_block_size``, ``cfg_partition_blocks``, ``cfg_restart_interval``, ``cfg_bits_per_key``, ``cfg_key_capacity``) and ``cfg_loaded``, which rises once the configuration has arrived after a core reset. Its core-side inputs are event pulses and counts for each cycle: files done, blocks done, records accepted (0 to 2), records dropped (0 to 2), framing errors, output bytes (0 to 64), stall cycles, and the level ``file_open``.

Block assembler, index builder and output writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block buffer macros stand in the block assembler. The output writer reads a closed buffer through the assembler's drain port and releases it up to two cycles before its last row is read, as soon as the beat queue is sure to take the rows left. A new block's first write reaches the buffer no earlier than three cycles after the release. The output writer allocates every file offset, in the order in which blocks and partitions close. The index builder pairs each block's offset and size from the writer with the separator from the intake, and sends index partitions and the top-level index to the writer as beats that already carry their offsets.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - function
   * - ``done_valid``, ``done_ready``
     - assembler, writer
     - one event for each closed block, raised with its last restart array chunk, or for a file that closes without a block
   * - ``done_buffer``, ``done_bytes`` (12 bits), ``done_entries`` (12 bits)
     - assembler, writer
     - the buffer, its bytes of entries and restart array, and its number of entries
   * - ``done_partition_close``, ``done_file_close``, ``done_empty``
     - assembler, writer
     - the block also closes its partition, or its file; ``done_empty`` marks a file close without a block
   * - ``done_block_size``, ``done_partition_blocks``, ``done_restart_interval``, ``done_bits_per_key``
     - assembler, writer
     - the file's configuration, for the footer
   * - ``drain_read[1:0]``, ``drain_address`` (6 bits), ``drain_row[b]`` (512 bits)
     - writer, assembler
     - read of one row of buffer *b*, data in the next cycle
   * - ``buffer_release[1:0]``
     - writer, intake and assembler
     - buffer *b* may fill again, and its last rows are read within two cycles
   * - ``slot_go``, ``slot_open_go``
     - intake, assembler
     - the slot at edge 4 may leave, and the part of it that opens a block may leave too
   * - ``separator_valid``, ``separator_ready``, ``separator_data`` (192 bits), ``separator_length`` (5 bits)
     - intake, index builder
     - one separator for each block, in block order
   * - ``slot_valid``, ``slot_offset`` (40 bits), ``slot_size`` (16 bits), ``slot_partition_close``, ``slot_file_close``, ``slot_index_offset`` (32 bits), ``slot_top_offset`` (32 bits)
     - writer, index builder
     - the offset and size of each block as it is allocated, with the offsets of the index partition when the block closes its partition and of the top-level index when it closes the file
   * - ``index_valid``, ``index_ready``, ``index_data`` (512 bits), ``index_bytes``, ``index_offset`` (32 bits), ``index_kind``, ``index_last``
     - index builder, writer
     - index partition and top-level index beats; ``index_last`` marks an object's last beat
   * - ``index_release``, ``top_release``
     - index builder, intake
     - an index partition buffer, or the top-level index, has gone out and may fill again

The writer's first read of a closed block comes three cycles after its done event, behind the writes of the last restart array chunk. The beat queue holds eight beats, and rows are read ahead into it while a trailer waits for its CRC, so that the next trailer is ready when it reaches the head. A trailer can leave in the cycle in which its CRC is finished. The writer sends index beats first, then data blocks, then filter beats, and the footer last. While ``rec_ready`` is low, filter beats go ahead of data blocks, so that the closed filter set is cleared before the next partition closes. Between blocks a pending filter partition then holds the next block back, even in a cycle in which its next beat is not yet there. Within a block it goes ahead only once it has been pending for 32 cycles. It never goes ahead of, or within, a block that the writer already held when it became pending, queued or going out. Those are the closing partition's own blocks, and the intake may be waiting for one of their buffers, which the filter would hold back. While ``rec_ready`` is high, filter beats take the cycles in which no data block beat is ready.

The intake holds one credit for the free index partition buffer and one for the top-level index. It closes a partition only with an index buffer credit, the top-level credit and the filter engine's ``switch_ready``, and otherwise stops taking beats until they are there. A file close takes the top-level credit, and a partition close an index buffer credit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - block buffer
     - ``fakeram7_64x256``
     - 4
     - two 4 KiB buffers, each two macros side by side as one 512-bit row, 64 rows
   * - filter banks
     - ``fakeram_256x64``
     - 16
     - banks 0 to 7 and 8 to 15 form the two sets, 2048 words a set
   * - index partition buffer
     - ``fakeram_256x128``
     - 2
     - ping-pong, 128 slots of two words
   * - top-level index
     - ``fakeram_256x128``
     - 1
     - 128 slots of two words

All are single-port without a write mask, and a read gives its data after the rising edge that takes the address. The project's own models write the whole word, because the kit's models of the 256x64 and 256x128 macros OR a write into the old word, and the kit ships no model of the 64x256. Memories start with random contents. Their Liberty views are typical only, so every figure that depends on them is an estimate.

A block buffer row holds 64 bytes, so one buffer holds 4096 bytes of entries and restart array, more than the 2,084 bytes of the largest block without its trailer. A slot of an index SRAM is two words, the low word first.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``clk``
     - 676 ps
     - 20 ps
     - 8 ps
     - intake, assembler, filter, index, output, core side of the control port
   * - ``hclk``
     - 2.5 ns
     - 75 ps
     - 8 ps
     - AHB-Lite registers, interrupt

The clocks are asynchronous. The hold uncertainty of ``hclk`` is not given by the requirements, so the core clock's 8 ps is used. Every crossing has a two-flop synchronizer (``sync_bit``) and a maximum delay of one destination period.

- Configuration crosses from ``hclk`` to ``clk`` as held registers qualified by a request level. The ``hclk`` side loads the held copy and inverts the request. The core copies the held registers when the synchronized request differs from its acknowledge, and then sets the acknowledge equal to it. The held copy changes only while request and synchronized acknowledge are equal.
- Counters cross from ``clk`` to ``hclk`` as a held snapshot with the same request and acknowledge scheme, refreshed continuously. A counter event can be read about 7 cycles of ``hclk`` after it happens.
- Interrupt events travel inside the counter snapshot, as one toggle for each kind that flips at most once in a snapshot, and every snapshot is taken. Two events of one kind in quick succession therefore never cancel, and ``FILE_DONE`` agrees with ``FILE_COUNT``.
- The snapshot also holds the core reset as it stood when the snapshot was loaded. The ``hclk`` side takes the counters only from a snapshot loaded outside a core reset, and not in its first two cycles after ``hresetn`` rises. A snapshot loaded as the reset asserts can hold counters that the reset has cleared in part, and in those two cycles a reset of both domains can still be rewriting the held copy. The interrupt toggles are taken from every snapshot.

Each domain's reset state crosses to the other through a reset synchronizer that asserts at once. The request and acknowledge levels are cleared only when both domains are in reset, so a reset of one side alone leaves a handshake in progress intact and no copy is torn. While a side is in reset its receivers follow their synchronizers' outputs, so nothing is taken as new when it leaves reset. A sender starts no transfer while it sees the other side in reset and for three of its own cycles after. The ``hclk`` side sees a core reset through its clocked view (section Resets), up to three of its cycles late. A configuration transfer that it starts in that time is acknowledged by the core without a copy, or copied if the core has already left reset, and the reload follows in either case. The core likewise sees a fabric reset up to three of its cycles late. A snapshot that it loads in that time is followed by the ``hclk`` side in reset, or taken after the release, and carries no event from inside the reset. The ``hclk`` side starts a configuration transfer whenever the core leaves reset, so the core reloads the whole configuration, and ``cfg_loaded`` holds the intake until it has.

Events that happen while the core is in reset are not counted. An event is raised when the unit that detects it registers it. The output writer registers ``FILE_DONE`` at the edge that transfers the footer, and the intake registers ``RECORD_ERROR`` and ``FRAMING_ERROR`` a few cycles after the beat that carries them. An event registered at an edge before a core reset asserts passes to the pending events through registers that the core reset does not clear, and is raised on the ``hclk`` side after the reset. An error in a beat that the reset overtakes inside the intake is abandoned with its file and is not raised. At the edge at which ``rst_n`` asserts, each register takes the reset at that edge or at the next, so a footer at that edge and its ``FILE_DONE`` need not agree. Events that reach the ``hclk`` side while it is in reset are lost, and so are the events that the core registers from the assertion of ``hresetn`` until three core cycles after its clocked view of the fabric reset releases.

Resets
------

The core reset ``rst_n`` is asserted asynchronously and released synchronously by ``reset_sync``. The core logic uses that output as a synchronous reset, because no scan flop of the kit has an asynchronous reset. ``rec_ready`` and ``out_valid`` are gated by the synchronizer's output, so neither stream accepts a transfer from the moment ``rst_n`` asserts. In ``test_mode`` the synchronizer is bypassed and ``rst_n`` drives the core reset directly.

The asynchronous assertion can reach a register at any point of a cycle, so the registers of one decision can take it at different edges. That is harmless for the registers that the reset clears, since each of them sees it at several edges. The logic that keeps its state through a core reset takes the reset instead from a clocked view, two flops (``sync_bit``) on its own clock behind the asynchronous view, which asserts and releases on that clock's edges two or three cycles later.

.. list-table::
   :header-rows: 1

   * - view
     - clock
     - used by
   * - ``reset_clocked``
     - ``clk``
     - the counter snapshot's load (the snapshot request, the snapshot's clock gate and the pending interrupt events), and the clear of the core's transfer levels and event toggles in a reset of both domains
   * - ``core_reset_clocked``
     - ``hclk``
     - ``STATUS.CORE_RESET``, ``config_pending`` and the guard of the configuration transfer
   * - ``fabric_reset_clocked``
     - ``clk``
     - the guard of the counter snapshot, which holds its load and clears the pending interrupt events, and with ``reset_clocked`` the clear of the core's transfer levels and event toggles in a reset of both domains

The ``hclk`` side clears its transfer levels and its interrupt baseline in a reset of both domains from the asynchronous view, so that it never sees the reset later than the core does. It clears the baseline also in the two cycles after ``hresetn`` rises, because the core's clocked view of the fabric reset releases at the fourth core edge after ``hresetn`` rises.

The fabric reset ``hresetn`` is released synchronously to ``hclk`` by the chip, as AHB-Lite defines it, so the fabric logic uses it directly as a synchronous reset and takes a transfer in the first cycle after release. ``hreadyout`` is high from the first rising edge of ``hclk`` with ``hresetn`` low. Its view on the core side (``u_fabric_reset_sync``) asserts asynchronously to ``clk`` and drives only the clocked view ``fabric_reset_clocked``, from which the core side takes the fabric reset.

The minimum lengths in the interface document cover the synchronizer in each domain, one edge of the synchronous reset, and the other domain's view of the reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - held
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk`` 676 ps, ``hclk`` 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``clk`` and ``hclk`` 5 ns
     - ``scan_en`` 1, ``test_mode`` 1

Clock gates (``clock_gate``, an ICG cell of the kit) stay in the clock path in both modes, and ``scan_en`` drives their test enable, which opens them during shift.

Scan is full, with eight chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``, so no chain crosses a domain. The reset synchronizer flops keep their asynchronous reset and stay off the chains. Flops are swapped for scan flops after the floorplan and stitched by location after global placement. Once the clock tree is built, each chain is ordered again so that it visits the flops of one leaf net in a row: neighbours in a chain then share their clock path, and shift needs few hold buffers. No chain ends on a synchronizer's first stage. The SRAMs are not scanned. The kit's scan flop has only an inverted output, so a chain inverts at every flop.

Floorplan
---------

The outline is an L: a bounding box *W* wide and *H* tall with *W* = 2\ *H*, less a notch of *W*/3 by 0.4\ *H* at the northwest corner, where the merge engine sits. The notch holds no cells, rows or grid.

The first estimate is 12,000 um2 of standard cells (80,000 instances at 0.15 um2, scan flops included) and 21,673 um2 of macros. At 55% utilization the L's area is 61,300 um2. The L's area is 2\ *H*\ :sup:`2` less 0.267\ *H*\ :sup:`2`, so *H* is about 188 um, *W* about 376 um and the notch 125 um by 75 um. The outline is fixed at RTL freeze from the measured cell area.

The outline was fixed from the RTL of commit e29fbfe. Its placement on the earlier outline has 145,960 standard cells of 23,571 um2, taps aside, and the memories take 21,674 um2. At 55% the L's area is 82,262 um2, so *H* is 217.9 um and *W* 435.7 um. On the placement grid the die is 435.888 um by 218.16 um, the notch 145.152 um by 86.4 um, the L 82,552 um2 and its bounding box 95,093 um2. Revision B0 keeps *H* and the notch and is 409.536 um wide: its L is 76,803 um2 and its bounding box 89,344 um2. The full pass on that RTL then failed one testbench run, a slot that reached the block buffer at edge 8, and the spare row registers of the assembler were added for it. The RTL is frozen with that change, at 146,531 placed standard cells of 23,925 um2, which fill 55.2% of the L and 59.4% of revision B0's L. From the freeze on, a change of the RTL needs a reason from a report, a review or a failing test. Each revision's die then joins its sign-off configuration as goals: a die area of at most 95,093.33 um2, 435.888 um wide and 218.16 um tall for A0, and 89,344.38 um2, 409.536 um wide and 218.16 um tall for B0.

Data flows from west to east along the upper arm, 0.4\ *H* tall, which carries every 512-bit bus and the byte shifters past the notch's inner corner. A fakeram blocks M1 to M4 over its area, so the block buffer macros straddle the arm's south boundary, leaving exactly 54 um of full M2 and M4 above them. They sit as high as that allows, so that the gap between the two filter rows (about 23 um) carries M2 and M4 across every filter column, and the last filter bank faces east, toward the output writer that holds its queue.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - intake
     - *W*/3 to 0.45\ *W*
     - 0.6\ *H* to *H*
     - pin registers, decode, key extraction, prefix compare, hash lanes
   * - assembler and block buffer
     - 0.45\ *W* to 0.85\ *W*
     - about 0.52\ *H* to *H*
     - block buffer macros as two mirrored pairs straddling the arm's south boundary, edit network, rotators and staging above them
   * - output writer
     - 0.85\ *W* to *W*
     - 0 to *H*
     - block drain, CRC32C, arbitration, output pin registers
   * - filter
     - *W*/3 to 0.85\ *W*
     - 0 to about 0.52\ *H*
     - two rows of eight banks in the lowest 87 um, mirrored pairs facing a shared channel that holds their queues
   * - foot
     - 0 to *W*/3
     - 0 to 0.6\ *H*
     - index builder and its three macros, control port

The record input pins lie on the notch's east-facing inner edge, the output stream pins on the east edge, and the AHB-Lite, interrupt, clock, reset and test pins on the south edge. The east strip (0.94\ *W* to *W*) holds standard cells only, so that revision B0 keeps the macro placement. The registers that drive the output stream pins (``out_data``, ``out_offset``, ``out_bytes``, ``out_kind``, ``out_last`` and ``out_valid``, with the inverters behind their scan flops) are held in a region 12 um wide along the east edge, beside their pins. ``out_ready`` then reaches all of them over the edge alone, and their data cones, which have a whole cycle, stretch west instead.

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's supply pins, which the chip's M8 and M9 straps reach.

Revision B0 gives up a strip 0.06\ *W* wide along the east edge and is placed and routed again from the frozen netlist. The east-edge pins move with the edge in the same order and on the same layers, and every other pin keeps its position and layer.

Revision B0
~~~~~~~~~~~

B0's die is 409.536 um by 218.16 um, and its L of 76,803 um2 holds the same 21,674 um2 of memories and 23,925 um2 of standard cells at freeze, 59.4% of it against A0's 55.2%. The strip that B0 gives up came out of the output writer's zone alone when A0's floorplan was cut short (run b0-final-1). That zone was then 39 um wide, the writer's registers spread west into the filter gap and over the assembler, and the paths from ``out_ready`` and through the writer missed by about 50 ps, which the repair on the trial route could not recover.

B0 is therefore planned from its own data flow. The intake, which feeds the whole upper arm from the notch's pins, and the block buffer keep A0's places. Both are bound by the notch, which B0 keeps, and placement trials that moved the block buffer west with the edge took width from the intake and placed at -89.5 ps. The filter columns close up instead, to end at 0.85 of B0's width, so that the output writer keeps 61 um below the arm. The pairs of filter banks then stand 52.7 um apart rather than 59.9 um, which leaves about 3 um of rows between neighbouring pairs. Routes between them pass over the memories on M5 to M7.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - area (um2)
   * - intake
     - 145.152 to 196.128
     - 116.64 to 218.16
     - 5,175
   * - assembler and block buffer
     - 196.128 to 364.16
     - 116.64 to 218.16
     - 17,059
   * - output writer
     - 348.192 to 409.536 below the arm, 364.16 to 409.536 in it
     - 0 to 218.16
     - 11,762
   * - filter
     - 145.152 to 348.192
     - 0 to 116.64
     - 23,683
   * - foot
     - 0 to 145.152
     - 0 to 131.76
     - 19,125

As in A0, the output stream registers are held in the 12 um region along the east edge. B0 is placed at a target density of 0.74. The south, notch and west pins and every pin layer are exactly as in A0, and the east pins keep their order and their offsets along the edge, which the sign-off configuration's ``[frozen]`` table holds against A0's final DEF.

Status of the freezes
~~~~~~~~~~~~~~~~~~~~~

- RTL freeze: the RTL of commit 9e36b89, the freeze of release 1.5, which mends the output writer's order at a partition close of the freeze of release 1.4 (the RTL of commit 86108d3; ``runs/layouts_1_5.rst``). That freeze mended the filter's bank select and the writer's order of the freeze of release 1.3 (the RTL of commit 362e5e1; ``runs/layouts_1_4.rst``), which mended the bank select of release 1.2 (the RTL of commit e62c97f; ``runs/layouts_1_3.rst``), which in turn mended five faults of the freeze of releases 1.0 and 1.1 (the RTL of commit 77a24bf; ``runs/layouts_1_2.rst``). Both revisions are laid out from its one netlist, and each whole sign-off run proves the routed netlist equal to it. Release 1.1 (commit c86996a, record ``runs/release_1_1.rst``) changed the layouts of release 1.0 (commit 11f7953) alone: spare cells, the clock tree and the ECO rounds. Release 1.2 is commit 2cc5efa (record ``runs/release_1_2.rst``), release 1.3 is commit 5e52837 (record ``runs/layouts_1_3.rst``), release 1.4 is commit b9dd0a1 (record ``runs/layouts_1_4.rst``), and release 1.5's layouts are runs final-24 and b0-final-22 (record ``runs/layouts_1_5.rst``).
- A0's outline: the die of 435.888 um by 218.16 um with the notch above, fixed at RTL freeze. The die goals of A0's sign-off configuration pass.
- B0's outline and pins: the die of 409.536 um by 218.16 um. Sign-off's frozen check against A0's final DEF of the same build passes (ports, pins and pin order, the east pins excepted since they move with the edge), and the project's pin comparison passes on the final DEFs and on the abstracts.

Timing budget
-------------

At the slow corner a scan flop's clock-to-output is 63 to 73 ps. A stage has 676 ps, less 20 ps of uncertainty, 30 ps of skew, about 66 ps of clock-to-output and 25 ps of setup, which leaves about 510 ps of logic and wire after the 5% derate, so the plan is 500 ps. After a fakeram read (218 ps, 240 ps with the 10% derate on a typical-only view) about 340 ps remain, and a path into a fakeram pin has 25 ps less because its setup is 50 ps. The core clock tree is planned at 300 ps of insertion delay and 30 ps of skew at the slow corner.

Clock trees
-----------

Each clock has a tree of SLVT buffers (BUFx8 to BUFx24), built from its pin with clusters of at most 32 registers within 60 um. ``clk`` enters the south edge at 0.6\ *W*, where the farthest registers, at the northeast corner and at the west end of the foot, are about equally far. On A0, before the tree is built, every clock gate of the RTL (ICGx1 in LVT) is replaced by the SLVT gate of twice the drive (ICGx2), which has the same function and pins; B0 keeps the RTL's gate. The tree builder balances the branches behind the clock gates against the free ones.

The memories are not sinks of the tree. Each memory's clock pin is driven by a buffer of its own beside the pin, fed from the net of the free-running tree whose arrival brings the memory's clock about 50 ps ahead of the registers' mean. A fakeram needs 50 ps of hold at its inputs, which the earlier clock covers without hold buffers, and its read paths, the longest of the design, gain the same time. The inputs of a memory lose it, and they come from registers with short paths.

The tree builder balances its own tree to a limit of 20 ps on A0 and 40 ps on B0, where the tighter limit made the tree three cells deeper and about 40 ps later; it reached 18.3 and 25.3 ps. But the clock gates, the memories' taps, legalization and routing spread the registers' arrivals to about 50 ps at the slow corner, and the earliest registers include the output stream's registers along the east edge, whose paths from ``out_ready`` then miss. The tree is therefore evened out twice by the same script (``flow/clock_balance.tcl``): in the clock tree stage on estimated wires, and in the first ECO round on the extracted routes. Each leaf of the tree whose registers arrive more than 15 ps before the 99.9th percentile of all arrivals gets a buffer ahead of its input, from a ladder of five buffers that add about 12 to 27 ps; a leaf that then arrives too late steps down the ladder, and one still early steps up. The memories count at their arrival plus their 50 ps advance, so they keep it.

The core reset synchronizer's second stage launches ``out_valid`` and ``rec_ready``, whose budgets count from the registers' mean arrival, and in both revisions it came out among the latest registers once the spare cells were placed (-7.1 ps on ``out_valid`` in A0 and -0.2 ps in B0, runs final-8 and b0-final-6); its path to ``out_valid`` carries about 317 ps of logic and wire. On A0 its clock pin is aimed 15 ps ahead of the registers' mean: it moves up the tree, one buffer at a time, while it arrives later than that, and where a step overshoots, delay buffers between its net and its pin bring it back to no earlier than the earliest register, or 27 ps after the latest one where that is later, so that the register never widens the skew beyond 27 ps on its own; the evening out leaves it out. This runs after the evening out of the clock tree stage and in each ECO round on the extracted wires. B0's ECO rounds keep the earlier rule, under which its ECO routes closed: the pin moves up while it arrives after the mean, no earlier than the earliest register. The chip times the stream outputs and ``rec_ready`` through the timing model, which gives no clock reconvergence credit. The last ECO stage (``flow/eco_setup_stage.tcl``) therefore moves the pin up the tree once more on the routed database of both revisions, towards the same aim and within 3 ps of the floor, where a step below the floor takes a buffer of the evening out's ladder and stands if it still gains; through the models the stream outputs then have 19.33 ps (A0) and 9.29 ps (B0) at SS (runs final-24 and b0-final-22). The stream's registers that capture ``out_ready`` keep their clock in the clock tree stage; in A0's ECO rounds, those that miss setup from ``out_ready`` on the extracted wires are clocked later, each through a delay buffer of its own, by no more than the setup slack of the paths that they launch (``out_offset`` among them) allows, and no later than the latest register nor 20 ps after the mean (run final-16).

Clock buffers are kept off the rail ends. A rail end is the part of a row between its end and the nearest M5 strap that crosses the whole row, where the M1 and M2 rails are fed from one side only (section Power and IR drop). The tree builder places its buffers freely, and those on a rail end are then moved onto the strap, before the tree is evened out, so that the evening out sees their delays. The delay buffers that the evening out and the ECO rounds add are treated the same way. A buffer that the legalizer puts back on the end, for want of room, changes places with a nearby cell of at least its width. The final stage lists any clock buffer on a rail end in ``final_supply_ends.rpt``.

Nine in ten registers of ``clk`` (30,013 of 32,494) sit behind one of the 362 clock gates, and the registers of one gate spread as far as its enable's logic does: each of the output writer's eight queue gates clocks 552 registers over about 325 um by 185 um, and has six or seven levels of buffers below it. In run clock-5 the latest register, ``u_writer.g_queue[3].data[4]`` at 332.0 ps at SS after extraction, sits ten cells below the pin: the root, two trunk buffers, its clock gate, four levels of the gate's tree, a delay buffer of the evening out and the leaf. The wire from the pin to the root takes 20 ps, and a cell with its wire takes 31 ps on average (a buffer 20 to 32 ps, the gate 17.5 ps), so the tree comes to 20 ps plus ten times 31 ps, about 330 ps. The planned 300 ps would need one level fewer on the deepest gated branches. Trees with clusters of 24 or 48 registers, or without BUFx8, came 13 to 48 ps later at the clock tree stage (runs cts-icg-4 to cts-icg-6), so about 330 ps of insertion delay at SS is what the kit's buffers give on this outline, against the 300 ps of the timing budget. The skew stays within 30 ps at TT and FF and comes to about 31 ps at SS (runs final-23 and b0-final-21).

.. list-table::
   :header-rows: 1

   * - ``clk`` after extraction (run clock-5)
     - SS
     - TT
     - FF
   * - insertion delay
     - 306.6 to 332.0 ps
     - 237.8 to 262.2 ps
     - 200.9 to 227.0 ps
   * - skew
     - 25.4 ps
     - 24.4 ps
     - 26.1 ps

Designed tree
~~~~~~~~~~~~~

A tree of ``clk`` built by the flow's own script (``flow/cts_designed.tcl``, chosen by ``CTS_SCRIPT``) was designed from the registers' places to reach 300 ps, and missed it in three attempts (runs tree-1 to tree-3), so the flow keeps the tree builder's tree above. The die is cut into 8 by 4 tiles. Every clock gate whose registers lie in more than one tile is copied, one copy at the centroid of its registers in each tile, with the gate's own enable and test enable, and a group is split further above 72 registers. The free registers of a tile get a buffer in place of a gate. An H-tree of BUFx24 on M6 and M7 runs from the pin to the tiles, and each register then lies six cells below the pin.

.. list-table::
   :header-rows: 1

   * - stage (run tree-3, A0, SS, routed and extracted; medians of the inputs' arrivals)
     - cell
     - delay
   * - pin to the die's centre
     - wire
     - 32.6 ps
   * - centre to the centres of the two halves
     - BUFx24
     - 45 ps
   * - through an H to the centres of each half's quarters
     - BUFx24
     - 48 ps
   * - through an H to the mid buffers of four tiles
     - BUFx24
     - 55 ps
   * - mid buffer, driving at most 8 gates of its tile
     - BUFx16f
     - 33 ps
   * - clock gate or copy, or the free register buffer
     - ICGx2 to ICGx4, or BUFx4 to BUFx8
     - 23 ps
   * - leaf, driving at most 24 registers
     - BUFx8 to BUFx16f
     - 22 ps

As built, the registers of A0 lay 220.9 to 288.2 ps after the pin. The tiles' loads differ, so the spread was 67 ps, and evening it out with delay buffers moved the whole tree later (272.6 to 320.0 ps at the end of the stage, skew 47.4 ps at SS, 34.2 ps at TT and 30.8 ps at FF). The copies of the clock gates are not proven equivalent to the RTL's gates, so the structure cannot be used until they are (runs/clock_tree_designed.rst).

Power and IR drop
-----------------

The macros take 39.5 mW (2.0 mW for each 64x256, 1.5 mW for each 256x64 and 2.5 mW for each 256x128, all active every cycle), and the standard cells about 150 mW at the slow corner, about 300 mA at 0.63 V. The 3% limit is 19 mV on each rail. It is this block's own share, measured from feed points at the crossings of its M7 straps with the chip's M8 straps. The block's grid runs M1 and M2 rails along the rows, and straps of each rail on M5 every 5.4 um, on M6 every 10.8 um and on M7 every 10.8 um. The M7 straps stand at half the pitch of the chip's M8 straps, so that every M8 strap crosses two M7 straps of its rail in each 21.6 um. With M7 at 21.6 um, a feed point lay midway between two M6 straps of its rail, and about 2 mA reached it along 5 um of M7 (0.74 ohm/um), which alone dropped 7 mV at the south filter memories. The denser straps halve that current and the M6 runs between M7 straps. Where a row ends at a memory's halo its rails are fed only from the last M5 strap before the end, so clock buffers are kept from standing beyond that strap (section Clock trees).

Spare cells
-----------

Both revisions carry spare logic cells for metal-only changes after tape-out. They are placed in groups, one at each point of a square grid with a pitch of 17.28 um (eight 2.16 um steps of the placement grid), starting half a pitch from the south and west edges of the die. A point is skipped when its group would not lie on two rows of standard cells, which leaves out the notch and the memories with their halo. A point is also skipped on a placement blockage (the strips in front of the memory pins and the top row of the foot) and, in revision B0, in the 12 um region of the output stream registers along the east edge, whose rows those registers need beside their pins.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - use
   * - ``tie``
     - TIELOx1
     - holds every input of the group low
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1
     -
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1
     -
   * - ``nand3``, ``nor3``
     - NAND3x1, NOR3x1
     -
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     -
   * - ``xor2``
     - XOR2x1
     -
   * - ``mux``, ``mux_select``
     - AO22x1, INVx1
     - two-input multiplexer
   * - ``inv_0``, ``inv_1``
     - INVx2
     -
   * - ``buf_0``, ``buf_1``
     - BUFx2, BUFx4
     -

A group has 16 cells of 1.65 um2, all LVT, and stands in two rows about 3.3 um wide. Instances are named ``spare_G_NAME`` (``spare_17_nand2_0``), where G counts the groups from the southwest corner, row of points by row of points. The kit's 7.5-track library has no MUX2 cell in its LEF or its Liberty, so the multiplexer is an AO22x1 with an INVx1, wired inside the group. The select drives B2 and the inverter, and the inverter drives A2, so the output follows A1 with the select low and B1 with it high. Every other input is connected to the group's tie cell (net ``spare_G_low``), and every output is left open.

The groups hold no flops. A spare flop would have its clock tied, so it would be an unclocked register whose data and scan inputs are unconstrained endpoints, and sign-off's constraint checks fail on those. The scan chains are therefore unchanged, and so is the scan shift check.

The groups are inserted after the timing-driven global placement, each cell set to its place at the group's grid point, and detailed placement legalizes them with the rest. Their instances and nets are dont_touch, so the repairs, the clock tree and the ECO rounds neither size, buffer nor remove them. The counts below come from run spares-1, the placement of both revisions with the spares.

.. list-table::
   :header-rows: 1

   * - revision
     - groups
     - cells
     - area
     - share of the design's cell area at placement
     - utilization of the L at placement, without and with spares
   * - A0
     - 163
     - 2,608
     - 268.5 um2
     - 1.12%
     - 55.2%, 55.6%
   * - B0
     - 131
     - 2,096
     - 215.8 um2
     - 0.90%
     - 59.3%, 59.6%

The spare cells take rows like any other cell, so the utilization check counts them, and B0 stays within its 65%. The SLVT share limits the design's own cells, so the SLVT check leaves the spares out by their names and prints how many it left out. The equivalence proof reads them, but with their outputs open they reach no compare point until a change connects them.

A metal-only change takes the cells that it needs from the nearest group. The connection of each input that the change uses is cut from the tie net, the new nets are connected to those inputs and to the outputs, and only the nets that the change touches are routed again. The tie stays in place for the inputs that remain unused.
