#!/usr/bin/env python3
"""SHA-256 of build results with their write dates masked.

The GDS holds the date of each write in its library and structure headers, and SPEF
in its *DATE line, so two builds of the same layout differ in those bytes alone. This
script hashes each file with those fields set to zeros and every other byte as it is,
so that the digests of two builds can be compared with diff. Every other file is hashed
whole.

    build_digest.py FILE...          one line a file: digest, then the name given

A file that cannot be read, or a GDS whose records do not parse to its end, stops the
script with exit 1.
"""
import hashlib
import struct
import sys

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
DATE_RECORDS = (GDS_BGNLIB, GDS_BGNSTR)


def gds_digest(path):
    """Hash every record; the 12 date words of BGNLIB and BGNSTR are hashed as zeros."""
    with open(path, "rb") as handle:
        data = memoryview(handle.read())
    digest = hashlib.sha256()
    offset = 0
    end = len(data)
    ended = False
    while offset < end:
        if offset + 4 > end:
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > end:
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        if record in DATE_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
            digest.update(data[offset:offset + 4])
            digest.update(bytes(24))
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if record == GDS_ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    # Bytes after ENDLIB are padding; hash them as they are.
    digest.update(data[offset:])
    return digest.hexdigest()


def spef_digest(path):
    """Hash every line; the *DATE line of the header is hashed as '*DATE'."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                digest.update(b"*DATE\n")
            else:
                digest.update(line)
    return digest.hexdigest()


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return plain_digest(path)


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    try:
        for path in argv[1:]:
            print(f"{file_digest(path)}  {path}")
    except (OSError, ValueError) as error:
        print(f"build_digest: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
