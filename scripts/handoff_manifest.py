#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py : manifest of the hand-off folder
# ==========================================================================
"""usage: handoff_manifest.py FOLDER LEVEL...

Prints the manifest of FOLDER/LEVEL/ for each level. A missing or unknown
file, or a checkout that git cannot read, fails."""

import hashlib
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "bist")


def expected_files(level):
    files = {
        f"{level}.gds": "-",
        f"{level}.lef": "-",
        f"{level}.v": "-",
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = corner
        files[f"{level}_{corner}.spef"] = corner
    for mode in MODES:
        for corner in CORNERS:
            files[f"{level}_{mode}_{corner}.sdc"] = f"{mode} {corner}"
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL handoff_manifest: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    levels = sys.argv[2:]

    # Checkout
    commit = git("rev-parse", "HEAD").strip()
    subject = git("log", "-1", "--format=%s").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line]

    # Files of each level
    rows = []
    problems = []
    for level in levels:
        expected = expected_files(level)
        present = {path.name for path in (folder / level).glob("*")} if (folder / level).is_dir() else set()
        for name in sorted(present - set(expected)):
            problems.append(f"unknown file {level}/{name}")
        for name, view in expected.items():
            path = folder / level / name
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"missing or empty {level}/{name}")
                continue
            rows.append((f"{level}/{name}", level, view, path.stat().st_size, sha256(path)))
    if problems:
        for problem in problems:
            print(f"FAIL handoff_manifest: {problem}", file=sys.stderr)
        sys.exit(1)

    print(f"# commit {commit} ({subject})")
    if changes:
        print(f"# note: the work tree had {len(changes)} uncommitted changes when the files were last checked:")
        for change in changes:
            print(f"#   {change}")
    else:
        print("# work tree clean")
    print("file\tlevel\tcorner_or_mode\tbytes\tsha256")
    for name, level, view, size, digest in rows:
        print(f"{name}\t{level}\t{view}\t{size}\t{digest}")


if __name__ == "__main__":
    main()
