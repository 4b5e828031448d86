#!/usr/bin/env bash
# ASAP7 platform set-up
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:?usage: platform.sh TARGET_DIR}"
withdrawn="fakeram_256x64"

# Copy the platform afresh
echo "platform: copying ${source_dir} to ${target_dir}"
rm -rf "${target_dir}.new"
mkdir -p "$(dirname "${target_dir}")"
cp -a "${source_dir}" "${target_dir}.new"

# Remove every view of the withdrawn macro, so that an instance of it fails the build
removed=$(find "${target_dir}.new" -name "${withdrawn}.*" -print -delete | wc -l)
if find "${target_dir}.new" -name "*${withdrawn}*" | grep -q .; then
    echo "platform: ${withdrawn} is still referenced" >&2
    exit 1
fi
if grep -rlq --include='*.lef' --include='*.lib' "MACRO ${withdrawn}\|cell *( *${withdrawn} *)" "${target_dir}.new"; then
    echo "platform: a library still defines ${withdrawn}" >&2
    exit 1
fi
echo "platform: removed ${removed} views of ${withdrawn}"

# Swap the new copy in
rm -rf "${target_dir}"
mv "${target_dir}.new" "${target_dir}"
echo "platform: ready in ${target_dir}"
