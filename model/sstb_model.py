#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

MAX_KEY_LENGTH = 24
MAX_VALUE_LENGTH = 2048
MAX_RESTARTS = 64
MAX_PARTITIONS = 128
FILTER_WORDS = 2048
FILTER_BYTES = 8 * FILTER_WORDS
SLOT_BYTES = 32
TRAILER_BYTES = 5
FOOTER_BYTES = 64
FOOTER_MAGIC = b"SSTBLDR1"
BEAT_BYTES = 64
CAPACITY_BITS = 131072

KIND_BLOCK = 0
KIND_FILTER = 1
KIND_INDEX = 2
KIND_TOP = 3
KIND_FOOTER = 4
KIND_NAMES = ("block", "filter", "index", "top", "footer")


# crc32c, reflected

def _crc32c_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC32C_TABLE = _crc32c_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC32C_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def mask_crc(crc):
    return (((crc >> 15) | (crc << 17)) + 0xA282EAD8) & 0xFFFFFFFF


# crc-64/ecma-182, msb first

CRC64_POLY = 0x42F0E1EBA9EA3693
CRC64_MASK = (1 << 64) - 1


def _crc64_table():
    table = []
    for byte in range(256):
        crc = byte << 56
        for _ in range(8):
            crc = ((crc << 1) ^ CRC64_POLY if crc >> 63 else crc << 1) & CRC64_MASK
        table.append(crc)
    return table


CRC64_TABLE = _crc64_table()


def crc64(data):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & CRC64_MASK) ^ CRC64_TABLE[(crc >> 56) ^ byte]
    return crc


def key_hash(key):
    return crc64(key.ljust(MAX_KEY_LENGTH, b"\0") + bytes([len(key)]))


# the 4-bit substitution of the bank, S(0) to S(15)
BANK_SUBSTITUTION = [0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2]


# the bank: each of the eleven nibbles of hash bits 46 to 3 goes through the substitution, and bank bit b is the
# XOR of bit (b + i) mod 4 of substituted nibble i over all nibbles
def filter_bank(key):
    hash_bits = key_hash(key) >> 3
    bank = 0
    for nibble_index in range(11):
        substituted = BANK_SUBSTITUTION[(hash_bits >> (4 * nibble_index)) & 0xF]
        for bank_bit in range(3):
            bank ^= ((substituted >> ((bank_bit + nibble_index) % 4)) & 1) << bank_bit
    return bank


def filter_probe(key):
    digest = key_hash(key)
    word = (digest & 0x7F8) | filter_bank(key)
    bits = [(digest >> (11 + 6 * field_index)) & 0x3F for field_index in range(6)]
    return word, bits


# encodings

def varint(number):
    out = bytearray()
    while number >= 0x80:
        out.append((number & 0x7F) | 0x80)
        number >>= 7
    out.append(number)
    return bytes(out)


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def separator(last_key, next_key):
    if next_key is None:
        return last_key
    prefix = common_prefix(last_key, next_key)
    if prefix < len(last_key) and prefix < len(next_key) and last_key[prefix] + 1 < next_key[prefix]:
        return last_key[:prefix] + bytes([last_key[prefix] + 1])
    return last_key


def slot(separator_key, offset, size):
    return (bytes([len(separator_key)]) + separator_key.ljust(MAX_KEY_LENGTH, b"\0")
            + offset.to_bytes(5, "little") + size.to_bytes(2, "little"))


def record_bytes(key, value):
    return bytes([len(key)]) + len(value).to_bytes(2, "little") + key + value


@dataclass(frozen=True)
class Config:
    block_size: int = 4096
    partition_blocks: int = 128
    restart_interval: int = 16
    bits_per_key: int = 10

    @classmethod
    def from_registers(cls, block_size, partition_blocks, restart_interval, bits_per_key):
        def clamp(value, low, high):
            return min(max(value, low), high)
        return cls(clamp(block_size, 256, 4096), clamp(partition_blocks, 1, 128),
                   clamp(restart_interval, 1, 32), clamp(bits_per_key, 4, 32))

    @property
    def key_capacity(self):
        return CAPACITY_BITS // self.bits_per_key

    def registers(self):
        return [self.block_size, self.partition_blocks, self.restart_interval, self.bits_per_key]


# file builder

