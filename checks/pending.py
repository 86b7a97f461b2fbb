# Verdict of the project's own checks against the pending list
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: pending.py PENDING KEY[,KEY]=LOG ...")
pending_path = sys.argv[1]

# Rows of KEY and reason. Keys with a colon are sign-off's, the rest ours.
rows = {}
with open(pending_path) as handle:
    for line in handle:
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""

# Each log holds one step's output, then its exit status. A key's verdict
# lines read "KEY: PASS ..." or "PASS KEY ...", and a key may be judged by
# several steps. A key with no verdict fails, and so does every key of a step
# that ends in an error that no FAIL line explains.
failures = {}
passes = {}
for argument in sys.argv[2:]:
    keys, _, log = argument.partition("=")
    keys = keys.split(",")
    for key in keys:
        failures.setdefault(key, [])
        passes.setdefault(key, [])
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        for key in keys:
            failures[key].append(f"cannot read {log}: {error.strerror}")
        continue
    verdicts = {}
    for key in keys:
        verdicts[key] = []
        for line in lines:
            match = re.match(rf"{re.escape(key)}: (PASS|FAIL)\b\s*(.*)", line) or re.match(rf"(PASS|FAIL) {re.escape(key)}\b\s*(.*)", line)
            if match:
                verdicts[key].append(match.groups())
    ended = re.fullmatch(r"exit (\d+)", lines[-1]) if lines else None
    explained = any(word == "FAIL" for found in verdicts.values() for word, text in found)
    for key in keys:
        failures[key] += [text for word, text in verdicts[key] if word == "FAIL"]
        passes[key] += [text for word, text in verdicts[key] if word == "PASS"]
        if not ended:
            failures[key].append(f"{log} has no exit status")
        elif ended.group(1) != "0" and not explained:
            failures[key].append(f"the step exited {ended.group(1)} (see {log})")
        elif not verdicts[key]:
            failures[key].append(f"no verdict for {key} in {log}")

# A listed failure is open, and a listed pass is stale, as sign-off has it
results = {}
for key in failures:
    if failures[key] and key in rows:
        results[key] = ("open", f"{'; '.join(failures[key])} [open: {rows[key]}]")
    elif failures[key]:
        results[key] = ("fail", "; ".join(failures[key]))
    elif key in rows:
        results[key] = ("stale", f"passes, but {pending_path} lists it: remove the row")
    else:
        results[key] = ("pass", "; ".join(passes[key]))
for key, reason in rows.items():
    if key not in results:
        results[key] = ("fail", f"{pending_path} lists {key}, which no own check has")
    elif len(reason.split()) < 3:
        results[key] = ("fail", f"{pending_path}: {key} needs its reason, in three words or more")

for key, (state, text) in results.items():
    print(f"  {state:<5} {key}: {text}")
states = {state for state, text in results.values()}
if states & {"fail", "stale"}:
    print("OWN CHECKS FAIL")
    sys.exit(1)
print("OWN CHECKS OPEN" if "open" in states else "OWN CHECKS PASS")
