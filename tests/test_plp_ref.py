import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import plp_ref as ref  # noqa: E402

F1 = 66
P1 = 258
M = 5


def normal_block():
    block = ref.PlpBlock()
    block.end_replay()
    return block


def fill_all(block):
    for stripe in range(4):
        for fragment in range(2):
            block.host_beat(ref.OP_PARK, stripe, row=1, data=0x11 * (2 * stripe + fragment + 1), fragment=fragment)
        block.host_beat(ref.OP_LOAD, stripe, row=2, data=0xA5 << stripe, last=True)


def images(result):
    by_slot = {}
    for beat in result.beats:
        by_slot.setdefault(beat.slot, []).append(beat)
    return by_slot


# CRC
def test_crc_check_value():
    assert ref.crc32c(b"123456789") == 0xE3069283


def test_image_crc_takes_beats_low_byte_first():
    beat = int.from_bytes(bytes(range(64)), "little")
    assert ref.image_crc([beat]) == ref.crc32c(bytes(range(64)))


# FULL FLUSH
def test_full_flush_is_1565_beats_with_no_gap():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    assert len(result.beats) == 8 * 66 + 4 * 258 + 5 == 1565
    assert result.cycles == 1565
    assert result.gap_cycles == 0
    assert block.state == ref.STATE_DONE


def test_manifest_trailer_is_the_last_beat():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    last = result.beats[-1]
    assert last.slot == ref.MAN_SLOT and last.kind == ref.BEAT_TRAILER
    assert sum(1 for b in result.beats if b.slot == ref.MAN_SLOT) == 5


def test_beat_kinds_and_tlast():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    for slot, beats in images(result).items():
        kinds = [b.kind for b in beats]
        assert kinds[0] == ref.BEAT_HEADER
        assert kinds[-1] == ref.BEAT_TRAILER
        assert set(kinds[1:-1]) == {ref.BEAT_PAYLOAD}
        assert [b.last for b in beats] == [False] * (len(beats) - 1) + [True]
        assert len({b.die for b in beats}) == 1


def test_images_start_in_slot_order():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    starts = [b.slot for b in result.beats if b.kind == ref.BEAT_HEADER]
    assert starts == list(range(12)) + [ref.MAN_SLOT]


def test_at_most_two_images_in_flight_and_one_per_die():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    open_images = {}
    for beat in result.beats:
        if beat.kind == ref.BEAT_HEADER:
            assert beat.die not in open_images.values()
            open_images[beat.slot] = beat.die
            assert len(open_images) <= 2
        if beat.kind == ref.BEAT_TRAILER:
            del open_images[beat.slot]


def test_no_third_image_while_two_are_stalled():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6, busy=lambda pick, die: die < 2 and 66 <= pick < 100)
    headers = [b for b in result.beats if b.kind == ref.BEAT_HEADER]
    assert [b.die for b in headers[:2]] == [0, 1]
    assert headers[2].pick >= 100
    assert all(not (66 <= b.pick < 100) for b in result.beats)


def test_round_robin_starts_at_die_zero():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    dies = [b.die for b in result.beats if b.kind == ref.BEAT_HEADER]
    assert dies == list(range(13))


def test_trailer_waits_for_crc_turnaround():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    for slot, beats in images(result).items():
        if slot == ref.MAN_SLOT:
            continue
        last_payload = [b.pick for b in beats if b.kind == ref.BEAT_PAYLOAD][-1]
        assert beats[-1].pick >= last_payload + ref.CRC_TURNAROUND
    first = images(result)[0]
    assert first[-1].pick == 69


def test_first_beat_reaches_pins_five_cycles_after_pick():
    block = normal_block()
    fill_all(block)
    result = block.flush(seed=10**6)
    assert result.beats[0].pick == 0 and result.beats[0].pins == 5


