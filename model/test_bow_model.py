import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bow_model as model

# CRC-16/CCITT-FALSE check value
CRC_CHECK_MESSAGE = b"123456789"
CRC_CHECK_VALUE = 0x29B1


# CHECKS
def check_crc(message):
    assert model.crc16_bytes(message) == CRC_CHECK_VALUE
    assert model.crc16_bits(int.from_bytes(message, "big"), 8 * len(message)) == CRC_CHECK_VALUE


def check_prbs_period(history):
    assert model.prbs15_period(history) == 32767


def check_scrambler(blocks, line_error=0):
    scrambler = model.Scrambler()
    descrambler = model.Descrambler()
    sent = [scrambler.scramble(block) for block in blocks]
    assert sent != blocks
    sent[len(sent) // 2] ^= line_error
    assert [descrambler.descramble(block) for block in sent] == blocks


def check_frame(far, record, header):
    words = far.forwarded(record)
    assert words[0] == (True, model.MARKER_WORD)
    assert words[1] == (False, header)
    assert [data for _, data in words[2:]] == record.payload


def check_config_consumed(aligned_frames, data_frames):
    registers = model.Registers()
    data_words, _ = model.forward_top(aligned_frames, registers)
    assert data_words == [word for frame in data_frames for word in frame]
    assert registers.read(model.SCRATCH) == 0x1234_5678
    assert registers.read(model.CONFIG_WRITES) == 1


# SHARED FIXTURES
def sent_frame(policy, seed=7):
    far = model.FarEnd(seed)
    far.send_training(4)
    sequence = far.sequence
    crc = far.previous_crc
    record = far.send_data_frame(dbi=policy)
    kind, sent_sequence, sent_crc, index = model.header_fields(far.forwarded(record)[1][1])
    assert (kind, sent_sequence, sent_crc, index) == (model.DATA_FRAME, sequence, crc, 0)
    return far, record, far.forwarded(record)[1][1]


def aligned_frame(rng, kind, packets=None):
    frame = [model.join_slices([model.MARKER_WORD] * 4)]
    frame.append(model.join_slices([model.header_word(kind, 0, 0, 0, rng.getrandbits(64)) for _ in range(4)]))
    for word in range(model.PAYLOAD_WORDS):
        low = packets[word] if packets else rng.getrandbits(64)
        frame.append((rng.getrandbits(448) << 64) | low)
    return frame


def config_frames(first_slice_kind):
    rng = random.Random(3)
    packets = [model.make_packet(0, rng.getrandbits(32)) for _ in range(model.PAYLOAD_WORDS)]
    packets[5] = model.make_packet(model.SCRATCH, 0x1234_5678)
    before = aligned_frame(rng, model.DATA_FRAME)
    config = aligned_frame(rng, model.CONFIG_FRAME, packets)
    after = aligned_frame(rng, model.DATA_FRAME)
    config[1] = (config[1] & ~1) | first_slice_kind
    return [before, config, after], [before, after]


# REQUIRED CHECKS
def test_crc_check_value():
    check_crc(CRC_CHECK_MESSAGE)


def test_crc_check_fails_on_other_message():
    with pytest.raises(AssertionError):
        check_crc(b"123456780")


def test_prbs15_period():
    check_prbs_period(1)


def test_prbs15_period_fails_on_zero_seed():
    with pytest.raises(AssertionError):
        check_prbs_period(0)


def test_scrambler_then_descrambler_is_identity():
    rng = random.Random(5)
    check_scrambler([rng.getrandbits(64) for _ in range(40)])


def test_scrambler_check_fails_on_line_error():
    rng = random.Random(5)
    with pytest.raises(AssertionError):
        check_scrambler([rng.getrandbits(64) for _ in range(40)], line_error=1 << 20)


@pytest.mark.parametrize("policy", ["random", "balance", "all", "none"])
def test_frame_survives_dbi(policy):
    check_frame(*sent_frame(policy))


def test_frame_check_fails_on_dbi_wire_error():
    far, record, header = sent_frame("random")
    far.corrupt(record.start + 9, 17, 0x01)
    with pytest.raises(AssertionError):
        check_frame(far, record, header)


def test_configuration_frame_is_consumed():
    check_config_consumed(*config_frames(model.CONFIG_FRAME))


def test_configuration_check_fails_when_slice_0_says_data():
    with pytest.raises(AssertionError):
        check_config_consumed(*config_frames(model.DATA_FRAME))


# FURTHER CHECKS
def test_packet_crc_detects_a_flipped_bit():
    packet = model.make_packet(0x009, 0xCAFE_F00D)
    assert model.packet_fields(packet) == (0x009, 0xCAFE_F00D, True)
    assert not model.packet_fields(packet ^ (1 << 40))[2]


def test_training_fails_stuck_wires_and_maps_the_spare():
    far = model.FarEnd(11, fault=(6, 0x00))
    far.send_training(model.TRAINING_CYCLES)
    assert model.train(far.line) == (1 << 6, 6, False)
    far = model.FarEnd(12, fault=(16, 0xFF))
    far.send_training(model.TRAINING_CYCLES)
    assert model.train(far.line) == (1 << 16, 16, False)
    far = model.FarEnd(13, fault=(model.SPARE_WIRE, 0x00))
    far.send_training(model.TRAINING_CYCLES)
    assert model.train(far.line) == (1 << model.SPARE_WIRE, model.NO_REMAP, False)
    assert model.choose_map(1 << 3 | 1 << model.SPARE_WIRE) == (model.NO_REMAP, True)
    assert model.choose_map(1 << 3 | 1 << 4) == (model.NO_REMAP, True)


def test_partition_forwards_with_lags_and_remap():
    far = model.FarEnd(21, wire_map=9, fault=(9, 0xFF))
    far.send_training(model.TRAINING_CYCLES + 64)
    for frame in range(20):
        far.send_data_frame()
        far.send_skip()
    rng = random.Random(4)
    line = model.delay_line(far.line, [rng.randrange(16) for _ in range(model.WIRE_COUNT)])
    partition = model.Partition().receive(line)
    assert partition.wire_map == 9
    frames = model.forwarded_frames(partition.forwarded)
    first = min(range(len(far.frames)), key=lambda index: abs(far.frames[index].start - frames[0][0]))
    for offset, (_, words) in enumerate(frames):
        assert [data for _, data in far.forwarded(far.frames[first + offset])] == words
    assert (partition.crc_errors, partition.sequence_errors, partition.lock_losses) == (0, 0, 0)


def test_lane_blocks_carry_data_between_markers_and_idles():
    rng = random.Random(8)
    blocks = [rng.getrandbits(64) for _ in range(100)]
    arrivals = sorted(rng.randrange(150) for _ in blocks)
    sent = model.lane_blocks(3, blocks, arrivals)
    assert sent[0] == (model.CONTROL_HEADER, model.lane_marker(3))
    assert (model.CONTROL_HEADER, model.IDLE_DATA) in sent
    assert model.receive_lane(3, sent) == blocks


def test_lanes_send_one_block_type_in_every_slot():
    rng = random.Random(9)
    words = [rng.getrandbits(512) for _ in range(60)]
    arrivals = sorted(rng.randrange(90) for _ in words)
    lanes = model.lane_slots(words, arrivals)
    model.check_lane_slots(lanes)
    for lane, sent in enumerate(lanes):
        assert model.receive_lane(lane, sent) == [model.lane_data(word, lane) for word in words]


def test_lane_slot_check_fails_when_one_lane_decides_alone():
    rng = random.Random(9)
    words = [rng.getrandbits(512) for _ in range(60)]
    arrivals = sorted(rng.randrange(90) for _ in words)
    lanes = model.lane_slots(words, arrivals)
    late = [arrival + 1 for arrival in arrivals]
    lanes[1] = model.lane_blocks(1, [model.lane_data(word, 1) for word in words], late)[:len(lanes[0])]
    with pytest.raises(ValueError, match="slot"):
        model.check_lane_slots(lanes)


# SKIP WORD ERROR ON ONE SLICE
def skip_error_slices():
    fars = [model.FarEnd(40 + slice_index) for slice_index in range(model.PARTITION_COUNT)]
    for far in fars:
        far.send_training(model.TRAINING_CYCLES + 64)
        for frame in range(24):
            far.send_data_frame()
            far.send_skip()
    bad_skip = fars[2].frames[12].start - 1
    fars[2].corrupt(bad_skip, 5, 0x08)
    partitions = [model.Partition().receive(far.line) for far in fars]
    return fars, partitions, [model.forwarded_frames(partition.forwarded) for partition in partitions]


def test_top_realigns_after_a_skip_word_error_on_one_slice():
    fars, partitions, slice_frames = skip_error_slices()
    assert [partition.lock_losses for partition in partitions] == [0, 0, 1, 0]
    assert [len(model.lock_breaks(frames)) for frames in slice_frames] == [0, 0, 1, 0]
    aligned = model.realign_slices(slice_frames)
    assert len(aligned) >= 6
    model.check_frame_slots(aligned)
    index = model.header_fields(aligned[0][1] & model.WORD_MASK)[3]
    assert index > 12
    for offset, frame in enumerate(aligned):
        expected = [data for _, data in fars[2].forwarded(fars[2].frames[index + offset])]
        assert [(word >> 256) & model.WORD_MASK for word in frame] == expected


def test_frame_slot_check_fails_on_a_one_word_shift():
    _, _, slice_frames = skip_error_slices()
    aligned = model.realign_slices(slice_frames)
    shifted = [[(word & ~(model.WORD_MASK << 256)) | (((previous >> 256) & model.WORD_MASK) << 256)
                for word, previous in zip(frame, [frame[-1]] + frame[:-1])] for frame in aligned]
    with pytest.raises(ValueError, match="marker"):
        model.check_frame_slots(shifted)
