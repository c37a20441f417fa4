#!/usr/bin/env python3
"""Check the product's three manufacturability rules on a routed database.

usage: rules.py DATABASE
"""

import collections
import os
import pathlib
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_pon")
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_SHARE_PCT = 90.0
PASSING = {"sg13g2_buf_": ("A", "X"), "sg13g2_inv_": ("A", "Y"), "sg13g2_slgcp_": ("CLK", "GCLK"),
           "sg13g2_lgcp_": ("CLK", "GCLK")}
PADDED = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
RESERVED_EVERY = 4
# hardened partitions are checked on their own database, and their abstract
# covers the whole block on Metal5
PARTITIONS = {"port_scheduler"}
LISTED = 10


class Unreadable(Exception):
    pass


def passing_pins(master):
    name = master.getName()
    return next((pins for prefix, pins in PASSING.items() if name.startswith(prefix)), None)


def clock_network(block):
    """Trunk and leaf nets of every clock port's network."""
    trunk, leaf, pending = [], [], []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise Unreadable(f"clock port {port} is missing or has no net")
        pending.append(bterm.getNet())
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        sinks = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.getType() == "CORE_ANTENNACELL":
                continue
            pins = passing_pins(master)
            if pins and iterm.getMTerm().getName() == pins[0]:
                output = iterm.getInst().findITerm(pins[1])
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                sinks += 1
        sinks += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        (leaf if sinks else trunk).append(net)
    return trunk, leaf


def wire_shapes(net):
    """Layer, box and centre-line length of each shape of a net's routed wire."""
    import odb

    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = (path.point.x(), path.point.y())
        while paths.getNextShape(shape):
            point = (shape.point.x(), shape.point.y())
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                for box in via.getBoxes():
                    placed = odb.Rect(box.xMin() + point[0], box.yMin() + point[1],
                                      box.xMax() + point[0], box.yMax() + point[1])
                    yield box.getTechLayer(), placed, 0
            else:
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                yield shape.layer, shape.shape.getBox(), length
            previous = point


def rule_trunk(trunk, leaf, dbu, report):
    if not trunk:
        raise Unreadable(f"no clock trunk nets: the clock ports reach {len(leaf)} nets, every one a leaf")
    unrouted = [net.getName() for net in trunk if net.getWire() is None]
    if unrouted:
        raise Unreadable(f"{len(unrouted)} of {len(trunk)} clock trunk nets have no routed wire, first {unrouted[:3]}")

    totals = collections.Counter()
    short = []
    for net in trunk:
        lengths = collections.Counter()
        for layer, _, length in wire_shapes(net):
            lengths[layer.getName()] += length
        totals.update(lengths)
        total = sum(lengths.values())
        upper = sum(lengths[layer] for layer in TRUNK_LAYERS)
        if total and 100.0 * upper < TRUNK_SHARE_PCT * total:
            short.append((100.0 * upper / total, -total / dbu, net.getName()))
    total = sum(totals.values())
    if not total:
        raise Unreadable("the clock trunk has no routed length")
    share = 100.0 * sum(totals[layer] for layer in TRUNK_LAYERS) / total

    report["trunk_nets"] = len(trunk)
    report["trunk_um"] = total / dbu
    report["trunk_share_pct"] = share
    report["layers"] = {layer: length / dbu for layer, length in sorted(totals.items())}
    report["rule1"] = sorted(short)
    return share


def rule_free_sites(block, report):
    """Padded cells whose row neighbour leaves no free site beside them.

    Fill and decap cells carry no signal pin and only the rails on Metal1,
    so a site under them counts as free. A row end counts as free too,
    since no cell can stand there."""
    rows = collections.defaultdict(list)
    blocks = []
    unplaced = []
    padded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        if master.isBlock():
            blocks.append(inst.getBBox())
            continue
        if master.isFiller():
            continue
        box = inst.getBBox()
        signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
        needs = bool(PADDED.match(master.getName())) or signals >= 5
        padded += needs
        rows[box.yMin()].append((box.xMin(), box.xMax(), needs, inst.getName()))
    if unplaced:
        raise Unreadable(f"{len(unplaced)} instances are not placed, first {unplaced[:3]}")
    site = None
    for row in block.getRows():
        site = row.getSite().getWidth()
        break
    if site is None:
        raise Unreadable("the database has no rows")

    crowded = []
    for y, cells in rows.items():
        cells.sort()
        for index, (left, right, needs, name) in enumerate(cells):
            if not needs:
                continue
            sides = []
            if index > 0 and left - cells[index - 1][1] < site:
                sides.append(f"west {cells[index - 1][3]}")
            if index + 1 < len(cells) and cells[index + 1][0] - right < site:
                sides.append(f"east {cells[index + 1][3]}")
            for box in blocks:
                if box.yMin() < y + 1 and y < box.yMax():
                    if left - site < box.xMax() <= left:
                        sides.append("west a block")
                    if right <= box.xMin() < right + site:
                        sides.append("east a block")
            if sides:
                crowded.append(f"{name} ({', '.join(sides)})")
    report["padded_cells"] = padded
    report["rule2"] = crowded


