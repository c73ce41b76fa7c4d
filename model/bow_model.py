import random
from dataclasses import dataclass, field

# WORD AND FRAME FORMATS
MARKER_BYTE = 0xE4
SKIP_BYTE = 0x1B
WIRE_COUNT = 19
DATA_WIRES = 16
LOGICAL_WIRES = 18
SPARE_WIRE = 18
NO_REMAP = 31
FRAME_WORDS = 64
PAYLOAD_WORDS = 62
DATA_FRAME = 0
CONFIG_FRAME = 1
WORD_MASK = (1 << 128) - 1
MARKER_WORD = int.from_bytes(bytes([MARKER_BYTE]) * DATA_WIRES, "big")

# TRAINING
TRAINING_CYCLES = 4096
WINDOW_WORDS = 2048
SYNC_BITS = 16
ZERO_RUN_BITS = 15
PRBS_PERIOD = (1 << 15) - 1

# ALIGNMENT
LOCK_MARKERS = 3
HUNT, MARKER, SKIP, WORD, LOST = "hunt", "marker", "skip", "word", "lost"

# LANES
DATA_HEADER = 0b01
CONTROL_HEADER = 0b10
IDLE_DATA = 0x1E
LANE_MARKER_PREFIX = 0xB53A_5CA3_C59D
LANE_MARKER_PERIOD = 32
LANE_COUNT = 8
BLOCK_MASK = (1 << 64) - 1

# REGISTERS
TOP_CONTROL = 0x001
STATUS_SELECT = 0x002
TOP_STATUS = 0x003
ERROR_FLAGS = 0x004
DESKEW_ERRORS = 0x005
CONFIG_CRC_ERRORS = 0x006
CONFIG_DROPPED = 0x007
LANE_DROPPED = 0x008
SCRATCH = 0x009
CONFIG_WRITES = 0x00A
PARTITION_CONTROL = 0x0
PARTITION_MAP = 0x1
PARTITION_STATUS = 0x2
PARTITION_FAILED = 0x3
CRC_ERRORS = 0x4
SEQUENCE_ERRORS = 0x5
LOCK_LOSSES = 0x6
OVERFLOWS = 0x7
PRBS_ERRORS = 0x8
WIRE_LOCK = 0x9
COUNTER_LIMIT = 0xFFFF
PARTITION_COUNT = 4


# CRC-16 (x^16+x^12+x^5+1, initial all ones, no final inversion)
CRC_POLYNOMIAL = 0x1021


def crc16_bits(value, width, crc=0xFFFF):
    for position in reversed(range(width)):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


CRC_TABLE = [crc16_bits(0, 8, byte << 8) for byte in range(256)]


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def frame_crc(payload):
    return crc16_bytes(b"".join(word.to_bytes(16, "big") for word in payload))


# PACKETS
def make_packet(address, data):
    fields = (address << 32) | data
    return (fields << 16) | crc16_bits(fields, 48)


def packet_fields(packet):
    address = (packet >> 48) & 0xFFFF
    data = (packet >> 16) & 0xFFFF_FFFF
    crc_good = crc16_bits(packet >> 16, 48) == packet & 0xFFFF
    return address, data, crc_good


# PRBS-15 (x^15+x^14+1), history bit 0 is the newest bit
def prbs15_next(history):
    bit = ((history >> 13) ^ (history >> 14)) & 1
    return bit, ((history << 1) | bit) & 0x7FFF


def prbs15_bytes(history, count):
    stream = []
    for _ in range(count):
        byte = 0
        for _ in range(8):
            bit, history = prbs15_next(history)
            byte = (byte << 1) | bit
        stream.append(byte)
    return stream


def prbs15_period(history=1):
    start = history
    steps = 0
    while True:
        _, history = prbs15_next(history)
        steps += 1
        if history == start:
            return steps


