#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the time stamps of its library and structures zeroed."""

import argparse
import hashlib
import struct
import sys

# Records whose payload is two creation and modification dates of six 16-bit words each
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
DATE_BYTES = 24
END_LIBRARY = 0x0400


def digest(path):
    """Digest, record count and dated records of one stream. Raises ValueError on a broken stream."""
    sha = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                raise ValueError(f"{path} ends before ENDLIB")
            if len(head) < 4:
                raise ValueError(f"{path} ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise ValueError(f"{path} has a record of length {length} at byte {stream.tell() - 4}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path} ends inside a record")
            if kind in DATED_RECORDS:
                if len(body) != DATE_BYTES:
                    raise ValueError(f"{path} has a {DATED_RECORDS[kind]} record of {len(body)} bytes")
                body = bytes(DATE_BYTES)
                dated += 1
            sha.update(head + body)
            records += 1
            if kind == END_LIBRARY:
                break
    return sha.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--same", action="store_true", help="fail unless every stream has the same digest")
    args = parser.parse_args()
    found = {}
    for path in args.gds:
        try:
            value, records, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        found[path] = value
        print(f"{value}  {path} ({records} records, {dated} time stamps zeroed)")
    if args.same and len(set(found.values())) != 1:
        print("gds_digest: FAIL, the streams differ beyond their time stamps")
        return 1
    if args.same:
        print("gds_digest: PASS, the streams are equal but for their time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
