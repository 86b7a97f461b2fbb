# Static IR drop of the top and its worst partition added per rail
import json
import os
import re
import sys

# Each level's share is the ir_drop_pct limit of its own sign-off
# configuration, which sign-off's ir check judges. Only the sum is judged
# here, and the shares are printed beside it.
total_percent = 3.0
shares = {"ula_top": 2.5, "ula_slice": 0.5, "ula_encap": 0.5}

# Until every level has a routed sign-off run, the check fails on the missing
# report. It was seen to fail on report copies with a slice drop of 0.95% on
# VDD under a top drop of 2.1%, and on a report whose ir check gave no figures.
reports = {level: f"build/signoff/{level}/report.json" for level in shares}
for argument in sys.argv[1:]:
    level, _, path = argument.partition("=")
    if level not in shares:
        sys.exit(f"ir_drop: FAIL unknown level {level}")
    reports[level] = path


def fail(message):
    sys.exit(f"ir_drop: FAIL {message}")


# Per-rail drops from the items drop/NET of the ir check
drops = {}
for level, path in reports.items():
    if not os.path.isfile(path):
        fail(f"no sign-off report {path} for {level}")
    with open(path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and value:
            rails[item["name"][5:]] = float(value.group(1))
    if not rails or "ir_drop_pct" not in report.get("figures", {}):
        fail(f"{path} has no ir_drop_pct figures for {level}; the ir check did not run there")
    drops[level] = rails
    for rail, percent in sorted(rails.items()):
        over = " (over its share, which sign-off's ir check judges)" if percent > shares[level] else ""
        print(f"ir_drop: {level:<10} {rail:<6} {percent:.3f}% of a {shares[level]:g}% share{over}")

# The partitions' rails must be the top's, or the sum has no meaning
problems = []
for rail in sorted(drops["ula_top"]):
    partition_drops = {level: drops[level].get(rail) for level in ("ula_slice", "ula_encap")}
    if None in partition_drops.values():
        problems.append(f"rail {rail} has no drop in {', '.join(level for level, value in partition_drops.items() if value is None)}")
        continue
    worst = max(partition_drops, key=partition_drops.get)
    total = drops["ula_top"][rail] + partition_drops[worst]
    print(f"ir_drop: {rail:<6} top {drops['ula_top'][rail]:.3f}% + {worst} {partition_drops[worst]:.3f}% = {total:.3f}%")
    if total > total_percent:
        problems.append(f"rail {rail} drops {total:.3f}%, over the specification's {total_percent:g}%")
if problems:
    fail("; ".join(problems))
print(f"ir_drop: PASS every rail within {total_percent:g}% from the top's feed to a partition's cell")
