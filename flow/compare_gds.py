#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_gds.py  Two GDS files equal but for their dates
# ----------------------------------------------------------------------------

import argparse
import struct
import sys

# Library and structure headers carry the dates of writing
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(data):
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            if length == 0 and not data[position:].strip(b"\0"):
                return
            raise ValueError(f"record of length {length} at byte {position}")
        yield position, length, kind
        position += length


def undated(path):
    with open(path, "rb") as source:
        data = bytearray(source.read())
    dated = 0
    for position, length, kind in records(data):
        if kind in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
            dated += 1
    return data, dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    try:
        before, dated = undated(args.before)
        after, _ = undated(args.after)
    except (OSError, ValueError) as error:
        print(f"GDS: cannot read: {error}")
        sys.exit(1)

    if before == after:
        print(f"GDS: equal but for the dates of {dated} library and structure headers ({len(before)} bytes)")
        return
    first = next((index for index, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
    print(f"GDS: differs from byte {first} ({len(before)} and {len(after)} bytes)")
    sys.exit(1)


if __name__ == "__main__":
    main()
