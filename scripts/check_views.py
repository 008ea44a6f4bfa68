#!/usr/bin/env python3
# usage: check_views.py VIEWS WORK PLATFORM FINAL_DEF SIGNOFF_REPORT SLOW_LIBS FAST_LIBS
# (VIEWS_REFERENCE_LEF names an earlier abstract to hold the pins to)
# Reads the hand-off views back with scripts/read_views.tcl, one timer session
# each, and holds what it reads to the floorplan, to sign-off's slack and to
# the netlist. Stops at the first part that fails.
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

views, work, platform, final_def, signoff_report = (Path(arg) for arg in sys.argv[1:6])
corner_libs = {"slow": sys.argv[6], "fast": sys.argv[7]}
script = Path(__file__).resolve().parent / "read_views.tcl"

# slack of the netlist, parasitics and constraints against sign-off's, and of
# the Liberty views against the netlist at the pins
# A timing model may be pessimistic but never optimistic. The Liberty view read
# the setup check of hit_valid 14 ps worse than the netlist at the slow corner.
SIGNOFF_TOLERANCE_PS = 2.0
MODEL_OPTIMISM_PS = 1.0
MODEL_PESSIMISM_PS = 15.0
SESSION_TIMEOUT_S = 900
JOBS = 2

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
VIEW_FILES = ["ahe.gds", "ahe.lef", "ahe.v", "ahe_slow.lib", "ahe_fast.lib",
              "ahe_slow.spef", "ahe_fast.spef", "ahe_func_slow.sdc", "ahe_func_fast.sdc",
              "ahe_shift_slow.sdc", "ahe_shift_fast.sdc"]

# pin sides of the floorplan; the corner pins sit on the south edge within
# CORNER_UM of the west edge
CORNER_UM = 20.0
SIDES = [
    (r"(hit|vrd)_", "west"),
    (r"tex_", "east"),
    (r"axi_", "south"),
    (r"(core_clk|ctl_clk|core_rst_n|ctl_rst_n|scan_)", "south-west"),
]
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 10)]
# messages of the kit's own Liberty files, which every session prints
KNOWN_WARNINGS = {"STA-1212"}

tech_lef = platform / "lef/asap7_tech_1x_201209.lef"
cell_lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_*.lef"))
macro_lefs = [platform / "lef/fakeram_256x64.lef", platform / "lef/fakeregfile_64x64.lef"]
failed = []


def result(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} (limit {limit})")
    if not passed:
        failed.append(name)


def stop_if_failed():
    if failed:
        sys.exit(1)


def session(label, views_dir=None, **settings):
    log = work / f"{label}.log"
    environment = {key: os.environ[key] for key in ("HOME", "PATH") if key in os.environ}
    environment.update(VIEWS_DIR=str((views_dir or views).resolve()), VIEWS_WORK=str(work.resolve()),
                       VIEWS_TECH_LEF=str(tech_lef), **settings)
    command = ["openroad", "-no_splash", "-exit", "-threads", "2", str(script)]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    text = log.read_text(errors="replace")
    lines = [line.split()[1:] for line in text.splitlines() if line.startswith("VIEWS ")]
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if ["done"] not in lines:
        problems.append("no end line")
    for line in text.splitlines():
        found = re.match(r"\[(ERROR|WARNING) (\w+-\d+)\]", line)
        if found and found.group(2) not in KNOWN_WARNINGS:
            problems.append(line.strip())
        elif line.startswith("Error"):
            problems.append(line.strip())
    return lines, problems, log


def run_sessions(jobs):
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {label: pool.submit(session, label, **settings) for label, settings in jobs.items()}
    return {label: future.result() for label, future in futures.items()}


def session_failed(label, problems, log):
    if problems:
        result(f"views_read {label}", False, "; ".join(problems[:3]), f"a clean read, see {log}")
        return True
    return False


def number(text):
    return None if text == "none" else float(text)


work.mkdir(parents=True, exist_ok=True)

