from dataclasses import dataclass, field

QUEUE_PAIRS = 44
TAGS = 256
SLOTS = 4
BACKENDS = 8
SIDE_BUFFER = 4
ENTRY_BYTES = 64
AER_OPCODE = 0x0C

# event codes
INVALID_DOORBELL_REGISTER = 1
INVALID_DOORBELL_VALUE = 2
SQ_DRAINED = 3
CQ_DRAINED = 4
READ_ERROR = 5
TAG_NOT_OUTSTANDING = 6
CONFIG_REFUSED = 7
INVALID_PACKET = 8
NO_OPEN_READ = 9

# return link packet types
RET_COMPLETION = 1
RET_SQ_BASE = 2
RET_SQ_ATTRIBUTES = 3
RET_CQ_BASE = 4
RET_CQ_ATTRIBUTES = 5
RET_QUEUE_CONTROL = 6
RET_ARBITRATION = 7
RET_COALESCING = 8
RET_SETTINGS = 10

URGENT, HIGH, MEDIUM, LOW = 0, 1, 2, 3

OFF, ON, DRAINING = "off", "on", "draining"


@dataclass
class SubmissionQueue:
    base: int = 0
    qsize: int = 0
    cq: int = 0
    cls: int = URGENT
    state: str = OFF
    stopped: bool = False
    tail: int = 0
    fetch: int = 0
    head: int = 0
    slots: list = field(default_factory=list)
    read: dict = None
    outstanding: int = 0

    @property
    def size(self):
        return self.qsize + 1


@dataclass
class CompletionQueue:
    base: int = 0
    qsize: int = 0
    vector: int = 0
    interrupts: bool = False
    state: str = OFF
    head: int = 0
    tail: int = 0
    phase: int = 1
    free: int = 0

    @property
    def size(self):
        return self.qsize + 1


