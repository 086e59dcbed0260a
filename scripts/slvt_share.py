#!/usr/bin/env python3
"""usage: slvt_share.py [NETLIST]   (default build/flow/6_final.v)"""
import json
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|reg|assign|supply0|supply1)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/6_final.v")
    if not path.is_file():
        fail(f"missing netlist {path}")
    macros = set(json.loads(Path("design.json").read_text())["macros"])

    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        fail(f"{path} is not one flat module")
    if not re.search(r"\bendmodule\s*$", text):
        fail(f"{path} does not end with endmodule")

    counts = Counter()
    for statement in text.split(";"):
        statement = re.sub(r"^\s*(endmodule\b\s*)*", "", statement)
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:80]!r}")
        cell = match.group(1)
        if cell in macros:
            continue
        kind = STANDARD_CELL.match(cell)
        if not kind:
            fail(f"{match.group(2)} is a {cell}, neither a kit cell nor a listed macro")
        if not PHYSICAL_ONLY.match(cell):
            counts[kind.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {path}")
    share = 100.0 * counts["SL"] / total
    names = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
    for kind, count in sorted(counts.items()):
        print(f"{names[kind]:<5} {count:>7}  {100.0 * count / total:5.1f}%")
    print(f"total {total:>7}")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt_share: {verdict} SLVT {share:.1f}% of standard cells, limit {LIMIT_PCT:.0f}%, {path}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
