#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs and its command are unchanged.

usage: stage.py STAMP --inputs PATH... --outputs PATH... [--log FILE] -- COMMAND...

The stamp holds the sha256 of the command line and of every input file (folders are
read recursively). The stage is skipped when the stamp matches and every output exists.
"""
import hashlib
import os
import subprocess
import sys


def split_arguments(arguments):
    if "--" not in arguments:
        sys.exit("stage.py: no command after --")
    cut = arguments.index("--")
    options, command = arguments[:cut], arguments[cut + 1:]
    if not options or not command:
        sys.exit("stage.py: a stamp and a command are required")
    stamp = options[0]
    lists = {"--inputs": [], "--outputs": [], "--log": []}
    current = None
    for word in options[1:]:
        if word in lists:
            current = word
        elif current is None:
            sys.exit(f"stage.py: unexpected word {word}")
        else:
            lists[current].append(word)
    log = lists["--log"][0] if lists["--log"] else None
    return stamp, lists["--inputs"], lists["--outputs"], log, command


def files_under(path):
    if os.path.isdir(path):
        for root, folders, names in os.walk(path):
            folders.sort()
            for name in sorted(names):
                yield os.path.join(root, name)
    else:
        yield path


def content_hash(inputs, command):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in inputs:
        if not os.path.exists(path):
            sys.exit(f"stage.py: missing input {path}")
        for name in files_under(path):
            digest.update(b"\0" + name.encode() + b"\0")
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
    return digest.hexdigest()


def main():
    stamp, inputs, outputs, log, command = split_arguments(sys.argv[1:])
    wanted = content_hash(inputs, command)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{os.path.basename(stamp)}: inputs unchanged, stage skipped")
                return 0
    if os.path.exists(stamp):
        os.remove(stamp)
    if log:
        os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                sys.stdout.write(line)
            status = process.wait()
    else:
        status = subprocess.call(command)
    if status != 0:
        print(f"stage.py: {' '.join(command)} ended with {status}", file=sys.stderr)
        return status
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage.py: the stage left no {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
