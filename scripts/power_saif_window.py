import argparse
import re
import sys

# Verilator counts a SAIF file from time 0, so a window is the run stopped at its end minus the run stopped
# at its start.
parser = argparse.ArgumentParser(description="Keeps the design's part of a Verilator SAIF file, over a window.")
parser.add_argument("--scope", required=True, help="instance path of the design, such as top/bench/dut")
parser.add_argument("--start", help="SAIF of the same run stopped at the start of the window")
parser.add_argument("full", help="SAIF of the run up to the end of the window")
parser.add_argument("output")
arguments = parser.parse_args()

ENTRY = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def design_lines(path):
    with open(path) as saif:
        lines = saif.read().splitlines()
    header = "\n".join(lines[:20])
    duration = int(re.search(r"\(DURATION (\d+)\)", header).group(1))
    timescale = re.search(r"\(TIMESCALE (\S+)\)", header).group(1)
    groups = []
    begin = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            groups.append(text.split(" ", 1)[1])
            instances = [name for name in groups if name != "(NET"]
            if begin is None and "/".join(instances) == arguments.scope:
                begin = number
                depth = len(groups)
        elif text == "(NET":
            groups.append(text)
        elif text == ")" and groups:
            if begin is not None and len(groups) == depth:
                return duration, timescale, lines[begin + 1: number]
            groups.pop()
    sys.exit(f"{path}: no instance {arguments.scope}")


duration, timescale, lines = design_lines(arguments.full)
if arguments.start:
    start_duration, _, start_lines = design_lines(arguments.start)
    if len(start_lines) != len(lines):
        sys.exit(f"{arguments.start} does not hold the same nets as {arguments.full}")
    window = []
    for line, start_line in zip(lines, start_lines):
        entry = ENTRY.match(line)
        if not entry:
            if line != start_line:
                sys.exit(f"{arguments.start} and {arguments.full} differ at {line.strip()}")
            window.append(line)
            continue
        start_entry = ENTRY.match(start_line)
        if not start_entry or start_entry.group(2) != entry.group(2):
            sys.exit(f"{arguments.start} and {arguments.full} differ at {line.strip()}")
        low, high, toggles = (int(entry.group(k)) - int(start_entry.group(k)) for k in (3, 4, 5))
        window.append(f"{entry.group(1)}({entry.group(2)} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
    lines = window
    duration -= start_duration

# OUTPUT
names = arguments.scope.split("/")
with open(arguments.output, "w") as output:
    output.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"Verilator\")\n")
    output.write(f"(DIVIDER / )\n(TIMESCALE {timescale})\n(DURATION {duration})\n")
    for level, name in enumerate(names):
        output.write(" " * (level + 1) + f"(INSTANCE {name}\n")
    output.write("\n".join(lines) + "\n")
    for level in reversed(range(len(names))):
        output.write(" " * (level + 1) + ")\n")
    output.write(")\n")
print(f"wrote {arguments.output}: {duration} {timescale} of {arguments.scope}")
