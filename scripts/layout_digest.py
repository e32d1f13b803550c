"""Digests of routed layouts, to show that a rebuild gives exactly the released layout.

    layout_digest.py FILE...                   print 'sha256  name  path' for each file
    layout_digest.py --check LIST FILE...      compare each file with its row in LIST
    layout_digest.py --move IN OUT             copy a GDS with the first point of its first XY record
                                               moved by one database unit, to see the check fail

A DEF is hashed as it stands. A GDS is hashed with the dates of its library and of each structure
(the BGNLIB and BGNSTR records) set to zero, since the writer stamps the time of writing there.
Every other byte counts. The check fails on a missing file, a file without a row in LIST, a row
that no file answers, a GDS that ends inside a record, and any difference.
"""
import hashlib
import os
import struct
import sys

DATED = {0x0102, 0x0502}   # BGNLIB, BGNSTR: record type and data type


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    at = 0
    dated = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {at} runs past the end")
        record = data[at:at + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        digest.update(record)
        at += length
        if kind == 0x0400:   # ENDLIB; what follows is padding
            digest.update(data[at:])
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if not dated:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def name(path):
    # A row names a layout by its file alone, so that a rebuild in another folder compares too.
    return os.path.basename(path)


def move_point(source, target):
    data = bytearray(open(source, "rb").read())
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            break
        if kind == 0x1003:   # XY, four-byte integers
            x = struct.unpack(">i", data[at + 4:at + 8])[0]
            data[at + 4:at + 8] = struct.pack(">i", x + 1)
            open(target, "wb").write(data)
            print(f"moved the point at byte {at + 4} of {source} from x = {x} to {x + 1}, wrote {target}")
            return 0
        at += length
    print(f"no XY record in {source}")
    return 1


def main(argv):
    if argv and argv[0] == "--move":
        return move_point(argv[1], argv[2])
    if argv and argv[0] == "--check":
        listing, files = argv[1], argv[2:]
        expected = {}
        for line in open(listing):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"MISS unparsed line in {listing}: {line}")
                return 1
            expected[fields[1]] = fields[0]
        misses = 0
        seen = set()
        for path in files:
            key = name(path)
            seen.add(key)
            try:
                found = digest(path)
            except (OSError, ValueError) as error:
                print(f"MISS {key}: {error}")
                misses += 1
                continue
            if key not in expected:
                print(f"MISS {key}: no row in {listing}")
                misses += 1
            elif found != expected[key]:
                print(f"MISS {key}: {found} differs from the release's {expected[key]}")
                misses += 1
            else:
                print(f"ok   {key}: {found}")
        for key in sorted(set(expected) - seen):
            print(f"MISS {key}: listed in {listing} but not given")
            misses += 1
        print(f"layout_digest: {len(files)} files, {misses} misses")
        return 1 if misses or not files else 0
    for path in argv:
        print(f"{digest(path)}  {name(path)}")
    return 0 if argv else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
