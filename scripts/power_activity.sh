#!/bin/bash
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: [SPEF=FILE] scripts/power_activity.sh DATABASE OUTPUT_DIRECTORY [HANDOFF_DIRECTORY]"
  exit 2
fi
database=$1
out=$2
handoff=${3:-}
platform=$FLOW_HOME/platforms/asap7
scope=power_trace_top/bench/dut
mkdir -p "$out"
export TMPDIR=/tmp

# NETLIST AND PARASITICS
# With SPEF set, the parasitics are extracted into that file too. An unchanged netlist keeps its date.
ODB=$database NETLIST=$out/netlist.new.v openroad -no_splash -threads 4 -exit scripts/power_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; echo "FAIL netlist of $database"; exit 1; }
if cmp -s "$out/netlist.new.v" "$out/netlist.v"; then
  rm "$out/netlist.new.v"
else
  mv "$out/netlist.new.v" "$out/netlist.v"
fi

# CELL MODELS
if [ ! -f "$out/cells.sv" ] || [ "$out/netlist.v" -nt "$out/cells.sv" ]; then
  python3 scripts/power_cell_models.py "$out/netlist.v" "$out/cells.sv" \
    "$platform"/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{L,R,SL}VT_TT_nldm_*.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_220123.lib
fi

# BENCH ON THE NETLIST
# The netlist's own cells have names that begin with an underscore, so those must be traced too.
# The build takes minutes, so it is redone only when a source is newer than the simulator.
sources=(rtl/ipf_pkg.sv tb/ipf_ref_pkg.sv models/ipf_fault_pkg.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv
  "$out/cells.sv" "$out/netlist.v" tb/ipf_receiver.sv tb/ipf_reg_master.sv tb/osimo_ipf_tb.sv scripts/power_trace_top.sv)
if [ ! -x "$out/obj/bench" ] || [ -n "$(find "${sources[@]}" tb/osimo_ipf_tests.svh -newer "$out/obj/bench")" ]; then
  verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --top-module power_trace_top --Mdir "$out/obj" -o bench -j 4 --output-groups 4 \
    --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Itb "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "FAIL build of the bench on $out/netlist.v"; exit 1; }
fi

# RUNS AND WINDOWS
# The virus window is its longest stretch with both channels sending, which holds the bench's measured window.
# The workload window runs from its first record accepted to its last request sent.
# Verilator counts a SAIF file from time 0, so two more runs stop at the window's ends and are subtracted.
declare -A window=([virus]=both_channels [workload]=traffic)
: > "$out/windows.txt"
for test in virus workload; do
  "$out/obj/bench" +test=$test +period_ns=1.176 +activity="$out/$test.run.saif" > "$out/$test.log" 2>&1 || true
  if [ "$(grep "^BENCH " "$out/$test.log" | tail -1)" != "BENCH PASS" ]; then
    tail -20 "$out/$test.log"
    echo "FAIL the $test run does not pass on $out/netlist.v"
    exit 1
  fi
  read -r from_ns to_ns cycles < <(grep -oP "^POWER window ${window[$test]} \K\S+ \S+ \d+" "$out/$test.log") \
    || { echo "FAIL the $test run printed no ${window[$test]} window"; exit 1; }
  "$out/obj/bench" +test=$test +period_ns=1.176 +activity="$out/$test.start.saif" +stop_ns="$from_ns" > "$out/$test.start.log" 2>&1
  "$out/obj/bench" +test=$test +period_ns=1.176 +activity="$out/$test.end.saif" +stop_ns="$to_ns" > "$out/$test.end.log" 2>&1
  python3 scripts/power_saif_window.py --scope $scope --start "$out/$test.start.saif" "$out/$test.end.saif" "$out/$test.saif"
  echo "$test ${window[$test]} $from_ns $to_ns $cycles" | tee -a "$out/windows.txt"
done

# HANDOFF
if [ -z "$handoff" ]; then
  exit 0
fi
mkdir -p "$handoff"
for test in virus workload; do
  gzip -9 -n -c "$out/$test.saif" > "$handoff/$test.saif.gz"
  echo "$handoff/$test.saif.gz: $(stat -c %s "$handoff/$test.saif.gz") bytes"
done
