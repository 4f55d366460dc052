import random
import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import qm_model as qm  # noqa: E402

SLICE_WINDOW = 0x1000


def slice_register(slice_index, offset):
    return SLICE_WINDOW + 0x400 * slice_index + offset


def free_descriptors(manager, slice_index):
    status, value = manager.read(slice_register(slice_index, 0x018))
    assert status == qm.OKAY
    return value


def owners(slice_):
    held = []
    for queue in slice_.queues:
        held += [run.index for run in queue.runs]
        if queue.kept is not None:
            held.append(queue.kept.index)
    return held


def check_ownership(slice_):
    held = owners(slice_)
    assert len(held) == len(set(held))
    assert not set(held) & slice_.free
    return held


def drain(manager, slice_index, local_queue, limit=2000):
    packets = []
    for _ in range(limit):
        response = manager.dequeue(slice_index, local_queue)
        if response.length == 0:
            return packets
        packets.append(response)
        manager.step()
    raise AssertionError("queue did not drain")


# lanes and basic order

def test_lane_word_round_trip():
    word = qm.enqueue_word(queue=0x1A5, page=0x7ABCDE, length=0x2345, color=2)
    assert qm.split_enqueue_word(word) == {"queue": 0x1A5, "page": 0x7ABCDE, "length": 0x2345, "color": 2}
    assert qm.Response(1, 3, 0x3FFF, 0x7FFFFF).word == (1 << 40) - 1


def test_lanes_of_one_cycle_keep_lane_order():
    manager = qm.QueueManager()
    words = [qm.enqueue_word(queue=0x025, page=lane, length=100 + lane, color=0) for lane in range(4)]
    assert manager.enqueue_lanes(words) == ["accepted"] * 4
    manager.settle()
    assert [r.length for r in drain(manager, 0, 0x25)] == [100, 101, 102, 103]


def test_run_keeps_color_of_first_packet():
    manager = qm.QueueManager()
    manager.enqueue(0x010, page=9, length=64, color=0)
    manager.step(10)
    manager.enqueue(0x010, page=9, length=65, color=0)
    manager.enqueue(0x010, page=9, length=66, color=2)
    manager.settle()
    assert [r.color for r in drain(manager, 0, 0x10)] == [0, 0, 0]


def test_color_merge_after_the_change():
    manager = qm.QueueManager(merge_color=True)
    manager.enqueue(0x010, page=9, length=64, color=0)
    manager.step(10)
    manager.enqueue(0x010, page=9, length=65, color=0)
    manager.enqueue(0x010, page=9, length=66, color=2)
    manager.settle()
    assert [r.color for r in drain(manager, 0, 0x10)] == [0, 0, 2]


@pytest.mark.parametrize("merge_color", [False, True])
@pytest.mark.parametrize("first", range(4))
@pytest.mark.parametrize("second", range(4))
def test_color_pair_behind_a_stored_packet(merge_color, first, second):
    manager = qm.QueueManager(merge_color=merge_color)
    manager.enqueue(0x010, page=1, length=64, color=0)
    manager.settle()
    free = free_descriptors(manager, 0)
    manager.enqueue(0x010, page=9, length=65, color=first)
    manager.step()
    manager.enqueue(0x010, page=9, length=66, color=second)
    manager.settle()
    split = merge_color and first != second
    assert free - free_descriptors(manager, 0) == (2 if split else 1)
    colors = [r.color for r in drain(manager, 0, 0x10)]
    assert colors == [0, first, second if split else first]


# DR-1: interleaved requests on one slice against a plain fifo per queue

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_interleave_matches_fifo_per_queue(seed):
    rng = random.Random(seed)
    manager = qm.QueueManager()
    expected = {}
    queues = [0x003, 0x004, 0x013, 0x03F, 0x043]
    for _ in range(3000):
        if rng.random() < 0.55:
            queue = rng.choice(queues)
            page = rng.choice([1, 1, 1, 2])
            length = rng.randrange(64, 9000)
            assert manager.enqueue(queue, page, length, rng.randrange(4)) == "accepted"
            expected.setdefault(queue, deque()).append((page, length))
        else:
            queue = rng.choice(queues)
            response = manager.dequeue(queue >> 6, queue & 0x3F)
            stored = expected.get(queue)
            if response.length:
                assert (response.page, response.length) == stored.popleft()
            else:
                assert not stored or manager.slices[queue >> 6].skid
        manager.step(rng.choice([1, 1, 2, 5]))
        check_ownership(manager.slices[0])
        check_ownership(manager.slices[1])
    manager.settle()
    for queue in queues:
        rest = [(r.page, r.length) for r in drain(manager, queue >> 6, queue & 0x3F)]
        assert rest == list(expected.get(queue, []))
    manager.settle()
    assert free_descriptors(manager, 0) == 256 - 4
    assert free_descriptors(manager, 1) == 256 - 1


