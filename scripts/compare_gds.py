#!/usr/bin/env python3
# ============================================================================
# compare_gds.py  Record-by-record GDS comparison without dates
# ============================================================================
"""Compare two GDS files record by record. The modification and access dates of the library and of each
structure are written at every merge, so they are left out; every other byte must be equal."""

import argparse
import hashlib
import os
import struct
import sys
import tempfile

DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    """Yield the record type and the payload of each record, dates blanked."""
    with open(path, "rb") as source:
        data = source.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s ends inside a record header at byte %d" % (path, offset))
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError("%s has a record of length %d at byte %d" % (path, length, offset))
        payload = data[offset + 4:offset + length]
        if kind >> 8 in DATED_RECORDS:
            payload = bytes(len(payload))
        yield offset, kind, payload
        offset += length
        if kind >> 8 == 0x04:
            return
    raise ValueError("%s has no ENDLIB record" % path)


def compare(first, second):
    """Return the record count and a description of the first difference, or None."""
    digest = hashlib.sha256()
    count = 0
    left = records(first)
    right = records(second)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            return count, None, digest.hexdigest()
        if a is None or b is None:
            return count, "%s ends after %d records" % (first if a is None else second, count), None
        if a[1:] != b[1:]:
            return count, "record %d differs (type 0x%04x at byte %d, type 0x%04x at byte %d)" \
                % (count, a[1], a[0], b[1], b[0]), None
        digest.update(struct.pack(">H", a[1]) + a[2])
        count += 1


def self_test(path):
    """A copy with one coordinate byte changed must differ."""
    with open(path, "rb") as source:
        data = bytearray(source.read())
    for offset, kind, _ in records(path):
        if kind == 0x1003:
            data[offset + 7] ^= 0x01
            break
    else:
        raise ValueError("%s holds no XY record" % path)
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as copy:
        copy.write(data)
    try:
        _, difference, _ = compare(path, copy.name)
    finally:
        os.remove(copy.name)
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--self-test", action="store_true", help="also compare the first with a damaged copy")
    arguments = parser.parse_args()

    try:
        count, difference, digest = compare(arguments.first, arguments.second)
        if arguments.self_test:
            caught = self_test(arguments.first)
            print("self-test: damaged copy %s" % ("caught, %s" % caught if caught else "NOT caught"))
            if not caught:
                return 1
    except (OSError, ValueError) as error:
        print("GDS COMPARE FAIL: %s" % error)
        return 1
    if difference:
        print("GDS COMPARE DIFFERENT: %s" % difference)
        return 1
    print("GDS COMPARE IDENTICAL: %d records equal apart from dates, sha256 without dates %s" % (count, digest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
