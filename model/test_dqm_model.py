import random
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import dqm_model as model
from dqm_model import (APPLIED, CELL, DROP, EMPTY, LOST, OVER, REFUSED, Result,
                       decode_notification, pack_command, pack_config, pack_descriptor)


# HELPERS

def bit_serial_index(key, seed, way):
    polynomial = model.HASH_POLYNOMIALS[way]
    crc = 0
    for i in range(38, -1, -1):
        feedback = ((crc >> 7) ^ (key >> i)) & 1
        crc = ((crc << 1) & 0xFF) ^ (polynomial if feedback else 0)
    for i in range(39):
        if (key >> i) & 1:
            for b, choice in enumerate(model.SEED_CHOICES[way][i]):
                crc ^= ((seed >> choice) & 1) << b
    return crc


def index_vector(key, seeds):
    return sum(model.table_index(key, seeds[way], way) << (8 * way) for way in range(4))


def collision_basis(seeds):
    # Key differences that leave all four indexes alone under these seeds,
    # found by elimination over GF(2), since a fixed seed makes the hash
    # linear in the key.
    pivots = {}
    basis = []
    for i in range(39):
        vector = index_vector(1 << i, seeds)
        combination = 1 << i
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = (vector, combination)
                break
            vector ^= pivots[top][0]
            combination ^= pivots[top][1]
        if not vector:
            basis.append(combination)
    return basis


def keys_sharing_rows(base, count, seeds):
    basis = collision_basis(seeds)
    keys = []
    for number in range(count):
        key = base
        for b, difference in enumerate(basis):
            if (number >> b) & 1:
                key ^= difference
        keys.append(key)
    return keys


def gf2_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def gf2_divide(a, b):
    quotient = 0
    while a.bit_length() >= b.bit_length():
        shift = a.bit_length() - b.bit_length()
        quotient |= 1 << shift
        a ^= b << shift
    return quotient, a


def gf2_gcd(a, b):
    while b:
        a, b = b, gf2_divide(a, b)[1]
    return a


def collision_step():
    # Keys that differ by a multiple of every way's generator polynomial
    # share all four indexes under seed 0, where the hash is the CRC.
    common = 1
    for polynomial in model.HASH_POLYNOMIALS:
        generator = 0x100 | polynomial
        common = gf2_divide(gf2_multiply(common, generator), gf2_gcd(common, generator))[0]
    return common


def colliding_keys(base, count):
    step = collision_step()
    keys = []
    multiplier = 0
    while len(keys) < count:
        keys.append(base ^ gf2_multiply(step, multiplier))
        multiplier += 1
    assert all(key < (1 << 39) for key in keys)
    return keys


def enqueue(part, key, address, cell_class=0, nbytes=64, eop=0):
    return part.step(pack_descriptor(key, address, cell_class, nbytes, eop), None)


def enqueue_packet(part, key, addresses, cell_class=0):
    """Send one packet, a cell for each address, the last with the end-of-packet bit."""
    outcomes = []
    for position, address in enumerate(addresses):
        last = position == len(addresses) - 1
        outcomes.append(enqueue(part, key, address, cell_class, 1 if last else 64, 1 if last else 0))
    return outcomes


def dequeue(part, tag, generation):
    return part.step(None, pack_command(tag, generation))


def first_cell(notification):
    report = decode_notification(notification)["enqueue"]
    assert report is not None and report["first"] == 1
    return report["tag"], report["generation"]


# TABLE HASH

def test_hash_hand_values():
    assert [model.table_index(1, 0, way) for way in range(4)] == [0x07, 0x1D, 0x2F, 0x9B]
    assert [model.table_index(2, 0, way) for way in range(4)] == [0x0E, 0x3A, 0x5E, 0xAD]
    assert [model.table_index(1, 0xFFFF, way) for way in range(4)] == [0xF8, 0xE2, 0xD0, 0x64]
    assert model.table_index(0, 0, 2) == 0
    assert model.table_index(0, 0xBEEF, 3) == 0
    assert all(len(set(row)) == 8 for way in model.SEED_CHOICES for row in way)


