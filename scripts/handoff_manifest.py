import argparse
import csv
import gzip
import hashlib
import os
import struct
import sys

COLUMNS = ["path", "bytes", "sha256", "compare", "compare_sha256", "run", "commit"]

BGNLIB = 0x0102
BGNSTR = 0x0502
CHUNK = 1 << 22


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_without_dates(path):
    # klayout stamps the write time into every BGNLIB and BGNSTR record; the twelve date words are
    # zeroed and every other byte of the stream is kept
    digest = hashlib.sha256()
    with gzip.open(path, "rb") as stream:
        data = stream.read()
    view = memoryview(data)
    position = 0
    start = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError(f"{path}: GDS record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            digest.update(view[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
    digest.update(view[start:])
    return digest.hexdigest()


def spef_without_date(path):
    digest = hashlib.sha256()
    with gzip.open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def sdc_sorted(path):
    # write_sdc lists the derates of several library cells in the order of a pointer set, so the
    # commands are compared as a sorted list, each with its continuation lines joined
    with gzip.open(path, "rt") as stream:
        text = stream.read()
    commands = text.replace("\\\n", " ").splitlines()
    return hashlib.sha256("\n".join(sorted(commands)).encode()).hexdigest()


def liberty_sorted(path):
    # write_timing_model lists the timing groups of a pin in an order that changes between runs, so
    # the statements of every group are compared sorted, at every level of nesting
    with gzip.open(path, "rt") as stream:
        lines = [line.strip() for line in stream if line.strip()]
    stack = [[]]
    for line in lines:
        if line.endswith("{"):
            stack.append([line])
        elif line == "}":
            group = stack.pop()
            stack[-1].append(group[0] + "\n" + "\n".join(sorted(group[1:])) + "\n}")
        else:
            stack[-1].append(line)
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return hashlib.sha256("\n".join(sorted(stack[0])).encode()).hexdigest()


COMPARISONS = {
    ".gds.gz": ("gds_without_dates", gds_without_dates),
    ".spef.gz": ("spef_without_date", spef_without_date),
    ".sdc.gz": ("sdc_sorted", sdc_sorted),
    ".lib.gz": ("liberty_sorted", liberty_sorted),
}


def comparison(name):
    for ending, (compare, _) in COMPARISONS.items():
        if name.endswith(ending):
            return compare
    return "sha256"


def compare_digest(path, compare):
    for name, digest in COMPARISONS.values():
        if name == compare:
            return digest(path)
    return file_digest(path)


def read_manifest(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if rows and list(rows[0].keys()) != COLUMNS:
        raise ValueError(f"{path}: columns {list(rows[0].keys())}, expected {COLUMNS}")
    return rows


def write(arguments):
    revision = f"rev{arguments.revision}"
    folder = os.path.join(arguments.handoff, revision)
    names = sorted(name for name in os.listdir(folder) if name.endswith(".gz"))
    if not names:
        sys.exit(f"FAIL  no compressed view in {folder}")
    kept = []
    if os.path.exists(arguments.manifest):
        kept = [row for row in read_manifest(arguments.manifest) if not row["path"].startswith(revision + "/")]
    rows = []
    for name in names:
        path = os.path.join(folder, name)
        compare = comparison(name)
        sha256 = file_digest(path)
        rows.append({
            "path": f"{revision}/{name}",
            "bytes": os.path.getsize(path),
            "sha256": sha256,
            "compare": compare,
            "compare_sha256": sha256 if compare == "sha256" else compare_digest(path, compare),
            "run": arguments.run,
            "commit": arguments.commit,
        })
        print(f"{revision}/{name}  {os.path.getsize(path)} bytes  {compare}")
    with open(arguments.manifest, "w", newline="") as stream:
        table = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
        table.writeheader()
        table.writerows(sorted(kept + rows, key=lambda row: row["path"]))


def check(arguments):
    revision = f"rev{arguments.revision}"
    folder = os.path.join(arguments.handoff, revision)
    expected = [row for row in read_manifest(arguments.manifest) if row["path"].startswith(revision + "/")]
    if not expected:
        print(f"FAIL  {arguments.manifest} lists nothing of {revision}")
        return 1
    failures = 0
    listed = set()
    for row in expected:
        name = row["path"].split("/", 1)[1]
        listed.add(name)
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            print(f"FAIL  {row['path']}  missing from {folder}")
            failures += 1
            continue
        if row["compare"] != comparison(name):
            print(f"FAIL  {row['path']}  listed for {row['compare']}, which is not this file's comparison")
            failures += 1
            continue
        found = compare_digest(path, row["compare"])
        if found == row["compare_sha256"]:
            print(f"PASS  {row['path']}  {row['compare']}")
        else:
            print(f"FAIL  {row['path']}  {row['compare']} {found}, manifest {row['compare_sha256']}")
            failures += 1
    for name in sorted(os.listdir(folder)):
        if name.endswith(".gz") and name not in listed:
            print(f"FAIL  {revision}/{name}  not in the manifest")
            failures += 1
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--revision", required=True, choices=["A", "B", "C", "D"])
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
