#!/bin/bash
# Release of both revisions, from a clean checkout with an empty build folder
#
#   make release                  stops if build/ already holds results
#   make release RELEASE_RESUME=1 goes on from what build/ holds
#
# Steps, each with its own log in build/release/:
#   1. base flow to GDS (make finish)
#   2. beside the ECO flow (make eco-flow), which only reads the base:
#      base sign-off record, base figures, base release sign-off, base
#      hand-off views
#   3. ECO sign-off record, ECO figures, ECO release sign-off, ECO hand-off
#      views
# Every sign-off run has its own output folder, -j 4, and at most two run
# side by side. The sign-off command refuses --record and --release in one
# run, and a release run compares its figures with the record, so each
# revision's release run follows its record run. A failed sign-off run does
# not stop its revision's later steps; a failed flow does, and they are
# reported as not run. The script reports every verdict and figure, then
# exits 1 if any step failed or was not run.

set -u
cd "$(dirname "$0")/.."
root=$PWD
logs=$root/build/release
jobs=${SIGNOFF_JOBS:-4}

if [ "${RELEASE_RESUME:-0}" != 1 ]; then
  for held in build/flow/results build/signoff build/eco; do
    if [ -e "$held" ]; then
      echo "release: FAIL $held exists; a release starts from an empty build folder (RELEASE_RESUME=1 goes on from it)" >&2
      exit 1
    fi
  done
fi
mkdir -p "$logs"
rm -f "$logs"/*.status
echo "release: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD 2>/dev/null || echo ', with uncommitted changes'), started $(date -u +'%F %T') UTC"

# Run one step into its log and write its status
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "release: $name started $(date -u +%T)"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local minutes=$(( (SECONDS - start + 30) / 60 ))
  if [ $status -eq 0 ]; then
    echo "pass $minutes" > "$logs/$name.status"
    echo "release: $name PASS in $minutes min"
  else
    echo "fail $minutes" > "$logs/$name.status"
    echo "release: $name FAIL (exit $status) in $minutes min, log $logs/$name.log"
  fi
  return $status
}

# Mark a step not run
skip() {
  echo "skip 0" > "$logs/$1.status"
  echo "release: $1 not run, since $2 failed"
}

# A sign-off run of one revision
signoff_run() {
  signoff run "$@" -j "$jobs"
}

# Base chain after the base flow
# A failed record run still leaves its extraction and constraints, so the
# figures, the release run and the views still run and report; run r24's
# script skipped them after its record failed, and left figures unreported.
base_chain() {
  step base_record signoff_run signoff/rsd.toml --record
  step base_figures make --no-print-directory figures VARIANT=base
  step base_release signoff_run signoff/rsd.toml --release --out build/signoff/rsd-base-release
  step base_handoff make --no-print-directory handoff-base
}

# ECO chain after the ECO flow
eco_chain() {
  if step eco_flow make --no-print-directory eco-flow; then
    step eco_record signoff_run signoff/rsd_eco.toml --record
    step eco_figures make --no-print-directory figures VARIANT=eco
    step eco_release signoff_run signoff/rsd_eco.toml --release --out build/signoff/rsd-eco-release
    step eco_handoff make --no-print-directory handoff-eco
  else
    for name in eco_record eco_figures eco_release eco_handoff; do skip $name eco_flow; done
  fi
}

names="base_flow base_record base_figures base_release base_handoff eco_flow eco_record eco_figures eco_release eco_handoff"
if step base_flow make --no-print-directory finish; then
  base_chain &
  base=$!
  eco_chain
  wait $base
else
  for name in $names; do
    [ "$name" = base_flow ] || skip $name base_flow
  done
fi

# Report every verdict and figure
echo
echo "== release report"
failed=0
for name in $names; do
  if [ -s "$logs/$name.status" ]; then
    read -r state minutes < "$logs/$name.status"
  else
    state=missing minutes=0
  fi
  printf '%-14s %-5s %4s min\n' "$name" "$state" "$minutes"
  [ "$state" = pass ] || failed=1
done
for run in rsd-base rsd-base-release rsd-eco rsd-eco-release; do
  report=build/signoff/$run/report.json
  echo
  echo "== $run"
  if [ -s "$report" ]; then
    python3 - "$report" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
print(f"verdict: {report['verdict']}")
statuses = {}
for name, check in report["checks"].items():
    statuses.setdefault(check["status"], []).append(name)
for status, names in sorted(statuses.items()):
    print(f"checks {status}: {len(names)}" + ("" if status == "pass" else " (" + ", ".join(names) + ")"))
print(f"release bars: {report['release']}, not run: {report['not_run']}")
keys = ("setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps",
        "port_skew_ns", "placed_cells", "utilisation_pct", "power_mw")
for key, value in report["figures"].items():
    if key in keys or key.startswith("eco_") or key.startswith("ir_"):
        print(f"{key}: {value}")
EOF
  else
    echo "no report"
    failed=1
  fi
done
for name in base_figures eco_figures; do
  echo
  echo "== $name"
  if [ -s "$logs/$name.log" ]; then
    grep -E '^(PASS|FAIL|clock_tree:|figures)' "$logs/$name.log"
  else
    echo "no log"
  fi
done
echo
if [ $failed -eq 0 ]; then
  echo "release: PASS, every step passed, ended $(date -u +'%F %T') UTC"
else
  echo "release: FAIL, a step failed or was not run, ended $(date -u +'%F %T') UTC"
fi
exit $failed
