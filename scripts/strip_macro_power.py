#!/usr/bin/env python3
import re
import sys


def strip_groups(text, name):
    out = []
    position = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out)
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    # Power and IR analysis count each memory at a fixed figure per instance,
    # so the energy tables of the abstract view are removed to avoid counting
    # them twice.
    before = text.count("internal_power")
    text = strip_groups(text, "internal_power")
    text = re.sub(r"^\s*cell_leakage_power\s*:[^;]*;\s*$", "", text, flags=re.M)
    text = strip_groups(text, "leakage_power")
    if before == 0 or "internal_power" in text:
        sys.exit(f"{source}: expected internal_power groups to strip, found {before}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
