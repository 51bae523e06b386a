# CRC32C record vectors for the testbench

from model.wla_model import simple_record


def vectors():
    cases = [
        (simple_record(0, 0x123456, 20, commit=True, rtype=7), 0x1000),
        (simple_record(3, 0xC00001, 0, commit=False, rtype=0xA5), 0xFF_FFFF_FFF0),
        (simple_record(2, 0x800042, 64, commit=True, rtype=1, fill=0x80, framing_beats=2), 0x12_3456_7890),
    ]
    for record, lsn in cases:
        units = record.units(lsn)
        yield units[:-1], int.from_bytes(units[-1], "little")


def main():
    print("    // Record vectors from python3 -m model.crc_vectors")
    for body, trailer in vectors():
        print("    value = 32'hFFFF_FFFF;")
        for unit in body:
            print(f"    value = crc_unit(value, 128'h{int.from_bytes(unit, 'little'):032x});")
        print(f"    if (~value != 32'h{trailer & 0xFFFFFFFF:08x}) fail(\"CRC32C record vector\");")


if __name__ == "__main__":
    main()
