# SLVT share of each level

import re
import sys

LIMIT_PCT = 25.0

# count the cell instances of one netlist by threshold voltage
# A cell line starts with the cell's name and then the instance's name. The
# kit's SLVT cells end in _SL, and macros count as cells of no flavour.
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

failed = False
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"slvt: FAIL, {path} can't be read ({error})")
        failed = True
        continue
    total = 0
    slvt = 0
    for line in text.splitlines():
        found = instance.match(line)
        if not found or found.group(1) in keywords:
            continue
        total += 1
        if found.group(1).endswith("_SL"):
            slvt += 1
    if total == 0:
        print(f"slvt: FAIL, no cells found in {path}")
        failed = True
        continue
    share = 100.0 * slvt / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt: {verdict} {path}: {slvt} SLVT of {total} cells, {share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    failed |= verdict == "FAIL"

sys.exit(1 if failed else 0)
