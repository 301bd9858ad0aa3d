import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import nqe_model as m  # noqa: E402


def packet(kind, queue=0, low=0):
    return kind << 60 | queue << 52 | low


def create_pair(engine, queue, qsize=15, cq_qsize=15, cls=m.URGENT, cq=None, vector=None, interrupts=True):
    cq = queue if cq is None else cq
    if engine.cqs[cq].state == m.OFF:
        engine.return_packet(packet(m.RET_CQ_BASE, cq, 0x100 + cq))
        vector = cq if vector is None else vector
        engine.return_packet(packet(m.RET_CQ_ATTRIBUTES, cq, cq_qsize | vector << 12 | int(interrupts) << 18))
        engine.return_packet(packet(m.RET_QUEUE_CONTROL, cq, 0b11))
    engine.return_packet(packet(m.RET_SQ_BASE, queue, 0x200 + queue))
    engine.return_packet(packet(m.RET_SQ_ATTRIBUTES, queue, qsize | cq << 12 | cls << 18))
    engine.return_packet(packet(m.RET_QUEUE_CONTROL, queue, 0b01))


def command(queue, index, opcode=0x02):
    cid = 0x100 * queue + index
    return bytes([opcode, 0]) + cid.to_bytes(2, "little") + bytes([queue, index]) + bytes(58)


def tail_doorbell(engine, queue, value):
    engine.mmio_write(0x1000 + 2 * queue * 4, value)


def head_doorbell(engine, queue, value):
    engine.mmio_write(0x1000 + (2 * queue + 1) * 4, value)


def submit(engine, queue, first, count, opcode=0x02):
    """Ring the tail, fetch and deliver the entries in one completion each."""
    sq = engine.sqs[queue]
    tail_doorbell(engine, queue, (first + count) % sq.size)
    index = first
    while (index - first) % sq.size < count:
        request = engine.fetch()
        assert request and request[1] == queue
        n = request[3]
        engine.read_completion(queue, entries=[command(queue, (index + k) % sq.size, opcode) for k in range(n)])
        index += n


def run_command(engine, queue, status=0):
    backend, tag, granted, entry = engine.grant()
    assert granted == queue
    engine.backend_completion(tag, status, dword0=0xABCD0000 | tag)
    return entry


def entries(engine, cq=None):
    return [packet for packet in engine.outbound if packet[0] == "entry" and (cq is None or packet[1] == cq)]


def decode(entry):
    words = [int.from_bytes(entry[3][4 * k:4 * k + 4], "little") for k in range(4)]
    return {"dword0": words[0], "sqhd": words[2] & 0xFFFF, "sqid": words[2] >> 16,
            "cid": words[3] & 0xFFFF, "phase": words[3] >> 16 & 1, "status": words[3] >> 17}


@pytest.fixture
def engine():
    engine = m.Engine()
    engine.add_credit(0, 15)
    return engine


def test_tail_doorbell_checked_before_write(engine):
    create_pair(engine, 1, qsize=7)
    tail_doorbell(engine, 1, 8)
    assert engine.sqs[1].tail == 0
    assert engine.events == [(m.INVALID_DOORBELL_VALUE, 2)]
    tail_doorbell(engine, 2, 1)
    assert engine.events[-1] == (m.INVALID_DOORBELL_REGISTER, 4)


def test_fetch_limits(engine):
    create_pair(engine, 1, qsize=127)
    sq = engine.sqs[1]

    # end of a 4 KiB page: fetch index 62 of a page-aligned base
    sq.tail, sq.fetch, sq.head = 70, 62, 62
    assert engine.fetch()[3] == 2
    sq.read, sq.fetch, sq.head = None, 126, 126
    sq.tail = 3
    assert engine.fetch()[3] == 2

    # Max Read Request Size of 128 bytes
    engine.return_packet(packet(m.RET_SETTINGS, 0, 0))
    sq.read, sq.fetch, sq.head, sq.tail = None, 0, 0, 9
    assert engine.fetch()[3] == 2


def test_fetch_needs_two_free_slots(engine):
    create_pair(engine, 1)
    tail_doorbell(engine, 1, 5)
    assert engine.fetch()[3] == 4
    engine.read_completion(1, entries=[command(1, k) for k in range(4)])
    assert engine.fetch() is None
    run_command(engine, 1)
    assert engine.fetch() is None
    run_command(engine, 1)
    assert engine.fetch()[3] == 1


