#!/usr/bin/env python3
"""Hold a placed database and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL DATABASE
"""

import fnmatch
import math
import os
import pathlib
import re
import subprocess
import sys

SITE = 0.48
TRACK = 0.42
LOCKUP_REACH = 50.0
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
}

# "Specification", section "Floorplan" (subsections "Top" and "Pins") and section "Scan"
TOP_LEVEL = "upstream_shaper"
TOP = {
    "outline": (6894.72, 1149.12),
    "aspect": 6.0,
    "partition_master": "port_scheduler",
    "partitions": {"u_port0": (60.00, "R0"), "u_port1": (1296.96, "R0"),
                   "u_port2": (4400.64, "MY"), "u_port3": (5637.60, "MY")},
    "partition_y": 30.24,
    "channels": [("u_port0", "u_port1"), ("u_port2", "u_port3")],
    "channel": 39.84,
    "channel_limit": 40.0,
    "north_channel": 120.96,
    "centre": (2494.08, 1906.56),
    "memory_master": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "memories": 2,
    "memory_orientation": "MX",
    "memory_gap": 40.32,
    # the partitions' 48% starting utilization, held as a ceiling for the top's own logic
    "centre_utilization": UTILIZATION_PCT,
    "pins": {
        "west": (["clk_core", "clk_pon", "rst_core_n", "rst_pon_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
                 16),
        "north": (["cfg_in_*", "cfg_out_*"], 70),
        "south": (["pon{port}_report_*", "pon{port}_grant_*"], 76),
        "centre": (["pon_frame_sync"], 1),
    },
    "chain_order": ["u_port3", "u_port2", "u_port1", "u_port0"],
    "chains": {"clk_core": 4, "clk_pon": 1},
    "lockup_latch": "sg13g2_dllrq_1",
    "settings": {"die_size": "6894.72 1149.12", "aspect_ratio": 6, "west_margin": 60.0, "partition_channel": 39.84,
                 "partition_south_gap": 30.24, "north_channel": 120.96, "group_memory_gap": 40.32,
                 "partition_master": "port_scheduler", "group_memory_master": "RM_IHPSG13_2P_256x32_c2_bm_bist",
                 "lockup_latch": "sg13g2_dllrq_1", "scan_chains": "clk_core 4 clk_pon 1"},
}
# the partition outline that the figures above are derived from
RELEASE_PARTITION = (1197.12, 997.92)
# figures that only the flow gives
TOP_FLOW = ["macro_halo", "block_halo_x", "block_halo_y", "north_pin_span", "centre_minimum",
            "horizontal_pin_layer", "vertical_pin_layer"]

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


def level_config(level):
    """The level's settings file: make's LEVEL_CONFIG for its own level, else the one that BINS selects."""
    if os.environ.get("LEVEL") == level and os.environ.get("LEVEL_CONFIG"):
        return pathlib.Path(os.environ["LEVEL_CONFIG"])
    bins = os.environ.get("BINS", "64")
    return pathlib.Path("flow") / level / ("config.tcl" if bins == "64" else f"bins{bins}.tcl")


def flow_settings(level, names):
    """Values of the level's flow settings, read by Tcl itself."""
    config = level_config(level)
    if not config.is_file():
        return None
    # the top's config names its views under the build folder
    build_root = os.environ.get("BUILD_ROOT", "build")
    script = f"set ::env(BUILD) {build_root}/{level}\nsource {config}\n" + "".join(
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


def outline(block, target, report):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    aspect = width / height
    report.check(abs(aspect - target) <= 0.02 * target, "outline/aspect",
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1",
                 f"{width:.2f} x {height:.2f} um is {aspect:.3f}:1, target {target}:1")
    report.check(on_grid(height, HEIGHT_STEP) and on_grid(width, SITE), "outline/grid",
                 f"height in {HEIGHT_STEP} um steps, width on the {SITE} um site grid",
                 f"{width:.2f} x {height:.2f} um is off the {HEIGHT_STEP} um height steps or the {SITE} um sites")
    instances = list(block.getInsts())
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    report.check(not unplaced, "placement/placed", f"{len(instances)} instances placed",
                 f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")


def routing(block, report):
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


def check_partition(level, block, report):
    targets = TARGETS[level]
    dbu = block.getDbUnitsPerMicron()
    microns = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()

    outline(block, targets["aspect"], report)
    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]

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

    routing(block, report)

    # scan chains
    check_chains(block, targets["chains"], report)

    # flow settings
    compare_settings(level, targets["settings"], report)


def compare_settings(level, targets, report):
    values = flow_settings(level, list(targets))
    config = level_config(level)
    if values is None:
        report.add("FAIL", "settings", f"no {config}")
        return
    for name, target in targets.items():
        if name not in values:
            report.add("FAIL", f"settings/{name}", f"not set in {config}")
            continue
        if isinstance(target, tuple):
            # any of the accepted values, an empty one leaving the figure to the flow
            good = " ".join(values[name].split()) in target
            if not values[name].strip():
                values[name] = "empty, so the flow derives it"
            target = " or ".join(value or "empty" for value in target)
        elif isinstance(target, str):
            good = values[name].split() == target.split()
        else:
            try:
                good = abs(float(values[name]) - float(target)) < 1e-9
            except ValueError:
                good = False
        report.check(good, f"settings/{name}", f"{values[name]}", f"{values[name]}, target {target}")


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def derive_top(width, height):
    """The top's outline, partition origins, north channel and centre region from a partition outline,
    as "Specification", section "Floorplan", subsection "Top" derives them."""
    margin, channel, south_gap = TOP["settings"]["west_margin"], TOP["channel"], TOP["partition_y"]
    steps = (height + south_gap + TOP["north_channel"]) / HEIGHT_STEP
    top_height = round(math.ceil(steps - 1e-6) * HEIGHT_STEP, 2)
    top_width = round(TOP["aspect"] * top_height, 2)
    second = margin + width + channel
    third = top_width - margin - 2 * width - channel
    return {"outline": (top_width, top_height),
            "partitions": {"u_port0": (margin, "R0"), "u_port1": (round(second, 2), "R0"),
                           "u_port2": (round(third, 2), "MY"), "u_port3": (round(third + width + channel, 2), "MY")},
            "north_channel": round(top_height - south_gap - height, 2),
            "centre": (round(second + width, 2), round(third - second - width, 2))}


def top_targets(report):
    """The specification's figures of the top, or with a derivative's settings the figures that the same
    derivation gives from the partition outline that those settings hold."""
    if not os.environ.get("VARIANT"):
        return TOP
    release = derive_top(*RELEASE_PARTITION)
    if any(release[name] != TOP[name] for name in release):
        report.add("FAIL", "outline/derivation", f"the release's partition {RELEASE_PARTITION[0]:.2f} x "
                   f"{RELEASE_PARTITION[1]:.2f} um gives {release}, not the specification's figures")
        return None
    config = level_config(TOP["partition_master"])
    values = flow_settings(TOP["partition_master"], ["die_size"])
    if values is None:
        report.add("FAIL", "outline/derivation", f"no {config}, so the top's figures can't be derived")
        return None
    try:
        width, height = (float(value) for value in values.get("die_size", "").split())
    except ValueError:
        report.add("FAIL", "outline/derivation", f"die_size in {config} holds no partition outline, "
                   "so the top's figures can't be derived")
        return None
    targets = dict(TOP, **derive_top(width, height))
    top_width, top_height = targets["outline"]
    targets["settings"] = dict(TOP["settings"], die_size=("", f"{top_width:.2f} {top_height:.2f}"))
    origins = ", ".join(f"{x:.2f}" for x, _ in targets["partitions"].values())
    report.add("PASS", "outline/derivation",
               f"{top_width:.2f} x {top_height:.2f} um from the partition's {width:.2f} x {height:.2f} um ({config}), "
               f"partitions at x {origins}, centre at x {targets['centre'][0]:.2f}, {targets['centre'][1]:.2f} um wide; "
               f"the release's partition gives the specification's figures")
    return targets


def check_top(block, report):
    targets = top_targets(report)
    if targets is None:
        return
    dbu = block.getDbUnitsPerMicron()
    microns = lambda value: value / dbu
    near = lambda value, target, tolerance=0.005: abs(value - target) <= tolerance
    die = block.getDieArea()

    flow = flow_settings(TOP_LEVEL, TOP_FLOW) or {}
    missing = [name for name in TOP_FLOW if name not in flow]
    if missing:
        report.add("FAIL", "settings", f"{', '.join(missing)} not set in {level_config(TOP_LEVEL)}")
        return
    halo = float(flow["macro_halo"])
    block_halo = (float(flow["block_halo_x"]), float(flow["block_halo_y"]))

    # outline
    outline(block, targets["aspect"], report)
    width, height = microns(die.dx()), microns(die.dy())
    target_width, target_height = targets["outline"]
    report.check(near(width, target_width) and near(height, target_height), "outline/size",
                 f"{width:.2f} x {height:.2f} um",
                 f"{width:.2f} x {height:.2f} um, target {target_width:.2f} x {target_height:.2f}")
    instances = list(block.getInsts())
    blocks = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock() and inst.isPlaced()]

    # partitions
    partitions = {}
    for name, (x_target, orientation) in targets["partitions"].items():
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != targets["partition_master"]:
            report.add("FAIL", f"partition/{name}", f"no {targets['partition_master']} instance {name}")
            continue
        partitions[name] = inst
        box = inst.getBBox()
        x, y = microns(box.xMin()), microns(box.yMin())
        report.check(near(x, x_target) and near(y, targets["partition_y"]) and inst.getOrient() == orientation,
                     f"partition/{name}", f"({x:.2f}, {y:.2f}) {inst.getOrient()}",
                     f"({x:.2f}, {y:.2f}) {inst.getOrient()}, target ({x_target:.2f}, {targets['partition_y']:.2f}) {orientation}")
    if len(partitions) != len(targets["partitions"]):
        return
    boxes = {name: inst.getBBox() for name, inst in partitions.items()}

    # channels
    for west, east in targets["channels"]:
        gap = microns(boxes[east].xMin() - boxes[west].xMax())
        good = near(gap, targets["channel"]) and gap <= targets["channel_limit"]
        pair = f"{west}-{east[-1]}"
        report.check(good, f"channel/{pair}", f"{gap:.2f} um plain channel",
                     f"{gap:.2f} um plain channel, target {targets['channel']:.2f} and at most {targets['channel_limit']:.0f}")
        x1, x2 = boxes[west].xMax(), boxes[east].xMin()
        y1, y2 = min(boxes[west].yMin(), boxes[east].yMin()), max(boxes[west].yMax(), boxes[east].yMax())
        covered = any(blockage.getBBox().xMin() <= x1 and blockage.getBBox().xMax() >= x2
                      and blockage.getBBox().yMin() <= y1 and blockage.getBBox().yMax() >= y2
                      for blockage in block.getBlockages())
        inside = [cell.getName() for cell in cells if overlaps(cell.getBBox(), x1, y1, x2, y2)]
        report.check(covered and not inside, f"keepout/channel/{pair}",
                     f"a placement blockage fills the channel, no cell in it",
                     f"{'a' if covered else 'no'} placement blockage over the channel, {len(inside)} cells in it, "
                     f"first {inside[:3]}")
    north = height - max(microns(box.yMax()) for box in boxes.values())
    report.check(near(north, targets["north_channel"]), "channel/north", f"{north:.2f} um above the partitions",
                 f"{north:.2f} um above the partitions, target {targets['north_channel']:.2f}")
    centre_west, centre_east = boxes["u_port1"].xMax(), boxes["u_port2"].xMin()
    centre_width = microns(centre_east - centre_west)
    west_target, width_target = targets["centre"]
    minimum = float(flow["centre_minimum"])
    good = near(microns(centre_west), west_target) and near(centre_width, width_target) and centre_width >= minimum
    report.check(good, "centre/region", f"x {microns(centre_west):.2f} um, {centre_width:.2f} um wide",
                 f"x {microns(centre_west):.2f} um, {centre_width:.2f} um wide, target x {west_target:.2f}, "
                 f"{width_target:.2f} wide and at least {minimum:.0f}")
    centre_middle = (centre_west + centre_east) / 2

    # keep-outs: rows end short of every block
    margin_x, margin_y = round(block_halo[0] * dbu), round(block_halo[1] * dbu)
    intruders = []
    for inst in blocks:
        box = inst.getBBox()
        for cell in cells:
            if overlaps(cell.getBBox(), box.xMin() - margin_x, box.yMin() - margin_y,
                        box.xMax() + margin_x, box.yMax() + margin_y):
                intruders.append(f"{cell.getName()} by {inst.getName()}")
    report.check(not intruders, "keepout/blocks",
                 f"no cell within {block_halo[0]:.2f} um in x or {block_halo[1]:.2f} um in y of {len(blocks)} blocks",
                 f"{len(intruders)} cells within {block_halo[0]:.2f} x {block_halo[1]:.2f} um of a block, first {intruders[:3]}")

    # group memories
    memories = sorted((inst for inst in blocks if inst.getMaster().getName() == targets["memory_master"]),
                      key=lambda inst: inst.getBBox().xMin())
    if len(memories) != targets["memories"]:
        report.add("FAIL", "macro/group_memories",
                   f"{len(memories)} instances of {targets['memory_master']}, {targets['memories']} expected")
        memories = []
    for inst in memories:
        role = (inst.getName().split(".")[-2] if "." in inst.getName() else inst.getName()).removeprefix("u_")
        box = inst.getBBox()
        x, y = microns(box.xMin()), microns(box.yMin())
        orientation = targets["memory_orientation"]
        report.check(inst.getOrient() == orientation, f"macro/{role}/orientation",
                     f"{inst.getOrient()}, pins facing north", f"{inst.getOrient()}, target {orientation}")
        good = on_grid(x, SITE) and on_grid(y, TRACK) and near(y, targets["partition_y"]) \
            and centre_west <= box.xMin() and box.xMax() <= centre_east
        report.check(good, f"macro/{role}/site", f"({x:.2f}, {y:.2f}) at the south of the centre region, on the grid",
                     f"({x:.2f}, {y:.2f}), target y {targets['partition_y']:.2f} inside the centre region "
                     f"x {microns(centre_west):.2f} to {microns(centre_east):.2f}, on the {SITE} um sites and {TRACK} um tracks")
    if memories:
        first, last = memories[0].getBBox(), memories[-1].getBBox()
        gap = microns(last.xMin() - first.xMax())
        offset = microns((first.xMin() + last.xMax()) / 2 - centre_middle)
        # the flow snaps the second memory to the site grid
        report.check(near(gap, targets["memory_gap"], SITE) and abs(offset) <= SITE, "macro/group_memories/pair",
                     f"{gap:.2f} um apart, {offset:+.2f} um from the centre region's middle",
                     f"{gap:.2f} um apart, {offset:+.2f} um from the centre region's middle, "
                     f"target {targets['memory_gap']:.2f} um apart and centred, each within one site")

    # halos on the memory sides that face the centre region, the south side being the south gap's rows
    margin = round(halo * dbu)
    uncovered, intruders = [], []
    for inst in memories:
        box = inst.getBBox()
        x1, y1, x2, y2 = box.xMin() - margin, box.yMin(), box.xMax() + margin, box.yMax() + margin
        if not any(blockage.getBBox().xMin() <= x1 and blockage.getBBox().xMax() >= x2
                   and blockage.getBBox().yMin() <= y1 and blockage.getBBox().yMax() >= y2
                   for blockage in block.getBlockages()):
            uncovered.append(inst.getName())
        intruders += [f"{cell.getName()} by {inst.getName()}" for cell in cells
                      if overlaps(cell.getBBox(), x1, y1, x2, y2)]
    report.check(memories and not uncovered and not intruders, "keepout/halo",
                 f"placement blockages over the {halo} um west, north and east halos of {len(memories)} memories, no cell inside",
                 f"{len(uncovered)} memories without a blockage over their {halo} um halos {uncovered[:2]}, "
                 f"{len(intruders)} cells inside, first {intruders[:3]}")

    # centre region utilization, counted in the rows left free by blocks and blockages
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    free = 0.0
    for row in block.getRows():
        box = row.getBBox()
        x1, x2 = max(box.xMin(), centre_west), min(box.xMax(), centre_east)
        if x2 <= x1:
            continue
        spans = sorted((max(other.xMin(), x1), min(other.xMax(), x2)) for other in blockages
                       if overlaps(other, x1, box.yMin(), x2, box.yMax()))
        blocked, reach = 0, x1
        for start, stop in spans:
            start = max(start, reach)
            if stop > start:
                blocked += stop - start
                reach = stop
        free += microns(x2 - x1 - blocked) * microns(box.dy())
    cell_area = sum(microns(cell.getMaster().getWidth()) * microns(cell.getMaster().getHeight()) for cell in cells
                    if cell.getMaster().getType() == "CORE"
                    and centre_west <= (cell.getBBox().xMin() + cell.getBBox().xMax()) / 2 < centre_east)
    limit = targets["centre_utilization"]
    if free <= 0:
        report.add("FAIL", "utilization/centre", "the centre region has no free rows")
    else:
        share = 100.0 * cell_area / free
        report.check(share <= limit, "utilization/centre",
                     f"{share:.1f}% of {free:.0f} um2 free rows in the centre region, at most {limit:.0f}",
                     f"{share:.1f}% of {free:.0f} um2 free rows in the centre region, at most {limit:.0f}")

    # pins: sides, spans and layers
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[bterm.getName()] = [(box, box.getTechLayer().getName())
                                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    unplaced = [name for name, shapes in pins.items() if not shapes]
    report.check(not unplaced, "pins/placed", f"{len(pins)} ports have pins",
                 f"{len(unplaced)} ports have no pin, first {unplaced[:3]}")
    north_span = float(flow["north_pin_span"]) * dbu
    partition_top = max(box.yMax() for box in boxes.values())
    horizontal, vertical = flow["horizontal_pin_layer"], flow["vertical_pin_layer"]
    # side, patterns, count, edge, span along the edge, layer
    sides = [("west", *targets["pins"]["west"], lambda box: box.xMin() == die.xMin(),
              (partition_top, die.yMax()), "y", horizontal, "beside the north channel"),
             ("north", *targets["pins"]["north"], lambda box: box.yMax() == die.yMax(),
              (centre_middle - north_span / 2, centre_middle + north_span / 2), "x", vertical, "in the stated span"),
             ("south/centre", *targets["pins"]["centre"], lambda box: box.yMin() == die.yMin(),
              (centre_west, centre_east), "x", vertical, "in the centre region")]
    patterns, count = targets["pins"]["south"]
    for port, name in enumerate(sorted(boxes)):
        sides.append((f"south/{name}", [pattern.format(port=port) for pattern in patterns], count,
                      lambda box: box.yMin() == die.yMin(), (boxes[name].xMin(), boxes[name].xMax()), "x", vertical,
                      f"in the span of {name}"))
    claimed = set()
    for side, patterns, count, edge, (low, high), axis, layer, where in sides:
        names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        claimed.update(names)
        wrong = []
        for name in names:
            for box, shape_layer in pins[name]:
                along = (box.yMin(), box.yMax()) if axis == "y" else (box.xMin(), box.xMax())
                if not (edge(box) and low <= along[0] and along[1] <= high and shape_layer == layer):
                    wrong.append(f"{name} ({microns(box.xMin()):.2f}, {microns(box.yMin()):.2f}) {shape_layer}")
        text = (f"{len(names)} port{'' if len(names) == 1 else 's'} on the {side.split('/')[0]} edge on {layer}, "
                f"{where}, {axis} {microns(low):.2f} to {microns(high):.2f} um")
        report.check(len(names) == count and not wrong, f"pins/{side}", text,
                     f"{text}, target {count}: {len(wrong)} off it, first {wrong[:2]}")
    loose = sorted(set(pins) - claimed)
    report.check(not loose, "pins/sides", "every port has a side", f"ports with no side in the plan: {loose[:5]}")

    routing(block, report)

    # scan chains
    check_top_chains(block, report)

    compare_settings(TOP_LEVEL, targets["settings"], report)


def driven_from(net, port):
    """Whether a net is driven from a port, through buffers."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^sg13g2_(buf|dlygate)", drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def top_chain_loads(net):
    """Scan elements that a chain net reaches through buffers: top flops, lockup latches,
    scan_en gates and partition scan inputs, each with the net it drives on."""
    found, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), "scan_out*")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            output = lambda name: inst.findITerm(name).getNet() if inst.findITerm(name) is not None else None
            if inst.getMaster().isBlock():
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("partition", inst, int(match.group(1)), output(f"scan_out[{match.group(1)}]")))
            elif pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", inst, None, output("Q")))
            elif pin == "D" and master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dly"):
                found.append(("latch", inst, None, output("Q")))
            elif master.startswith("sg13g2_and2") and pin in ("A", "B"):
                other = inst.findITerm("B" if pin == "A" else "A")
                if driven_from(other.getNet(), "scan_en"):
                    found.append(("gate", inst, None, output("X")))
            elif pin == "A" and re.match(r"^sg13g2_(buf|dlygate)", master):
                pending.append(output("X"))
    return found, ports


def check_top_chains(block, report):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    report.check(not plain, "scan/flops", f"{len(flops)} top flops, all scan flops",
                 f"{len(plain)} of {len(flops)} flops have no scan input, first {plain[:3]}")
    domains = [domain for domain, count in TOP["chains"].items() for _ in range(count)]
    order = TOP["chain_order"]

    # each chain: the top's own flops of its clock, then every partition's matching chain from east to west,
    # each partition behind an AND with scan_en and all but the first behind a lockup latch
    chains = []
    for index, domain in enumerate(domains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        elements, end, net = [], None, bterm.getNet() if bterm is not None else None
        while net is not None and len(elements) <= len(flops) + 4 * len(order):
            found, ports = top_chain_loads(net)
            if len(found) != 1:
                end = ports[0] if ports and not found else None
                break
            kind, inst, pin, net = found[0]
            elements.append((kind, inst, pin))
        chains.append((index, domain, elements, end))
    if not any(elements for _, _, elements, _ in chains):
        report.add("FAIL", "scan/chains", f"not stitched: no scan input of {len(chains)} reaches a flop or a partition")
        return

    count = {}
    covered = 0
    for index, domain, elements, end in chains:
        name = f"scan_in[{index}]"
        head = [inst for kind, inst, _ in elements if kind == "flop"]
        tail = elements[len(head):]
        covered += len(head)
        clocks = {clock_source(inst) for inst in head}
        visited = [inst.getName() for kind, inst, _ in tail if kind == "partition"]
        pins = {pin for kind, _, pin in tail if kind == "partition"}
        expected = []
        for position, partition in enumerate(order):
            expected += (["latch"] if position else []) + ["gate", partition]
        shape = [inst.getName() if kind == "partition" else kind for kind, inst, _ in tail]
        good = (clocks == {domain} and all(kind == "flop" for kind, _, _ in elements[:len(head)])
                and shape == expected and pins == {index} and end == f"scan_out[{index}]")
        text = (f"{len(head)} top flops on {', '.join(sorted(str(clock) for clock in clocks)) or 'no clock'}, "
                f"then {' '.join(visited) or 'no partition'} at scan_in[{', '.join(str(pin) for pin in sorted(pins))}], "
                f"out at {end}")
        report.check(good, f"scan/{name}", text,
                     f"{text}; target {domain} flops, then {' '.join(order)} at scan_in[{index}], out at scan_out[{index}]"
                     + ("" if shape == expected else f", found {' '.join(shape)}"))
        if len(clocks) == 1:
            count[domain] = count.get(domain, 0) + 1

        # lockup latches and scan_en gates
        # a latch takes the clock of the partition that it leaves and stands by that partition's scan output.
        # legalization moves it up to about 30 um among the scan gates and ties beside the pins
        faults = []
        dbu = block.getDbUnitsPerMicron()
        latches = [(position, inst) for position, (kind, inst, _) in enumerate(tail) if kind == "latch"]
        for position, latch in latches:
            leaving = next((inst for kind, inst, _ in reversed(tail[:position]) if kind == "partition"), None)
            clock = leaving.findITerm(domain) if leaving is not None else None
            source = leaving.findITerm(f"scan_out[{index}]") if leaving is not None else None
            data = latch.findITerm("D")
            if source is None or data is None or data.getNet() is None or data.getNet() != source.getNet():
                faults.append(f"{latch.getName()} does not take its bit from the scan output of the partition before it")
            else:
                pin = source.getBBox()
                x, y = latch.getLocation()
                distance = (abs(x - pin.xMin()) + abs(y - pin.yMax())) / dbu
                if distance > LOCKUP_REACH:
                    faults.append(f"{latch.getName()} stands {distance:.1f} um from {leaving.getName()}/scan_out[{index}]")
            gate = latch.findITerm("GATE_N")
            reset = latch.findITerm("RESET_B")
            drivers = [iterm.getInst().getMaster().getName() for iterm in reset.getNet().getITerms()
                       if iterm.isOutputSignal()] if reset is not None and reset.getNet() is not None else []
            if latch.getMaster().getName() != TOP["lockup_latch"]:
                faults.append(f"{latch.getName()} is {latch.getMaster().getName()}")
            if clock is None or gate is None or gate.getNet() is None or gate.getNet() != clock.getNet():
                faults.append(f"{latch.getName()} is not on the {domain} pin net of the partition it leaves")
            if not any(driver.startswith("sg13g2_tiehi") for driver in drivers):
                faults.append(f"{latch.getName()} reset is not tied high")
        gates = sum(kind == "gate" for kind, _, _ in tail)
        good = len(latches) == len(order) - 1 and gates == len(order) and not faults
        text = (f"{len(latches)} {TOP['lockup_latch']} lockup latches, each on the {domain} pin net of the "
                f"partition it leaves and within {LOCKUP_REACH:.0f} um of its scan output, reset tied high; "
                f"{gates} scan inputs through an AND with scan_en")
        report.check(good, f"scan/{name}/lockup", text,
                     f"{text}; target {len(order) - 1} latches and {len(order)} gates"
                     + (f", {len(faults)} faults, first {faults[:2]}" if faults else ""))
    report.check(count == TOP["chains"], "scan/chain_count", f"{count}", f"{count}, target {TOP['chains']}")
    report.check(covered == len(flops), "scan/coverage", f"{covered} of {len(flops)} top flops on a chain",
                 f"{covered} of {len(flops)} top flops on a chain")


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


def check(level, database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    if db.getChip() is None or db.getChip().getBlock() is None:
        report = Report()
        report.add("FAIL", "read", f"{database} holds no design")
        return report
    block = db.getChip().getBlock()
    report = Report()
    if os.environ.get("VARIANT"):
        print(f"setting     BINS={os.environ.get('BINS', '?')}, {level}{os.environ['VARIANT']}, settings "
              f"{level_config(level)}, {database}")
    if level == TOP_LEVEL:
        check_top(block, report)
    else:
        check_partition(level, block, report)
    return report


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in list(TARGETS) + [TOP_LEVEL]:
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
