#!/usr/bin/env python3
# ===========================================================================
# handoff_collect.py  Hand-off folder and its manifest
# ===========================================================================

import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--note", action="append", default=[], help="a line for the header")
    parser.add_argument("entries", nargs="+", metavar="SOURCE,NAME,LEVEL,VIEW,CORNER_OR_MODE")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]

    # Copies
    rows = []
    for entry in args.entries:
        fields = entry.split(",")
        if len(fields) != 5:
            print(f"FAIL  entry '{entry}' has {len(fields)} fields, not 5")
            return 1
        source, name, level, view, condition = fields
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            print(f"FAIL  {source} is missing or empty")
            return 1
        path = os.path.join(args.folder, name)
        if os.path.exists(path):
            print(f"FAIL  {name} is listed twice")
            return 1
        shutil.copyfile(source, path)
        rows.append((name, level, view, condition, str(os.path.getsize(path)), sha256(path)))

    # Manifest
    lines = ["Cantanhede-UMQ hand-off views", "", f"commit  {commit}"]
    if changes:
        lines.append(f"note    the working tree differed from the commit in {len(changes)} files:")
        lines += [f"        {line}" for line in changes]
    else:
        lines.append("note    the working tree was clean")
    lines += [f"note    {note}" for note in args.note]
    lines.append("")

    header = ("file", "level", "view", "corner or mode", "bytes", "sha256")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        cells = [value.ljust(width) for value, width in zip(row[:4], widths)]
        cells.append(row[4].rjust(widths[4]))
        cells.append(row[5])
        lines.append("  ".join(cells))

    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