def test_hash_matches_bit_serial_form():
    generator = random.Random(7)
    for _ in range(2000):
        key = generator.getrandbits(39)
        seed = generator.getrandbits(16)
        way = generator.randrange(4)
        assert model.table_index(key, seed, way) == bit_serial_index(key, seed, way)


def test_collision_keys_share_indexes():
    keys = colliding_keys(0x12_3456_789A, 40)
    for way in range(4):
        assert len({model.table_index(key, 0, way) for key in keys}) == 1
    assert len(set(keys)) == 40


def test_hash_not_linear_in_key_and_seed():
    generator = random.Random(11)
    broken = 0
    for _ in range(200):
        first_key, second_key = generator.getrandbits(39), generator.getrandbits(39)
        first_seed, second_seed = generator.getrandbits(16), generator.getrandbits(16)
        way = generator.randrange(4)
        joint = model.table_index(first_key ^ second_key, first_seed ^ second_seed, way)
        apart = model.table_index(first_key, first_seed, way) ^ model.table_index(second_key, second_seed, way)
        broken += joint != apart
    assert broken > 150


def test_seed_changes_which_keys_collide():
    generator = random.Random(13)
    for _ in range(20):
        first = [generator.getrandbits(16) for _ in range(4)]
        second = [generator.getrandbits(16) for _ in range(4)]
        keys = keys_sharing_rows(0x5_1234_5678, 40, first)
        assert len({index_vector(key, first) for key in keys}) == 1
        assert len({index_vector(key, second) for key in keys}) > 30


def test_new_seed_separates_a_full_row_set():
    seeds = [0x1357, 0x2468, 0x9ABC, 0xDEF0]
    part = model.Slice()
    for way, seed in enumerate(seeds):
        assert part.step(pack_config(way, seed), None)[0] == [Result(APPLIED, 0, 0, 0, 0)]
    keys = keys_sharing_rows(0x2_0000_0300, 4 + part.stash_depth + 2, seeds)
    results = [enqueue(part, key, number, 0, 64, 1)[0] for number, key in enumerate(keys)]
    assert results[-2:] == [[Result(DROP, len(keys) - 2, 64, 1, 0)], [Result(DROP, len(keys) - 1, 64, 1, 0)]]
    assert results[:-2] == [[]] * (len(keys) - 2)
    for tag in range(4 + part.stash_depth):
        assert dequeue(part, tag, 1)[0][0].code == CELL
    for way in range(4):
        assert part.step(pack_config(way, seeds[way] ^ 0x0F0F), None)[0] == [Result(APPLIED, 0, 0, 0, 0)]
    results = [enqueue(part, key, 100 + number, 0, 64, 1)[0] for number, key in enumerate(keys)]
    assert results == [[]] * len(keys)


# NOTIFICATION FORMAT

def test_slot_report_bits():
    part = model.Slice()
    _, notification = enqueue(part, 0x55, 0x0123, 0, 64, 1)
    assert notification == (1 << 45) | (1 << 44) | (1 << 33) | (64 << 23) | (1 << 22)
    _, notification = dequeue(part, 0, 1)
    assert notification == (1 << 21) | (1 << 20) | (1 << 9) | (64 << 2) | (1 << 1)


# CELL AND ORDER

def test_cell_in_order_and_release():
    part = model.Slice()
    results, notification = enqueue(part, 0xABC, 0x0100, 3, 60, 0)
    assert results == []
    tag, generation = first_cell(notification)
    assert (tag, generation) == (0, 1)
    enqueue(part, 0xABC, 0x0101, 3, 61, 0)
    results, notification = enqueue(part, 0xABC, 0x0102, 5, 62, 1)
    report = decode_notification(notification)["enqueue"]
    assert report == {"first": 0, "tag": 0, "generation": 1, "class": 3, "bytes": 62, "eop": 1}

    expected = [Result(CELL, 0x0100, 60, 0, 0), Result(CELL, 0x0101, 61, 0, 0), Result(CELL, 0x0102, 62, 1, 0)]
    for position, cell in enumerate(expected):
        results, notification = dequeue(part, 0, 1)
        assert results == [cell]
        report = decode_notification(notification)["dequeue"]
        assert report["release"] == (1 if position == 2 else 0)
        assert report["lost"] == 0
    assert part.live == 0
    assert all(entry is None for way in part.ways for entry in way)