def test_split_completion_lands_by_byte_count(engine):
    create_pair(engine, 1)
    tail_doorbell(engine, 1, 3)
    engine.fetch()
    engine.read_completion(1, byte_count=192, entries=[command(1, 0)])
    engine.read_completion(1, byte_count=128, entries=[command(1, 1), command(1, 2)])
    assert engine.sqs[1].read is None
    cids = [int.from_bytes(command(1, k)[2:4], "little") for k in range(3)]
    granted = [engine.grant() for _ in range(3)]
    assert [entry[4:6] for _, _, _, entry in granted] == [bytes([1, k]) for k in range(3)]
    assert [engine.tags[tag]["cid"] for _, tag, _, _ in granted] == cids
    assert all(entry[2:4] == bytes([tag, 0]) for _, tag, _, entry in granted)


def test_phase_inverts_on_wrap_and_sqhd(engine):
    create_pair(engine, 1, qsize=3, cq_qsize=1)
    for index in range(4):
        submit(engine, 1, index, 1)
        run_command(engine, 1)
        head_doorbell(engine, 1, (index + 1) % 2)
    fields = [decode(entry) for entry in entries(engine, 1)]
    assert [f["phase"] for f in fields] == [1, 1, 0, 0]
    assert [f["sqhd"] for f in fields] == [1, 2, 3, 0]
    assert all(f["sqid"] == 1 for f in fields)


def test_full_cq_holds_grants(engine):
    create_pair(engine, 1, cq_qsize=2)
    submit(engine, 1, 0, 3)
    run_command(engine, 1)
    run_command(engine, 1)
    assert engine.cqs[1].free == 0
    assert engine.grant() is None
    head_doorbell(engine, 1, 3)
    assert engine.events[-1] == (m.INVALID_DOORBELL_VALUE, 3)
    head_doorbell(engine, 1, 1)
    assert engine.cqs[1].free == 1
    assert engine.grant() is not None


def test_arbitration_order(engine):
    engine.return_packet(packet(m.RET_ARBITRATION, 0, 1 | 0 << 8 | 0 << 16))
    create_pair(engine, 0)
    classes = {1: m.URGENT, 2: m.HIGH, 3: m.HIGH, 4: m.MEDIUM, 5: m.LOW}
    for queue, cls in classes.items():
        create_pair(engine, queue, cls=cls)
    for queue in [0, 1, 2, 3, 4, 5]:
        submit(engine, queue, 0, 3 if queue != 0 else 1)
    order = [engine.grant()[2] for _ in range(10)]
    assert order[:4] == [0, 1, 1, 1]

    # the first round uses the reset weights, the second HPW = 1
    assert order[4:] == [2, 4, 5, 3, 2, 4]


def test_backend_round_robin_and_credits(engine):
    engine.add_credit(3, 1)
    create_pair(engine, 1)
    submit(engine, 1, 0, 4)
    backends = [engine.grant()[0] for _ in range(3)]
    assert backends == [0, 3, 0]
    engine.credits[0] = 0
    assert engine.grant() is None


def test_coalescing_threshold_timer_and_admin(engine):
    engine.return_packet(packet(m.RET_COALESCING, 0, 2 | 3 << 8 | 10 << 16))
    create_pair(engine, 0)
    create_pair(engine, 1)
    for vector in (0, 1):
        engine.mmio_write(0x2000 + 16 * vector + 12, 0)
    submit(engine, 0, 0, 1)
    run_command(engine, 0)
    assert [p[1] for p in engine.outbound if p[0] == "msix"] == [0]

    submit(engine, 1, 0, 4)
    for _ in range(3):
        run_command(engine, 1)
    assert [p[1] for p in engine.outbound if p[0] == "msix"] == [0, 1]

    run_command(engine, 1)
    engine.advance(19)
    assert len([p for p in engine.outbound if p[0] == "msix"]) == 2
    engine.advance(11)
    assert [p[1] for p in engine.outbound if p[0] == "msix"] == [0, 1, 1]


