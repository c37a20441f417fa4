#!/usr/bin/env python3
"""Read each hand-off view of a level back in a tool and compare it with its source.

usage: handoff_check.py LEVEL VIEWS [--partition VIEWS] [--reference-libs FOLDER] [--only SECTION,...]
                        [--modes MODE,...]
"""

import argparse
import bisect
import math
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
MEMORY_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff")
SLACK_TOLERANCE_NS = 0.001
RESERVED_EVERY = 4
SESSION_SECONDS = 1800


class Result:
    def __init__(self):
        self.rows = []

    def add(self, passed, name, text):
        self.rows.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {text}", flush=True)


def run(command, log, environment=None):
    """A tool session; its output goes to log, and a non-zero exit or a time-out is an error."""
    try:
        session = subprocess.run(command, env=dict(os.environ, **(environment or {})), capture_output=True,
                                 text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{' '.join(command[:2])} ran past {SESSION_SECONDS} s ({log})")
    log.write_text(session.stdout + session.stderr)
    if session.returncode != 0:
        raise RuntimeError(f"{' '.join(command[:3])} stopped with exit {session.returncode} ({log})")
    return session.stdout


def openroad(script, log, environment):
    return run(["openroad", "-no_init", "-no_splash", "-exit", script], log, environment)


def die_of(def_path):
    with open(def_path) as text:
        for line in text:
            found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                units = dbu_of(def_path)
                return tuple(int(value) / units for value in found.groups())
    raise RuntimeError(f"{def_path} has no DIEAREA")


def dbu_of(def_path):
    with open(def_path) as text:
        for line in text:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
    raise RuntimeError(f"{def_path} has no UNITS")


def def_masters(def_path):
    masters = set()
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters


def read_pins(path):
    rows = []
    for line in path.read_text().splitlines()[1:]:
        edge, index, port, direction, layer, position, width = line.split()
        rows.append({"edge": edge, "index": int(index), "port": port, "direction": direction, "layer": layer,
                     "position": float(position), "width": float(width)})
    return rows


def verilog_ports(path, module):
    """Bit-level port names of a module in a written netlist."""
    text = path.read_text()
    body = re.search(rf"module {re.escape(module)}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if body is None:
        raise RuntimeError(f"{path} has no module {module}")
    ports = []
    for direction, bits, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(2),
                                            re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if bits:
                high, low = (int(value) for value in bits[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def verilog_instances(path):
    """Master, name and connections of each instance in a written netlist."""
    found = []
    for statement in path.read_text().split(";"):
        head = re.match(r"\s*(?!module\b|input\b|output\b|inout\b|wire\b|assign\b)([A-Za-z_][\w$]*)\s+"
                        r"(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", statement, re.S)
        if head:
            found.append(head.groups())
    return found


def check_files(level, views, result, expected):
    missing = [name for name in expected if not (views / name).is_file() or not (views / name).stat().st_size]
    result.add(not missing, "files", f"{len(expected) - len(missing)} of {len(expected)} views present"
               + (f", missing or empty {missing}" if missing else ""))


def check_lef(level, views, result, work):
    import odb

    dump = work / "lef.txt"
    openroad("flow/handoff_readback.tcl", work / "lef.log",
             {"LEVEL": level, "STEP": "lef", "LEF": str(views / f"{level}.lef"), "OUT": str(dump)})
    macro, pins, obstructions = None, {}, {}
    for line in dump.read_text().splitlines():
        words = line.split()
        if words[0] == "macro":
            macro = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "pin":
            pins.setdefault(words[1], []).append((words[2], words[3], words[4], *map(float, words[5:9])))
        elif words[0] == "obs":
            obstructions.setdefault(words[1], []).append((float(words[2]), *map(float, words[3:7])))
    x0, y0, x1, y1 = die_of(views / f"{level}.def")
    result.add(macro is not None and macro[0] == "BLOCK" and math.isclose(macro[1], x1 - x0, abs_tol=1e-3)
               and math.isclose(macro[2], y1 - y0, abs_tol=1e-3),
               "lef/macro", f"{macro} against the die {x1 - x0:.3f} x {y1 - y0:.3f} um")

    # signal pins against the pin order
    order = {row["port"]: row for row in read_pins(views / f"{level}.pins")}
    wrong = []
    for port, row in order.items():
        shapes = pins.get(port, [])
        if len(shapes) != 1:
            wrong.append(f"{port}: {len(shapes)} shapes")
            continue
        _, _, layer, left, bottom, right, top = shapes[0]
        along = (bottom + top) / 2 if row["edge"] in ("west", "east") else (left + right) / 2
        width = top - bottom if row["edge"] in ("west", "east") else right - left
        if layer != row["layer"] or abs(along - row["position"]) > 1e-3 or abs(width - row["width"]) > 1e-3:
            wrong.append(f"{port}: {layer} at {along:.3f} width {width:.3f}")
    extra = sorted(name for name, shapes in pins.items() if shapes[0][0] not in ("POWER", "GROUND") and
                   name not in order)
    result.add(not wrong and not extra, "lef/pins", f"{len(order)} signal pins as in the pin order"
               + (f", {len(wrong)} differ, first {wrong[:3]}" if wrong else "") + (f", extra {extra[:3]}" if extra else ""))
    supplies = {name: {shape[2] for shape in shapes} for name, shapes in pins.items()
                if shapes[0][0] in ("POWER", "GROUND")}
    result.add(set(supplies) == {"VDD", "VSS"}, "lef/supply",
               ", ".join(f"{name} {len(pins[name])} shapes on {'/'.join(sorted(layers))}"
                         for name, layers in sorted(supplies.items())) or "no supply pins")

    # reserved metal5 tracks: open in the abstract, and every metal5 shape of the layout under an obstruction
    db = odb.dbDatabase.create()
    odb.read_db(db, str(views / f"{level}.odb"))
    block = db.getChip().getBlock()
    metal5 = db.getTech().findLayer("Metal5")
    dbu = block.getDbUnitsPerMicron()
    pitch = RESERVED_EVERY * metal5.getPitchY() / dbu
    clear = (metal5.getWidth() // 2 + metal5.getSpacing()) / dbu
    rects = sorted(obstructions.get("Metal5", []), key=lambda rect: rect[2])
    covering = [rect for rect in rects if rect[1] > x0 + 1e-3 or rect[3] < x1 - 1e-3]
    blocked = []
    tracks = int(round((y1 - y0) / pitch)) + 1
    closed = set()
    for _, left, bottom, right, top in rects:
        track = math.floor((bottom - y0) / pitch + 1e-9) * pitch + y0
        if bottom < track + clear - 1e-4 or top > track + pitch - clear + 1e-4:
            blocked.append(f"{bottom:.3f} to {top:.3f}")
            closed |= {index for index in range(tracks)
                       if bottom < y0 + index * pitch + clear - 1e-4 and top > y0 + index * pitch - clear + 1e-4}
    rule_widths = {rect[0] for rect in rects}
    result.add(bool(rects) and not blocked and not covering, "lef/reserved_tracks",
               f"{len(rects)} Metal5 obstructions leave {tracks - len(closed) if rects else 0} of {tracks} reserved "
               f"tracks open, {clear:.2f} um each side of the centre, design rule width {sorted(rule_widths)}"
               + (f"; {len(blocked)} obstructions cover a track band, first {blocked[:3]}" if blocked else "")
               + (f"; {len(covering)} do not span the die" if covering else ""))
    from handoff_lef import metal5_shapes

    bottoms = [rect[2] for rect in rects]
    uncovered = []
    shapes = 0
    for name, low, high in metal5_shapes(block):
        shapes += 1
        low, high = low / dbu, high / dbu
        index = bisect.bisect_right(bottoms, low + 1e-6) - 1
        if index < 0 or rects[index][4] < high - 1e-6:
            uncovered.append(f"{name} {low:.3f} to {high:.3f}")
    result.add(shapes > 0 and not uncovered, "lef/metal5_covered",
               f"{shapes - len(uncovered)} of {shapes} Metal5 shapes of the layout lie under an obstruction"
               + (f", first outside {uncovered[:3]}" if uncovered else ""))
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        full = [rect for rect in obstructions.get(layer, [])
                if rect[1:] == (x0, y0, x1, y1) or all(abs(a - b) < 1e-3 for a, b in zip(rect[1:], (x0, y0, x1, y1)))]
        result.add(bool(full), f"lef/{layer}", "one obstruction over the die" if full else "no obstruction over the die")


def check_pins(level, views, result):
    rows = read_pins(views / f"{level}.pins")
    ports = verilog_ports(views / f"{level}.v", level)
    missing = sorted(set(ports) - {row["port"] for row in rows})
    unknown = sorted({row["port"] for row in rows} - set(ports))
    result.add(not missing and not unknown, "pins/ports",
               f"{len(rows)} pins for {len(ports)} netlist ports" + (f", missing {missing[:4]}" if missing else "")
               + (f", not in the netlist {unknown[:4]}" if unknown else ""))
    overlaps = []
    counts = {}
    for edge in ("west", "north", "east", "south"):
        along = [row for row in rows if row["edge"] == edge]
        counts[edge] = len(along)
        for first, second in zip(along, along[1:]):
            if second["position"] - second["width"] / 2 < first["position"] + first["width"] / 2 or \
                    second["index"] != first["index"] + 1:
                overlaps.append(f"{first['port']} {second['port']}")
    result.add(not overlaps, "pins/order", ", ".join(f"{edge} {count}" for edge, count in counts.items())
               + (f", out of order or overlapping {overlaps[:3]}" if overlaps else ""))


def check_netlist(level, views, result):
    plain = verilog_instances(views / f"{level}.v")
    powered = verilog_instances(views / f"{level}.pg.v")
    same = sorted(name for _, name, _ in plain) == sorted(name for _, name, _ in powered)
    ports = verilog_ports(views / f"{level}.pg.v", level)
    supplies = [name for name in ("VDD", "VSS") if name in ports]
    result.add(same and supplies == ["VDD", "VSS"] and len(plain) > 0, "netlist/supply_pins",
               f"{len(plain)} instances in both netlists, supply ports {supplies}"
               + ("" if same else ", the instance lists differ"))
    unpowered = [name for _, name, body in powered if not re.search(r"\.(VDD|\\VDD!)\s*\(", body)]
    result.add(not unpowered, "netlist/connected",
               f"{len(powered) - len(unpowered)} of {len(powered)} instances joined to VDD in {level}.pg.v"
               + (f", first without {unpowered[:3]}" if unpowered else ""))


def block_libraries(views, level, corner, partition):
    libs = []
    netlist = (views / f"{level}.v").read_text()
    for memory in sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", netlist))):
        libs.append(f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{memory}_{MEMORY_CORNERS[corner]}.lib")
    if partition is not None:
        libs += [str(path) for path in sorted(partition.glob(f"*_{corner}.lib"))]
    return libs


def check_parasitics(level, views, result, work, partition):
    summary = work / "parasitics.txt"
    run(["sta", "-no_init", "-exit", "flow/handoff_readback.tcl"], work / "parasitics.log",
             {"LEVEL": level, "STEP": "parasitics", "NETLIST": str(views / f"{level}.v"),
              "SPEF": str(views / f"{level}.nominal.spef"), "OUT": str(summary),
              "LIBS": " ".join(block_libraries(views, level, "slow", partition))})
    figures = {}
    loaded = []
    unloaded = 0
    for line in summary.read_text().splitlines():
        words = line.split()
        if words[0] == "unannotated":
            if int(words[2]):
                loaded.append(words[1])
            else:
                unloaded += 1
        else:
            figures[words[0]] = words[1]
    annotation = (work / "parasitics.txt.annotation").read_text()
    unannotated = re.search(r"Found (\d+) unannotated drivers", annotation)
    partial = re.search(r"Found (\d+) partially unannotated drivers", annotation)
    if unannotated is None or partial is None or "instances" not in figures:
        result.add(False, "parasitics/annotation", f"no annotation summary in {work / 'parasitics.txt.annotation'}")
        return
    if int(unannotated.group(1)) != len(loaded) + unloaded:
        result.add(False, "parasitics/annotation", f"{unannotated.group(1)} unannotated drivers, "
                   f"{len(loaded) + unloaded} traced to their nets")
        return
    spef_nets = sum(1 for line in open(views / f"{level}.nominal.spef") if line.startswith("*D_NET"))
    # a driver whose net has no load has no wire, so the extraction leaves it out
    result.add(not loaded and int(partial.group(1)) == 0, "parasitics/annotation",
               f"{spef_nets} nets in the SPEF on {figures['instances']} instances and {figures['nets']} nets of the "
               f"netlist; {unloaded} drivers without a load unannotated, {len(loaded)} with loads, "
               f"{partial.group(1)} partially" + (f", first {loaded[:3]}" if loaded else ""))


def check_gds(level, views, result, work, partition):
    script = work / "gds.py"
    script.write_text(
        "import sys, klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.read(sys.argv[1])\n"
        "tops = [cell.name for cell in layout.top_cells()]\n"
        "print('tops', ' '.join(tops))\n"
        "print('dbu', layout.dbu)\n"
        "for cell in layout.each_cell():\n"
        "    box = cell.bbox()\n"
        "    print('cell', cell.name, box.width() * layout.dbu, box.height() * layout.dbu, cell.child_instances())\n")
    text = run([os.environ.get("PYTHON_EXE", "python3"), str(script), str(views / f"{level}.gds")], work / "gds.log")
    cells = {}
    tops = []
    for line in text.splitlines():
        words = line.split()
        if words[0] == "tops":
            tops = words[1:]
        elif words[0] == "cell":
            cells[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
    x0, y0, x1, y1 = die_of(views / f"{level}.def")
    masters = def_masters(views / f"{level}.def")
    absent = sorted(master for master in masters if master not in cells)
    empty = sorted(master for master in masters if master in cells and cells[master][0] * cells[master][1] == 0)
    result.add(tops == [level], "gds/top_cell", f"top cells {tops}, {len(cells)} cells in all")
    width, height, children = cells.get(level, (0, 0, 0))
    result.add(width >= x1 - x0 - 1e-3 and height >= y1 - y0 - 1e-3, "gds/outline",
               f"{level} {width:.3f} x {height:.3f} um with {children} instances, die {x1 - x0:.3f} x {y1 - y0:.3f}")
    result.add(not absent and not empty, "gds/masters",
               f"{len(masters)} masters of the DEF present with shapes"
               + (f", missing {absent[:4]}" if absent else "") + (f", empty {empty[:4]}" if empty else ""))
    if partition is not None:
        for lef in sorted(partition.glob("*.lef")):
            name = lef.stem
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
            merged = cells.get(name)
            result.add(bool(size and merged and merged[2] > 0 and abs(merged[0] - float(size.group(1))) < 0.5
                            and abs(merged[1] - float(size.group(2))) < 0.5), f"gds/{name}",
                       f"merged cell {merged} against the LEF size {size.groups() if size else None}")


def liberty_figures(path):
    """Cell name, pin names and the largest clock-to-output delay of a timing model."""
    text = path.read_text()
    cell = re.search(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
    pins = re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    worst = 0.0
    for group in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)(?=timing\s*\(|\bpin\s*\(|$)", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", group.group(1), re.S):
            values = re.search(r"values\s*\(([^)]*)\)", table.group(1))
            if values:
                worst = max([worst] + [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                                             values.group(1))])
    return (cell.group(1) if cell else None), pins, worst


def check_liberty(level, views, result):
    # the model lists the supply ports as plain inputs
    ports = set(verilog_ports(views / f"{level}.pg.v", level))
    worst = {}
    for corner in CORNERS:
        cell, pins, worst[corner] = liberty_figures(views / f"{level}_{corner}.lib")
        extra = sorted(set(pins) - ports)
        missing = sorted(ports - set(pins))
        result.add(cell == level and not missing and not extra and worst[corner] > 0, f"liberty/{corner}",
                   f"cell {cell}, {len(pins)} pins, largest clock-to-output {worst[corner]:.3f} ns"
                   + (f", missing {missing[:3]}" if missing else "") + (f", extra {extra[:3]}" if extra else ""))
    # a fast view written with the slow corner loaded keeps the slow clock-to-output
    ordered = 0 < worst["fast"] < 0.9 * worst["typ"] and worst["typ"] < 0.9 * worst["slow"]
    result.add(ordered, "liberty/corners", "largest clock-to-output slow {slow:.3f}, typ {typ:.3f}, fast {fast:.3f} "
               "ns, each at least 10% under the one before".format(**worst))


def slacks(level, views, work, corner, sdc, libs_folder, tag):
    environment = {"LEVEL": level, "DATABASE": str(views / f"{level}.odb"), "SPEF": str(views / f"{level}.nominal.spef"),
                   "CORNER": corner, "SDC": str(sdc), "REPORT": "1"}
    if libs_folder is not None:
        environment["BLOCK_LIBS"] = str(libs_folder)
    text = openroad("flow/handoff_timing.tcl", work / f"timing_{tag}_{corner}.log", environment)
    found = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["SLACK"]:
            found[(words[2], words[3])] = float(words[4])
    if not found:
        raise RuntimeError(f"no slack in {work / f'timing_{tag}_{corner}.log'}")
    return found


def compare(result, name, reference, other, checks):
    reference = {key: value for key, value in reference.items() if key[0] in checks}
    other = {key: value for key, value in other.items() if key[0] in checks}
    worst = max((abs(reference[key] - other[key]) for key in reference if key in other), default=math.inf)
    same = set(reference) == set(other) and worst <= SLACK_TOLERANCE_NS
    text = ", ".join(f"{check} {clock} {reference[(check, clock)]:+.3f}/{other.get((check, clock), math.nan):+.3f}"
                     for check, clock in sorted(reference))
    result.add(same, name, f"{text} ns" + ("" if same else f", keys {sorted(set(reference) ^ set(other))}"))


def check_sdc(level, views, result, work, partition, modes):
    for mode in modes:
        standalone = views / f"{level}.{mode}.sdc"
        text = standalone.read_text()
        helpers = [word for word in HELPER_WORDS if word in text]
        sources = re.findall(r"^\s*source\b.*$", text, re.M)
        result.add(not helpers and not sources, f"sdc/{mode}/standalone",
                   f"{len(text.splitlines())} lines, no helper call and no source"
                   if not helpers and not sources else f"still calls {helpers} {sources[:2]}")
        for corner, checks in (("slow", ("setup", "hold")), ("fast", ("hold",))):
            original = slacks(level, views, work, corner, f"constraints/{level}.{mode}.sdc", partition, f"{mode}_mode")
            written = slacks(level, views, work, corner, standalone, partition, f"{mode}_standalone")
            compare(result, f"sdc/{mode}/{corner}", original, written, checks)


def check_blocks(level, views, result, work, partition, reference):
    """The level timed through the hand-off's partition model and through the views it was routed with."""
    for corner, checks in (("slow", ("setup", "hold")), ("fast", ("hold",))):
        routed = slacks(level, views, work, corner, f"constraints/{level}.func.sdc", reference, "routed_views")
        handed = slacks(level, views, work, corner, f"constraints/{level}.func.sdc", partition, "handoff_views")
        compare(result, f"blocks/{corner}", routed, handed, checks)


def port_group(port):
    if port.startswith("cfg_"):
        return "north cfg_*"
    found = re.match(r"(pon\d)_", port)
    if found:
        return f"south {found.group(1)}_*"
    if port.startswith("scan_"):
        return "west scan_*"
    return port


def check_clocks(level, views, result):
    """Clock arrival at the registers behind each data port, from the flat session of both levels."""
    for corner in ("slow", "fast"):
        rows = [line.split("\t") for line in (views / f"{level}.clocks_{corner}.tsv").read_text().splitlines()
                if not line.startswith("#")]
        lost = sorted(row[0] for row in rows if row[1] == "-")
        groups = {}
        for port, clock, pin, arrival in (row for row in rows if row[1] != "-"):
            groups.setdefault((clock, port_group(port)), {})[pin] = float(arrival)
        ports = {row[0] for row in rows}
        result.add(bool(rows) and not lost, f"clocks/{corner}",
                   f"{len(ports) - len(lost)} of {len(ports)} data ports reach a register"
                   + (f", none behind {lost[:4]}" if lost else ""))
        for (clock, group), arrivals in sorted(groups.items()):
            values = sorted(arrivals.values())
            print(f"INFO  clocks/{corner:<17} {clock} {group}: {len(values)} registers, arrival {values[0]:.3f} to "
                  f"{values[-1]:.3f} ns, mean {sum(values) / len(values):.3f}, spread {values[-1] - values[0]:.3f}")


def check_rules(level, views, result):
    text = (views / f"{level}.rules.txt").read_text()
    verdict = re.search(r"^rules: (PASS|FAIL), violations (\d+) (\d+) (\d+), trunk share ([\d.]+)%", text, re.M)
    result.add(verdict is not None, "rules/report",
               f"{verdict.group(1)}, violations {verdict.group(2)} {verdict.group(3)} {verdict.group(4)}, trunk share "
               f"{verdict.group(5)}%" if verdict else "the report has no judged verdict line")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip())
    parser.add_argument("level")
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--partition", type=pathlib.Path)
    parser.add_argument("--reference-libs", type=pathlib.Path)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--only", default="files,lef,pins,netlist,parasitics,gds,liberty,sdc,rules")
    arguments = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__] + sys.argv[1:])
    level, views = arguments.level, arguments.views
    work = views / "readback"
    work.mkdir(parents=True, exist_ok=True)
    sections = arguments.only.split(",")
    expected = [f"{level}.{suffix}" for suffix in ("odb", "def", "gds", "lef", "v", "pg.v", "nominal.spef", "pins",
                                                   "rules.txt")]
    expected += [f"{level}_{corner}.lib" for corner in CORNERS] + [f"{level}.{mode}.sdc" for mode in MODES]
    result = Result()
    if os.environ.get("VARIANT"):
        print(f"INFO  {'setting':<24} BINS={os.environ.get('BINS', '?')}, {level}{os.environ['VARIANT']}, views in {views}")
    if "files" in sections:
        check_files(level, views, result, expected)
    steps = {"lef": lambda: check_lef(level, views, result, work),
             "pins": lambda: check_pins(level, views, result),
             "netlist": lambda: check_netlist(level, views, result),
             "parasitics": lambda: check_parasitics(level, views, result, work, arguments.partition),
             "gds": lambda: check_gds(level, views, result, work, arguments.partition),
             "liberty": lambda: check_liberty(level, views, result),
             "sdc": lambda: check_sdc(level, views, result, work, arguments.partition, arguments.modes.split(",")),
             "blocks": lambda: check_blocks(level, views, result, work, arguments.partition, arguments.reference_libs),
             "clocks": lambda: check_clocks(level, views, result),
             "rules": lambda: check_rules(level, views, result)}
    for section in sections:
        if section == "files":
            continue
        if section not in steps:
            result.add(False, section, "no such section")
            continue
        if section == "blocks" and arguments.reference_libs is None:
            result.add(False, "blocks", "a level with hardened blocks needs --reference-libs")
            continue
        try:
            steps[section]()
        except (RuntimeError, OSError, ValueError, KeyError) as error:
            result.add(False, section, f"can't be read back: {error}")
    failed = result.rows.count(False)
    print(f"handoff {level}: {result.rows.count(True)} passed, {failed} failed")
    sys.exit(1 if failed or not result.rows else 0)


if __name__ == "__main__":
    main()
