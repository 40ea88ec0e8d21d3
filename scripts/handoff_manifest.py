#!/usr/bin/env python3
"""Manifest of the hand-off folder: path, size and SHA-256 of every file, and the commit it was made at."""

import argparse
import hashlib
import os
import subprocess
import sys


class ManifestError(Exception):
    pass


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        detail = getattr(error, "stderr", "") or str(error)
        raise ManifestError(f"git {' '.join(arguments)} failed: {detail.strip()}") from None
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--root", required=True, help="the hand-off folder")
    parser.add_argument("--out", required=True, help="the manifest to write")
    parser.add_argument("files", nargs="+", help="every file the hand-off must hold, relative to the root")
    options = parser.parse_args(argv)
    manifest = os.path.relpath(options.out, options.root)

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]

        # Every expected file must be there and hold something, and nothing else may be
        problems = []
        for name in options.files:
            path = os.path.join(options.root, name)
            if not os.path.isfile(path):
                problems.append(f"{name} is missing")
            elif os.path.getsize(path) == 0:
                problems.append(f"{name} is empty")
        expected = set(options.files) | {manifest}
        for folder, _, names in os.walk(options.root):
            for name in names:
                relative = os.path.relpath(os.path.join(folder, name), options.root)
                if relative not in expected:
                    problems.append(f"{relative} is not part of the hand-off")
        if problems:
            raise ManifestError("; ".join(problems))
    except ManifestError as error:
        print(f"handoff manifest: {error}")
        return 1

    lines = [f"# commit {commit}",
             f"# uncommitted changes: {len(changes) if changes else 'none'}"]
    lines += [f"#   {change}" for change in changes]
    lines.append("path\tbytes\tsha256")
    for name in sorted(options.files):
        path = os.path.join(options.root, name)
        lines.append(f"{name}\t{os.path.getsize(path)}\t{checksum(path)}")
    with open(options.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(options.out + ".new", options.out)
    print(f"handoff manifest: {options.out}, {len(options.files)} files at {commit[:7]}, "
          f"{len(changes) if changes else 'no'} uncommitted changes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
