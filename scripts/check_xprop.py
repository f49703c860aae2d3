#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"check-xprop: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail("no simulator command given")

    arguments.log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with arguments.log.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {arguments.timeout} s, see {arguments.log}")
    except OSError as error:
        fail(f"cannot start the simulator ({error.strerror})")
    text = arguments.log.read_text()

    summary = re.search(r"^reset xprop: (\d+) control outputs, (\d+) samples after release, (\d+) unknown$",
                        text, flags=re.M)
    if not summary:
        fail(f"simulation exited with {result.returncode} before its summary, see {arguments.log}")
    outputs, samples, unknown = (int(value) for value in summary.groups())
    first_seen = re.findall(r"^reset xprop: (\S+) is unknown at ([\d.]+) ns$", text, flags=re.M)

    if unknown or first_seen:
        names = ", ".join(f"{name} from {time} ns" for name, time in first_seen)
        fail(f"{len(first_seen)} of {outputs} control outputs unknown after reset in {unknown} samples ({names})")
    if result.returncode != 0:
        fail(f"simulation exited with {result.returncode}, see {arguments.log}")
    if outputs == 0 or samples == 0:
        fail("the bench sampled nothing")
    print(f"check-xprop: PASS, {outputs} control outputs known in all {samples} clock samples "
          f"after both resets of minimum length")


if __name__ == "__main__":
    main()
