#!/usr/bin/env python3
"""Hold a placed database and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL DATABASE
"""

import fnmatch
import os
import pathlib
import re
import subprocess
import sys

SITE = 0.48
TRACK = 0.42
HEIGHT_STEP = 15.12
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# The outline grows in 15.12 um steps, about 1.6 points of utilization each at 1.2:1,
# and repair buffers join the cells after the floorplan sized the core.
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE = 4.0

TARGETS = {
    "port_scheduler": {
        "aspect": 1.2,
        "halo": 20.0,
        "macros": {
            "flow_table": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "R0", "north-west"),
            "bin_table": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "MX", "south-west"),
            "next_table": ("RM_IHPSG13_1P_512x16_c2_bm_bist", "MX", "east of bin_table"),
        },
        "pins": {
            "north": ["clk_*", "rst_*", "test_mode", "scan_*", "cfg_req_*", "cfg_rsp_*", "shaper_req_*",
                      "shaper_rsp_*", "slot_strobe", "time_*"],
            "south": ["report_*", "grant_*"],
        },
        "chains": {"clk_core": 4, "clk_pon": 1},
        "settings": {"target_utilization": 0.48, "macro_halo": 20.0, "aspect_ratio": 1.2},
    },
    "upstream_shaper": {
        "aspect": 6.0,
        "halo": 20.16,
        "partitions": {"u_port0": (60.00, "R0"), "u_port1": (1296.96, "R0"),
                       "u_port2": (4400.64, "MY"), "u_port3": (5637.60, "MY")},
        "partition_y": 30.24,
        "pins": {
            "west": ["clk_*", "rst_*", "test_mode", "scan_*"],
            "north": ["cfg_*"],
            "south": ["pon*"],
        },
        "chains": {"clk_core": 4, "clk_pon": 1},
        "settings": {"aspect_ratio": 6, "partition_channel": 39.84, "partition_south_gap": 30.24},
    },
}

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


