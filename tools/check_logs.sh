#!/bin/bash
# usage: tools/check_logs.sh LOG_FOLDER
# Fails where a stage's log shows a constraint that names nothing, which the tools only warn of.
set -euo pipefail
folder=$1

patterns=(
  'Warning: \[SDC-002\]'
  '\[WARNING STA-[0-9]+\] .* not found'
  '\[WARNING STA-0471\]'
)

status=0
for pattern in "${patterns[@]}"; do
  if grep -HnE "$pattern" "$folder"/*.log; then
    status=1
  fi
done
if [[ $status -ne 0 ]]; then
  echo "constraints name objects that do not exist" >&2
else
  echo "no constraint names a missing object"
fi
exit $status