# WORDS
def test_header_and_trailer_words():
    block = normal_block()
    block.flush_sequence = 0x1234
    block.host_beat(ref.OP_XOR, 1, row=0, data=3, last=True)
    result = block.flush(seed=10**6)
    beats = images(result)[9]
    word = ref.header_word(9, ref.KIND_PARITY, 256, 0x1234)
    assert word == 9 | 1 << 4 | 256 << 8 | 0x1234 << 32 | 0x504C << 48
    assert beats[0].tdata == ref.word_beat(word)
    assert all(ref.lane_word(beats[0].tdata, lane) == word for lane in range(4))
    assert (beats[0].tdata >> 64) & ref.MASK64 == word
    crc = ref.image_crc([b.tdata for b in beats[:-1]])
    assert beats[-1].tdata == ref.word_beat(ref.trailer_word(crc, 0x1234))
    assert result.crcs[9] == crc


def test_payload_beat_is_slot_row():
    block = normal_block()
    block.host_beat(ref.OP_PARK, 2, row=63, data=0xDEAD, fragment=1, last=True)
    result = block.flush(seed=10**6)
    beats = images(result)[5]
    assert len(beats) == 66
    assert beats[64].tdata == 0xDEAD
    assert beats[1].tdata == 0


# HOST WRITES
def test_xor_load_park_and_release():
    block = normal_block()
    block.host_beat(ref.OP_LOAD, 0, row=7, data=0b1100)
    block.host_beat(ref.OP_XOR, 0, row=7, data=0b1010)
    assert block.rows[8][7] == 0b0110
    block.host_beat(ref.OP_PARK, 3, row=64 + 5, data=9, fragment=1)
    assert block.rows[7][5] == 9 and block.valid[7]
    block.host_beat(ref.OP_RELEASE, 3, fragment=1, target=1)
    assert not block.valid[7] and block.valid[8]
    block.host_beat(ref.OP_RELEASE, 0)
    assert not block.valid[8]


def test_host_beat_refused_in_replay_state():
    block = ref.PlpBlock()
    with pytest.raises(RuntimeError):
        block.host_beat(ref.OP_XOR, 0, data=1)


def test_open_packet_is_recorded():
    block = normal_block()
    block.host_beat(ref.OP_XOR, 2, row=0, data=1)
    block.host_beat(ref.OP_XOR, 2, row=1, data=1)
    block.host_beat(ref.OP_PARK, 0, row=0, data=1, last=True)
    result = block.flush(seed=10**6)
    entry = result.entries[10]
    assert entry.open and entry.open_op == ref.OP_XOR and entry.open_beats == 2
    assert not result.entries[0].open
    assert (entry.value() >> 87) & 1 == 1
    assert (entry.value() >> 90) & 0x1FF == 2


# BUDGET
@pytest.mark.parametrize(
    "extra, short, dropped",
    [
        (None, True, 0b1111),
        (-1, True, 0b1111),
        (0, False, 0b1111),
        (P1, False, 0b1110),
    ],
)
def test_short_budget_drops_only_parity(extra, short, dropped):
    block = normal_block()
    fill_all(block)
    seed = 0 if extra is None else 8 * F1 + M + extra
    result = block.flush(seed=seed)
    assert result.short == short
    assert result.dropped == dropped
    written = {e.slot for e in result.entries if e.status == ref.STATUS_WRITTEN}
    assert set(range(8)) <= written
    for entry in result.entries:
        if entry.status == ref.STATUS_DROPPED:
            assert entry.kind == ref.KIND_PARITY
    starts = [b.slot for b in result.beats if b.kind == ref.BEAT_HEADER]
    assert starts[-1] == ref.MAN_SLOT
    assert len(result.beats) == 8 * 66 + 5 + (4 - bin(dropped).count("1")) * 258


def test_costs_and_running_budget():
    block = normal_block()
    block.cost_fragment = 2
    block.cost_parity = 3
    block.cost_manifest = 4
    block.host_beat(ref.OP_PARK, 0, data=1)
    block.host_beat(ref.OP_LOAD, 0, data=1)
    seed = 66 * 2 + 258 * 3 + 5 * 4 + 7
    result = block.flush(seed=seed)
    assert result.dropped == 0
    assert result.remaining == 7


