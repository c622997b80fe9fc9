# ============================================================================
# top_sources.py : top synthesis sources, without the lane's own files
# ============================================================================

import json
import os

# Lane files that the top compiles as well
SHARED = {"rtl/ldc_pkg.sv", "rtl/ldc_clock_gate.sv"}

top = json.load(open("designs/ldc_top.json"))["files"]
lane = set(json.load(open("designs/ldc_lane.json"))["files"]) - SHARED
print(" ".join(os.path.abspath(name) for name in top if name not in lane))
