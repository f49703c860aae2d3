#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

NAME = "check-clock-gating"

# instances of each rxe_clock_gate statement at LANES = 4, by path below the design with indices folded
EXPECTED_GATES = {
    "u_stream_in.u_clock_gate": 1,
    "u_staging.u_clock_gate": 1,
    "u_alloc.u_clock_gate": 1,
    "u_refill.u_clock_gate": 1,
    "u_refill.g_data_gate[*].u_data_gate": 2,
    "u_doorbell.u_clock_gate": 1,
    "g_lane[*].u_lane.u_clock_gate": 4,
    "g_lane[*].u_lane.g_entry[*].u_entry_gate": 16,
    "g_lane[*].u_lane.u_rotator.u_data_gate": 4,
    "g_lane[*].u_lane.u_rotator.u_previous_gate": 4,
    "g_wr[*].u_wr_master.u_clock_gate": 2,
    "g_wr[*].u_wr_master.u_aw_gate": 2,
    "g_wr[*].u_wr_master.u_aw_hold_gate": 2,
    "g_wr[*].u_wr_master.u_w_gate": 2,
    "g_wr[*].u_wr_master.u_w_hold_gate": 2,
    "u_compl.u_clock_gate": 1,
    "u_compl.g_producer[*].u_producer_gate": 64,
    "u_compl.g_beat[*].u_header_gate": 4,
    "u_compl.g_beat[*].g_slot[*].u_slot_gate": 16,
    "u_ring_state.u_clock_gate": 1,
    "u_ring_state.g_socket[*].u_socket_gate": 64,
    "u_apb.u_apb_clock_gate": 1,
    "u_apb.u_core_clock_gate": 1,
}

# gated clocks that the specification allows to run while the design is idle
IDLE_EXCEPTIONS = {}

# unit probes and the clocks each watches
EXPECTED_UNITS = {
    "g_wr[0].u_wr_master": ["u_clock_gate"],
    "g_wr[1].u_wr_master": ["u_clock_gate"],
    "g_lane[0].u_lane": ["u_clock_gate"],
    "g_lane[1].u_lane": ["u_clock_gate"],
    "g_lane[2].u_lane": ["u_clock_gate"],
    "g_lane[3].u_lane": ["u_clock_gate"],
    "u_refill": ["u_clock_gate", "g_data_gate[0].u_data_gate", "g_data_gate[1].u_data_gate"],
}

# idle cycles of a unit, while the ports are busy, below which its own check counts as not exercised
MIN_UNIT_IDLE_WHILE_ACTIVE = 1000

DESIGN_PREFIX = "clock_gate_idle_tb.u_bench.dut."
GATE_LINE = re.compile(r"^GATE (\S+)\.u_probe edges (\d+) idle_edges (\d+) latest_lag (\d+) first_idle_ns ([\d.]+)$")
UNIT_LINE = re.compile(r"^UNIT (\S+)\.u_idle_probe\.u_watch clock (\d+) idle_cycles (\d+) idle_while_active (\d+) "
                       r"late_edges (\d+) latest_lag (\d+) first_late_ns ([\d.]+)$")
WINDOW_LINE = re.compile(r"^WINDOWS full (\d+) longest (\d+) drain (\d+) length (\d+) active_cycles (\d+) "
                         r"open (-?\d+) (-?\d+) (-?\d+)$")


def fail(message):
    print(f"{NAME}: FAIL, {message}")
    sys.exit(1)


