#!/usr/bin/env python3
"""Redo a flow stage only when the content of its inputs or settings changed."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(inputs, settings):
    total = hashlib.sha256()
    for setting in settings:
        total.update(b"setting\0" + setting.encode() + b"\0")
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"flow_redo: input {name} is missing")
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    options = parser.parse_intermixed_args()

    stamp = Path(options.stamp)
    pending = stamp.with_name(stamp.name + ".next")
    value = digest(options.inputs, options.setting)
    if options.action == "write":
        # The hash taken before the stage ran, so an edit made meanwhile
        # still counts as a change
        if pending.is_file():
            value = pending.read_text().strip()
            pending.unlink()
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return 0

    current = stamp.is_file() and stamp.read_text().strip() == value
    present = all(Path(name).exists() for name in options.output)
    if current and present:
        print(f"{stamp.stem}: up to date")
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text(value + "\n")
    return 1


if __name__ == "__main__":
    sys.exit(main())