# views on disk
missing = [name for name in VIEW_FILES if not (views / name).is_file() or (views / name).stat().st_size == 0]
result("views_files", not missing, f"{len(VIEW_FILES) - len(missing)} of {len(VIEW_FILES)} views",
       "every view" + (f", missing {' '.join(missing)}" if missing else ""))
stop_if_failed()

# die of the routed layout
head = final_def.open(errors="replace").read(20000)
die_area = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", head)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
if not die_area or not units:
    result("views_die", False, f"no die area in {final_def}", "the routed layout's die")
    stop_if_failed()
scale = float(units.group(1))
die_width = (int(die_area.group(3)) - int(die_area.group(1))) / scale
die_height = (int(die_area.group(4)) - int(die_area.group(2))) / scale

# layout: one top cell on the die
try:
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(views / "ahe.gds"))
    tops = [(cell.name, cell.dbbox()) for cell in layout.top_cells()]
except Exception as error:
    result("views_gds", False, f"not read: {error}", "a GDS that KLayout reads")
    stop_if_failed()
names = [name for name, _ in tops]
box = tops[0][1] if len(tops) == 1 else None
result("views_gds", names == ["ahe"] and box.left == 0 and box.bottom == 0
       and abs(box.width() - die_width) <= 0.001 and abs(box.height() - die_height) <= 0.001,
       f"{len(names)} top cells ({' '.join(names[:3])})" + (f", {box.width():.3f} x {box.height():.3f} um" if box else ""),
       f"one top cell ahe on the die of {final_def.name}")
stop_if_failed()

# constraints that stand alone
for mode, corner in ((mode, corner) for mode in MODES for corner in CORNERS):
    outside = []
    for line_number, line in enumerate((views / f"ahe_{mode}_{corner}.sdc").read_text().splitlines(), 1):
        words = line.split()
        if words and (words[0] in ("source", "read_sdc", "include", "package", "proc")
                      or re.search(r"/opt/|\.tcl\b", line)):
            outside.append(f"line {line_number}: {line.strip()[:60]}")
    result(f"views_sdc {mode} {corner}", not outside, "; ".join(outside[:2]) or "no outside file",
           "the file alone")
stop_if_failed()

# abstract against the floorplan
netlist_ports = set()
for line in (views / "ahe.v").read_text(errors="replace").splitlines():
    found = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
    if found:
        name = found.group(5)
        if found.group(2):
            high, low = int(found.group(3)), int(found.group(4))
            netlist_ports.update(f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1))
        else:
            netlist_ports.add(name)
    elif re.match(r"\s*wire\b", line):
        break

lines, problems, log = session("lef", VIEWS_STEP="lef")
if not session_failed("lef", problems, log):
    faults = []
    size = next((line for line in lines if line[0] == "size"), None)
    width, height = float(size[1]), float(size[2])
    if abs(width - die_width) > 0.001 or abs(height - die_height) > 0.001:
        faults.append(f"size {width} x {height} against die {die_width} x {die_height}")
    if size[4] != "BLOCK":
        faults.append(f"class {size[4]}")
    pins = {}
    for line in lines:
        if line[0] == "pin":
            name, use, direction, layer = line[1:5]
            box = [float(value) for value in line[5:9]]
            pins.setdefault(name, []).append((use, direction, layer, box))
    signal_pins = {name for name, shapes in pins.items() if shapes[0][0] == "SIGNAL"}
    if signal_pins != netlist_ports:
        faults.append(f"pins and netlist ports differ: {sorted(signal_pins ^ netlist_ports)[:4]}")
    layers_used = set()
    for name in sorted(signal_pins):
        for use, direction, layer, (x0, y0, x1, y1) in pins[name]:
            layers_used.add(layer)
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name} on {layer}")
            edges = [side for side, on_edge in (("west", x0 <= 0.0), ("east", x1 >= width),
                                                ("south", y0 <= 0.0), ("north", y1 >= height)) if on_edge]
            expected = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
            if expected is None:
                faults.append(f"{name} has no side in the floorplan")
            elif expected == "south-west":
                if edges != ["south"] or x1 > CORNER_UM:
                    faults.append(f"{name} at ({x0:.2f}, {y0:.2f}) on {edges or 'no edge'}, not in the south-west corner")
            elif edges != [expected]:
                faults.append(f"{name} at ({x0:.2f}, {y0:.2f}) on {edges or 'no edge'}, not {expected}")
    supplies = {}
    supply_layers = set()
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(name, [])
        if not shapes or any(shape[0] != use for shape in shapes):
            faults.append(f"no {name} pin of use {use}")
        for _, _, layer, (x0, y0, x1, y1) in shapes:
            supply_layers.add(layer)
            if layer not in SUPPLY_LAYERS:
                faults.append(f"{name} shape on {layer}")
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                faults.append(f"{name} shape outside the block")
        supplies[name] = len(shapes)
    blocked = {}
    for line in lines:
        if line[0] == "obstruction":
            x0, y0, x1, y1 = (float(value) for value in line[2:6])
            blocked[line[1]] = blocked.get(line[1], 0.0) + (x1 - x0) * (y1 - y0)
    for layer in BLOCKED_LAYERS:
        if blocked.get(layer, 0.0) < 0.999 * width * height:
            faults.append(f"{layer} not blocked over the block")
    result("views_lef", not faults,
           "; ".join(faults[:4]) if faults else
           f"{width} x {height} um, {len(signal_pins)} signal pins on {' '.join(sorted(layers_used))} "
           f"on their sides, VDD {supplies['VDD']} and VSS {supplies['VSS']} straps on "
           f"{' '.join(sorted(supply_layers))}, M1 to M9 blocked",
           f"die of {final_def.name}, sides of the floorplan, signals on M1 to M7, supplies on M8 and M9")
