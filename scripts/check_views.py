# ============================================================================
# check_views.py : read-back check of a level's hand-off views
# ============================================================================

# Runs from the project's root with $PYTHON_EXE, whose Python has klayout.

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES   = ["func", "shift"]

# A Liberty arc is held to the sign-off limit for a Liberty figure against a
# rebuilt one, 1% or 0.5 ps, whichever is more. The reference is the same
# timer on the same netlist, parasitics and SDC, so only the model's
# reduction and the load interpolation between table points remain. The
# views leave out the SDC's derates and clock uncertainty, which belong to
# the level that reads them, so the reference drops them too.
ARC_PERCENT   = 1.0
ARC_PS        = 0.5
ARCS_PER_KIND = 3

# The written SDC holds its delays to 0.1 fs, so its port slack equals the
# project SDC's to well below this.
PORT_SLACK_PS = 0.1

# Ports that start a path exception in the SDC of the views (the scan
# enable's multicycle paths, the resets' bounds) have no single-cycle arcs,
# so they are not picked.
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")

# Geometry tolerances (um)
LABEL_SLACK_UM = 0.001
OUTLINE_UM     = 0.001

# Physical cell types
PHYSICAL_TYPES = ("COVER", "RING", "PAD_SPACER", "CORE_FEEDTHROUGH",
                  "CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")

# ASAP7 GDS layers and purposes
GDS_METAL   = {f"M{n}": (n * 10 if n > 1 else 19) for n in range(1, 10)}
GDS_LABEL   = 2
GDS_PIN     = 251
GDS_DIEAREA = (235, 0)

# Tool sessions
SESSION_TIMEOUT_S = 3600
WORKERS           = 4

failures = []


def fail(item, text):
    failures.append(item)
    print(f"FAIL {item}: {text}")


def finish():
    if failures:
        print(f"VIEWS FAIL ({len(failures)} items)")
        sys.exit(1)
    print("VIEWS PASS")
    sys.exit(0)


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------
def run_session(tool, script, name, workdir):
    """Runs a Tcl script in sta or openroad; returns (ok, output)."""
    path = os.path.join(workdir, name + ".tcl")
    with open(path, "w") as handle:
        handle.write(script)
    if tool == "sta":
        command = ["sta", "-no_init", "-threads", "1", "-exit", path]
    else:
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", path]
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, f"{name}: timed out after {SESSION_TIMEOUT_S} s"
    output = done.stdout
    with open(os.path.join(workdir, name + ".log"), "w") as handle:
        handle.write(output)
    if done.returncode != 0 or "SESSION DONE" not in output:
        last = [line for line in output.splitlines() if line.strip()][-3:]
        return False, f"{name}: exit {done.returncode}, " + " | ".join(last)
    return True, output


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def corner_libraries(corner, level, block_views):
    """The flow's Liberty for a corner, as flow/ldc_*.config.mk lists it."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("L", "R", "SL"):
        for group, suffix in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"),
                              ("OA", "211120.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                              ("SEQ", "220123.lib")):
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{suffix}")
    macros = ["fakeram_256x64"]
    if level == "top":
        macros = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"]
    files += [f"{lib_dir}/{macro}.lib" for macro in macros]
    if level == "top":
        files.append(os.path.join(block_views, f"ldc_lane_{CORNERS[corner]}.lib"))
    return files


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Macro name, size, origin and pins {name: {use, shapes: [(layer, rect)]}}."""
    macro = None
    size = origin = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and macro is None:
                macro = words[1]
            elif key == "SIZE" and macro and size is None:
                size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and macro and origin is None:
                origin = (float(words[1]), float(words[2]))
            elif key == "PIN" and macro:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif key == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin and not in_obs:
                numbers = [float(word) for word in words[1:] if word != ";"
                           and re.match(r"^-?[0-9.]+$", word)]
                if len(numbers) != 4:
                    raise ValueError(f"unparsed RECT line '{raw.strip()}'")
                pins[pin]["shapes"].append((layer, tuple(numbers)))
            elif key == "POLYGON" and pin and not in_obs:
                raise ValueError(f"pin {pin} has a POLYGON, which this check does not read")
    if macro is None or size is None:
        raise ValueError("no MACRO with a SIZE")
    return macro, size, origin, pins


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def read_gds(path, design):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(design)
    if cell is None:
        raise ValueError(f"no cell {design} in the GDS")
    dbu = layout.dbu
    facts = {"dbu": dbu, "layout": layout, "cell": cell}

    # Die area
    index = layout.find_layer(*GDS_DIEAREA)
    if index is None:
        raise ValueError("no DIEAREA shape (235/0) in the GDS")
    die = kdb.Region(cell.shapes(index)).bbox()
    facts["die"] = (die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu)

    # Pin labels and pin shapes
    labels = collections.defaultdict(list)
    pin_regions = {}
    for metal, number in GDS_METAL.items():
        index = layout.find_layer(number, GDS_LABEL)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels[text.string].append((metal, text.x * dbu, text.y * dbu))
        index = layout.find_layer(number, GDS_PIN)
        if index is not None:
            pin_regions[metal] = kdb.Region(cell.shapes(index))
    facts["labels"] = labels
    facts["pin_regions"] = pin_regions
    facts["instances"] = collections.Counter(inst.cell.name for inst in cell.each_inst())
    return facts