# DR-2: a descriptor freed by one queue and reused by another

def test_descriptor_reuse_does_not_follow_stale_pointer():
    manager = qm.QueueManager()
    queue_a, queue_b = 0x001, 0x002
    for page in range(3):
        manager.enqueue(queue_b, page, 100 + page)
        manager.step(8)
    manager.settle()
    first_of_b = manager.slices[0].queues[queue_b].runs[0].index
    assert manager.dequeue(0, queue_b).length == 100
    manager.step(8)
    assert first_of_b in manager.slices[0].free

    manager.enqueue(queue_a, 50, 500)
    manager.settle()
    assert manager.slices[0].queues[queue_a].runs[0].index == first_of_b
    assert [r.length for r in drain(manager, 0, queue_a)] == [500]
    assert [r.length for r in drain(manager, 0, queue_b)] == [101, 102]
    check_ownership(manager.slices[0])


@pytest.mark.parametrize("offset", range(-3, 4))
def test_enqueue_against_last_pop(offset):
    manager = qm.QueueManager()
    queue = 0x007
    manager.enqueue(queue, 1, 64)
    manager.settle()
    if offset < 0:
        manager.step(-offset)
        manager.enqueue(queue, 2, 65)
        manager.step()
        first = manager.dequeue(0, queue)
    else:
        first = manager.dequeue(0, queue)
        manager.step(offset)
        manager.enqueue(queue, 2, 65)
    manager.settle()
    assert first.length == 64
    assert [r.length for r in drain(manager, 0, queue)] == [65]
    manager.settle()
    check_ownership(manager.slices[0])
    assert free_descriptors(manager, 0) == 255


# DR-4: descriptors per same-page burst

def test_burst_in_deep_queue_takes_one_descriptor_per_four_packets():
    manager = qm.QueueManager()
    queue = 0x021
    manager.enqueue(queue, 7, 64)
    manager.settle()
    before = free_descriptors(manager, 0)
    for packet in range(8):
        manager.enqueue(queue, 8, 100 + packet)
        manager.step()
    manager.settle()
    assert before - free_descriptors(manager, 0) == 2


def test_burst_in_shallow_queue_is_split_by_the_seal():
    manager = qm.QueueManager()
    queue = 0x022
    for packet in range(4):
        manager.enqueue(queue, 8, 100 + packet)
        manager.step()
    manager.settle()
    assert free_descriptors(manager, 0) == 254
    runs = manager.slices[0].queues[queue].runs
    assert [len(run.lengths) for run in runs] == [qm.SEAL_DELAY, 4 - qm.SEAL_DELAY]


# DR-5: marks from the 20-bit time base

def test_time_base_figures():
    assert qm.units_for_seconds(1e-3) == 68757
    assert qm.units_for_seconds(0.5e-3) == 34378
    wrap_ms = (1 << qm.TIME_BITS) * qm.TIME_UNIT_CYCLES * qm.CORE_PERIOD_PS * 1e-9
    assert round(wrap_ms, 2) == 15.25
    # a 16-bit base would see 1 ms as 47 us
    assert round(68757 % (1 << 16) * 16 * 909e-6) == 47


def hold_and_pop(manager, wait_cycles, threshold_units):
    assert manager.write(slice_register(0, 0x004), threshold_units) == qm.OKAY
    manager.enqueue(0x011, 3, 128)
    manager.settle()
    manager.step(wait_cycles)
    return manager.dequeue(0, 0x011)


def test_mark_after_one_millisecond():
    manager = qm.QueueManager()
    response = hold_and_pop(manager, qm.cycles_for_seconds(1e-3), qm.units_for_seconds(0.5e-3))
    assert response.length == 128 and response.mark == 1


