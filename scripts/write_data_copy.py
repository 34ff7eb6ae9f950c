#!/usr/bin/env python3
# RTL copies for the write data checks

import argparse
import re
import sys


def fail(message):
    print(f"write-data: {message}", file=sys.stderr)
    sys.exit(1)


def once(text, pattern, what):
    matches = list(re.finditer(pattern, text, re.M))
    if len(matches) != 1:
        fail(f"{what} is in the source {len(matches)} times, not once")
    return matches[0]


def tie(text):
    data = once(text, r"\.wd_in\s*\(\s*(\w+)\s*\)", "the macro's wd_in")

    # Tie the write data off, so that the equivalence proof compares the
    # SRAMs' enables and addresses alone. The formal proof covers the data.
    print(f"write-data: wd_in tied to zero in place of {data.group(1)}")
    return text[:data.start()] + ".wd_in   ('0)" + text[data.end():]


def place(text):
    # drop PLACE from the decode of the mover's slot writes that load write_row
    term = once(text, r"\(\s*mv_op\s*==\s*MV_PLACE\s*\)", "the decode (mv_op == MV_PLACE)")
    print("write-data: fault, write_row misses its load for PLACE")
    return text[:term.start()] + "1'b0" + text[term.end():]


def every(text):
    # open the clock gate of write_row with every command as well
    block = once(text, r"always_ff\s*@\(\s*posedge\s+(\w+)\s*\)\s*begin\s*\n\s*write_row\s*<=",
                 "the clocked load of write_row")
    gate = once(text, rf"\.en\s*\(\s*(\w+)\s*\),\s*\n\s*\.scan_en\s*\(\s*\w+\s*\),\s*\n\s*\.gclk\s*\(\s*{block.group(1)}\s*\)",
                f"the clock gate of {block.group(1)}")
    print(f"write-data: fault, write_row loaded with every command ({gate.group(1)} | lk_valid | mv_valid)")
    start, end = gate.span(1)
    return text[:start] + f"{gate.group(1)} | lk_valid | mv_valid" + text[end:]


def no_reset(text):
    # take the reset term out of the clear's next state where write_row uses
    # it, and leave the clear itself as it is
    clear = once(text, r"assign\s+clear_next\s*=\s*rst\s*\|\s*(.*);", "the assignment clear_next = rst | ...")
    for name in ("write_load", "write_zero"):
        line = once(text, rf"^\s*assign\s+{name}\s*=.*$", f"the assignment of {name}")
        uses = re.findall(r"\bclear_next\b", line.group(0))
        if len(uses) != 1:
            fail(f"the assignment of {name} reads clear_next {len(uses)} times, not once")
        changed = re.sub(r"\bclear_next\b", f"({clear.group(1)})", line.group(0))
        text = text[:line.start()] + changed + text[line.end():]
    print(f"write-data: fault, write_row misses its zero load at reset (clear_next taken as {clear.group(1)})")
    return text


def extra_enable(text):
    ce = once(text, r"^([ \t]*)sram_ce\[n\][ \t]*=[ \t]*(.*);[ \t]*$", "the assignment of sram_ce[n]")
    comb = text.rfind("always_comb", 0, ce.start())
    if comb < 0:
        fail("no always_comb above the assignment of sram_ce[n]")
    start = text.rfind("\n", 0, comb) + 1
    once(text, r"^[ \t]*logic[ \t]+clear_active;", "the declaration of clear_active")
    once(text, r"^[ \t]*logic[ \t]+\[7:0\][ \t]+clear_address;", "the declaration of clear_address")

    # enable table 0 slot 0 in the first clock after the clear, when no
    # command can have reached the SRAMs yet
    pulse = (
        "  logic extra_enable;\n"
        "\n"
        "  always_ff @(posedge clk) begin\n"
        "    extra_enable <= clear_active & (clear_address == 8'hFF);\n"
        "  end\n"
        "\n"
    )
    line = f"{ce.group(1)}sram_ce[n] = {ce.group(2)} | ((n == 0) & extra_enable);"
    print("write-data: fault, table 0 slot 0 enabled one more clock, the first after the clear")
    text = text[:ce.start()] + line + text[ce.end():]
    return text[:start] + pulse + text[start:]


ACTIONS = {
    "tie": tie,
    "place": place,
    "every": every,
    "no-reset": no_reset,
    "extra-enable": extra_enable,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=sorted(ACTIONS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    result = ACTIONS[args.action](text)
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"write-data: wrote {args.output}")


if __name__ == "__main__":
    main()
