#!/usr/bin/env python3
"""Writes the manifest of a delivery folder: the commit it was built from and the SHA-256 of every file."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(repository, *args):
    result = subprocess.run(["git", "-C", repository, *args], capture_output=True, text=True, check=True)
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--repository", default=".")
    parser.add_argument("--name", default="manifest.sha256")
    parser.add_argument("--layout", help="the database that the views were written from")
    parser.add_argument("--require", nargs="*", default=[], help="files that the folder must hold")
    args = parser.parse_args()

    try:
        commit = git(args.repository, "rev-parse", "HEAD").strip()
        changes = git(args.repository, "status", "--porcelain").splitlines()
    except (subprocess.CalledProcessError, FileNotFoundError) as error:
        sys.exit(f"manifest: no commit for {args.repository}: {error}")

    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), args.folder)
            if path != args.name:
                files.append(path)
    if not files:
        sys.exit(f"manifest: {args.folder} holds no file")
    missing = [path for path in args.require if path not in files]
    if missing:
        sys.exit(f"manifest: {args.folder} lacks {', '.join(missing)}")

    # The header lines are comments, which sha256sum -c passes over.
    lines = [f"# commit {commit}"]
    if args.layout:
        lines.append(f"# layout {args.layout}")
    if changes:
        lines.append(f"# built with {len(changes)} files changed or added since that commit:")
        lines += [f"#   {change.strip()}" for change in changes]
    lines.append(f"# check with: cd {os.path.basename(os.path.abspath(args.folder))} && sha256sum -c {args.name}")
    lines += [f"{digest(os.path.join(args.folder, path))}  {path}" for path in sorted(files)]
    with open(os.path.join(args.folder, args.name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files at commit {commit[:12]}{' with changes' if changes else ''}")


if __name__ == "__main__":
    main()
