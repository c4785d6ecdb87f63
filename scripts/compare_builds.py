#!/usr/bin/env python3
"""Compares the published files of one block from two builds.

A GDS is compared record by record with the dates of its library and
structure headers left out, since a stream-out writes the time; every other
file is compared byte for byte. Fails on any difference or missing file.
"""
import argparse
import hashlib
import sys
from pathlib import Path

DEFAULT_FILES = ["final.def", "final.gds", "synth.v", "scan_chains.txt", "gully_stag.bumps.toml"]
DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR: 12 two-byte date fields each


def gds_digest(path):
    """Hash of a GDS's records with the dates dropped; the record count is returned too."""
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length == 0 and not data[offset:].strip(b"\x00"):
            break  # padding after ENDLIB
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} does not fit")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4]
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    if records == 0:
        raise ValueError(f"{path}: no GDS records")
    return digest.hexdigest(), records


def file_digest(path):
    if str(path).endswith(".gds"):
        return gds_digest(path)[0]
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def compare(first, second, names):
    lines = []
    failed = False
    for name in names:
        one = Path(first) / name
        two = Path(second) / name
        missing = [str(path) for path in (one, two) if not path.is_file()]
        if missing:
            lines.append(f"MISSING {name}: {', '.join(missing)}")
            failed = True
            continue
        try:
            same = file_digest(one) == file_digest(two)
        except ValueError as error:
            lines.append(f"UNREAD  {name}: {error}")
            failed = True
            continue
        how = " (dates left out)" if name.endswith(".gds") else ""
        lines.append(f"{'SAME' if same else 'DIFFER':7} {name}{how}")
        failed = failed or not same
    return failed, lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", required=True, help="block folder of one build")
    parser.add_argument("--second", required=True, help="block folder of the other build")
    parser.add_argument("--files", nargs="+", default=DEFAULT_FILES)
    args = parser.parse_args(argv)
    failed, lines = compare(args.first, args.second, args.files)
    for line in lines:
        print(line)
    print(f"compare_builds: {'FAIL' if failed else 'PASS'}, {len(args.files)} files of {args.first} and {args.second}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
