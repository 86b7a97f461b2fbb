# Scan shift simulation through every chain of a stitched netlist
import os
import random
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist

if len(sys.argv) != 4:
    sys.exit("usage: scan_shift.py LEVEL NETLIST SCRATCH")
level, netlist_path, scratch = sys.argv[1:]
chain_limit = 1500
cells = "build/checks/cells/asap7_cells.v"
macros = ["tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_128x64.v"]
partitions = {"ula_slice", "ula_encap"}


def fail(message):
    sys.exit(f"scan_shift: FAIL {level}: {message}")


for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
for path in [netlist_path, cells] + macros:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
modules = netlist.read(netlist_path)
if level not in modules:
    fail(f"{netlist_path} holds no module {level}")
module = modules[level]
for port in ("clk", "scan_en", "scan_in", "scan_out"):
    if port not in module.ports:
        fail(f"no port {port}")
outputs = netlist.output_pins(cells)
for path in macros:
    outputs.update(netlist.output_pins(path))

# Connectivity
# Assigns join nets. A partition placed in the top is a black box here, and
# its scan_in[i] is taken to lead straight to its scan_out[i], so the top's
# check covers its own chains and the wiring of the partitions' chains, which
# are shifted at their own level.
alias = {}


def net_of(bit):
    while bit in alias:
        bit = alias[bit]
    return bit


for left, right in module.assigns:
    if net_of(left) != net_of(right):
        alias[net_of(left)] = net_of(right)

loads = {}
flops = []
for master, name, pins in module.instances:
    if master in partitions:
        continue
    if master not in outputs and pins:
        fail(f"no model for {master} ({name})")
    if master.startswith(("DFF", "SDF")):
        flops.append(name)
    for pin, bits in pins.items():
        if pin not in outputs.get(master, ()) and len(bits) == 1:
            loads.setdefault(net_of(bits[0]), []).append((master, name, pin, pins))
for master, name, pins in module.instances:
    if master in partitions:
        for index, bit in enumerate(reversed(pins.get("scan_in", []))):
            loads.setdefault(net_of(bit), []).append((master, name, f"scan_in[{index}]", pins))

scan_in = module.bits("scan_in")[::-1]
scan_out = {net_of(bit): index for index, bit in enumerate(module.bits("scan_out")[::-1])}


def ends(net):
    """Scan inputs, partition scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out:
            found.append(("out", scan_out[net], parity, None))
        for master, name, pin, pins in loads.get(net, []):
            if master in partitions:
                found.append(("partition", name, parity, (pin, pins)))
            elif pin == "SI":
                found.append(("flop", name, parity, pins))
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                stack.append((net_of(pins["Y"][0]), parity ^ master.startswith("INV")))
    return found


# Chain order from the netlist
chains = []
problems = []
owner = {}
for chain, port in enumerate(scan_in):
    net = net_of(port)
    members = []
    parity = 0
    via = []
    while True:
        found = ends(net)
        last = members[-1] if members else port
        if len(found) != 1:
            problems.append(f"chain {chain} {'forks' if found else 'is broken'} after {last}")
            break
        kind, name, step_parity, detail = found[0]
        parity ^= step_parity
        if kind == "out":
            if name != chain:
                problems.append(f"chain {chain} ends at scan_out[{name}]")
            break
        if kind == "partition":
            pin, pins = detail
            index = int(pin[8:-1])
            via.append(f"{name}.scan_in[{index}]")
            net = net_of(list(reversed(pins["scan_out"]))[index])
            continue
        if name in owner:
            problems.append(f"chain {chain} meets {name} of chain {owner[name]} again")
            break
        owner[name] = chain
        members.append(name)
        parity ^= 1
        net = net_of(detail["QN"][0])
    chains.append((len(members), parity, via))
    if level == "ula_top" and chain >= 4:
        expected = f"u_slice{(chain - 4) // 4}.scan_in[{chain % 4}]" if chain < 20 else f"u_encap.scan_in[{chain - 20}]"
        if via != [expected]:
            problems.append(f"chain {chain} runs through {' '.join(via) or 'no partition'}, not {expected}")
    if len(members) > chain_limit:
        problems.append(f"chain {chain} has {len(members)} flops, over {chain_limit}")
missing = [name for name in flops if name not in owner]
if missing:
    problems.append(f"{len(missing)} of {len(flops)} flops are on no chain, first {missing[0]}")

# Patterns
# Each chain gets a walking one, its complement and a pseudo-random run,
# each a third of the shift, with the walking bit at a place of its own.
longest = max([length for length, parity, via in chains] + [0])
window = longest + 8
cycles = 3 * window
patterns = []
for chain in range(len(scan_in)):
    generator = random.Random(chain)
    walk = (window // 2 + 7 * chain) % window
    bits = [int(cycle == walk) for cycle in range(window)]
    bits += [int(cycle != walk) for cycle in range(window)]
    bits += [generator.randint(0, 1) for cycle in range(window)]
    patterns.append(bits)

os.makedirs(scratch, exist_ok=True)
with open(os.path.join(scratch, "scan_in.txt"), "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(len(scan_in)))) + "\n")

# Testbench
# Shift runs at 100 MHz with scan_en high, rst_n high and every other
# input low. Each input bit is applied at the falling edge and scan_out is
# read just before the next rising edge.
width = len(scan_in)
connections = [".clk(clk)", ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
for port, direction in module.ports.items():
    if direction == "input" and port not in ("clk", "scan_en", "scan_in"):
        value = "1'b1" if port == "rst_n" else f"{len(module.bits(port))}'b0"
        connections.append(f".{port}({value})")
bench = os.path.join(scratch, "scan_shift_tb.v")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer dump;
  always #5 clk = ~clk;
  {level} dut ({", ".join(connections)});
  initial begin
    $readmemb("{scratch}/scan_in.txt", pattern);
    dump = $fopen("{scratch}/scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #4;
      $fdisplay(dump, "%b", scan_out);
    end
    $fclose(dump);
    $finish;
  end
endmodule
""")

