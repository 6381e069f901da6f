"""Digests of a routed layout: the DEF as written, and the GDS without its time stamps."""

import hashlib
import struct
import sys

# record types whose data begins with two time stamps of six 16-bit words each
STAMPED_RECORDS = {0x0102, 0x0502}


def def_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in STAMPED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: time stamp record of {length} bytes at byte {offset}")
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_digest.py DEF GDS")
    print(f"{def_digest(sys.argv[1])}  def")
    print(f"{gds_digest(sys.argv[2])}  gds")


if __name__ == "__main__":
    main()
