#!/usr/bin/env python3
"""Hold a level to the targets that sign-off does not measure.

usage: targets.py LEVEL, with TARGETS_BUILD to read the databases from elsewhere and TARGETS_OUT to
write the timing session's files elsewhere
"""

import os
import pathlib
import subprocess
import sys

PARTITION = "port_scheduler"
TOP = "upstream_shaper"
COPIES = ["u_port0", "u_port1", "u_port2", "u_port3"]
MEMORY_PREFIX = "RM_IHPSG13_"

# The outline grows in 15.12 um steps, so the fitted core lands up to about
# 1.6 points from the figure it was sized for.
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_UM = 40.0
# the bound that sign-off sets on registers of port paths within one level,
# here across the four copies at the top
PORT_SKEW_NS = 0.300
TREE_STAGES = ["6_final", "6_3_global_route", "6_2_cts"]
BUILD_ROOT = pathlib.Path(os.environ.get("BUILD_ROOT", "build"))
BUILD = pathlib.Path(os.environ.get("TARGETS_BUILD", BUILD_ROOT))
OUT = pathlib.Path(os.environ.get("TARGETS_OUT", BUILD_ROOT / "targets"))


def latest(level, stages):
    for stage in stages:
        path = BUILD / level / f"{stage}.odb"
        if path.is_file():
            return path
    return None


def open_block(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return db.getChip().getBlock()


def utilization(level, rows):
    # the scan stage keeps the floorplan's outline and swaps the flops for the
    # scan twins that the outline was sized for
    floorplan = BUILD / level / "3_scan.odb"
    if not floorplan.is_file():
        rows.append(("FAIL", "utilization", f"no file {floorplan}"))
        return
    block = open_block(floorplan)
    dbu = block.getDbUnitsPerMicron()
    free = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu / dbu
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and not inst.getMaster().isFiller()) / dbu / dbu
    if free <= 0:
        rows.append(("FAIL", "utilization", f"{floorplan} has no rows"))
        return
    share = 100.0 * cells / free
    text = (f"{share:.1f}% of {free:.0f} um2 free core area with scan flops, "
            f"target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")
    if level == PARTITION:
        good = abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
        rows.append(("PASS" if good else "FAIL", "utilization", text))
    else:
        rows.append(("INFO", "utilization", f"{share:.1f}% of {free:.0f} um2 free core area; "
                                            "the target holds for the partitions"))


def channels(rows):
    database = latest(TOP, ["6_final", "6_3_global_route", "6_2_cts", "6_1_stitch", "5_place", "4_pdn",
                            "3_scan", "2_floorplan"])
    if database is None:
        rows.append(("FAIL", "channels", f"no database of {TOP}"))
        return
    block = open_block(database)
    dbu = block.getDbUnitsPerMicron()
    copies = []
    memories = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == PARTITION:
            copies.append((inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getName(), inst.getBBox()))
        elif master.startswith(MEMORY_PREFIX):
            memories.append(inst.getBBox())
    found = sorted(name for _, _, name, _ in copies)
    if found != COPIES:
        rows.append(("FAIL", "channels", f"{database}: partition copies {found}, {COPIES} expected"))
        return
    copies.sort()
    plain = 0
    for (_, west_end, west, west_box), (east_start, _, east, east_box) in zip(copies, copies[1:]):
        width = (east_start - west_end) / dbu
        # a gap with memories in it is the centre region, not a channel
        if any(box.xMin() < east_start and box.xMax() > west_end for box in memories):
            rows.append(("INFO", f"channels/{west}-{east}", f"{width:.2f} um, holds memories, so no plain channel"))
            continue
        plain += 1
        rows.append(("PASS" if width <= CHANNEL_UM else "FAIL", f"channels/{west}-{east}",
                     f"{width:.2f} um plain channel in {database.name}, at most {CHANNEL_UM:.0f}"))
    if not plain:
        rows.append(("FAIL", "channels", "no plain channel between the partitions"))