def test_insert_then_hit_next_slot():
    part = model.Slice()
    _, first = enqueue(part, 0x777, 1)
    _, second = enqueue(part, 0x777, 2)
    assert decode_notification(first)["enqueue"]["first"] == 1
    assert decode_notification(second)["enqueue"]["first"] == 0
    assert part.live == 1


# DROP

def test_drop_when_table_room_runs_out():
    depth = 4
    part = model.Slice(stash_depth=depth)
    keys = colliding_keys(0x3_0000_0001, 4 + depth + 1)
    for number, key in enumerate(keys[:-1]):
        results, notification = enqueue(part, key, number)
        assert results == []
        assert first_cell(notification)[0] == number
    assert part.stash_used == depth
    results, notification = enqueue(part, keys[-1], 0x2AAA, 6, 17, 1)
    assert results == [Result(DROP, 0x2AAA, 17, 1, 0)]
    assert notification is None
    assert part.live == 4 + depth


def test_drop_when_no_tag_is_free():
    part = model.Slice(stash_depth=32)
    for key in range(model.NUM_TAGS):
        results, _ = enqueue(part, key, key)
        assert results == []
    assert part.live == model.NUM_TAGS
    results, notification = enqueue(part, 0x1_0000_0000, 0x3FFF, 1, 9, 0)
    assert results == [Result(DROP, 0x3FFF, 9, 0, 0)]
    assert notification is None


def test_stash_slot_reused_after_release():
    depth = 2
    part = model.Slice(stash_depth=depth)
    keys = colliding_keys(0x44, 4 + depth + 1)
    for number, key in enumerate(keys[:-1]):
        enqueue(part, key, number, eop=1)
    assert enqueue(part, keys[-1], 99, eop=1)[0][0].code == DROP

    # Release the flow in way 2, then the dropped key takes that entry
    dequeue(part, 2, 1)
    results, notification = enqueue(part, keys[-1], 100, eop=1)
    assert results == []
    tag, _ = first_cell(notification)
    assert tag == 2
    assert part.contexts[tag].location[0] == 2


# OVER AND LIMITS

def test_over_at_class_limit():
    part = model.Slice()
    assert part.step(pack_config(8 + 2, 2), None)[0] == [Result(APPLIED, 0, 0, 0, 0)]
    enqueue(part, 0x10, 1, 2, eop=1)
    enqueue(part, 0x10, 2, 2, eop=1)
    results, notification = enqueue(part, 0x10, 3, 2, 33, 1)
    assert results == [Result(OVER, 3, 33, 1, 0)]
    assert notification is None

    # The queue's class counts, not the cell's
    results, _ = enqueue(part, 0x10, 4, 0, eop=1)
    assert results[0].code == OVER
    dequeue(part, 0, 1)
    assert enqueue(part, 0x10, 5, 0, eop=1)[0] == []


def test_over_for_zero_limit_new_flow():
    part = model.Slice()
    part.step(pack_config(8 + 7, 0), None)
    results, notification = enqueue(part, 0x20, 0x0404, 7, 12, 0)
    assert results == [Result(OVER, 0x0404, 12, 0, 0)]
    assert notification is None
    assert part.live == 0


