# Write-ahead-log reference model

from dataclasses import dataclass, field

LSN_BITS = 40
LSN_MOD = 1 << LSN_BITS
UNIT_BYTES = 16
SEGMENT_BYTES = 8192
BEAT_BYTES = 64
MAX_PAYLOAD = 8160
SEGMENT_IDS = 16
CRC_POLY = 0x82F63B78


def _crc_table():
    table = []
    for n in range(256):
        crc = n
        for _ in range(8):
            crc = (crc >> 1) ^ CRC_POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data, crc=0):
    # Continue from a finished value, as the iSCSI CRC is usually chained
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def lsn_after(a, b):
    diff = (b - a) % LSN_MOD
    return diff != 0 and diff < LSN_MOD // 2


def lsn_at_or_after(a, b):
    return (b - a) % LSN_MOD < LSN_MOD // 2


def unit_to_int(unit):
    return int.from_bytes(unit, "little")


def int_to_unit(value):
    return value.to_bytes(UNIT_BYTES, "little")


@dataclass
class Record:
    lane: int
    tag: int
    commit: bool
    rtype: int
    desc_len: int
    beats: list = field(default_factory=list)  # (16 data bytes, 16-bit keep) as sent

    @property
    def length(self):
        return min(self.desc_len, MAX_PAYLOAD)

    @property
    def payload_units(self):
        return (self.length + UNIT_BYTES - 1) // UNIT_BYTES

    @property
    def size(self):
        return UNIT_BYTES * (2 + self.payload_units)

    @property
    def cut(self):
        return self.desc_len > MAX_PAYLOAD

    @property
    def framing(self):
        return len(self.beats) != self.payload_units

    def payload(self, k):
        if k >= len(self.beats):
            return bytes(UNIT_BYTES)
        data, keep = self.beats[k]
        return bytes(data[j] if (keep >> j) & 1 else 0 for j in range(UNIT_BYTES))

    def header(self, lsn):
        value = lsn % LSN_MOD
        value |= (self.rtype & 0xFF) << 40
        value |= self.length << 48
        value |= (self.tag & 0xFFFFFF) << 64
        value |= int(self.commit) << 88
        return int_to_unit(value)

    def units(self, lsn):
        header = self.header(lsn)
        body = [header] + [self.payload(k) for k in range(self.payload_units)]
        crc = crc32c(b"".join(body))
        trailer = int_to_unit(crc | (int(self.framing) << 32))
        return body + [trailer]


def simple_record(lane, tag, length, commit=True, rtype=0, fill=None, framing_beats=None):
    beats = []
    count = (length + UNIT_BYTES - 1) // UNIT_BYTES if framing_beats is None else framing_beats
    for k in range(count):
        data = bytes(((fill or 0) + 16 * k + j) & 0xFF for j in range(UNIT_BYTES))
        valid = min(UNIT_BYTES, max(0, length - UNIT_BYTES * k)) if framing_beats is None else UNIT_BYTES
        keep = (1 << valid) - 1 if valid else 0xFFFF
        beats.append((data, keep))
    return Record(lane, tag, commit, rtype, length, beats)


@dataclass
class Segment:
    seg_id: int
    start: int
    length: int = 0
    records: list = field(default_factory=list)

    @property
    def end(self):
        return (self.start + self.length) % LSN_MOD


class Log:
    """Places records in grant order and seals segments as the specification says."""

    def __init__(self, start_lsn=0):
        self.start = start_lsn % LSN_MOD
        self.tail = self.start
        self.next_id = 0
        self.open = Segment(0, self.start)
        self.sealed = []
        self.placed = []

    def seal(self):
        if self.open.length == 0:
            return False
        self.sealed.append(self.open)
        self.next_id = (self.next_id + 1) % SEGMENT_IDS
        self.open = Segment(self.next_id, self.tail)
        return True

    def place(self, record):
        if self.open.length + record.size > SEGMENT_BYTES:
            self.seal()
        lsn = self.tail
        self.open.records.append((lsn, record))
        self.open.length += record.size
        self.placed.append((lsn, record))
        self.tail = (self.tail + record.size) % LSN_MOD
        if self.open.length == SEGMENT_BYTES:
            self.seal()
        return lsn

    def segment_bytes(self, segment):
        data = b""
        for lsn, record in segment.records:
            data += b"".join(record.units(lsn))
        return data


def flush_beats(log, segment):
    data = log.segment_bytes(segment)
    count = (segment.length + BEAT_BYTES - 1) // BEAT_BYTES
    beats = []
    for j in range(count):
        chunk = data[BEAT_BYTES * j:BEAT_BYTES * (j + 1)]
        keep = (1 << len(chunk)) - 1
        beats.append({
            "tdata": int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little"),
            "tkeep": keep,
            "tlast": j == count - 1,
            "seg_id": segment.seg_id,
            "start_lsn": segment.start,
            "length": segment.length,
        })
    return beats


class Scoreboard:
    """Acknowledgments, durable watermark and commit release."""

    def __init__(self, start_lsn=0):
        self.durable = start_lsn % LSN_MOD
        self.flushed = []
        self.waiting = []
        self.ack_errors = 0
        self.released = []

    def flushed_segment(self, segment):
        self.flushed.append({"segment": segment, "acked": False})
        for lsn, record in segment.records:
            if record.commit:
                self.waiting.append((record.tag, (lsn + record.size) % LSN_MOD))

    def ack(self, seg_id):
        for entry in self.flushed:
            if entry["segment"].seg_id == seg_id and not entry["acked"]:
                entry["acked"] = True
                break
        else:
            self.ack_errors += 1
        while self.flushed and self.flushed[0]["acked"]:
            self.durable = self.flushed.pop(0)["segment"].end
        while self.waiting and lsn_at_or_after(self.waiting[0][1], self.durable):
            self.released.append(self.waiting.pop(0)[0])


def parse_log(data, start_lsn):
    """Walks a byte string of whole records and returns their header fields."""
    records = []
    offset = 0
    while offset < len(data):
        header = unit_to_int(data[offset:offset + UNIT_BYTES])
        length = (header >> 48) & 0xFFFF
        units = (length + UNIT_BYTES - 1) // UNIT_BYTES
        body = data[offset:offset + UNIT_BYTES * (1 + units)]
        trailer = unit_to_int(data[offset + len(body):offset + len(body) + UNIT_BYTES])
        lsn = header & (LSN_MOD - 1)
        if lsn != (start_lsn + offset) % LSN_MOD:
            raise ValueError(f"header LSN {lsn:#x} at offset {offset}")
        if trailer & 0xFFFFFFFF != crc32c(body):
            raise ValueError(f"trailer CRC at offset {offset}")
        records.append({"lsn": lsn, "length": length, "tag": (header >> 64) & 0xFFFFFF,
                        "commit": (header >> 88) & 1, "framing": (trailer >> 32) & 1})
        offset += len(body) + UNIT_BYTES
    return records
