from dataclasses import dataclass, field

# SIZES
LANES = 4
DIES = 64
SLOTS = 12
FRAG_SLOTS = 8
FRAG_BEATS = 64
PARITY_BEATS = 256
MAN_BEATS = 3
MAN_SLOT = 12
CRC_TURNAROUND = 5
PICK_TO_PINS = 5
BUDGET_BITS = 28
REMAINING_MAX = (1 << 24) - 1
LOG_FIRST = 12
MAGIC = 0x504C

# CODES
OP_XOR, OP_LOAD, OP_PARK, OP_RELEASE = range(4)
KIND_FRAGMENT, KIND_PARITY, KIND_MANIFEST = range(3)
BEAT_PAYLOAD, BEAT_HEADER, BEAT_TRAILER = range(3)
STATUS_EMPTY, STATUS_WRITTEN, STATUS_DROPPED = range(3)
STATE_REPLAY, STATE_NORMAL, STATE_FLUSH, STATE_DONE = range(4)
CONTROL_END_REPLAY = 0x0001
CONTROL_ABORT_ACK = 0x0002

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


# CRC-32C
def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


_CRC_TABLE = _crc_table()


def crc32c_update(crc, data):
    for byte in data:
        crc = _CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc


def crc32c(data):
    return crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def beat_bytes(tdata):
    return tdata.to_bytes(64, "little")


def image_crc(beats):
    crc = 0xFFFFFFFF
    for tdata in beats:
        crc = crc32c_update(crc, beat_bytes(tdata))
    return crc ^ 0xFFFFFFFF


# WORDS AND BEATS
def slot_kind(slot):
    return KIND_FRAGMENT if slot < FRAG_SLOTS else KIND_PARITY


def slot_beats(slot):
    return FRAG_BEATS if slot < FRAG_SLOTS else PARITY_BEATS


def header_word(slot, kind, beats, sequence):
    return slot | kind << 4 | beats << 8 | (sequence & 0xFFFF) << 32 | MAGIC << 48


def trailer_word(crc, sequence):
    return crc | (sequence & 0xFFFF) << 32 | MAGIC << 48


def word_beat(word):
    """A header or trailer beat: the word in both halves of every lane."""
    beat = 0
    for half in range(2 * LANES):
        beat |= (word & MASK64) << (64 * half)
    return beat


def lane_word(tdata, lane):
    return (tdata >> (128 * lane)) & MASK64


def lane_bits(tdata, lane):
    return (tdata >> (128 * lane)) & MASK128


def decode_header(word):
    return {
        "slot": word & 0xF,
        "kind": (word >> 4) & 0x3,
        "beats": (word >> 8) & 0x1FF,
        "sequence": (word >> 32) & 0xFFFF,
        "magic": (word >> 48) & 0xFFFF,
        "zero": word & (0x3 << 6 | 0x7FFF << 17),
    }


@dataclass
class Entry:
    slot: int
    kind: int
    status: int = STATUS_EMPTY
    die: int = 0
    beats: int = 0
    open: bool = False
    open_op: int = 0
    open_beats: int = 0
    sequence: int = 0
    descriptor: int = 0

    def value(self):
        return (
            (self.descriptor & MASK64)
            | self.slot << 64
            | self.kind << 68
            | self.status << 70
            | self.die << 72
            | self.beats << 78
            | int(self.open) << 87
            | self.open_op << 88
            | self.open_beats << 90
            | (self.sequence & 0xFFFF) << 112
        )


@dataclass
class Beat:
    pick: int
    die: int
    kind: int
    last: bool
    tdata: int
    slot: int

    @property
    def pins(self):
        return self.pick + PICK_TO_PINS


@dataclass
class FlushResult:
    beats: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    dropped: int = 0
    short: bool = False
    remaining: int = 0
    crcs: dict = field(default_factory=dict)

    @property
    def cycles(self):
        return self.beats[-1].pick + 1 if self.beats else 0

    @property
    def gap_cycles(self):
        return self.cycles - len(self.beats)


@dataclass
class _Image:
    slot: int
    die: int
    beats: list
    cost: int
    sent: int = 0
    last_payload_pick: int = -1

    @property
    def payload_count(self):
        return len(self.beats) - 2


