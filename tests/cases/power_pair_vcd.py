import sys

# Writes a VCD of power_pair over 100 cycles of 1176 ps with its input toggled the given number of times.
path = sys.argv[1]
toggles = int(sys.argv[2])
period = 1176
cycles = 100

flips = {int(i * cycles / toggles) for i in range(toggles)}
lines = [
    "$timescale 1ps $end",
    "$scope module tb $end",
    "$scope module dut $end",
    "$var wire 1 ! clk $end",
    '$var wire 1 " a $end',
    "$var wire 1 # y $end",
    "$upscope $end",
    "$upscope $end",
    "$enddefinitions $end",
    "#0",
    "0!",
    '0"',
    "0#",
]
level = 0
for cycle in range(cycles):
    lines.append(f"#{cycle * period + period // 2}")
    lines.append("1!")
    if cycle in flips:
        level ^= 1
        lines.append(f'{level}"')
    lines.append(f"#{(cycle + 1) * period}")
    lines.append("0!")

with open(path, "w") as out:
    out.write("\n".join(lines) + "\n")
