#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
PATTERN_BITS = 256


def fail(message):
    print(f"check-scan: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def read_chains(path):
    lines = read_text(path).splitlines()
    header = re.compile(r"chain\s+(\d+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)$")
    chains = []
    while len(chains) < len(lines) and (match := header.match(lines[len(chains)])):
        chains.append((int(match[1]), int(match[2]), match[3], match[4]))
    if [chain[0] for chain in chains] != list(range(CHAINS)):
        fail(f"{path} lists chains {[chain[0] for chain in chains]}, not 0 to {CHAINS - 1}")

    names = [name.replace("\\", "") for name in lines[CHAINS:]]
    if sum(chain[1] for chain in chains) != len(names):
        fail(f"{path} has {len(names)} flop lines for {sum(chain[1] for chain in chains)} chain places")
    if len(set(names)) != len(names) or "" in names:
        fail(f"{path} repeats a flop or has a blank line")

    members = []
    start = 0
    for number, length, first, last in chains:
        member = names[start:start + length]
        if not member or member[0] != first.replace("\\", "") or member[-1] != last.replace("\\", ""):
            fail(f"chain {number} does not start and end where its header says")
        members.append(member)
        start += length
    return members


def read_instance_cells(path):
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    for line in read_text(path).splitlines():
        match = instance.match(line)
        if match:
            cells[match[2]] = match[1]
    if not cells:
        fail(f"no cell instances in {path}")
    return cells


def run_simulation(command, work, stimulus, timeout):
    stimulus_file = work / "stimulus.txt"
    trace_file = work / "trace.txt"
    log_file = work / "simulation.log"
    trace_file.unlink(missing_ok=True)
    stimulus_file.write_text("".join(f"{vector:0{CHAINS}b}\n" for vector in stimulus))
    plusargs = [f"+stimulus={stimulus_file}", f"+trace={trace_file}", f"+cycles={len(stimulus)}"]
    try:
        with log_file.open("w") as log:
            result = subprocess.run(command + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {timeout} s, see {log_file}")
    except OSError as error:
        fail(f"cannot start the simulator ({error.strerror})")
    if result.returncode != 0:
        fail(f"simulation exited with {result.returncode}, see {log_file}")
    if f"scan shift: {len(stimulus) - 1} cycles traced" not in read_text(log_file):
        fail(f"simulation ended without finishing the trace, see {log_file}")

    trace = []
    for line in read_text(trace_file).splitlines():
        if not re.fullmatch(rf"[01]{{{CHAINS}}} [01xz]{{{CHAINS}}}", line):
            fail(f"unparsed trace line '{line}'")
        shifted, observed = line.split()
        trace.append((int(shifted, 2), observed[::-1]))
    if len(trace) != len(stimulus) - 1:
        fail(f"trace has {len(trace)} lines for {len(stimulus) - 1} cycles")
    for cycle, (shifted, _) in enumerate(trace):
        if shifted != stimulus[cycle]:
            fail(f"the bench shifted in {shifted:b} at cycle {cycle}, not {stimulus[cycle]:b}")
    return trace


def wrong_bits(trace, stimulus, chain, delay, inverted):
    # the bit shifted in at cycle j reaches scan_out at rising edge j + delay, traced on line j + delay - 1
    wrong = 0
    for source in range(2 * PATTERN_BITS):
        line = source + delay - 1
        if line >= len(trace):
            return None
        if trace[line][1][chain] != str(((stimulus[source] >> chain) & 1) ^ inverted):
            wrong += 1
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no simulator command given")

    # every scan flop is on a chain, and each inverts, which fixes the chain's parity
    members = read_chains(arguments.chains)
    cells = read_instance_cells(arguments.netlist)
    scan_flops = {name for name, cell in cells.items() if re.fullmatch(r"SDF[HL]x\d+_ASAP7_75t_S?L", cell)}
    for number, member in enumerate(members):
        for name in member:
            if name not in scan_flops:
                fail(f"chain {number} flop {name} is {cells.get(name, 'missing')} in {arguments.netlist}, not a scan flop")
    lengths = [len(member) for member in members]
    if sum(lengths) != len(scan_flops):
        fail(f"{arguments.netlist} has {len(scan_flops)} scan flops and the chains hold {sum(lengths)}")

    # a random pattern, then its complement, with a different pattern on every chain
    generator = random.Random(7)
    pattern = [generator.getrandbits(CHAINS) for _ in range(PATTERN_BITS)]
    mask = (1 << CHAINS) - 1
    tail = [generator.getrandbits(CHAINS) for _ in range(max(lengths) + 1)]
    stimulus = pattern + [vector ^ mask for vector in pattern] + tail

    arguments.work.mkdir(parents=True, exist_ok=True)
    trace = run_simulation(command, arguments.work, stimulus, arguments.timeout)

    faults = []
    for chain, length in enumerate(lengths):
        wrong = wrong_bits(trace, stimulus, chain, length, length % 2)
        if wrong is None:
            faults.append(f"chain {chain} was not traced long enough")
        elif wrong:
            found = next((f"its pattern after {delay} cycles{', opposite parity' if inverted != length % 2 else ''}"
                          for delay in range(1, len(trace) + 1) for inverted in (0, 1)
                          if wrong_bits(trace, stimulus, chain, delay, inverted) == 0), "no shifted pattern")
            faults.append(f"chain {chain} of {length} flops shows {found}, {wrong} of {2 * PATTERN_BITS} bits wrong")

    if faults:
        fail("; ".join(faults))
    print(f"check-scan: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
          f"({sum(lengths)} in all) each show a {PATTERN_BITS}-bit pattern and its complement "
          f"after exactly their length, with their inversion parity")


if __name__ == "__main__":
    main()
