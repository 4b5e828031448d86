#!/usr/bin/env bash
# Run the pixel path bench on every case
#
# Usage: run_cases.sh LOG_DIR COMMAND...
# The command gets +case=DIR appended for each case folder.

set -u
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
for stimulus in tests/cases/unit_pixel_path/*/stimulus.hex; do
    case_dir=$(dirname "$stimulus")
    name=$(basename "$case_dir")
    log="$log_dir/$name.log"

    # A case passes only with a clean exit and the bench's own verdict
    if "$@" +case="$case_dir" > "$log" 2>&1 && grep -q "^pixel_path: PASS" "$log"; then
        passed=$((passed + 1))
        echo "pixel_path: $name passed ($(grep -o '[0-9]* frames, [0-9]* run beats, [0-9]* blob beats' "$log"))"
    else
        failed=$((failed + 1))
        echo "pixel_path: $name FAILED, see $log"
        grep -m 4 -E "MISMATCH|FAIL|rror" "$log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
