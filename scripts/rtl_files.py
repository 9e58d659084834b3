#!/usr/bin/env python3
# RTL files under a top module

import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
WORD = re.compile(r"\b\w+\b")


def main():
    if len(sys.argv) != 3:
        print("usage: rtl_files.py TOP RTL_DIR", file=sys.stderr)
        return 2
    top, folder = sys.argv[1], pathlib.Path(sys.argv[2])

    # Find where each module and package is declared
    files = {}
    words = {}
    packages = []
    for path in sorted(folder.glob("*.sv")):
        text = COMMENT.sub(" ", path.read_text())
        words[path] = set(WORD.findall(text))
        for kind, name in DECLARATION.findall(text):
            files[name] = path
            if kind == "package":
                packages.append(path)

    # Follow every name that is a declared module, from the top down
    if top not in files:
        print(f"rtl_files: no module {top} in {folder}", file=sys.stderr)
        return 1
    needed = [files[top]]
    index = 0
    while index < len(needed):
        for word in sorted(words[needed[index]]):
            path = files.get(word)
            if path and path not in needed:
                needed.append(path)
        index += 1

    ordered = [path for path in packages if path in needed]
    ordered += sorted(path for path in needed if path not in ordered)
    print(" ".join(str(path) for path in ordered))
    return 0


if __name__ == "__main__":
    sys.exit(main())
