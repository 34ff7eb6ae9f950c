#!/usr/bin/env python3
# Liberty copy without power

import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def strip_power(text):
    """Return the text without power groups and leakage attributes, and the count removed."""
    kept = []
    removed = 0
    position = 0
    group_start = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS))
    while True:
        match = group_start.search(text, position)
        if not match:
            kept.append(text[position:])
            break
        kept.append(text[position:match.start()])

        # skip to the brace that closes the group
        depth = 1
        index = match.end()
        while depth > 0:
            if index >= len(text):
                raise ValueError("unclosed %s group at offset %d" % (match.group(1), match.start()))
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1

    result = "".join(kept)
    attribute = re.compile(r"^\s*(%s)\s*:[^;]*;\s*\n" % "|".join(POWER_ATTRIBUTES), re.MULTILINE)
    result, attributes = attribute.subn("", result)
    return result, removed + attributes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_without_power.py IN.lib OUT.lib")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    result, removed = strip_power(text)

    # refuse a copy that still holds power or that lost nothing
    if removed == 0:
        sys.exit("%s: no power group found" % source)
    left = re.search(r"\b(%s)\b" % "|".join(POWER_GROUPS + POWER_ATTRIBUTES), result)
    if left:
        sys.exit("%s: power remains after stripping (%s)" % (source, left.group(1)))
    if result.count("{") != result.count("}"):
        sys.exit("%s: braces do not balance after stripping" % source)

    with open(target, "w") as handle:
        handle.write(result)
    print("%s: removed %d power groups and attributes, wrote %s" % (source, removed, target))


if __name__ == "__main__":
    main()
