#!/usr/bin/env python3
"""Records what made each hand-off view, and lists the views of one folder with those records."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL manifest: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def stamp_path(folder, view):
    return os.path.join(folder, "logs", "stamps", view + ".stamp")


def stamp(arguments):
    commit = git("rev-parse", "HEAD").strip()
    # Untracked files count, since a new script can make a view as well as a changed one
    dirty = "dirty" if git("status", "--porcelain").strip() else "clean"
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    os.makedirs(os.path.join(arguments.out, "logs", "stamps"), exist_ok=True)
    for view in arguments.views:
        if not os.path.isfile(os.path.join(arguments.out, view)):
            raise SystemExit(f"FAIL manifest: {view} is not in {arguments.out}")
        with open(stamp_path(arguments.out, view), "w") as handle:
            handle.write(f"source {os.path.abspath(arguments.source)}\n")
            handle.write(f"rules {os.path.abspath(arguments.rules) if arguments.rules else 'none'}\n")
            handle.write(f"commit {commit} {dirty}\n")
            handle.write(f"date {date}\n")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write(arguments):
    rows = []
    for view in arguments.views:
        path = os.path.join(arguments.out, view)
        record = stamp_path(arguments.out, view)
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL manifest: {view} is missing")
        # A view made again without a new record would be listed with the old one
        if not os.path.isfile(record) or os.path.getmtime(record) < os.path.getmtime(path):
            raise SystemExit(f"FAIL manifest: {view} has no record of what made it")
        with open(record) as handle:
            fields = dict(line.rstrip("\n").split(" ", 1) for line in handle if " " in line)
        rows.append((view, digest(path), fields))

    lines = [f"# rtoh hand-off views in {os.path.basename(os.path.normpath(arguments.out))}",
             "# view, sha256, then the source database or GDS, the extraction rules, the commit and the date",
             "# that made it"]
    for view, sha, fields in rows:
        lines += ["", f"{view}", f"  sha256 {sha}"]
        lines += [f"  {key} {fields.get(key, 'unknown')}" for key in ("source", "rules", "commit", "date")]
    with open(os.path.join(arguments.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    commits = sorted({fields.get("commit", "unknown") for _, _, fields in rows})
    print(f"manifest: {len(rows)} views in {os.path.join(arguments.out, 'manifest.txt')}, made at {', '.join(commits)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    stamp_parser = commands.add_parser("stamp", help="record the source, rules, commit and date of new views")
    stamp_parser.add_argument("--out", required=True)
    stamp_parser.add_argument("--source", required=True)
    stamp_parser.add_argument("--rules", default="")
    stamp_parser.add_argument("views", nargs="+")
    write_parser = commands.add_parser("write", help="write manifest.txt for the named views")
    write_parser.add_argument("--out", required=True)
    write_parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    {"stamp": stamp, "write": write}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
