#!/usr/bin/env python3
"""Two GDS streams hold the same layout: every record the same, the dates aside.

A GDS writer stamps the library (BGNLIB) and every structure (BGNSTR) with
the time of writing, so two streams of one database differ in those dates
alone. This compares the streams record by record, leaves out the payload
of those two record types, and names the first record that differs.
Exit 0 when the layouts are the same, 1 when they differ, 2 when a file
can't be read as GDS.
"""

import argparse
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
CHUNK = 1 << 20


class Unreadable(Exception):
    pass


def records(path):
    """(offset, record type, data type, payload) for every record up to ENDLIB."""
    with open(path, "rb") as stream:
        buffer = b""
        position = 0
        offset = 0
        ended = False
        while True:
            if len(buffer) - position < 4:
                more = stream.read(CHUNK)
                buffer = buffer[position:] + more
                position = 0
                if len(buffer) < 4:
                    if buffer or not ended:
                        raise Unreadable(f"{path}: ends at byte {offset} without ENDLIB")
                    return
            length, kind, data = struct.unpack_from(">HBB", buffer, position)
            if length < 4 or length % 2:
                raise Unreadable(f"{path}: record of length {length} at byte {offset}")
            while len(buffer) - position < length:
                more = stream.read(CHUNK)
                if not more:
                    raise Unreadable(f"{path}: record at byte {offset} runs past the end")
                buffer = buffer[position:] + more
                position = 0
            payload = buffer[position + 4:position + length]
            yield offset, kind, data, payload
            position += length
            offset += length
            if kind == ENDLIB:
                ended = True
                # Some writers pad the stream after ENDLIB
                rest = buffer[position:] + stream.read()
                if rest.strip(b"\0"):
                    raise Unreadable(f"{path}: data after ENDLIB at byte {offset}")
                return


def compare(first, second):
    count = 0
    dated = 0
    pairs = zip(records(first), records(second))
    for (offset_a, kind_a, data_a, payload_a), (offset_b, kind_b, data_b, payload_b) in pairs:
        count += 1
        if kind_a != kind_b or data_a != data_b:
            return False, (f"record {count} differs in type: 0x{kind_a:02x}/{data_a} at byte {offset_a} "
                           f"against 0x{kind_b:02x}/{data_b} at byte {offset_b}")
        if kind_a in DATED:
            dated += 1
            if len(payload_a) != len(payload_b):
                return False, f"record {count} ({DATED[kind_a]}) differs in length"
            continue
        if payload_a != payload_b:
            return False, f"record {count} (type 0x{kind_a:02x}) differs, at byte {offset_a} and {offset_b}"
        if kind_a == ENDLIB:
            return True, f"{count} records the same, {dated} dates left out"
    return False, f"one stream ends after {count} records, the other goes on"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        same, message = compare(args.first, args.second)
    except (OSError, Unreadable) as error:
        print(f"gds_same: FAIL, {error}")
        return 2
    print(f"gds_same: {'PASS' if same else 'FAIL'}, {message}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
