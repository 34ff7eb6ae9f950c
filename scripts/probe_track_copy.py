#!/usr/bin/env python3
# RTL copies for the probe tracking check

import argparse
import re
import sys


def fail(message):
    print(f"probe-track: {message}", file=sys.stderr)
    sys.exit(1)


def once(text, pattern, what):
    matches = list(re.finditer(pattern, text, re.M | re.S))
    if len(matches) != 1:
        fail(f"{what} is in the source {len(matches)} times, not once")
    return matches[0]


def no_victim(text):
    # keep the probe's victim when the walk ahead writes that slot
    term = once(text, r"assign\s+patch_here\s*=\s*(.*?);", "the assignment of patch_here")
    print("probe-track: fault, a victim written by the walk ahead is not taken from the command")
    return text[:term.start(1)] + "1'b0" + text[term.end(1):]


def walk_victim(text):
    # take a written victim from walk steps alone, not from a WRITE
    term = once(text, r"assign\s+patch_here\s*=\s*(.*?);", "the assignment of patch_here")
    print("probe-track: fault, a victim written by a WRITE is not taken from the command")
    return text[:term.end(1)] + " && mark_op != MV_WRITE" + text[term.end(1):]


def no_clear(text):
    # keep the probe's empty slots when the walk ahead fills one
    term = once(text, r"entry_index\s*<=\s*entry_index\s*&\s*~written\s*;", "the load entry_index <= entry_index & ~written")
    print("probe-track: fault, a slot filled by the walk ahead stays among the empty slots")
    return text[:term.start()] + "entry_index <= entry_index;" + text[term.end():]


def main():
    parser = argparse.ArgumentParser(description="write a faulty copy of the mover queue")
    parser.add_argument("fault", choices=["no-victim", "walk-victim", "no-clear"])
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    text = {"no-victim": no_victim, "walk-victim": walk_victim, "no-clear": no_clear}[arguments.fault](text)
    with open(arguments.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
