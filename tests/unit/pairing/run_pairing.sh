#!/usr/bin/env bash
# Run the frame pairing bench over its traffic settings
#
# Usage: run_pairing.sh LOG_DIR COMMAND...
# The command gets the settings of each run appended as plusargs.

set -u
log_dir=$1
shift
mkdir -p "$log_dir"

# Independent random feeds, then the same ISP frames with a skew and lost
# frames, then the same frames with short ones among them and none lost
settings=(
    "+seed=1" "+seed=2" "+seed=3" "+seed=4"
    "+same=1 +seed=5 +offset=0" "+same=1 +seed=6 +offset=-80" "+same=1 +seed=7 +offset=-30"
    "+same=1 +seed=8 +offset=30" "+same=1 +seed=9 +offset=80"
    "+same=1 +short=1 +seed=10 +offset=0" "+same=1 +short=1 +seed=11 +offset=-20"
    "+same=1 +short=1 +seed=12 +offset=20"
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