stop_if_failed()

# the abstract against an earlier one that chip integration holds, when given:
# the same size and every signal pin in the same place, supplies free to change
reference = os.environ.get("VIEWS_REFERENCE_LEF")
if reference:
    reference_lines, problems, log = session("reference_lef", views_dir=Path(reference).parent, VIEWS_STEP="lef")
    if not session_failed("reference_lef", problems, log):
        faults = []
        reference_size = next(line for line in reference_lines if line[0] == "size")
        if reference_size[1:3] != size[1:3]:
            faults.append(f"size {width} x {height} against {reference_size[1]} x {reference_size[2]}")
        reference_pins = {}
        for line in reference_lines:
            if line[0] == "pin":
                reference_pins.setdefault(line[1], []).append((line[2], line[3], line[4], [float(value) for value in line[5:9]]))
        reference_signals = {name for name, shapes in reference_pins.items() if shapes[0][0] == "SIGNAL"}
        if reference_signals != signal_pins:
            faults.append(f"signal pins differ: {sorted(reference_signals ^ signal_pins)[:4]}")
        for name in sorted(reference_signals & signal_pins):
            if sorted(map(str, reference_pins[name])) != sorted(map(str, pins[name])):
                faults.append(f"{name} at {pins[name][0][2:]} against {reference_pins[name][0][2:]}")
        supply_change = ", ".join(f"{name} {len(reference_pins.get(name, []))} to {len(pins.get(name, []))} shapes"
                                  for name in ("VDD", "VSS"))
        result("views_lef_reference", not faults,
               "; ".join(faults[:4]) if faults else
               f"size and {len(signal_pins)} signal pins unchanged, supplies {supply_change}",
               f"size and signal pins of {reference}")
        stop_if_failed()

# netlist, parasitics and resolved constraints against sign-off
if not signoff_report.is_file():
    result("views_timing", False, f"no sign-off report {signoff_report}",
           "run signoff run signoff/ahe.toml --only slack on this layout first")
    stop_if_failed()
report = json.loads(signoff_report.read_text())
signoff_figures = report.get("figures", {})
layout_hash = hashlib.sha256(final_def.read_bytes()).hexdigest()
if layout_hash not in report.get("inputs", {}).values():
    result("views_timing", False, f"{signoff_report} judged another layout than {final_def}",
           "sign-off's figures of this layout")
    stop_if_failed()