def test_limit_lowered_below_queue():
    part = model.Slice()
    for address in range(4):
        enqueue(part, 0x30, address, 1, eop=1)
    assert part.step(pack_config(8 + 1, 2), None)[0][0].code == APPLIED
    assert len(part.contexts[0].cells) == 4
    assert enqueue(part, 0x30, 10, 1, eop=1)[0][0].code == OVER
    dequeue(part, 0, 1)
    dequeue(part, 0, 1)
    assert enqueue(part, 0x30, 11, 1, eop=1)[0][0].code == OVER
    dequeue(part, 0, 1)
    assert enqueue(part, 0x30, 12, 1, eop=1)[0] == []


# PACKETS

def frames(results):
    """Cut the CELL results into frames by the end-of-packet bit."""
    built, current = [], []
    for result in results:
        if result.code == CELL:
            current.append(result.address)
            if result.eop:
                built.append(current)
                current = []
    return built, current


def test_frame_started_below_limit_is_queued_whole():
    # 65-byte frames, each a 64-byte cell and a 1-byte end cell, against a limit of four
    part = model.Slice()
    part.step(pack_config(8 + 5, 4), None)
    out = []
    enqueue_packet(part, 0x11, [0, 1], 5)
    enqueue_packet(part, 0x11, [2, 3], 5)
    out += dequeue(part, 0, 1)[0]
    third = enqueue_packet(part, 0x11, [4, 5], 5)
    assert [results for results, _ in third] == [[], []]
    assert len(part.contexts[0].cells) == 5
    out += dequeue(part, 0, 1)[0] + dequeue(part, 0, 1)[0]
    fourth = enqueue_packet(part, 0x11, [6, 7], 5)
    assert [results for results, _ in fourth] == [[], []]
    while part.contexts[0].allocated:
        out += dequeue(part, 0, 1)[0]
    built, partial = frames(out)
    assert built == [[0, 1], [2, 3], [4, 5], [6, 7]] and partial == []


def test_frame_turned_away_stays_out_when_room_appears():
    part = model.Slice()
    part.step(pack_config(8 + 5, 2), None)
    enqueue(part, 0x12, 0, 5, eop=1)
    enqueue(part, 0x12, 1, 5, eop=1)
    assert enqueue(part, 0x12, 2, 5, 64, 0)[0] == [Result(OVER, 2, 64, 0, 0)]
    dequeue(part, 0, 1)
    dequeue(part, 0, 1)
    assert not part.contexts[0].allocated

    # The rest of the frame finds no queue and room, and is still turned away
    assert enqueue(part, 0x12, 3, 5, 64, 0)[0] == [Result(OVER, 3, 64, 0, 0)]
    assert enqueue(part, 0x12, 4, 5, 9, 1)[0] == [Result(OVER, 4, 9, 1, 0)]
    assert all(record is None for record in part.records)
    _, notification = enqueue(part, 0x12, 5, 5, eop=1)
    assert first_cell(notification) == (0, 2)


def test_continuation_over_limit_carries_queue_tag():
    part = model.Slice()
    part.step(pack_config(8 + 1, 1), None)
    enqueue(part, 0x13, 0, 1, eop=1)
    assert enqueue(part, 0x13, 1, 1, 64, 0)[0] == [Result(OVER, 1, 64, 0, 0)]
    assert enqueue(part, 0x13, 2, 1, 64, 0)[0] == [Result(OVER, 2, 64, 0, 0)]
    assert part.contexts[0].allocated and len(part.contexts[0].cells) == 1


def test_packet_over_limit_by_its_own_cells():
    part = model.Slice()
    part.step(pack_config(8 + 4, 2), None)
    enqueue(part, 0x14, 0, 4, eop=1)
    outcomes = enqueue_packet(part, 0x14, [1, 2, 3, 4], 4)
    assert all(results == [] for results, _ in outcomes)
    assert len(part.contexts[0].cells) == 5
    assert enqueue(part, 0x14, 5, 4, eop=1)[0][0].code == OVER