def test_mask_sets_pending_and_unmask_sends(engine):
    create_pair(engine, 0)
    submit(engine, 0, 0, 1)
    run_command(engine, 0)
    assert engine.vectors[0].pending
    assert not [p for p in engine.outbound if p[0] == "msix"]
    engine.mmio_write(0x2000, 0xFEE00003)
    engine.mmio_write(0x2000 + 8, 0x41)
    engine.mmio_write(0x2000 + 12, 0)
    assert engine.outbound[-1] == ("msix", 0, 0xFEE00000, 0x41)
    assert not engine.vectors[0].pending


def test_read_error_stops_queue_until_disable(engine):
    create_pair(engine, 1)
    tail_doorbell(engine, 1, 4)
    engine.fetch()
    engine.read_completion(1, byte_count=256, entries=[command(1, 0)])
    engine.read_completion(1, status=4)
    assert engine.events[-1] == (m.READ_ERROR, 1 | 4 << 8)
    assert engine.sqs[1].fetch == 1
    assert engine.fetch() is None
    backend, tag, queue, entry = engine.grant()
    engine.return_packet(packet(m.RET_QUEUE_CONTROL, 1, 0))
    assert engine.sqs[1].state == m.DRAINING
    engine.backend_completion(tag)
    assert engine.events[-1] == (m.SQ_DRAINED, 1)


def test_disable_with_work_outstanding_and_refusals(engine):
    create_pair(engine, 1)
    tail_doorbell(engine, 1, 5)
    engine.fetch()
    engine.read_completion(1, byte_count=256, entries=[command(1, 0)])
    _, tag, _, _ = engine.grant()
    engine.return_packet(packet(m.RET_QUEUE_CONTROL, 1, 0))
    engine.return_packet(packet(m.RET_SQ_ATTRIBUTES, 1, 7 | 1 << 12))
    engine.return_packet(packet(m.RET_QUEUE_CONTROL, 1, 1))
    engine.return_packet(packet(m.RET_QUEUE_CONTROL, 1, 0b10))
    refused = (m.CONFIG_REFUSED, 1 | m.RET_QUEUE_CONTROL << 8)
    assert engine.events == [(m.CONFIG_REFUSED, 1 | m.RET_SQ_ATTRIBUTES << 8), refused, refused]

    engine.read_completion(1, byte_count=192, entries=[command(1, k) for k in (1, 2, 3)])
    assert engine.sqs[1].slots == [] and engine.sqs[1].state == m.DRAINING
    engine.backend_completion(tag)
    assert engine.events[-1] == (m.SQ_DRAINED, 1)
    engine.return_packet(packet(m.RET_QUEUE_CONTROL, 1, 0b10))
    assert engine.events[-1] == (m.CQ_DRAINED, 1)


def test_aer_returns_slot_and_waits_in_side_buffer(engine):
    create_pair(engine, 0, qsize=7, cq_qsize=1)
    submit(engine, 0, 0, 1, opcode=m.AER_OPCODE)
    _, aer_tag, _, _ = engine.grant()
    assert engine.cqs[0].free == 1
    submit(engine, 0, 1, 1)
    run_command(engine, 0)
    engine.backend_completion(aer_tag, dword0=0x0101)
    assert len(entries(engine, 0)) == 1 and len(engine.side_buffer) == 1
    head_doorbell(engine, 0, 1)
    assert len(entries(engine, 0)) == 2 and not engine.side_buffer
    assert decode(entries(engine, 0)[-1])["dword0"] == 0x0101


def test_reset_drops_reads_and_tags(engine):
    create_pair(engine, 1)
    submit(engine, 1, 0, 2)
    _, tag, _, _ = engine.grant()
    tail_doorbell(engine, 1, 3)
    engine.fetch()
    engine.reset()
    engine.read_completion(1, entries=[command(1, 2)])
    engine.backend_completion(tag)
    assert engine.events == [(m.NO_OPEN_READ, 1), (m.TAG_NOT_OUTSTANDING, tag)]
    assert engine.vectors[1].masked and engine.sqs[1].base == 0x201000


def test_planted_phase_fault_is_caught(engine, monkeypatch):
    original = m.Engine._post

    def post_without_wrap(self, command):
        cq = self.cqs[command["cq"]]
        phase = cq.phase
        original(self, command)
        cq.phase = phase

    monkeypatch.setattr(m.Engine, "_post", post_without_wrap)
    with pytest.raises(AssertionError):
        test_phase_inverts_on_wrap_and_sqhd(engine)