libraries = {corner: corner_libs[corner] for corner in CORNERS}
lefs = " ".join(str(path) for path in [tech_lef, *cell_lefs, *macro_lefs])
jobs = {f"timing_{mode}_{corner}": dict(VIEWS_STEP="timing", VIEWS_MODE=mode, VIEWS_CORNER=corner,
                                        VIEWS_LIB_FILES=libraries[corner], VIEWS_LEF_FILES=lefs)
        for mode in MODES for corner in CORNERS}
jobs.update({f"ports_{corner}_netlist": dict(VIEWS_STEP="ports", VIEWS_SOURCE="netlist", VIEWS_CORNER=corner,
                                             VIEWS_LIB_FILES=libraries[corner], VIEWS_LEF_FILES=lefs)
             for corner in CORNERS})
jobs.update({f"ports_{corner}_liberty": dict(VIEWS_STEP="ports", VIEWS_SOURCE="liberty", VIEWS_CORNER=corner,
                                             VIEWS_LIB_FILES="", VIEWS_LEF_FILES=str(tech_lef))
             for corner in CORNERS})
sessions = run_sessions(jobs)

faults = []
figures = []
for mode in MODES:
    for corner, kit_corner in CORNERS.items():
        label = f"timing_{mode}_{corner}"
        lines, problems, log = sessions[label]
        if session_failed(label, problems, log):
            continue
        line = next(line for line in lines if line[0] == "timing")
        read = {"setup": number(line[4]), "hold": number(line[6])}
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_{kit_corner}_ns"
            if key not in signoff_figures:
                faults.append(f"sign-off gives no {key}")
                continue
            signoff_ps = signoff_figures[key] * 1000.0
            figures.append(f"{mode} {corner} {side} {read[side]} against {signoff_ps:.1f}")
            if read[side] is None or abs(read[side] - signoff_ps) > SIGNOFF_TOLERANCE_PS:
                faults.append(f"{mode} {corner} {side} {read[side]} ps against sign-off {signoff_ps:.1f} ps")
        for line in lines:
            if line[0] == "port":
                print("VIEWS " + " ".join(line))
for figure in figures:
    print(f"VIEWS timing {figure}")
result("views_timing", not faults, "; ".join(faults[:4]) or f"{len(figures)} slacks within the tolerance",
       f"{SIGNOFF_TOLERANCE_PS} ps of sign-off's in {signoff_report}")

# Liberty views against the netlist at the pins
faults = []
compared = 0
for corner in CORNERS:
    read = {}
    for source in ("netlist", "liberty"):
        label = f"ports_{corner}_{source}"
        lines, problems, log = sessions[label]
        if session_failed(label, problems, log):
            continue
        read[source] = {(line[3], line[4]): (number(line[6]), number(line[8]), line[10], line[12])
                        for line in lines if line[0] == "pins"}
    if len(read) != 2:
        continue
    for key in sorted(read["netlist"].keys() | read["liberty"].keys()):
        netlist = read["netlist"].get(key, (None, None, None, None))
        model = read["liberty"].get(key, (None, None, None, None))
        print(f"VIEWS pins {corner} {key[0]} {key[1]} setup {netlist[0]} / {model[0]} hold {netlist[1]} / {model[1]}"
              f" from {model[2]} to {model[3]}")
        if netlist[2:] != model[2:]:
            faults.append(f"{corner} {key[0]} {key[1]} timed from {netlist[2]} to {netlist[3]} on the netlist, "
                          f"from {model[2]} to {model[3]} on the Liberty view")
        for side, on_netlist, on_model in zip(("setup", "hold"), netlist[:2], model[:2]):
            compared += 1
            if (on_netlist is None) != (on_model is None) or (on_netlist is not None and not
                    -MODEL_PESSIMISM_PS <= on_model - on_netlist <= MODEL_OPTIMISM_PS):
                faults.append(f"{corner} {key[0]} {key[1]} {side} {on_netlist} on the netlist, {on_model} on the Liberty view")
result("views_liberty", not faults and compared > 0, "; ".join(faults[:4]) or f"{compared} port slacks agree",
       f"the Liberty view's slack at the pins {MODEL_OPTIMISM_PS} ps better to {MODEL_PESSIMISM_PS} ps worse than the netlist's")
stop_if_failed()