def test_new_flow_drop_is_whole_packet():
    part = model.Slice(stash_depth=32)
    for key in range(model.NUM_TAGS):
        enqueue(part, key, key, eop=1)
    assert enqueue(part, 0x1_0000_0000, 0x3000, 0, 64, 0)[0] == [Result(DROP, 0x3000, 64, 0, 0)]
    dequeue(part, 7, 1)
    assert enqueue(part, 0x1_0000_0000, 0x3001, 0, 64, 0)[0] == [Result(DROP, 0x3001, 64, 0, 0)]
    assert enqueue(part, 0x1_0000_0000, 0x3002, 0, 5, 1)[0] == [Result(DROP, 0x3002, 5, 1, 0)]
    _, notification = enqueue(part, 0x1_0000_0000, 0x3003, 0, 64, 0)
    assert first_cell(notification) == (7, 2)


def test_zero_limit_new_flow_is_whole_packet():
    part = model.Slice()
    part.step(pack_config(8 + 6, 0), None)
    assert enqueue(part, 0x15, 0, 6, 64, 0)[0][0].code == OVER
    part.step(pack_config(8 + 6, 100), None)
    assert enqueue(part, 0x15, 1, 6, 64, 1)[0] == [Result(OVER, 1, 64, 1, 0)]
    assert first_cell(enqueue(part, 0x15, 2, 6, eop=1)[1]) == (0, 1)


def test_mid_packet_release_starts_new_queue():
    part = model.Slice()
    enqueue(part, 0x16, 0, 0, 64, 0)
    assert dequeue(part, 0, 1)[0] == [Result(CELL, 0, 64, 0, 0)]
    assert not part.contexts[0].allocated
    _, notification = enqueue(part, 0x16, 1, 0, 1, 1)
    assert first_cell(notification) == (0, 2)


def test_mid_packet_drop_follows_the_cells_that_left():
    # The queue empties in the middle of a packet and no tag is free for the rest
    part = model.Slice(stash_depth=32)
    for key in range(model.NUM_TAGS):
        enqueue(part, key, key, eop=0 if key == 3 else 1)
    assert dequeue(part, 3, 1)[0] == [Result(CELL, 3, 64, 0, 3)]
    enqueue(part, 0x2_0000_0000, 0x3100, eop=1)
    assert enqueue(part, 3, 0x3101, 0, 64, 0)[0] == [Result(DROP, 0x3101, 64, 0, 0)]
    dequeue(part, 4, 1)
    assert enqueue(part, 3, 0x3102, 0, 2, 1)[0] == [Result(DROP, 0x3102, 2, 1, 0)]
    assert first_cell(enqueue(part, 3, 0x3103, eop=1)[1])[0] == 4


def test_record_set_replaces_in_turn():
    part = model.Slice()
    part.step(pack_config(8 + 3, 0), None)
    keys = [0x200 + n for n in range(model.DROP_RECORDS + 1)]
    for number, key in enumerate(keys):
        assert enqueue(part, key, number, 3, 64, 0)[0][0].code == OVER
    assert sorted(record[0] for record in part.records) == keys[1:]
    part.step(pack_config(8 + 3, 10), None)

    # The replaced flow's next cell is taken as the first of a packet
    assert first_cell(enqueue(part, keys[0], 10, 3, 64, 0)[1]) == (0, 1)
    assert enqueue(part, keys[1], 11, 3, 64, 1)[0][0].code == OVER


# EMPTY

def test_empty_for_free_tag_and_wrong_generation():
    part = model.Slice()
    results, notification = dequeue(part, 17, 0)
    assert results == [Result(EMPTY, 0, 0, 0, 17)]
    assert notification is None
    enqueue(part, 0x40, 1)
    results, notification = dequeue(part, 0, 2)
    assert results == [Result(EMPTY, 0, 0, 0, 0)]
    assert notification is None
    assert len(part.contexts[0].cells) == 1


def test_empty_for_tag_allocated_in_same_slot():
    part = model.Slice()
    results, notification = part.step(pack_descriptor(0x41, 5, 0, 64, 0), pack_command(0, 1))
    assert results == [Result(EMPTY, 0, 0, 0, 0)]
    assert decode_notification(notification)["dequeue"] is None
    assert first_cell(notification) == (0, 1)


