#!/usr/bin/env python3
"""The ECO limits, from the base's and the ECO's final DEF.

At most MAX_ADDED instances added, at most MAX_MOVED_PCT of the base's placed
cells moved, and macros, pins, the die, blockages, the power grid and the
clock tree (every buffer and gate, and the clock net of every existing sink)
unchanged. Filler cells are not counted. A section that cannot be read fails.
"""

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")
CLOCK_PIN = {"CLK", "clk"}


def read_def(path):
    components = {}
    pins = {}
    sections = {}
    clock_pins = {}
    clock_drivers = set()
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0] if stripped else ""
            if section is None:
                if word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                    section = word
                    sections.setdefault(section, hashlib.sha256())
                    continue
                if word == "DIEAREA":
                    sections["DIEAREA"] = hashlib.sha256(stripped.encode())
                continue
            if word == "END" and stripped == f"END {section}":
                section = None
                continue
            if section in ("SPECIALNETS", "BLOCKAGES"):
                sections[section].update(stripped.encode())
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match[1]] = (match[2], int(match[4]), int(match[5]), match[6], match[3])
                elif re.match(r"- (\S+) (\S+)", text):
                    name, master = re.match(r"- (\S+) (\S+)", text).groups()
                    components[name] = (master, None, None, None, "UNPLACED")
            elif section == "PINS":
                name = text.split()[1]
                pins[name] = hashlib.sha256(text.encode()).hexdigest()
            elif section == "NETS":
                head = text.split("+", 1)[0]
                name = head.split()[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                if any(pin in CLOCK_PIN for inst, pin in connections) or name.startswith("clknet"):
                    for inst, pin in connections:
                        if pin in CLOCK_PIN:
                            clock_pins[inst] = name
                        elif pin in ("Y", "GCLK") and inst != "PIN":
                            clock_drivers.add(inst)
    for required in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if required not in sections:
            raise SystemExit(f"check-eco: FAIL, {path} has no {required} section")
    if not components:
        raise SystemExit(f"check-eco: FAIL, no component read from {path}")
    return components, pins, {k: v.hexdigest() for k, v in sections.items()}, clock_pins, clock_drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--max-added", type=int, default=300)
    parser.add_argument("--max-moved-pct", type=float, default=1.0)
    args = parser.parse_args()

    base, base_pins, base_sections, base_clocks, base_drivers = read_def(args.base)
    eco, eco_pins, eco_sections, eco_clocks, eco_drivers = read_def(args.eco)

    def logic(components):
        return {n: c for n, c in components.items() if not FILL.match(c[0])}

    base_logic = logic(base)
    eco_logic = logic(eco)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    moved = [n for n in base_logic if n in eco_logic and base_logic[n][1:4] != eco_logic[n][1:4]]
    macros = [n for n, c in base_logic.items() if c[0].startswith("fakeram")]
    failures = []
    if len(added) > args.max_added:
        failures.append(f"{len(added)} instances added (at most {args.max_added})")
    limit = args.max_moved_pct / 100.0 * len(base_logic)
    if len(moved) > limit:
        failures.append(f"{len(moved)} cells moved (at most {limit:.0f})")
    changed_macros = [n for n in macros if eco_logic.get(n) != base_logic[n]]
    if changed_macros:
        failures.append(f"macros changed: {', '.join(changed_macros[:5])}")
    if base_pins != eco_pins:
        failures.append("pins changed")
    for section in ("DIEAREA", "SPECIALNETS", "BLOCKAGES"):
        if base_sections.get(section) != eco_sections.get(section):
            failures.append(f"{section.lower()} changed")
    tree = [n for n in base_drivers if n in base_logic and CLOCK_CELL.match(base_logic[n][0])]
    changed_tree = [n for n in tree if eco_logic.get(n) != base_logic[n]]
    if changed_tree:
        failures.append(f"{len(changed_tree)} clock tree cells changed, first {changed_tree[0]}")
    moved_sinks = [n for n, net in base_clocks.items() if n in eco_clocks and eco_clocks[n] != net]
    if moved_sinks:
        failures.append(f"{len(moved_sinks)} existing sinks on another clock net, first {moved_sinks[0]}")
    print(f"check-eco: {len(added)} instances added, {len(removed)} removed, {len(moved)} of {len(base_logic)} "
          f"placed cells moved, {len(tree)} clock tree cells and {len(base_clocks)} clock sinks compared")
    if failures:
        print(f"check-eco: FAIL, {'; '.join(failures)}")
        sys.exit(1)
    print("check-eco: PASS, within the ECO limits")


if __name__ == "__main__":
    main()
