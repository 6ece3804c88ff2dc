#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["path", "bytes", "sha256", "commit", "tree", "run"]


def git(*args):
    return subprocess.run(["git", "-C", ROOT, *args], capture_output=True, text=True, check=True).stdout.strip()


def source_commit():
    try:
        return git("rev-parse", "--short", "HEAD"), "dirty" if git("status", "--porcelain") else "clean"
    except (OSError, subprocess.CalledProcessError):
        return "unknown", "unknown"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    parser = argparse.ArgumentParser(description="writes the manifest of a hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", nargs="+", action="append", default=[], metavar=("RUN", "FILE"),
                        help="the build stage or sign-off run that made the files, then the files, relative to the folder")
    args = parser.parse_args(argv)

    failures = []
    runs = {}
    for run, *files in args.run:
        if not files:
            failures.append(f"run '{run}' lists no file")
        for name in files:
            if name in runs:
                failures.append(f"{name} is listed twice")
            runs[name] = run

    for name in runs:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")

    # every file in the folder has its row, apart from the manifest itself
    out = os.path.abspath(args.out)
    for top, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(top, name)
            if os.path.abspath(path) != out and os.path.relpath(path, args.folder) not in runs:
                failures.append(f"{os.path.relpath(path, args.folder)} is in the folder but no run lists it")

    for failure in failures:
        print(f"FAIL handoff-manifest: {failure}")
    if failures:
        return 1

    commit, tree = source_commit()
    rows = []
    for name in sorted(runs):
        path = os.path.join(args.folder, name)
        rows.append([name, str(os.path.getsize(path)), sha256(path), commit, tree, runs[name]])
    with open(args.out, "w") as stream:
        for row in [COLUMNS] + rows:
            stream.write("\t".join(row) + "\n")
    total = sum(int(row[1]) for row in rows)
    print(f"PASS handoff-manifest: {len(rows)} files, {total / 1e6:.1f} MB, commit {commit} ({tree}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
