#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check-clock-slew: FAIL, {message}")
    sys.exit(1)


def main():
    paths = [Path(argument) for argument in sys.argv[1:]]
    if not paths:
        fail("no constraint files given")

    found = []
    for path in paths:
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")

        # join continued lines so that an option on the next line still counts
        commands = []
        for number, line in enumerate(lines, start=1):
            if commands and commands[-1][1].endswith("\\"):
                commands[-1][1] = commands[-1][1][:-1] + " " + line
            elif not line.lstrip().startswith("#"):
                commands.append([number, line])
        for number, command in commands:
            if re.search(r"\bset_max_transition\b", command) and re.search(r"-clock_path\b", command):
                found.append(f"{path}:{number}")

    if found:
        fail(f"a clock-path slew limit is set ({', '.join(found)}) and no script measures it on the final layout")
    print(f"check-clock-slew: PASS, the SDC sets no clock-path slew limit "
          f"(read {', '.join(str(path) for path in paths)})")


if __name__ == "__main__":
    main()
