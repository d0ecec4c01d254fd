#!/usr/bin/env python3
"""Stops a metal-only fix whose start is not the released database.

usage: check_start.py DEF CHECKSUM_FILE
"""
import hashlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_start.py DEF CHECKSUM_FILE")
    def_path, sum_path = sys.argv[1:]
    lines = [line.split()[0] for line in open(sum_path) if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0]) != 64:
        sys.exit(f"check_start: {sum_path} holds no single sha256")
    digest = hashlib.sha256()
    with open(def_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != lines[0]:
        sys.exit(f"check_start: {def_path} is not release 1.1's final drop (sha256 {digest.hexdigest()})")
    print(f"check_start: {def_path} is release 1.1's final drop")


if __name__ == "__main__":
    main()