class SSTableFile:
    def __init__(self, config):
        self.config = config
        self.image = bytearray()
        self.objects = []
        self.records = 0
        self.blocks = 0
        self.last_key = None
        self.top_slots = []
        self.closed = False
        self._open_partition()
        self._open_block()

    def _open_block(self):
        self.entries = bytearray()
        self.restarts = []
        self.entry_count = 0
        self.block_last_key = None

    def _open_partition(self):
        self.filter = [0] * FILTER_WORDS
        self.partition_keys = 0
        self.index_slots = []

    def _entry(self, key, value):
        restart = self.entry_count % self.config.restart_interval == 0
        shared = 0 if restart else common_prefix(self.block_last_key, key)
        entry = bytes([shared, len(key) - shared]) + varint(len(value)) + key[shared:] + value
        return entry, restart

    def _block_bytes(self, entry_bytes, restarts):
        return entry_bytes + 4 * restarts + 4 + TRAILER_BYTES

    def _place(self, kind, data):
        offset = len(self.image)
        self.image += data
        self.objects.append((kind, offset, len(data)))
        return offset

    def _close_block(self, next_key):
        body = bytearray(self.entries)
        for restart in self.restarts:
            body += restart.to_bytes(4, "little")
        body += len(self.restarts).to_bytes(4, "little")
        trailer = b"\0" + mask_crc(crc32c(body + b"\0")).to_bytes(4, "little")
        offset = self._place(KIND_BLOCK, bytes(body) + trailer)
        self.index_slots.append((separator(self.block_last_key, next_key), offset, len(body) + TRAILER_BYTES))
        self.blocks += 1
        self._open_block()

    def _close_partition(self):
        filter_data = b"".join(word.to_bytes(8, "little") for word in self.filter)
        self._place(KIND_FILTER, filter_data)
        index_data = b"".join(slot(*entry) for entry in self.index_slots)
        index_offset = self._place(KIND_INDEX, index_data)
        self.top_slots.append((self.index_slots[-1][0], index_offset, len(index_data)))
        self._open_partition()

    def append(self, key, value):
        """Add an accepted record. Returns False when the file fills first, and the record then starts the next file."""
        config = self.config
        close_block = False
        close_partition = False
        if self.entry_count and self.partition_keys == config.key_capacity:
            close_block = True
            close_partition = True
        elif self.entry_count:
            entry, restart = self._entry(key, value)
            restarts = len(self.restarts) + restart
            if self._block_bytes(len(self.entries) + len(entry), restarts) > config.block_size or restarts > MAX_RESTARTS:
                close_block = True
                close_partition = len(self.index_slots) + 1 == config.partition_blocks

        if close_block:
            file_full = close_partition and len(self.top_slots) + 1 == MAX_PARTITIONS
            self._close_block(None if file_full else key)
            if close_partition:
                self._close_partition()
            if file_full:
                self._close_file()
                return False

        entry, restart = self._entry(key, value)
        if restart:
            self.restarts.append(len(self.entries))
        self.entries += entry
        self.entry_count += 1
        self.block_last_key = key
        self.last_key = key
        self.records += 1
        self.partition_keys += 1
        word, bits = filter_probe(key)
        for bit in bits:
            self.filter[word] |= 1 << bit
        return True

    def finish(self):
        if self.entry_count:
            self._close_block(None)
            self._close_partition()
        self._close_file()

    def _close_file(self):
        top_data = b"".join(slot(*entry) for entry in self.top_slots)
        top_offset = 0
        if top_data:
            top_offset = self._place(KIND_TOP, top_data)
        config = self.config
        footer = bytearray(FOOTER_BYTES)
        footer[0:8] = top_offset.to_bytes(8, "little")
        footer[8:12] = len(top_data).to_bytes(4, "little")
        footer[12:16] = len(self.top_slots).to_bytes(4, "little")
        footer[16:20] = self.blocks.to_bytes(4, "little")
        footer[20:24] = self.records.to_bytes(4, "little")
        footer[24] = config.bits_per_key
        footer[25] = config.restart_interval
        footer[26:28] = config.block_size.to_bytes(2, "little")
        footer[28] = config.partition_blocks
        footer[56:64] = FOOTER_MAGIC
        self._place(KIND_FOOTER, bytes(footer))
        self.closed = True


