#!/usr/bin/env bash
# Run the stereo bench on every case
#
# Usage: run_cases.sh LOG_DIR COMMAND...
# The command gets +case=DIR appended for each case folder.

set -u
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
for summary in tests/cases/unit_stereo/*/summary.hex; do
    case_dir=$(dirname "$summary")
    name=$(basename "$case_dir")
    log="$log_dir/$name.log"

    # Count a case as passed only with a clean exit and the bench's own verdict
    if "$@" +case="$case_dir" > "$log" 2>&1 && grep -q "^stereo: PASS" "$log"; then
        passed=$((passed + 1))
        echo "stereo: $name passed ($(grep -o '[0-9]* beats in [0-9]* cycles' "$log"))"
    else
        failed=$((failed + 1))
        echo "stereo: $name FAILED, see $log"
        grep -m 3 -i "error" "$log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