# Stand-ins for partitions placed in the top
stubs = []
for master in sorted({master for master, name, pins in module.instances if master in partitions}):
    pins = next(pins for other, name, pins in module.instances if other == master)
    declarations = []
    for pin, bits in pins.items():
        direction = "output" if pin == "scan_out" else "input"
        declarations.append(f"{direction} [{len(bits) - 1}:0] {pin}")
    stubs.append(f"module {master} ({', '.join(declarations)});\n  assign scan_out = scan_in;\nendmodule\n")
if stubs:
    with open(os.path.join(scratch, "partition_stubs.v"), "w") as handle:
        handle.write("\n".join(stubs))

# Simulation
image = os.path.join(scratch, "scan_shift.vvp")
log = os.path.join(scratch, "scan_shift.log")
command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, cells] + macros + [netlist_path]
if stubs:
    command.append(os.path.join(scratch, "partition_stubs.v"))
result = subprocess.run(command, capture_output=True, text=True)
messages = [line for line in result.stderr.splitlines() if "ifnone with an edge-sensitive path" not in line]
with open(log, "w") as handle:
    handle.write(" ".join(command) + "\n" + "\n".join(messages) + "\n")
if result.returncode != 0:
    print("\n".join(messages[:20]))
    fail(f"netlist does not compile in Icarus (see {log})")
if any("will not be driven" in line for line in messages):
    fail("this Icarus leaves the kit's delayed timing-check signals undriven, so its flops never clock")
# The slice's 4,884 flops take about 151 s on a loaded machine.
sim_limit = 600
try:
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=sim_limit)
except subprocess.TimeoutExpired:
    fail(f"simulation ran past {sim_limit} s")
with open(log, "a") as handle:
    handle.write(result.stdout + result.stderr)
with open(os.path.join(scratch, "scan_out.txt")) as handle:
    rows = [line.strip() for line in handle if line.strip()]
if len(rows) != cycles:
    fail(f"simulation wrote {len(rows)} of {cycles} cycles (see {log})")

# Shift delay of every chain, as seen at its scan_out
for chain, (length, parity, via) in enumerate(chains):
    seen = "".join(row[width - 1 - chain] for row in rows)
    sent = "".join(str(bit) for bit in patterns[chain])
    inverse = sent.translate(str.maketrans("01", "10"))
    measured = [(delay, 0) for delay in range(window + 1) if seen[delay:] == sent[:cycles - delay]]
    measured += [(delay, 1) for delay in range(window + 1) if seen[delay:] == inverse[:cycles - delay]]
    if not measured:
        problems.append(f"chain {chain} shifts no pattern to scan_out[{chain}]")
    elif measured[0] != (length, parity):
        delay, inverted = measured[0]
        problems.append(f"chain {chain} shifts in {delay} cycles{' inverted' if inverted else ''}, traced {length}{' inverted' if parity else ''}")
    else:
        through = f" and {' '.join(via)} to its scan_out" if via else ""
        print(f"scan_shift: chain {chain}, {length} flops{through}, shifts in {length} cycles{', inverted' if parity else ''}, as traced")

for problem in problems:
    print(f"scan_shift: {problem}")
if problems:
    fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} in {len(chains)} chains")
print(f"scan_shift: PASS {level}, {len(chains)} chains, {len(flops)} flops, each on one chain, longest {longest} of at most {chain_limit}")
