#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path

COLUMNS = ["file", "content", "make target", "run", "sign-off record", "bytes", "sha256"]


def fail(message):
    print(f"handoff manifest: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_records(paths):
    records = {}
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no sign-off record {path}")
        try:
            record = json.load(open(path))
        except ValueError as error:
            fail(f"cannot read {path}: {error}")
        if record.get("verdict") != "PASS":
            fail(f"{path} gives the verdict {record.get('verdict')}, not PASS")
        if not isinstance(record.get("inputs"), dict) or not record["inputs"]:
            fail(f"{path} lists no inputs")
        records[record.get("name", path)] = record
    return records


def parse_item(text):
    try:
        name, rest = text.split("=", 1)
        source, content, target = rest.split("|")
    except ValueError:
        fail(f"item '{text}' is not NAME=SOURCE|CONTENT|TARGET")
    if not name or "/" in name:
        fail(f"item '{text}' has no plain file name")
    return name, os.path.normpath(source), content, target


def build(args):
    records = read_records(args.record)
    items = [parse_item(text) for text in args.item]
    names = [item[0] for item in items]
    if len(set(names)) != len(names):
        fail("a file name is listed twice")

    # INPUTS
    bad = [source for _, source, _, _ in items if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if bad:
        fail("missing or empty inputs:\n  " + "\n  ".join(bad))

    # COPIES
    # The files go to a partial folder, which replaces the hand-off folder only once every check has passed.
    folder = Path(args.folder)
    partial = folder.with_name(folder.name + ".partial")
    if partial.exists():
        shutil.rmtree(partial)
    partial.mkdir(parents=True)
    rows = []
    for name, source, content, target in items:
        copy = partial / name
        shutil.copyfile(source, copy)
        if copy.stat().st_size != os.path.getsize(source) or copy.stat().st_size == 0:
            fail(f"{copy} is not a whole copy of {source}")
        digest = sha256(copy)

        # A file that a sign-off run read must be the one that it passed.
        signed = []
        for record_name, record in records.items():
            recorded = record["inputs"].get(source)
            if recorded is None:
                continue
            if recorded != digest:
                fail(f"{source} differs from the file that sign-off of {record_name} passed")
            signed.append(record_name)
        if name in args.signed and not signed:
            fail(f"{source} is in no sign-off record")
        rows.append([name, content, target, args.run, ", ".join(signed) or "-", str(copy.stat().st_size), digest])

    # Sources that the runs read and that have changed since do not stop the hand-off, but are named.
    for record_name, record in records.items():
        changed = [path for path, digest in record["inputs"].items()
                   if not os.path.isfile(path) or sha256(path) != digest]
        for path in changed:
            print(f"note: {path} has changed since sign-off of {record_name}")

    with open(partial / "MANIFEST.tsv", "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    if folder.exists():
        shutil.rmtree(folder)
    partial.rename(folder)
    print(f"{folder}: {len(rows)} files")


def join(args):
    folder = Path(args.join)
    pieces = sorted(folder.glob("*/MANIFEST.tsv"))
    if not pieces:
        fail(f"no design manifests under {folder}")
    rows = []
    for piece in pieces:
        lines = piece.read_text().splitlines()
        if not lines or lines[0].split("\t") != COLUMNS:
            fail(f"{piece} has no manifest header")
        for line in lines[1:]:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{piece}: line '{line}' has {len(fields)} fields")
            copy = piece.parent / fields[0]
            if not copy.is_file() or copy.stat().st_size == 0:
                fail(f"{copy} is missing or empty")
            fields[0] = f"{piece.parent.name}/{fields[0]}"
            rows.append(fields)
    with open(folder / "MANIFEST.tsv", "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for fields in rows:
            out.write("\t".join(fields) + "\n")
    for fields in rows:
        print(f"{fields[0]:34} {fields[2]:14} {fields[3]:10} {fields[4]:18} {fields[6][:16]}  {fields[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder")
    parser.add_argument("--run")
    parser.add_argument("--record", action="append", default=[])
    parser.add_argument("--signed", action="append", default=[])
    parser.add_argument("--item", action="append", default=[])
    parser.add_argument("--join")
    args = parser.parse_args()
    if args.join:
        join(args)
    elif args.folder and args.run and args.item:
        build(args)
    else:
        fail("give --join FOLDER, or --folder, --run and at least one --item")


if __name__ == "__main__":
    main()
