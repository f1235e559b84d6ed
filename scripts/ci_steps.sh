#!/usr/bin/env bash
# CI steps: run one with its own log, or list every step's time
set -u

usage() {
  echo "usage: ci_steps.sh run LOG_DIR LANE STEP PINS COMMAND... | ci_steps.sh table LOG_DIR STEP..." >&2
  exit 2
}

now() { date +%s.%N; }

# RUN ONE STEP
# The lane stops at its first failed step, so the step's name, status and the
# end of its log are printed here, where the lanes' output meets.
run_step() {
  local log_dir=$1 lane=$2 step=$3 pins=$4
  shift 4
  [ $# -gt 0 ] || usage
  mkdir -p "$log_dir"
  [ -f "$log_dir/origin" ] || now > "$log_dir/origin"
  rm -f "$log_dir/$step.time"
  local start end status
  start=$(now)
  echo "ci: $step started in lane $lane ($pins)"
  "$@" > "$log_dir/$step.log" 2>&1
  status=$?
  end=$(now)
  awk -v step="$step" -v lane="$lane" -v origin="$(cat "$log_dir/origin")" -v start="$start" -v end="$end" \
      -v status="$status" -v pins="$pins" \
      'BEGIN { printf "%s %s %.0f %.0f %d %s\n", step, lane, start - origin, end - start, status, pins }' \
      > "$log_dir/$step.time"
  if [ $status -ne 0 ]; then
    echo "ci: $step FAILED with exit $status in lane $lane, log $log_dir/$step.log"
    tail -n 40 "$log_dir/$step.log" | sed "s/^/$step| /"
    return 1
  fi
  echo "ci: $step passed in $(awk '{ print $4 }' "$log_dir/$step.time") s"
}

# TABLE OF STEPS
# Every step named must have run and passed, so a lane that stopped early
# fails here too.
table() {
  local log_dir=$1
  shift
  local missing=0 failed=0 step
  printf '%-26s %-8s %8s %8s  %-7s %s\n' step lane "start s" "wall s" status pins
  for step in "$@"; do
    if [ ! -f "$log_dir/$step.time" ]; then
      printf '%-26s %-8s %8s %8s  %-7s\n' "$step" - - - "not run"
      continue
    fi
    read -r name lane start wall status pins < "$log_dir/$step.time"
    printf '%-26s %-8s %8s %8s  %-7s %s\n' "$name" "$lane" "$start" "$wall" \
      "$([ "$status" -eq 0 ] && echo pass || echo "exit $status")" "$pins"
  done | sort -k3,3n -s
  if [ -f "$log_dir/origin" ]; then
    awk -v origin="$(cat "$log_dir/origin")" -v end="$(now)" 'BEGIN { printf "ci: %.1f min from the first step\n", (end - origin) / 60 }'
  fi
  for step in "$@"; do
    if [ ! -f "$log_dir/$step.time" ]; then
      echo "ci: $step did not run"; missing=$((missing + 1))
    elif [ "$(awk '{ print $5 }' "$log_dir/$step.time")" -ne 0 ]; then
      echo "ci: $step failed, log $log_dir/$step.log"; failed=$((failed + 1))
    fi
  done
  [ $missing -eq 0 ] && [ $failed -eq 0 ]
}

case "${1:-}" in
  run) shift; [ $# -ge 5 ] || usage; run_step "$@" ;;
  table) shift; [ $# -ge 2 ] || usage; table "$@" ;;
  *) usage ;;
esac