def check_lef(lef_path, gds, database):
    import klayout.db as kdb

    macro, size, origin, pins = read_lef(lef_path)
    dbu = gds["dbu"]
    x0, y0, x1, y1 = gds["die"]
    print(f"lef   {os.path.basename(lef_path)}: {macro}, {size[0]:.3f} x {size[1]:.3f} um, "
          f"{len(pins)} pins")
    print(f"gds   die {x1 - x0:.3f} x {y1 - y0:.3f} um at ({x0:.3f}, {y0:.3f}), "
          f"{sum(len(v) for v in gds['labels'].values())} pin labels")

    # Outline and origin
    if macro != database["design"]:
        fail("lef", f"macro {macro}, expected {database['design']}")
    if origin is not None and (abs(origin[0]) > OUTLINE_UM or abs(origin[1]) > OUTLINE_UM):
        fail("lef", f"origin {origin}, expected (0, 0)")
    if (abs(size[0] - (x1 - x0)) > OUTLINE_UM or abs(size[1] - (y1 - y0)) > OUTLINE_UM
            or abs(x0) > OUTLINE_UM or abs(y0) > OUTLINE_UM):
        fail("lef", f"outline {size[0]:.3f} x {size[1]:.3f} um, GDS die "
             f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    dx0, dy0, dx1, dy1 = database["die"]
    if abs(size[0] - (dx1 - dx0)) > OUTLINE_UM or abs(size[1] - (dy1 - dy0)) > OUTLINE_UM:
        fail("lef", f"outline {size[0]:.3f} x {size[1]:.3f} um, database die "
             f"{dx1 - dx0:.3f} x {dy1 - dy0:.3f} um")

    # Pin names
    lef_names = set(pins)
    port_names = set(database["ports"])
    label_names = set(gds["labels"])
    for name in sorted(port_names - lef_names)[:5]:
        fail("lef", f"port {name} of the database has no LEF pin")
    for name in sorted(lef_names - port_names)[:5]:
        fail("lef", f"LEF pin {name} is no port of the database")
    for name in sorted(label_names ^ lef_names)[:5]:
        side = "GDS label" if name in label_names else "LEF pin"
        fail("lef", f"{side} {name} has no twin in the {'LEF' if side == 'GDS label' else 'GDS'}")

    # Pin shapes and labels
    uncovered = []
    unlabelled = []
    shapes = 0
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            fail("lef", f"pin {name} has no shape")
            continue
        labelled = False
        for layer, (lx0, ly0, lx1, ly1) in pin["shapes"]:
            shapes += 1
            box = kdb.Box(round(lx0 / dbu), round(ly0 / dbu), round(lx1 / dbu), round(ly1 / dbu))
            region = gds["pin_regions"].get(layer)
            if region is None or not (kdb.Region(box) - region).is_empty():
                uncovered.append(f"{name} {layer} ({lx0}, {ly0}) ({lx1}, {ly1})")
            for label_layer, x, y in gds["labels"].get(name, []):
                if (label_layer == layer and lx0 - LABEL_SLACK_UM <= x <= lx1 + LABEL_SLACK_UM
                        and ly0 - LABEL_SLACK_UM <= y <= ly1 + LABEL_SLACK_UM):
                    labelled = True
        if not labelled:
            unlabelled.append(name)
    print(f"lef   {shapes} pin shapes: {shapes - len(uncovered)} on GDS pin shapes of their layer, "
          f"{len(pins) - len(unlabelled)} of {len(pins)} pins hold their GDS label")
    if uncovered:
        fail("lef", f"{len(uncovered)} pin shapes not on a GDS pin shape, e.g. {uncovered[0]}")
    if unlabelled:
        fail("lef", f"{len(unlabelled)} pins without their GDS label inside, e.g. {unlabelled[0]}")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0",
            "supply1", "reg"}


