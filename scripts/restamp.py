#!/usr/bin/env python3
"""Give each tracked file the date at which its content was first used.

make decides by file dates, and a fresh checkout dates every file at the
moment of the checkout, so every stage of a kept build folder would look out
of date. This script keeps a list in the build folder of each tracked file's
content hash and the date it had when that content was first seen. A file
whose content is on the list gets that date back; a file whose content is
new keeps its own date and goes on the list. A stage is then built again
when the content of one of its inputs changes, and not when only its date
does. The list goes with the build folder, so an empty build folder starts
an empty list.

Usage: restamp.py LIST [--root DIR]
"""

import argparse
import hashlib
import os
import subprocess
import sys


def tracked_files(root):
    """Regular files that git tracks under root (links left out)."""
    out = subprocess.run(["git", "-C", root, "ls-files", "-s", "-z"],
                         check=True, capture_output=True).stdout
    files = []
    for entry in out.split(b"\0"):
        if not entry:
            continue
        meta, path = entry.split(b"\t", 1)
        mode = meta.split()[0]
        if mode in (b"100644", b"100755"):
            files.append(path.decode())
    return files


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def load(list_path):
    table = {}
    if os.path.exists(list_path):
        with open(list_path) as f:
            for number, line in enumerate(f, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise SystemExit(f"restamp: {list_path}:{number}: unparsed line")
                path, sha, stamp = fields
                table[path] = (sha, int(stamp))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    table = load(args.list)
    restored = added = 0
    for path in tracked_files(root):
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            continue  # deleted in the working tree
        sha = digest(full)
        known = table.get(path)
        if known and known[0] == sha:
            if os.stat(full).st_mtime_ns != known[1]:
                os.utime(full, ns=(known[1], known[1]))
                restored += 1
        else:
            table[path] = (sha, os.stat(full).st_mtime_ns)
            added += 1
    os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
    temp = args.list + ".new"
    with open(temp, "w") as f:
        for path in sorted(table):
            sha, stamp = table[path]
            f.write(f"{path}\t{sha}\t{stamp}\n")
    os.replace(temp, args.list)
    print(f"restamp: {restored} dates restored, {added} new contents listed", file=sys.stderr)


if __name__ == "__main__":
    main()
