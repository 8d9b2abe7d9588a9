"""Compare one run of the flow with a recorded run.

files     sha256 of each named file in two results folders; a GDS is also compared with the date
          words of its BGNLIB and BGNSTR records set to zero, and a SPEF without its *DATE line,
          since those hold the time of writing.
figures   every figure that runs/signoff.csv records for one configuration, against the figures of
          a sign-off report (report.json), equal when equal to the record's six significant digits.
manifest  the compare_sha256 column of two hand-off manifests, row by row.

Each prints one line an item and exits with 1 if any item differs or is missing, 2 on a file that
cannot be read. A missing file or figure is never counted as equal.
"""

import argparse
import csv
import gzip
import hashlib
import json
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
CHUNK = 1 << 22


def opened(path):
    return gzip.open(path, "rb") if path.endswith(".gz") else open(path, "rb")


def digest(path):
    value = hashlib.sha256()
    with opened(path) as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            value.update(block)
    return value.hexdigest()


def gds_without_dates(path):
    value = hashlib.sha256()
    with opened(path) as stream:
        data = stream.read()
    view = memoryview(data)
    position = 0
    start = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError(f"{path}: GDS record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            value.update(view[start:position + 4])
            value.update(bytes(length - 4))
            start = position + length
        position += length
    if position != len(data):
        raise ValueError(f"{path}: {len(data) - position} bytes after the last whole record")
    value.update(view[start:])
    return value.hexdigest()


def spef_without_date(path):
    value = hashlib.sha256()
    dates = 0
    with opened(path) as stream:
        for line in stream:
            if line.startswith(b"*DATE "):
                dates += 1
            else:
                value.update(line)
    if dates != 1:
        raise ValueError(f"{path}: {dates} *DATE lines, expected 1")
    return value.hexdigest()


def compare_files(arguments):
    worst = 0
    for name in arguments.names:
        ours = os.path.join(arguments.ours, name)
        theirs = os.path.join(arguments.theirs, name)
        missing = [path for path in (ours, theirs) if not os.path.isfile(path)]
        if missing:
            print(f"MISSING  {name}  {' '.join(missing)}")
            worst = max(worst, 1)
            continue
        try:
            if digest(ours) == digest(theirs):
                print(f"same     {name}")
                continue
            if ".gds" in name:
                relaxed, how = gds_without_dates, "without dates"
            elif ".spef" in name:
                relaxed, how = spef_without_date, "without *DATE"
            else:
                relaxed = None
            if relaxed and relaxed(ours) == relaxed(theirs):
                print(f"same     {name}  ({how})")
                continue
        except (OSError, ValueError) as error:
            print(f"ERROR    {name}  {error}")
            worst = 2
            continue
        sizes = f"{os.path.getsize(ours)} and {os.path.getsize(theirs)} bytes"
        print(f"DIFFERS  {name}  {sizes}")
        worst = max(worst, 1)
    return worst


def compare_figures(arguments):
    with open(arguments.report) as stream:
        figures = json.load(stream)["figures"]
    with open(arguments.record, newline="") as stream:
        rows = [row for row in csv.DictReader(stream) if row["name"] == arguments.name]
    if not rows:
        print(f"MISSING  no row for {arguments.name} in {arguments.record}")
        return 1
    worst = 0
    for row in rows:
        figure = row["figure"]
        recorded = float(row["value"])
        if figure not in figures:
            print(f"MISSING  {figure}  recorded {row['value']}, not in the report")
            worst = 1
            continue
        value = float(figures[figure])
        if value == recorded:
            print(f"same     {figure}  {row['value']}")
        elif float(f"{value:.6g}") == recorded:
            # the record keeps six significant digits
            print(f"same     {figure}  {row['value']}  (this run {figures[figure]})")
        else:
            print(f"DIFFERS  {figure}  recorded {row['value']}, this run {figures[figure]}")
            worst = 1
    return worst


def read_manifest(path):
    with open(path, newline="") as stream:
        return {row["path"]: row for row in csv.DictReader(stream)}


def compare_manifests(arguments):
    ours = read_manifest(arguments.ours)
    theirs = read_manifest(arguments.theirs)
    worst = 0
    for path in sorted(set(ours) | set(theirs)):
        if path not in ours or path not in theirs:
            print(f"MISSING  {path}  only in {arguments.ours if path in ours else arguments.theirs}")
            worst = 1
            continue
        a, b = ours[path], theirs[path]
        if a["compare"] == b["compare"] and a["compare_sha256"] == b["compare_sha256"]:
            print(f"same     {path}  ({a['compare']}; {b['run']} {b['commit']})")
        else:
            print(f"DIFFERS  {path}  {a['compare_sha256'][:12]} against {b['compare_sha256'][:12]}")
            worst = 1
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("--ours", required=True)
    files.add_argument("--theirs", required=True)
    files.add_argument("names", nargs="+")
    figures = commands.add_parser("figures")
    figures.add_argument("--report", required=True)
    figures.add_argument("--record", required=True)
    figures.add_argument("--name", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--ours", required=True)
    manifest.add_argument("--theirs", required=True)
    arguments = parser.parse_args()
    handler = {"files": compare_files, "figures": compare_figures, "manifest": compare_manifests}
    sys.exit(handler[arguments.command](arguments))


if __name__ == "__main__":
    main()