def read_netlist(path, design):
    """Port bits and instance counts by cell of the design's module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {design}")
    body = match.group(1)
    ports = set()
    cells = collections.Counter()
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = " ".join(words[1:])
            bus = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", declaration)
            names = bus.group(3) if bus else declaration
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name.lstrip("\\"))
        elif words[0] in KEYWORDS or words[0].startswith("("):
            continue
        elif len(words) >= 2 and "(" in statement:
            cells[words[0]] += 1
    return ports, cells


def check_netlists(views, design, database, gds):
    logical_ports, logical_cells = read_netlist(os.path.join(views, f"{design}.v"), design)
    physical_ports, physical_cells = read_netlist(
        os.path.join(views, f"{design}_physical.v"), design)

    # Cell counts by source
    masters = database["masters"]
    physical_masters = {name for name, (kind, _) in masters.items()
                        if kind.startswith(PHYSICAL_TYPES)}
    database_cells = collections.Counter({name: count for name, (_, count) in masters.items()})
    logical_expected = collections.Counter({name: count for name, count in database_cells.items()
                                            if name not in physical_masters})
    gds_cells = collections.Counter({name: count for name, count in gds["instances"].items()
                                     if name in masters})
    strangers = sorted(name for name in gds["instances"]
                       if name not in masters and not name.startswith("VIA"))

    # Physical cells by kind
    kinds = collections.Counter()
    for name in physical_masters:
        kind = masters[name][0]
        if name.startswith("DECAP"):
            label = "decap"
        elif name.startswith("FILLER"):
            label = "fill"
        else:
            label = {"CORE_WELLTAP": "tap"}.get(kind, kind.lower())
        kinds[label] += masters[name][1]
    physical_text = ", ".join(f"{count:,} {label}" for label, count in sorted(kinds.items()))
    print(f"net   {design}.v: {sum(logical_cells.values()):,} cells, {len(logical_ports)} ports; "
          f"database {sum(logical_expected.values()):,} cells without physical ones")
    print(f"net   {design}_physical.v: {sum(physical_cells.values()):,} cells "
          f"({physical_text}), {len(physical_ports)} ports; database "
          f"{sum(database_cells.values()):,} cells, {len(database['ports'])} ports; "
          f"GDS {sum(gds_cells.values()):,} cells")

    def compare(item, have, want, what):
        wrong = sorted(name for name in set(have) | set(want) if have[name] != want[name])
        if wrong:
            name = wrong[0]
            fail(item, f"{len(wrong)} cells counted apart from the {what}, e.g. {name}: "
                       f"{have[name]} against {want[name]}")

    # Cells and ports
    compare("netlist", logical_cells, logical_expected, "database")
    compare("netlist", physical_cells, database_cells, "database")
    compare("netlist", physical_cells, gds_cells, "GDS")
    if strangers:
        fail("netlist", f"{len(strangers)} GDS cells are no master of the database, e.g. {strangers[0]}")
    signal_ports = {name for name, kind in database["ports"].items()
                    if kind not in ("POWER", "GROUND")}
    if logical_ports != signal_ports:
        fail("netlist", f"{design}.v ports differ from the database's signal ports in "
                        f"{len(logical_ports ^ signal_ports)} names")
    if physical_ports != set(database["ports"]):
        fail("netlist", f"{design}_physical.v ports differ from the database's in "
                        f"{len(physical_ports ^ set(database['ports']))} names")


# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
DATABASE_SCRIPT = """
read_db {routed}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "design [$block getName]"
puts "die [expr {{[$die xMin] / double($units)}}] [expr {{[$die yMin] / double($units)}}] \\
  [expr {{[$die xMax] / double($units)}}] [expr {{[$die yMax] / double($units)}}]"
