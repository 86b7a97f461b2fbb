# Kit cell models for Icarus, with LVT and SLVT names, written under build/
import os
import re
import sys

stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
sources = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
output = sys.argv[1] if len(sys.argv) > 1 else "build/checks/cells/asap7_cells.v"

text = []
for name in sources:
    path = os.path.join(stdcell, name)
    if not os.path.isfile(path):
        sys.exit(f"cell_models: missing kit model {path}")
    with open(path) as handle:
        text.append(handle.read())
rvt = "\n".join(text)

# Flop and latch outputs get 20 ps, while every other cell stays at zero
# delay. Without it a flop behind a clock gate or a clock buffer samples the
# new value of a flop on an earlier branch within the same time step.
rvt, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", rvt)
if delayed < 20:
    sys.exit(f"cell_models: only {delayed} flop outputs found in the kit's models")

# The kit ships RVT models only, and the other flavours are logically equal
models = [rvt]
for flavour in ("L", "SL"):
    models.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", rvt))

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
with open(output, "w") as handle:
    handle.write("\n".join(models))
print(f"cell_models: {output}, {delayed} delayed outputs per flavour")
