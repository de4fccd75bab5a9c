#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(paths, previous, settings):
    sha = hashlib.sha256()
    if previous:
        sha.update(previous.read_bytes() if previous.exists() else b"missing")
    sha.update(settings.encode())
    for path in sorted(set(paths)):
        sha.update(path.encode())
        sha.update(pathlib.Path(path).read_bytes())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run an ORFS stage again only when its inputs changed.")
    parser.add_argument("--hash", required=True, help="hash file written beside the stage result")
    parser.add_argument("--after", help="hash file of the stage this one starts from")
    parser.add_argument("--result", required=True, help="file the stage produces")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", default="", help="make settings that change the result")
    parser.add_argument("--clean", nargs="*", default=[], help="ORFS targets that remove old results")
    parser.add_argument("--targets", nargs="+", required=True, help="ORFS targets of the stage")
    parser.add_argument("--make", nargs=argparse.REMAINDER, required=True, help="the ORFS make command")
    args = parser.parse_args()

    hash_file = pathlib.Path(args.hash)
    previous = pathlib.Path(args.after) if args.after else None
    current = digest(args.inputs, previous, args.settings)
    if pathlib.Path(args.result).exists() and hash_file.exists() and hash_file.read_text().strip() == current:
        print(f"{hash_file.stem}: inputs unchanged, keeping {args.result}")
        return 0

    # A failed run leaves no hash, so the next call starts the stage again.
    hash_file.unlink(missing_ok=True)
    for target in args.clean:
        subprocess.run(args.make + [target], check=True)
    if subprocess.run(args.make + args.targets).returncode != 0:
        return 1
    if not pathlib.Path(args.result).exists():
        print(f"{hash_file.stem}: {args.result} was not written", file=sys.stderr)
        return 1
    hash_file.parent.mkdir(parents=True, exist_ok=True)
    hash_file.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
