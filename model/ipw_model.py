"""Reference model of the page writer: lane framing, packing and descriptors."""

MIN_PACKET = 64
MAX_PACKET = 9216
HEADER_BYTES = 128
BEAT_BYTES = 32

KIND_DELIVER = 0
KIND_RUNT = 1
KIND_MAYBE = 2
KIND_IGNORED = 3

CTL_START = 1 << 0
CTL_END = 1 << 1
CTL_ERROR = 1 << 2


def packet_byte(uid, index):
    """Byte `index` of packet `uid`; the first four bytes carry the uid."""
    if index < 4:
        return (uid >> (8 * index)) & 0xFF
    value = (uid * 0x9E3779B1 + index * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return value & 0xFF


def make_ctl(start=False, end=False, error=False, count=0, lane=0):
    ctl = (CTL_START if start else 0) | (CTL_END if end else 0)
    ctl |= CTL_ERROR if error else 0
    return ctl | (count << 3) | (lane << 8)


def split_ctl(ctl):
    return (bool(ctl & CTL_START), bool(ctl & CTL_END), bool(ctl & CTL_ERROR),
            (ctl >> 3) & 31, (ctl >> 8) & 3)


class Packet:
    """One packet as the MAC sends it."""

    def __init__(self, uid, length, error=False, no_end=False, gap=0, lane=None):
        self.uid = uid
        self.length = length
        self.error = error
        self.no_end = no_end
        self.gap = gap
        self.lane = lane


class Mac:
    """Turns packets into beats. A beat is [ctl, uid_a, offset_a, uid_b]:
    bytes 0 to the end of packet A come from A, bytes from 8 * lane on come
    from the starting packet B, the rest are idle."""

    def __init__(self):
        self.beats = []
        self.open_end = None
        self.after_no_end = False

    def idle(self, count):
        for _ in range(count):
            self.beats.append([0, 0, 0, 0])
        self.open_end = None
        self.after_no_end = False

    def send(self, packet):
        if packet.gap:
            self.idle(packet.gap)
        lane = packet.lane
        shared = False
        if self.open_end is not None and not packet.gap:
            count = self.open_end[0] >> 3 & 31
            next_lane = (count + 8) // 8
            if lane is None and next_lane <= 3:
                lane = next_lane
            if lane is not None and (8 * lane > count or packet.lane is not None):
                shared = True
        if lane is None:
            lane = 0

        first = BEAT_BYTES - 8 * lane
        if shared and packet.length <= first:
            raise ValueError("a packet that starts in a shared beat needs a beat of its own to end in")
        if shared:
            beat = self.open_end
            beat[0] |= CTL_START | (lane << 8)
            beat[3] = packet.uid
        else:
            single = not packet.no_end and packet.length <= first and not self.after_no_end
            if single:
                count = 8 * lane + packet.length - 1
                ctl = make_ctl(True, True, packet.error, count, lane)
                beat = [ctl, 0, 0, packet.uid]
                self.beats.append(beat)
                self.open_end = None
                self.after_no_end = False
                return
            beat = [make_ctl(True, False, False, 0, lane), 0, 0, packet.uid]
            self.beats.append(beat)

        sent = first
        remaining = packet.length - first
        if packet.no_end:
            while remaining > 0:
                self.beats.append([0, packet.uid, sent, 0])
                sent += BEAT_BYTES
                remaining -= BEAT_BYTES
            self.open_end = None
            self.after_no_end = True
            return
        while remaining > BEAT_BYTES:
            self.beats.append([0, packet.uid, sent, 0])
            sent += BEAT_BYTES
            remaining -= BEAT_BYTES
        beat = [make_ctl(False, True, packet.error, remaining - 1, 0), packet.uid, sent, 0]
        self.beats.append(beat)
        self.open_end = beat
        self.after_no_end = False


def compress(beats):
    """Run-length form: [repeat, ctl, uid_a, offset_a, uid_b]."""
    lines = []
    for ctl, uid_a, offset_a, uid_b in beats:
        if lines and ctl == 0 and uid_b == 0:
            last = lines[-1]
            repeat, last_ctl, last_uid, last_offset, last_b = last
            step = BEAT_BYTES * repeat if last_uid else 0
            if last_ctl == 0 and last_b == 0 and last_uid == uid_a and \
                    (uid_a == 0 or last_offset + step == offset_a):
                last[0] += 1
                continue
        lines.append([1, ctl, uid_a, offset_a, uid_b])
    return lines


class Receiver:
    """The receive side's framing, beat by beat. Each packet start gives one
    outcome: [uid, bytes sent, bytes stored, error, kind]."""

    def __init__(self):
        self.outcomes = []
        self.current = None
        self.discarding = False

    def _finish(self, stored, error):
        outcome = self.current
        if stored < MIN_PACKET:
            outcome[2:5] = [0, False, KIND_RUNT]
        else:
            outcome[2:5] = [min(stored, MAX_PACKET), error, KIND_DELIVER]
        self.current = None

    def _start(self, uid, first, runt=False):
        self.current = [uid, first, 0, False, KIND_RUNT if runt else KIND_DELIVER]
        self.outcomes.append(self.current)
        self.discarding = runt

    def _add(self, count):
        self.current[1] += count
        if not self.discarding and self.current[1] > MAX_PACKET:
            self.current[2:5] = [MAX_PACKET, True, KIND_DELIVER]
            self.discarding = True

    def beat(self, ctl, uid_a, uid_b):
        start, end, error, count, lane = split_ctl(ctl)
        in_packet = self.current is not None
        if in_packet and start and not end:
            if not self.discarding:
                self._finish(self.current[1], True)
            self.current = None
            self._start(uid_b, BEAT_BYTES - 8 * lane)
        elif in_packet and end:
            self._add(count + 1)
            if not self.discarding:
                self._finish(self.current[1], error)
            self.current = None
            self.discarding = False
            if start:
                self._start(uid_b, BEAT_BYTES - 8 * lane, runt=8 * lane <= count)
        elif in_packet:
            self._add(BEAT_BYTES)
        elif start and end:
            self._start(uid_b, count - 8 * lane + 1)
            self._finish(self.current[1], error)
        elif start:
            self._start(uid_b, BEAT_BYTES - 8 * lane)

    def run(self, beats, ignored=0):
        # beats at the first edges after a lane reset count for nothing, nor does a packet started in them
        for index, (ctl, uid_a, _, uid_b) in enumerate(beats):
            if index < ignored:
                if ctl & CTL_START:
                    self.outcomes.append([uid_b, 0, 0, False, KIND_IGNORED])
                continue
            self.beat(ctl, uid_a, uid_b)
        return self.outcomes


class Packer:
    """One port's byte stream: sequence numbers and first-byte offsets."""

    def __init__(self, page_bytes):
        self.page_bytes = page_bytes
        self.position = 0
        self.seq = 0

    def restart(self, core_reset=False):
        self.position = 0
        if core_reset:
            self.seq = 0

    def store(self, length):
        offset = self.position % self.page_bytes
        first_page = self.position // self.page_bytes
        last_page = (self.position + length - 1) // self.page_bytes
        seq = self.seq
        self.position += length
        self.seq = (self.seq + 1) & 0xFF
        return seq, offset, first_page, last_page


def header_words(length):
    """Header words of a stored packet: (bytes field, last) per word."""
    header = min(length, HEADER_BYTES)
    words = (header + BEAT_BYTES - 1) // BEAT_BYTES
    fields = []
    for word in range(words):
        last = word == words - 1
        valid = header - BEAT_BYTES * word if last else BEAT_BYTES
        fields.append((valid - 1, last))
    return fields
