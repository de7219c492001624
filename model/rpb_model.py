"""Transaction-level reference model of Molecule-RPB, driven in port order."""

import collections
import dataclasses

READS = 64
SLOTS = 4
BANKS = 8
SEGMENTS_PER_BANK = 32
BEATS_PER_SEGMENT = 8
MAX_LENGTH = 16384
PSN_MODULUS = 1 << 24
QUARANTINE_CYCLES = 16
DRAIN_ACTIVE = 4

PMTU_BYTES = {0: 256, 1: 512, 2: 1024, 3: 2048, 4: 4096}
READ_OPCODES = (0x0D, 0x0E, 0x0F, 0x10)

COUNTERS = (
    "DESC_ADMITTED", "DESC_DROPPED", "PKT_PLACED", "PKT_DUPLICATE",
    "PKT_OUT_OF_WINDOW", "PKT_MALFORMED", "BEATS_LANDED", "BEATS_DRAINED",
    "READS_FREED", "ACK_ERRORS", "CREDITS_HELD", "SLOT_STALLS",
)

PLACED = "placed"
DUPLICATE = "duplicate"
OUT_OF_WINDOW = "out of window"
MALFORMED = "malformed"


def ceil_div(a, b):
    return -(-a // b)


@dataclasses.dataclass
class Descriptor:
    tag: int
    qp: int
    psn: int
    length: int
    pmtu_code: int

    @classmethod
    def unpack(cls, word):
        return cls(tag=word & 0xFFF, qp=word >> 12 & 0xFF, psn=word >> 20 & 0xFFFFFF,
                   length=word >> 44 & 0x7FFF, pmtu_code=word >> 59 & 0x7)

    def pack(self):
        return (self.tag | self.qp << 12 | self.psn << 20 | self.length << 44
                | self.pmtu_code << 59)

    @property
    def malformed(self):
        return not 1 <= self.length <= MAX_LENGTH or self.pmtu_code not in PMTU_BYTES

    @property
    def pmtu(self):
        return PMTU_BYTES[self.pmtu_code]

    @property
    def packets(self):
        return ceil_div(self.length, self.pmtu)

    @property
    def beats(self):
        return ceil_div(self.length, 64)

    @property
    def segments(self):
        return ceil_div(self.length, 512)

    def packet_beats(self, index):
        if index < self.packets - 1:
            return self.pmtu // 64
        return ceil_div(self.length - index * self.pmtu, 64)


@dataclasses.dataclass
class Packet:
    qp: int
    psn: int
    opcode: int
    data: list

    @property
    def beats(self):
        return len(self.data)


@dataclasses.dataclass
class PacketResult:
    outcome: str
    read_id: int = None
    index: int = None
    writes: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class DrainBeat:
    tid: int
    tag: int
    beat: int
    keep: int
    last: bool
    data: object


class Read:
    def __init__(self, read_id, descriptor, slot, chain):
        self.read_id = read_id
        self.descriptor = descriptor
        self.slot = slot
        self.chain = chain
        self.claimed = [False] * descriptor.packets
        self.landed = [False] * descriptor.packets
        self.sent = 0
        self.state = "live"
        self.retired_at = None

    def address(self, beat):
        segment = self.chain[beat // BEATS_PER_SEGMENT]
        return segment >> 5, (segment & 31) << 3 | beat % BEATS_PER_SEGMENT

    def landed_beats(self):
        beats = 0
        for index, landed in enumerate(self.landed):
            if not landed:
                break
            beats += self.descriptor.packet_beats(index)
        return beats


class Model:
    def __init__(self, reads=READS, floor=0, admit_enable=True, rnr_force=False):
        self.reads_max = reads
        self.reset()
        self.floor = floor
        self.admit_enable = admit_enable
        self.rnr_force = rnr_force

    # core reset

    def reset(self):
        self.floor = 0
        self.admit_enable = True
        self.rnr_force = False
        self.free = [set(range(SEGMENTS_PER_BANK)) for _ in range(BANKS)]
        self.start_bank = 0
        self.reads = {}
        self.busy = collections.defaultdict(lambda: [False] * SLOTS)
        self.queue = collections.deque()
        self.publish_order = []
        self.buffer = {}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.credits_due = self.reads_max
        self.credits_held = 0
        self.credits_sent = 0
        self.published = []
        self.slot_frees = []
        self.segment_frees = []
        self.freed_ids = []

    @property
    def free_segments(self):
        return sum(len(bank) for bank in self.free)

    # descriptors, grant and publish

    def descriptor(self, descriptor):
        self.queue.append(descriptor)
        self.admit()

    def admit(self):
        while self.queue:
            head = self.queue[0]
            if head.malformed:
                self.queue.popleft()
                self.counters["DESC_DROPPED"] += 1
                self.credits_due += 1
                continue
            if not self.admit_enable:
                return
            read_id = next((i for i in range(self.reads_max) if i not in self.reads), None)
            slot = next((s for s in range(SLOTS) if not self.busy[head.qp][s]), None)
            banks = [(self.start_bank + k) % BANKS for k in range(head.segments)]
            need = collections.Counter(banks)
            fits = all(len(self.free[bank]) >= count for bank, count in need.items())
            if read_id is None or slot is None or not fits:
                return
            self.queue.popleft()
            chain = []
            for bank in banks:
                index = min(self.free[bank])
                self.free[bank].remove(index)
                chain.append(bank << 5 | index)
            self.start_bank = (self.start_bank + head.segments) % BANKS
            self.busy[head.qp][slot] = True
            self.reads[read_id] = Read(read_id, head, slot, chain)
            self.publish_order.append(read_id)
            self.published.append(head.tag)
            self.counters["DESC_ADMITTED"] += 1

    def waiting(self):
        return list(self.queue)

    # response packets

    def match(self, qp, psn):
        for slot in range(SLOTS):
            if not self.busy[qp][slot]:
                continue
            for read in self.reads.values():
                if read.state != "live" or read.descriptor.qp != qp or read.slot != slot:
                    continue
                rel = (psn - read.descriptor.psn) % PSN_MODULUS
                if rel < read.descriptor.packets:
                    return read, rel
        return None, None

    def packet(self, packet):
        read, index = self.match(packet.qp, packet.psn)
        if read is None:
            self.counters["PKT_OUT_OF_WINDOW"] += 1
            return PacketResult(OUT_OF_WINDOW)
        result = PacketResult(None, read.read_id, index)
        if read.claimed[index]:
            self.counters["PKT_DUPLICATE"] += 1
            result.outcome = DUPLICATE
            return result

        expected = read.descriptor.packet_beats(index)
        first = index * read.descriptor.pmtu // 64
        written = min(expected, packet.beats)
        result.writes = [read.address(first + beat) for beat in range(written)]
        if packet.opcode not in READ_OPCODES or packet.beats != expected:
            self.counters["PKT_MALFORMED"] += 1
            result.outcome = MALFORMED
            return result

        for beat, address in enumerate(result.writes):
            self.buffer[address] = packet.data[beat]
        read.claimed[index] = True
        read.landed[index] = True
        self.counters["PKT_PLACED"] += 1
        self.counters["BEATS_LANDED"] += expected
        result.outcome = PLACED
        return result

    # drain

    def active(self):
        undrained = [i for i in self.publish_order
                     if self.reads[i].sent < self.reads[i].descriptor.beats]
        return undrained[:DRAIN_ACTIVE]

    def drainable(self):
        return [i for i in self.active() if self.reads[i].sent < self.reads[i].landed_beats()]

    def take_beat(self, tid):
        if tid not in self.drainable():
            raise ValueError(f"read {tid} has no beat to drain")
        read = self.reads[tid]
        descriptor = read.descriptor
        beat = read.sent
        read.sent += 1
        last = read.sent == descriptor.beats
        keep = (1 << 64) - 1
        if last:
            keep = (1 << (descriptor.length - 64 * (descriptor.beats - 1))) - 1
        self.counters["BEATS_DRAINED"] += 1
        return DrainBeat(tid, descriptor.tag, beat, keep, last, self.buffer.get(read.address(beat)))

    def expected_beats(self, tid):
        read = self.reads[tid]
        descriptor = read.descriptor
        beats = []
        for beat in range(descriptor.beats):
            last = beat == descriptor.beats - 1
            keep = (1 << (descriptor.length - 64 * beat if last else 64)) - 1
            beats.append(DrainBeat(tid, descriptor.tag, beat, keep, last,
                                   self.buffer.get(read.address(beat))))
        return beats

    # acknowledge, free and credits

    def ack(self, handle, cycle=0):
        read = self.reads.get(handle)
        if read is None or read.state != "live" or read.sent < read.descriptor.beats:
            self.counters["ACK_ERRORS"] += 1
            return False
        read.state = "retired"
        read.retired_at = cycle
        self.busy[read.descriptor.qp][read.slot] = False
        self.publish_order.remove(handle)
        self.slot_frees.append(read.descriptor.qp)
        for segment in read.chain:
            self.free[segment >> 5].add(segment & 31)
            self.segment_frees.append(segment)
        self.admit()
        return True

    def advance(self, cycle):
        for read_id, read in sorted(self.reads.items()):
            if read.state == "retired" and cycle - read.retired_at >= QUARANTINE_CYCLES:
                del self.reads[read_id]
                self.freed_ids.append(read_id)
                self.counters["READS_FREED"] += 1
                self.credits_due += 1
        self.admit()

    @property
    def rnr(self):
        return self.rnr_force or self.free_segments < self.floor

    def take_credits(self):
        """Credits sent now on flow_credit, one a cycle. While flow_rnr is high they are held and counted once."""
        if self.rnr:
            self.counters["CREDITS_HELD"] += self.credits_due - self.credits_held
            self.credits_held = self.credits_due
            return 0
        sent = self.credits_due
        self.credits_due = 0
        self.credits_held = 0
        self.credits_sent += sent
        return sent
