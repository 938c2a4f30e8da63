# Bit-exact reference model of the UAC, from the ingress beats to the egress sections

from collections import deque

import coding
from packets import (SYNC, SYMBOL, ROT_LOAD, PRM_LOAD, BUDGET, COMMIT, STATUS_REQ, SPINE_CFG,
                     check_of)

SLICES = 8
GROUPS = 35
MAX_PRB = 273
COUNTER_MAX = 65535

KIND_DATA = 1
KIND_STATUS = 3

# input FIFO estimates, see Slice.arrive
FIFO_DEPTH = 8
SLOW_SAMPLE_CYCLES = 8
FAST_SAMPLE_CYCLES = 4
FAST_EXTRA_STAGES = 4

# A group cut by an overflow is filled with zeros before the next group is decided,
# which is bounded here by its whole sample count at the slow rate.
PAD_MARGIN = 200

# a STATUS_REQ must find the egress drained
SETTLE_CYCLES = 2000
STATUS_SPACING = 100

# A section built this long before a reset has left the egress before it, so the reset
# does not make it optional.
RESET_SETTLE_CYCLES = 1500

# expected-file flags above the slice index
FLAG_LAST = 1 << 3
FLAG_HEADER = 1 << 4
FLAG_STATUS1 = 1 << 5
FLAG_OPTIONAL = 1 << 6
FLAG_STATUS0 = 1 << 7
FLAG_AT_LEAST = 1 << 9
FLAG_CUT = 1 << 10
FLAG_NOTE = 1 << 11
EPOCH_SHIFT = 12
EPOCH_MASK = 0xF

COUNTERS = ("unconfigured_groups", "floors_over_budget", "input_overflows", "lost_groups",
            "bad_headers", "hunt_beats", "sections")