@dataclass
class OutputFile:
    source: int
    config: Config
    image: bytes
    objects: list
    records: int
    blocks: int
    dropped: int = 0


def acceptable(key, value, last_key):
    if not 1 <= len(key) <= MAX_KEY_LENGTH or len(value) > MAX_VALUE_LENGTH:
        return False
    return last_key is None or key > last_key


def build(inputs):
    """inputs: one (config, [(key, value), ...]) for each file that rec_last ends."""
    outputs = []
    for source, (config, records) in enumerate(inputs):
        current = SSTableFile(config)
        dropped = 0
        for key, value in records:
            if not acceptable(key, value, current.last_key):
                dropped += 1
                continue
            if not current.append(key, value):
                outputs.append(_output(source, current, dropped))
                dropped = 0
                current = SSTableFile(config)
                current.append(key, value)
        current.finish()
        outputs.append(_output(source, current, dropped))
    return outputs


def _output(source, builder, dropped):
    return OutputFile(source, builder.config, bytes(builder.image), list(builder.objects),
                      builder.records, builder.blocks, dropped)


def beats_of(kind, offset, size):
    """Output beats (offset, bytes) of one object, as the output stream cuts it."""
    if kind == KIND_BLOCK:
        body = size - TRAILER_BYTES
        beats = [(offset + start, min(BEAT_BYTES, body - start)) for start in range(0, body, BEAT_BYTES)]
        return beats + [(offset + body, TRAILER_BYTES)]
    return [(offset + start, min(BEAT_BYTES, size - start)) for start in range(0, size, BEAT_BYTES)]


# record stream framing

@dataclass
class Beat:
    data: bytes
    starts: list = field(default_factory=list)
    last: bool = False

    def control(self):
        word = len(self.data)
        for index, position in enumerate(self.starts):
            word |= position << (8 + 8 * index)
            word |= 1 << (24 + index)
        return word | (int(self.last) << 28)

    @classmethod
    def from_control(cls, word, data):
        starts = [(word >> (8 + 8 * index)) & 0x3F for index in range(2) if word >> (24 + index) & 1]
        if word >> 25 & 1 and not word >> 24 & 1:
            raise FramingError("start 1 marked without start 0")
        return cls(bytes(data), starts, bool(word >> 28 & 1))


class FramingError(Exception):
    pass


def frame(inputs, rng=None, early_end=0.0):
    """Pack each file's records into beats. With rng, a beat also ends early at a record boundary with probability early_end."""
    beats = []
    for _, records in inputs:
        data = bytearray()
        starts = []
        for key, value in records:
            if data and (len(starts) == 2 or (rng and rng.random() < early_end)):
                beats.append(Beat(bytes(data), starts))
                data = bytearray()
                starts = []
            starts.append(len(data))
            for byte in record_bytes(key, value):
                data.append(byte)
                if len(data) == BEAT_BYTES:
                    beats.append(Beat(bytes(data), starts))
                    data = bytearray()
                    starts = []
        if data:
            beats.append(Beat(bytes(data), starts))
        beats[-1].last = True
    return beats


def deframe(beats):
    """Recover each file's records from beats, checking the sender's framing rules."""
    files = []
    records = []
    pending = bytearray()
    need = None
    for number, beat in enumerate(beats):
        if not 1 <= len(beat.data) <= BEAT_BYTES:
            raise FramingError(f"beat {number}: {len(beat.data)} bytes")
        if len(beat.starts) > 1 and beat.starts[0] >= beat.starts[1]:
            raise FramingError(f"beat {number}: starts out of order")
        expected = []
        for position, byte in enumerate(beat.data):
            if need is None:
                expected.append(position)
                pending = bytearray()
                need = 3
            pending.append(byte)
            if len(pending) == 3:
                need = 3 + pending[0] + int.from_bytes(pending[1:3], "little")
            if len(pending) == need:
                length = pending[0]
                records.append((bytes(pending[3:3 + length]), bytes(pending[3 + length:])))
                need = None
        if expected != beat.starts:
            raise FramingError(f"beat {number}: starts {beat.starts}, records start at {expected}")
        if beat.last:
            if need is not None:
                raise FramingError(f"beat {number}: rec_last inside a record")
            files.append(records)
            records = []
    if need is not None or records:
        raise FramingError("stream ends without rec_last")
    return files