class Report:
    def __init__(self):
        self.rows = []

    def add(self, status, item, text):
        self.rows.append((status, item, text))
        print(f"{status:<11} {item:<30} {text}")

    def check(self, condition, item, good, bad):
        self.add("PASS" if condition else "FAIL", item, good if condition else bad)


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def flow_settings(level, names):
    """Values of the level's flow settings, read by Tcl itself."""
    config = pathlib.Path("flow") / level / "config.tcl"
    if not config.is_file():
        return None
    # the top's config names its views under the build folder
    script = f"set ::env(BUILD) build/{level}\nsource {config}\n" + "".join(
        f"if {{[info exists {name}]}} {{ puts \"{name}=[set {name}]\" }}\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value
    return values


def routing_setting():
    """The signal layer range that the flow's routing stage sets, if it has one."""
    found = []
    for script in sorted(pathlib.Path("flow").rglob("*.tcl")):
        for line in script.read_text().splitlines():
            match = re.search(r"set_routing_layers\b.*-signal\s+(\S+)", line)
            if match:
                found.append((str(script), match.group(1)))
    return found


def layer_range(text):
    first, _, last = text.partition("-")
    names = [first, last or first]
    if any(name not in SIGNAL_LAYERS for name in names):
        return None
    return SIGNAL_LAYERS[SIGNAL_LAYERS.index(names[0]):SIGNAL_LAYERS.index(names[1]) + 1]


def check(level, database):
    import odb

    targets = TARGETS[level]
    report = Report()
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    microns = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = microns(die.dx()), microns(die.dy())

    # outline
    aspect = width / height
    report.check(abs(aspect - targets["aspect"]) <= 0.02 * targets["aspect"], "outline/aspect",
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1",
                 f"{width:.2f} x {height:.2f} um is {aspect:.3f}:1, target {targets['aspect']}:1")
    report.check(on_grid(height, HEIGHT_STEP) and on_grid(width, SITE), "outline/grid",
                 f"height in {HEIGHT_STEP} um steps, width on the {SITE} um site grid",
                 f"{width:.2f} x {height:.2f} um is off the {HEIGHT_STEP} um height steps or the {SITE} um sites")

    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    report.check(not unplaced, "placement/placed", f"{len(instances)} instances placed",
                 f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")

    # utilization of the free core area
    rows_area = sum(microns(row.getBBox().dx()) * microns(row.getBBox().dy()) for row in block.getRows())
    cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                    for inst in cells if inst.getMaster().getType() == "CORE")
    if rows_area <= 0:
        report.add("FAIL", "utilization", "the database has no rows")
    else:
        utilization = 100.0 * cell_area / rows_area
        report.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE, "utilization",
                     f"{utilization:.1f}% of {rows_area:.0f} um2 free core area "
                     f"(target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f})",
                     f"{utilization:.1f}% of {rows_area:.0f} um2 free core area, "
                     f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")

    # macros: orientation, grid and site
    halo = targets["halo"]
    by_role = {}
    for role, (master, orientation, where) in targets.get("macros", {}).items():
        found = [inst for inst in macros if inst.getMaster().getName() == master]
        if len(found) != 1:
            report.add("FAIL", f"macro/{role}", f"{len(found)} instances of {master}, one expected")
            continue
        inst = found[0]
        by_role[role] = inst
        box = inst.getBBox()
        x, y = microns(box.xMin()), microns(box.yMin())
        report.check(inst.getOrient() == orientation, f"macro/{role}/orientation",
                     f"{inst.getOrient()}", f"{inst.getOrient()}, target {orientation}")
        report.check(on_grid(x, SITE) and on_grid(y, TRACK), f"macro/{role}/grid",
                     f"({x:.2f}, {y:.2f}) on the site and track grid",
                     f"({x:.2f}, {y:.2f}) is off the {SITE} um sites or the {TRACK} um tracks")
    if "flow_table" in by_role:
        box = by_role["flow_table"].getBBox()
        report.check(box.xMin() == core.xMin() and core.yMax() - box.yMax() < TRACK * dbu,
                     "macro/flow_table/site", "north-west corner of the core",
                     "not in the north-west corner of the core")
    if "bin_table" in by_role:
        box = by_role["bin_table"].getBBox()
        report.check(box.xMin() == core.xMin() and box.yMin() == core.yMin(), "macro/bin_table/site",
                     "south-west corner of the core", "not in the south-west corner of the core")
    if "bin_table" in by_role and "next_table" in by_role:
        bins, following = by_role["bin_table"].getBBox(), by_role["next_table"].getBBox()
        gap = microns(following.xMin() - bins.xMax())
        report.check(following.yMin() == core.yMin() and halo <= gap <= halo + SITE, "macro/next_table/site",
                     f"on the south edge, {gap:.2f} um east of the bin table",
                     f"{gap:.2f} um east of the bin table at y {microns(following.yMin()):.2f}, "
                     f"target {halo} um on the south edge")

    # partitions of the top
    for name, (x_target, orientation) in targets.get("partitions", {}).items():
        inst = block.findInst(name)
        if inst is None:
            report.add("FAIL", f"partition/{name}", "not in the database")
            continue
        box = inst.getBBox()
        x, y = microns(box.xMin()), microns(box.yMin())
        report.check(abs(x - x_target) < 0.005 and abs(y - targets["partition_y"]) < 0.005 and inst.getOrient() == orientation,
                     f"partition/{name}", f"({x:.2f}, {y:.2f}) {inst.getOrient()}",
                     f"({x:.2f}, {y:.2f}) {inst.getOrient()}, target ({x_target:.2f}, {targets['partition_y']:.2f}) {orientation}")

    # keep-outs: no cell inside a macro's halo
    intruders = []
    for inst in macros:
        box = inst.getBBox()
        margin = round(halo * dbu)
        x1, y1, x2, y2 = box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin
        for cell in cells:
            if not cell.isPlaced() or cell.getMaster().getType() != "CORE":
                continue
            other = cell.getBBox()
            if other.xMin() < x2 and x1 < other.xMax() and other.yMin() < y2 and y1 < other.yMax():
                intruders.append(f"{cell.getName()} by {inst.getName()}")
    report.check(not intruders, "keepout/halo", f"no cell within {halo} um of {len(macros)} macros",
                 f"{len(intruders)} cells inside a halo, first {intruders[:3]}")
    if by_role.keys() >= {"bin_table", "next_table"}:
        bins, following = by_role["bin_table"].getBBox(), by_role["next_table"].getBBox()
        covered = any(blockage.getBBox().xMin() <= bins.xMax() and blockage.getBBox().xMax() >= following.xMin()
                      for blockage in block.getBlockages())
        report.check(covered, "keepout/channel", "a placement blockage fills the channel between the southern memories",
                     "no placement blockage between the bin and next tables")

    # pins: sides, spans and layers
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(box, box.getTechLayer().getName()) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = shapes
    unplaced_pins = [name for name, shapes in pins.items() if not shapes]
    report.check(not unplaced_pins, "pins/placed", f"{len(pins)} ports have pins",
                 f"{len(unplaced_pins)} ports have no pin, first {unplaced_pins[:3]}")
    layers = sorted({layer for shapes in pins.values() for _, layer in shapes})
    report.check(set(layers) <= set(SIGNAL_LAYERS), "pins/layers", f"pins on {', '.join(layers)}",
                 f"pins on {', '.join(layers)}, beyond Metal1 to Metal5")
    span = {}
    if level == "port_scheduler":
        if "flow_table" in by_role:
            span["north"] = (by_role["flow_table"].getBBox().xMax(), die.xMax())
        if "next_table" in by_role:
            span["south"] = (by_role["next_table"].getBBox().xMax(), die.xMax())
    edges = {"north": lambda box: box.yMax() == die.yMax(), "south": lambda box: box.yMin() == die.yMin(),
             "west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax()}
    claimed = set()
    for side, patterns in targets["pins"].items():
        names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        claimed.update(names)
        wrong = []
        for name in names:
            for box, _ in pins[name]:
                inside = edges[side](box)
                if side in span:
                    inside = inside and span[side][0] <= box.xMin() and box.xMax() <= span[side][1]
                if not inside:
                    wrong.append(name)
        where = f"{side} edge" + (f", x {microns(span[side][0]):.1f} to {microns(span[side][1]):.1f} um" if side in span else "")
        report.check(names and not wrong, f"pins/{side}", f"{len(names)} ports on the {where}",
                     f"{len(wrong)} of {len(names)} ports off the {where}, first {wrong[:3]}")
    loose = sorted(set(pins) - claimed)
    report.check(not loose, "pins/sides", "every port has a side", f"ports with no side in the plan: {loose[:5]}")

    # signal layers
    # sign-off's routing check holds routed nets to Metal5, so here only the flow's setting is read
    routed = sum(1 for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    if routed:
        report.add("NOT CHECKED", "routing/wires", f"{routed} nets are routed; their layers are left to sign-off's routing check")
    settings = routing_setting()
    if not settings:
        report.add("NOT CHECKED", "routing/setting", "the flow has no set_routing_layers -signal yet")
    for script, value in settings:
        allowed = layer_range(value)
        report.check(allowed is not None, "routing/setting", f"{script} routes signals on {value}",
                     f"{script} routes signals on {value}, beyond Metal1 to Metal5")

    # scan chains
    check_chains(block, targets["chains"], report)

    # flow settings
    values = flow_settings(level, list(targets["settings"]))
    if values is None:
        report.add("FAIL", "settings", f"no flow/{level}/config.tcl")
    else:
        for name, target in targets["settings"].items():
            if name not in values:
                report.add("FAIL", f"settings/{name}", f"not set in flow/{level}/config.tcl")
                continue
            try:
                good = abs(float(values[name]) - float(target)) < 1e-9
            except ValueError:
                good = False
            report.check(good, f"settings/{name}", f"{values[name]}", f"{values[name]}, target {target}")
    return report


def clock_source(inst):
    """The port that clocks a register, traced back through buffers and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        if iterm is None:
            return None
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        iterm = driver.getInst().findITerm("CLK" if "lgcp" in master else "A")
    return None


def scan_loads(net):
    """Scan inputs and scan output ports that a net reaches through buffers."""
    targets, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), "scan_out*")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and SCAN_FLOP.match(master):
                targets.append((inst, "Q"))
            elif pin == "D" and master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dly"):
                targets.append((inst, "Q"))
            elif pin == "A" and re.match(r"^sg13g2_(buf|dlygate)", master):
                out = inst.findITerm("X")
                if out is not None and out.getNet() is not None:
                    pending.append(out.getNet())
    return targets, ports


def check_chains(block, expected, report):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    report.check(not plain, "scan/flops", f"{len(flops)} flops, all scan flops",
                 f"{len(plain)} of {len(flops)} flops have no scan input, first {plain[:3]}")

    # follow each chain from its scan input through SCD and Q, across buffers and lockup latches
    chains = {}
    for bterm in block.getBTerms():
        if not fnmatch.fnmatchcase(bterm.getName(), "scan_in*"):
            continue
        members = []
        net = bterm.getNet()
        end = None
        while net is not None and len(members) <= len(flops):
            targets, ports = scan_loads(net)
            if len(targets) != 1:
                end = ports[0] if ports and not targets else None
                break
            inst, output = targets[0]
            if SCAN_FLOP.match(inst.getMaster().getName()):
                members.append(inst)
            out = inst.findITerm(output)
            net = out.getNet() if out is not None else None
        chains[bterm.getName()] = (members, end)

    stitched = {name: chain for name, chain in chains.items() if chain[0]}
    if not stitched:
        report.add("FAIL", "scan/chains", f"not stitched: no scan input of {len(chains)} reaches a flop")
        return
    count = {}
    covered = 0
    for name, (members, end) in sorted(stitched.items()):
        domains = {clock_source(inst) for inst in members}
        covered += len(members)
        last = members[-1].getName()
        good = end is not None and len(domains) == 1 and ".first" not in last
        text = f"{len(members)} flops on {', '.join(sorted(str(d) for d in domains))}, out at {end}"
        if ".first" in last:
            text += f", ends on a synchronizer first stage {last}"
        report.check(good, f"scan/{name}", text, text)
        if len(domains) == 1:
            domain = next(iter(domains))
            count[domain] = count.get(domain, 0) + 1
    report.check(count == expected, "scan/chain_count", f"{count}", f"{count}, target {expected}")
    report.check(covered == len(flops), "scan/coverage", f"{covered} of {len(flops)} flops on a chain",
                 f"{covered} of {len(flops)} flops on a chain")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        sys.exit(__doc__.strip())
    level, database = sys.argv[1], pathlib.Path(sys.argv[2])
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__] + sys.argv[1:])
    if not database.is_file():
        print(f"FAIL check_floorplan: no file {database}")
        sys.exit(1)
    report = check(level, database)
    failed = sum(status == "FAIL" for status, _, _ in report.rows)
    passed = sum(status == "PASS" for status, _, _ in report.rows)
    unchecked = sum(status == "NOT CHECKED" for status, _, _ in report.rows)
    print(f"check_floorplan {level}: {passed} passed, {failed} failed, {unchecked} not checked")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
