#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--name", default="manifest.txt")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder)
                   if name != args.name and os.path.isfile(os.path.join(args.folder, name)))
    if not names:
        sys.exit(f"manifest: {args.folder} holds no files")
    commit = git("rev-parse", "HEAD")
    # untracked files count too, since a new script can change what is built
    dirty = "yes" if git("status", "--porcelain") else "no"

    lines = [f"run {args.run}", f"commit {commit}", f"dirty {dirty}", "", f"{'bytes':>12}  {'sha256':64}  file"]
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {name}")
    with open(os.path.join(args.folder, args.name), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
