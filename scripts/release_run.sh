#!/bin/bash
# ------------------------------------------------------------------------------
# release_run.sh
# Release run on a clean clone, every step's status kept
# ------------------------------------------------------------------------------

# Usage: scripts/release_run.sh COMMIT CLONE BUILD LOGS
#
# Clones the project at COMMIT into CLONE, links its build folder to BUILD
# (both must not exist), and runs the release steps with an empty HOME. CLONE
# must sit beside the project's checkout, or the sign-off cannot compare the
# locked files and leaves its lock check out.
# LOGS gets one log per step and status.tsv, a line per step with its exit
# status, start, end and seconds. Steps after a failure still run, and the
# script exits 1 if any step failed. Nothing here is replaced while it runs.

set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 COMMIT CLONE BUILD LOGS" >&2
  exit 2
fi
commit=$1
clone=$2
build=$3
logs=$4
origin=$(cd "$(dirname "$0")/.." && pwd)

for path in "$clone" "$build"; do
  if [ -e "$path" ]; then
    echo "$path exists" >&2
    exit 2
  fi
done
mkdir -p "$logs" "$build" "$build.home"
git clone -q "$origin" "$clone" && cd "$clone" && git checkout -q "$commit" || exit 2
ln -s "$build" build
export HOME=$build.home
status=$logs/status.tsv
printf 'step\tstatus\tstart\tend\tseconds\n' > "$status"

# Step runner
step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1
  local code=$?
  local end=$(date +%s)
  printf '%s\t%d\t%s\t%s\t%d\n' "$name" "$code" "$(date -d @$start +%T)" "$(date -d @$end +%T)" \
    $((end - start)) >> "$status"
  return $code
}

# Build and sign off, then the layouts against the recorded sums
step signoff make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_WAVE=3
step defs make def-sums DEF_SUMS=$logs/defs.sha256

# More DRC draws of the grade
step drc-slice-1ghz-seed4 signoff run signoff/pfe_slice_1ghz.toml --only drc --seed 4 -j 6 \
  --out build/signoff/pfe_slice_1ghz.seed4 &
step drc-top-1ghz-seed4 signoff run signoff/pfe_top_1ghz.toml --only drc --seed 4 -j 6 \
  --out build/signoff/pfe_top_1ghz.seed4 &
wait

# Release bars beside the hand-offs
step release-slice-1ghz signoff run signoff/pfe_slice_1ghz.toml --release -j 4 \
  --out build/signoff/pfe_slice_1ghz.release &
step release-top-1ghz signoff run signoff/pfe_top_1ghz.toml --release -j 6 \
  --out build/signoff/pfe_top_1ghz.release &
step release-top-eco signoff run signoff/pfe_top_eco.toml --release -j 6 \
  --out build/signoff/pfe_top_eco.release &
{
  step handoff make handoff handoff-check THREADS=4
  step grade-handoff make grade-handoff grade-handoff-check grade-spare-list THREADS=4
} &
wait

# Bad inputs of the hand-off and the ECO
step faults make check-faults-eco handoff-check-faults grade-handoff-check-faults THREADS=4 \
  NETLIST_SLICE=build/signoff/pfe_slice/layout/final.v NETLIST_TOP=build/signoff/pfe_top_eco/layout/final.v

if awk -F'\t' 'NR > 1 && $2 != 0 { failed = 1 } END { exit !failed }' "$status"; then
  echo "release run: a step failed, see $status"
  exit 1
fi
echo "release run: every step passed, see $status"
