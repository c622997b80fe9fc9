# ============================================================================
# check_lint.py : Verilator lint of each level's RTL, with every warning on
# ============================================================================

# Each level's RTL, with the bench's memory models and the clock gate's model,
# goes through Verilator's lint with all warnings. Any warning fails but those
# waived below, and a waiver that matches nothing fails too. Each run also
# lints the top with one seeded fault, an undriven net, and fails unless the
# lint reports it.

import argparse
import json
import re
import shutil
from pathlib import Path

from verdict import Check

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
ROOT   = Path(__file__).resolve().parent.parent
LEVELS = ["ldc_lane", "ldc_top"]
MODELS = [
    "tests/unit/icg_model.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram7_256x32.sv",
]

# The package holds the sizes of the whole block, and a level's RTL does not
# read every one of them.
PACKAGE = "rtl/ldc_pkg.sv"
WAIVED = {
    "ldc_lane": {("UNUSEDPARAM", PACKAGE, name)
                 for name in ["PIXEL_W", "SEG_PIXELS", "MERGE_DEPTH", "AXI_AW", "AXI_DW"]},
    "ldc_top":  {("UNUSEDPARAM", PACKAGE, name) for name in ["SEG_PIXELS", "MERGE_DEPTH"]},
}

# Seeded fault: the fitter's table-busy term loses its driver
FAULT_FILE = "rtl/ldc_fitter.sv"
FAULT_LINE = "  assign tbl_busy    = tbl_read;\n"
FAULT_SEEN = ("UNDRIVEN", "tbl_busy")

TIMEOUT = 300

MESSAGE = re.compile(r"^%(Warning|Error)-(\w+): (\S+?):(\d+):(\d+): (.*)$")
NAMED   = re.compile(r"'([^']+)'")
SUMMARY = re.compile(r"^%Error: Exiting due to \d+ error\(s\)$")

check = Check("LINT")
fail = check.fail
stop = check.stop


def design_files(level):
    path = ROOT / "designs" / f"{level}.json"
    if not path.exists():
        stop(f"{path} is missing", "input")
    return json.loads(path.read_text())["files"]


def lint(level, files, log):
    """Messages as (kind, code, file, line, name, text)."""
    verilator = shutil.which("verilator")
    if verilator is None:
        stop("verilator is not on PATH")
    paths = [ROOT / name for name in MODELS + files]
    for path in paths:
        if not path.exists():
            stop(f"{path} is missing", "input")
    command = [verilator, "--lint-only", "-Wall", "-Wno-fatal", "--top-module", level] + [str(p) for p in paths]
    code = check.tool(command, log, TIMEOUT, must_pass=False)
    messages = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("%"):
            continue
        found = MESSAGE.match(line)
        if found:
            kind, code_name, where, number, _, text = found.groups()
            named = NAMED.search(text)
            if Path(where).resolve().is_relative_to(ROOT.resolve()):
                where = str(Path(where).resolve().relative_to(ROOT.resolve()))
            messages.append((kind, code_name, where, int(number), named.group(1) if named else "", text))
        elif not SUMMARY.match(line):
            fail(f"{level}/unparsed", line)
    if code != 0 and not any(kind == "Error" for kind, *_ in messages):
        fail(f"{level}/exit", f"verilator returned {code} with no error message, see {log}")
    return messages


def judge(level, work):
    messages = lint(level, design_files(level), work / f"{level}.log")
    used = set()
    for kind, code, where, number, name, text in messages:
        key = (code, where, name)
        if kind == "Warning" and key in WAIVED[level]:
            used.add(key)
            continue
        fail(f"{level}/{code}", f"{where}:{number}: {text}")
    for code, where, name in sorted(WAIVED[level] - used):
        fail(f"{level}/waiver", f"{code} on {name} in {where} is waived but not reported")
    print(f"{level}: {len(messages)} messages, {len(used)} waived")


def seeded_fault(work):
    source = (ROOT / FAULT_FILE).read_text()
    if source.count(FAULT_LINE) != 1:
        fail("fault/seed", f"the line to remove is not found once in {FAULT_FILE}")
        return
    copy = work / "fault" / Path(FAULT_FILE).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(source.replace(FAULT_LINE, ""))
    files = [str(copy) if name == FAULT_FILE else name for name in design_files("ldc_top")]
    messages = lint("ldc_top", files, work / "fault.log")
    code, name = FAULT_SEEN
    if any(m[1] == code and m[4] == name for m in messages):
        print(f"seeded fault: {code} on {name} reported")
    else:
        fail("fault/missed", f"the lint does not report {code} on {name} with its driver removed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    arguments = check.parse(parser)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        judge(level, work)
    seeded_fault(work)


check.run(main)