def test_remaining_is_clamped_at_zero():
    block = normal_block()
    block.host_beat(ref.OP_PARK, 0, data=1)
    result = block.flush(seed=10)
    assert result.short
    assert result.remaining == 0


def test_uncommitted_budget_is_signed_28_bits():
    assert ref._signed(-33) == -33
    assert ref._signed((1 << 27) - 1) == (1 << 27) - 1


# MANIFEST
def test_manifest_entries_and_log():
    block = normal_block()
    block.manifest[9] = 0xCAFE
    block.log_pointer = 250
    block.flush_sequence = 7
    block.host_beat(ref.OP_LOAD, 1, data=1, last=True)
    result = block.flush(seed=10**6)
    entry = result.entries[9]
    assert entry.status == ref.STATUS_WRITTEN and entry.beats == 256
    assert entry.descriptor == 0xCAFE and entry.sequence == 7
    assert result.entries[0].status == ref.STATUS_EMPTY and result.entries[0].die == 0
    log = [block.manifest[i] for i in range(250, 256)] + [block.manifest[i] for i in range(12, 18)]
    assert log == [e.value() for e in result.entries]
    assert block.log_pointer == 18


def test_manifest_payload_lanes_hold_entries():
    block = normal_block()
    block.host_beat(ref.OP_PARK, 3, data=1, fragment=1, last=True)
    result = block.flush(seed=10**6)
    beats = images(result)[ref.MAN_SLOT]
    for beat in range(3):
        for lane in range(4):
            slot = 4 * beat + lane
            assert ref.lane_bits(beats[1 + beat].tdata, lane) == result.entries[slot].value()
    crc = ref.image_crc([b.tdata for b in beats[:-1]])
    assert beats[-1].tdata == ref.word_beat(ref.trailer_word(crc, 0))


# DIE BUSY
def test_busy_die_is_skipped():
    block = normal_block()
    block.host_beat(ref.OP_PARK, 0, data=1)
    result = block.flush(seed=10**6, busy=lambda pick, die: die == 0)
    assert all(b.die != 0 for b in result.beats)


def test_busy_die_stalls_its_image_only():
    block = normal_block()
    block.host_beat(ref.OP_PARK, 0, data=1)
    block.host_beat(ref.OP_PARK, 0, data=1, fragment=1)
    result = block.flush(seed=10**6, busy=lambda pick, die: die == 0 and 10 <= pick < 30)
    assert all(not (10 <= b.pick < 30) for b in result.beats if b.die == 0)
    assert result.gap_cycles == 0


def test_manifest_waits_for_parity_trailer_on_busy_die():
    block = normal_block()
    block.host_beat(ref.OP_LOAD, 3, data=1)
    last_payload = 256
    result = block.flush(seed=10**6, busy=lambda pick, die: die == 0 and last_payload < pick < 300)
    assert result.beats[-1].slot == ref.MAN_SLOT
    parity_trailer = [b for b in result.beats if b.slot == 11 and b.kind == ref.BEAT_TRAILER][0]
    assert parity_trailer.pick >= 300


# REPLAY
def flushed_images():
    block = normal_block()
    block.host_beat(ref.OP_PARK, 1, row=4, data=0x77, fragment=0)
    block.host_beat(ref.OP_LOAD, 2, row=200, data=0x1234 << 300, last=True)
    block.flush_sequence = 3
    result = block.flush(seed=10**6)
    return {slot: [b.tdata for b in beats] for slot, beats in images(result).items()}


