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
# The run's records are written into the clone's runs/release_1_4, to be
# copied back into the project: status.tsv, verdicts.tsv with every whole and
# --release run's verdict line, and defs.sha256 with the sums of the six
# final DEFs.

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
releases=$!
step release-top-1ghz signoff run signoff/pfe_top_1ghz.toml --release -j 6 \
  --out build/signoff/pfe_top_1ghz.release &
releases="$releases $!"
step release-top-eco signoff run signoff/pfe_top_eco.toml --release -j 6 \
  --out build/signoff/pfe_top_eco.release &
releases="$releases $!"
{
  step handoff make handoff handoff-check THREADS=4
  step grade-handoff make grade-handoff grade-handoff-check grade-spare-list THREADS=4
  step rev3-handoff make rev3-handoff rev3-handoff-check rev3-spare-list rev3-spare-list-check rev3-masks THREADS=4
} &

# A top's run takes up to 30 GB at six jobs, so revision 3's starts only once
# the three above have ended, beside the hand-offs
wait $releases
step release-top-1ghz-eco signoff run signoff/pfe_top_1ghz_eco.toml --release -j 6 \
  --out build/signoff/pfe_top_1ghz_eco.release &
wait

# Bad inputs of the hand-off and the ECOs
# Revision 3's bad inputs run in a make of their own, because the netlists
# given for the release 1.1 ECO would replace revision 3's.
faults() {
  make check-faults-eco handoff-check-faults grade-handoff-check-faults THREADS=4 \
    NETLIST_SLICE=build/signoff/pfe_slice/layout/final.v NETLIST_TOP=build/signoff/pfe_top_eco/layout/final.v
  local released=$?
  make check-faults-rev3 rev3-handoff-check-faults THREADS=4 && return $released
}
step faults faults

# Verdict line of one run
# A missing report, an unread verdict or a missing line is written as such
# and fails the step.
verdict() {
  local name=$1 out=$2 log=$3
  local report=build/signoff/$out/report.json
  local verdict line
  if [ -f "$report" ]; then
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2> /dev/null)
    [ -n "$verdict" ] || verdict=unread
  else
    verdict="no report"
  fi
  line=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR) $name:" "$logs/$log" 2> /dev/null | tail -n 1)
  printf '%s\t%s\t%s\t%s\n' "$out" "$report" "$verdict" "${line:-no verdict line in $log}"
  [ "$verdict" = PASS ] && [[ $line == "SIGNOFF PASS $name:"* ]]
}

# Records for the project
record=runs/release_1_4
records() {
  local failed=0 name def
  mkdir -p "$record" || return 1
  {
    echo "# written by scripts/release_run.sh from build/signoff/*/report.json and the step logs of $commit"
    printf 'run\treport\tverdict\tline\n'
    for name in pfe_slice pfe_top pfe_top_eco pfe_slice_1ghz pfe_top_1ghz pfe_top_1ghz_eco; do
      verdict $name $name signoff.log || failed=1
    done
    verdict pfe_slice_1ghz pfe_slice_1ghz.release release-slice-1ghz.log || failed=1
    verdict pfe_top_1ghz pfe_top_1ghz.release release-top-1ghz.log || failed=1
    verdict pfe_top_eco pfe_top_eco.release release-top-eco.log || failed=1
    verdict pfe_top_1ghz_eco pfe_top_1ghz_eco.release release-top-1ghz-eco.log || failed=1
  } > "$record/verdicts.tsv"
  {
    echo "# written by scripts/release_run.sh from the final DEFs of $commit"
    for def in build/pfe_slice/final.def build/pfe_top/final.def build/eco/pfe_top/final.def \
               build/1ghz/pfe_slice/final.def build/1ghz/pfe_top/final.def build/1ghz_eco/pfe_top/final.def; do
      sha256sum "$def" 2> /dev/null || { echo "missing  $def"; failed=1; }
    done
  } > "$record/defs.sha256"
  cat "$record/verdicts.tsv" "$record/defs.sha256"
  return $failed
}
step records records

# status.tsv is copied last, so that it holds the records step
{
  echo "# written by scripts/release_run.sh, the release run of $commit"
  cat "$status"
} > "$record/status.tsv"

if awk -F'\t' 'NR > 1 && $2 != 0 { failed = 1 } END { exit !failed }' "$status"; then
  echo "release run: a step failed, see $status"
  exit 1
fi
echo "release run: every step passed, see $status"