# RELEASE AND REALLOCATION

def test_release_and_new_generation():
    part = model.Slice()
    enqueue(part, 0x50, 1)
    dequeue(part, 0, 1)
    _, notification = enqueue(part, 0x51, 2)
    assert first_cell(notification) == (0, 2)
    assert dequeue(part, 0, 1)[0] == [Result(EMPTY, 0, 0, 0, 0)]
    assert len(part.contexts[0].cells) == 1
    assert dequeue(part, 0, 2)[0] == [Result(CELL, 2, 64, 0, 0)]


def test_same_flow_after_release_starts_new_queue():
    part = model.Slice()
    enqueue(part, 0x52, 1)
    dequeue(part, 0, 1)
    _, notification = enqueue(part, 0x52, 2)
    assert first_cell(notification) == (0, 2)


def test_released_tag_not_reused_in_same_slot():
    part = model.Slice()
    enqueue(part, 0x60, 1)
    results, notification = part.step(pack_descriptor(0x61, 2, 0, 64, 0), pack_command(0, 1))
    assert results == [Result(CELL, 1, 64, 0, 0)]
    fields = decode_notification(notification)
    assert fields["enqueue"]["tag"] == 1
    assert fields["dequeue"]["release"] == 1
    assert first_cell(enqueue(part, 0x62, 3)[1]) == (0, 2)


def test_generation_wraps():
    part = model.Slice()
    generations = []
    for round_number in range(5):
        _, notification = enqueue(part, 0x70 + round_number, round_number)
        tag, generation = first_cell(notification)
        generations.append(generation)
        dequeue(part, tag, generation)
    assert generations == [1, 2, 3, 0, 1]


# MERGED ENQUEUE AND DEQUEUE

def test_merged_enqueue_and_dequeue_of_one_tag():
    part = model.Slice()
    enqueue(part, 0x80, 0x0010, 4, 40, 0)
    results, notification = part.step(pack_descriptor(0x80, 0x0011, 4, 41, 1), pack_command(0, 1))
    assert results == [Result(CELL, 0x0010, 40, 0, 0)]
    fields = decode_notification(notification)
    assert fields["enqueue"]["first"] == 0 and fields["enqueue"]["bytes"] == 41
    assert fields["dequeue"]["release"] == 0 and fields["dequeue"]["bytes"] == 40
    assert part.live == 1
    results, notification = dequeue(part, 0, 1)
    assert results == [Result(CELL, 0x0011, 41, 1, 0)]
    assert decode_notification(notification)["dequeue"]["release"] == 1


def test_merged_dequeue_makes_room():
    # The enqueue sees the count that the slot's dequeue leaves
    part = model.Slice()
    part.step(pack_config(8, 1), None)
    enqueue(part, 0x81, 7, eop=1)
    results, notification = part.step(pack_descriptor(0x81, 8, 0, 64, 1), pack_command(0, 1))
    assert results == [Result(CELL, 7, 64, 1, 0)]
    fields = decode_notification(notification)
    assert fields["enqueue"]["first"] == 0 and fields["dequeue"]["release"] == 0


def test_merged_over_and_release():
    part = model.Slice()
    enqueue(part, 0x82, 7, eop=1)
    part.step(pack_config(8, 0), None)
    results, notification = part.step(pack_descriptor(0x82, 8, 0, 64, 0), pack_command(0, 1))
    assert results == [Result(OVER, 8, 64, 0, 0), Result(CELL, 7, 64, 1, 0)]
    fields = decode_notification(notification)
    assert fields["enqueue"] is None and fields["dequeue"]["release"] == 1
    part.step(pack_config(8, 5), None)
    assert enqueue(part, 0x82, 9, 0, 64, 1)[0][0].code == OVER


# CONFIGURATION

