#!/usr/bin/env python3
"""Step in fast-corner hold slack from the global-route estimate to extracted wires: hold_step.py ESTIMATED EXTRACTED"""

import sys

# Endpoints are written only up to this slack, so one missing from the extracted list gained at least up to it.
LIMIT = 60.0


def read(path):
    slacks = {}
    with open(path) as file:
        if file.readline().split() != ["endpoint", "slack_ps"]:
            sys.exit(f"hold_step: FAIL {path} has no header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"hold_step: FAIL {path}:{number} cannot be read")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


estimated, extracted = read(sys.argv[1]), read(sys.argv[2])
if not estimated or not extracted:
    sys.exit("hold_step: FAIL an empty slack list")

# Endpoints near the repair target are the ones whose step decides the margin.
steps = []
near = []
for endpoint, before in estimated.items():
    after = extracted.get(endpoint)
    if after is None:
        continue
    steps.append(after - before)
    if before <= 30:
        near.append((after - before, before, after, endpoint))
dropped = sum(1 for endpoint in estimated if endpoint not in extracted)
near.sort()

print(f"endpoints within {LIMIT:.0f} ps: {len(estimated)} estimated, {len(extracted)} extracted, "
      f"{len(steps)} in both, {dropped} rose above {LIMIT:.0f} ps")
print(f"step over all: worst {min(steps):.1f} ps, 1st percentile {percentile(steps, 0.01):.1f}, "
      f"median {percentile(steps, 0.5):.1f}, best {max(steps):.1f}")
if near:
    worst = [step for step, *_ in near]
    print(f"step at {len(near)} endpoints estimated at 30 ps or less: worst {worst[0]:.1f} ps, "
          f"0.1st percentile {percentile(worst, 0.001):.1f}, 1st {percentile(worst, 0.01):.1f}, "
          f"median {percentile(worst, 0.5):.1f}")
    print("worst ten:")
    for step, before, after, endpoint in near[:10]:
        print(f"  {step:7.1f}  {before:7.1f} -> {after:7.1f}  {endpoint}")
print(f"extracted slack below zero at {sum(1 for slack in extracted.values() if slack < 0)} endpoints, "
      f"worst {min(extracted.values()):.1f} ps")
