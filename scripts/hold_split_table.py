#!/usr/bin/env python3
"""Hold buffer split: tables in reStructuredText from the CSV files of scripts/hold_split.tcl.

Usage: hold_split_table.py ESTIMATE_DIR EXTRACTED_DIR LABEL

ESTIMATE_DIR   output of hold_split.tcl on a global-route database, placement parasitics, UNBUFFERED=1
EXTRACTED_DIR  output of hold_split.tcl on the ECO database with its SPEF, ENDPOINTS from ESTIMATE_DIR
LABEL          the run that made the databases, printed in the table titles

Prints three tables: hold buffers by class, what sets the hold slack of each class, and extracted less estimated
hold slack on the same endpoints. Exits with status 1 on a missing file, an empty input or a missing column.
"""
import csv
import statistics
import sys

CLASSES = [
    ("scan_cross_leaf", "scan shift, launch and capture on different leaf clock nets"),
    ("scan_same_leaf", "scan shift, launch and capture on one leaf clock net"),
    ("scan_port", "scan input port to the first flop of a chain"),
    ("macro", "SRAM macro input pins"),
    ("input_port", "input port to a flop"),
    ("functional", "functional paths between flops of one clock"),
    ("register_port", "register port (reg_clk to reg_clk)"),
    ("reset", "reset synchronizer or reset port"),
    ("crossing", "between core_clk and reg_clk"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    for column in columns:
        if column not in rows[0]:
            fail(f"{path} has no column {column}")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}: {column} of {row['pin'] if 'pin' in row else row['buffer']} is not a number: {row[column]!r}")


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for line in [header] + rows:
        print(f"   * - {line[0]}")
        for cell in line[1:]:
            print(f"     - {cell}")
    print()


def main():
    if len(sys.argv) != 4:
        fail(__doc__.splitlines()[2])
    estimate_dir, extracted_dir, label = sys.argv[1:]
    buffers_path = f"{estimate_dir}/buffers.csv"
    endpoints_path = f"{estimate_dir}/endpoints.csv"
    extracted_path = f"{extracted_dir}/endpoints.csv"
    buffers = read(buffers_path, ["buffer", "area_um2", "class", "unit"])
    endpoints = read(endpoints_path, ["pin", "class", "slack_ps", "unbuffered_slack_ps", "unbuffered_data_ps",
                                      "unbuffered_skew_ps", "hold_time_ps", "crpr_ps"])
    extracted = {row["pin"]: row for row in read(extracted_path, ["pin", "slack_ps"])}
    known = {name for name, _ in CLASSES}
    for row in buffers + endpoints:
        if row["class"] not in known:
            fail(f"unknown class {row['class']!r}")

    # Buffers by class
    rows = []
    total_count = 0
    total_area = 0.0
    for name, text in CLASSES:
        members = [row for row in buffers if row["class"] == name]
        if not members:
            continue
        area = sum(number(row, "area_um2", buffers_path) for row in members)
        units = {}
        for row in members:
            units[row["unit"]] = units.get(row["unit"], 0) + 1
        top = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: -item[1])[:3])
        ends = [row for row in endpoints if row["class"] == name]
        rows.append([text, f"{len(members):,}", f"{area:.1f}", f"{len(ends):,}", top])
        total_count += len(members)
        total_area += area
    rows.append(["all classes", f"{total_count:,}", f"{total_area:.1f}", f"{len(endpoints):,}", ""])
    table(f"Hold buffers by the path that they sit on ({label})",
          ["Class", "Buffers", "Area (um2)", "Endpoints", "Units with most buffers"], rows)

    # What sets the slack
    rows = []
    for name, text in CLASSES:
        ends = [row for row in endpoints if row["class"] == name]
        if not ends:
            continue

        def median(column):
            return statistics.median(number(row, column, endpoints_path) for row in ends)

        unbuffered = [number(row, "unbuffered_slack_ps", endpoints_path) for row in ends]
        rows.append([text, f"{median('unbuffered_slack_ps'):+.1f}", f"{min(unbuffered):+.1f}",
                     f"{median('unbuffered_data_ps'):.1f}", f"{median('unbuffered_skew_ps'):+.1f}",
                     f"{median('hold_time_ps'):.1f}", f"{median('crpr_ps'):.1f}", f"{median('slack_ps'):+.1f}"])
    table(f"Hold slack at FF without and with the hold buffers, medians in ps ({label})",
          ["Class", "Slack without", "Worst without", "Launch to pin", "Skew", "Hold time", "CRPR",
           "Slack with"], rows)

    # Extracted less estimated
    rows = []
    everything = []
    for name, text in CLASSES:
        differences = []
        for row in endpoints:
            if row["class"] != name or row["pin"] not in extracted:
                continue
            differences.append(number(extracted[row["pin"]], "slack_ps", extracted_path)
                               - number(row, "slack_ps", endpoints_path))
        if not differences:
            continue
        everything += differences
        rows.append([text, f"{len(differences):,}"] + [f"{quantile(differences, share):+.1f}"
                                                        for share in (0.0, 0.01, 0.05, 0.5, 0.95, 1.0)])
    if not everything:
        fail(f"no endpoint of {endpoints_path} is in {extracted_path}")
    rows.append(["all classes", f"{len(everything):,}"] + [f"{quantile(everything, share):+.1f}"
                                                           for share in (0.0, 0.01, 0.05, 0.5, 0.95, 1.0)])
    table(f"Extracted less estimated hold slack at FF on the same endpoints, ps ({label})",
          ["Class", "Endpoints", "Min", "1%", "5%", "Median", "95%", "Max"], rows)


if __name__ == "__main__":
    main()
