import importlib.util
import json
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

level = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
flow = os.environ["FLOW_DIR"]

# LOAD
tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow}/common/load.tcl")
design.evalTclString(f"read_db {build}/netlist.odb")
plan = layout.Floorplan(design)

# LEVEL PLAN
spec = importlib.util.spec_from_file_location("level_plan", f"{flow}/{level}/floorplan.py")
level_plan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(level_plan)
summary = level_plan.plan(plan)

# TRACKS
design.evalTclString(f"source {flow}/common/tracks.tcl")

# RECORD
summary["rows"] = len(list(plan.block.getRows()))
with open(f"{build}/floorplan.json", "w") as handle:
    json.dump(summary, handle, indent=2, sort_keys=True)
for key in sorted(summary):
    print(f"floorplan: {key} = {summary[key]}")

design.evalTclString("save_stage floorplan")
