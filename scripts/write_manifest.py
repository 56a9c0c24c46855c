#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"write_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off files with their sizes and SHA-256, and the commit they were built from.")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest to write")
    options = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()]
    names = sorted(name for name in os.listdir(options.folder)
                   if os.path.isfile(os.path.join(options.folder, name)) and name != os.path.basename(options.out))
    if not names:
        sys.exit(f"write_manifest: {options.folder} holds no files")

    lines = [f"commit {commit}"]
    if changed:
        # Files built from a checkout that differs from its commit cannot be
        # rebuilt from the commit alone.
        lines.append(f"dirty: the checkout differs from the commit in {len(changed)} paths: {', '.join(changed)}")
    else:
        lines.append("clean: the checkout equals the commit")
    lines.append("")
    lines.append("# file size_bytes sha256")
    for name in names:
        path = os.path.join(options.folder, name)
        lines.append(f"{name} {os.path.getsize(path)} {digest(path)}")

    temporary = options.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    os.replace(temporary, options.out)
    print(f"write_manifest: {options.out}, {len(names)} files, commit {commit[:12]}{' (dirty)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
