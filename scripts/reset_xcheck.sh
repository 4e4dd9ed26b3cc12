#!/bin/bash
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: scripts/reset_xcheck.sh NETLIST OUTPUT_DIRECTORY"
  exit 2
fi
netlist=$1
out=$2
library=$FLOW_HOME/platforms/asap7/lib/NLDM
start=$SECONDS
mkdir -p "$out"
rm -f "$out"/xcheck.log

# PHYSICAL-ONLY CELLS
# Tap, filler and decap cells have no Liberty view and no logic, so their instances are left out of the
# simulated copy. The final stage writes 6_final.v without them, but a netlist written with them must
# still run. Only an instance with no connection is left out. Any other cell without a Liberty view
# still fails the cell models below.
physical='^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$'
[ -r "$netlist" ] || { echo "FAIL cannot read $netlist"; exit 1; }
physical_count=$(grep -cE "$physical" "$netlist" || true)
grep -vE "$physical" "$netlist" > "$out/netlist.v" || { echo "FAIL no logic in $netlist"; exit 1; }
echo "left out $physical_count tap, filler and decap instances of $netlist"

# CELL MODELS
python3 scripts/power_cell_models.py "$out/netlist.v" "$out/cells.sv" \
  "$library"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{L,R,SL}VT_TT_nldm_*.lib.gz \
  "$library"/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_220123.lib

# FOUR-STATE RUN
# Icarus reads the netlist, not the RTL, whose assignment patterns with member names it rejects.
iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  models/ipf_fault_pkg.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv \
  "$out/cells.sv" "$out/netlist.v" scripts/reset_xcheck_tb.sv > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "FAIL compile of the reset bench on $netlist"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep '^XCHECK' "$out/xcheck.log" | grep -v '^XCHECK pf' || true
result=$(grep '^XCHECK \(PASS\|FAIL\)' "$out/xcheck.log" | tail -1 || true)
if [ "$(echo "$result" | cut -d' ' -f2)" != "PASS" ]; then
  echo "FAIL reset X check of $netlist, see $out/xcheck.log"
  exit 1
fi
echo "PASS reset X check of $netlist: ${result#XCHECK PASS }, $((SECONDS - start)) s"
