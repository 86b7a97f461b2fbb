# SLVT share of standard cells, per level and over the whole design
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist

limit_percent = 25.0
copies = {"ula_top": 1, "ula_slice": 4, "ula_encap": 1}

# Taps, fillers and decaps carry no logic and are left out of the count
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
flavour = re.compile(r"_ASAP7_75t_(R|L|SL)$")

if len(sys.argv) < 2:
    sys.exit("usage: slvt_share.py LEVEL=NETLIST ...")
counts = {}
for argument in sys.argv[1:]:
    level, _, path = argument.partition("=")
    if level not in copies:
        sys.exit(f"slvt_share: FAIL unknown level {level}")
    if not os.path.isfile(path):
        sys.exit(f"slvt_share: FAIL missing netlist {path} for {level}")
    modules = netlist.read(path)
    if level not in modules:
        sys.exit(f"slvt_share: FAIL {path} holds no module {level}")
    masters = [master for master, name, pins in modules[level].instances if flavour.search(master) and not physical.match(master)]
    if not masters:
        sys.exit(f"slvt_share: FAIL {path} has no standard cells")
    slvt = sum(master.endswith("_SL") for master in masters)
    counts[level] = (slvt, len(masters))
    print(f"slvt_share: {level:<10} {slvt:>7} of {len(masters):>7} cells SLVT, {100.0 * slvt / len(masters):5.2f}%  ({path})")

failed = [level for level, (slvt, cells) in counts.items() if 100.0 * slvt > limit_percent * cells]
missing = [level for level in copies if level not in counts]
if missing:
    print(f"slvt_share: no whole-design share without {', '.join(missing)}")
else:
    slvt = sum(copies[level] * counts[level][0] for level in copies)
    cells = sum(copies[level] * counts[level][1] for level in copies)
    print(f"slvt_share: design     {slvt:>7} of {cells:>7} cells SLVT, {100.0 * slvt / cells:5.2f}%  (slice counted four times)")
    if 100.0 * slvt > limit_percent * cells:
        failed.append("design")
problems = []
if failed:
    problems.append(f"{', '.join(failed)} over the specification's {limit_percent:g}%")
if missing:
    problems.append(f"no netlist for {', '.join(missing)}")
if problems:
    sys.exit("slvt_share: FAIL " + "; ".join(problems))
print(f"slvt_share: PASS every level and the design at most {limit_percent:g}%")
