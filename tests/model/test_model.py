"""Reference model cases that the bench scenarios are built on."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from rpb_model import (DUPLICATE, MALFORMED, OUT_OF_WINDOW, PLACED, Descriptor,
                       Model, Packet)

ONLY = 0x10
FIRST = 0x0D
LAST = 0x0F


def beats(count, label="x"):
    return [f"{label}{i}" for i in range(count)]


def two_reads():
    model = Model()
    model.descriptor(Descriptor(tag=1, qp=3, psn=100, length=2048, pmtu_code=2))
    model.descriptor(Descriptor(tag=2, qp=3, psn=200, length=600, pmtu_code=1))
    return model


def test_descriptor_round_trip():
    descriptor = Descriptor(tag=0xABC, qp=0x12, psn=0x345678, length=16384, pmtu_code=4)
    assert Descriptor.unpack(descriptor.pack()) == descriptor


def test_placement_addresses():
    model = two_reads()
    first, second = model.reads[0], model.reads[1]
    assert first.chain == [0x00, 0x20, 0x40, 0x60]
    assert second.chain == [0x80, 0xA0]
    assert model.start_bank == 6

    result = model.packet(Packet(qp=3, psn=201, opcode=LAST, data=beats(2)))
    assert result.outcome == PLACED
    assert (result.read_id, result.index) == (1, 1)
    assert result.writes == [(5, 0), (5, 1)]

    result = model.packet(Packet(qp=3, psn=101, opcode=LAST, data=beats(16)))
    assert result.writes == [(2, row) for row in range(8)] + [(3, row) for row in range(8)]


def test_next_read_takes_lowest_free_index():
    model = two_reads()
    model.descriptor(Descriptor(tag=3, qp=4, psn=0, length=1536, pmtu_code=4))
    assert model.reads[2].chain == [0xC0, 0xE0, 0x01]


def test_duplicate_is_dropped():
    model = two_reads()
    assert model.packet(Packet(3, 100, FIRST, beats(16, "a"))).outcome == PLACED
    result = model.packet(Packet(3, 100, FIRST, beats(16, "b")))
    assert result.outcome == DUPLICATE
    assert result.writes == []
    assert model.counters["PKT_DUPLICATE"] == 1
    assert model.expected_beats(0)[0].data == "a0"


def test_out_of_window():
    model = two_reads()
    assert model.packet(Packet(3, 102, ONLY, beats(1))).outcome == OUT_OF_WINDOW
    assert model.packet(Packet(9, 100, ONLY, beats(16))).outcome == OUT_OF_WINDOW
    assert model.counters["PKT_OUT_OF_WINDOW"] == 2


def test_malformed_then_retry():
    model = two_reads()

    result = model.packet(Packet(3, 101, 0x11, beats(16)))
    assert result.outcome == MALFORMED
    assert model.reads[0].claimed[1] is False

    result = model.packet(Packet(3, 101, LAST, beats(18)))
    assert result.outcome == MALFORMED
    assert len(result.writes) == 16

    # a partial retry restarts the opcode sequence, so packet 1 comes back as Only
    result = model.packet(Packet(3, 101, ONLY, beats(16, "r")))
    assert result.outcome == PLACED
    assert model.counters["PKT_MALFORMED"] == 2
    assert model.counters["PKT_PLACED"] == 1


def test_drain_fields_and_acknowledge():
    model = two_reads()
    model.packet(Packet(3, 200, FIRST, beats(8, "p")))
    assert model.ack(1, cycle=10) is False
    model.packet(Packet(3, 201, LAST, beats(2, "q")))

    taken = [model.take_beat(1) for _ in range(10)]
    assert [beat.beat for beat in taken] == list(range(10))
    assert taken[-1].last and not taken[-2].last
    assert taken[-1].keep == (1 << 24) - 1
    assert taken[0].keep == (1 << 64) - 1
    assert taken[8].data == "q0"
    assert {beat.tag for beat in taken} == {2}

    assert model.ack(1, cycle=20) is True
    assert model.slot_frees == [3]
    assert model.counters["ACK_ERRORS"] == 1

    model.advance(35)
    assert 1 in model.reads
    model.advance(36)
    assert 1 not in model.reads
    assert model.counters["READS_FREED"] == 1


def test_fifth_descriptor_waits_for_a_slot():
    model = Model()
    for tag in range(5):
        model.descriptor(Descriptor(tag=tag, qp=7, psn=tag * 10, length=64, pmtu_code=0))
    assert sorted(model.reads) == [0, 1, 2, 3]
    assert [d.tag for d in model.waiting()] == [4]

    model.packet(Packet(7, 20, ONLY, beats(1)))
    model.take_beat(2)
    assert model.ack(2, cycle=5)
    assert model.waiting() == []
    assert model.reads[4].slot == 2
    assert model.published == [0, 1, 2, 3, 4]


def test_malformed_descriptor_returns_its_credit():
    model = Model(reads=48)
    assert model.take_credits() == 48
    model.descriptor(Descriptor(tag=9, qp=1, psn=0, length=0, pmtu_code=0))
    model.descriptor(Descriptor(tag=9, qp=1, psn=0, length=64, pmtu_code=5))
    assert model.counters["DESC_DROPPED"] == 2
    assert model.take_credits() == 2


def test_floor_holds_credits():
    model = Model(floor=255)
    model.descriptor(Descriptor(tag=1, qp=1, psn=0, length=1024, pmtu_code=4))
    assert model.rnr
    assert model.take_credits() == 0
    assert model.counters["CREDITS_HELD"] == 64
    model.packet(Packet(1, 0, ONLY, beats(16)))
    for _ in range(16):
        model.take_beat(0)
    model.ack(0, cycle=0)
    assert model.take_credits() == 64


def test_core_reset_returns_the_registers():
    model = Model(reads=48, floor=256, admit_enable=False, rnr_force=True)
    model.descriptor(Descriptor(tag=1, qp=1, psn=0, length=64, pmtu_code=0))
    model.admit_enable = True
    model.admit()
    assert model.rnr
    assert model.take_credits() == 0

    model.reset()
    assert (model.floor, model.admit_enable, model.rnr_force) == (0, True, False)
    assert model.reads == {}
    assert model.take_credits() == 48


def test_rnr_force_holds_credits():
    model = Model(reads=48, rnr_force=True)
    assert model.rnr
    assert model.take_credits() == 0
    assert model.take_credits() == 0
    assert model.counters["CREDITS_HELD"] == 48

    # admission goes on, and a dropped descriptor's credit is held as well
    model.descriptor(Descriptor(tag=1, qp=2, psn=0, length=64, pmtu_code=0))
    model.descriptor(Descriptor(tag=2, qp=2, psn=0, length=0, pmtu_code=0))
    assert model.published == [1]
    assert model.take_credits() == 0
    assert model.counters["CREDITS_HELD"] == 49

    model.rnr_force = False
    assert not model.rnr
    assert model.take_credits() == 49
    assert model.take_credits() == 0
    assert model.counters["CREDITS_HELD"] == 49


def test_rnr_force_and_floor_together():
    model = Model(floor=255, rnr_force=True)
    model.descriptor(Descriptor(tag=1, qp=1, psn=0, length=1024, pmtu_code=4))
    assert model.free_segments == 254
    assert model.take_credits() == 0
    assert model.counters["CREDITS_HELD"] == 64

    # clearing the bit below the floor releases nothing
    model.rnr_force = False
    assert model.rnr
    assert model.take_credits() == 0

    # back above the floor, the bit alone still holds them
    model.rnr_force = True
    model.packet(Packet(1, 0, ONLY, beats(16)))
    for _ in range(16):
        model.take_beat(0)
    assert model.ack(0, cycle=0)
    model.advance(16)
    assert model.free_segments == 256
    assert model.rnr
    assert model.take_credits() == 0
    assert model.counters["CREDITS_HELD"] == 65

    model.rnr_force = False
    assert model.take_credits() == 65
    assert model.counters["CREDITS_HELD"] == 65
