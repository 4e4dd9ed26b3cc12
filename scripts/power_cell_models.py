import gzip
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: power_cell_models.py NETLIST OUTPUT LIBERTY...")
netlist_path, output_path, liberty_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

with open(netlist_path) as netlist:
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read(), re.M))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# CELLS FROM LIBERTY
cells = {}
for path in liberty_paths:
    text = read_text(path)
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
    for index, match in enumerate(starts):
        name = match.group(1)
        if name not in used or name in cells:
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end(): end]
        pin_starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M))
        pins = []
        for pin_index, pin in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            chunk = body[pin.end(): pin_end]
            direction = re.search(r"direction\s*:\s*(\w+)", chunk).group(1)
            function = re.search(r"^\s*(?:function|state_function)\s*:\s*\"([^\"]*)\"", chunk, re.M)
            pins.append((pin.group(1), direction, function.group(1) if function else None))
        flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{\s*clocked_on\s*:\s*\"(\w+)\"\s*;\s*next_state\s*:\s*\"([^\"]*)\"", body)
        gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
        cells[name] = (pins, flop, gate.group(1) if gate else None)

missing = sorted(used - set(cells))
if missing:
    sys.exit(f"no Liberty cell for {', '.join(missing)}")

# MODELS
lines = ["`timescale 1ns/1ps"]
for name in sorted(cells):
    pins, flop, gate = cells[name]
    signals = [(pin, direction, function) for pin, direction, function in pins if direction in ("input", "output")]
    ports = ", ".join(f"{'input' if direction == 'input' else 'output'} logic {pin}" for pin, direction, _ in signals)
    lines.append(f"module {name} ({ports});")
    if flop:
        state, inverse, clock, next_state = flop.groups()
        lines.append("  /* verilator tracing_off */")
        lines.append(f"  logic {state};")
        lines.append(f"  logic {inverse};")
        lines.append("  /* verilator tracing_on */")
        lines.append(f"  always_ff @(posedge {clock})")
        lines.append(f"    {state} <= {expression(next_state)};")
        lines.append(f"  assign {inverse} = ~{state};")
    elif gate:
        # The latch is open while the clock is low, so the enable is held through the high phase.
        if gate != "latch_posedge_precontrol":
            sys.exit(f"{name}: clock gate type {gate} has no model")
        lines.append("  /* verilator tracing_off */")
        lines.append("  logic IQ;")
        lines.append("  /* verilator tracing_on */")
        lines.append("  always_latch")
        lines.append("    if (!CLK)")
        lines.append("      IQ = ENA | SE;")
    for pin, direction, function in signals:
        if direction == "output":
            if function is None:
                sys.exit(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    lines.append("")

with open(output_path, "w") as output:
    output.write("\n".join(lines))
print(f"wrote {len(cells)} cell models to {output_path}")
