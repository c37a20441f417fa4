#!/usr/bin/env python3
"""Abstract LEF of a level for the chip, with the reserved Metal5 tracks open.

usage: handoff_lef.py DATABASE ABSTRACT_LEF OUT_LEF [PARTITION_LEF]
"""

import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

RESERVED_EVERY = 4


class Refused(Exception):
    pass


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def metal5_shapes(block):
    """Layer-filtered boxes of the level's own wires, supply shapes, pins and memories on Metal5."""
    from rules import wire_shapes

    for net in block.getNets():
        for layer, box, _ in wire_shapes(net):
            if layer is not None and layer.getName() == "Metal5":
                yield net.getName(), box.yMin(), box.yMax()
        for swire in net.getSWires():
            for box in swire.getWires():
                for part in (box.getViaBoxes([]) if box.isVia() else [box]):
                    if part.getTechLayer() is not None and part.getTechLayer().getName() == "Metal5":
                        yield net.getName(), part.yMin(), part.yMax()
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal5":
                        yield f"pin {bterm.getName()}", box.yMin(), box.yMax()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or not master.getName().startswith("RM_"):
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
            yield inst.getName(), rect.yMin(), rect.yMax()


def supply_layer(block):
    """The one layer that carries the level's supply pins, and a check that it carries nothing else."""
    from rules import wire_shapes

    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                layers |= {box.getTechLayer().getName() for box in bpin.getBoxes()}
    if len(layers) != 1:
        raise Refused(f"supply pins on {sorted(layers) or 'no layer'}, expected one layer")
    layer = layers.pop()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(shape_layer is not None and shape_layer.getName() == layer for shape_layer, _, _ in wire_shapes(net)):
            raise Refused(f"signal net {net.getName()} is routed on the supply pin layer {layer}")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and any(box.getTechLayer() is not None and box.getTechLayer().getName() == layer
                                    for box in master.getObstructions()):
            raise Refused(f"{inst.getName()} ({master.getName()}) has obstructions on the supply pin layer {layer}")
    return layer


def partition_rects(text, name):
    """Metal5 obstruction rectangles of a partition LEF, in its own microns."""
    macro = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if macro is None:
        raise Refused(f"the partition LEF has no macro {name}")
    obs = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", macro.group(1), re.S)
    if obs is None:
        raise Refused(f"the partition LEF of {name} has no obstructions")
    layer = None
    rects = []
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "Metal5":
            rects.append(tuple(float(word) for word in words[1:5]))
    return rects


def build(database, abstract, out, partition_lef):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    metal5 = tech.findLayer("Metal5")
    if metal5.getDirection() != "HORIZONTAL":
        raise Refused(f"Metal5 runs {metal5.getDirection()}, the reserved tracks are horizontal")
    die = block.getDieArea()
    pitch = RESERVED_EVERY * metal5.getPitchY()
    # a chip wire of minimum width on a reserved track keeps minimum spacing to every obstruction
    clear = metal5.getWidth() // 2 + metal5.getSpacing()

    # the level's own shapes stay clear of every reserved track
    intruders = []
    for name, low, high in metal5_shapes(block):
        track = die.yMin() + round(((low + high) / 2 - die.yMin()) / pitch) * pitch
        for centre in (track - pitch, track, track + pitch):
            if low < centre + clear and high > centre - clear:
                intruders.append(f"{name} at y {microns(low, dbu)} to {microns(high, dbu)}")
                break
    if intruders:
        raise Refused(f"{len(intruders)} Metal5 shapes come nearer than {microns(clear, dbu)} um to a reserved "
                      f"track, first {intruders[:3]}")

    # hardened partitions: their tracks line up with the level's and their own LEF keeps them open
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName().startswith("RM_"):
            continue
        if partition_lef is None:
            raise Refused(f"{inst.getName()} is a hardened {master.getName()}: name its LEF")
        origin_y = inst.getBBox().yMin()
        if (origin_y - die.yMin()) % pitch or inst.getOrient() not in ("R0", "MY"):
            raise Refused(f"{inst.getName()} at y {microns(origin_y, dbu)} {inst.getOrient()} does not keep the "
                          f"reserved tracks of the level")
        for x0, y0, x1, y1 in partition_rects(partition_lef.read_text(), master.getName()):
            low, high = round(y0 * dbu), round(y1 * dbu)
            track = low // pitch * pitch
            if low < track + clear or high > track + pitch - clear:
                raise Refused(f"the LEF of {master.getName()} covers a reserved track between y {y0} and {y1}")

    supply = supply_layer(block)

    # obstruction edit
    text = abstract.read_text()
    obs = re.search(r"\n(\s*)OBS\n(.*?)\n\s*END\n", text, re.S)
    if obs is None:
        raise Refused(f"{abstract} has no obstructions")
    entries = re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^\n]*;\n?)+)", obs.group(2) + "\n")
    full = f"RECT {microns(die.xMin(), dbu)} {microns(die.yMin(), dbu)} {microns(die.xMax(), dbu)} " \
           f"{microns(die.yMax(), dbu)} ;"
    layers = []
    strips = 0
    for layer, rects in entries:
        if " ".join(rects.split()) != " ".join(full.split()):
            raise Refused(f"{abstract}: {layer} is not one obstruction over the die")
        if layer == supply:
            continue
        if layer == "Metal5":
            lines = [f"    LAYER Metal5 DESIGNRULEWIDTH {microns(metal5.getWidth(), dbu)} ;"]
            track = die.yMin()
            while track < die.yMax():
                low, high = track + clear, min(track + pitch - clear, die.yMax())
                if high > low:
                    lines.append(f"     RECT {microns(die.xMin(), dbu)} {microns(low, dbu)} {microns(die.xMax(), dbu)} "
                                 f"{microns(high, dbu)} ;")
                    strips += 1
                track += pitch
            layers.append("\n".join(lines))
        else:
            layers.append(f"    LAYER {layer} ;\n     {full}")
    if "Metal5" not in [layer for layer, _ in entries]:
        raise Refused(f"{abstract} has no Metal5 obstruction")
    edited = text[:obs.start()] + f"\n{obs.group(1)}OBS\n" + "\n".join(layers) + f"\n{obs.group(1)}END\n" + \
        text[obs.end():]
    out.write_text(edited)
    print(f"lef {block.getName()}: Metal5 in {strips} strips, {strips + 1} reserved tracks open every "
          f"{microns(pitch, dbu)} um with {microns(clear, dbu)} um clear of the centre, {supply} left to the "
          f"supply pins")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip())
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__] + sys.argv[1:])
    database, abstract, out = (pathlib.Path(name) for name in sys.argv[1:4])
    partition_lef = pathlib.Path(sys.argv[4]) if len(sys.argv) == 5 else None
    for path in [database, abstract] + ([partition_lef] if partition_lef else []):
        if not path.is_file():
            print(f"lef: FAIL, no file {path}")
            sys.exit(1)
    try:
        build(database, abstract, out, partition_lef)
    except Refused as error:
        print(f"lef: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
