#!/bin/bash
set -euo pipefail
if [ $# -lt 2 ] || [ ! -f scripts/ir_map.py ]; then
  echo "usage, from the repository root: [IR_TRIALS=DIR] [IR_RUN3_SIGNOFF=DIR] scripts/ir_maps.sh SIGNOFF_DIR RUN [OUTPUT_DIRECTORY]"
  echo "Redraws the drop maps of runs/ir: the grid trials on run 3's database, and run 3's sign-off against"
  echo "SIGNOFF_DIR, the sign-off folder of the design of record (run RUN), into OUTPUT_DIRECTORY (default runs/ir)."
  exit 2
fi
fail() {
  echo "FAIL $*"
  exit 1
}

# INPUT FOLDERS
# The maps and outline files name their inputs, and they are committed, so every input is named by a
# path relative to the repository. A folder outside it, such as the sign-off of another clone's build,
# is named relative to the build/ link, whose target lies beside the other builds of the machine.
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

signoff_dir=$(repository_path "$1") || fail "$1 $outside"
run=$2
out_dir=${3:-runs/ir}

eco_odb=build/flow/results/asap7/osimo_ipf/eco/6_final.odb
trials=$(repository_path "${IR_TRIALS:-build/pdn_try}") || fail "${IR_TRIALS:-build/pdn_try} $outside"
run3_signoff=$(repository_path "${IR_RUN3_SIGNOFF:-build/signoff_full}") || fail "${IR_RUN3_SIGNOFF:-build/signoff_full} $outside"
run3_odb=build/flow/run3/results/asap7/osimo_ipf/base/6_final.odb
mkdir -p "$out_dir"

# INPUTS
for file in "$run3_odb" "$run3_signoff/report.json" "$signoff_dir/report.json" "$signoff_dir/layout/final.odb" \
    "$run3_signoff/ir/VDD.tcl" "$signoff_dir/ir/VDD.tcl" "$trials"/{v0,v1,v12,v13}.odb; do
  [ -r "$file" ] || fail "cannot read $file"
done
for net in VDD VSS; do
  for file in "$run3_signoff/ir/$net.voltage.csv" "$signoff_dir/ir/$net.voltage.csv" "$trials"/{v0,v1,v12,v13}_$net.voltage.csv; do
    [ -r "$file" ] || fail "cannot read $file"
  done
done

# A sign-off folder names each database that it read, with its sha256, in report.json.
sha() {
  sha256sum "$1" | cut -d' ' -f1
}
run3_hash=$(sha "$run3_odb")
grep -q "\"$run3_odb\": \"$run3_hash\"" "$run3_signoff/report.json" ||
  fail "$run3_signoff/report.json does not name $run3_odb with sha256 $run3_hash"
# The design of record is the ECO stage's database.
final_hash=$(sha "$signoff_dir/layout/final.odb")
grep -q "\"$eco_odb\": \"$final_hash\"" "$signoff_dir/report.json" ||
  fail "$signoff_dir/report.json does not name $eco_odb with the sha256 of its layout/final.odb ($final_hash)"

# The supply is the one that each sign-off gave analyze_power_grid.
supply_of() {
  sed -n 's/^set ::so::volts "\([0-9.]*\)"$/\1/p' "$1"
}
supply=$(supply_of "$signoff_dir/ir/VDD.tcl")
[ -n "$supply" ] || fail "no supply voltage in $signoff_dir/ir/VDD.tcl"
for file in "$run3_signoff/ir/VDD.tcl" "$trials"/{v0,v1,v12,v13}_VDD.tcl; do
  [ "$(supply_of "$file")" = "$supply" ] || fail "$file does not give the supply as $supply V"
done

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
# Each macro is labelled with its wrapper, the instance one level up.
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
    echo "# Die and macro outlines in um, written by scripts/ir_maps.sh from $database ($name, sha256 $(sha "$database" | cut -c1-16))"
    echo "# macro LABEL INSTANCE MASTER XMIN YMIN XMAX YMAX"
    echo "$lines"
  } > "$out"
  echo "outlines $out: $(grep -c '^macro ' "$out") macros from $database"
}

write_outlines "$run3_odb" "$out_dir/macros_run3.txt" "run 3's final database"
write_outlines "$signoff_dir/layout/final.odb" "$out_dir/macros_run$run.txt" "run $run, the sign-off's copy of $eco_odb"

# MAPS
draw() {
  local png=$1 title=$2
  shift 2
  python3 scripts/ir_map.py --supply "$supply" --out "$out_dir/$png" --title "$title" "$@"
}

for net in VDD VSS; do
  lower=$(tr '[:upper:]' '[:lower:]' <<< "$net")
  if [ "$net" = VDD ]; then nominal=$supply; else nominal=0; fi
  run3_grid=("$trials/v0_$net.voltage.csv" "$nominal" "Trial on run 3: run 3's grid, M5 to M8 pads, mesh 1.6 um every 10 um, $net"
    "$trials/v0.odb, run 3's 6_final.odb with its grid redrawn")
  m7=("$trials/v1_$net.voltage.csv" "$nominal" "Trial on run 3: M7 straps 0.544 um every 10.8 um, mesh 1.6 um every 10 um, $net"
    "$trials/v1.odb, run 3's 6_final.odb with its grid redrawn")
  mesh5=("$trials/v12_$net.voltage.csv" "$nominal" "Trial on run 3: M7 straps, mesh 1.8 um every 5 um, $net"
    "$trials/v12.odb, run 3's 6_final.odb with its grid redrawn")
  context=("$trials/v13_$net.voltage.csv" "$nominal"
    "Trial on run 3: M7 straps, mesh 1.8 um every 5 um, M5 every 1.08 um over u_ctx_a and u_ctx_b, $net"
    "$trials/v13.odb, run 3's 6_final.odb with its grid redrawn")

  draw "trial_m7_$lower.png" "Static IR drop at power-virus load, $net: run 3's grid, then M7 straps (trials)" \
    --outlines "$out_dir/macros_run3.txt" --panel "${run3_grid[@]}" --panel "${m7[@]}"
  draw "trial_mesh5_$lower.png" "Static IR drop at power-virus load, $net: mesh 1.6 um every 10 um, then 1.8 um every 5 um (trials)" \
    --outlines "$out_dir/macros_run3.txt" --panel "${m7[@]}" --panel "${mesh5[@]}"
  draw "trial_ctx_m5_$lower.png" "Static IR drop at power-virus load, $net: M5 over the context macros (trials)" \
    --outlines "$out_dir/macros_run3.txt" --panel "${mesh5[@]}" --panel "${context[@]}"
  draw "signoff_run3_run${run}_$lower.png" "Static IR drop at power-virus load, $net: sign-off of run 3, then of run $run" \
    --outlines "$out_dir/macros_run3.txt" --outlines "$out_dir/macros_run$run.txt" \
    --panel "$run3_signoff/ir/$net.voltage.csv" "$nominal" "Run 3 sign-off, $net" "$run3_odb, sha256 ${run3_hash:0:16}" \
    --panel "$signoff_dir/ir/$net.voltage.csv" "$nominal" "Run $run sign-off (design of record), $net" "$eco_odb, sha256 ${final_hash:0:16}"
done
