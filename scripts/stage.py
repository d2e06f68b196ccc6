#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(paths)):
        hasher.update(path.encode() + b"\0")
        try:
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        except OSError as error:
            sys.exit(f"stage: input {path} unreadable: {error}")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", default="build/stamps")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: no command after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    stamp = os.path.join(args.stamps, args.name + ".sha256")
    key = digest(args.inputs, command)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"stage {args.name}: inputs unchanged, kept previous result")
        return 0

    print(f"stage {args.name}: running", flush=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}")
        return result.returncode
    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"stage {args.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
