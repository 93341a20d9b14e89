#!/usr/bin/env python3
# Floorplan target check

import argparse
import fnmatch
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if not openroad:
        sys.exit("check_floorplan: FAIL: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

GAP_TOLERANCE = 0.1
EPSILON = 1e-3

# Targets
UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHAINS = 8
CHAIN_BALANCE = 0.10


def read_config(path):
    """Read the 'set NAME VALUE' lines of a flow settings file into a dict of strings."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            settings[name] = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            settings[name] = text[start:end].strip()
            position = end
    return settings


def tcl_words(text):
    """Split a Tcl list of plain words and braced groups."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


class Check:
    def __init__(self):
        self.failures = []
        self.count = 0

    def expect(self, condition, item, detail):
        self.count += 1
        if condition:
            print(f"  pass  {item}")
        else:
            print(f"  FAIL  {item}: {detail}")
            self.failures.append(item)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def macro_of(inst, pattern):
    master = inst.getMaster()
    return master.isBlock() and fnmatch.fnmatch(master.getName(), pattern)


def pin_centre(block, inst, prefix):
    """Mean centre of the instance's pins whose names start with prefix."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().startswith(prefix):
            box = iterm.getBBox()
            xs.append(microns(block, (box.xMin() + box.xMax()) / 2))
            ys.append(microns(block, (box.yMin() + box.yMax()) / 2))
    return (sum(xs) / len(xs), sum(ys) / len(ys)) if xs else None


def instance_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def die_area_bounds(limits):
    goal = next(g for g in limits.get("goal", []) if g.get("figure") == "die_area_um2")
    return goal["min"], goal["max"]


def check(placed_path, floorplan_path, config_path, stitch_path, limits_path):
    settings = read_config(config_path)
    stitch = read_config(stitch_path)
    limits = tomllib.load(open(limits_path, "rb"))
    result = Check()
    number = lambda name: float(settings[name])

    # Utilization of the synthesized netlist in the floorplan. It counts the standard cells and the macros over the
    # whole core, as OpenROAD's floorplan does. Taps are left out because they are added after the outline is set.
    db = odb.dbDatabase.create()
    odb.read_db(db, floorplan_path)
    block = db.getChip().getBlock()
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"Floorplan {floorplan_path}")
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP":
            continue
        if master.isBlock():
            macro_area += instance_area(block, inst)
        else:
            cell_area += instance_area(block, inst)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"  cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, "
          f"utilization {utilization:.2f}%")
    result.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{utilization:.2f}% of the core, the target is {UTILIZATION:.0f}% within "
                  f"{UTILIZATION_TOLERANCE:.0f} point")

    db = odb.dbDatabase.create()
    odb.read_db(db, placed_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    print(f"Placed design {placed_path}")

    # Outline
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    print(f"  core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.4f}")
    result.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect",
                  f"core {core_width:.2f} x {core_height:.2f} um is {aspect:.4f}:1, the target is {ASPECT}:1 "
                  f"within {ASPECT_TOLERANCE}")
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    die_area = die_width * die_height
    low, high = die_area_bounds(limits)
    print(f"  die {die_width:.2f} x {die_height:.2f} um, {die_area:.0f} um2")
    result.expect(low <= die_area <= high, "die_area_um2", f"{die_area:.0f} um2, the limits allow {low} to {high}")

    # Macros: names, orientation, grid and top edge
    pattern = settings["macro_pattern"]
    macros = {inst.getName().split(".")[0]: inst for inst in block.getInsts() if macro_of(inst, pattern)}
    boxes = {name: box_um(block, inst.getBBox()) for name, inst in macros.items()}
    grid = tech.getManufacturingGrid()
    pitch = number("macro_top_pitch")
    offset = number("macro_top_offset")
    rows = dict(zip(*[iter(tcl_words(settings["macro_rows"]))] * 2))
    middle_name, middle_orientation = tcl_words(settings["middle_macro"])
    planned = {}
    for row, entries in rows.items():
        words = tcl_words(entries)
        split = words.index("|")
        for side, group in (("west", words[:split]), ("east", words[split + 1:])):
            for name, orientation in zip(group[0::2], group[1::2]):
                planned[name] = (row, side, orientation)
    planned[middle_name] = ("middle", None, middle_orientation)
    result.expect(set(macros) == set(planned), "macro set",
                  f"placed {sorted(macros)}, planned {sorted(planned)}")

    south_top = max(boxes[n][3] for n, p in planned.items() if p[0] == "south" and n in boxes)
    north_bottom = min(boxes[n][1] for n, p in planned.items() if p[0] == "north" and n in boxes)
    gaps = {}
    for name, inst in sorted(macros.items()):
        if name not in planned:
            continue
        row, side, orientation = planned[name]
        x0, y0, x1, y1 = boxes[name]
        result.expect(inst.getOrient() == orientation, f"{name} orientation",
                      f"{inst.getOrient()}, planned {orientation}")
        result.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed",
                      f"status {inst.getPlacementStatus()}")
        origin = inst.getBBox()
        result.expect(origin.xMin() % grid == 0 and origin.yMin() % grid == 0, f"{name} grid",
                      f"({x0}, {y0}) is off the {grid / block.getDbUnitsPerMicron()} um grid")
        steps = (y1 - offset) / pitch
        result.expect(abs(steps - round(steps)) * pitch < EPSILON, f"{name} top edge",
                      f"{y1:.3f} um is not {offset} um above a multiple of {pitch} um")
        inside = x0 >= core[0] - EPSILON and y0 >= core[1] - EPSILON and x1 <= core[2] + EPSILON \
            and y1 <= core[3] + EPSILON
        result.expect(inside, f"{name} inside core", f"({x0}, {y0}, {x1}, {y1})")
        edge = min(x0 - core[0], core[2] - x1, y0 - core[1], core[3] - y1)
        result.expect(edge >= number("macro_edge_min") - EPSILON or edge < EPSILON, f"{name} edge clearance",
                      f"{edge:.2f} um to the core edge")

        # Read port toward the middle band, write clock toward the gap
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        read_x, read_y = pin_centre(block, inst, "dout1")
        clock_x, clock_y = pin_centre(block, inst, "clk0")
        if row == "south":
            result.expect(read_y > centre_y, f"{name} read port", "does not face the middle band")
        elif row == "north":
            result.expect(read_y < centre_y, f"{name} read port", "does not face the middle band")
        if side == "west":
            result.expect(clock_x > centre_x, f"{name} clock pin", "does not face the gap")
            gaps.setdefault(row, [None, None])[0] = max(x1, gaps.get(row, [None, None])[0] or x1)
        elif side == "east":
            result.expect(clock_x < centre_x, f"{name} clock pin", "does not face the gap")
            current = gaps.setdefault(row, [None, None])[1]
            gaps[row][1] = x0 if current is None else min(x0, current)
        if row == "middle":
            result.expect(south_top < y0 and y1 < north_bottom and centre_x < (core[0] + core[2]) / 2,
                          f"{name} in middle band", "not in the middle band west of the middle")

    # Channels between macros and gaps between groups
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_y = a[1] < b[3] and b[1] < a[3]
            overlap_x = a[0] < b[2] and b[0] < a[2]
            result.expect(not (overlap_x and overlap_y), f"{first}/{second} overlap", "macros overlap")
            if overlap_y and not overlap_x:
                channel = max(b[0] - a[2], a[0] - b[2])
                result.expect(channel >= number("macro_channel") - EPSILON, f"{first}/{second} channel",
                              f"{channel:.2f} um between them")
    for row, (west_edge, east_edge) in gaps.items():
        gap = east_edge - west_edge
        result.expect(abs(gap - number("macro_gap")) <= GAP_TOLERANCE * number("macro_gap"), f"{row} gap",
                      f"{gap:.1f} um wide")

    # Keep-outs: no row and no cell within the halo of a macro
    halo = number("macro_halo")
    keepouts = [(x0 - halo + EPSILON, y0 - halo + EPSILON, x1 + halo - EPSILON, y1 + halo - EPSILON)
                for x0, y0, x1, y1 in boxes.values()]

    def intrudes(box):
        return any(box[0] < k[2] and k[0] < box[2] and box[1] < k[3] and k[1] < box[3] for k in keepouts)

    rows_inside = [row.getName() for row in block.getRows() if intrudes(box_um(block, row.getBBox()))]
    result.expect(not rows_inside, "rows outside halos", f"{len(rows_inside)} rows, first {rows_inside[:3]}")
    cells_inside = [inst.getName() for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and intrudes(box_um(block, inst.getBBox()))]
    result.expect(not cells_inside, "cells outside halos", f"{len(cells_inside)} cells, first {cells_inside[:3]}")

    # Pins by side and region
    band = (south_top, north_bottom)
    regions = {"west": ("left", band), "east": ("right", band)}
    for row, side in (("north", "north"), ("south", "south")):
        if row in gaps:
            regions[side] = ("top" if side == "north" else "bottom", tuple(gaps[row]))
    sides = dict(zip(*[iter(tcl_words(settings["pin_sides"]))] * 2))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((s for s, patterns in sides.items()
                     if any(fnmatch.fnmatchcase(name, p) for p in tcl_words(patterns))), None)
        if side is None:
            result.expect(False, f"pin {name}", "matches no side")
            continue
        pins = bterm.getBPins()
        if not pins:
            result.expect(False, f"pin {name}", "is not placed")
            continue
        x0, y0, x1, y1 = box_um(block, pins[0].getBBox())
        edge, (low, high) = regions[side]
        at_edge = {"left": x0 <= die[0] + EPSILON, "right": x1 >= die[2] - EPSILON,
                   "top": y1 >= die[3] - EPSILON, "bottom": y0 <= die[1] + EPSILON}[edge]
        along = (y0 + y1) / 2 if edge in ("left", "right") else (x0 + x1) / 2
        result.expect(at_edge and low - EPSILON <= along <= high + EPSILON, f"pin {name} {side}",
                      f"at ({x0:.2f}, {y0:.2f}), expected on the {edge} edge between {low:.1f} and {high:.1f}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    result.expect(settings["min_routing_layer"] == "met1" and settings["max_routing_layer"] == top_layer,
                  "routing layers", f"{settings['min_routing_layer']} to {settings['max_routing_layer']}, "
                  f"the specification allows met1 to {top_layer}")
    allowed = [tech.findLayer(f"met{n}") for n in range(1, 6)]
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    high_pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
                 for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top_level]
    result.expect(not high_pins and all(allowed), "pin layers", f"pins above {top_layer}: {high_pins[:5]}")

    # Scan chains: the stitch stage's count, ends and ports
    count = int(stitch["chain_count"])
    ends = tcl_words(settings["chain_end_flops"])
    scan_ports = {direction: sum(1 for bterm in block.getBTerms()
                                 if re.fullmatch(rf"{direction}\[\d+\]", bterm.getName()))
                  for direction in ("scan_in", "scan_out")}
    print(f"  {count} chains, {len(ends)} chain-end flops, {scan_ports['scan_in']} scan_in and "
          f"{scan_ports['scan_out']} scan_out ports")
    result.expect(count == CHAINS and len(ends) == CHAINS and set(scan_ports.values()) == {CHAINS}, "chain count",
                  f"chain_count {count}, {len(ends)} chain-end flops, {scan_ports['scan_in']} scan_in and "
                  f"{scan_ports['scan_out']} scan_out ports, the target is {CHAINS} chains")

    # Chain lengths as the stitch stage cuts them: the flops without their ends in equal parts, then one end each.
    # The stitch stage also leaves off any flop clocked straight from a port, which this count does not trace.
    unscanned = tcl_words(stitch["unscanned_patterns"])
    flops = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().findMTerm("SCD") and inst.getMaster().findMTerm("SCE")
             and not any(fnmatch.fnmatchcase(inst.getName(), p) for p in unscanned)]
    body = len(flops) - len(ends)
    lengths = [(chain + 1) * body // count - chain * body // count + 1 for chain in range(count)] if count > 0 else [0]
    print(f"  {len(flops)} chained scan flops, chains of {min(lengths)} to {max(lengths)}")
    result.expect(min(lengths) > 0 and max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths), "chain balance",
                  f"chains of {min(lengths)} to {max(lengths)} flops, the target is within {CHAIN_BALANCE:.0%}")

    print(f"{result.count - len(result.failures)} of {result.count} floorplan checks passed")
    return result.failures


def plant(fault, in_path, out_path):
    """Write a copy of a database with one fault in it."""
    db = odb.dbDatabase.create()
    odb.read_db(db, in_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName())
    if fault == "orientation":
        inst = next(i for i in macros if i.getName().startswith("u_acc0."))
        inst.setPlacementStatus("PLACED")
        box = inst.getBBox()
        inst.setOrient("MX")
        inst.setLocation(box.xMin(), box.yMin())
    elif fault == "halo":
        macro = next(i for i in macros if i.getName().startswith("u_llr0."))
        cell = next(i for i in block.getInsts() if i.getMaster().getType() == "CORE" and not i.isFixed())
        cell.setLocation(macro.getBBox().xMax() + 1000, macro.getBBox().yMin() + 10000)
    elif fault == "pin":
        bterm = block.findBTerm("llr_tvalid")
        pin = bterm.getBPins()[0]
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        y = box.yMin()
        width = box.xMax() - box.xMin()
        height = box.yMax() - box.yMin()
        odb.dbBox.destroy(box)
        odb.dbBox.create(pin, layer, 0, y, height, y + width)
    elif fault == "die":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 10 * dbu, die.yMax()))
    elif fault == "aspect":
        core = block.getCoreArea()
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - 50 * dbu, core.yMax()))
    elif fault == "utilization":
        master = db.findMaster("sky130_fd_sc_hd__dfxtp_1")
        for index in range(8000):
            odb.dbInst_create(block, master, f"planted_flop_{index}")
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    odb.write_db(db, out_path)


def settings_copy(path, out_path, line):
    """Write a copy of a settings file with one line added at the end."""
    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write(open(path).read())
        handle.write(line + "\n")
    return out_path


def selftest(args):
    ends = tcl_words(read_config(args.config)["chain_end_flops"])
    faults = [
        ("orientation", "u_acc0 orientation", "u_acc0 mirrored to MX in the placed design"),
        ("halo", "cells outside halos", "a cell moved into the halo of u_llr0"),
        ("pin", "pin llr_tvalid east", "llr_tvalid moved to the west edge"),
        ("die", "die_area_um2", "a die 10 um wider"),
        ("aspect", "aspect", "a core 50 um narrower"),
        ("utilization", "utilization", "8,000 more flops in the floorplan's netlist"),
        ("chain_ends", "chain count", "one chain-end flop dropped from the settings"),
        ("chain_balance", "chain balance", "chain_count 4000 in the stitch stage's settings"),
    ]
    failed = []
    for fault, item, description in faults:
        paths = {"placed": args.placed, "floorplan": args.floorplan, "config": args.config, "stitch": args.stitch}
        out_path = os.path.join(args.selftest_dir, fault)
        print(f"Selftest: planting {description} in {out_path}")
        if fault == "utilization":
            paths["floorplan"] = out_path + ".odb"
            plant(fault, args.floorplan, paths["floorplan"])
        elif fault == "chain_ends":
            paths["config"] = settings_copy(args.config, out_path + ".tcl",
                                            "set chain_end_flops {" + " ".join(ends[:-1]) + "}")
        elif fault == "chain_balance":
            paths["stitch"] = settings_copy(args.stitch, out_path + ".tcl", "set chain_count 4000")
        else:
            paths["placed"] = out_path + ".odb"
            plant(fault, args.placed, paths["placed"])
        command = [shutil.which("python3") or "python3", os.path.abspath(__file__), paths["placed"],
                   "--floorplan", paths["floorplan"], "--config", paths["config"], "--stitch", paths["stitch"],
                   "--limits", args.limits]
        run = subprocess.run(command, capture_output=True, text=True)
        caught = run.returncode == 1 and f"FAIL  {item}:" in run.stdout
        print(f"  {'caught' if caught else 'MISSED'}  {fault} (exit {run.returncode})")
        if not caught:
            failed.append(fault)
            print(run.stdout[-2000:], run.stderr[-2000:])
    if failed:
        print(f"check_floorplan selftest: FAIL, missed {failed}")
        return 1
    print("check_floorplan selftest: every planted fault was caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan targets.")
    parser.add_argument("placed")
    parser.add_argument("--floorplan", default="build/flow/floorplan/ulrx.odb")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--stitch", default="flow/stitch.tcl")
    parser.add_argument("--limits", default="signoff/ulrx.limits.toml")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--selftest-dir", default="build/flow/selftest/floorplan")
    args = parser.parse_args()
    for path in (args.placed, args.floorplan, args.config, args.stitch, args.limits):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL: {path} is missing")
            return 1
    if args.selftest:
        return selftest(args)
    failures = check(args.placed, args.floorplan, args.config, args.stitch, args.limits)
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} items)")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
