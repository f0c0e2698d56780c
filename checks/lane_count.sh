#!/usr/bin/env bash
# Elaboration of larches_bfe at 6, 8 and 7 lanes; the arguments are the source files
set -uo pipefail

lint() {
  verilator --lint-only --top-module larches_bfe -GLANES="$1" "${@:2}"
}

for lanes in 6 8; do
  if ! lint $lanes "$@" > /dev/null 2>&1; then
    echo "lane_count: FAIL $lanes lanes do not elaborate"
    exit 1
  fi
done

# Seven lanes must stop with the message
if output=$(lint 7 "$@" 2>&1); then
  echo "lane_count: FAIL 7 lanes elaborate"
  exit 1
fi
message=$(grep -o 'LANES is 7, but the supported lane counts are 6 and 8' <<< "$output" | head -1)
if [ -z "$message" ]; then
  echo "$output" | head -5
  echo "lane_count: FAIL 7 lanes stop without naming the supported counts"
  exit 1
fi
echo "lane_count: PASS 6 and 8 lanes elaborate, and 7 stops with: $message"
