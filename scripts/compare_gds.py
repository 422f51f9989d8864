"""Compare two GDS files record by record, leaving out the dates.

Run as: python3 scripts/compare_gds.py A.gds B.gds

GDS stores a modification and an access date in each BGNLIB and BGNSTR
record, so two streams of one layout written at different times differ in
those bytes. Every other record must be equal. Exit status 0 when they are,
1 when any other record differs (the first one is named), 2 when a file
cannot be read as a stream of GDS records.
"""

import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    """The (type, body) pairs of a GDS file, with the dates of BGNLIB and BGNSTR left out."""
    with open(path, "rb") as stream:
        data = stream.read()
    result = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length == 0 and not data[offset:].strip(b"\0"):
            break
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        kind = data[offset + 2]
        body = b"" if kind in DATED else data[offset + 4:offset + length]
        result.append((kind, body, offset))
        offset += length
    if not result or result[-1][0] != 0x04:
        raise ValueError(f"{path}: no ENDLIB record at the end")
    return result


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    try:
        first, second = records(argv[1]), records(argv[2])
    except (OSError, ValueError) as error:
        print(f"cannot compare: {error}")
        return 2
    for index, (a, b) in enumerate(zip(first, second)):
        if a[:2] != b[:2]:
            print(f"record {index} differs: type 0x{a[0]:02x} at byte {a[2]} of {argv[1]}, "
                  f"type 0x{b[0]:02x} at byte {b[2]} of {argv[2]}")
            return 1
    if len(first) != len(second):
        print(f"{argv[1]} has {len(first)} records, {argv[2]} has {len(second)}")
        return 1
    print(f"equal apart from BGNLIB and BGNSTR dates: {len(first)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
