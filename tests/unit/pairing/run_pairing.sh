#!/usr/bin/env bash
# Run the frame pairing bench over its traffic settings
#
# Usage: run_pairing.sh LOG_DIR COMMAND...
# The command gets the settings of each run appended as plusargs.

set -u
log_dir=$1
shift
mkdir -p "$log_dir"

# Both feeds carry the same ISP frames, at skews within the window with
# either feed leading, with short frames among them, the core sides waiting
# as the stereo unit does in the reset settings, and the enable always set
# there
settings=(
    "+seed=1 +offset=0" "+seed=2 +offset=-80" "+seed=3 +offset=30" "+seed=4 +offset=80"
    "+short=1 +seed=5 +offset=0" "+short=1 +seed=6 +offset=-20" "+short=1 +seed=7 +offset=20"

    # rst_isp_n alone, frames of 26 to 33 lines
    "+wait=1 +enabled +resets=5000 +seed=8 +offset=50"
    "+wait=1 +enabled +resets=5000 +seed=9 +offset=-50"
    "+wait=1 +enabled +resets=3000 +seed=10 +offset=0"
    "+wait=1 +enabled +resets=3000 +seed=11 +offset=30"
    "+wait=1 +enabled +resets=2000 +seed=12 +offset=-30"
    "+wait=1 +enabled +resets=2000 +seed=13 +offset=0"

    # rst_isp_n alone, frames of any height and frames cut short
    "+wait=1 +enabled +resets=2000 +height=4 +spread=12 +seed=14 +offset=10"
    "+wait=1 +enabled +resets=2000 +height=4 +spread=12 +seed=15 +offset=-10"
    "+wait=1 +enabled +resets=2000 +height=6 +spread=18 +cut=3 +idle=40 +seed=16 +offset=30"
    "+wait=1 +enabled +resets=2000 +height=6 +spread=18 +cut=3 +idle=40 +seed=17 +offset=-30"
    "+wait=1 +enabled +resets=2000 +height=16 +spread=8 +cut=2 +cut_lines=5 +idle=40 +seed=18 +offset=112"
    "+wait=1 +enabled +resets=2000 +height=16 +spread=8 +cut=2 +cut_lines=5 +idle=40 +seed=19 +offset=-112"
    "+wait=1 +enabled +resets=2000 +height=3 +spread=20 +cut=3 +seed=20 +offset=0"
    "+enabled +resets=2000 +height=4 +spread=12 +cut=3 +idle=10 +seed=21 +offset=-15"
    "+enabled +resets=2000 +height=6 +spread=10 +cut=3 +idle=20 +seed=22 +offset=25"

    # rst_core_n alone
    "+wait=1 +enabled +resets=3000 +core=100 +seed=23 +offset=50"
    "+wait=1 +enabled +resets=2000 +core=100 +height=4 +spread=12 +seed=24 +offset=-10"
    "+wait=1 +enabled +resets=2000 +core=100 +height=6 +spread=18 +cut=3 +idle=40 +seed=25 +offset=30"
    "+wait=1 +enabled +resets=2000 +core=100 +height=16 +spread=8 +cut=2 +cut_lines=5 +idle=40 +seed=26 +offset=112"
    "+wait=1 +enabled +resets=2000 +core=100 +height=16 +spread=8 +cut=2 +cut_lines=5 +idle=40 +seed=27 +offset=-112"
    "+enabled +resets=2000 +core=100 +height=4 +spread=12 +cut=3 +idle=10 +seed=28 +offset=15"

    # Either reset alone
    "+wait=1 +enabled +resets=2000 +core=50 +height=4 +spread=28 +cut=4 +cut_lines=4 +idle=20 +seed=29 +offset=40"
    "+wait=1 +enabled +resets=2000 +core=50 +height=4 +spread=28 +cut=4 +cut_lines=4 +idle=20 +seed=30 +offset=-40"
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
