# ============================================================================
# reset_xcheck.py : four-state reset simulation of the top
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
from pathlib import Path

from verdict import Check

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
ROOT    = Path(__file__).resolve().parent.parent
DESIGN  = ROOT / "designs/ldc_top.json"
BENCH   = ROOT / "tests/xcheck/ldc_xcheck_tb.sv"
DRIVERS = [ROOT / "tb/ldc_tb_apb.sv", ROOT / "tb/ldc_tb_gaze.sv", ROOT / "tb/ldc_tb_sink.sv"]
MACRO_MODELS = [
    ROOT / "tb/models/fakeram_256x64.sv",
    ROOT / "tb/models/fakeram_256x128.sv",
    ROOT / "tb/models/fakeram7_256x32.sv",
]
GATE_MODEL   = ROOT / "tests/unit/icg_model.sv"
ICARUS_MAJOR = 13

# Bench phases
PHASES       = ["idle", "idle_core_reset", "idle_apb_reset", "frame", "frame_core_reset", "frame_apb_reset"]
FRAME_PHASES = ["frame", "frame_core_reset"]
FRAME_LINES  = 6

check = Check("RESET_XCHECK")
fail = check.fail
stop = check.stop


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
def icarus():
    compiler = shutil.which("iverilog")
    if compiler is None:
        stop("iverilog is not on PATH")
    simulator = Path(compiler).parent / "vvp"
    if not simulator.exists():
        stop(f"no vvp beside {compiler}")
    version = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout
    found = re.search(r"version (\d+)", version)
    if not found or int(found.group(1)) < ICARUS_MAJOR:
        stop(f"{compiler} is not Icarus Verilog {ICARUS_MAJOR} or later")
    return compiler, str(simulator)


# Indexed selects and shifts go to multiplexer trees, since a Verilog shift
# by an unknown amount is unknown in every bit, where the gates it stands for
# pass the bits that agree.
def synthesize(sources, work):
    """Word-level netlist of the top, macros and clock gate as black boxes."""
    netlist = work / "ldc_top_net.v"
    script = work / "netlist.ys"
    models = " ".join(str(p) for p in MACRO_MODELS + [GATE_MODEL])
    text = (
        f"read_verilog -sv -lib {models}\n"
        f"read_slang --top ldc_top {' '.join(str(s) for s in sources)}\n"
        "hierarchy -top ldc_top\n"
        "proc\n"
        "bmuxmap\n"
        "demuxmap\n"
        "bwmuxmap\n"
        "techmap -map +/techmap.v t:$shift t:$shiftx t:$shl t:$shr t:$sshl t:$sshr\n"
        "opt_clean\n"
        f"write_verilog -noattr {netlist}\n")

    # Netlist still current
    if (netlist.exists() and script.exists() and script.read_text() == text
            and all(netlist.stat().st_mtime > s.stat().st_mtime for s in sources)):
        return netlist

    script.write_text(text)
    check.tool(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)], work / "yosys.out", 3600)
    return netlist


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", default=str(ROOT))
    parser.add_argument("--work", default=str(ROOT / "build/sim_checks/reset_xcheck"))
    args = check.parse(parser)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    compiler, simulator = icarus()

    # RTL sources
    sources = [Path(args.sources) / name for name in json.loads(DESIGN.read_text())["files"]]
    for path in sources + MACRO_MODELS + [GATE_MODEL, BENCH] + DRIVERS:
        if not path.exists():
            stop(f"{path} is missing")

    # Compile, RTL first. The drivers carry no timescale and count their
    # delays in ns, as in the main bench, so that is the default.
    image = work / "xcheck.vvp"
    options = work / "icarus.f"
    options.write_text("+timescale+1ns/1ps\n")
    models = [str(p) for p in MACRO_MODELS + [GATE_MODEL]]
    bench = [str(p) for p in DRIVERS + [BENCH]]
    command = [compiler, "-g2012", "-c", str(options), "-o", str(image), "-s", "ldc_xcheck_tb"]
    status = check.tool(command + models + [str(s) for s in sources] + bench,
                        work / "rtl_compile.log", 1800, must_pass=False)
    if status == 0:
        print(f"simulated: RTL of {len(sources)} files")
    else:
        # Yosys netlist when Icarus cannot read the RTL
        errors = [l for l in (work / "rtl_compile.log").read_text().splitlines() if l.strip()]
        print("Icarus cannot read the RTL:")
        for line in errors[:3]:
            print(f"  {line}")
        netlist = synthesize(sources, work)
        print(f"simulated: Yosys word-level netlist of the RTL ({netlist})")
        check.tool(command + ["-DLDC_NETLIST"] + models + [str(netlist)] + bench,
                   work / "netlist_compile.log", 3600)

    # Simulation
    log = work / "xcheck.log"
    check.tool([simulator, "-n", str(image)], log, 7200)
    summary = None
    phases = []
    for line in log.read_text().splitlines():
        if line.startswith(("UNKNOWN", "TIMEOUT")):
            print(line)
        found = re.match(r"PHASE (\w+) samples (\d+) unknown (\d+) lines (\d+) (\d+) beats (\d+)", line)
        if found:
            phases.append((found.group(1), *[int(v) for v in found.groups()[1:]]))
        found = re.match(r"ldc_xcheck_tb: (\d+) samples, (\d+) unknown, (\d+) beats, "
                         r"lines \d+ \d+, (\d+) APB time-outs", line)
        if found:
            summary = [int(v) for v in found.groups()]
    if summary is None:
        stop(f"the bench ended without its summary, see {log}")
    samples, unknowns, beats, timeouts = summary

    # Phase table
    print(f"{'phase':<18}  {'samples':>8}  {'unknown':>8}  {'lines':>9}  {'beats':>6}")
    previous = (0, 0)
    for name, count, unknown, line0, line1, phase_beats in phases:
        print(f"{name:<18}  {count:>8}  {unknown:>8}  {line0:>4} {line1:>4}  {phase_beats:>6}")
        if name in FRAME_PHASES and min(line0 - previous[0], line1 - previous[1]) < FRAME_LINES:
            fail("bench", f"phase {name} ended short of a frame ({line0} and {line1} lines)")
        previous = (line0, line1)

    # Bench verdict
    missing = set(PHASES) - {p[0] for p in phases}
    if missing:
        fail("bench", f"phases {', '.join(sorted(missing))} did not run")
    if samples == 0:
        fail("bench", "no output was sampled")
    if timeouts:
        fail("bench", f"{timeouts} APB accesses never completed")
    if unknowns:
        fail("unknown", f"{unknowns} of {samples} samples were X or Z")


if __name__ == "__main__":
    check.run(main)
