#!/usr/bin/env bash
# Run the frame pairing bench over its traffic settings
#
# Usage: run_pairing.sh LOG_DIR COMMAND...
# The command gets the settings of each run appended as plusargs.

set -u
log_dir=$1
shift
mkdir -p "$log_dir"

# Both feeds carry the same ISP frames: at skews within the window with
# either feed leading, with short frames among them, and with pixel resets,
# the core sides waiting as the stereo unit does and the enable always set
settings=(
    "+seed=1 +offset=0" "+seed=2 +offset=-80" "+seed=3 +offset=30" "+seed=4 +offset=80"
    "+short=1 +seed=5 +offset=0" "+short=1 +seed=6 +offset=-20" "+short=1 +seed=7 +offset=20"
    "+wait=1 +enabled +resets=5000 +seed=8 +offset=50"
    "+wait=1 +enabled +resets=5000 +seed=9 +offset=-50"
    "+wait=1 +enabled +resets=3000 +seed=10 +offset=0"
    "+wait=1 +enabled +resets=3000 +seed=11 +offset=30"
    "+wait=1 +enabled +resets=2000 +seed=12 +offset=-30"
    "+wait=1 +enabled +resets=2000 +seed=13 +offset=0"
)

passed=0
failed=0
for index in "${!settings[@]}"; do
    log="$log_dir/run$index.log"
    # shellcheck disable=SC2086
    if "$@" ${settings[$index]} > "$log" 2>&1 && grep -q "^pairing: PASS" "$log"; then
        passed=$((passed + 1))
        echo "pairing: ${settings[$index]}: $(grep -m 1 '^pairing: [0-9]' "$log" | cut -c 10-)"
    else
        failed=$((failed + 1))
        echo "pairing: ${settings[$index]}: FAILED, see $log"
        grep -m 4 -E "ERROR|FAIL|rror" "$log" | sed 's/^/    /'
    fi
done

echo "pairing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