def test_no_mark_below_threshold():
    manager = qm.QueueManager()
    response = hold_and_pop(manager, qm.cycles_for_seconds(0.4e-3), qm.units_for_seconds(0.5e-3))
    assert response.length == 128 and response.mark == 0


def test_mark_across_time_base_wrap():
    manager = qm.QueueManager()
    manager.step(((1 << qm.TIME_BITS) - 1000) * qm.TIME_UNIT_CYCLES)
    response = hold_and_pop(manager, qm.cycles_for_seconds(1e-3), qm.units_for_seconds(0.5e-3))
    assert qm.time_base(manager.cycle) < 1000 + 68757
    assert response.mark == 1


def test_reset_threshold_never_marks():
    manager = qm.QueueManager()
    manager.enqueue(0x001, 3, 128)
    manager.settle()
    manager.step(qm.cycles_for_seconds(15e-3))
    assert manager.dequeue(0, 0x001).mark == 0


def test_later_packet_of_run_counts_from_first_packet():
    manager = qm.QueueManager()
    queue = 0x002
    manager.enqueue(queue, 4, 64)
    manager.settle()
    manager.enqueue(queue, 5, 65)
    manager.step(100 * qm.TIME_UNIT_CYCLES)
    manager.enqueue(queue, 5, 66)
    manager.settle()
    assert manager.write(slice_register(0, 0x000), 50) == qm.OKAY
    manager.step(60 * qm.TIME_UNIT_CYCLES)
    assert [(r.length, r.mark) for r in drain(manager, 0, queue)] == [(64, 1), (65, 1), (66, 1)]


# DR-7 and the admission contract

def admission_limit(queues_per_port):
    return (qm.DESCRIPTORS - qm.DESCRIPTOR_RESERVE - 4 * queues_per_port) // 4


def touch_every_queue(manager, queues_per_port):
    for port in range(4):
        for queue in range(queues_per_port):
            manager.enqueue(qm.queue_number(0, port, queue), 1, 64)
            manager.step()
    manager.settle()
    for port in range(4):
        for queue in range(queues_per_port):
            drain(manager, 0, (port << 4) | queue)
    manager.settle()


@pytest.mark.parametrize("queues_per_port", [8, 16])
def test_admission_limit_never_exhausts(queues_per_port):
    manager = qm.QueueManager(queues_per_port)
    touch_every_queue(manager, queues_per_port)
    assert free_descriptors(manager, 0) == 256 - 4 * queues_per_port
    limit = admission_limit(queues_per_port)
    for packet in range(limit):
        for port in range(4):
            manager.enqueue(qm.queue_number(0, port, packet % queues_per_port), packet, 64)
        manager.step(4)
    manager.settle()
    assert manager.slices[0].exhaustions == 0
    assert manager.occupancy(0, 3) == (limit, 64 * limit)


def test_limit_is_close_to_exhaustion():
    # one queue per port takes every packet while the other queues keep a descriptor each
    manager = qm.QueueManager()
    touch_every_queue(manager, 16)
    for packet in range(admission_limit(16) + 2):
        for port in range(4):
            manager.enqueue(qm.queue_number(0, port, 0), packet, 64)
        manager.step(4)
    manager.settle()
    assert manager.slices[0].exhaustions == 1


def test_exhaustion_stops_every_lane_and_loses_nothing():
    manager = qm.QueueManager()
    queue = 0x005
    offered = 0
    while manager.enq_ready:
        manager.enqueue(queue, offered, 64 + offered % 100)
        offered += 1
        manager.step()
    manager.settle()
    assert manager.slices[0].free_count() < qm.DESCRIPTOR_RESERVE
    _, exhaustions = manager.read(slice_register(0, 0x014))
    assert exhaustions == 1
    assert not manager.enq_ready

    packets = drain(manager, 0, queue)
    manager.settle()
    packets += drain(manager, 0, queue)
    assert [r.page for r in packets] == list(range(offered))
    assert manager.occupancy(0, 0) == (0, 0)
    assert manager.enq_ready
    assert free_descriptors(manager, 0) == 255


# DR-8 and the second reading, case 2: poisoning

def arm(manager, slice_index, memory, double):
    data = (1 << 31) | (slice_index << 4) | (int(double) << 3) | memory
    assert manager.write(0x0010, data) == qm.OKAY
    assert manager.read(0x0010) == (qm.OKAY, data & 0x7F)


