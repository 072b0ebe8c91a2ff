#!/usr/bin/env bash
# Memory cap for a flow stage
#
# Usage: scripts/memory_cap.sh LIMIT_GB PEAK_FILE command [args...]
# Runs the command and stops it at once, with a message, when the resident
# memory of its process tree passes LIMIT_GB. The tree's peak is written to
# PEAK_FILE. A machine of 48 GiB swaps nothing, so an overrun would
# otherwise end in the kernel's out-of-memory kill, which leaves no message
# in the stage log.
set -uo pipefail

limit_gb=$1
peak_file=$2
shift 2
limit_kb=$(awk -v g="$limit_gb" 'BEGIN { printf "%d", g * 1024 * 1024 }')

# sum the resident memory of a process and its descendants
tree_rss() {
  local pids=$1 all=$1 children
  while [ -n "$pids" ]; do
    children=$(ps -o pid= --ppid "$(echo $pids | tr ' ' ',')" 2>/dev/null | tr -s ' \n' ' ')
    pids=$(echo $children)
    all="$all $pids"
  done
  ps -o rss= -p "$(echo $all | tr ' ' ',')" 2>/dev/null | awk '{ total += $1 } END { print total + 0 }'
}

"$@" &
job=$!
peak=0
echo "memory cap: ${limit_gb} GB on $1 (pid $job)"
while kill -0 "$job" 2>/dev/null; do
  rss=$(tree_rss "$job")
  [ "$rss" -gt "$peak" ] && peak=$rss
  if [ "$rss" -gt "$limit_kb" ]; then
    echo "memory cap: $1 reached $(awk -v k="$rss" 'BEGIN { printf "%.1f", k / 1048576 }') GB, over the cap of ${limit_gb} GB; stopped" >&2
    pkill -KILL -P "$job" 2>/dev/null
    kill -KILL "$job" 2>/dev/null
    wait "$job" 2>/dev/null
    awk -v k="$peak" 'BEGIN { printf "%.1f GB, stopped at the cap\n", k / 1048576 }' > "$peak_file"
    exit 137
  fi
  sleep 2
done
wait "$job"
status=$?
awk -v k="$peak" 'BEGIN { printf "%.1f GB\n", k / 1048576 }' > "$peak_file"
echo "memory cap: $1 ended with status $status at a peak of $(cat "$peak_file")"
exit $status
