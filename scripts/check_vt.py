#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SLVT_LIMIT_PERCENT = 25
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_S?[LR]$")
MACROS = re.compile(r"fakeram\w*$")


def fail(message):
    print(f"check-vt: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_vt.py LAYOUT.def")
    path = Path(sys.argv[1])
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    statements = [statement.split() for statement in section[2].split(";") if statement.strip()]
    if len(statements) != int(section[1]):
        fail(f"{path} declares {section[1]} components and lists {len(statements)}")

    counts = {"LVT": 0, "SLVT": 0, "RVT": 0, "physical": 0, "macro": 0}
    for statement in statements:
        if len(statement) < 3 or statement[0] != "-":
            fail(f"unparsed component '{' '.join(statement)[:80]}'")
        master = statement[2]
        if PHYSICAL_CELLS.match(master):
            counts["physical"] += 1
        elif MACROS.match(master):
            counts["macro"] += 1
        elif match := re.search(r"_ASAP7_75t_(SL|L|R)$", master):
            counts[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[match[1]]] += 1
        else:
            fail(f"cell {master} of {statement[1]} has no known threshold voltage")

    cells = counts["LVT"] + counts["SLVT"] + counts["RVT"]
    if cells == 0:
        fail(f"{path} places no standard cells")
    share = 100 * counts["SLVT"] / cells
    result = "PASS" if share <= SLVT_LIMIT_PERCENT else "FAIL"
    print(f"check-vt: {result}, SLVT {counts['SLVT']} of {cells} logic cells ({share:.1f}%, limit "
          f"{SLVT_LIMIT_PERCENT}%), not counting {counts['physical']} tap and fill cells and "
          f"{counts['macro']} macros, in {path}")
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