# reader used by the self-test

def read_file(image):
    """Decode a file image and return its records, checking every structure that points into it."""
    footer = image[-FOOTER_BYTES:]
    assert footer[56:64] == FOOTER_MAGIC
    top_offset = int.from_bytes(footer[0:8], "little")
    top_size = int.from_bytes(footer[8:12], "little")
    partitions = int.from_bytes(footer[12:16], "little")
    block_count = int.from_bytes(footer[16:20], "little")
    record_count = int.from_bytes(footer[20:24], "little")
    assert top_size == SLOT_BYTES * partitions
    assert top_offset + top_size + FOOTER_BYTES == len(image)
    records = []
    blocks = []
    position = 0
    for partition in range(partitions):
        top = image[top_offset + SLOT_BYTES * partition:][:SLOT_BYTES]
        index_offset = int.from_bytes(top[25:30], "little")
        index_size = int.from_bytes(top[30:32], "little")
        filter_data = image[index_offset - FILTER_BYTES:index_offset]
        partition_keys = []
        for number in range(index_size // SLOT_BYTES):
            entry = image[index_offset + SLOT_BYTES * number:][:SLOT_BYTES]
            separator_key = bytes(entry[1:1 + entry[0]])
            assert entry[1 + entry[0]:25] == bytes(24 - entry[0])
            block_offset = int.from_bytes(entry[25:30], "little")
            block_size = int.from_bytes(entry[30:32], "little")
            assert block_offset == position
            block = image[block_offset:block_offset + block_size]
            body, trailer = block[:-TRAILER_BYTES], block[-TRAILER_BYTES:]
            assert trailer[0] == 0
            assert int.from_bytes(trailer[1:], "little") == mask_crc(crc32c(body + b"\0"))
            keys = _read_block(body, records)
            partition_keys += keys
            blocks.append((keys[0], keys[-1], separator_key))
            position = block_offset + block_size
        assert top[1:1 + top[0]] == blocks[-1][2]
        assert position + FILTER_BYTES == index_offset
        for key in partition_keys:
            word, bits = filter_probe(key)
            value = int.from_bytes(filter_data[8 * word:8 * word + 8], "little")
            assert all(value >> bit & 1 for bit in bits)
        position = index_offset + index_size
    assert position == top_offset
    for number, (first, last, separator_key) in enumerate(blocks):
        assert last <= separator_key
        if number + 1 < len(blocks):
            assert separator_key < blocks[number + 1][0]
        else:
            assert separator_key == last
    assert len(blocks) == block_count and len(records) == record_count
    return records


def _read_block(body, records):
    count = int.from_bytes(body[-4:], "little")
    restart_start = len(body) - 4 - 4 * count
    restarts = [int.from_bytes(body[restart_start + 4 * index:][:4], "little") for index in range(count)]
    keys = []
    position = 0
    key = b""
    while position < restart_start:
        shared, unshared = body[position], body[position + 1]
        assert shared == 0 or position not in restarts
        position += 2
        length = body[position] & 0x7F
        if body[position] & 0x80:
            position += 1
            length |= body[position] << 7
        position += 1
        key = key[:shared] + bytes(body[position:position + unshared])
        position += unshared
        records.append((key, bytes(body[position:position + length])))
        position += length
        keys.append(key)
    assert position == restart_start and restarts[0] == 0 and all(restart < restart_start for restart in restarts)
    return keys


# case files
#
# A case is a directory of hex files that $readmemh can read. Every file starts
# with a // comment line naming the command that wrote it. Byte files hold one
# byte a line, and a run of 16 or more zero bytes is skipped with an @address
# line, so the testbench must clear the array before $readmemh. Word files hold
# one 32-bit word a line.
#
#   header.hex   words, in this order:
#                  input files I, beats, stream bytes, output files F, objects, image bytes
#                  for each input file: BLOCK_SIZE, PARTITION_BLOCKS, RESTART_INTERVAL,
#                    BITS_PER_KEY (the register values), records dropped
#                  for each output file: input file, image offset, image size,
#                    first object, object count, records, data blocks
#   beats.hex    one word a beat: rec_bytes [6:0], rec_sop_pos[5:0] at [13:8],
#                rec_sop_pos[11:6] at [21:16], rec_sop_valid at [25:24], rec_last [28]
#   stream.hex   bytes of the record stream, of which each beat carries the next rec_bytes
#   image.hex    bytes of the output files, one after the other
#   objects.hex  four words an object: output file, out_kind, file offset, size
#
# Input file n is the n-th stretch of beats that rec_last ends. An input file
# gives more than one output file only when its top-level index fills.

def write_bytes(path, data, note):
    lines = [note]
    position = 0
    skipped = False
    while position < len(data):
        if data[position] == 0:
            run = position
            while run < len(data) and data[run] == 0:
                run += 1
            if run - position >= 16 and run < len(data):
                position = run
                skipped = True
                continue
            if run - position >= 16:
                break
        if skipped:
            lines.append(f"@{position:x}")
            skipped = False
        lines.append(f"{data[position]:02x}")
        position += 1
    Path(path).write_text("\n".join(lines) + "\n")


def write_words(path, words, note):
    lines = [note]
    for word in words:
        if isinstance(word, str):
            lines.append(f"// {word}")
        else:
            lines.append(f"{word:08x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path, size, width=8):
    data = [0] * size
    address = 0
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        if address >= size:
            raise ValueError(f"{path}: entry beyond {size}")
        data[address] = int(line, 16)
        address += 1
    if width == 8:
        return bytes(data)
    return data


def read_header(directory):
    words = read_hex(Path(directory) / "header.hex", 1 << 16, width=32)
    input_count, beat_count, stream_size, output_count, object_count, image_size = words[:6]
    position = 6
    configs = []
    drops = []
    for _ in range(input_count):
        configs.append(Config.from_registers(*words[position:position + 4]))
        drops.append(words[position + 4])
        position += 5
    outputs = []
    for _ in range(output_count):
        outputs.append(words[position:position + 7])
        position += 7
    return dict(beats=beat_count, stream=stream_size, objects=object_count, image=image_size,
                configs=configs, drops=drops, outputs=outputs)


def read_case(directory):
    directory = Path(directory)
    header = read_header(directory)
    controls = read_hex(directory / "beats.hex", header["beats"], width=32)
    stream = read_hex(directory / "stream.hex", header["stream"])
    beats = []
    position = 0
    for control in controls:
        length = control & 0x7F
        beats.append(Beat.from_control(control, stream[position:position + length]))
        position += length
    if position != len(stream):
        raise FramingError(f"beats carry {position} bytes, stream holds {len(stream)}")
    files = deframe(beats)
    if len(files) != len(header["configs"]):
        raise FramingError(f"{len(files)} files in the stream, {len(header['configs'])} in the header")
    return header, beats, list(zip(header["configs"], files))


def expected_files(outputs):
    image = bytearray()
    objects = []
    rows = []
    for number, output in enumerate(outputs):
        rows.append([output.source, len(image), len(output.image), len(objects), len(output.objects),
                     output.records, output.blocks])
        image += output.image
        objects += [(number, *entry) for entry in output.objects]
    return bytes(image), objects, rows


def dropped_counts(inputs, outputs):
    drops = [0] * len(inputs)
    for output in outputs:
        drops[output.source] += output.dropped
    return drops


def write_case(directory, inputs, beats, note):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    outputs = build(inputs)
    image, objects, rows = expected_files(outputs)
    stream = b"".join(beat.data for beat in beats)
    drops = dropped_counts(inputs, outputs)
    words = ["counts", len(inputs), len(beats), len(stream), len(outputs), len(objects), len(image)]
    for number, (config, _) in enumerate(inputs):
        words += [f"input file {number}", *config.registers(), drops[number]]
    for number, row in enumerate(rows):
        words += [f"output file {number}", *row]
    write_words(directory / "header.hex", words, note)
    write_words(directory / "beats.hex", [beat.control() for beat in beats], note)
    write_bytes(directory / "stream.hex", stream, note)
    write_bytes(directory / "image.hex", image, note)
    object_words = []
    for number, kind, offset, size in objects:
        object_words += [f"file {number} {KIND_NAMES[kind]}", number, kind, offset, size]
    write_words(directory / "objects.hex", object_words, note)
    return outputs


def check_case(directory, listing=False):
    header, _, inputs = read_case(directory)
    outputs = build(inputs)
    image, objects, rows = expected_files(outputs)
    failures = []
    if len(image) != header["image"]:
        failures.append(f"image holds {len(image)} bytes, header says {header['image']}")
    stored = read_hex(Path(directory) / "image.hex", header["image"])
    mismatch = next((index for index, (a, b) in enumerate(zip(image, stored)) if a != b), None)
    if mismatch is not None:
        failures.append(f"image byte {mismatch:#x}: model {image[mismatch]:02x}, case {stored[mismatch]:02x}")
    stored_objects = read_hex(Path(directory) / "objects.hex", 4 * header["objects"], width=32)
    if [word for entry in objects for word in entry] != stored_objects:
        failures.append("object list differs")
    if rows != header["outputs"]:
        failures.append("output file counts differ")
    drops = dropped_counts(inputs, outputs)
    if drops != header["drops"]:
        failures.append(f"drops {drops}, header says {header['drops']}")
    if listing:
        for number, kind, offset, size in objects:
            beats = len(beats_of(kind, offset, size))
            print(f"file {number:3d} {KIND_NAMES[kind]:6s} offset {offset:8d} size {size:6d} beats {beats:4d}")
    return failures


# generator recipes

def ascending_keys(rng, count, length, prefix=b""):
    keys = set()
    while len(keys) < count:
        size = length if isinstance(length, int) else rng.randint(*length)
        suffix = bytes(rng.randrange(256) for _ in range(size - len(prefix)))
        keys.add(prefix + suffix)
    return sorted(keys)


def sparse_value(rng, length):
    """A value that is zero except at its ends, to keep case files small."""
    value = bytearray(length)
    for index in list(range(min(length, 8))) + list(range(max(8, length - 8), length)):
        value[index] = rng.randrange(256)
    return bytes(value)


def recipe_basic(rng):
    keys = ascending_keys(rng, 90, (4, 20), prefix=b"tb")
    records = [(key, bytes(rng.randrange(256) for _ in range(rng.randint(0, 40)))) for key in keys]
    records.insert(10, (b"", b"x"))
    records.insert(20, (b"k" * 25, b""))
    records.insert(30, (records[29][0], b"again"))
    records.insert(40, (records[35][0], b"older"))
    records.insert(50, (records[49][0] + b"\xff", bytes(2049)))
    config = Config(block_size=256, partition_blocks=3, restart_interval=4, bits_per_key=10)
    return [(config, records)], dict(rng=rng, early_end=0.1)


def recipe_restarts(rng):
    small = [(key, b"") for key in ascending_keys(rng, 150, (1, 3))]
    mixed = [(key, bytes([rng.randrange(256)])) for key in ascending_keys(rng, 200, (2, 6))]
    return [(Config(4096, 128, 1, 10), small), (Config(4096, 2, 3, 16), mixed)], {}


def recipe_separators(rng):
    keys = [b"ab", b"abc", b"abd", b"abf", b"ab\xfe", b"ac", b"ac\x00\x01", b"b", b"c\x00", b"c\x10", b"d",
            b"k" * 24, b"k" * 23 + b"m", b"m\x01\x02", b"m\x01\x02\x00", b"z"]
    records = [(key, sparse_value(rng, 240)) for key in keys]
    config = Config(block_size=256, partition_blocks=4, restart_interval=16, bits_per_key=20)
    return [(config, records)], {}


def recipe_long_values(rng):
    keys = ascending_keys(rng, 12, 24)
    lengths = [2048, 127, 128, 0, 2047, 1000, 129, 2048, 1, 300, 2048, 126]
    records = [(key, sparse_value(rng, length)) for key, length in zip(keys, lengths)]
    return [(Config(1024, 2, 16, 10), records), (Config(256, 128, 2, 4), records[:5])], {}


def recipe_files(rng):
    dropped = [(b"", b"a"), (b"z" * 30, b"b"), (b"q", bytes(2100))]
    single = [(b"\x00", b"")]
    largest = [(b"\xff" * 24, sparse_value(rng, 2048))]
    many = [(key, bytes([rng.randrange(256)]) * rng.randint(1, 20)) for key in ascending_keys(rng, 40, (1, 24))]
    unordered = [(b"p", b"c"), (b"o", b"d"), (b"p", b"e"), (b"pa", b"f")]
    return [(Config(4096, 128, 16, 10), dropped),
            (Config(256, 1, 1, 32), single),
            (Config(256, 1, 16, 4), largest),
            (Config(512, 1, 5, 7), many),
            (Config(4096, 128, 16, 10), unordered)], {}


def recipe_top_full(rng):
    keys = ascending_keys(rng, 131, 4)
    records = [(key, sparse_value(rng, 200)) for key in keys]
    return [(Config(256, 1, 1, 10), records)], {}


def recipe_capacity(rng):
    keys = [number.to_bytes(2, "big") for number in range(1, 4200)]
    return [(Config(4096, 128, 16, 32), [(key, b"") for key in keys])], {}


RECIPES = {
    "basic": recipe_basic,
    "restarts": recipe_restarts,
    "separators": recipe_separators,
    "long_values": recipe_long_values,
    "files": recipe_files,
    "top_full": recipe_top_full,
    "capacity": recipe_capacity,
}


def generate(recipe, seed, directory, command):
    rng = random.Random(seed)
    inputs, framing = RECIPES[recipe](rng)
    beats = frame(inputs, **framing)
    return write_case(directory, inputs, beats, f"// generated by {command}, do not edit")


# self-test

def block_keys(output, offset, size):
    return _read_block(output.image[offset:offset + size - TRAILER_BYTES], [])


def partition_key_counts(output):
    counts = []
    for kind, offset, size in output.objects:
        if kind != KIND_INDEX:
            continue
        total = 0
        for slot_offset in range(offset, offset + size, SLOT_BYTES):
            entry = output.image[slot_offset:slot_offset + SLOT_BYTES]
            total += len(block_keys(output, int.from_bytes(entry[25:30], "little"), int.from_bytes(entry[30:32], "little")))
        counts.append(total)
    return counts


def self_test():
    results = []

    def check(name, condition):
        results.append(bool(condition))
        print(f"{'pass' if condition else 'FAIL'} {name}")

    value = crc32c(b"123456789")
    check(f"crc32c of 123456789 is {value:#010x}, expected 0xe3069283", value == 0xE3069283)
    value = crc64(b"123456789")
    check(f"crc-64/ecma-182 of 123456789 is {value:#018x}, expected 0x6c40df5f0b497347", value == 0x6C40DF5F0B497347)
    check("varints of 127 and 2048", varint(127) == b"\x7f" and varint(2048) == b"\x80\x10")
    # eight keys in a row of a number that rises by a fixed step, at every byte of every length, before a
    # constant tail, must not crowd into a few banks
    rng = random.Random(3)
    crowded = 0
    runs = 0
    for length in range(1, MAX_KEY_LENGTH + 1):
        for place in range(length):
            width = min(8, place + 1)
            for step in (1, 2, 4, 8, 16, 32, 64, 128, rng.randrange(3, 1000)):
                if 32 * step >= 1 << 8 * width:
                    continue
                head = rng.randbytes(place + 1 - width)
                tail = rng.randbytes(length - 1 - place)
                number = rng.randrange((1 << 8 * width) - 32 * step)
                for _ in range(4):
                    banks = set()
                    for _ in range(8):
                        number += step
                        banks.add(filter_bank(head + number.to_bytes(width, "big") + tail))
                    runs += 1
                    crowded += len(banks) <= 2
    check(f"runs of eight keys of a number rising by a fixed step that take two banks or fewer: {crowded} of {runs}, "
          f"at most 1 in 1000", crowded * 1000 <= runs)
    rng = random.Random(5)
    banks = [filter_bank(rng.randbytes(rng.randint(1, MAX_KEY_LENGTH))) for _ in range(4096)]
    check("random keys spread evenly over the banks", all(412 <= banks.count(bank) <= 612 for bank in range(8)))
    check("separator shortens", separator(b"abc", b"abf") == b"abd")
    check("separator keeps a prefix key", separator(b"ab", b"abc") == b"ab")
    check("separator keeps adjacent bytes", separator(b"abc", b"abd") == b"abc")
    check("last block keeps its key", separator(b"abc", None) == b"abc")

    empty = build([(Config(), [(b"", b"")])])[0]
    check("empty file is a footer alone",
          empty.objects == [(KIND_FOOTER, 0, FOOTER_BYTES)] and empty.image[:56] == bytes(24) + bytes([10, 16, 0, 16, 128]) + bytes(27))

    rng = random.Random(7)
    records = [(key, rng.randbytes(rng.choice((0, 5, 127, 128, 900, 2048)))) for key in ascending_keys(rng, 1500, (1, 24))]
    for config in (Config(), Config(256, 3, 1, 10), Config(1024, 7, 5, 20), Config(4096, 1, 32, 4)):
        outputs = build([(config, records)])
        decoded = [record for output in outputs for record in read_file(output.image)]
        check(f"image decodes, {config}", decoded == records)
        oversize = [len(block_keys(output, offset, size)) for output in outputs
                    for kind, offset, size in output.objects if kind == KIND_BLOCK and size > config.block_size]
        check(f"only single-entry blocks exceed {config.block_size} bytes", all(count == 1 for count in oversize))
        covered = sorted(beat for output in outputs for entry in output.objects for beat in beats_of(*entry))
        check("output beats cover each file once", all(1 <= length <= BEAT_BYTES for _, length in covered)
              and sum(length for _, length in covered) == sum(len(output.image) for output in outputs))

    restart_full = build([(Config(4096, 128, 1, 10), [(key, b"") for key in ascending_keys(rng, 200, 3)])])[0]
    sizes = [size for kind, _, size in restart_full.objects if kind == KIND_BLOCK]
    check("64 restarts close a block", sizes[:3] == [64 * 6 + 65 * 4 + TRAILER_BYTES] * 3 and len(sizes) == 4)

    capacity = build(recipe_capacity(rng)[0])[0]
    check("4096 keys close a partition at 32 bits per key", partition_key_counts(capacity) == [4096, 4199 - 4096])

    top_full = build(recipe_top_full(random.Random(1))[0])
    check("128 partitions close the file", [output.records for output in top_full] == [128, 3]
          and read_file(top_full[0].image) and read_file(top_full[1].image))

    inputs = recipe_basic(random.Random(3))[0]
    beats = frame(inputs, random.Random(4), 0.2)
    check("framing round trip", deframe(beats) == [inputs[0][1]])
    broken = list(beats)
    victim = next(number for number, beat in enumerate(beats) if len(beat.starts) == 2)
    broken[victim] = Beat(beats[victim].data, beats[victim].starts[:1], beats[victim].last)
    try:
        deframe(broken)
        check("unmarked start is a framing error", False)
    except FramingError:
        check("unmarked start is a framing error", True)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="SSTable output builder reference model")
    parser.add_argument("--self-test", action="store_true", help="run the known-answer and close-rule checks")
    commands = parser.add_subparsers(dest="command")
    check_parser = commands.add_parser("check", help="compare case directories with the model")
    check_parser.add_argument("cases", nargs="+")
    check_parser.add_argument("--list", action="store_true", help="print the expected objects")
    expect_parser = commands.add_parser("expect", help="write image.hex, objects.hex and header.hex for a stimulus")
    expect_parser.add_argument("case")
    generate_parser = commands.add_parser("generate", help="write a case from a recipe")
    generate_parser.add_argument("recipe", choices=sorted(RECIPES))
    generate_parser.add_argument("--seed", type=int, default=1)
    generate_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1

    if arguments.command == "generate":
        command = f"python3 model/sstb_model.py generate {arguments.recipe} --seed {arguments.seed} --out {arguments.out}"
        outputs = generate(arguments.recipe, arguments.seed, arguments.out, command)
        print(f"{arguments.out}: {len(outputs)} files, {sum(len(output.image) for output in outputs)} bytes")
        return 0

    if arguments.command == "expect":
        _, beats, inputs = read_case(arguments.case)
        write_case(arguments.case, inputs, beats, f"// generated by python3 model/sstb_model.py expect {arguments.case}, do not edit")
        return 0

    if arguments.command == "check":
        failed = 0
        for case in arguments.cases:
            failures = check_case(case, arguments.list)
            print(f"{'pass' if not failures else 'FAIL'} {case}")
            for failure in failures:
                print(f"  {failure}")
            failed += bool(failures)
        print(f"{len(arguments.cases) - failed} passed, {failed} failed")
        return 1 if failed else 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
