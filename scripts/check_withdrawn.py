#!/usr/bin/env python3
import re
import sys

WITHDRAWN = "fakeram_256x128"

# a module name, optional parameters, an instance name and its connections
INSTANCE = re.compile(
    r"(?<![\w$\\])\\?" + WITHDRAWN + r"\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def scan(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = COMMENTS.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
    hits = []
    for match in INSTANCE.finditer(text):
        before = text[: match.start()].rstrip()
        if before.endswith("module") or before.endswith("macromodule"):
            continue
        line = text.count("\n", 0, match.start()) + 1
        hits.append((line, match.group(1)))
    return hits


def main(paths):
    if not paths:
        print("check_withdrawn: no netlist given", file=sys.stderr)
        return 2
    found = 0
    for path in paths:
        try:
            hits = scan(path)
        except OSError as error:
            print(f"check_withdrawn: cannot read {path}: {error}", file=sys.stderr)
            return 2
        for line, name in hits:
            print(f"{path}:{line}: instance {name} of withdrawn {WITHDRAWN}")
        found += len(hits)
        if not hits:
            print(f"{path}: no {WITHDRAWN}")
    if found:
        print(f"check_withdrawn: FAIL, {found} instance(s) of {WITHDRAWN}")
        return 1
    print(f"check_withdrawn: PASS, {len(paths)} netlist(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