def port_skew(rows):
    top_database = latest(TOP, TREE_STAGES)
    partition_database = latest(PARTITION, TREE_STAGES)
    if top_database is None:
        rows.append(("FAIL", "port_skew", f"needs the top's clock tree: no {BUILD}/{TOP}/6_2_cts.odb or later"))
        return
    if partition_database is None:
        rows.append(("FAIL", "port_skew", f"needs the partition's clock tree: no {BUILD}/{PARTITION}/6_2_cts.odb or later"))
        return
    out = OUT
    out.mkdir(parents=True, exist_ok=True)
    netlists = []
    for level, database in ((PARTITION, partition_database), (TOP, top_database)):
        netlist = out / f"{level}.v"
        written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/write_netlist.tcl"],
                                 env=dict(os.environ, DATABASE=str(database), NETLIST=str(netlist), BLOCKS="/dev/null"),
                                 capture_output=True, text=True, timeout=1200)
        if written.returncode != 0:
            rows.append(("FAIL", "port_skew", f"no netlist from {database}"))
            return
        netlists.append(str(netlist))
    spefs = []
    for level, instances in ((PARTITION, COPIES), (TOP, ["-"])):
        spef = BUILD / level / "6_final.spef"
        if spef.is_file():
            spefs += [f"{spef} {instance}" for instance in instances]
    memories = sorted({word for netlist in netlists for word in open(netlist).read().split()
                       if word.startswith(MEMORY_PREFIX)})
    arrivals = out / "port_arrivals.tsv"
    environment = dict(os.environ, TOP=TOP, NETLISTS=" ".join(netlists), SPEFS=" ".join(spefs),
                       MEMORIES=" ".join(memories), SDC=f"constraints/{TOP}.func.sdc",
                       INSTANCES=" ".join(COPIES), OUT=str(arrivals))
    session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/port_skew.tcl"], env=environment,
                             capture_output=True, text=True, timeout=3600)
    (out / "port_skew.log").write_text(session.stdout + session.stderr)
    if session.returncode != 0 or not arrivals.is_file():
        rows.append(("FAIL", "port_skew", f"the timing session stopped ({out}/port_skew.log)"))
        return
    by_clock = {}
    for line in arrivals.read_text().splitlines():
        instance, clock, pin, arrival = line.split("\t")
        by_clock.setdefault(clock, []).append((float(arrival), instance, pin))
    counted = {line.split("\t")[0] for line in arrivals.read_text().splitlines()}
    if counted != set(COPIES):
        rows.append(("FAIL", "port_skew", f"port registers found in {sorted(counted)} only"))
        return
    if not spefs:
        rows.append(("FAIL", "port_skew", "no parasitics of either level, so the arrivals leave out every wire"))
    for clock, arrivals_ns in sorted(by_clock.items()):
        mean = sum(value for value, _, _ in arrivals_ns) / len(arrivals_ns)
        worst = max(arrivals_ns, key=lambda entry: abs(entry[0] - mean))
        spread = abs(worst[0] - mean)
        rows.append(("PASS" if spread <= PORT_SKEW_NS else "FAIL", f"port_skew/{clock}",
                     f"{len(arrivals_ns)} port registers in four copies, mean arrival {mean:.3f} ns, "
                     f"farthest {worst[2]} {spread * 1000:.0f} ps away, at most {PORT_SKEW_NS * 1000:.0f}"))


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in (PARTITION, TOP):
        sys.exit(__doc__.strip())
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__] + sys.argv[1:])
    level = sys.argv[1]
    rows = []
    if os.environ.get("VARIANT"):
        rows.append(("INFO", "setting", f"BINS={os.environ.get('BINS', '?')}, {level}{os.environ['VARIANT']}, "
                                        f"databases in {BUILD}"))
    try:
        utilization(level, rows)
        if level == TOP:
            channels(rows)
            port_skew(rows)
    except (ValueError, subprocess.TimeoutExpired) as error:
        rows.append(("FAIL", "read", str(error)))
    for status, item, text in rows:
        print(f"{status:<5} {item:<26} {text}")
    failed = sum(status == "FAIL" for status, _, _ in rows)
    print(f"targets {level}: {sum(status == 'PASS' for status, _, _ in rows)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