def wire_fails_training(stream, training_words=TRAINING_CYCLES):
    history = 0
    matches = 0
    recent = 0
    zeros = 0
    window_end = None
    position = 0
    for byte in stream[:training_words]:
        for shift in range(7, -1, -1):
            bit = (byte >> shift) & 1
            predicted = ((history >> 13) ^ (history >> 14)) & 1
            history = ((history << 1) | bit) & 0x7FFF
            if window_end is None:
                matches = matches + 1 if bit == predicted else 0
                recent = ((recent << 1) | bit) & ((1 << SYNC_BITS) - 1)
                if matches >= SYNC_BITS and recent:
                    window_end = position + 8 * WINDOW_WORDS
            elif position < window_end:
                if bit != predicted:
                    return True
                zeros = zeros + 1 if bit == 0 else 0
                if zeros == ZERO_RUN_BITS:
                    return True
            position += 1
    return window_end is None or window_end > 8 * training_words


def choose_map(failed):
    wires = [wire for wire in range(WIRE_COUNT) if failed >> wire & 1]
    if not wires or wires == [SPARE_WIRE]:
        return NO_REMAP, False
    if len(wires) == 1 and wires[0] != SPARE_WIRE:
        return wires[0], False
    return NO_REMAP, True


def train(line, training_words=TRAINING_CYCLES):
    streams = wire_streams(line[:training_words])
    failed = 0
    for wire, stream in enumerate(streams):
        if wire_fails_training(stream, training_words):
            failed |= 1 << wire
    wire_map, training_failed = choose_map(failed)
    return failed, wire_map, training_failed


# SLICE WORDS
def pack_wires(wire_bytes):
    word = 0
    for wire, byte in enumerate(wire_bytes):
        word |= byte << (8 * wire)
    return word


def unpack_wires(word, count=WIRE_COUNT):
    return [(word >> (8 * wire)) & 0xFF for wire in range(count)]


def pattern_word(byte):
    return pack_wires([byte] * WIRE_COUNT)


def wire_streams(line):
    return [[(word >> (8 * wire)) & 0xFF for word in line] for wire in range(WIRE_COUNT)]


def delay_wire(stream, lag):
    padded = [0, 0] + list(stream)
    return [((padded[i] << 16 | padded[i + 1] << 8 | padded[i + 2]) >> lag) & 0xFF for i in range(len(stream))]


def delay_line(line, lags):
    streams = [delay_wire(stream, lag) for stream, lag in zip(wire_streams(line), lags)]
    return [pack_wires(column) for column in zip(*streams)]


def mapped_wires(wire_map):
    return [SPARE_WIRE if wire == wire_map else wire for wire in range(LOGICAL_WIRES)]


# DBI
def dbi_inversion(data, policy, rng):
    if policy == "none":
        return 0, 0
    if policy == "all":
        return 0xFF, 0xFF
    if policy == "random":
        return rng.randrange(256), rng.randrange(256)
    if policy == "balance":
        data_bytes = unpack_wires(data, DATA_WIRES)
        return tuple(balance_group(data_bytes[8 * group:8 * group + 8]) for group in range(2))
    raise ValueError(f"unknown DBI policy {policy}")


def balance_group(group_bytes):
    # invert a column of eight bits when it holds more than four ones
    inversion = 0
    for bit in range(8):
        ones = sum((byte >> bit) & 1 for byte in group_bytes)
        if ones > 4:
            inversion |= 1 << bit
    return inversion


