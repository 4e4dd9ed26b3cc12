#!/bin/bash
# Static IR-drop maps of two releases' sign-off runs side by side, on one colour scale in mV, for VDD and VSS.
# usage, from the repository root:
#   scripts/ir_maps_release.sh BEFORE_SIGNOFF_DIR BEFORE_NAME AFTER_SIGNOFF_DIR AFTER_NAME [OUTPUT_DIRECTORY]
# Each SIGNOFF_DIR is a sign-off folder (build/signoff/osimo_ipf of a build) with report.json, layout/final.odb and
# ir/NET.voltage.csv; each NAME is a release number such as 1.0. The maps go to OUTPUT_DIRECTORY (default runs/ir)
# as signoff_release<BEFORE>_release<AFTER>_<net>.png, with the macro outlines of each database beside them.
set -euo pipefail
if [ $# -lt 4 ] || [ ! -f scripts/ir_map.py ]; then
  sed -n '2,6p' "$0"
  exit 2
fi
fail() {
  echo "FAIL $*"
  exit 1
}

# Inputs are named by paths relative to the repository, or to the build/ link for another clone's build.
repository=$(pwd -P)
build_target=$(realpath -m build)
builds=$(dirname "$build_target")
repository_path() {
  local path
  path=$(realpath -m "$1")
  case $path in
    "$repository"/*) echo "${path#"$repository"/}" ;;
    "$builds"/*) echo "build/$(realpath -m --relative-to="$build_target" "$path")" ;;
    *) return 1 ;;
  esac
}
outside="lies neither in the repository nor beside the target of its build/ link ($build_target)"
before_dir=$(repository_path "$1") || fail "$1 $outside"
before=$2
after_dir=$(repository_path "$3") || fail "$3 $outside"
after=$4
out_dir=${5:-runs/ir}
eco_odb=build/flow/results/asap7/osimo_ipf/eco/6_final.odb
mkdir -p "$out_dir"

for dir in "$before_dir" "$after_dir"; do
  for file in "$dir/report.json" "$dir/layout/final.odb" "$dir/ir/VDD.tcl" "$dir/ir/VDD.voltage.csv" "$dir/ir/VSS.voltage.csv"; do
    [ -r "$file" ] || fail "cannot read $file"
  done
done

# Each sign-off names the database that it read, with its sha256, in report.json; layout/final.odb is its copy.
sha() {
  sha256sum "$1" | cut -d' ' -f1
}
for dir in "$before_dir" "$after_dir"; do
  grep -q "\"$eco_odb\": \"$(sha "$dir/layout/final.odb")\"" "$dir/report.json" ||
    fail "$dir/report.json does not name $eco_odb with the sha256 of its layout/final.odb"
done
before_hash=$(sha "$before_dir/layout/final.odb")
after_hash=$(sha "$after_dir/layout/final.odb")

supply_of() {
  sed -n 's/^set ::so::volts "\([0-9.]*\)"$/\1/p' "$1"
}
supply=$(supply_of "$after_dir/ir/VDD.tcl")
[ -n "$supply" ] || fail "no supply voltage in $after_dir/ir/VDD.tcl"
[ "$(supply_of "$before_dir/ir/VDD.tcl")" = "$supply" ] || fail "$before_dir/ir/VDD.tcl does not give the supply as $supply V"

# MACRO OUTLINES
outline_script=$(mktemp --suffix .tcl)
trap 'rm -f "$outline_script"' EXIT
cat > "$outline_script" <<'TCL'
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set label [regsub {\.[^.]*$} [$inst getName] ""]
  puts [format "macro %s %s %s %.3f %.3f %.3f %.3f" $label [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
TCL
write_outlines() {
  local database=$1 out=$2 name=$3 lines
  lines=$(IR_DATABASE=$database openroad -no_splash -threads 1 -exit "$outline_script" 2>&1 | grep -E '^(die|macro) ') ||
    fail "no outlines read from $database"
  {
    echo "# Die and macro outlines in um, written by scripts/ir_maps_release.sh from $database ($name, sha256 $(sha "$database" | cut -c1-16))"
    echo "# macro LABEL INSTANCE MASTER XMIN YMIN XMAX YMAX"
    echo "$lines"
  } > "$out"
  echo "outlines $out: $(grep -c '^macro ' "$out") macros from $database"
}
write_outlines "$before_dir/layout/final.odb" "$out_dir/macros_release$before.txt" "release $before, the sign-off's copy of $eco_odb"
write_outlines "$after_dir/layout/final.odb" "$out_dir/macros_release$after.txt" "release $after, the sign-off's copy of $eco_odb"

# MAPS
for net in VDD VSS; do
  lower=$(tr '[:upper:]' '[:lower:]' <<< "$net")
  if [ "$net" = VDD ]; then nominal=$supply; else nominal=0; fi
  python3 scripts/ir_map.py --supply "$supply" --out "$out_dir/signoff_release${before}_release${after}_$lower.png" \
    --title "Static IR drop at power-virus load, $net: sign-off of release $before, then of release $after" \
    --outlines "$out_dir/macros_release$before.txt" --outlines "$out_dir/macros_release$after.txt" \
    --panel "$before_dir/ir/$net.voltage.csv" "$nominal" "Release $before sign-off, $net" "$eco_odb, sha256 ${before_hash:0:16}" \
    --panel "$after_dir/ir/$net.voltage.csv" "$nominal" "Release $after sign-off, $net" "$eco_odb, sha256 ${after_hash:0:16}"
done
