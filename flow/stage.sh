#!/bin/bash
# usage: flow/stage.sh NAME LOG "INPUTS" "OUTPUTS" COMMAND...
# The stage runs again only when the content of an input, a FLOW_ variable that one of its Tcl
# inputs names, or the command has changed since its last good run, or an output is missing or
# no longer what that run wrote.
set -euo pipefail

name=$1
log=$2
inputs=$3
outputs=$4
shift 4
stamp="$(dirname "$log")/$name.stamp"

for file in $inputs; do
  if [[ ! -f $file ]]; then
    echo "$name: input $file is missing" >&2
    exit 1
  fi
done

variables=$(grep -ho 'FLOW_[A-Z0-9_]*' $(printf '%s\n' $inputs | grep -E '\.(tcl|sdc|sh|py)$') /dev/null | sort -u || true)
digest=$(
  {
    for file in $inputs; do
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    for variable in $variables; do
      printf '%s=%s\n' "$variable" "${!variable-}"
    done
    printf '%s\n' "$@"
  } | sha256sum | cut -d' ' -f1
)

outputs_digest() {
  for file in $outputs; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done | sha256sum | cut -d' ' -f1
}

current=yes
for file in $outputs; do
  [[ -f $file ]] || current=no
done
if [[ $current == yes && -f $stamp && $(sed -n 1p "$stamp") == "$digest" \
      && $(sed -n 2p "$stamp") == "$(outputs_digest)" ]]; then
  echo "$name: up to date"
  exit 0
fi

mkdir -p "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$name: failed, see $log" >&2
  exit 1
fi
for file in $outputs; do
  if [[ ! -f $file ]]; then
    echo "$name: $file was not written" >&2
    exit 1
  fi
done
printf '%s\n%s\nseconds %d\n' "$digest" "$(outputs_digest)" $(( $(date +%s) - start )) > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