def encode_word(data, inversion, wire_map, spare_byte):
    data_bytes = unpack_wires(data, DATA_WIRES)
    line = [byte ^ inversion[wire // 8] for wire, byte in enumerate(data_bytes)]
    line += [inversion[0], inversion[1], spare_byte]
    if wire_map != NO_REMAP:
        line[SPARE_WIRE] = line[wire_map]
    return pack_wires(line)


def restore_word(logical_bytes):
    data = 0
    for wire in range(DATA_WIRES):
        inversion = logical_bytes[DATA_WIRES + wire // 8]
        data |= (logical_bytes[wire] ^ inversion) << (8 * wire)
    return data


def decode_word(word, wire_map):
    line_bytes = unpack_wires(word)
    return restore_word([line_bytes[wire] for wire in mapped_wires(wire_map)])


def header_word(kind, sequence, crc, index, free):
    return (free << 64) | (index << 32) | (crc << 16) | (sequence << 8) | kind


def header_fields(header):
    return header & 1, (header >> 8) & 0xFF, (header >> 16) & 0xFFFF, (header >> 32) & 0xFFFF_FFFF


# FAR END
@dataclass
class FrameRecord:
    index: int
    kind: int
    start: int
    payload: list = field(default_factory=list)


class FarEnd:
    def __init__(self, seed, wire_map=NO_REMAP, fault=None):
        self.random = random.Random(seed)
        self.wire_map = wire_map
        self.fault = fault
        self.sequence = self.random.randrange(256)
        self.previous_crc = self.random.randrange(1 << 16)
        self.line = []
        self.frames = []
        self.skips = 0

    def append(self, word):
        if self.fault is not None:
            wire, value = self.fault
            word = (word & ~(0xFF << (8 * wire))) | (value << (8 * wire))
        self.line.append(word)

    def send_training(self, count):
        seeds = self.random.sample(range(1, PRBS_PERIOD + 1), WIRE_COUNT)
        streams = [prbs15_bytes(seed, count) for seed in seeds]
        for column in zip(*streams):
            self.append(pack_wires(column))

    def send_skip(self):
        self.append(pattern_word(SKIP_BYTE))
        self.skips += 1

    def send_word(self, data, dbi):
        inversion = dbi_inversion(data, dbi, self.random)
        self.append(encode_word(data, inversion, self.wire_map, self.random.randrange(256)))

    def send_frame(self, kind, header, payload, dbi):
        record = FrameRecord(len(self.frames), kind, len(self.line), payload)
        self.frames.append(record)
        self.append(pattern_word(MARKER_BYTE))
        self.send_word(header, dbi)
        for data in payload:
            self.send_word(data, dbi)
        return record

    def free_bits(self):
        return self.random.getrandbits(64)

    def send_data_frame(self, dbi="random", payload=None, crc_flip=0, sequence_offset=0, sequence_jump=0):
        if payload is None:
            payload = [self.random.getrandbits(128) for _ in range(PAYLOAD_WORDS)]
        self.sequence = (self.sequence + sequence_jump) & 0xFF
        sent_sequence = (self.sequence + sequence_offset) & 0xFF
        crc = self.previous_crc ^ crc_flip
        header = header_word(DATA_FRAME, sent_sequence, crc, len(self.frames), self.free_bits())
        record = self.send_frame(DATA_FRAME, header, payload, dbi)
        self.previous_crc = frame_crc(payload)
        self.sequence = (self.sequence + 1) & 0xFF
        return record

    def send_config_frame(self, packets=None, dbi="random"):
        payload = []
        for word in range(PAYLOAD_WORDS):
            if packets is None:
                payload.append(self.random.getrandbits(128))
            else:
                payload.append((self.random.getrandbits(64) << 64) | packets[word])
        header = header_word(CONFIG_FRAME, 0, 0, len(self.frames), self.free_bits())
        return self.send_frame(CONFIG_FRAME, header, payload, dbi)

    def corrupt(self, line_index, wire, mask):
        self.line[line_index] ^= mask << (8 * wire)

    def forwarded(self, record):
        words = [(True, MARKER_WORD)]
        for word in self.line[record.start + 1:record.start + FRAME_WORDS]:
            words.append((False, decode_word(word, self.wire_map)))
        return words


# PARTITION RECEIVE SIDE
class WireAligner:
    def __init__(self):
        self.window = 0
        self.offset = 0
        self.markers = 0
        self.count = 0
        self.hold = False
        self.rehunt = False

    @property
    def locked(self):
        return self.markers >= LOCK_MARKERS

    def byte_at(self, offset):
        return (self.window >> (16 - offset)) & 0xFF

    def aligned(self):
        return self.byte_at(self.offset)

    def step(self, byte):
        self.window = ((self.window << 8) | byte) & 0xFFFFFF
        if self.markers == 0:
            return self.hunt()
        if self.count < FRAME_WORDS - 1:
            self.count += 1
            return WORD
        aligned = self.aligned()
        if aligned == SKIP_BYTE:
            return SKIP
        if aligned == MARKER_BYTE and not self.rehunt:
            self.markers = min(self.markers + 1, LOCK_MARKERS)
            self.count = 0
            return MARKER
        # A candidate that misses its marker passes over the next word, and a wire told to hunt again starts after
        # its own marker, so that a marker pattern that the payload repeats is not taken twice in a row.
        self.hold = aligned != MARKER_BYTE and not self.locked
        self.rehunt = False
        self.markers = 0
        return LOST

    def hunt(self):
        if self.hold:
            self.hold = False
            return HUNT
        for offset in range(8, 16):
            if self.byte_at(offset) == MARKER_BYTE:
                self.offset = offset
                self.markers = 1
                self.count = 0
                return MARKER
        return HUNT

    def delay(self):
        self.offset -= 8
        self.count -= 1


class Partition:
    def __init__(self, training_words=TRAINING_CYCLES, map_override=None):
        self.training_words = training_words
        self.map_override = map_override
        self.aligners = [WireAligner() for _ in range(WIRE_COUNT)]
        self.wire_map = NO_REMAP
        self.failed = 0
        self.training_failed = False
        self.frame_lock = False
        self.forwarding = False
        self.position = 0
        self.previous = None
        self.frame = None
        self.crc_errors = 0
        self.sequence_errors = 0
        self.lock_losses = 0
        self.forwarded = []

    def receive(self, line):
        self.failed, trained_map, self.training_failed = train(line, self.training_words)
        for index, word in enumerate(line):
            if index == self.training_words:
                self.wire_map = trained_map if self.map_override is None else self.map_override
            self.step(index, word)
        return self

    @property
    def wire_lock(self):
        return sum(1 << wire for wire, aligner in enumerate(self.aligners) if aligner.locked)

    def step(self, index, word):
        line_bytes = unpack_wires(word)
        events = [aligner.step(byte) for aligner, byte in zip(self.aligners, line_bytes)]
        mapped = mapped_wires(self.wire_map)
        if not self.frame_lock:
            self.seek_lock(mapped)
            return
        kinds = {events[wire] for wire in mapped}
        if len(kinds) != 1 or LOST in kinds:
            self.lose_lock()
            return
        kind = kinds.pop()
        if kind == MARKER:
            self.start_frame(index)
        elif kind == WORD:
            self.take_word(index, [self.aligners[wire].aligned() for wire in mapped])

    def seek_lock(self, mapped):
        aligners = [self.aligners[wire] for wire in mapped]
        if not all(aligner.locked for aligner in aligners) or any(aligner.rehunt for aligner in aligners):
            return
        counts = sorted({aligner.count for aligner in aligners})
        if len(counts) == 1:
            self.frame_lock = True
            self.position = counts[0]
            return
        early = [aligner for aligner in aligners if aligner.count == earlier_count(counts)]
        if early and all(aligner.offset >= 8 for aligner in early):
            for aligner in early:
                aligner.delay()
            return
        for aligner in self.aligners:
            aligner.rehunt = aligner.markers > 0
        self.lock_losses += 1

    def lose_lock(self):
        self.frame_lock = False
        self.forwarding = False
        self.previous = None
        self.frame = None
        self.lock_losses += 1

    def start_frame(self, index):
        self.position = 0
        self.forwarding = True
        self.frame = None
        self.forwarded.append((index, True, MARKER_WORD))

    def take_word(self, index, logical_bytes):
        self.position += 1
        if not self.forwarding:
            return
        data = restore_word(logical_bytes)
        self.forwarded.append((index, False, data))
        if self.position == 1:
            self.check_header(data)
        elif self.frame is not None:
            self.frame[1].append(data)
            if self.position == FRAME_WORDS - 1:
                self.previous = (frame_crc(self.frame[1]), self.frame[0])
                self.frame = None

    def check_header(self, header):
        kind, sequence, crc, _ = header_fields(header)
        if kind != DATA_FRAME:
            self.frame = None
            return
        if self.previous is not None:
            previous_crc, previous_sequence = self.previous
            self.crc_errors += crc != previous_crc
            self.sequence_errors += sequence != (previous_sequence + 1) & 0xFF
        self.frame = (sequence, [])


def earlier_count(counts):
    """Count of the wires that presented the marker one word before the others, or None."""
    if len(counts) != 2:
        return None
    low, high = counts
    if high == low + 1:
        return high
    if (high + 1) % FRAME_WORDS == low:
        return low
    return None


def forwarded_frames(forwarded):
    frames = []
    for index, marker, data in forwarded:
        if marker:
            frames.append((index, [data]))
        elif frames:
            frames[-1][1].append(data)
    return [frame for frame in frames if len(frame[1]) == FRAME_WORDS]


# TOP FORWARDING
SKEW_WORDS = 24


def align_slices(slice_frames):
    """Aligned 512-bit frames from the first frame slot that every slice forwards.

    slice_frames holds, for each slice, its forwarded frames as (index of the marker word, words). Frames of one
    slot arrive within the allowed skew on every slice.
    """
    starts = [frames[0][0] for frames in slice_frames]
    first = max(starts)
    positions = []
    for frames in slice_frames:
        position = next(i for i, frame in enumerate(frames) if frame[0] >= first - SKEW_WORDS)
        positions.append(position)
    count = min(len(frames) - position for frames, position in zip(slice_frames, positions))
    aligned = []
    for offset in range(count):
        columns = [frames[position + offset][1] for frames, position in zip(slice_frames, positions)]
        aligned.append([join_slices(words) for words in zip(*columns)])
    return aligned


def lock_breaks(frames):
    """Positions in one slice's forwarded frames at which forwarding starts again after a lock loss."""
    return [index for index in range(1, len(frames)) if frames[index][0] - frames[index - 1][0] >= 2 * FRAME_WORDS]


def realign_slices(slice_frames):
    """Aligned frames from the first frame slot that every slice forwards after its last lock loss.

    A slice that loses frame lock stops forwarding and starts again at a marker after it relocks. The top
    realigns, drops what it holds and joins the slices again on their markers, so no slice stays shifted. After a
    silent restart the top can start one slot later than the model, and a bench finds its place from the first
    forwarded header.
    """
    resumes = [frames[index][0] for frames in slice_frames for index in lock_breaks(frames)]
    if not resumes:
        return align_slices(slice_frames)
    first = max(resumes)
    return align_slices([[frame for frame in frames if frame[0] >= first - SKEW_WORDS] for frames in slice_frames])


def check_frame_slots(aligned_frames):
    """Every aligned frame starts with the marker on all slices, and its headers name one frame."""
    marker = join_slices([MARKER_WORD] * PARTITION_COUNT)
    for number, frame in enumerate(aligned_frames):
        if frame[0] != marker:
            raise ValueError(f"aligned frame {number} does not start with a marker on every slice")
        indexes = {header_fields((frame[1] >> (128 * slice_index)) & WORD_MASK)[3]
                   for slice_index in range(PARTITION_COUNT)}
        if len(indexes) != 1:
            raise ValueError(f"aligned frame {number} joins the frames {sorted(indexes)}")


def join_slices(words):
    aligned = 0
    for slice_index, word in enumerate(words):
        aligned |= word << (128 * slice_index)
    return aligned


def frame_kind(aligned_frame):
    return aligned_frame[1] & 1


def forward_top(aligned_frames, registers):
    """Data words that leave on the lanes; configuration frames go to the registers."""
    data_words = []
    reads = []
    position = 0
    for frame in aligned_frames:
        if frame_kind(frame) == CONFIG_FRAME:
            for word_index in range(2, FRAME_WORDS):
                realign = registers.take_packet(position + word_index, frame[word_index] & BLOCK_MASK)
                if realign:
                    break
            reads.append(registers.read(registers.top[STATUS_SELECT]))
        else:
            data_words.extend(frame)
            reads.append(None)
        position += FRAME_WORDS
    return data_words, reads


# REGISTERS
@dataclass
class PartitionRegisters:
    trained_map: int = NO_REMAP
    failed: int = 0
    training_failed: bool = False
    wire_lock: int = (1 << WIRE_COUNT) - 1
    map_override: int = 0
    prbs_live: int = 0
    override_map: int = NO_REMAP
    counters: dict = field(default_factory=lambda: {CRC_ERRORS: 0, SEQUENCE_ERRORS: 0, LOCK_LOSSES: 0, OVERFLOWS: 0})

    def map_in_use(self):
        return self.override_map if self.map_override else self.trained_map

    def write(self, register, data):
        if register == PARTITION_CONTROL:
            if data & 0b10:
                raise NotImplementedError("training restart is not modelled")
            self.map_override = data & 1
            self.prbs_live = (data >> 2) & 1
            if data & 0b1000:
                self.counters = dict.fromkeys(self.counters, 0)
        elif register == PARTITION_MAP:
            self.override_map = data & 0x1F
        else:
            raise NotImplementedError(f"write to read-only partition register {register}")

    def read(self, register):
        if register == PARTITION_CONTROL:
            return self.map_override | (self.prbs_live << 2)
        if register == PARTITION_MAP:
            return self.map_in_use()
        if register == PARTITION_STATUS:
            return 0b11 | (int(self.training_failed) << 2)
        if register == PARTITION_FAILED:
            return self.failed
        if register in self.counters:
            return self.counters[register]
        if register == WIRE_LOCK:
            return self.wire_lock
        return 0


class Registers:
    """Top and partition registers, as seen on st_data in steady operation."""

    def __init__(self, partitions=None):
        self.partitions = partitions or [PartitionRegisters() for _ in range(PARTITION_COUNT)]
        self.top = {STATUS_SELECT: TOP_STATUS, ERROR_FLAGS: 0, SCRATCH: 0}
        self.counters = dict.fromkeys([DESKEW_ERRORS, CONFIG_CRC_ERRORS, CONFIG_DROPPED, LANE_DROPPED,
                                       CONFIG_WRITES], 0)
        self.last_write = [None] * PARTITION_COUNT

    def count(self, counter):
        self.counters[counter] = min(self.counters[counter] + 1, COUNTER_LIMIT)

    def take_packet(self, position, packet):
        address, data, crc_good = packet_fields(packet)
        if not crc_good:
            self.count(CONFIG_CRC_ERRORS)
            self.top[ERROR_FLAGS] |= 0b10
            return False
        if address == 0:
            return False
        self.count(CONFIG_WRITES)
        block = (address >> 8) & 0xF
        register = address & 0xFF
        if address >> 12 or block > PARTITION_COUNT:
            return False
        if block == 0:
            return self.write_top(register, data)
        if register > WIRE_LOCK:
            return False
        self.write_partition(block - 1, register, data, position)
        return False

    def write_top(self, register, data):
        if register == TOP_CONTROL:
            if data & 0b10:
                # the clear wins over the count of its own packet
                self.counters = dict.fromkeys(self.counters, 0)
            return bool(data & 1)
        if register == STATUS_SELECT:
            self.top[STATUS_SELECT] = data & 0xFFF
        elif register == ERROR_FLAGS:
            self.top[ERROR_FLAGS] &= ~data & 0xFF
        elif register == SCRATCH:
            self.top[SCRATCH] = data
        return False

    def write_partition(self, partition, register, data, position):
        last = self.last_write[partition]
        spacing = None if last is None else position - last
        if spacing == 1:
            self.count(CONFIG_DROPPED)
            self.top[ERROR_FLAGS] |= 0b100
            return
        if spacing is not None and spacing < 16:
            raise ValueError(f"partition writes {spacing} words apart have no defined outcome")
        self.last_write[partition] = position
        self.partitions[partition].write(register, data)

    def read(self, address):
        block = (address >> 8) & 0xF
        register = address & 0xFF
        if address >> 12:
            return 0
        if 1 <= block <= PARTITION_COUNT:
            return self.partitions[block - 1].read(register) if register <= WIRE_LOCK else 0
        if block:
            return 0
        if register == TOP_STATUS:
            return 0x1F
        if register in self.top:
            return self.top[register]
        if register in self.counters:
            return self.counters[register]
        return 0


# LANES
class Scrambler:
    def __init__(self):
        self.history = 0

    def scramble(self, block):
        result = 0
        for bit in range(64):
            value = ((block >> bit) ^ (self.history >> 38) ^ (self.history >> 57)) & 1
            self.history = ((self.history << 1) | value) & ((1 << 58) - 1)
            result |= value << bit
        return result


class Descrambler:
    def __init__(self):
        self.history = 0

    def descramble(self, block):
        result = 0
        for bit in range(64):
            received = (block >> bit) & 1
            result |= ((received ^ (self.history >> 38) ^ (self.history >> 57)) & 1) << bit
            self.history = ((self.history << 1) | received) & ((1 << 58) - 1)
        return result


def lane_data(aligned, lane):
    return (aligned >> (64 * lane)) & BLOCK_MASK


def lane_marker(lane):
    return (LANE_MARKER_PREFIX << 16) | (lane << 8) | 0x4B


def lane_blocks(lane, blocks, arrivals):
    """Blocks sent on one lane from slot 0; arrivals[i] is the first slot at which block i is in the FIFO."""
    scrambler = Scrambler()
    sent = []
    slot = 0
    waiting = 0
    while waiting < len(blocks):
        if slot % LANE_MARKER_PERIOD == 0:
            sent.append((CONTROL_HEADER, lane_marker(lane)))
        elif arrivals[waiting] <= slot:
            sent.append((DATA_HEADER, scrambler.scramble(blocks[waiting])))
            waiting += 1
        else:
            sent.append((CONTROL_HEADER, IDLE_DATA))
        slot += 1
    return sent


def lane_slots(words, arrivals):
    """Blocks sent on the eight lanes from slot 0; arrivals[i] is the first slot at which word i is in the FIFOs.

    The eight FIFOs are written and read together, so every slot carries one block type on all lanes, and the data
    blocks of one slot are the eight parts of one aligned word.
    """
    return [lane_blocks(lane, [lane_data(word, lane) for word in words], arrivals) for lane in range(LANE_COUNT)]


def block_type(lane, block):
    if block[0] == DATA_HEADER:
        return "data"
    if block == (CONTROL_HEADER, IDLE_DATA):
        return "idle"
    if block == (CONTROL_HEADER, lane_marker(lane)):
        return "marker"
    return "unknown"


def check_lane_slots(lanes):
    if len({len(sent) for sent in lanes}) != 1:
        raise ValueError("the lanes send different numbers of slots")
    for slot, blocks in enumerate(zip(*lanes)):
        types = {block_type(lane, block) for lane, block in enumerate(blocks)}
        if len(types) != 1:
            raise ValueError(f"slot {slot}: the lanes send {sorted(types)} blocks")


def receive_lane(lane, sent):
    descrambler = Descrambler()
    blocks = []
    for slot, (header, data) in enumerate(sent):
        if slot % LANE_MARKER_PERIOD == 0:
            if (header, data) != (CONTROL_HEADER, lane_marker(lane)):
                raise ValueError(f"lane {lane} slot {slot}: no lane marker")
        elif header == DATA_HEADER:
            blocks.append(descrambler.descramble(data))
        elif (header, data) != (CONTROL_HEADER, IDLE_DATA):
            raise ValueError(f"lane {lane} slot {slot}: unknown block")
    return blocks