def build_list(manager, queue, runs):
    for page in range(runs):
        manager.enqueue(queue, 100 + page, 200 + page)
        manager.step(8)
    manager.settle()


def test_double_error_in_next_pointer_poisons_only_its_queue():
    manager = qm.QueueManager()
    victim, other = 0x011, 0x031
    build_list(manager, victim, 2)
    arm(manager, 0, qm.MEMORY_NEXT, double=True)
    build_list(manager, victim, 1)
    build_list(manager, other, 3)

    assert manager.dequeue(0, victim).length == 200
    manager.step(8)
    assert manager.dequeue(0, victim).length == 201
    manager.step(8)
    assert manager.dequeue(0, victim).length == 0
    assert manager.read(0x0018) == (qm.OKAY, 1)
    status, first = manager.read(0x001C)
    assert first >> 30 == 0b11 and (first >> 16) & 0x7 == qm.MEMORY_NEXT

    assert manager.enqueue(victim, 1, 64) == "accepted"
    manager.settle()
    assert manager.read(slice_register(0, 0x010)) == (qm.OKAY, 1)
    assert manager.read(slice_register(0, 0x020)) == (qm.OKAY, 1 << 0x11)
    assert manager.occupancy(0, 1)[0] == qm.PACKETS_POISONED
    assert manager.slices[0].poisoned_ports() == 0b0010

    assert [r.length for r in drain(manager, 0, other)] == [200, 201, 202]
    manager.settle()
    check_ownership(manager.slices[0])


@pytest.mark.parametrize("memory", [qm.MEMORY_DESCRIPTOR, qm.MEMORY_LENGTH])
def test_double_error_in_descriptor_word(memory):
    manager = qm.QueueManager()
    queue = 0x012
    build_list(manager, queue, 1)
    arm(manager, 0, memory, double=True)
    build_list(manager, queue, 1)
    assert manager.dequeue(0, queue).length == 200
    manager.step(8)
    assert manager.dequeue(0, queue).length == 0
    assert manager.slices[0].queues[queue].poisoned
    assert (manager.read(0x001C)[1] >> 16) & 0x7 == memory


def test_double_error_in_head_state():
    manager = qm.QueueManager()
    queue = 0x013
    manager.enqueue(queue, 4, 299)
    manager.settle()
    for packet in range(3):
        manager.enqueue(queue, 5, 300 + packet)
        manager.step()
    manager.settle()
    assert manager.dequeue(0, queue).length == 299
    manager.step(8)
    arm(manager, 0, qm.MEMORY_HEAD, double=True)
    assert manager.dequeue(0, queue).length == 300
    manager.step(8)
    assert manager.dequeue(0, queue).length == 0
    assert manager.slices[0].queues[queue].poisoned


def test_double_error_in_tail_state():
    manager = qm.QueueManager()
    queue = 0x014
    build_list(manager, queue, 1)
    arm(manager, 0, qm.MEMORY_TAIL, double=True)
    manager.enqueue(queue, 101, 201)
    manager.step(8)
    manager.enqueue(queue, 101, 202)
    manager.settle()
    assert manager.slices[0].queues[queue].poisoned
    assert manager.read(slice_register(0, 0x010)) == (qm.OKAY, 1)


def test_single_error_is_corrected_and_counted():
    manager = qm.QueueManager()
    queue = 0x015
    build_list(manager, queue, 1)
    arm(manager, 2, qm.MEMORY_NEXT, double=False)
    build_list(manager, queue + (2 << 6), 2)
    assert [r.length for r in drain(manager, 2, queue)] == [200, 201]
    assert manager.read(0x0014) == (qm.OKAY, 1)
    assert manager.read(0x0018) == (qm.OKAY, 0)
    status, first = manager.read(0x001C)
    assert first >> 30 == 0b10 and (first >> 24) & 0x7 == 2
    assert manager.write(0x0014, 0) == qm.OKAY
    assert manager.read(0x0014) == (qm.OKAY, 0)


# DR-9: queue fields at or above the parameter

