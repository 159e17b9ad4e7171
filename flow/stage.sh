#!/bin/bash
# A stage runs again only when the content of its inputs or its command changes, since
# file dates do not survive a restored build folder.
set -euo pipefail
name=$1
build=$2
shift 2
inputs=()
outputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    @*) outputs+=("${1#@}") ;;
    *) inputs+=("$1") ;;
  esac
  shift
done
shift
mkdir -p "$build/logs"
stamp=$build/$name.stamp
log=$build/logs/$name.log

key=$({
  printf '%s\n' "$*"
  for input in "${inputs[@]}"; do
    if [ -d "$input" ]; then
      find "$input" -type f -print0 | sort -z | xargs -0 sha256sum
    elif [ -f "$input" ]; then
      sha256sum "$input"
    else
      echo "$name: missing input $input" >&2
      exit 1
    fi
  done
} | sha256sum | cut -d' ' -f1)

current=0
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  current=1
  for output in "${outputs[@]}"; do
    [ -f "$output" ] || current=0
  done
fi
if [ $current = 1 ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1 < /dev/null; then
  tail -25 "$log"
  echo "$name: failed after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$key" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
