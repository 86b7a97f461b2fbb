# Static IR drop of the top and its worst partition, added per rail
import hashlib
import json
import os
import re
import sys

# Each level's share is the ir_drop_pct limit of its own sign-off
# configuration, which sign-off's ir check judges. Only the sum is judged
# here, and the shares are printed beside it.
total_percent = 3.0
shares = {"ula_top": 2.5, "ula_slice": 0.5, "ula_encap": 0.5}
partitions = ("ula_slice", "ula_encap")

reports = {level: f"build/signoff/{level}/report.json" for level in shares}
for argument in sys.argv[1:]:
    level, _, path = argument.partition("=")
    if level not in shares:
        sys.exit(f"ir_sum: FAIL unknown level {level}")
    reports[level] = path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Per-rail drops from the items drop/NET of each level's ir check, whose text
# begins with the drop as a share of the supply
drops = {}
problems = []
for level, path in reports.items():
    if not os.path.isfile(path):
        problems.append(f"no sign-off report {path} for {level}")
        continue
    with open(path) as handle:
        report = json.load(handle)

    # A report of an older layout would sum drops that no longer hold
    stale = [name for name, hash in report.get("inputs", {}).items()
             if name.endswith(".odb") and (not os.path.isfile(name) or digest(name) != hash)]
    if stale:
        problems.append(f"{path} was run on another {', '.join(stale)} than the one built now")

    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/"):
            if value:
                rails[item["name"][5:]] = float(value.group(1))
            else:
                problems.append(f"{level} {item['name']}: {item.get('text', '')}")
    if not rails:
        problems.append(f"{path} has no drop for {level}; its ir check did not run or gave no figure")
        continue
    drops[level] = rails
    for rail, percent in sorted(rails.items()):
        over = ", over it" if percent > shares[level] else ""
        print(f"figure ir_drop_{level}_{rail}_pct {percent:.4f}")
        print(f"ir_sum: {level} {rail} {percent:.3f}% of its {shares[level]:g}% share{over}")

# The partitions' rails must be the top's, or the sum has no meaning
if "ula_top" in drops and all(level in drops for level in partitions):
    for rail in sorted(drops["ula_top"]):
        partition_drops = {level: drops[level].get(rail) for level in partitions}
        if None in partition_drops.values():
            problems.append(f"rail {rail} has no drop in {', '.join(level for level, value in partition_drops.items() if value is None)}")
            continue
        worst = max(partition_drops, key=partition_drops.get)
        total = drops["ula_top"][rail] + partition_drops[worst]
        print(f"figure ir_sum_{rail}_pct {total:.4f}")
        print(f"ir_sum: {rail} top {drops['ula_top'][rail]:.3f}% + {worst} {partition_drops[worst]:.3f}% = {total:.3f}%")
        if total > total_percent:
            problems.append(f"rail {rail} drops {total:.3f}% in all")
else:
    problems.append("no sum without the drops of every level")

if problems:
    print(f"ir_sum: FAIL {'; '.join(problems)} (at most {total_percent:g}% per rail)")
    sys.exit(1)
print(f"ir_sum: PASS every rail within {total_percent:g}% from the top's feed to a partition's cell")