foreach bterm [$block getBTerms] {{
  puts "port [$bterm getName] [$bterm getSigType]"
}}
set counts [dict create]
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}}
dict for {{key count}} $counts {{
  puts "master $key $count"
}}
puts "SESSION DONE"
"""


def read_database(output):
    facts = {"ports": {}, "masters": {}}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "design":
            facts["design"] = words[1]
        elif words[0] == "die":
            facts["die"] = tuple(float(word) for word in words[1:5])
        elif words[0] == "port":
            facts["ports"][words[1]] = words[2]
        elif words[0] == "master":
            facts["masters"][words[1]] = (words[2], int(words[3]))
    if "design" not in facts or "die" not in facts or not facts["masters"]:
        raise ValueError("database summary incomplete")
    return facts


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Pins with direction and timing groups of a write_timing_model view."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position - 1]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        timings = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(3))
                values = re.search(r'values\("([^"]+)"\)', table.group(3))
                if not values:
                    raise ValueError(f"pin {name}: table {table.group(1)} without values")
                tables[table.group(1)] = (
                    [float(word) for word in index.group(1).split(",")] if index else None,
                    [float(word) for word in values.group(1).split(",")])
            timings.append({"related": related.group(1) if related else None,
                            "type": kind.group(1) if kind else None, "tables": tables})
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "timings": timings}
    if not pins:
        raise ValueError("no pins")
    return pins


def table_value(table, load):
    index, values = table
    if index is None:
        return values[0]
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= load)
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (load - x0) / (x1 - x0)


def exception_ports(text):
    text = re.sub(r"\\\n\s*", " ", text)
    ports = set()
    for line in text.splitlines():
        if line.startswith(EXCEPTIONS):
            ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
    return ports


def pick_arcs(pins, excluded):
    """The largest setup, hold and clock-to-output arcs, a few of each."""
    candidates = {"setup_rising": [], "hold_rising": [], "rising_edge": []}
    for name, pin in pins.items():
        if name in excluded:
            continue
        for timing in pin["timings"]:
            kind = timing["type"]
            if kind not in candidates or not timing["related"]:
                continue
            for table_name, table in timing["tables"].items():
                if table_name not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                candidates[kind].append((max(table[1]), name, timing["related"], table_name, table))
    picks = []
    for kind, entries in candidates.items():
        entries.sort(key=lambda entry: -entry[0])
        seen = set()
        for _, name, related, table_name, table in entries:
            if name in seen:
                continue
            seen.add(name)
            picks.append((kind, name, related, table_name, table))
            if len(seen) == ARCS_PER_KIND:
                break
    return picks


ARC_PROCS = """
proc arc {kind port clock edge} {
  set clock_period [get_property [get_clocks $clock] period]
  if {$kind eq "setup_rising"} {
    set paths [find_timing_paths -path_delay max -${edge}_from [get_ports $port] -group_path_count 1]
  } elseif {$kind eq "hold_rising"} {
    set paths [find_timing_paths -path_delay min -${edge}_from [get_ports $port] -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -${edge}_to [get_ports $port] -group_path_count 1]
  }
  if {![llength $paths]} { return "none" }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  if {$kind eq "setup_rising"} {
    return [expr {$clock_period - $slack - $start}]
  } elseif {$kind eq "hold_rising"} {
    return [expr {$start - $slack}]
  }
  return $end
}
"""


def timing_script(args, corner, libraries, picks, load):
    views = args.views
    design = args.design
    lines = [f"foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}",
             f"read_verilog {{{views}/{design}.v}}",
             f"link_design {design}",
             f"read_sdc {{{args.work}/6_final.sdc}}",
             "set_propagated_clock [all_clocks]",
             "set_clock_latency -source 0 [all_clocks]",
             "unset_timing_derate",
             "unset_clock_uncertainty -setup -hold [all_clocks]",
             f"read_spef {{{views}/{design}_{corner}.spef}}",
             ARC_PROCS,
             "sta::redirect_string_begin",
             "report_parasitic_annotation",
             "set text [sta::redirect_string_end]",
             "regexp {Found (\\d+) unannotated drivers} $text -> unannotated",
             "regexp {Found (\\d+) partially unannotated drivers} $text -> partial",
             "set loaded 0",
             "if {$unannotated > 0 && $unannotated <= 5000} {",
             "  sta::redirect_string_begin",
             "  report_parasitic_annotation -report_unannotated",
             "  set text [sta::redirect_string_end]",
             "  set listed [lindex [regexp -inline {unannotated drivers\\.\\n(.*?)Found} $text] 1]",
             "  foreach name [split [string trim $listed] \"\\n\"] {",
             "    set pin [sta::find_pin [string trim $name]]",
             "    if {$pin eq \"NULL\" || [$pin net] eq \"NULL\"} continue",
             "    if {[llength [get_pins -quiet -of_objects [$pin net]]] + "
             "[llength [get_ports -quiet -of_objects [$pin net]]] > 1} { incr loaded }",
             "  }",
             "} elseif {$unannotated > 5000} { set loaded $unannotated }",
             "puts \"spef $unannotated $loaded $partial\""]
    for kind, name, related, table_name, _ in picks:
        edge = "fall" if "fall" in table_name else "rise"
        lines.append(f"puts \"arc {kind} {{{name}}} {table_name} [arc {kind} {{{name}}} {related} {edge}]\"")
    lines.append("puts \"SESSION DONE\"")
    return "\n".join(lines) + "\n"


def check_timing(corner, output, picks, load, liberty_name):
    # Parasitic annotation
    spef = re.search(r"^spef (\d+) (\d+) (\d+)$", output, re.M)
    if not spef:
        fail("spef", f"{corner}: no annotation summary")
    else:
        unannotated, loaded, partial = (int(value) for value in spef.groups())
        print(f"spef  {corner}: {unannotated} drivers unannotated, {loaded} of them with loads, "
              f"{partial} partly annotated")
        if loaded or partial:
            fail("spef", f"{corner}: {loaded} loaded drivers unannotated, {partial} partly annotated")

    # Arcs against the routed netlist
    measured = {}
    for match in re.finditer(r"^arc (\S+) \{?([^\s}]+)\}? (\S+) (\S+)$", output, re.M):
        measured[(match.group(1), match.group(2), match.group(3))] = match.group(4)
    for kind, name, related, table_name, table in picks:
        key = (kind, name, table_name)
        if key not in measured:
            fail("liberty", f"{corner}: {name} {kind} not measured")
            continue
        if measured[key] == "none":
            fail("liberty", f"{corner}: no {kind} path at {name}")
            continue
        sta_value = float(measured[key])
        model = table_value(table, load)
        limit = max(ARC_PS, abs(sta_value) * ARC_PERCENT / 100)
        error = model - sta_value
        verdict = "" if abs(error) <= limit else "  over"
        print(f"lib   {liberty_name} {kind:12s} {name:18s} {table_name:15s} "
              f"model {model:8.2f}  routed {sta_value:8.2f}  error {error:6.2f} ps{verdict}")
        if abs(error) > limit:
            fail("liberty", f"{corner}: {name} {kind} {table_name} {model:.2f} ps against "
                            f"{sta_value:.2f} ps routed, allowed {limit:.2f} ps")


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
SDC_FORBIDDEN = ["source ", "-reference_pin", "::env", "at_mean_arrival", "mean_clock_arrival",
                 "/opt/"]

PORT_PROCS = """
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set clocks [lmap clock [all_clocks] { get_property $clock full_name }]
set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  set name [get_property $port full_name]
  if {$name in $clocks} continue
  set name
}]]
puts "slack setup_from_inputs [worst_slack max -from $data_inputs]"
puts "slack hold_from_inputs [worst_slack min -from $data_inputs]"
puts "slack setup_to_outputs [worst_slack max -to [all_outputs]]"
puts "slack hold_to_outputs [worst_slack min -to [all_outputs]]"
"""


def sdc_script(args, corner, mode, libraries):
    views = args.views
    design = args.design
    return "\n".join([
        f"foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}",
        f"read_verilog {{{views}/{design}.v}}",
        f"link_design {design}",
        "puts \"SDC READ BEGIN\"",
        f"read_sdc {{{views}/{design}_{mode}_{corner}.sdc}}",
        "puts \"SDC READ END\"",
        f"read_spef {{{views}/{design}_{corner}.spef}}",
        PORT_PROCS,
        "puts \"SESSION DONE\"",
    ]) + "\n"


def port_delay_bounds(text):
    """{(input or output, port): {max, min}} of an SDC written by write_sdc."""
    text = re.sub(r"\\\n\s*", " ", text)
    bounds = collections.defaultdict(set)
    for line in text.splitlines():
        match = re.match(r"^set_(input|output)_delay .*\[get_ports \{([^}]+)\}\]\s*$", line)
        if not match:
            continue
        for bound in ("max", "min"):
            if re.search(rf"-{bound}\b", line) or not re.search(r"-(max|min)\b", line):
                bounds[(match.group(1), match.group(2))].add(bound)
    return bounds


def check_sdc(corner, mode, path, output, reference_path, view_bounds):
    name = os.path.basename(path)
    with open(path) as handle:
        text = handle.read()

    # Forbidden content
    for word in SDC_FORBIDDEN:
        if word in text:
            fail("sdc", f"{name} holds '{word.strip()}'")
    bounds = port_delay_bounds(text)
    if bounds != view_bounds:
        differing = sorted(set(bounds) ^ set(view_bounds)) or sorted(
            key for key in bounds if bounds[key] != view_bounds[key])
        fail("sdc", f"{name}: port delays differ from the flow's SDC at {len(differing)} ports, "
                    f"e.g. {differing[0][1]}")

    # Messages on reading
    section = re.search(r"SDC READ BEGIN\n(.*?)SDC READ END", output, re.S)
    if not section:
        fail("sdc", f"{name}: read not reported")
    else:
        messages = [line for line in section.group(1).splitlines()
                    if re.match(r"^(Warning|Error)", line)]
        if messages:
            fail("sdc", f"{name}: {len(messages)} messages on reading, e.g. {messages[0]}")

    # Port slack against the project SDC
    try:
        with open(reference_path) as handle:
            reference = dict(line.split() for line in handle if line.strip())
    except (OSError, ValueError) as error:
        fail("sdc", f"{name}: no port slack of the project SDC ({error})")
        return
    measured = dict(re.findall(r"^slack (\S+) (\S+)$", output, re.M))
    figures = []
    largest = 0.0
    for key in ("setup_from_inputs", "hold_from_inputs", "setup_to_outputs", "hold_to_outputs"):
        have, want = measured.get(key), reference.get(key)
        if have is None or want is None:
            fail("sdc", f"{name}: {key} slack missing")
            continue
        if have == "" and want == "":
            continue
        try:
            difference = float(have) - float(want)
        except ValueError:
            fail("sdc", f"{name}: {key} slack '{have}' against '{want}'")
            continue
        figures.append(f"{key.split('_')[0]} {key.split('_')[-1]} {float(have):.2f}")
        largest = max(largest, abs(difference))
        if abs(difference) > PORT_SLACK_PS:
            fail("sdc", f"{name}: {key} slack {float(have):.2f} ps, project SDC "
                        f"{float(want):.2f} ps")
    print(f"sdc   {name}: {len(bounds)} port delays; port slack " + ", ".join(figures)
          + f" ps, {largest:.3f} ps from the project SDC's")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["lane", "top"])
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--routed", required=True)

    # --work is the ORFS variant that wrote the views, with its 6_final.sdc
    # and the port slack files.
    parser.add_argument("--work", required=True)
    parser.add_argument("--block-views", default="")
    args = parser.parse_args()
    design = args.design
    print(f"views: {args.level} ({design}) in {args.views}")

    # Inputs
    expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_physical.v"]
    expected += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"{design}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    inputs = [os.path.join(args.views, name) for name in expected]
    inputs += [args.routed, os.path.join(args.work, "6_final.sdc")]
    inputs += [os.path.join(args.work, f"{mode}_{corner}.ports") for mode in MODES for corner in CORNERS]
    for corner in CORNERS:
        inputs += corner_libraries(corner, args.level, args.block_views)
    for path in inputs:
        if not os.path.isfile(path):
            fail("input", f"{path} is missing")
    for tool in ("sta", "openroad"):
        if shutil.which(tool) is None:
            fail("input", f"{tool} is not on the path")
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        fail("input", "the klayout module is missing; run with $PYTHON_EXE")
    if failures:
        finish()

    # Liberty views and output load
    workdir = tempfile.mkdtemp(prefix=f"check_views_{args.level}_")
    liberty = {}
    try:
        for corner in CORNERS:
            liberty[corner] = read_liberty(os.path.join(args.views, f"{design}_{corner}.lib"))
    except (OSError, ValueError) as error:
        fail("liberty", f"unreadable view: {error}")
        finish()
    sdc_load = re.search(r"^set_load -pin_load (\S+) ", open(os.path.join(args.work, "6_final.sdc")).read(), re.M)
    if not sdc_load:
        fail("liberty", "no output load in the SDC of the views")
        finish()
    load = float(sdc_load.group(1))
    with open(os.path.join(args.work, "6_final.sdc")) as handle:
        excluded = exception_ports(handle.read())
    print(f"lib   ports with path exceptions, not picked: {', '.join(sorted(excluded)) or 'none'}")

    # Timing sessions
    sessions = {"database": ("openroad", DATABASE_SCRIPT.format(routed=args.routed))}
    picks = {}
    for corner in CORNERS:
        libraries = corner_libraries(corner, args.level, args.block_views)
        picks[corner] = pick_arcs(liberty[corner], excluded)
        kinds = collections.Counter(pick[0] for pick in picks[corner])
        if len(kinds) != 3 or min(kinds.values()) < ARCS_PER_KIND:
            fail("liberty", f"{corner}: too few arcs to pick ({dict(kinds)})")
        sessions[f"timing_{corner}"] = ("sta", timing_script(args, corner, libraries, picks[corner], load))
        for mode in MODES:
            sessions[f"sdc_{mode}_{corner}"] = ("sta", sdc_script(args, corner, mode, libraries))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        futures = {pool.submit(run_session, tool, script, name, workdir): name
                   for name, (tool, script) in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    print(f"sessions: {len(sessions)}, logs in {workdir}")

    # Routed database
    ok, output = results["database"]
    if not ok:
        fail("database", output)
        finish()
    try:
        database = read_database(output)
    except ValueError as error:
        fail("database", str(error))
        finish()

    # Layout views
    try:
        gds = read_gds(os.path.join(args.views, f"{design}.gds"), design)
    except Exception as error:  # klayout raises its own types
        fail("gds", f"unreadable: {error}")
        finish()
    try:
        check_lef(os.path.join(args.views, f"{design}.lef"), gds, database)
    except (OSError, ValueError) as error:
        fail("lef", f"unreadable: {error}")
    try:
        check_netlists(args.views, design, database, gds)
    except (OSError, ValueError) as error:
        fail("netlist", f"unreadable: {error}")

    # Liberty and parasitics, then the SDC
    for corner in CORNERS:
        ok, output = results[f"timing_{corner}"]
        if not ok:
            fail("timing", output)
            continue
        check_timing(corner, output, picks[corner], load, f"{design}_{corner}.lib")
    with open(os.path.join(args.work, "6_final.sdc")) as handle:
        view_bounds = port_delay_bounds(handle.read())
    for mode in MODES:
        for corner in CORNERS:
            ok, output = results[f"sdc_{mode}_{corner}"]
            if not ok:
                fail("sdc", output)
                continue
            check_sdc(corner, mode, os.path.join(args.views, f"{design}_{mode}_{corner}.sdc"),
                      output, os.path.join(args.work, f"{mode}_{corner}.ports"), view_bounds)

    print("note: LVS of the GDS against the netlist is the sign-off command's; "
          "here cells and ports are counted")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a crash is a failure, never a pass
        fail("crash", f"{type(error).__name__}: {error}")
        finish()
