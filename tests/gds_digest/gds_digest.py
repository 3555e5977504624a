import argparse
import hashlib
import sys

# BGNLIB and BGNSTR carry the modification and access times of the writing run
DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length == 0:
            # Zero padding after ENDLIB
            if kind != 0 or any(data[offset:]):
                raise SystemExit(f"{path}: record of length 0 at byte {offset}")
            break
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
    if records == 0:
        raise SystemExit(f"{path}: no records")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--expect", help="digest that the file must have")
    args = parser.parse_args()
    value, records = digest(args.gds)
    print(f"{value}  {args.gds} ({records} records, dates of BGNLIB and BGNSTR cleared)")
    if args.expect is not None and value != args.expect:
        print(f"GDS DIGEST FAIL: expected {args.expect}")
        return 1
    if args.expect is not None:
        print("GDS DIGEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
