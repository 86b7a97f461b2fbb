# Four-state reset check: no control output is X or Z after reset
import os
import shutil
import subprocess
import sys

if len(sys.argv) < 4:
    sys.exit("usage: reset_x.py LEVEL SCRATCH SOURCE...")
level, scratch, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
here = os.path.dirname(os.path.abspath(__file__))
cells = "build/checks/cells/asap7_cells.v"
macros = ["tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_128x64.v"]

benches = {
    "ula_top": ("top_tb.sv", "reset_x_top_tb", []),
    "ula_slice": ("partition_tb.sv", "reset_x_partition_tb", []),
    "ula_encap": ("partition_tb.sv", "reset_x_partition_tb", ["-DENCAPSULATOR"]),
}
if level not in benches:
    sys.exit(f"reset_x: FAIL unknown level {level}")
bench, bench_top, defines = benches[level]

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        sys.exit(f"reset_x: FAIL {tool} is not installed")
for path in [cells] + macros + sources:
    if not os.path.isfile(path):
        sys.exit(f"reset_x: FAIL missing input {path}")

shown = " ".join(sources) if len(sources) <= 4 else f"{len(sources)} files in " + " ".join(sorted({os.path.dirname(path) for path in sources}))
print(f"reset_x: {level} from {shown}")
os.makedirs(scratch, exist_ok=True)
image = os.path.join(scratch, "reset_x.vvp")
log = os.path.join(scratch, "reset_x.log")

# Compile
compile_command = ["iverilog", "-g2012", "-o", image, "-s", bench_top] + defines
compile_command += [os.path.join(here, bench), cells] + macros + sources
result = subprocess.run(compile_command, capture_output=True, text=True)
messages = [line for line in result.stderr.splitlines() if "ifnone with an edge-sensitive path" not in line]
with open(log, "w") as handle:
    handle.write(" ".join(compile_command) + "\n" + "\n".join(messages) + "\n")
if result.returncode != 0:
    print("\n".join(messages[:20]))
    sys.exit(f"reset_x: FAIL {level} does not compile in Icarus (see {log})")
if any("will not be driven" in line for line in messages):
    sys.exit("reset_x: FAIL this Icarus leaves the kit's delayed timing-check signals undriven, so its flops never clock")

# Simulate, within two minutes
try:
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=120)
except subprocess.TimeoutExpired:
    sys.exit(f"reset_x: FAIL {level} simulation ran past 120 s")
with open(log, "a") as handle:
    handle.write(result.stdout + result.stderr)
verdicts = [line for line in result.stdout.splitlines() if line.startswith("reset_x:")]
print("\n".join(verdicts))
if result.returncode != 0 or not any("reset_x: PASS" in line for line in verdicts):
    sys.exit(f"reset_x: FAIL {level} (see {log})")
