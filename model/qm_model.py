from collections import deque
from dataclasses import dataclass, field

SLICES = 8
PORTS = 4
QUEUE_SLOTS = 64
DESCRIPTORS = 256
RUN_PACKETS = 4
TIME_BITS = 20
TIME_UNIT_CYCLES = 16
CORE_PERIOD_PS = 909

# slice back-pressure: an enqueue is taken only while five descriptors are free
DESCRIPTOR_RESERVE = 5
SKID_DEPTH = 16

# refill timing, in cycles after the post
SEAL_DELAY = 3
REFILL_DELAY = 6

# state writes still in flight are forwarded, so an injected error is not seen inside these windows
TAIL_FORWARD_CYCLES = 3
HEAD_FORWARD_CYCLES = 2

MEMORY_DESCRIPTOR = 0
MEMORY_LENGTH = 1
MEMORY_NEXT = 2
MEMORY_HEAD = 3
MEMORY_TAIL = 4

OKAY = 0
SLVERR = 2

IDENTITY = 0x514D0001
COUNT_MAX = 0xFFFFFFFF
PACKETS_POISONED = 0x3FFF


def time_base(cycle):
    return (cycle // TIME_UNIT_CYCLES) % (1 << TIME_BITS)


def cycles_for_seconds(seconds):
    return round(seconds * 1e12 / CORE_PERIOD_PS)


def units_for_seconds(seconds):
    return round(seconds * 1e12 / (CORE_PERIOD_PS * TIME_UNIT_CYCLES))


def is_marked(now, timestamp, threshold):
    return ((now - timestamp) % (1 << TIME_BITS)) > threshold


def enqueue_word(queue, page, length, color):
    return (color << 46) | (length << 32) | (page << 9) | queue


def split_enqueue_word(word):
    return {
        "queue": word & 0x1FF,
        "page": (word >> 9) & 0x7FFFFF,
        "length": (word >> 32) & 0x3FFF,
        "color": (word >> 46) & 0x3,
    }


def queue_number(slice_index, port, queue):
    return (slice_index << 6) | (port << 4) | queue


@dataclass(frozen=True)
class Response:
    mark: int = 0
    color: int = 0
    length: int = 0
    page: int = 0

    @property
    def word(self):
        return (self.mark << 39) | (self.color << 37) | (self.length << 23) | self.page


EMPTY = Response()


@dataclass
class Run:
    index: int
    page: int
    color: int
    timestamp: int
    lengths: list
    popped: int = 0


@dataclass
class Refill:
    due: int
    index: int
    old: object


@dataclass
class Queue:
    runs: deque = field(default_factory=deque)
    kept: object = None
    open: bool = False
    refill: object = None
    poisoned: bool = False
    packets: int = 0
    bytes: int = 0

    @property
    def tail(self):
        if self.runs:
            return self.runs[-1]
        return self.kept


def saturating_add(value, amount):
    return min(value + amount, COUNT_MAX)


class Slice:
    def __init__(self, index, queues_per_port, merge_color):
        self.index = index
        self.queues_per_port = queues_per_port
        self.merge_color = merge_color
        self.queues = [Queue() for _ in range(QUEUE_SLOTS)]
        self.free = set(range(DESCRIPTORS))
        self.next_pointer = {}
        self.thresholds = [(1 << TIME_BITS) - 1] * PORTS
        self.poison_drops = 0
        self.exhaustions = 0
        self.ready = True
        self.skid = deque()
        self.armed = {}
        self.corrupted = {}
        self.written = {}
        self.events = []

    def in_range(self, local_queue):
        return (local_queue & 0xF) < self.queues_per_port

    def free_count(self):
        return len(self.free)

    def poisoned_ports(self):
        ports = 0
        for q, queue in enumerate(self.queues):
            if queue.poisoned:
                ports |= 1 << (q >> 4)
        return ports

    # memory writes and reads, for error injection

    def write_memory(self, memory, address, cycle):
        key = (memory, address)
        if memory in self.armed:
            self.corrupted[key] = self.armed.pop(memory)
        else:
            self.corrupted.pop(key, None)
        self.written[key] = cycle

    def read_memory(self, memory, address, cycle, forward_cycles=0):
        key = (memory, address)
        if key not in self.corrupted:
            return "clean"
        if forward_cycles and cycle - self.written.get(key, -forward_cycles - 1) <= forward_cycles:
            return "clean"
        return "double" if self.corrupted[key] else "single"

    def report(self, results):
        # one event a cycle, the first in memory order
        for memory, address, result in results:
            if result != "clean":
                self.events.append((result == "double", memory, address))
                break
        return any(result == "double" for _, _, result in results)

    def poison(self, local_queue):
        queue = self.queues[local_queue]
        queue.poisoned = True
        queue.refill = None

    # refills

    def post_refill(self, local_queue, index, old, cycle):
        self.queues[local_queue].refill = Refill(cycle + REFILL_DELAY, index, old)

    def seal_due(self, queue, cycle):
        refill = queue.refill
        return (refill is not None
                and refill.index == queue.tail.index
                and refill.due - REFILL_DELAY + SEAL_DELAY <= cycle)

    def finish_refill(self, local_queue, cycle):
        queue = self.queues[local_queue]
        refill = queue.refill
        queue.refill = None
        if refill.old is not None:
            result = self.read_memory(MEMORY_NEXT, refill.old.index, cycle)
            if self.report([(MEMORY_NEXT, refill.old.index >> 2, result)]):
                self.poison(local_queue)
                return
            self.free.add(refill.old.index)
            self.next_pointer.pop(refill.old.index, None)
            queue.kept = None
        head = queue.runs[0]
        if queue.runs[-1] is head:
            queue.open = False
        results = [(memory, head.index, self.read_memory(memory, head.index, cycle))
                   for memory in (MEMORY_DESCRIPTOR, MEMORY_LENGTH)]
        if self.report(results):
            self.poison(local_queue)
            return
        self.write_memory(MEMORY_HEAD, local_queue, cycle)

    def advance(self, cycle):
        for q, queue in enumerate(self.queues):
            if queue.refill is not None and queue.refill.due <= cycle:
                self.finish_refill(q, queue.refill.due)

    def can_progress(self):
        return (bool(self.skid) and self.ready) or any(queue.refill is not None for queue in self.queues)

    # enqueue

    def enqueue(self, local_queue, page, length, color, cycle):
        self.advance(cycle)
        queue = self.queues[local_queue]
        if queue.poisoned:
            self.poison_drops = saturating_add(self.poison_drops, 1)
            return "poison_drop"

        tail = queue.tail
        if queue.open:
            result = self.read_memory(MEMORY_TAIL, local_queue, cycle, TAIL_FORWARD_CYCLES)
            if self.report([(MEMORY_TAIL, local_queue, result)]):
                self.poison(local_queue)
                self.poison_drops = saturating_add(self.poison_drops, 1)
                return "poison_drop"

        merge = (queue.open
                 and not self.seal_due(queue, cycle)
                 and tail.page == page
                 and len(tail.lengths) < RUN_PACKETS
                 and (color == tail.color or not self.merge_color))
        if merge:
            tail.lengths.append(length)
            written = tail
        else:
            index = min(self.free)
            self.free.remove(index)
            written = Run(index, page, color, time_base(cycle), [length])
            if tail is not None:
                self.next_pointer[tail.index] = index
                self.write_memory(MEMORY_NEXT, tail.index, cycle)
            drained = not queue.runs and queue.kept is not None and queue.refill is None
            never_used = tail is None
            queue.runs.append(written)
            queue.open = True
            if never_used:
                self.post_refill(local_queue, index, None, cycle)
            elif drained:
                self.post_refill(local_queue, index, queue.kept, cycle)

        self.write_memory(MEMORY_DESCRIPTOR, written.index, cycle)
        self.write_memory(MEMORY_LENGTH, written.index, cycle)
        self.write_memory(MEMORY_TAIL, local_queue, cycle)
        queue.packets += 1
        queue.bytes += length
        return "stored"

    # dequeue

    def dequeue(self, local_queue, cycle):
        self.advance(cycle)
        queue = self.queues[local_queue]
        if queue.poisoned or not queue.runs:
            return EMPTY, cycle

        # a request that meets a pending refill waits for it
        if queue.refill is not None:
            cycle = max(cycle, queue.refill.due)
            self.finish_refill(local_queue, cycle)
            if queue.poisoned:
                return EMPTY, cycle

        result = self.read_memory(MEMORY_HEAD, local_queue, cycle, HEAD_FORWARD_CYCLES)
        if self.report([(MEMORY_HEAD, local_queue, result)]):
            self.poison(local_queue)
            return EMPTY, cycle

        head = queue.runs[0]
        length = head.lengths[head.popped]
        head.popped += 1
        port = local_queue >> 4
        mark = int(is_marked(time_base(cycle), head.timestamp, self.thresholds[port]))
        response = Response(mark, head.color, length, head.page)

        if head.popped < len(head.lengths):
            self.write_memory(MEMORY_HEAD, local_queue, cycle)
        else:
            queue.runs.popleft()
            queue.kept = head
            if queue.runs:
                self.post_refill(local_queue, queue.runs[0].index, head, cycle)

        queue.packets -= 1
        queue.bytes -= length
        return response, cycle

    # back-pressure

    def update_ready(self):
        ready = self.free_count() >= DESCRIPTOR_RESERVE
        if self.ready and not ready:
            self.exhaustions = saturating_add(self.exhaustions, 1)
        self.ready = ready

    # registers, word address in the window

    def read_register(self, word):
        if word < PORTS:
            return OKAY, self.thresholds[word]
        if word == 0x04:
            return OKAY, self.poison_drops
        if word == 0x05:
            return OKAY, self.exhaustions
        if word == 0x06:
            return OKAY, self.free_count()
        if word in (0x08, 0x09):
            base = 32 * (word - 0x08)
            value = 0
            for bit in range(32):
                if self.queues[base + bit].poisoned:
                    value |= 1 << bit
            return OKAY, value
        if 0x40 <= word < 0x80:
            q = word - 0x40
            return OKAY, self.queues[q].packets if self.in_range(q) else 0
        if 0x80 <= word < 0xC0:
            q = word - 0x80
            return OKAY, self.queues[q].bytes if self.in_range(q) else 0
        return SLVERR, 0

    def write_register(self, word, data):
        status, _ = self.read_register(word)
        if status != OKAY:
            return status
        if word < PORTS:
            self.thresholds[word] = data & ((1 << TIME_BITS) - 1)
        elif word == 0x04:
            self.poison_drops = 0
        elif word == 0x05:
            self.exhaustions = 0
        return OKAY


class QueueManager:
    def __init__(self, queues_per_port=16, merge_color=False):
        if not 8 <= queues_per_port <= 16:
            raise ValueError("QUEUES_PER_PORT lies in 8 to 16")
        self.queues_per_port = queues_per_port
        self.merge_color = merge_color
        self.core_in_reset = False
        self.reset_core()

    def reset_core(self):
        self.cycle = 0
        self.slices = [Slice(s, self.queues_per_port, self.merge_color) for s in range(SLICES)]
        self.enq_ready = True
        self.enq_range_drops = 0
        self.deq_range_requests = 0
        self.ecc_corrected = 0
        self.ecc_uncorrected = 0
        self.ecc_first = 0
        self.ecc_inject_setting = 0

    def assert_core_reset(self):
        self.core_in_reset = True

    def release_core_reset(self):
        self.core_in_reset = False
        self.reset_core()

    def reset_cfg(self):
        # the register file keeps its values, only accesses in flight are lost
        pass

    # enqueue through the skid fifos

    def in_range(self, queue):
        return (queue & 0xF) < self.queues_per_port

    def enqueue(self, queue, page, length, color=0):
        if self.core_in_reset or not self.enq_ready:
            raise RuntimeError("enqueue offered while enq_ready is low")
        if not self.in_range(queue):
            self.enq_range_drops = saturating_add(self.enq_range_drops, 1)
            return "range_drop"
        self.slices[queue >> 6].skid.append((queue & 0x3F, page, length, color))
        return "accepted"

    def enqueue_lanes(self, words):
        return [self.enqueue(**split_enqueue_word(word)) for word in words]

    def step(self, cycles=1):
        end = self.cycle + cycles
        while self.cycle < end:
            for slice_ in self.slices:
                slice_.advance(self.cycle)
                if slice_.skid and slice_.ready:
                    local_queue, page, length, color = slice_.skid.popleft()
                    slice_.enqueue(local_queue, page, length, color, self.cycle)
                slice_.update_ready()
                self.collect_events(slice_)
            self.update_enq_ready()
            self.cycle += 1

            # nothing can change until the next request, so time jumps ahead
            if not any(slice_.can_progress() for slice_ in self.slices):
                self.cycle = max(self.cycle, end)

    def settle(self):
        while any(slice_.can_progress() for slice_ in self.slices):
            self.step()

    def update_enq_ready(self):
        need = 8 if self.enq_ready else 4
        self.enq_ready = all(SKID_DEPTH - len(slice_.skid) >= need for slice_ in self.slices)

    # dequeue

    def dequeue(self, slice_index, local_queue):
        if self.core_in_reset:
            raise RuntimeError("request offered while the core is in reset")
        if not self.in_range(local_queue):
            self.deq_range_requests = saturating_add(self.deq_range_requests, 1)
            return EMPTY
        slice_ = self.slices[slice_index]
        response, _ = slice_.dequeue(local_queue, self.cycle)
        self.collect_events(slice_)
        return response

    # occupancy

    def occupancy(self, slice_index, port):
        slice_ = self.slices[slice_index]
        queues = slice_.queues[16 * port:16 * port + 16]
        # an accepted enqueue counts from its handshake, also while it waits in the skid fifo
        waiting = [length for local_queue, _, length, _ in slice_.skid if local_queue >> 4 == port]
        packets = min(sum(queue.packets for queue in queues) + len(waiting), PACKETS_POISONED)
        stored_bytes = sum(queue.bytes for queue in queues) + sum(waiting)
        if any(queue.poisoned for queue in queues):
            packets = PACKETS_POISONED
        return packets, stored_bytes

    def occupancy_word(self, slice_index, port):
        packets, stored_bytes = self.occupancy(slice_index, port)
        return (port << 38) | (packets << 24) | stored_bytes

    # error log

    def collect_events(self, slice_):
        for double, memory, address in slice_.events:
            if double:
                self.ecc_uncorrected = saturating_add(self.ecc_uncorrected, 1)
            else:
                self.ecc_corrected = saturating_add(self.ecc_corrected, 1)
            if not self.ecc_first >> 31:
                self.ecc_first = ((1 << 31) | (int(double) << 30) | (slice_.index << 24)
                                  | (memory << 16) | address)
        slice_.events.clear()

    # registers

    def read(self, address):
        return self.access(address, None)

    def write(self, address, data, strobe=0xF):
        status, _ = self.access(address, data, strobe)
        return status

    def access(self, address, data, strobe=0xF):
        word = (address & 0xFFFF) >> 2
        writing = data is not None
        if writing and strobe != 0xF:
            return SLVERR, 0
        if word == 0:
            return OKAY, IDENTITY
        if word == 1:
            return OKAY, (self.queues_per_port << 8) | int(not self.core_in_reset)
        slice_window = (word >> 12) == 0 and (word >> 10) & 0x3 in (1, 2)
        if not (4 <= word <= 9 or slice_window):
            return SLVERR, 0
        if self.core_in_reset:
            return SLVERR, 0
        if slice_window:
            slice_ = self.slices[((word >> 11) & 1) << 2 | ((word >> 8) & 0x3)]
            inner = word & 0xFF
            if writing:
                return slice_.write_register(inner, data), 0
            return slice_.read_register(inner)
        return OKAY, self.top_register(word, data)

    def top_register(self, word, data):
        values = {
            4: self.ecc_inject_setting,
            5: self.ecc_corrected,
            6: self.ecc_uncorrected,
            7: self.ecc_first,
            8: self.enq_range_drops,
            9: self.deq_range_requests,
        }
        if data is None:
            return values[word]
        if word == 4:
            self.ecc_inject_setting = data & 0x7F
            if data >> 31:
                memory = data & 0x7
                slice_ = self.slices[(data >> 4) & 0x7]
                slice_.armed[memory] = bool((data >> 3) & 1)
        elif word == 5:
            self.ecc_corrected = 0
        elif word == 6:
            self.ecc_uncorrected = 0
        elif word == 7:
            self.ecc_first = 0
        elif word == 8:
            self.enq_range_drops = 0
        elif word == 9:
            self.deq_range_requests = 0
        return 0
