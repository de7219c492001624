#!/usr/bin/env python3
"""Cycle-approximate drain loop on the sustained workload, swept over loop length and FIFO depth."""

import argparse
import collections
import random

from rpb_model import (BANKS, BEATS_PER_SEGMENT, MAX_LENGTH, PMTU_BYTES,
                       QUARANTINE_CYCLES, SEGMENTS_PER_BANK, ceil_div)

READS = 64
QPS = 16
SLOTS = 4
ACTIVE = 4

# cycles between events that the drain does not see directly
PLACE_DELAY = 6
BUILD_CYCLES = 4
RESPONSE_LATENCY = 24
BUFFER_READ_CYCLES = 3
ACK_DELAY = 4
FREE_DELAY = 2


class Read:
    def __init__(self, number, qp, length, pmtu_code):
        self.number = number
        self.qp = qp
        self.length = length
        self.pmtu = PMTU_BYTES[pmtu_code]
        self.beats = ceil_div(length, 64)
        self.packets = ceil_div(length, self.pmtu)
        self.segments = ceil_div(length, 512)
        self.chain = []
        self.landed = [False] * self.packets
        self.sent = 0
        self.next_packet = 0

    def packet_beats(self, index):
        if index < self.packets - 1:
            return self.pmtu // 64
        return self.beats - index * self.pmtu // 64

    def beat_packet(self, beat):
        return beat * 64 // self.pmtu

    def beat_bank(self, beat):
        return self.chain[beat // BEATS_PER_SEGMENT] >> 5


def make_workload(rng, count):
    for number in range(count):
        length = rng.randrange(512, MAX_LENGTH + 1, 64)
        yield Read(number, rng.randrange(QPS), length, rng.choice((0, 2, 4)))


def simulate(loop, depth, cycles=60000, warmup=10000, seed=1, interleave=4):
    rng = random.Random(seed)
    workload = make_workload(rng, 1 << 20)
    events = collections.defaultdict(list)

    free_counts = [SEGMENTS_PER_BANK] * BANKS
    free_lists = [list(range(SEGMENTS_PER_BANK)) for _ in range(BANKS)]
    start_bank = 0
    ids_free = READS
    credits = READS
    slots = collections.Counter()
    queue = collections.deque()
    pending = None

    publish_order = collections.deque()
    responding = collections.deque()
    stream = collections.deque()
    drain_credits = depth
    write_bank = {}

    landed_beats = 0
    drained_beats = 0

    for cycle in range(cycles):
        measuring = cycle >= warmup

        # scheduled events
        for kind, value in events.pop(cycle, ()):
            if kind == "publish":
                publish_order.append(value)
                events[cycle + RESPONSE_LATENCY].append(("respond", value))
            elif kind == "respond":
                responding.append(value)
            elif kind == "land":
                read, index = value
                read.landed[index] = True
            elif kind == "credit":
                drain_credits += 1
            elif kind == "ack":
                slots[value.qp] -= 1
                events[cycle + FREE_DELAY].append(("free", value))
                events[cycle + QUARANTINE_CYCLES].append(("id", value))
            elif kind == "free":
                for segment in value.chain:
                    bank = segment >> 5
                    free_lists[bank].append(segment & 31)
                    free_counts[bank] += 1
            elif kind == "id":
                ids_free += 1
                credits += 1

        # transport sends a descriptor when it holds a credit and a slot
        if pending is None:
            pending = next(workload)
        if credits and slots[pending.qp] < SLOTS and len(queue) < 2:
            credits -= 1
            slots[pending.qp] += 1
            queue.append(pending)
            pending = None

        # grant the queue head
        if queue and ids_free:
            read = queue[0]
            need = collections.Counter((start_bank + k) % BANKS for k in range(read.segments))
            if all(free_counts[bank] >= count for bank, count in need.items()):
                queue.popleft()
                ids_free -= 1
                for k in range(read.segments):
                    bank = (start_bank + k) % BANKS
                    free_lists[bank].sort()
                    index = free_lists[bank].pop(0)
                    free_counts[bank] -= 1
                    read.chain.append(bank << 5 | index)
                start_bank = (start_bank + read.segments) % BANKS
                events[cycle + BUILD_CYCLES].append(("publish", read))

        # response stream: packets of the oldest few responding reads, round robin
        if not stream and responding:
            window = list(responding)[:interleave]
            read = window[cycle % len(window)]
            index = read.next_packet
            read.next_packet += 1
            if read.next_packet == read.packets:
                responding.remove(read)
            for beat in range(read.packet_beats(index)):
                stream.append((read, index, beat))
        if stream:
            read, index, beat = stream.popleft()
            number = index * read.pmtu // 64 + beat
            write_cycle = cycle + PLACE_DELAY
            write_bank[write_cycle] = read.beat_bank(number)
            if beat == read.packet_beats(index) - 1:
                events[write_cycle + 1].append(("land", (read, index)))
            if measuring:
                landed_beats += 1

        # drain: oldest active read whose next beat has landed and whose bank is not written
        blocked = write_bank.pop(cycle, None)
        if drain_credits:
            for read in list(publish_order)[:ACTIVE]:
                if read.sent == read.beats:
                    continue
                if not read.landed[read.beat_packet(read.sent)]:
                    continue
                if read.beat_bank(read.sent) == blocked:
                    continue
                drain_credits -= 1
                read.sent += 1
                handshake = cycle + BUFFER_READ_CYCLES + 1
                events[handshake + loop - BUFFER_READ_CYCLES - 1].append(("credit", None))
                if measuring:
                    drained_beats += 1
                if read.sent == read.beats:
                    publish_order.remove(read)
                    events[handshake + ACK_DELAY].append(("ack", read))
                break

    window = cycles - warmup
    return landed_beats * 1000 // window, drained_beats * 1000 // window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    depths = (4, 5, 6, 7, 8, 10)
    print("loop  " + "  ".join(f"D={depth:<2d}" for depth in depths) + "   (drain_permille, land_permille)")
    for loop in (5, 6):
        cells = []
        for depth in depths:
            land, drain = simulate(loop, depth, cycles=args.cycles, seed=args.seed)
            cells.append(f"{drain:3d}/{land:3d}")
        print(f"L={loop}  " + "  ".join(cells))


if __name__ == "__main__":
    main()
