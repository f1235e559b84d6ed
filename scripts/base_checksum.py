#!/usr/bin/env python3
"""Record the released layout's checksums, or refuse an ECO base that differs.

'record' writes the SHA-256 of the release's final DEF and GDS to a record
file in runs/. 'check' compares a base DEF (and its GDS, where the record has
one and --gds is given) with that record, and fails on any difference, on a
missing file and on a record it cannot read. An ECO must be applied to the
database that was released, never to one rebuilt by a changed tool or kit.
With --recorded-def, 'check' takes the DEF's digest from another record
instead of a file, so a layout that was not built here can still be shown
to be refused."""
import argparse
import hashlib
import sys
from pathlib import Path

KINDS = ("def", "gds")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_record(path):
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in KINDS or len(fields[1]) != 64:
            sys.exit(f"base_checksum: REFUSED {path} line {number} is not 'KIND SHA256 BYTES NAME': {line}")
        entries[fields[0]] = (fields[1], int(fields[2]), fields[3])
    if "def" not in entries:
        sys.exit(f"base_checksum: REFUSED {path} records no DEF")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("record", "check"))
    parser.add_argument("--record", required=True, help="the record file in runs/")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--recorded-def", help="a record whose DEF digest is checked in place of --def (check)")
    parser.add_argument("--gds")
    parser.add_argument("--commit", default="", help="the commit the release was built from (record)")
    parser.add_argument("--layout", default="released layout", help="what the record holds (record)")
    parser.add_argument("--use", default="make eco refuses a base whose DEF differs.",
                        help="the sentence that says what reads the record (record)")
    arguments = parser.parse_args()
    if bool(arguments.def_path) == bool(arguments.recorded_def):
        parser.error("give either --def or --recorded-def")
    if arguments.recorded_def and (arguments.action == "record" or arguments.gds):
        parser.error("--recorded-def checks a DEF digest alone")

    files = {"def": arguments.def_path, "gds": arguments.gds}
    for kind, path in files.items():
        if path and not Path(path).is_file():
            sys.exit(f"base_checksum: REFUSED no {kind.upper()} {path}")

    if arguments.action == "record":
        lines = [f"# Checksums of the {arguments.layout}, written by scripts/base_checksum.py record",
                 f"# from the layout of commit {arguments.commit or 'unknown'}. {arguments.use}",
                 "# kind sha256 bytes file"]
        for kind, path in files.items():
            if path:
                lines.append(f"{kind} {digest(path)} {Path(path).stat().st_size} {Path(path).name}")
        Path(arguments.record).write_text("\n".join(lines) + "\n")
        print(f"base_checksum: recorded {' and '.join(k.upper() for k, p in files.items() if p)} in {arguments.record}")
        return

    if not Path(arguments.record).is_file():
        sys.exit(f"base_checksum: REFUSED no record {arguments.record}")
    entries = read_record(arguments.record)
    if arguments.recorded_def:
        if not Path(arguments.recorded_def).is_file():
            sys.exit(f"base_checksum: REFUSED no record {arguments.recorded_def}")
        found, found_size, _ = read_record(arguments.recorded_def)["def"]
        expected, size, name = entries["def"]
        if found != expected:
            sys.exit(f"base_checksum: REFUSED DEF recorded in {arguments.recorded_def} is not the released {name}: "
                     f"sha256 {found[:16]}... ({found_size} bytes), released {expected[:16]}... ({size} bytes)")
        print(f"base_checksum: DEF recorded in {arguments.recorded_def} is the released {name} "
              f"(sha256 {expected[:16]}...)")
        return
    for kind, path in files.items():
        if not path:
            continue
        if kind not in entries:
            sys.exit(f"base_checksum: REFUSED {arguments.record} records no {kind.upper()}")
        expected, size, name = entries[kind]
        found = digest(path)
        if found != expected:
            sys.exit(f"base_checksum: REFUSED {kind.upper()} {path} is not the released {name}: "
                     f"sha256 {found[:16]}... ({Path(path).stat().st_size} bytes), "
                     f"released {expected[:16]}... ({size} bytes)")
        print(f"base_checksum: {kind.upper()} {path} is the released {name} (sha256 {expected[:16]}...)")


if __name__ == "__main__":
    main()