class ModelError(Exception):
    """The stimulus asks for something the model cannot predict."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_header(beat):
    """Fields of a good header, or None."""
    if (beat >> 96) & 0xFFFF != SYNC or check_of(beat) != beat & 0xFFFF:
        return None
    kind = beat >> 124
    length = (beat >> 112) & 0xFFF
    fields = {"kind": kind, "length": length}

    if kind == SYMBOL:
        fields["symbol"] = (beat >> 88) & 0xFF
        fields["start"] = (beat >> 79) & 0x1FF
        fields["count"] = (beat >> 70) & 0x1FF
        count = fields["count"]
        good = 1 <= count <= MAX_PRB and fields["start"] + count <= MAX_PRB and length == 12 * count
    elif kind in (ROT_LOAD, PRM_LOAD):
        fields["group"] = (beat >> 90) & 0x3F
        good = fields["group"] < GROUPS and length == 2
    elif kind == BUDGET:
        fields["budget"] = min((beat >> 87) & 0x1FF, coding.MAX_BUDGET)
        good = length == 0
    elif kind in (COMMIT, STATUS_REQ):
        good = length == 0
    elif kind == SPINE_CFG:
        good = length == 1
    else:
        good = True
    return fields if good else None


def decode_column(beat):
    return [(signed(beat >> (32 * a + 16), 16), signed(beat >> (32 * a), 16)) for a in range(4)]


def decode_matrix(beats):
    value = beats[0] | (beats[1] << 128)
    matrix = []
    for r in range(4):
        row = []
        for c in range(4):
            entry = value >> (16 * (4 * r + c))
            row.append((signed(entry >> 8, 8), signed(entry, 8)))
        matrix.append(row)
    return matrix


def decode_parameters(beats):
    value = beats[0] | (beats[1] << 128)
    entries = [(value >> (8 * j)) & 0xFF for j in range(32)]
    return [e >> 4 for e in entries], [e & 0xF for e in entries]


class Section:
    def __init__(self, index, kind, words, epoch, cycle):
        self.slice = index
        self.kind = kind
        self.words = words
        self.epoch = epoch
        self.cycle = cycle
        self.variants = None
        self.at_least = False
        self.settled = False


class Packet:
    def __init__(self, fields, cycle):
        self.fields = fields
        self.kind = fields["kind"]
        self.length = fields["length"]
        self.cycle = cycle
        self.beats = []
        self.overflow = False
        self.droppable = []
        self.certain = None


class Group:
    def __init__(self, index, first, prbs, symbol):
        self.index = index
        self.first = first
        self.prbs = prbs
        self.symbol = symbol
        self.last = 8 * index + first + prbs - 1
        self.configured = False
        self.overflow = False
        self.rotated = [[None] * 12 for _ in range(8)]


class FifoEstimate:
    """Beats waiting or in service in the input FIFO for one service time a beat."""

    def __init__(self):
        self.finish = deque()

    def arrive(self, cycle, service):
        while self.finish and self.finish[0] <= cycle:
            self.finish.popleft()
        waiting = len(self.finish)
        start = self.finish[-1] if self.finish else cycle
        self.finish.append(max(start, cycle) + service)
        return waiting


class Slice:
    def __init__(self, index, chip):
        self.index = index
        self.chip = chip
        self.rot_memory = [[None] * GROUPS, [None] * GROUPS]
        self.prm_memory = [[None] * GROUPS, [None] * GROUPS]
        self.budget_shadow = None
        self.budget_active = None
        self.reset()

    def reset(self):
        self.rot_bank = [0] * GROUPS
        self.rot_loaded = [False] * GROUPS
        self.rot_valid = [False] * GROUPS
        self.prm_bank = [0] * GROUPS
        self.prm_loaded = [False] * GROUPS
        self.prm_valid = [False] * GROUPS
        self.budget_loaded = False
        self.budget_valid = False
        self.base = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.locked = False
        self.packet = None
        self.group = None
        self.after_overflow = False
        self.padded_group = None
        self.pad_until = None
        self.counters_at_least = False
        self.last_status = None
        self.slow_fifo = FifoEstimate()
        self.fast_fifo = FifoEstimate()

    def count(self, name):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)

    # input FIFO
    def arrive(self, cycle):
        # A slice takes a sample in 8 cycles at LANES = 2 and in 4 at LANES = 4, and any
        # other beat in a cycle. The slow estimate shows where a drop is possible and the
        # fast one, with some pipeline stages of slack, where it is certain.
        sample = self.packet is not None and self.packet.kind == SYMBOL
        possible = self.slow_fifo.arrive(cycle, SLOW_SAMPLE_CYCLES) >= FIFO_DEPTH
        fast = FAST_SAMPLE_CYCLES if sample else 1
        certain = self.fast_fifo.arrive(cycle, fast) >= FIFO_DEPTH + FAST_EXTRA_STAGES
        return possible, certain

    # parser
    def beat(self, cycle, data):
        possible, certain = self.arrive(cycle)

        if self.packet is not None:
            packet = self.packet
            index = len(packet.beats)
            if possible:
                self.overflow(packet)
                packet.droppable.append(index)
            if certain and packet.certain is None:
                packet.certain = index
            if packet.overflow and decode_header(data) is not None:
                raise ModelError(f"slice {self.index}: good header among beats after an overflow")
            packet.beats.append(data)
            if packet.kind == SYMBOL:
                self.sample(cycle, packet, data)
            if len(packet.beats) == packet.length:
                self.packet = None
                self.complete(cycle, packet)
            return

        if possible:
            raise ModelError(f"slice {self.index}: header at cycle {cycle} may meet a full FIFO")
        fields = decode_header(data)
        if self.after_overflow and fields is None:
            raise ModelError(f"slice {self.index}: an overflowed packet must be followed by a good header")
        self.after_overflow = False
        if fields is None:
            if self.locked:
                self.count("bad_headers")
            self.count("hunt_beats")
            self.locked = False
            return

        self.locked = True
        packet = Packet(fields, cycle)
        if packet.length == 0:
            self.complete(cycle, packet)
        else:
            self.packet = packet

    def overflow(self, packet):
        if packet.kind != SYMBOL:
            raise ModelError(f"slice {self.index}: FIFO overflow outside a SYMBOL is not predicted")
        if packet.overflow:
            return
        packet.overflow = True
        self.counters_at_least = True
        if self.group is not None:
            self.group.overflow = True
            self.padded_group = self.group

    def complete(self, cycle, packet):
        kind = packet.kind
        if packet.overflow:
            if packet.certain is None:
                raise ModelError(f"slice {self.index}: FIFO overflow at cycle {packet.cycle} is not certain")
            self.after_overflow = True
            group = self.padded_group
            if group is not None:
                self.pad_until = group.opened + 12 * group.prbs * SLOW_SAMPLE_CYCLES + PAD_MARGIN
                self.padded_group = None
        if kind == ROT_LOAD:
            group = packet.fields["group"]
            self.rot_memory[1 - self.rot_bank[group]][group] = decode_matrix(packet.beats)
            self.rot_loaded[group] = True
        elif kind == PRM_LOAD:
            group = packet.fields["group"]
            self.prm_memory[1 - self.prm_bank[group]][group] = decode_parameters(packet.beats)
            self.prm_loaded[group] = True
        elif kind == BUDGET:
            self.budget_shadow = packet.fields["budget"]
            self.budget_loaded = True
        elif kind == COMMIT:
            self.commit()
        elif kind == STATUS_REQ:
            self.status(cycle)
        elif kind == SPINE_CFG:
            self.base = packet.beats[0] >> 112

    def commit(self):
        for group in range(GROUPS):
            if self.rot_loaded[group]:
                self.rot_bank[group] ^= 1
                self.rot_valid[group] = True
                self.rot_loaded[group] = False
            if self.prm_loaded[group]:
                self.prm_bank[group] ^= 1
                self.prm_valid[group] = True
                self.prm_loaded[group] = False
        if self.budget_loaded:
            self.budget_active = self.budget_shadow
            self.budget_valid = True
            self.budget_loaded = False

    # groups
    def sample(self, cycle, packet, data):
        fields = packet.fields
        index = len(packet.beats) - 1
        prb = fields["start"] + index // 12
        subcarrier = index % 12
        if subcarrier == 0 and (prb == fields["start"] or prb % 8 == 0):
            self.open_group(cycle, packet, prb)
        group = self.group
        self.chip.last_sample = cycle
        if group.configured:
            group.rotated[prb % 8][subcarrier] = coding.rotate(group.matrix, decode_column(data))
        if subcarrier == 11 and prb == group.last:
            self.group = None
            if group.configured:
                self.close_group(group, cycle)

    def open_group(self, cycle, packet, prb):
        if packet.overflow:
            raise ModelError(f"slice {self.index}: a group starts after a possible FIFO overflow")
        if self.pad_until is not None and cycle < self.pad_until:
            raise ModelError(f"slice {self.index}: group at cycle {cycle} may wait for the zero fill "
                             f"of an overflowed group until cycle {self.pad_until}")
        fields = packet.fields
        index = prb // 8
        last = min(fields["start"] + fields["count"], 8 * index + 8) - 1
        group = Group(index, prb % 8, last - prb + 1, fields["symbol"])
        group.opened = cycle
        group.packet = packet
        group.offset = len(packet.beats) - 1
        self.group = group
        if not (self.rot_valid[index] and self.prm_valid[index] and self.budget_valid):
            self.count("unconfigured_groups")
            return
        group.configured = True
        group.matrix = self.rot_memory[self.rot_bank[index]][index]
        group.offsets, group.floors = self.prm_memory[self.prm_bank[index]][index]
        group.budget = coding.group_budget(self.budget_active, group.prbs)
        group.base = self.base
        if group.matrix is None or group.offsets is None:
            raise ModelError(f"slice {self.index}: group {index} reads an unwritten word")

    def close_group(self, group, cycle):
        coded = coding.code_group(group.rotated, group.first, group.prbs, group.budget,
                                  group.offsets, group.floors)
        if coded["over_budget"]:
            self.count("floors_over_budget")
        words = coded["words"]
        section = Section(self.index, KIND_DATA, [self.data_header(group, len(words))] + words,
                          self.chip.epoch, cycle)
        if group.overflow:
            section.variants = self.cut_variants(group)
        section.coded = coded
        section.group = group
        self.chip.sections.append(section)
        self.count("sections")

    def data_header(self, group, words):
        eaxc = (group.base + self.index) & 0xFFFF
        return ((KIND_DATA << 60) | (words << 48) | (eaxc << 32) | (group.symbol << 24)
                | (group.index << 18) | (group.first << 15) | (group.prbs << 11) | group.budget)

    def cut_variants(self, group):
        """(kept, after, drops, words) for each sample of a cut group at which the first drop can fall.

        The group keeps its first kept samples and is filled with zeros. after counts the
        beats of its packet from the first dropped one on, each of which is either dropped
        or hunted, and drops how many of them can meet a full FIFO at all.
        """
        packet = group.packet
        samples = 12 * group.prbs
        if packet.length != group.offset + samples:
            raise ModelError(f"slice {self.index}: an overflow before the last group of a SYMBOL is not predicted")
        first = packet.droppable[0] - group.offset
        last = packet.certain - group.offset
        if last < first:
            raise ModelError(f"slice {self.index}: an overflow is certain before it is possible")
        result = []
        for kept in range(first, last + 1):
            rotated = [list(row) for row in group.rotated]
            for index in range(kept, samples):
                p, s = divmod(index, 12)
                rotated[group.first + p][s] = [(0, 0)] * 4
            words = coding.code_group(rotated, group.first, group.prbs, group.budget,
                                      group.offsets, group.floors)["words"]
            if any(words == other[3][1:] for other in result):
                raise ModelError(f"slice {self.index}: group {group.index} codes alike for two drop positions")
            beat = group.offset + kept
            drops = sum(1 for index in packet.droppable if index >= beat)
            result.append((kept, packet.length - beat, drops, [self.data_header(group, len(words))] + words))
        return result

    def status(self, cycle):
        chip = self.chip
        if chip.last_sample is not None and cycle - chip.last_sample < SETTLE_CYCLES:
            raise ModelError(f"slice {self.index}: STATUS_REQ at cycle {cycle} before the egress has drained")
        if self.last_status is not None and cycle - self.last_status < STATUS_SPACING:
            raise ModelError(f"slice {self.index}: STATUS_REQ at cycle {cycle} may merge with the previous one")
        self.last_status = cycle
        c = self.counters
        word0 = ((c["unconfigured_groups"] << 48) | (c["floors_over_budget"] << 32)
                 | (c["input_overflows"] << 16) | c["lost_groups"])
        word1 = (c["bad_headers"] << 48) | (c["hunt_beats"] << 32) | c["sections"]
        eaxc = (self.base + self.index) & 0xFFFF
        head = (KIND_STATUS << 60) | (2 << 48) | (eaxc << 32)
        section = Section(self.index, KIND_STATUS, [head, word0, word1], chip.epoch, cycle)
        section.at_least = self.counters_at_least
        section.counters = dict(c)
        chip.sections.append(section)


class UacModel:
    def __init__(self):
        self.slices = [Slice(i, self) for i in range(SLICES)]
        self.sections = []
        self.epoch = 0
        self.last_sample = None
        self.cycle = -1

    def beat(self, cycle, tag, data):
        if cycle <= self.cycle:
            raise ModelError(f"cycle {cycle} is not after {self.cycle}")
        self.cycle = cycle
        self.slices[tag].beat(cycle, data)

    def reset(self, cycle):
        if cycle <= self.cycle:
            raise ModelError(f"cycle {cycle} is not after {self.cycle}")
        self.cycle = cycle
        for section in self.sections:
            if section.epoch == self.epoch and cycle - section.cycle >= RESET_SETTLE_CYCLES:
                section.settled = True
        self.epoch += 1
        if self.epoch > EPOCH_MASK:
            raise ModelError(f"more than {EPOCH_MASK} resets in one case")
        self.last_sample = None
        for part in self.slices:
            part.reset()

    def expected(self):
        """(flags, word) pairs of every section in build order."""
        seen_stale = set()
        lines = []
        for section in self.sections:
            # Sections built shortly before a later reset end their slice's list of that
            # epoch. A cut group is written as its variants, each followed by a note line.
            stale = section.epoch < self.epoch and not section.settled
            key = (section.slice, section.epoch)
            if stale:
                seen_stale.add(key)
            elif key in seen_stale:
                raise ModelError(f"slice {section.slice}: a settled section follows one cut by reset")
            common = section.slice | (section.epoch << EPOCH_SHIFT)
            if stale:
                common |= FLAG_OPTIONAL
            variants = section.variants or [(None, None, None, section.words)]
            for number, (kept, after, drops, words) in enumerate(variants):
                last = len(words) - 1
                for k, word in enumerate(words):
                    flags = common
                    if k == 0:
                        flags |= FLAG_HEADER
                    if k == last:
                        flags |= FLAG_LAST
                    if section.variants:
                        flags |= FLAG_CUT
                    if section.kind == KIND_STATUS and k > 0:
                        flags |= FLAG_STATUS0 if k == 1 else FLAG_STATUS1
                        if section.at_least:
                            flags |= FLAG_AT_LEAST | FLAG_CUT
                    lines.append((flags, word))
                if section.variants:
                    lines.append((common | FLAG_LAST | FLAG_NOTE, kept | (after << 16) | (drops << 32) | (number << 48)))
        return lines