def crafted_image(slot, copies=None, beats=None, magic=0x504C, trailer_sequence=3):
    """An image with a correct CRC over whatever header and payload it holds."""
    count = ref.slot_beats(slot)
    word = ref.header_word(slot, ref.slot_kind(slot), count, 3)
    word = (word & ~(0xFFFF << 48)) | magic << 48
    header = ref.word_beat(word)
    for lane, copy in (copies or {}).items():
        mask = ref.MASK64 << (128 * lane)
        header = (header & ~mask) | (copy << (128 * lane))
    payload = [row + 1 for row in range(count if beats is None else beats)]
    crc = ref.image_crc([header] + payload)
    return [header] + payload + [ref.word_beat(ref.trailer_word(crc, trailer_sequence))]


def test_crafted_image_passes():
    block = ref.PlpBlock()
    block.replay_image(crafted_image(4))
    assert block.valid[4] and block.rows[4][63] == 64


def test_unequal_header_copies_fail_with_good_crc():
    block = ref.PlpBlock()
    block.replay_image(crafted_image(4, copies={3: ref.header_word(5, 0, 64, 3)}))
    assert not block.valid[4] and not block.valid[5]
    assert block.replay_failed == (1 << 4) | (1 << 5)


def test_short_image_fails_with_good_crc():
    block = ref.PlpBlock()
    block.replay_image(crafted_image(4, beats=63))
    assert not block.valid[4] and block.replay_failed == 1 << 4


def test_bad_magic_fails_with_good_crc():
    block = ref.PlpBlock()
    block.replay_image(crafted_image(9, magic=0x504D))
    assert not block.valid[9] and block.replay_failed == 1 << 9


def test_trailer_sequence_mismatch_fails():
    block = ref.PlpBlock()
    block.replay_image(crafted_image(9, trailer_sequence=4))
    assert not block.valid[9] and block.replay_failed == 1 << 9


def test_replay_round_trip():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2])
    block.replay_image(stored[10])
    assert block.valid[2] and block.valid[10]
    assert block.rows[2][4] == 0x77
    assert block.rows[10][200] == 0x1234 << 300
    assert block.replay_failed == 0
    block.end_replay()
    assert block.state == ref.STATE_NORMAL


def test_replay_bad_crc_empties_slot():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2])
    image = list(stored[2])
    image[10] ^= 1
    block.replay_image(image)
    assert not block.valid[2]
    assert block.replay_failed == 1 << 2


def test_replay_wrong_length_fails():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2][:-2] + stored[2][-1:])
    assert not block.valid[2] and block.replay_failed == 1 << 2


def test_replay_damaged_header_copy_empties_every_named_slot():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2])
    block.replay_image(stored[10])
    image = list(stored[10])
    lane1 = ref.header_word(2, ref.KIND_FRAGMENT, 64, 3)
    mask = ref.MASK64 << 128
    image[0] = (image[0] & ~mask) | (lane1 << 128)
    block.replay_image(image)
    assert not block.valid[2] and not block.valid[10]
    assert block.replay_failed == (1 << 2) | (1 << 10)


def test_replay_image_naming_no_slot_sets_bit_15():
    block = ref.PlpBlock()
    header = ref.word_beat(ref.header_word(14, 0, 64, 0))
    block.replay_image([header] + [0] * 64 + [ref.word_beat(0)])
    assert block.replay_failed == 1 << 15


def test_replay_bad_magic_fails():
    stored = flushed_images()
    block = ref.PlpBlock()
    image = list(stored[2])
    image[0] ^= ref.word_beat(1 << 48)
    block.replay_image(image)
    assert not block.valid[2] and block.replay_failed == 1 << 2


def test_holdup_in_replay_aborts():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2])
    for tdata in stored[10][:20]:
        block.replay_beat(tdata, False)
    block.holdup_in_replay()
    assert not any(block.valid)
    assert block.state == ref.STATE_REPLAY
    with pytest.raises(RuntimeError):
        block.flush(seed=10**6)
    block.replay_image(stored[10])
    assert block.valid[10]


def test_end_replay_fails_open_image():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[10])
    for tdata in stored[10][:3]:
        block.replay_beat(tdata, False)
    block.end_replay()
    assert not block.valid[10]
    assert block.replay_failed == 1 << 10


