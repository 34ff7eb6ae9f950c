#!/usr/bin/env python3
"""Failing endpoints by class"""

import argparse
import re
import statistics
import sys

# classes by where the worst path starts and ends, first match wins
CLASSES = [
    ("mover queue to plan", r"u_mover\.u_queue\.", r"u_mover\.plan_"),
    ("mover hash", r"u_mover\.u_hash\.|u_mover_hash", r""),
    ("mover hash", r"", r"u_mover\.u_hash\.|u_mover_hash"),
    ("mover", r"u_mover\.", r""),
    ("mover", r"", r"u_mover\."),
    ("partition pins to top", r"^u_bank\d/(lkr_|mvr_)", r""),
    ("request fanout to partitions", r"", r"^u_bank\d/(lk_|mv_)"),
    ("pass-through bus", r"^pt_in|u_passthru\.", r""),
    ("pass-through bus", r"", r"^pt_out|u_passthru\."),
    ("request port", r"^req_", r""),
    ("response port", r"", r"^(resp_|req_ready)"),
    ("outer hash and compare", r"", r"u_outer\."),
    ("outer hash and compare", r"u_outer\.", r""),
    ("descriptor", r"u_descriptor\.", r""),
    ("inner S-box and CRC", r"", r"u_inner_hash\."),
    ("inner S-box and CRC", r"u_inner_hash\.", r""),
    ("SRAM to key compare", r"u_sram|g_sram", r""),
    ("stash compare", r"", r"u_stash\."),
    ("stash compare", r"u_stash\.", r""),
    ("partition input pins", r"^(lk_|mv_|rst)", r""),
    ("partition output pins", r"", r"^(lkr_|mvr_)"),
    ("result and response", r"u_result\.|u_response\.", r""),
    ("result and response", r"", r"u_result\.|u_response\."),
    ("AHB-Lite and counters", r"u_ahb|u_counters\.|u_clear\.", r""),
    ("AHB-Lite and counters", r"", r"u_ahb|u_counters\.|u_clear\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="group failing endpoints by class")
    parser.add_argument("lists", nargs="+", help="failing-endpoint lists that the flow's report_stage writes")
    args = parser.parse_args()

    status = 0
    for path in args.lists:
        groups = {}
        endpoints = 0
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) != 6:
                    print(f"failing-classes: {path}:{number}: cannot read '{line.strip()}'")
                    status = 1
                    continue
                slack, depth, data, share = float(words[0]), int(words[1]), float(words[2]), float(words[3])
                groups.setdefault(classify(words[4], words[5]), []).append((slack, depth, data, share, words[4], words[5]))
                endpoints += 1

        # print each class, worst first
        total = sum(item[0] for rows in groups.values() for item in rows)
        print(f"{path}: {endpoints} failing endpoints, TNS {total:.1f} ps")
        if endpoints:
            print(f"  {'class':30} {'count':>5} {'worst ps':>9} {'TNS ps':>9} {'depth':>9} {'wire %':>7}  worst path")
        for name, rows in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
            worst = min(rows)
            depths = [row[1] for row in rows]
            depth = f"{min(depths)}-{max(depths)}" if min(depths) != max(depths) else str(depths[0])
            share = statistics.mean(row[3] for row in rows)
            print(f"  {name:30} {len(rows):5d} {worst[0]:9.1f} {sum(row[0] for row in rows):9.1f} {depth:>9} {share:7.1f}"
                  f"  {worst[4]} -> {worst[5]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
