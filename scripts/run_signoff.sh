#!/usr/bin/env bash
# Usage: scripts/run_signoff.sh [signoff run options, such as --record]
# Runs the sign-off command at both levels and the project's own checks on
# the built databases, in lanes side by side, and prints one verdict line.
#
# Run one after another, the top's sign-off run (about 2.3 hours, most of it
# in its routing check), flat timing at six modes and corners (about 8
# minutes and 10 GB each) and the two scan shifts (the top's about 50
# minutes) took longer than a working session. The lanes fit 15 cores and
# 48 GB: the top's sign-off run on 6 cores (about 20 GB), the tile's on 4,
# and three lanes of own checks, flat timing one corner at a time. The IR
# sum reads both sign-off runs, so it runs last. Every check runs even
# after one fails, so that a run lists all the open work; a check that
# does not finish, or prints no verdict, counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

folder=build/scripts
lanes="$folder/lanes"
rm -rf "$lanes"
mkdir -p "$lanes"

# A lane runs its checks in order and writes each failed one to its list.
lane() {
  local name=$1
  shift
  {
    for check in "$@"; do
      echo "== $check"
      bash -c "$check" || echo "$check" >> "$lanes/$name.failed"
    done
    echo "== lane $name done"
  } > "$lanes/$name.log" 2>&1 &
}

# A sign-off run counts only with SIGNOFF PASS on its last line.
export SIGNOFF_OPTIONS="$*"
signoff_level() {
  local design=$1 cores=$2
  # shellcheck disable=SC2086
  signoff run "signoff/$design.toml" -j "$cores" $SIGNOFF_OPTIONS 2>&1 | tee "build/scripts/signoff_$design.log"
  tail -n 1 "build/scripts/signoff_$design.log" | grep -q '^SIGNOFF PASS'
}
export -f signoff_level

lane top_signoff "signoff_level jizera_iqc 6"
lane tile_signoff "signoff_level iqc_tile 4"
flat=()
for mode in func shift; do
  for corner in ss ff tt; do
    flat+=("scripts/flat_timing.sh $corner $mode")
  done
done
lane flat "${flat[@]}" "scripts/check_top_views.py"
lane scan "scripts/scan_shift.sh jizera_iqc" "scripts/scan_shift.sh iqc_tile"
lane small "scripts/four_state.sh" "scripts/check_figures.py" "scripts/loop_latency.sh" \
  "make -s tile-routed-check" "make -s top-routed-check"
wait

lane ir "scripts/ir_sum.py"
wait

failed=""
for name in top_signoff tile_signoff flat scan small ir; do
  grep -q "^== lane $name done" "$lanes/$name.log" || failed="$failed lane:$name"
  if [ -f "$lanes/$name.failed" ]; then
    while read -r check; do
      failed="$failed ${check#scripts/}"
    done < "$lanes/$name.failed"
  fi
done
for name in top_signoff tile_signoff flat scan small ir; do
  echo "lane $name: $lanes/$name.log"
done
if [ -n "$failed" ]; then
  echo "make signoff: FAIL (${failed# })"
  exit 1
fi
echo "make signoff: PASS"