def test_seed_write_refused_then_applied():
    part = model.Slice()
    enqueue(part, 0x90, 1)
    assert part.step(pack_config(1, 0xBEEF), None)[0] == [Result(REFUSED, 0, 0, 0, 0)]
    assert part.seeds == [0, 0, 0, 0]
    dequeue(part, 0, 1)
    results, notification = part.step(pack_config(0, 0x1234), None)
    assert results == [Result(APPLIED, 0, 0, 0, 0)]
    assert notification is None
    key = 0x12_3456_789A
    assert model.table_index(key, 0x1234, 0) != model.table_index(key, 0, 0)
    enqueue(part, key, 2)
    assert part.ways[0][model.table_index(key, 0x1234, 0)] == (key, 0)


def test_seed_write_refused_in_releasing_slot():
    part = model.Slice()
    enqueue(part, 0x91, 1)
    results, _ = part.step(pack_config(2, 5), pack_command(0, 1))
    assert results == [Result(REFUSED, 0, 0, 0, 0), Result(CELL, 1, 64, 0, 0)]


def test_unused_selects_refused():
    part = model.Slice()
    for select in (4, 5, 6, 7):
        assert part.step(pack_config(select, 1), None)[0] == [Result(REFUSED, 0, 0, 0, 0)]
    assert part.limits == [model.LIMIT_RESET] * 8


# LINK ERRORS

def test_lost_after_uncorrectable_link_error():
    part = model.Slice()
    for address in range(10, 15):
        enqueue(part, 0xA0, address, eop=1)
    part.link.arm_fault(12, 2)
    assert dequeue(part, 0, 1)[0] == [Result(CELL, 10, 64, 1, 0)]
    assert part.contexts[0].broken

    # A new packet is turned away whole, with the queue's tag
    assert enqueue(part, 0xA0, 15, 0, 64, 0)[0] == [Result(DROP, 15, 64, 0, 0)]
    assert enqueue(part, 0xA0, 16, 0, 7, 1)[0] == [Result(DROP, 16, 7, 1, 0)]
    for remaining in range(4, 0, -1):
        results, notification = dequeue(part, 0, 1)
        assert results == [Result(LOST, 0, 0, 0, 0)]
        report = decode_notification(notification)["dequeue"]
        assert report["lost"] == 1
        assert report["release"] == (1 if remaining == 1 else 0)
    assert part.live == 0
    assert first_cell(enqueue(part, 0xA0, 20)[1]) == (0, 2)


def test_broken_queue_drains_under_steady_traffic():
    part = model.Slice()
    address = 0
    for _ in range(6):
        enqueue(part, 0xA3, address, eop=1)
        address += 1
    part.link.arm_fault(3, 2)
    codes = []
    for _ in range(40):
        results, _ = part.step(pack_descriptor(0xA3, address, 0, 64, 1), pack_command(0, part.contexts[0].generation))
        address += 1
        codes += [result.code for result in results]
        if not part.contexts[0].allocated or part.contexts[0].generation != 1:
            break
    assert LOST in codes and DROP in codes
    assert part.contexts[0].generation == 2 or not part.contexts[0].allocated


def test_broken_queue_kept_for_rest_of_packet():
    part = model.Slice()
    for address in range(7):
        enqueue(part, 0xA4, address, 0, 64, 0)
    part.link.arm_fault(4, 2)
    codes = [dequeue(part, 0, 1)[0][0].code for _ in range(7)]
    assert codes.count(LOST) >= 4 and codes.count(CELL) + codes.count(LOST) == 7

    # No cells, but the packet has not ended, so the queue stays
    assert part.contexts[0].allocated and not part.contexts[0].cells
    assert dequeue(part, 0, 1)[0] == [Result(EMPTY, 0, 0, 0, 0)]
    assert decode_notification(enqueue(part, 0xA4, 7, 0, 64, 0)[1])["enqueue"]["first"] == 0
    assert decode_notification(enqueue(part, 0xA4, 8, 0, 3, 1)[1])["enqueue"]["first"] == 0
    dequeue(part, 0, 1)
    results, notification = dequeue(part, 0, 1)
    assert results == [Result(LOST, 0, 0, 0, 0)]
    assert decode_notification(notification)["dequeue"]["release"] == 1
    assert first_cell(enqueue(part, 0xA4, 9, eop=1)[1]) == (0, 2)


