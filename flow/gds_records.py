import argparse
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2B: "PROPATTR",
    0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE",
}


def read_records(path):
    data = open(path, "rb").read()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_records: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_records: {path} has a record of length {length} at byte {offset}")
        records.append((kind, data[offset + 4:offset + length]))
        offset += length
        if kind == 0x04:
            break
    if not records or records[-1][0] != 0x04:
        sys.exit(f"gds_records: {path} has no ENDLIB record")
    return records


parser = argparse.ArgumentParser(description="Compare two GDS files record by record.")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--show", type=int, default=5, help="differing records to print")
arguments = parser.parse_args()

first = read_records(arguments.first)
second = read_records(arguments.second)
print(f"gds_records: {len(first)} records in {arguments.first}, {len(second)} in {arguments.second}")

# Records are paired by position, so a difference in count is reported on its own.
counts = {}
structures = set()
structure = None
shown = 0
for index, (left, right) in enumerate(zip(first, second)):
    if left[0] == 0x05 and index + 1 < len(first) and first[index + 1][0] == 0x06:
        structure = first[index + 1][1].rstrip(b"\0").decode("ascii", "replace")
    if left == right:
        continue
    name = RECORD_NAMES.get(left[0], f"0x{left[0]:02x}")
    if left[0] != right[0]:
        name = f"{name}/{RECORD_NAMES.get(right[0], f'0x{right[0]:02x}')}"
    counts[name] = counts.get(name, 0) + 1
    if structure is not None:
        structures.add(structure)
    if shown < arguments.show:
        print(f"  record {index} {name} in {structure or 'the library'}: {left[1].hex()[:48]} / {right[1].hex()[:48]}")
        shown += 1

if len(first) != len(second):
    counts["count"] = abs(len(first) - len(second))
if counts:
    listing = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"gds_records: DIFFER ({len(structures)} structures): {listing}")
    sys.exit(1)
print("gds_records: identical records")
