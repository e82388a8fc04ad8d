#!/usr/bin/env python3
# Flow stage runner

import argparse
import hashlib
import pathlib
import subprocess
import sys

STAMPS = pathlib.Path("build/flow/stamps")


def digest(inputs, after, command):
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        hasher.update(name.encode())
        if not path.is_file():
            sys.exit(f"stage input {name} is missing")
        hasher.update(path.read_bytes())
    for stage in after:
        stamp = STAMPS / f"{stage}.sha256"
        if not stamp.is_file():
            sys.exit(f"stage {stage} has not run")
        hasher.update(stamp.read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Skip a stage whose inputs are unchanged
    stamp = STAMPS / f"{args.name}.sha256"
    current = digest(args.inputs, args.after, command)
    outputs_present = all(pathlib.Path(name).exists() for name in args.outputs)
    if stamp.is_file() and stamp.read_text() == current and outputs_present:
        print(f"stage {args.name}: inputs unchanged, skipped")
        return

    # Run the stage and stamp it only on success
    print(f"stage {args.name}: running", flush=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed with exit code {result.returncode}")
    missing = [name for name in args.outputs if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"stage {args.name}: missing outputs {' '.join(missing)}")
    STAMPS.mkdir(parents=True, exist_ok=True)
    stamp.write_text(current)
    print(f"stage {args.name}: done")


if __name__ == "__main__":
    main()