def test_cell_before_first_lost():
    # The buffer block names a broken queue's flow from the CELL it gave first
    for fault in range(3, 9):
        part = model.Slice()
        for address in range(10):
            enqueue(part, 0xA5, address, eop=1)
        part.link.arm_fault(fault, 2)
        codes = [dequeue(part, 0, 1)[0][0].code for _ in range(10)]
        assert codes[0] == CELL and LOST in codes
        assert codes.index(LOST) > 0


def test_no_link_read_below_four_cells():
    part = model.Slice()
    for address in range(3):
        enqueue(part, 0xA1, address)
    part.link.arm_fault(1, 2)
    for address in range(3):
        assert dequeue(part, 0, 1)[0] == [Result(CELL, address, 64, 0, 0)]


def test_corrected_error_is_counted_only():
    part = model.Slice()
    for address in range(6):
        enqueue(part, 0xA2, address)
    part.link.arm_fault(2, 1)
    for address in range(6):
        assert dequeue(part, 0, 1)[0] == [Result(CELL, address, 64, 0, 0)]
    assert part.link.corrected == 1


# RESETS

def test_core_reset_loses_everything():
    part = model.Slice()
    part.step(pack_config(8 + 3, 9), None)
    enqueue(part, 0xB0, 1)
    enqueue(part, 0xB1, 2)
    part.core_reset()
    assert dequeue(part, 0, 1)[0] == [Result(EMPTY, 0, 0, 0, 0)]
    assert part.live == 0 and part.limits[3] == model.LIMIT_RESET
    assert part.step(pack_config(0, 3), None)[0][0].code == APPLIED
    assert first_cell(enqueue(part, 0xB1, 3)[1]) == (0, 1)


def test_scheduler_reset_keeps_queues():
    part = model.Slice()
    enqueue(part, 0xC0, 1, 2, 50, 1)
    enqueue(part, 0xC0, 2, 2, 51, 0)
    enqueue(part, 0xC1, 3, 5, 20, 0)
    dequeue(part, 1, 1)
    enqueue(part, 0xC2, 4, 6, 30, 1)
    walk = part.scheduler_reset()
    assert [decode_notification(word) for word in walk] == [
        {"kind": 1, "tag": 0, "generation": 1, "class": 2, "count": 2, "head_bytes": 50, "head_eop": 1},
        {"kind": 1, "tag": 1, "generation": 2, "class": 6, "count": 1, "head_bytes": 30, "head_eop": 1},
        {"kind": 2},
    ]
    assert walk[-1] == 2 << 46
    assert dequeue(part, 0, 1)[0] == [Result(CELL, 1, 50, 1, 0)]


# BLOCK

def test_block_slices_are_independent():
    block = model.Block()
    descriptors = [pack_descriptor(0xD0, 100 + n, 0, 64, 0) for n in range(4)]
    outputs = block.step(descriptors, None)
    assert all(first_cell(notification) == (0, 1) for _, notification in outputs)

    # Slices 1 and 2 each read one armed entry of the shared banks
    for n in (1, 2):
        for address in range(4):
            block.slices[n].step(pack_descriptor(0xD0, 200 + 8 * n + address, 0, 64, 0), None)
    block.link.arm_fault(209, 1)
    block.link.arm_fault(217, 1)
    outputs = block.step(None, [None, pack_command(0, 1), pack_command(0, 1), None])
    assert [results for results, _ in outputs] == [[], [Result(CELL, 101, 64, 0, 0)], [Result(CELL, 102, 64, 0, 0)], []]
    assert block.ecc_count == 2
    block.core_reset()
    assert block.ecc_count == 0


# RUNNER

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
