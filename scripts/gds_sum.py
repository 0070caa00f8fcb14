#!/usr/bin/env python3
# Sum of a GDS file without its writing times

import hashlib
import sys

# BGNLIB and BGNSTR record when the library and each structure were
# written, so that two writings of one layout differ there alone; their
# times count as zero
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_sum(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: time record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    # Padding after ENDLIB counts as well
    digest.update(data[position:])
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_sum.py FILE...")
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{gds_sum(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_sum: {error}", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