@pytest.mark.parametrize("queues_per_port", [8, 13, 16])
def test_range_checks(queues_per_port):
    manager = qm.QueueManager(queues_per_port)
    drops = 0
    for lane_queue in range(queues_per_port, 16):
        for slice_index in range(8):
            assert manager.enqueue(qm.queue_number(slice_index, 2, lane_queue), 1, 64) == "range_drop"
            assert manager.dequeue(slice_index, (2 << 4) | lane_queue) == qm.EMPTY
            drops += 1
    manager.settle()
    assert manager.read(0x0020) == (qm.OKAY, drops)
    assert manager.read(0x0024) == (qm.OKAY, drops)
    assert all(manager.occupancy(s, 2) == (0, 0) for s in range(8))
    assert manager.read(slice_register(0, 0x100 + 4 * 15))[1] == 0


# second reading, case 1: one-packet runs exhaust every head

def test_one_packet_runs_all_answered():
    manager = qm.QueueManager()
    queues = [qm.queue_number(s, 0, 1) for s in range(4)]
    for packet in range(40):
        for queue in queues:
            manager.enqueue(queue, packet, 64 + packet)
        manager.step(4)
    manager.settle()
    for packet in range(40):
        for queue in queues:
            response = manager.dequeue(queue >> 6, queue & 0x3F)
            assert (response.page, response.length) == (packet, 64 + packet)
        manager.step()
    manager.settle()
    assert all(free_descriptors(manager, s) == 255 for s in range(4))


# second reading, case 3: descriptors of several queues in one next-pointer word

