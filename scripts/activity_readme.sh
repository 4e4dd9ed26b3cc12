#!/bin/bash
# Writes README.rst of the hand-off activity files: for each file, the bench run, the window, the clocks,
# the netlist and the standard-cell power that the file gave in scripts/power_ratio.tcl.
# usage: scripts/activity_readme.sh DATABASE POWER_DIRECTORY HANDOFF_DIRECTORY
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: scripts/activity_readme.sh DATABASE POWER_DIRECTORY HANDOFF_DIRECTORY"
  exit 2
fi
database=$1
out=$2
handoff=$3
scope=power_trace_top/bench/dut

# INPUTS
# The windows come from scripts/power_activity.sh, the power from scripts/power_ratio.tcl; a missing line fails.
for file in "$out/windows.txt" "$out/ratio.log" "$handoff/virus.saif.gz" "$handoff/workload.saif.gz"; do
  [ -f "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done
read -r _ _ virus_from virus_to virus_cycles < <(grep "^virus " "$out/windows.txt") \
  || { echo "FAIL no virus window in $out/windows.txt"; exit 1; }
read -r _ _ workload_from workload_to workload_cycles < <(grep "^workload " "$out/windows.txt") \
  || { echo "FAIL no workload window in $out/windows.txt"; exit 1; }
line=$(grep '^standard-cell power: ' "$out/ratio.log" | tail -1) \
  || { echo "FAIL no power line in $out/ratio.log"; exit 1; }
if [[ ! $line =~ ^standard-cell\ power:\ workload\ ([0-9.]+)\ mW,\ virus\ ([0-9.]+)\ mW,\ ratio\ ([0-9.]+)$ ]]; then
  echo "FAIL cannot read '$line' in $out/ratio.log"
  exit 1
fi
workload_mw=${BASH_REMATCH[1]}
virus_mw=${BASH_REMATCH[2]}
ratio=${BASH_REMATCH[3]}
commit=$(git describe --always --dirty=' with local changes')

cat > "$handoff/README.rst" <<END
Activity files
==============

This page is written by \`\`scripts/activity_readme.sh\`\`, and the two files beside it by \`\`scripts/power_activity.sh\`\`, both from \`\`make power-ratio\`\`, which rebuilds them from the database of record.

The files are SAIF, compressed with gzip, for the standard cells and macros of \`\`osimo_ipf\`\`.
The design's scope in them is \`\`$scope\`\`.
They come from the testbench \`\`osimo_ipf_tb\`\`, under \`\`scripts/power_trace_top.sv\`\`, simulated by Verilator on the netlist that OpenROAD \`\`write_verilog\`\` wrote from \`\`$database\`\` at commit \`\`$commit\`\`.
The cells are zero-delay models made from the TT Liberty files, so glitches are not counted.

Clocks in both runs: \`\`core_clk\`\` at 1.176 ns (850 MHz), \`\`reg_clk\`\` at 5.0 ns (200 MHz), as the bench applies them.
The power is that of the standard cells at TT (0.7 V, 25 C) with the parasitics extracted from the same database, from \`\`scripts/power_ratio.tcl\`\` with each file's activity over its window. Macro power is not in it.

.. list-table::
   :header-rows: 1

   * - File
     - Bench run
     - Window
     - Cycles of core_clk
     - Standard-cell power
   * - \`\`virus.saif.gz\`\`
     - \`\`+test=virus +period_ns=1.176\`\`
     - $virus_from ns to $virus_to ns, the longest stretch in which both prefetch channels send
     - $virus_cycles
     - $virus_mw mW
   * - \`\`workload.saif.gz\`\`
     - \`\`+test=workload +period_ns=1.176\`\`
     - $workload_from ns to $workload_to ns, from the first record accepted to the last request sent
     - $workload_cycles
     - $workload_mw mW

The virus draws $ratio times the workload's standard-cell power.
The virus window holds the 1,000 cycles that the testbench measures.
The workload window holds the testbench's own window, from the first record presented until the lanes are empty, and the requests that follow it.
Reset, the clear pass, the register accesses before and after the traffic, and the quiet end of each run are left out.
END
echo "wrote $handoff/README.rst"