def test_core_reset_empties_slots_and_restarts_round_robin():
    block = normal_block()
    fill_all(block)
    block.flush(seed=10**6)
    block.core_reset()
    assert block.state == ref.STATE_REPLAY and not any(block.valid)
    block.end_replay()
    block.host_beat(ref.OP_PARK, 0, data=1)
    result = block.flush(seed=10**6)
    assert result.beats[0].die == 0


# ABORT AND ACKNOWLEDGE
def test_end_replay_after_abort_is_ignored():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2])
    block.holdup_in_replay()
    block.end_replay()
    assert block.state == ref.STATE_REPLAY and not any(block.valid)
    block.replay_image(stored[2])
    block.end_replay()
    assert block.state == ref.STATE_REPLAY and block.valid[2]


def test_restarted_replay_ends_after_acknowledge():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2])
    block.holdup_in_replay()
    block.end_replay()
    assert block.state == ref.STATE_REPLAY
    block.control_write(0x0002)
    block.replay_image(stored[2])
    block.replay_image(stored[10])
    block.end_replay()
    assert block.state == ref.STATE_NORMAL
    assert block.valid[2] and block.valid[10] and block.replay_failed == 0


def test_acknowledge_with_end_replay_closes_abort_and_drops_end_replay():
    both = ref.CONTROL_ABORT_ACK | ref.CONTROL_END_REPLAY
    assert both == 0x0003
    block = ref.PlpBlock()
    block.holdup_in_replay()
    block.control_write(both)
    assert block.state == ref.STATE_REPLAY and not block.abort_open
    block.control_write(both)
    assert block.state == ref.STATE_NORMAL


def test_acknowledge_without_open_abort_has_no_effect():
    stored = flushed_images()
    block = ref.PlpBlock()
    block.replay_image(stored[2])
    for index, tdata in enumerate(stored[10]):
        if index == 3:
            block.abort_ack()
        block.replay_beat(tdata, index == len(stored[10]) - 1)
    assert block.state == ref.STATE_REPLAY and not block.abort_open
    assert block.valid[2] and block.valid[10] and block.replay_failed == 0
    block.end_replay()
    block.abort_ack()
    assert block.state == ref.STATE_NORMAL and block.valid[2] and block.valid[10]


def test_acknowledge_while_holdup_is_high_keeps_abort_open():
    block = ref.PlpBlock()
    block.holdup_in_replay(falls=False)
    block.abort_ack()
    with pytest.raises(RuntimeError):
        block.replay_beat(0, False)
    block.holdup_falls()
    block.end_replay()
    assert block.state == ref.STATE_REPLAY and block.abort_open
    block.abort_ack()
    block.end_replay()
    assert block.state == ref.STATE_NORMAL


def test_core_reset_closes_abort():
    block = ref.PlpBlock()
    block.holdup_in_replay()
    block.core_reset()
    assert not block.abort_open
    block.end_replay()
    assert block.state == ref.STATE_NORMAL


def test_holdup_held_through_core_reset_opens_abort_again():
    block = ref.PlpBlock()
    block.holdup_in_replay(falls=False)
    block.core_reset()
    block.holdup_falls()
    block.end_replay()
    assert block.state == ref.STATE_REPLAY
    block.abort_ack()
    block.end_replay()
    assert block.state == ref.STATE_NORMAL


def test_holdup_held_through_core_reset_refuses_replay_beats():
    block = ref.PlpBlock()
    block.holdup_in_replay(falls=False)
    block.core_reset()
    with pytest.raises(RuntimeError):
        block.replay_beat(0, False)
    block.holdup_falls()
    block.replay_beat(0, False)


def test_flush_opens_abort_until_core_reset():
    block = normal_block()
    assert not block.abort_open
    block.host_beat(ref.OP_PARK, 0, data=1)
    block.flush(seed=10**6)
    assert block.abort_open
    block.core_reset()
    assert not block.abort_open
    block.end_replay()
    assert block.state == ref.STATE_NORMAL