def test_next_pointer_word_shared_by_queues():
    manager = qm.QueueManager()
    queues = [0x001, 0x002, 0x003, 0x004]
    for page in range(3):
        for queue in queues:
            manager.enqueue(queue, 10 * queue + page, 100 * queue + page)
            manager.step()
    manager.settle()
    heads = [manager.slices[0].queues[q].runs[0].index for q in queues]
    assert len({index // 4 for index in heads}) == 1
    for page in range(3):
        for queue in queues:
            assert manager.dequeue(0, queue).length == 100 * queue + page
        manager.step()
    manager.settle()
    check_ownership(manager.slices[0])


# registers and resets

def test_register_map():
    manager = qm.QueueManager(queues_per_port=12)
    assert manager.read(0x0000) == (qm.OKAY, 0x514D0001)
    assert manager.read(0x0004) == (qm.OKAY, (12 << 8) | 1)
    assert manager.read(0x0008) == (qm.SLVERR, 0)
    assert manager.read(slice_register(7, 0x300)) == (qm.SLVERR, 0)
    assert manager.read(0x3000) == (qm.SLVERR, 0)
    assert manager.write(slice_register(3, 0x008), 5, strobe=0x3) == qm.SLVERR
    assert manager.read(slice_register(3, 0x008)) == (qm.OKAY, 0xFFFFF)
    assert manager.write(slice_register(3, 0x008), 0xFFF12345) == qm.OKAY
    assert manager.read(slice_register(3, 0x008)) == (qm.OKAY, 0x12345)
    assert manager.write(0x0000, 1) == qm.OKAY
    assert manager.read(slice_register(5, 0x018)) == (qm.OKAY, 256)


def test_core_reset_alone():
    manager = qm.QueueManager()
    manager.write(slice_register(1, 0x000), 77)
    manager.enqueue(0x041, 1, 64)
    manager.settle()
    manager.assert_core_reset()
    assert manager.read(0x0000) == (qm.OKAY, 0x514D0001)
    assert manager.read(0x0004) == (qm.OKAY, 16 << 8)
    assert manager.read(slice_register(0, 0x000)) == (qm.SLVERR, 0)
    assert manager.write(0x0014, 0) == qm.SLVERR
    with pytest.raises(RuntimeError):
        manager.enqueue(0x041, 1, 64)
    manager.release_core_reset()
    assert manager.read(slice_register(1, 0x000)) == (qm.OKAY, 0xFFFFF)
    assert manager.dequeue(1, 0x01) == qm.EMPTY
    assert manager.read(slice_register(1, 0x018)) == (qm.OKAY, 256)


def test_cfg_reset_alone_keeps_core_state():
    manager = qm.QueueManager()
    manager.write(slice_register(1, 0x000), 77)
    manager.enqueue(0x041, 1, 64)
    manager.settle()
    manager.reset_cfg()
    assert manager.read(slice_register(1, 0x000)) == (qm.OKAY, 77)
    assert manager.dequeue(1, 0x01).length == 64


# counterexamples of the protocol models

def test_pop_before_link_lands():
    manager = qm.QueueManager()
    manager.enqueue(0x001, 0, 100)
    manager.step()
    manager.enqueue(0x001, 1, 101)
    manager.step()
    assert manager.dequeue(0, 0x001).length == 100
    manager.step()
    assert manager.dequeue(0, 0x001).length == 101


def test_frees_of_two_queues_meet():
    manager = qm.QueueManager()
    manager.enqueue(0x001, 0, 100)
    manager.step()
    manager.enqueue(0x001, 1, 101)
    manager.step()
    manager.enqueue(0x002, 0, 200)
    manager.step()
    for cycle in range(12):
        manager.dequeue(0, 0x001)
        if cycle == 8:
            manager.dequeue(0, 0x002)
        manager.step()
    manager.settle()
    assert free_descriptors(manager, 0) == 256 - 2
    check_ownership(manager.slices[0])


def test_merge_in_seal_cycle_opens_new_descriptor():
    manager = qm.QueueManager()
    queue = 0x003
    manager.enqueue(queue, 1, 100)
    manager.step(qm.SEAL_DELAY)
    manager.enqueue(queue, 1, 101)
    manager.settle()
    assert [len(run.lengths) for run in manager.slices[0].queues[queue].runs] == [1, 1]
    assert [r.length for r in drain(manager, 0, queue)] == [100, 101]


def test_request_right_after_first_enqueue():
    manager = qm.QueueManager()
    manager.enqueue(0x004, 1, 100)
    manager.step()
    assert manager.dequeue(0, 0x004).length == 100


def test_follow_refill_meets_link_in_same_word():
    manager = qm.QueueManager()
    queue = 0x005
    manager.enqueue(queue, 0, 100)
    manager.step(8)
    manager.enqueue(queue, 0, 101)
    manager.step(2)
    manager.enqueue(queue, 1, 102)
    runs = manager.slices[0].queues[queue].runs
    manager.step()
    assert len({run.index // 4 for run in runs}) == 1
    assert [r.length for r in drain(manager, 0, queue)] == [100, 101, 102]


def test_requests_held_behind_refills_are_answered():
    manager = qm.QueueManager()
    expected = []
    for cycle in range(40):
        manager.enqueue(0x006, 0, 100 + cycle)
        expected.append(100 + cycle)
        if cycle == 5:
            manager.enqueue(0x007, 1, 500)
        if cycle == 8:
            assert manager.dequeue(0, 0x007).length == 500
        else:
            response = manager.dequeue(0, 0x006)
            if response.length:
                assert response.length == expected.pop(0)
        manager.step()
    manager.settle()
    assert [r.length for r in drain(manager, 0, 0x006)] == expected


def test_next_pointer_error_reports_its_word():
    manager = qm.QueueManager()
    queue = 0x016
    for page in range(6):
        manager.enqueue(queue, page, 100 + page)
        manager.step(8)
    manager.settle()
    arm(manager, 0, qm.MEMORY_NEXT, double=False)
    manager.enqueue(queue, 6, 106)
    manager.settle()
    tail_before = manager.slices[0].queues[queue].runs[-2].index
    assert len(drain(manager, 0, queue)) == 7
    status, first = manager.read(0x001C)
    assert first & 0xFF == tail_before >> 2


def test_occupancy_counts_enqueues_waiting_in_the_skid_fifo():
    manager = qm.QueueManager()
    for packet in range(4):
        manager.enqueue(qm.queue_number(1, 2, 14), packet, 100)
    assert manager.occupancy(1, 2) == (4, 400)
    manager.step()
    assert manager.occupancy(1, 2) == (4, 400)
    manager.settle()
    assert manager.occupancy(1, 2) == (4, 400)


def test_descriptor_stop_keeps_four_free_and_counts_once():
    manager = qm.QueueManager()
    for packet in range(260):
        if manager.enq_ready:
            manager.enqueue(qm.queue_number(2, 1, 7), packet, 64)
        manager.step(10)
    assert free_descriptors(manager, 2) == 4
    _, exhaustions = manager.read(slice_register(2, 0x014))
    assert exhaustions == 1
