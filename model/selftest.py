# Reference model self-test

from model.wla_model import (
    LSN_MOD, Log, Record, Scoreboard, crc32c, flush_beats, lsn_after, lsn_at_or_after,
    parse_log, simple_record,
)

passed = 0
failed = 0


def check(name, condition):
    global passed, failed
    if condition:
        passed += 1
        print(f"pass  {name}")
    else:
        failed += 1
        print(f"FAIL  {name}")


def raises(function):
    try:
        function()
    except ValueError:
        return True
    return False


# CRC32C check values of the iSCSI CRC
check("crc check value", crc32c(b"123456789") == 0xE3069283)
check("crc 32 zero bytes", crc32c(bytes(32)) == 0x8A9136AA)
check("crc 32 ones bytes", crc32c(b"\xff" * 32) == 0x62A8AB43)
check("crc ascending bytes", crc32c(bytes(range(32))) == 0x46DD794E)
check("crc chained", crc32c(b"56789", crc32c(b"1234")) == 0xE3069283)

# Record framing
record = simple_record(0, 0x123456, 20, commit=True, rtype=7)
units = record.units(0x1000)
header = int.from_bytes(units[0], "little")
check("record size", record.size == 64 and len(units) == 4)
check("header fields", header & (LSN_MOD - 1) == 0x1000 and (header >> 40) & 0xFF == 7
      and (header >> 48) & 0xFFFF == 20 and (header >> 64) & 0xFFFFFF == 0x123456
      and (header >> 88) & 1 == 1 and header >> 89 == 0)
check("payload padding", units[2][4:] == bytes(12))
trailer = int.from_bytes(units[3], "little")
check("trailer crc", trailer & 0xFFFFFFFF == crc32c(b"".join(units[:3])) and trailer >> 32 == 0)
empty = simple_record(1, 1, 0)
check("empty record is 32 bytes", empty.size == 32 and not empty.framing)

# Framing errors and the length cut
early = simple_record(0, 2, 64, framing_beats=2)
check("early tlast pads with zeros", early.framing and early.units(0)[3] == bytes(16) and early.units(0)[4] == bytes(16))
late = simple_record(0, 3, 16, framing_beats=3)
check("late tlast drops beats", late.framing and len(late.units(0)) == 3)
check("late tlast sets the framing bit", int.from_bytes(late.units(0)[2], "little") >> 32 == 1)
cut = Record(0, 4, False, 0, 8191, [(bytes(16), 0xFFFF)] * 512)
check("length cut to 8160", cut.cut and cut.length == 8160 and cut.size == 8192)

# Segment rules
log = Log(0x2000)
for k in range(3):
    log.place(simple_record(k, k, 3000))
check("crossing seals at the tail", len(log.sealed) == 1 and log.sealed[0].length == 2 * 3040)
check("next segment starts at the tail", log.open.start == log.sealed[0].end and log.open.seg_id == 1)
log = Log(0)
log.place(cut)
check("a full segment seals at 8192", len(log.sealed) == 1 and log.open.length == 0)
check("empty segment is never sealed", not log.seal())
log = Log(0)
for k in range(17):
    log.place(simple_record(0, k, 8160))
check("segment IDs wrap after 15", [s.seg_id for s in log.sealed][15:] == [15, 0])

# Flush beats
log = Log(0x10)
log.place(simple_record(0, 9, 100))
log.place(simple_record(1, 10, 0))
log.seal()
segment = log.sealed[0]
beats = flush_beats(log, segment)
check("segment length", segment.length == 176)
check("beat count and tlast", len(beats) == 3 and beats[-1]["tlast"] and not beats[0]["tlast"])
check("last beat tkeep", beats[-1]["tkeep"] == (1 << 48) - 1 and beats[0]["tkeep"] == (1 << 64) - 1)
data = b"".join(b["tdata"].to_bytes(64, "little") for b in beats)[:segment.length]
parsed = parse_log(data, segment.start)
check("log parses back", [r["tag"] for r in parsed] == [9, 10] and parsed[1]["lsn"] == 0x10 + 144)
bad = bytearray(data)
bad[20] ^= 1
check("parser rejects a corrupted payload", raises(lambda: parse_log(bytes(bad), segment.start)))
check("parser rejects a wrong start", raises(lambda: parse_log(data, segment.start + 16)))

# LSN wrap
check("serial order across the wrap", lsn_after(LSN_MOD - 16, 0) and not lsn_after(0, LSN_MOD - 16))
check("at or after is reflexive", lsn_at_or_after(5 << 4, 5 << 4))
log = Log(LSN_MOD - 64)
log.place(simple_record(0, 1, 100))
log.seal()
check("record across the wrap", log.sealed[0].end == 80 and log.tail == 80)

# Acknowledgments and release order
log = Log(0)
board = Scoreboard(0)
for k in range(3):
    log.place(simple_record(k, 100 + k, 40, commit=(k != 1)))
    log.seal()
board.ack(0)
check("ack before flush is an error", board.ack_errors == 1 and board.durable == 0)
for segment in log.sealed:
    board.flushed_segment(segment)
board.ack(2)
check("out-of-order ack is held", board.durable == 0 and board.released == [])
board.ack(2)
check("duplicate ack is an error", board.ack_errors == 2)
board.ack(0)
check("watermark over the first segment", board.durable == log.sealed[0].end and board.released == [100])
board.ack(1)
check("watermark over contiguous segments", board.durable == log.sealed[2].end and board.released == [100, 102])
board.ack(9)
check("unused ID is an error", board.ack_errors == 3)

print(f"{passed} passed, {failed} failed")
raise SystemExit(1 if failed else 0)
