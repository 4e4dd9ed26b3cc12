#!/bin/bash
# Sequential equivalence of RTL modules against their version at an earlier commit, by Yosys.
# Usage: scripts/rtl_equiv.sh BASE_COMMIT OUT_DIR RTL_DIR MODULE...
#   BASE_COMMIT  the commit whose rtl/MODULE.sv is the reference (read with git show)
#   OUT_DIR      folder for the scripts and logs
#   RTL_DIR      folder of the RTL under test (rtl, or a damaged copy)
# Each module is read alone, flattened, and matched to the reference by signal name (equiv_make).
# Signals whose meaning changed are listed in scripts/rtl_equiv/MODULE.unmatched and left out of the
# matching. equiv_simple and equiv_induct (2 steps each) must then prove every matched point, every
# output and state register among them (equiv_status -assert). The clock-gate wrapper is modelled by
# scripts/rtl_equiv/clkgate_model.sv, with its enables kept and matched by name.
# Prints PASS or FAIL for each module and exits non-zero on any FAIL.
set -uo pipefail
base=$1
out=$2
rtl=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out/base"
status=0
for module in "$@"; do
  for file in ipf_pkg.sv ipf_sync2.sv "$module.sv"; do
    git show "$base:rtl/$file" > "$out/base/$file" || { echo "FAIL $module: rtl/$file not found at $base"; exit 1; }
  done
  read_design() {
    echo "read_slang -D SYNTHESIS --ignore-assertions --top $module $here/rtl_equiv/clkgate_model.sv $1/ipf_pkg.sv $1/ipf_sync2.sv $1/$module.sv"
    echo "hierarchy -top $module"
    echo "proc"
    echo "flatten"
    echo "memory -nomap"
    echo "memory_map"
    echo "setattr -set keep 1 w:*fill_here* w:*enable*"
    echo "opt_clean"
    echo "rename $module $2"
    echo "design -stash $2_design"
  }
  {
    read_design "$out/base" gold
    read_design "$rtl" gate
    echo "design -copy-from gold_design -as gold gold"
    echo "design -copy-from gate_design -as gate gate"
    echo "equiv_make -blacklist $here/rtl_equiv/$module.unmatched gold gate equiv"
    echo "hierarchy -top equiv"
    echo "async2sync"
    echo "equiv_simple -seq 2"
    echo "equiv_induct -seq 2"
    echo "equiv_status -assert"
  } > "$out/$module.ys"
  yosys -q -l "$out/$module.log" "$out/$module.ys" > /dev/null 2>&1
  rc=$?
  proven=$(grep -o 'Of those cells [0-9]* are proven and [0-9]* are unproven' "$out/$module.log" | tail -1)
  if [ $rc -eq 0 ] && grep -q 'Equivalence successfully proven' "$out/$module.log" && [ -n "$proven" ]; then
    echo "PASS $module equals $base: ${proven#Of those cells }"
  else
    echo "FAIL $module against $base: ${proven:-no equiv_status result} (yosys exit $rc, log $out/$module.log)"
    status=1
  fi
done
exit $status