@dataclass
class Vector:
    address: int = 0
    data: int = 0
    masked: bool = True
    pending: bool = False
    count: int = 0
    timer_start: int = None


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class Engine:
    def __init__(self):
        self.vectors = [Vector() for _ in range(QUEUE_PAIRS)]
        self.sqs = [SubmissionQueue() for _ in range(QUEUE_PAIRS)]
        self.cqs = [CompletionQueue() for _ in range(QUEUE_PAIRS)]
        self.reset()

    def reset(self):
        # context and MSI-X table survive, queue state and settings do not
        for sq in self.sqs:
            sq.state, sq.stopped, sq.read, sq.outstanding = OFF, False, None, 0
        for cq in self.cqs:
            cq.state = OFF
        for vector in self.vectors:
            vector.masked, vector.pending = True, False
            vector.count, vector.timer_start = 0, None
        self.tags = {}
        self.credits = [0] * BACKENDS
        self.side_buffer = []
        self.weights = [0, 0, 0]
        self.round = [1, 1, 1]
        self.threshold, self.time, self.tick = 0, 0, 90000
        self.dstrd, self.mrrs_bytes, self.function_mask = 0, 256, False
        self.last_fetch = QUEUE_PAIRS - 1
        self.last_in_class = [QUEUE_PAIRS - 1] * 4
        self.last_backend = BACKENDS - 1
        self.cycle = 0
        self.events = []
        self.outbound = []

    # doorbells and MSI-X table
    def mmio_write(self, offset, value):
        stride = 4 << self.dstrd
        if 0x1000 <= offset < 0x2000:
            index, rest = divmod(offset - 0x1000, stride)
            queue = index // 2
            if rest or queue >= QUEUE_PAIRS:
                return self._event(INVALID_DOORBELL_REGISTER, field_of(offset, 11, 2))
            if index % 2 == 0:
                self._tail_doorbell(queue, value & 0xFFF, index, offset)
            else:
                self._head_doorbell(queue, value & 0xFFF, index, offset)
        elif 0x2000 <= offset < 0x2000 + 16 * QUEUE_PAIRS and offset % 4 == 0:
            self._msix_write((offset - 0x2000) // 16, (offset % 16) // 4, value)
        else:
            self._event(INVALID_DOORBELL_REGISTER, field_of(offset, 11, 2))

    def _tail_doorbell(self, queue, value, index, offset):
        sq = self.sqs[queue]
        if sq.state != ON:
            return self._event(INVALID_DOORBELL_REGISTER, field_of(offset, 11, 2))
        if value > sq.qsize:
            return self._event(INVALID_DOORBELL_VALUE, index)
        sq.tail = value

    def _head_doorbell(self, queue, value, index, offset):
        cq = self.cqs[queue]
        if cq.state != ON:
            return self._event(INVALID_DOORBELL_REGISTER, field_of(offset, 11, 2))
        released = (value - cq.head) % cq.size
        if value > cq.qsize or released > (cq.tail - cq.head) % cq.size:
            return self._event(INVALID_DOORBELL_VALUE, index)
        cq.head = value
        cq.free += released
        self._post_side_buffer()

    def _msix_write(self, number, dword, value):
        vector = self.vectors[number]
        if dword == 0:
            vector.address = (vector.address & ~0xFFFFFFFF) | (value & 0xFFFFFFFC)
        elif dword == 1:
            vector.address = (vector.address & 0xFFFFFFFF) | (value << 32)
        elif dword == 2:
            vector.data = value
        else:
            vector.masked = bool(value & 1)
            self._send_pending(number)

    # fetch
    def fetch(self):
        """Issue one entry read, chosen by round robin in queue order."""
        for step in range(1, QUEUE_PAIRS + 1):
            queue = (self.last_fetch + step) % QUEUE_PAIRS
            sq = self.sqs[queue]
            free = SLOTS - self._held(sq)
            if sq.state != ON or sq.stopped or sq.read or sq.fetch == sq.tail or free < 2:
                continue
            address = sq.base + ENTRY_BYTES * sq.fetch
            count = min(SLOTS, free,
                        (sq.tail - sq.fetch) % sq.size,
                        sq.size - sq.fetch,
                        (4096 - address % 4096) // ENTRY_BYTES,
                        self.mrrs_bytes // ENTRY_BYTES)
            sq.read = {"first": sq.fetch, "bytes": count * ENTRY_BYTES, "received": 0}
            sq.fetch = (sq.fetch + count) % sq.size
            self.last_fetch = queue
            request = ("read", queue, address, count)
            self.outbound.append(request)
            return request
        return None

    def _held(self, sq):
        return len(sq.slots) + (sq.read["bytes"] // ENTRY_BYTES - sq.read["received"] if sq.read else 0)

    def read_completion(self, tag, status=0, byte_count=None, entries=()):
        """Deliver one completion of an entry read: whole 64-byte entries, or an error status."""
        sq = self.sqs[tag] if tag < QUEUE_PAIRS else None
        if sq is None or sq.read is None:
            return self._event(NO_OPEN_READ, tag)
        read = sq.read
        if status:
            owed = read["bytes"] // ENTRY_BYTES - read["received"]
            sq.fetch = (sq.fetch - owed) % sq.size
            sq.read = None
            if sq.state == ON:
                sq.stopped = True
            self._event(READ_ERROR, tag | status << 8)
            return self._check_drain(tag)
        if byte_count is None:
            byte_count = read["bytes"] - read["received"] * ENTRY_BYTES
        assert read["bytes"] - byte_count == read["received"] * ENTRY_BYTES, "completion out of address order"
        for entry in entries:
            if sq.state == ON:
                sq.slots.append(bytes(entry))
            read["received"] += 1
        if read["received"] * ENTRY_BYTES == read["bytes"]:
            sq.read = None
            self._check_drain(tag)

    # arbitration and dispatch
    def add_credit(self, backend, count=1):
        self.credits[backend] += count

    def _eligible(self, queue):
        sq = self.sqs[queue]
        if sq.state != ON or not sq.slots:
            return False
        return self.cqs[sq.cq].state == ON and self.cqs[sq.cq].free > 0

    def _pick_in_class(self, cls):
        for step in range(1, QUEUE_PAIRS + 1):
            queue = (self.last_in_class[cls] + step) % QUEUE_PAIRS
            if queue and self.sqs[queue].cls == cls and self._eligible(queue):
                return queue
        return None

    def _arbitrate(self):
        if self._eligible(0):
            return 0
        queue = self._pick_in_class(URGENT)
        if queue is not None:
            self.last_in_class[URGENT] = queue
            return queue
        for attempt in range(2):
            for index, cls in enumerate((HIGH, MEDIUM, LOW)):
                if self.round[index] == 0:
                    continue
                queue = self._pick_in_class(cls)
                if queue is not None:
                    self.round[index] -= 1
                    self.last_in_class[cls] = queue
                    return queue
            self.round = [weight + 1 for weight in self.weights]
        return None

    def grant(self):
        """Dispatch one command, or return None when nothing can be granted."""
        free_tags = [tag for tag in range(TAGS) if tag not in self.tags]
        backends = [(self.last_backend + step) % BACKENDS for step in range(1, BACKENDS + 1)]
        backends = [backend for backend in backends if self.credits[backend] > 0]
        if not free_tags or not backends:
            return None
        queue = self._arbitrate()
        if queue is None:
            return None
        sq, tag, backend = self.sqs[queue], free_tags[0], backends[0]
        entry = bytearray(sq.slots.pop(0))
        cid = int.from_bytes(entry[2:4], "little")
        aer = queue == 0 and entry[0] == AER_OPCODE
        entry[2:4] = bytes([tag, 0])
        self.tags[tag] = {"sq": queue, "cq": sq.cq, "cid": cid, "aer": aer}
        if not aer:
            self.cqs[sq.cq].free -= 1
        sq.head = (sq.head + 1) % sq.size
        sq.outstanding += 1
        self.credits[backend] -= 1
        self.last_backend = backend
        return backend, tag, queue, bytes(entry)

    # completions
    def backend_completion(self, tag, status=0, dword0=0):
        command = self.tags.pop(tag, None)
        if command is None:
            return self._event(TAG_NOT_OUTSTANDING, tag)
        self.sqs[command["sq"]].outstanding -= 1
        command.update(status=status, dword0=dword0)
        if command["aer"]:
            self.side_buffer.append(command)
            self._post_side_buffer()
        else:
            self._post(command)
        self._check_drain(command["sq"])

    def _post_side_buffer(self):
        admin = self.cqs[0]
        while self.side_buffer and admin.free > 0:
            admin.free -= 1
            self._post(self.side_buffer.pop(0))

    def _post(self, command):
        cq = self.cqs[command["cq"]]
        sq = self.sqs[command["sq"]]
        dword2 = sq.head | command["sq"] << 16
        dword3 = command["cid"] | cq.phase << 16 | command["status"] << 17
        entry = b"".join(word.to_bytes(4, "little") for word in (command["dword0"], 0, dword2, dword3))
        self.outbound.append(("entry", command["cq"], cq.base + 16 * cq.tail, entry))
        cq.tail = (cq.tail + 1) % cq.size
        if cq.tail == 0:
            cq.phase ^= 1
        if cq.interrupts:
            self._count(command["cq"], cq.vector)
        self._check_cq_drain(command["cq"])

    # coalescing and MSI-X
    def _count(self, queue, number):
        vector = self.vectors[number]
        vector.count += 1
        if vector.timer_start is None:
            vector.timer_start = self.cycle
        if queue == 0 or vector.count >= self.threshold + 1:
            self._interrupt(number)

    def advance(self, cycles):
        """Run the coalescing timers for a number of clock cycles."""
        tick = max(self.tick, 1)
        for _ in range(cycles):
            self.cycle += 1
            if self.cycle % tick or not self.time:
                continue
            for number, vector in enumerate(self.vectors):
                if vector.timer_start is not None:
                    ticks = self.cycle // tick - vector.timer_start // tick
                    if ticks >= self.time:
                        self._interrupt(number)

    def _interrupt(self, number):
        vector = self.vectors[number]
        vector.count, vector.timer_start = 0, None
        vector.pending = True
        self._send_pending(number)

    def _send_pending(self, number):
        vector = self.vectors[number]
        if vector.pending and not vector.masked and not self.function_mask:
            vector.pending = False
            self.outbound.append(("msix", number, vector.address, vector.data))

    # configuration packets on the return link
    def return_packet(self, packet):
        kind = field_of(packet, 63, 60)
        queue = field_of(packet, 57, 52)
        if kind == RET_COMPLETION:
            return self.backend_completion(field_of(packet, 55, 48), field_of(packet, 47, 33), field_of(packet, 31, 0))
        if kind in (RET_SQ_BASE, RET_SQ_ATTRIBUTES, RET_CQ_BASE, RET_CQ_ATTRIBUTES, RET_QUEUE_CONTROL) and queue >= QUEUE_PAIRS:
            return self._event(CONFIG_REFUSED, queue | kind << 8)
        if kind in (RET_SQ_BASE, RET_SQ_ATTRIBUTES):
            sq = self.sqs[queue]
            if sq.state != OFF:
                return self._event(CONFIG_REFUSED, queue | kind << 8)
            if kind == RET_SQ_BASE:
                sq.base = field_of(packet, 51, 0) << 12
            else:
                sq.qsize, sq.cq, sq.cls = field_of(packet, 11, 0), field_of(packet, 17, 12), field_of(packet, 19, 18)
        elif kind in (RET_CQ_BASE, RET_CQ_ATTRIBUTES):
            cq = self.cqs[queue]
            if cq.state != OFF:
                return self._event(CONFIG_REFUSED, queue | kind << 8)
            if kind == RET_CQ_BASE:
                cq.base = field_of(packet, 51, 0) << 12
            else:
                cq.qsize, cq.vector, cq.interrupts = field_of(packet, 11, 0), field_of(packet, 17, 12), bool(packet >> 18 & 1)
        elif kind == RET_QUEUE_CONTROL:
            self._queue_control(queue, bool(packet & 2), bool(packet & 1))
        elif kind == RET_ARBITRATION:
            self.weights = [field_of(packet, 7, 0), field_of(packet, 15, 8), field_of(packet, 23, 16)]
        elif kind == RET_COALESCING:
            self.threshold, self.time, self.tick = field_of(packet, 7, 0), field_of(packet, 15, 8), field_of(packet, 32, 16)
        elif kind == RET_SETTINGS:
            self.dstrd = field_of(packet, 1, 0)
            self.mrrs_bytes = 128 if field_of(packet, 4, 2) == 0 else 256
            self.function_mask = bool(packet >> 6 & 1)
            for number in range(QUEUE_PAIRS):
                self._send_pending(number)
        else:
            self._event(INVALID_PACKET, kind << 8)

    def _queue_control(self, queue, is_cq, enable):
        refused = lambda: self._event(CONFIG_REFUSED, queue | RET_QUEUE_CONTROL << 8)
        if is_cq:
            cq = self.cqs[queue]
            bound = any(sq.state != OFF and sq.cq == queue for sq in self.sqs)
            if enable and cq.state == OFF:
                cq.state, cq.head, cq.tail, cq.phase, cq.free = ON, 0, 0, 1, cq.qsize
            elif not enable and cq.state == ON and not bound:
                cq.state = DRAINING
                self._check_cq_drain(queue)
            else:
                refused()
        else:
            sq = self.sqs[queue]
            if enable and sq.state == OFF and self.cqs[sq.cq].state == ON:
                sq.state, sq.stopped, sq.tail, sq.fetch, sq.head, sq.slots = ON, False, 0, 0, 0, []
            elif not enable and sq.state == ON:
                sq.state, sq.slots = DRAINING, []
                self._check_drain(queue)
            else:
                refused()

    def _check_drain(self, queue):
        sq = self.sqs[queue]
        if sq.state == DRAINING and sq.read is None and sq.outstanding == 0:
            sq.state = OFF
            self._event(SQ_DRAINED, queue)

    def _check_cq_drain(self, queue):
        cq = self.cqs[queue]
        reserved = cq.qsize - cq.free - (cq.tail - cq.head) % cq.size
        waiting = any(command["cq"] == queue for command in self.side_buffer)
        if cq.state == DRAINING and reserved == 0 and not waiting:
            cq.state = OFF
            self._event(CQ_DRAINED, queue)

    def _event(self, code, detail):
        self.events.append((code, detail & 0xFFF))
