#!/usr/bin/env python3
"""Files outside tools/ that name one of the flow's four tools or a shared folder."""
import re
import subprocess
import sys
from pathlib import Path

NAMES = ("gatesyn", "laypnr", "poppy", "eqcheck")
FOLDERS = ("../shared", "shared/lock", "shared/references")


def hits(root, files):
    found = []
    pattern = re.compile(r"\b(%s)\b" % "|".join(NAMES), re.IGNORECASE)
    for name in files:
        if name.startswith("tools/"):
            continue
        path = Path(root) / name
        if not path.is_file():
            continue
        try:
            text = path.read_text()
        except UnicodeDecodeError:
            continue
        for number, line in enumerate(text.splitlines(), 1):
            if pattern.search(line) or any(folder in line for folder in FOLDERS):
                found.append("%s:%d: %s" % (name, number, line.strip()[:100]))
    return found


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    files = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True, check=True).stdout.split()
    if not files:
        sys.exit("no tracked files in %s" % root)
    found = hits(root, files)
    for line in found:
        print(line)
    print("%d tracked files read, %d lines name a tool or a shared folder outside tools/" % (len(files), len(found)))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