def rule_reserved_tracks(block, tech, clock_nets, report):
    metal5 = tech.findLayer("Metal5")
    if metal5 is None:
        raise Unreadable("the technology has no Metal5")
    if metal5.getDirection() != "HORIZONTAL":
        raise Unreadable(f"Metal5 runs {metal5.getDirection()}, the reserved tracks are horizontal")
    pitch = RESERVED_EVERY * metal5.getPitchY()
    half = metal5.getWidth() // 2
    origin = block.getDieArea().yMin()

    def on_track(box):
        track = origin + ((box.yMin() - half - origin) // pitch + 1) * pitch
        return track - half < box.yMax()

    hits = collections.Counter()
    first = {}

    def note(kind, name, box):
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal5" and on_track(box):
            hits[(kind, name)] += 1
            first.setdefault((kind, name), box.yMin())

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            kind = "power"
        elif net.getId() in clock_nets or net.getSigType() == "CLOCK":
            kind = "clock"
        else:
            kind = "signal"
        for layer, box, _ in wire_shapes(net):
            if layer is not None and layer.getName() == "Metal5" and on_track(box):
                hits[(kind, net.getName())] += 1
                first.setdefault((kind, net.getName()), box.yMin())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for part in box.getViaBoxes([]):
                        note(kind, net.getName(), part)
                else:
                    note(kind, net.getName(), box)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    note(kind, f"pin {bterm.getName()}", box)

    # memory geometry on Metal5, placed
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName() in PARTITIONS:
            continue
        transform = inst.getTransform()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is None or box.getTechLayer().getName() != "Metal5":
                continue
            rect = box.getBox()
            transform.apply(rect)
            track = origin + ((rect.yMin() - half - origin) // pitch + 1) * pitch
            if track - half < rect.yMax():
                hits[("macro", inst.getName())] += 1
                first.setdefault(("macro", inst.getName()), rect.yMin())

    report["reserved_tracks"] = (block.getDieArea().dy() // pitch) + 1
    report["reserved_pitch"] = pitch
    report["rule3"] = [(count, kind, name, first[(kind, name)]) for (kind, name), count in hits.items()]


def check(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{database} holds no design")
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    # each rule is judged even when another can't be, and any that can't fails the run
    report = {"rule1": [], "rule2": [], "rule3": []}
    problems = []
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    if not routed:
        problems.append(f"{database} is not routed: no net has a wire")
    trunk, leaf = clock_network(block)
    clock_nets = {net.getId() for net in trunk + leaf}
    share = None
    for rule, step in ((1, lambda: rule_trunk(trunk, leaf, dbu, report)),
                       (2, lambda: rule_free_sites(block, report)),
                       (3, lambda: rule_reserved_tracks(block, tech, clock_nets, report))):
        try:
            value = step()
        except Unreadable as error:
            problems.append(f"rule {rule} can't be judged: {error}")
            report[f"rule{rule}_unjudged"] = True
            continue
        if rule == 1:
            share = value

    def count(rule):
        if report.get(f"rule{rule}_unjudged"):
            return "-"
        if rule == 3:
            return str(sum(entry[0] for entry in report["rule3"]))
        return str(len(report[f"rule{rule}"]))

    print(f"rules {block.getName()} {database}")
    if os.environ.get("VARIANT"):
        print(f"setting BINS={os.environ.get('BINS', '?')}, {block.getName()}{os.environ['VARIANT']}")
    print(f"{'rule':<6} {'violations':>10}  figure")
    if share is None:
        print(f"{'1':<6} {'-':>10}  not judged")
    else:
        print(f"{'1':<6} {count(1):>10}  trunk share {share:.1f}% on Metal4 and Metal5 of {report['trunk_um']:.1f} um "
              f"in {report['trunk_nets']} trunk nets (at least {TRUNK_SHARE_PCT:.0f}% each)")
    if "padded_cells" in report:
        print(f"{'2':<6} {count(2):>10}  of {report['padded_cells']} flops, clock gates and cells "
              f"with five or more signal pins")
    else:
        print(f"{'2':<6} {'-':>10}  not judged")
    if "reserved_tracks" in report:
        print(f"{'3':<6} {count(3):>10}  Metal5 shapes of {len(report['rule3'])} nets, pins or memories on "
              f"{report['reserved_tracks']} reserved tracks every {report['reserved_pitch'] / dbu:.2f} um")
    else:
        print(f"{'3':<6} {'-':>10}  not judged")
    print()
    if "layers" in report:
        print("trunk length by layer")
        for layer, length in report["layers"].items():
            if length > 0:
                print(f"  {layer:<8} {length:10.1f} um")
    for share_pct, length, name in report["rule1"][:LISTED]:
        print(f"rule1 {name}: {share_pct:.1f}% of {-length:.1f} um on Metal4 and Metal5")
    for text in report["rule2"][:LISTED]:
        print(f"rule2 {text}")
    for shapes, kind, name, y in sorted(report["rule3"], reverse=True)[:LISTED]:
        print(f"rule3 {kind} {name}: {shapes} Metal5 shapes on a reserved track, first at y {y / dbu:.2f} um")

    for problem in problems:
        print(f"rules: {problem}")

    failed = bool(problems or report["rule1"] or report["rule2"] or report["rule3"]) or share < TRUNK_SHARE_PCT
    share_text = "not judged" if share is None else f"{share:.1f}%"
    print(f"rules: {'FAIL' if failed else 'PASS'}, violations {count(1)} {count(2)} {count(3)}, "
          f"trunk share {share_text}")
    return not failed


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    database = pathlib.Path(sys.argv[1])
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__] + sys.argv[1:])
    if not database.is_file():
        print(f"rules: FAIL, no file {database}")
        sys.exit(1)
    try:
        passed = check(database)
    except Unreadable as error:
        print(f"rules: FAIL, {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
