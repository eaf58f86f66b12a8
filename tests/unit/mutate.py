#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIST = ROOT / "tests" / "unit" / "mutants.toml"


def entry(name):
    mutants = {entry["name"]: entry for entry in tomllib.loads(LIST.read_text())["mutant"]}
    if name not in mutants:
        sys.exit(f"no mutant named {name} in {LIST.relative_to(ROOT)}")
    return mutants[name]


def write_copy(mutant, out):
    # a mutant of a later release names the folder of its patched sources
    source = ROOT / mutant["file"]
    if "sources" in mutant:
        source = ROOT / mutant["sources"] / mutant["file"]
        if not source.is_file():
            sys.exit(f"{mutant['name']}: no {mutant['file']} in {mutant['sources']}; write the patched sources first")
    text = source.read_text()
    # the edit must land exactly once, or the copy would test something else
    if text.count(mutant["find"]) != 1:
        sys.exit(f"{mutant['name']}: the text to change occurs {text.count(mutant['find'])} times in {mutant['file']}")

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / source.name
    copy.write_text(text.replace(mutant["find"], mutant["replace"]))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Write a copy of one RTL file with a listed mutant applied.")
    parser.add_argument("name", help="mutant name in tests/unit/mutants.toml")
    parser.add_argument("out", nargs="?", help="folder for the mutated copy")
    parser.add_argument("--expected", action="store_true", help="print the outcome that the test must give, and write no copy")
    args = parser.parse_args()

    if args.expected:
        print(entry(args.name)["expect"])
        return 0
    if args.out is None:
        parser.error("a folder for the mutated copy is needed")
    print(write_copy(entry(args.name), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