class PlpBlock:
    def __init__(self):
        self.cost_fragment = 1
        self.cost_parity = 1
        self.cost_manifest = 1
        self.manifest = [0] * 256
        self.holdup = False  # synchronized pm_holdup
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.state = STATE_REPLAY
        self.rows = [[0] * slot_beats(s) for s in range(SLOTS)]
        self.valid = [False] * SLOTS
        self.open_op = [0] * SLOTS
        self.open_beats = [0] * SLOTS
        self.replay_failed = 0
        self.dropped = 0
        self.short = False
        self.flush_sequence = 0
        self.log_pointer = LOG_FIRST
        self.last_die = DIES - 1
        self._replay_image = []

        # A hold-up still high opens the abort again at the first edge after reset.
        self.abort_open = self.holdup

    def ring_reset(self):
        self.cost_fragment = 1
        self.cost_parity = 1
        self.cost_manifest = 1

    # RING WRITES
    def control_write(self, value):
        # END_REPLAY sees the abort as it was before this write, so a write of
        # both bits closes an open abort and drops its own END_REPLAY.
        abort_was_open = self.abort_open
        if value & CONTROL_ABORT_ACK and not self.holdup:
            self.abort_open = False
        if value & CONTROL_END_REPLAY and not abort_was_open and self.state == STATE_REPLAY:
            if self._replay_image:
                self._finish_replay_image(passed=False, trailer=False)
            self.state = STATE_NORMAL

    def end_replay(self):
        self.control_write(CONTROL_END_REPLAY)

    def abort_ack(self):
        self.control_write(CONTROL_ABORT_ACK)

    # HOST WRITES
    def host_beat(self, op, stripe, row=0, data=0, fragment=0, target=0, last=False):
        if self.state != STATE_NORMAL:
            raise RuntimeError("host beat outside the normal state")
        if op == OP_RELEASE:
            slot = 2 * stripe + fragment if target else FRAG_SLOTS + stripe
            self.valid[slot] = False
            self.open_beats[slot] = 0
            return
        if op == OP_PARK:
            slot = 2 * stripe + fragment
            row &= FRAG_BEATS - 1
            self.rows[slot][row] = data
        else:
            slot = FRAG_SLOTS + stripe
            row &= PARITY_BEATS - 1
            if op == OP_XOR:
                self.rows[slot][row] ^= data
            else:
                self.rows[slot][row] = data
        self.valid[slot] = True
        self.open_op[slot] = op
        self.open_beats[slot] = 0 if last else min(self.open_beats[slot] + 1, PARITY_BEATS)

    # FLUSH
    def _entry(self, slot, status, die=0):
        is_open = self.valid[slot] and self.open_beats[slot] > 0
        written = status == STATUS_WRITTEN
        entry = Entry(
            slot=slot,
            kind=slot_kind(slot),
            status=status,
            die=die if written else 0,
            beats=slot_beats(slot) if written else 0,
            open=is_open,
            open_op=self.open_op[slot] if is_open else 0,
            open_beats=self.open_beats[slot] if is_open else 0,
            sequence=self.flush_sequence,
            descriptor=self.manifest[slot] & MASK64,
        )
        self.manifest[self.log_pointer] = entry.value()
        self.log_pointer = LOG_FIRST if self.log_pointer == 255 else self.log_pointer + 1
        return entry

    def _slot_image(self, slot):
        header = word_beat(header_word(slot, slot_kind(slot), slot_beats(slot), self.flush_sequence))
        payload = list(self.rows[slot])
        crc = image_crc([header] + payload)
        return [header] + payload + [word_beat(trailer_word(crc, self.flush_sequence))], crc

    def _manifest_image(self, entries):
        by_slot = {e.slot: e.value() for e in entries}
        payload = []
        for beat in range(MAN_BEATS):
            value = 0
            for lane in range(LANES):
                value |= by_slot[4 * beat + lane] << (128 * lane)
            payload.append(value)
        header = word_beat(header_word(MAN_SLOT, KIND_MANIFEST, MAN_BEATS, self.flush_sequence))
        crc = image_crc([header] + payload)
        return [header] + payload + [word_beat(trailer_word(crc, self.flush_sequence))], crc

    def _next_idle_die(self, owned, busy, pick):
        for step in range(1, DIES + 1):
            die = (self.last_die + step) % DIES
            if die not in owned and not busy(pick, die):
                return die
        return None

    def flush(self, seed, busy=None, max_cycles=100000):
        """Run a flush from its first pick. busy(pick, die) is die_busy as the
        scheduler sees it at that pick."""
        if self.state != STATE_NORMAL:
            raise RuntimeError("hold-up outside the normal state")
        busy = busy or (lambda pick, die: False)
        self.state = STATE_FLUSH
        self.abort_open = True
        costs = {
            KIND_FRAGMENT: self.cost_fragment,
            KIND_PARITY: self.cost_parity,
            KIND_MANIFEST: self.cost_manifest,
        }
        fragment_cost = (FRAG_BEATS + 2) * costs[KIND_FRAGMENT]
        parity_cost = (PARITY_BEATS + 2) * costs[KIND_PARITY]
        manifest_cost = (MAN_BEATS + 2) * costs[KIND_MANIFEST]

        # budget
        fragments = sum(self.valid[:FRAG_SLOTS])
        uncommitted = _signed(seed - fragments * fragment_cost - manifest_cost)
        running = seed
        result = FlushResult(short=uncommitted < 0)
        self.short = result.short
        self.dropped = 0

        next_slot = 0
        flight = []
        entries = []
        pick = 0
        while True:
            if pick > max_cycles:
                raise RuntimeError("flush did not finish")

            # pass empty and dropped slots
            while next_slot < SLOTS:
                if not self.valid[next_slot]:
                    entries.append(self._entry(next_slot, STATUS_EMPTY))
                elif next_slot >= FRAG_SLOTS and parity_cost > uncommitted:
                    entries.append(self._entry(next_slot, STATUS_DROPPED))
                    self.dropped |= 1 << (next_slot - FRAG_SLOTS)
                else:
                    break
                next_slot += 1

            chosen = None
            for image in flight:
                if not busy(pick, image.die) and self._beat_ready(image, flight, pick):
                    chosen = image
                    break

            if chosen is None and len(flight) < 2 and next_slot <= SLOTS:
                die = self._next_idle_die({i.die for i in flight}, busy, pick)
                if die is not None:
                    self.last_die = die
                    if next_slot < SLOTS:
                        beats, crc = self._slot_image(next_slot)
                        kind = slot_kind(next_slot)
                        if kind == KIND_PARITY:
                            uncommitted -= parity_cost
                        entries.append(self._entry(next_slot, STATUS_WRITTEN, die))
                    else:
                        beats, crc = self._manifest_image(entries)
                        kind = KIND_MANIFEST
                    result.crcs[next_slot] = crc
                    chosen = _Image(next_slot, die, beats, costs[kind])
                    flight.append(chosen)
                    next_slot += 1

            if chosen is not None:
                index = chosen.sent
                tdata = chosen.beats[index]
                if index == 0:
                    kind = BEAT_HEADER
                elif index == len(chosen.beats) - 1:
                    kind = BEAT_TRAILER
                else:
                    kind = BEAT_PAYLOAD
                    chosen.last_payload_pick = pick
                result.beats.append(Beat(pick, chosen.die, kind, kind == BEAT_TRAILER, tdata, chosen.slot))
                running -= chosen.cost
                chosen.sent += 1
                if kind == BEAT_TRAILER:
                    flight.remove(chosen)
                    if chosen.slot == MAN_SLOT:
                        break
            pick += 1

        result.entries = entries
        result.dropped = self.dropped
        result.remaining = min(max(running, 0), REMAINING_MAX)
        self.state = STATE_DONE
        return result

    @staticmethod
    def _beat_ready(image, flight, pick):
        if image.sent <= image.payload_count:
            return True
        if image.slot == MAN_SLOT:
            # The manifest trailer goes only when no other image is in flight.
            return len(flight) == 1
        return pick >= image.last_payload_pick + CRC_TURNAROUND

    # REPLAY
    def holdup_in_replay(self, falls=True):
        if self.state != STATE_REPLAY:
            raise RuntimeError("not in the replay state")
        self.holdup = not falls
        self.abort_open = True
        self._replay_image = []
        self.valid = [False] * SLOTS

    def holdup_falls(self):
        self.holdup = False

    def replay_beat(self, tdata, last):
        if self.state != STATE_REPLAY:
            raise RuntimeError("replay beat outside the replay state")
        if self.holdup:
            raise RuntimeError("replay beat while hold-up is high")
        self._replay_image.append(tdata)
        if last:
            self._finish_replay_image(passed=self._check_replay_image(), trailer=True)

    def replay_image(self, beats):
        for index, tdata in enumerate(beats):
            self.replay_beat(tdata, index == len(beats) - 1)

    def _check_replay_image(self):
        beats = self._replay_image
        header = beats[0]
        copies = [lane_word(header, lane) for lane in range(LANES)]
        if len(set(copies)) != 1:
            return False
        fields = decode_header(copies[0])
        slot = fields["slot"]
        if fields["magic"] != MAGIC or slot >= SLOTS:
            return False
        if fields["kind"] != slot_kind(slot) or fields["beats"] != slot_beats(slot):
            return False
        if len(beats) != fields["beats"] + 2:
            return False
        trailer = beats[-1]
        words = [lane_word(trailer, lane) for lane in range(LANES)]
        if len(set(words)) != 1:
            return False
        word = words[0]
        if word >> 48 != MAGIC or (word >> 32) & 0xFFFF != fields["sequence"]:
            return False
        return word & 0xFFFFFFFF == image_crc(beats[:-1])

    def _finish_replay_image(self, passed, trailer):
        beats = self._replay_image
        self._replay_image = []
        payload = beats[1:-1] if trailer else beats[1:]
        named = set()

        # lane writes
        for lane in range(LANES):
            fields = decode_header(lane_word(beats[0], lane))
            slot = fields["slot"]
            if slot >= SLOTS:
                continue
            named.add(slot)
            count = min(fields["beats"], slot_beats(slot), len(payload))
            mask = MASK128 << (128 * lane)
            for row in range(count):
                tdata = payload[row]
                self.rows[slot][row] = (self.rows[slot][row] & ~mask) | (tdata & mask)

        if passed:
            slot = decode_header(lane_word(beats[0], 0))["slot"]
            self.valid[slot] = True
            self.open_beats[slot] = 0
            return
        for slot in named:
            self.valid[slot] = False
            self.replay_failed |= 1 << slot
        if not named:
            self.replay_failed |= 1 << 15


def _signed(value):
    top = 1 << (BUDGET_BITS - 1)
    value &= (1 << BUDGET_BITS) - 1
    return value - (1 << BUDGET_BITS) if value & top else value
