#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/nrutx_stages.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
checkout=$scratch/checkout
work=$scratch/work
views=$scratch/views
results=$work/results/asap7/nrutx/base

# CHECKOUT COPY
mkdir -p "$checkout"
git -C "$root" ls-files -z --cached --others --exclude-standard \
  | tar -C "$root" --null -T - -cf - | tar -C "$checkout" -xf -

# DUMMY RESULTS
mkdir -p "$results" "$work/logs/asap7/nrutx/base" "$work/objects/asap7/nrutx/base" "$views"
for name in clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc \
  2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
  2_floorplan.odb 2_floorplan.sdc 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb \
  3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc 4_1_cts.odb 4_cts.odb 4_cts.sdc \
  5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc \
  6_1_fill.odb 6_1_fill.sdc 6_final.def 6_final.v 6_final.sdc 6_final.odb 6_final.spef 6_1_merged.gds 6_final.gds; do
  echo "$name" > "$results/$name"
done
echo report > "$work/logs/asap7/nrutx/base/6_report.log"
mkdir -p "$work/reports/asap7/nrutx/base" "$work/results/asap7/nrutx/eco"
echo drc > "$work/reports/asap7/nrutx/base/5_route_drc.rpt"
for name in 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds; do
  echo "eco $name" > "$work/results/asap7/nrutx/eco/$name"
done
for name in copyright.txt klayout_tech.lef klayout.lyt; do
  echo "$name" > "$work/objects/asap7/nrutx/base/$name"
done
for name in nrutx.gds nrutx.lef nrutx.v nrutx_FULL_slow.lib; do
  echo "$name" > "$views/$name"
done

flow() {
  make -C "$checkout" --no-print-directory NRUTX_WORK="$work" NRUTX_VIEWS="$views" NRUTX_THREADS=4 "$@"
}

# STEPS THAT WOULD RUN
# ORFS prints each step as its sub-make call (-- do-STEP) under make -n, and the ECO and the views
# as their scripts.
steps() {
  local log=$scratch/dry.log
  if ! flow -n views > "$log" 2>&1; then
    cat "$log"
    echo "FAIL: make -n views exited with an error"
    exit 1
  fi
  grep -o -- "' -- do-[A-Za-z0-9_.-]*" "$log" | sed "s/^' -- do-//" | sort -u || true
  if grep -q "backend/eco.tcl" "$log"; then
    echo eco
  fi
  if grep -q "views_physical.tcl" "$log"; then
    echo views
  fi
}

expect() {
  local label=$1 ran=$2 must=$3 never=$4 step
  for step in $must; do
    if ! grep -qx -- "$step" <<< "$ran"; then
      echo "FAIL: $label: $step did not run"
      return 1
    fi
  done
  for step in $never; do
    if grep -qx -- "$step" <<< "$ran"; then
      echo "FAIL: $label: $step ran"
      return 1
    fi
  done
  echo "ok: $label"
}

expect_none() {
  local label=$1 ran=$2
  if [ -n "$ran" ]; then
    echo "FAIL: $label: steps ran:" $ran
    return 1
  fi
  echo "ok: $label"
}

touch_all() {
  find "$checkout" -type f -exec touch {} +
  find "$work" "$views" -type f -exec touch -d "2 days ago" {} +
}

synth_steps="yosys-canonicalize yosys 1_synth"
orfs_steps="$synth_steps 2_1_floorplan 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts
  5_1_grt 5_2_route 6_1_fill 6_report gds-merged"
all_steps="$orfs_steps eco views"

# RECORDS FOR THE DUMMY BUILD
flow record-stages > "$scratch/record.log"

# WITHOUT RECORDS MAKE RERUNS EVERY STAGE
# Also shows that the checks below see the steps and can fail.
mkdir "$scratch/held"
mv "$results"/stage_*.json "$scratch/held/"
touch_all
ran=$(steps)
expect "no records, touched" "$ran" "$all_steps" ""
if expect_none "no records, touched" "$ran" > /dev/null; then
  echo "FAIL: the check passed a build whose every stage reruns"
  exit 1
fi
mv "$scratch/held"/stage_*.json "$results/"

# EVERY FILE TOUCHED
touch_all
expect_none "every file touched" "$(steps)"
if ! make -q --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG="$checkout/flow/config.mk" WORK_HOME="$work" route; then
  echo "FAIL: ORFS finds the route results out of date after the dates were set"
  exit 1
fi
echo "ok: ORFS finds the route results up to date"

# ONE HOOK CHANGED, THEN RESTORED
hook=$checkout/flow/pdn.tcl
cp "$hook" "$scratch/pdn.tcl"
echo "# edited" >> "$hook"
expect "pdn.tcl changed" "$(steps)" \
  "2_4_floorplan_pdn 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_report gds-merged eco views" \
  "$synth_steps 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell"
cp "$scratch/pdn.tcl" "$hook"
expect_none "pdn.tcl restored with a new date" "$(steps)"

# A ROUTE HOOK
hook=$checkout/flow/backend/groute_post.tcl
cp "$hook" "$scratch/groute_post.tcl"
echo "# edited" >> "$hook"
expect "groute_post.tcl changed" "$(steps)" "5_1_grt 5_2_route 6_report gds-merged eco views" \
  "$synth_steps 2_1_floorplan 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts"
cp "$scratch/groute_post.tcl" "$hook"

# THE ECO SCRIPT
hook=$checkout/flow/backend/eco.tcl
cp "$hook" "$scratch/eco.tcl"
echo "# edited" >> "$hook"
ran=$(steps)
expect "eco.tcl changed" "$ran" "eco views" "$orfs_steps"
cp "$scratch/eco.tcl" "$hook"

# A VIEW SCRIPT
hook=$checkout/flow/backend/views_liberty.tcl
cp "$hook" "$scratch/views_liberty.tcl"
echo "# edited" >> "$hook"
ran=$(steps)
expect "views_liberty.tcl changed" "$ran" "views" "$orfs_steps eco"
if [ "$ran" != "views" ]; then
  echo "FAIL: views_liberty.tcl changed: more than the views ran:" $ran
  exit 1
fi
cp "$scratch/views_liberty.tcl" "$hook"

# AN RTL FILE
cp "$checkout/rtl/txfifo.v" "$scratch/txfifo.v"
echo "// edited" >> "$checkout/rtl/txfifo.v"
expect "rtl/txfifo.v changed" "$(steps)" "$all_steps" ""
cp "$scratch/txfifo.v" "$checkout/rtl/txfifo.v"
expect_none "every input restored" "$(steps)"

# A DAMAGED RECORD
echo "{" > "$results/stage_synth.json"
if flow -n views > "$scratch/damaged.log" 2>&1; then
  echo "FAIL: make -n views passed with a damaged record"
  exit 1
fi
grep -q "stage_synth.json cannot be read" "$scratch/damaged.log"
echo "ok: a damaged record stops the flow"

echo "PASS"
