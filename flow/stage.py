#!/usr/bin/env python3
"""Runs one flow stage when the content of its inputs changed, and keeps its outputs when not."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

THREADS = re.compile(r"(?<![\w-])NUM_CORES=(\S*)")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def keyed(text, aliases):
    for name, folder in aliases:
        text = re.sub(re.escape(folder) + r"(?![\w.-])", lambda match: "$" + name, text)
    return text


def make_settings(ignore):
    # Variables given on make's command line reach ORFS through MAKEFLAGS, after " -- ", with
    # spaces in values escaped by a backslash
    flags = " " + os.environ.get("MAKEFLAGS", "")
    if " -- " not in flags:
        return {}
    words = re.findall(r"(?:\\.|\S)+", flags.split(" -- ", 1)[1])
    settings = {}
    for word in words:
        name, equals, value = re.sub(r"\\(.)", r"\1", word).partition("=")
        if not equals or name == "NUM_CORES" or name in ignore:
            continue
        settings[name] = value
    return settings


def main():
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    command = argv[split + 1:]

    parser = argparse.ArgumentParser(
        description=__doc__,
        usage="%(prog)s --name NAME --stamps DIR --inputs FILE ... --outputs FILE ... [options] -- COMMAND ...")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamps", required=True, help="folder of the stamps, NAME.json")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--alias", action="append", default=[], metavar="NAME=FOLDER",
                        help="key the paths under FOLDER as $NAME, so that a stamp survives a move")
    parser.add_argument("--ignore", nargs="*", default=[], metavar="VARIABLE",
                        help="make command-line variables that do not change the stage's result")
    parser.add_argument("--adopt", action="store_true",
                        help="write the stamp for outputs that exist, without running the command. Use it "
                             "only after a reproduction of the stage from the committed inputs has given "
                             "outputs identical to these.")
    args = parser.parse_args(argv[:split])
    if not command:
        sys.exit(f"FAIL stage {args.name}: no command after --")

    aliases = []
    for alias in args.alias:
        name, _, folder = alias.partition("=")
        aliases.append((name, os.path.abspath(folder)))
    aliases.sort(key=lambda alias: len(alias[1]), reverse=True)

    # Key
    inputs = {}
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            print(f"FAIL stage {args.name}: missing input {path}", flush=True)
            return 2
        inputs[keyed(os.path.abspath(path), aliases)] = digest(path)
    threads = [match.group(1) for word in command for match in THREADS.finditer(word)]
    threads = threads[0] if threads else os.environ.get("NUM_CORES")
    keyed_command = [keyed(THREADS.sub("NUM_CORES=", word), aliases) for word in command]
    settings = {name: keyed(value, aliases) for name, value in make_settings(args.ignore).items()}
    sha = hashlib.sha256()
    for name, content in inputs.items():
        sha.update(f"{name}\0{content}\n".encode())
    sha.update(json.dumps([keyed_command, sorted(settings.items())]).encode())
    key = sha.hexdigest()

    outputs = {keyed(os.path.abspath(path), aliases): path for path in args.outputs}
    stamp_path = os.path.join(args.stamps, args.name + ".json")

    # Kept, or the reason for running
    reason = "no stamp"
    if os.path.exists(stamp_path):
        try:
            with open(stamp_path) as handle:
                stamp = json.load(handle)
            reason = None
        except (OSError, ValueError):
            reason = "stamp unreadable"
    if reason is None and stamp.get("key") != key:
        old = stamp.get("inputs", {})
        changed = sorted(name for name in set(inputs) | set(old) if inputs.get(name) != old.get(name))
        if changed:
            reason = "inputs changed: " + " ".join(changed)
        else:
            reason = "command or settings changed"
    if reason is None:
        for name, path in outputs.items():
            if not os.path.isfile(path):
                reason = f"output missing: {name}"
                break
            if stamp.get("outputs", {}).get(name) != digest(path):
                reason = f"output changed: {name}"
                break
    if reason is None:
        since = stamp.get("time", "?")
        if stamp.get("adopted"):
            since += ", adopted"
        print(f"stage {args.name}: kept (inputs unchanged since {since})", flush=True)
        return 0

    # The stamp goes first, so that a stopped or failed run leaves none
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    os.makedirs(args.stamps, exist_ok=True)

    started = time.time()
    if args.adopt:
        print(f"stage {args.name}: ADOPTED, outputs stamped WITHOUT running ({reason})", flush=True)
    else:
        print(f"stage {args.name}: running ({reason})", flush=True)
        status = subprocess.call(command)
        if status != 0:
            print(f"FAIL stage {args.name}: command exited with {status}, no stamp written", flush=True)
            return status if status > 0 else 1
    for name, path in outputs.items():
        if not os.path.isfile(path):
            print(f"FAIL stage {args.name}: no output {path}, no stamp written", flush=True)
            return 1
    seconds = round(time.time() - started)

    record = {
        "name": args.name,
        "key": key,
        "inputs": inputs,
        "outputs": {name: digest(path) for name, path in outputs.items()},
        "command": keyed_command,
        "settings": settings,
        "threads": None if args.adopt else threads,
        "time": time.strftime("%Y-%m-%d %H:%M:%S %z"),
        "seconds": None if args.adopt else seconds,
        "adopted": args.adopt,
    }
    partial = stamp_path + ".partial"
    with open(partial, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    os.replace(partial, stamp_path)
    if not args.adopt:
        print(f"stage {args.name}: done in {seconds} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