def fold(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def short_list(names, limit=6):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def parse_run(text, log):
    gates = {}
    units = {}
    for line in text.splitlines():
        if line.startswith("GATE "):
            match = GATE_LINE.match(line)
            if not match:
                fail(f"unparsed gate line in {log}: {line}")
            path = match.group(1)
            if not path.startswith(DESIGN_PREFIX):
                fail(f"gate outside the design in {log}: {path}")
            gates[path[len(DESIGN_PREFIX):]] = {
                "edges": int(match.group(2)), "idle_edges": int(match.group(3)),
                "lag": int(match.group(4)), "first_idle_ns": float(match.group(5))}
        elif line.startswith("UNIT "):
            match = UNIT_LINE.match(line)
            if not match:
                fail(f"unparsed unit line in {log}: {line}")
            path = match.group(1)
            if not path.startswith(DESIGN_PREFIX):
                fail(f"unit outside the design in {log}: {path}")
            units[(path[len(DESIGN_PREFIX):], int(match.group(2)))] = {
                "idle_cycles": int(match.group(3)), "idle_while_active": int(match.group(4)),
                "late_edges": int(match.group(5)), "lag": int(match.group(6)),
                "first_late_ns": float(match.group(7))}
    windows = [WINDOW_LINE.match(line) for line in text.splitlines() if line.startswith("WINDOWS ")]
    if len(windows) != 1 or not windows[0]:
        fail(f"no parsable idle window summary in {log}")
    return gates, units, windows[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no simulator command given")

    try:
        design = json.loads(arguments.design.read_text())
        runs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the bench runs from {arguments.design} ({error})")
    if not runs:
        fail(f"{arguments.design} lists no bench runs")

    arguments.work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    edges = defaultdict(int)
    idle_faults = defaultdict(list)
    unit_idle = defaultdict(int)
    unit_faults = defaultdict(list)
    windows_full = 0
    report = []

    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = arguments.work / f"{name}.log"
        try:
            with log.open("w") as stream:
                result = subprocess.run(command + plusargs.split() + [f"+period_ns={period}"], stdout=stream,
                                        stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"run {name} ran over {arguments.timeout} s, see {log}")
        except OSError as error:
            fail(f"cannot start the simulator ({error.strerror})")
        text = log.read_text(errors="replace")

        verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
        if verdicts != ["BENCH PASS"]:
            fail(f"run {name} ended without BENCH PASS ({verdicts[-1] if verdicts else 'no verdict'}), see {log}")
        if result.returncode != 0:
            fail(f"run {name} exited with {result.returncode}, see {log}")
        gates, units, windows = parse_run(text, log)

        counts = defaultdict(int)
        for path in gates:
            counts[fold(path)] += 1
        for group, expected in EXPECTED_GATES.items():
            if counts.get(group, 0) != expected:
                fail(f"run {name} found {counts.get(group, 0)} of {expected} instances of {group}, see {log}")
        unknown = set(counts) - set(EXPECTED_GATES)
        if unknown:
            fail(f"run {name} found clock gates not in the list: {short_list(unknown)}")
        for unit, clocks in EXPECTED_UNITS.items():
            for index in range(len(clocks)):
                if (unit, index) not in units:
                    fail(f"run {name} has no idle probe line for {unit} clock {index}, see {log}")
        if len(units) != sum(len(clocks) for clocks in EXPECTED_UNITS.values()):
            fail(f"run {name} has unit probe lines that are not in the list, see {log}")
        full, longest, drain, length = (int(windows.group(k)) for k in range(1, 5))
        if min(int(windows.group(k)) for k in range(6, 9)) < 0:
            fail(f"run {name} counted more responses than requests at the ports, see {log}")
        windows_full += full

        for path, gate in gates.items():
            edges[path] += gate["edges"]
            if gate["idle_edges"] and fold(path) not in IDLE_EXCEPTIONS:
                idle_faults[path].append(f"{name}: {gate['idle_edges']} edges from {gate['first_idle_ns']} ns")
        for (unit, index), probe in units.items():
            clock = f"{unit}.{EXPECTED_UNITS[unit][index]}"
            unit_idle[clock] += probe["idle_while_active"]
            if probe["late_edges"]:
                unit_faults[clock].append(f"{name}: {probe['late_edges']} edges from {probe['first_late_ns']} ns, "
                                          f"up to {probe['lag']} cycles into its idle time")
        report.append(f"run {name}: {full} idle windows of {length} cycles after {drain} to drain, longest {longest}")

    stuck = [path for path, count in edges.items() if count == 0]
    quiet_units = [clock for clock, cycles in unit_idle.items() if cycles < MIN_UNIT_IDLE_WHILE_ACTIVE]
    for path in sorted(stuck):
        report.append(f"never toggled after reset: {path}")
    for path, faults in sorted(idle_faults.items()):
        report.extend(f"runs while the design is idle: {path}, {fault}" for fault in faults)
    for clock, faults in sorted(unit_faults.items()):
        report.extend(f"runs while its unit is idle: {clock}, {fault}" for fault in faults)
    for clock in sorted(quiet_units):
        report.append(f"unit idle for only {unit_idle[clock]} cycles while the ports were busy: {clock}")
    (arguments.work / "report.txt").write_text("\n".join(report) + "\n")

    seconds = time.monotonic() - started
    problems = []
    if windows_full == 0:
        problems.append(f"no idle window of {length} cycles in {len(runs)} runs")
    if stuck:
        problems.append(f"{len(stuck)} gated clocks never toggled ({short_list(stuck)})")
    if idle_faults:
        problems.append(f"{len(idle_faults)} gated clocks ran while the design was idle ({short_list(idle_faults)})")
    if unit_faults:
        problems.append(f"{len(unit_faults)} unit clocks ran while their unit was idle ({short_list(unit_faults)})")
    if quiet_units:
        problems.append(f"{len(quiet_units)} unit checks not exercised ({short_list(quiet_units)})")
    if problems:
        fail("; ".join(problems) + f", see {arguments.work / 'report.txt'}")
    print(f"{NAME}: PASS, {len(edges)} gated clocks toggled and stayed stopped through {windows_full} idle windows "
          f"of {length} cycles in {len(runs)} runs, and {len(unit_idle)} unit clocks stopped within their settle time "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
