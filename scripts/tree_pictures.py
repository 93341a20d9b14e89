#!/usr/bin/env python3
"""Clock tree and unit pictures of a ulrx database."""

import argparse
import collections
import math
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile
import time
import zlib
from pathlib import Path

import numpy as np

CLOCK_MASTERS = r"clkbuf|clkinv|clkdlybuf|dlygate|dlclkp|sdlclkp"
CLKRST_MASTERS = r"__(nand2|inv)_"
MUX_OUTPUT = re.compile(r"^u_clkrst\.u_\w+_scan_mux\.u_out$")
CLOCK_PORT = r"clk"
# Pins that take a clock: flops, the lockup latches, the SRAMs
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}
SEQUENTIAL_MASTERS = re.compile(r"__(s?df|s?edf|dlx)")
SKIPPED_MASTERS = re.compile(r"tapvpwrvgnd|fill|decap")
UNIT_NAME = re.compile(r"^(u_\w+)\.")
TOP_REGISTER_NAME = re.compile(r"^[^.]+_reg$")
TOP_REGISTERS = "top registers"
SRAM_WRAPPERS = "SRAM wrapper registers"
SMALL_UNITS = "small units"
CLOCK_TREE = "clock tree"
UNKNOWN = "no unit found"
PIN_LIMIT = 50
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
REPAIR_NAME = re.compile(r"^(place|wire|load_slew|rebuffer|split|max_length|hold)\d+$")

FONT_FILES = ["/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf", "/usr/share/fonts/dejavu/DejaVuSans.ttf",
              "/usr/share/fonts/TTF/DejaVuSans.ttf"]

PALETTE = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#e377c2", "#17becf", "#8c564b", "#393b79",
           "#ad494a", "#637939"]
GREY = "#b4b4b4"
SRAM_COLOUR = "#000000"
SMALL_COLOUR = "#bcbd22"
CLOCK_TREE_COLOUR = "#505050"
UNKNOWN_COLOUR = "#c4c4c4"
MACRO_FILL = "#dcdcdc"
MACRO_EDGE = "#7a7a7a"
INK = "#202020"

DUMP_TCL = r"""
read_db $odb
set block [ord::get_db_block]
set out [open $dump w]
set die [$block getDieArea]
puts $out "die [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# List every instance
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] [$master isBlock] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [$inst getId]"
  incr count
}
puts "tree_pictures: listed $count instances"

proc clock_cell {inst} {
  global clock_masters clkrst_masters
  set master [[$inst getMaster] getName]
  if {[regexp $clock_masters $master]} {
    return 1
  }
  return [expr {[string match u_clkrst.* [$inst getName]] && [regexp $clkrst_masters $master]}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return "$x $y"
}

proc port_place {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    return "none none"
  }
  return "$x $y"
}

# List the clock nets with their pins and the other nets by their instances
set count 0
set signals 0
set crowded 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set driver NULL
  set loads {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set sources {}
  set sinks {}
  foreach bterm $bterms {
    set io [$bterm getIoType]
    if {$io eq "INPUT" && ([$bterm getSigType] eq "CLOCK" || $type eq "CLOCK" || [regexp $clock_port [$bterm getName]])} {
      lappend sources $bterm
    } elseif {$io eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  if {$type ne "CLOCK" && [llength $sources] == 0 && ($driver eq "NULL" || ![clock_cell [$driver getInst]])} {
    if {[llength $iterms] + [llength $bterms] > $pin_limit} {
      incr crowded
      continue
    }
    set members {}
    foreach iterm $iterms {
      lappend members [[$iterm getInst] getId]
    }
    puts $out "signal $members"
    incr signals
    continue
  }
  puts $out "net [$net getName] $type"
  if {$driver ne "NULL"} {
    puts $out "driver [[$driver getInst] getName] [[$driver getMTerm] getName] [pin_place $driver]"
  }
  foreach bterm $sources {
    puts $out "source [$bterm getName] [port_place $bterm]"
  }
  foreach iterm $loads {
    puts $out "load [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_place $iterm]"
  }
  foreach bterm $sinks {
    puts $out "sink [$bterm getName] [port_place $bterm]"
  }
  incr count
}
puts "tree_pictures: listed $count clock nets and $signals signal nets;\
  $crowded signal nets over $pin_limit pins left out"
puts $out "end"
close $out
"""


class Failure(Exception):
    pass


Instance = collections.namedtuple("Instance", "name master block x0 y0 x1 y1 number")


class Net:
    def __init__(self, name, sig_type):
        self.name = name
        self.sig_type = sig_type
        self.driver = None
        self.sources = []
        self.loads = []
        self.sinks = []
        self.level = None


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.instances = {}
        self.nets = []
        self.signals = []


# Database reading

def read_design(odb, openroad, pin_limit, keep):
    folder = Path(tempfile.mkdtemp(prefix="tree_pictures_"))
    try:
        dump = folder / "dump.txt"
        script = folder / "dump.tcl"
        script.write_text(f"set odb {{{odb}}}\nset dump {{{dump}}}\nset clock_masters {{{CLOCK_MASTERS}}}\n"
                          f"set clkrst_masters {{{CLKRST_MASTERS}}}\nset clock_port {{{CLOCK_PORT}}}\n"
                          f"set pin_limit {pin_limit}\n" + DUMP_TCL)
        log = folder / "dump.log"
        with open(log, "w") as handle:
            try:
                done = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                      stdout=handle, stderr=subprocess.STDOUT)
            except OSError as problem:
                raise Failure(f"cannot start openroad ({problem})")
        text = log.read_text(errors="replace")
        for line in text.splitlines():
            if line.startswith("tree_pictures:"):
                print(line, flush=True)
        if done.returncode != 0:
            raise Failure(f"openroad stopped with exit {done.returncode} reading {odb}:\n{text[-3000:]}")
        if not dump.is_file():
            raise Failure(f"openroad wrote no dump for {odb}:\n{text[-3000:]}")
        return parse_dump(dump.read_text(errors="replace"))
    finally:
        if keep:
            print(f"tree_pictures: kept {folder}")
        else:
            shutil.rmtree(folder, ignore_errors=True)


def parse_dump(text):
    design = Design()
    net = None
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise Failure("the dump is empty or cut short (no end line)")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "inst":
                name, master, block = fields[1], fields[2], fields[3] == "1"
                x0, y0, x1, y1, number = (int(value) for value in fields[4:9])
                design.instances[name] = Instance(name, master, block, x0, y0, x1, y1, number)
            elif kind == "signal":
                design.signals.append([int(value) for value in fields[1:]])
            elif kind == "net":
                net = Net(fields[1], fields[2])
                design.nets.append(net)
            elif kind == "driver":
                net.driver = (fields[1], fields[2], float(fields[3]), float(fields[4]))
            elif kind == "load":
                net.loads.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif kind in ("source", "sink"):
                place = None if fields[2] == "none" else (float(fields[2]), float(fields[3]))
                (net.sources if kind == "source" else net.sinks).append((fields[1], place))
            elif kind == "die":
                design.dbu = int(fields[1])
                design.die = tuple(int(value) for value in fields[2:6])
            else:
                raise ValueError(f"unknown record {kind}")
        except (IndexError, ValueError, AttributeError) as problem:
            raise Failure(f"dump line {number} not understood ({problem}): {line[:200]}")
    if design.die is None or design.die[2] <= design.die[0] or design.die[3] <= design.die[1]:
        raise Failure("the dump has no die area")
    if not design.instances:
        raise Failure("the dump lists no instances")
    return design


# Clock levels

def is_clock_cell(instance):
    if re.search(CLOCK_MASTERS, instance.master):
        return True
    return instance.name.startswith("u_clkrst.") and re.search(CLKRST_MASTERS, instance.master) is not None


def passes_clock(instance, outputs):
    """A cell carries the clock on if it is a clock-type cell, or if the database marks a net that it drives as a
    clock (the falling-edge enable flops of u_clkrst take their clock through a plain inverter from synthesis)."""
    return is_clock_cell(instance) or any(net.sig_type == "CLOCK" for net in outputs)


def assign_levels(design):
    driven = collections.defaultdict(list)
    roots = []
    for net in design.nets:
        if net.driver:
            driven[net.driver[0]].append(net)
            if MUX_OUTPUT.match(net.driver[0]):
                roots.append(net)
        elif net.sources:
            roots.append(net)
    for net in roots:
        net.level = 0

    # Walk down through clock cells, breadth first
    frontier = roots
    while frontier:
        following = []
        for net in frontier:
            for name, _, _, _ in net.loads:
                instance = design.instances.get(name)
                if instance is None or not passes_clock(instance, driven[name]):
                    continue
                for output in driven[name]:
                    if output.level is None:
                        output.level = net.level + 1
                        following.append(output)
        frontier = following


# Unit classes

UnitClasses = collections.namedtuple("UnitClasses", "cells classes label by_name spreading wrappers small rounds ties")


def named_unit(name):
    """Unit that an instance name gives, or None."""
    match = UNIT_NAME.match(name)
    if match:
        return match.group(1)
    if TOP_REGISTER_NAME.match(name):
        return TOP_REGISTERS
    return None


def assign_units(design, small_unit, pin_limit):
    """Class of every drawn standard cell: the unit of its name, else the unit its signal nets vote for."""
    cells = [instance for instance in design.instances.values()
             if not instance.block and not SKIPPED_MASTERS.search(instance.master)]
    names = [named_unit(cell.name) for cell in cells]
    named = collections.Counter(unit for unit in names if unit)
    wrappers = sorted({named_unit(instance.name) for instance in design.instances.values() if instance.block} - {None})
    spreading = [unit for unit, count in named.most_common() if unit not in wrappers and count >= small_unit]
    small = sorted(unit for unit in named if unit not in wrappers and unit not in spreading)

    # Number the classes, larger units first so that they win ties
    classes = spreading + [SRAM_WRAPPERS, SMALL_UNITS, CLOCK_TREE, UNKNOWN]
    code = {unit: index for index, unit in enumerate(spreading)}
    code.update({unit: classes.index(SRAM_WRAPPERS) for unit in wrappers})
    code.update({unit: classes.index(SMALL_UNITS) for unit in small})
    label = np.array([code[unit] if unit else -1 for unit in names], dtype=np.int64)
    by_name = label >= 0

    # Collect the pins of the nets that vote
    position = {cell.number: index for index, cell in enumerate(cells)}
    place = {cell.name: index for index, cell in enumerate(cells)}
    voting = [[position[number] for number in members if number in position] for members in design.signals]
    on_clock = np.zeros(len(cells), dtype=bool)
    for net in design.nets:
        connected = ([net.driver[0]] if net.driver else []) + [load[0] for load in net.loads]
        members = [place[name] for name in connected if name in place]
        if net.level is not None or net.sig_type == "CLOCK":
            on_clock[members] = True
        elif len(connected) + len(net.sources) + len(net.sinks) <= pin_limit:
            voting.append(members)
    nets = len(voting)
    pin_net = np.repeat(np.arange(nets), [len(members) for members in voting])
    pin_cell = np.array([index for members in voting for index in members], dtype=np.int64)

    # Let unknown cells take the unit most common on their nets, round by round
    spread = len(spreading)
    rounds, ties = [], 0
    while spread and len(pin_cell):
        labels = label[pin_cell]
        known = (labels >= 0) & (labels < spread)
        on_net = np.bincount(pin_net[known] * spread + labels[known], minlength=nets * spread).reshape(nets, spread)
        open_pins = labels == -1
        votes = np.stack([np.bincount(pin_cell[open_pins], weights=on_net[pin_net[open_pins], unit],
                                      minlength=len(cells)) for unit in range(spread)], axis=1)
        best = votes.max(axis=1)
        taking = (label == -1) & (best > 0)
        if not taking.any():
            break
        ties += int(np.count_nonzero(taking & ((votes == best[:, None]).sum(axis=1) > 1)))
        label[taking] = votes[taking].argmax(axis=1)
        rounds.append(int(np.count_nonzero(taking)))

    # Set apart the clock tree and what stays unknown
    on_signal = np.zeros(len(cells), dtype=bool)
    on_signal[pin_cell] = True
    label[(label == -1) & on_clock & ~on_signal] = classes.index(CLOCK_TREE)
    label[label == -1] = classes.index(UNKNOWN)
    return UnitClasses(cells, classes, label, by_name, spreading, wrappers, small, rounds, ties)


# Drawing

def colour(code):
    return np.array([int(code[index:index + 2], 16) / 255.0 for index in (1, 3, 5)], dtype=np.float32)


class TrueTypeFont:
    """Outlines of a TrueType font, enough for the ASCII glyphs of DejaVu Sans."""

    def __init__(self, path):
        self.data = Path(path).read_bytes()
        count = struct.unpack(">H", self.data[4:6])[0]
        self.tables = {}
        for index in range(count):
            tag, _, offset, length = struct.unpack(">4sIII", self.data[12 + 16 * index:28 + 16 * index])
            self.tables[tag.decode("latin-1")] = offset
        head, hhea = self.tables["head"], self.tables["hhea"]
        self.units = self.u16(head + 18)
        self.long_loca = self.i16(head + 50) == 1
        self.ascender = self.i16(hhea + 4)
        self.descender = self.i16(hhea + 6)
        self.metric_count = self.u16(hhea + 34)
        self.glyph_count = self.u16(self.tables["maxp"] + 4)
        self.cmap = self.read_cmap()

    def u16(self, offset):
        return struct.unpack(">H", self.data[offset:offset + 2])[0]

    def i16(self, offset):
        return struct.unpack(">h", self.data[offset:offset + 2])[0]

    def read_cmap(self):
        base = self.tables["cmap"]
        table = None
        for index in range(self.u16(base + 2)):
            platform, encoding, offset = struct.unpack(">HHI", self.data[base + 4 + 8 * index:base + 12 + 8 * index])
            if platform == 3 and encoding == 1 and self.u16(base + offset) == 4:
                table = base + offset
        if table is None:
            raise Failure("font has no Unicode map")
        segments = self.u16(table + 6) // 2
        ends = table + 14
        starts = ends + 2 * segments + 2
        deltas = starts + 2 * segments
        ranges = deltas + 2 * segments
        mapping = {}
        for code in range(32, 127):
            for segment in range(segments):
                if self.u16(ends + 2 * segment) >= code:
                    break
            start = self.u16(starts + 2 * segment)
            if start > code:
                continue
            delta = self.u16(deltas + 2 * segment)
            range_offset = self.u16(ranges + 2 * segment)
            if range_offset == 0:
                mapping[chr(code)] = (code + delta) & 0xFFFF
            else:
                glyph = self.u16(ranges + 2 * segment + range_offset + 2 * (code - start))
                mapping[chr(code)] = (glyph + delta) & 0xFFFF if glyph else 0
        return mapping

    def advance(self, glyph):
        hmtx = self.tables["hmtx"]
        return self.u16(hmtx + 4 * min(glyph, self.metric_count - 1))

    def glyph_range(self, glyph):
        loca = self.tables["loca"]
        if self.long_loca:
            start, end = struct.unpack(">II", self.data[loca + 4 * glyph:loca + 4 * glyph + 8])
        else:
            start, end = (2 * value for value in struct.unpack(">HH", self.data[loca + 2 * glyph:loca + 2 * glyph + 4]))
        return self.tables["glyf"] + start, end - start

    def contours(self, glyph, depth=0):
        """Closed polylines of a glyph in font units."""
        offset, length = self.glyph_range(glyph)
        if length == 0 or depth > 4:
            return []
        count = self.i16(offset)
        if count < 0:
            return self.composite(offset + 10, depth)
        ends = [self.u16(offset + 10 + 2 * index) for index in range(count)]
        position = offset + 10 + 2 * count
        position += 2 + self.u16(position)
        total = ends[-1] + 1 if ends else 0
        flags = []
        while len(flags) < total:
            flag = self.data[position]
            position += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * self.data[position])
                position += 1
        flags = flags[:total]
        points = []
        for short, same in ((2, 16), (4, 32)):
            values, value = [], 0
            for flag in flags:
                if flag & short:
                    step = self.data[position]
                    position += 1
                    value += step if flag & same else -step
                elif not flag & same:
                    value += self.i16(position)
                    position += 2
                values.append(value)
            points.append(values)
        outlines, first = [], 0
        for end in ends:
            outline = [(points[0][index], points[1][index], flags[index] & 1) for index in range(first, end + 1)]
            outlines.append(flatten(outline))
            first = end + 1
        return outlines

    def composite(self, position, depth):
        outlines = []
        while True:
            flags, glyph = struct.unpack(">HH", self.data[position:position + 4])
            position += 4
            if flags & 1:
                dx, dy = struct.unpack(">hh", self.data[position:position + 4])
                position += 4
            else:
                dx, dy = struct.unpack(">bb", self.data[position:position + 2])
                position += 2
            if not flags & 2:
                dx = dy = 0
            position += 2 if flags & 8 else 4 if flags & 0x40 else 8 if flags & 0x80 else 0
            for outline in self.contours(glyph, depth + 1):
                outlines.append([(x + dx, y + dy) for x, y in outline])
            if not flags & 0x20:
                return outlines


def flatten(outline, steps=6):
    """Turn quadratic on/off-curve points into a polyline."""
    if not outline:
        return []
    start = next((index for index, point in enumerate(outline) if point[2]), None)
    if start is None:
        (x0, y0, _), (x1, y1, _) = outline[0], outline[1]
        outline = [((x0 + x1) / 2, (y0 + y1) / 2, 1)] + outline[1:] + outline[:1]
    else:
        outline = outline[start:] + outline[:start]
    outline = outline + outline[:1]
    polyline = [outline[0][:2]]
    control = None
    for x, y, on in outline[1:]:
        if on:
            if control is None:
                polyline.append((x, y))
            else:
                polyline.extend(curve(polyline[-1], control, (x, y), steps))
                control = None
        elif control is None:
            control = (x, y)
        else:
            middle = ((control[0] + x) / 2, (control[1] + y) / 2)
            polyline.extend(curve(polyline[-1], control, middle, steps))
            control = (x, y)
    return polyline


def curve(start, control, end, steps):
    points = []
    for step in range(1, steps + 1):
        t = step / steps
        points.append(((1 - t) ** 2 * start[0] + 2 * t * (1 - t) * control[0] + t * t * end[0],
                       (1 - t) ** 2 * start[1] + 2 * t * (1 - t) * control[1] + t * t * end[1]))
    return points


class TextDrawer:
    def __init__(self):
        self.font = None
        self.generator = None
        for path in FONT_FILES:
            if os.path.isfile(path):
                self.font = TrueTypeFont(path)
                break
        if self.font is None:
            # Fall back on the stroke font of KLayout, which has capitals only
            try:
                import klayout.db as kdb
            except ImportError:
                raise Failure("no DejaVu Sans font and no klayout module to draw text with")
            self.generator = kdb.TextGenerator.default_generator()
            self.kdb = kdb
        self.cache = {}

    def mask(self, text, size):
        key = (text, size)
        if key not in self.cache:
            self.cache[key] = self.outline_mask(text, size) if self.font else self.stroke_mask(text, size)
        return self.cache[key]

    def outline_mask(self, text, size, oversample=4):
        font = self.font
        scale = size / (font.ascender - font.descender)
        edges, pen = [], 0.0
        for character in text:
            glyph = font.cmap.get(character, 0)
            for outline in font.contours(glyph):
                for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
                    if y0 != y1:
                        edges.append((pen + x0 * scale, (font.ascender - y0) * scale,
                                      pen + x1 * scale, (font.ascender - y1) * scale))
            pen += font.advance(glyph) * scale
        width, height = int(math.ceil(pen)) + 2, size + 1
        if not edges:
            return np.zeros((height, width), dtype=np.float32)
        edges = np.array(edges, dtype=np.float64)
        x0, y0, x1, y1 = edges.T
        up = np.where(y1 > y0, 1, -1)
        low, high = np.minimum(y0, y1), np.maximum(y0, y1)
        coverage = np.zeros((height * oversample, width * oversample + 1), dtype=np.float32)
        for row in range(height * oversample):
            y = (row + 0.5) / oversample
            crossing = (low <= y) & (y < high)
            if not crossing.any():
                continue
            xs = x0[crossing] + (y - y0[crossing]) * (x1[crossing] - x0[crossing]) / (y1[crossing] - y0[crossing])
            order = np.argsort(xs)
            xs, winding = xs[order], np.cumsum(up[crossing][order])
            for left, right, turn in zip(xs[:-1], xs[1:], winding[:-1]):
                if turn:
                    first = int(np.clip(math.ceil(left * oversample - 0.5), 0, width * oversample))
                    last = int(np.clip(math.ceil(right * oversample - 0.5), 0, width * oversample))
                    coverage[row, first:last] = 1
        coverage = coverage[:, :width * oversample]
        return coverage.reshape(height, oversample, width, oversample).mean(axis=(1, 3))

    def stroke_mask(self, text, size):
        kdb = self.kdb
        region = self.generator.text(text, 0.001)
        step = max(1, int(900 / size))
        width = int(region.bbox().right / step) + 2
        values = region.rasterize(kdb.Point(0, -150), kdb.Vector(step, step), width, size + 1)
        return np.clip(np.array(values, dtype=np.float32)[::-1] / (step * step), 0, 1)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = np.ones((height, width, 3), dtype=np.float32)

    def blend(self, counts, code, alpha):
        """Paint pixels hit `counts` times, each hit at the given opacity."""
        strength = (1.0 - (1.0 - alpha) ** counts.reshape(self.height, self.width))[..., None]
        self.pixels = self.pixels * (1.0 - strength) + colour(code) * strength

    def counts(self, xs, ys):
        inside = (xs >= 0) & (xs < self.width) & (ys >= 0) & (ys < self.height)
        return np.bincount(ys[inside] * self.width + xs[inside], minlength=self.width * self.height)

    def lines(self, segments, code, alpha=None, thick=False):
        if len(segments) == 0:
            return
        segments = np.asarray(segments, dtype=np.float64)
        x0, y0, x1, y1 = segments.T
        steps = np.maximum(np.abs(x1 - x0), np.abs(y1 - y0)).astype(np.int64) + 1
        owner = np.repeat(np.arange(len(segments)), steps)
        offsets = np.arange(owner.size) - np.repeat(np.cumsum(steps) - steps, steps)
        fraction = offsets / np.maximum(steps[owner] - 1, 1)
        xs = np.rint(x0[owner] + fraction * (x1 - x0)[owner]).astype(np.int64)
        ys = np.rint(y0[owner] + fraction * (y1 - y0)[owner]).astype(np.int64)
        counts = self.counts(xs, ys)
        if thick:
            grid = counts.reshape(self.height, self.width)
            wide = grid.copy()
            wide[1:, :] = np.maximum(wide[1:, :], grid[:-1, :])
            wide[:, 1:] = np.maximum(wide[:, 1:], wide[:, :-1].copy())
            counts = wide.reshape(-1)
        if alpha is None:
            # Fade a layer by how often its lines cross the same pixels, so that a star of thousands of loads
            # still shows where they are while sparse leaf nets stay strong
            overlap = counts.sum() / max(1, np.count_nonzero(counts))
            alpha = float(np.clip(1.5 / overlap, 0.12, 0.9))
        self.blend(counts, code, alpha)

    def boxes(self, boxes, code, alpha=1.0):
        """Fill boxes given as pixel x0 y0 x1 y1, each at least one pixel."""
        if len(boxes) == 0:
            return
        boxes = np.asarray(boxes, dtype=np.float64)
        left = np.floor(boxes[:, 0]).astype(np.int64)
        top = np.floor(boxes[:, 1]).astype(np.int64)
        wide = np.maximum(np.ceil(boxes[:, 2]).astype(np.int64) - left, 1)
        tall = np.maximum(np.ceil(boxes[:, 3]).astype(np.int64) - top, 1)
        area = wide * tall
        owner = np.repeat(np.arange(len(boxes)), area)
        offsets = np.arange(owner.size) - np.repeat(np.cumsum(area) - area, area)
        xs = left[owner] + offsets % wide[owner]
        ys = top[owner] + offsets // wide[owner]
        counts = np.minimum(self.counts(xs, ys), 1)
        self.blend(counts, code, alpha)

    def outline(self, x0, y0, x1, y1, code):
        self.lines([(x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)], code, 1.0)

    def text(self, drawer, text, x, y, size, code=INK, centre=False, backing=None):
        mask = drawer.mask(text, size)
        height, width = mask.shape
        if centre:
            x, y = x - width // 2, y - height // 2
        x, y = int(round(x)), int(round(y))
        if backing:
            self.boxes([(x - 3, y - 1, x + width + 3, y + height + 1)], backing, 0.85)
        left, top = max(x, 0), max(y, 0)
        right, bottom = min(x + width, self.width), min(y + height, self.height)
        if right <= left or bottom <= top:
            return
        part = mask[top - y:bottom - y, left - x:right - x][..., None]
        area = self.pixels[top:bottom, left:right]
        self.pixels[top:bottom, left:right] = area * (1.0 - part) + colour(code) * part

    def png(self):
        rgb = np.clip(np.rint(self.pixels * 255), 0, 255).astype(np.uint8)
        rows = np.concatenate([np.zeros((self.height, 1), dtype=np.uint8), rgb.reshape(self.height, -1)], axis=1)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 6))
                + chunk(b"IEND", b""))


class Frame:
    """Place the die on a canvas, with a title above it and a legend band below, closed by an optional note."""

    def __init__(self, design, width, entries, drawer, note=None):
        self.design = design
        self.drawer = drawer
        self.entries = entries
        self.note = note
        self.margin = 16
        self.title_height = 36
        self.row_height = 24
        longest = max(drawer.mask(label, 15).shape[1] for _, _, label in entries)
        self.columns = max(1, min(4, (width - 2 * self.margin) // (longest + 60)))
        legend_rows = math.ceil(len(entries) / self.columns)
        x0, y0, x1, y1 = design.die
        self.scale = (width - 2 * self.margin) / (x1 - x0)
        self.die_height = int(round((y1 - y0) * self.scale))
        self.legend_top = self.title_height + self.die_height + 14
        height = self.legend_top + self.row_height * (max(1, legend_rows) + (1 if note else 0)) + self.margin
        self.canvas = Canvas(width, height)

    def x(self, value):
        return self.margin + (np.asarray(value, dtype=np.float64) - self.design.die[0]) * self.scale

    def y(self, value):
        return self.title_height + (self.design.die[3] - np.asarray(value, dtype=np.float64)) * self.scale

    def title(self, text):
        self.canvas.text(self.drawer, text, self.margin, 8, 20)

    def die_and_macros(self):
        x0, y0, x1, y1 = self.design.die
        macros = [instance for instance in self.design.instances.values() if instance.block]
        self.canvas.boxes([(self.x(m.x0), self.y(m.y1), self.x(m.x1), self.y(m.y0)) for m in macros], MACRO_FILL)
        for macro in macros:
            self.canvas.outline(self.x(macro.x0), self.y(macro.y1), self.x(macro.x1), self.y(macro.y0), MACRO_EDGE)
        self.canvas.outline(self.x(x0), self.y(y1), self.x(x1) - 1, self.y(y0), INK)
        return macros

    def macro_names(self, macros):
        for macro in macros:
            self.canvas.text(self.drawer, macro.name.replace("\\", ""), (self.x(macro.x0) + self.x(macro.x1)) / 2,
                             (self.y(macro.y0) + self.y(macro.y1)) / 2, 15, INK, centre=True, backing="#f4f4f4")

    def legend(self):
        """Write the legend entries, each a colour, a marker kind and a label, in columns."""
        column_width = (self.canvas.width - 2 * self.margin) // self.columns
        rows = max(1, math.ceil(len(self.entries) / self.columns))
        for index, (code, marker, label) in enumerate(self.entries):
            column, row = divmod(index, rows)
            x = self.margin + column * column_width
            y = self.legend_top + row * self.row_height
            middle = y + self.row_height // 2
            if marker == "line":
                self.canvas.lines([(x, middle - 1, x + 26, middle - 1)], code, 1.0, thick=True)
            elif marker == "dot":
                self.canvas.boxes([(x + 11, middle - 2, x + 15, middle + 2)], code)
            else:
                self.canvas.boxes([(x + 4, middle - 6, x + 22, middle + 6)], code)
                if code == MACRO_FILL:
                    self.canvas.outline(x + 4, middle - 6, x + 22, middle + 6, MACRO_EDGE)
            self.canvas.text(self.drawer, label, x + 34, middle - 8, 15)
        if self.note:
            self.canvas.text(self.drawer, self.note, self.margin + 4, self.legend_top + rows * self.row_height + 4, 15)


def level_colour(level, deepest):
    """Colour of a clock level on a blue to red ramp, darkened where it would be too pale on white."""
    if level is None:
        return GREY
    x = 0.05 + 0.95 * level / max(deepest, 1)
    # Polynomial fit of the Turbo colour map
    red = 0.13572138 + x * (4.61539260 + x * (-42.66032258 + x * (132.13108234 + x * (-152.94239396 + x * 59.28637943))))
    green = 0.09140261 + x * (2.19418839 + x * (4.84296658 + x * (-14.18503333 + x * (4.27729857 + x * 2.82956604))))
    blue = 0.10667330 + x * (12.64194608 + x * (-60.58204836 + x * (110.36276771 + x * (-89.90310912 + x * 27.34824973))))
    rgb = np.clip([red, green, blue], 0, 1)
    luminance = 0.299 * rgb[0] + 0.587 * rgb[1] + 0.114 * rgb[2]
    rgb = rgb * min(1.0, 0.62 / luminance)
    return "#" + "".join(f"{int(round(value * 255)):02x}" for value in rgb)


def clock_picture(design, drawer, width, dots, off_tree, odb_name):
    trees = [net for net in design.nets if net.level is not None or net.sig_type == "CLOCK"]
    stray = [net for net in design.nets if net.level is None and net.sig_type != "CLOCK"]
    # A net that no root reaches is a data net through a clock-type cell (a hold delay cell or a repair buffer on a
    # data path) unless it reaches a clock pin; then the walk has missed a clock net and the picture would be wrong
    missed = [net.name for net in stray for name, pin, _, _ in net.loads if pin in CLOCK_PINS]
    if missed:
        raise Failure(f"{len(missed)} nets reach a clock pin but no clock root reaches them: {' '.join(missed[:10])}")
    drawn = trees + stray if off_tree else trees
    levels = collections.Counter(net.level for net in drawn)
    pins = []
    for net in trees:
        for name, pin, x, y in net.loads:
            instance = design.instances.get(name)
            if instance is not None and not is_clock_cell(instance) and pin in CLOCK_PINS:
                pins.append((x, y, net.level))
    # Every register, latch and SRAM clock pin must hang on a drawn net
    reached = collections.Counter(name for net in trees if net.level is not None for name, pin, _, _ in net.loads
                                  if pin in CLOCK_PINS)
    unreached = [instance.name for instance in design.instances.values()
                 if reached[instance.name] < (2 if instance.block else 1 if SEQUENTIAL_MASTERS.search(instance.master)
                                               else 0)]
    if unreached:
        raise Failure(f"{len(unreached)} registers, latches or SRAMs have a clock pin that no drawn net reaches: "
                      f"{' '.join(unreached[:10])}")
    ordered = sorted((level for level in levels if level is not None))
    deepest = ordered[-1] if ordered else 0
    entries = [(level_colour(level, deepest), "line", f"level {level}: {levels[level]} nets") for level in ordered]
    if None in levels:
        entries.append((GREY, "line", f"nets no clock root reaches: {levels[None]}"))
    if stray and not off_tree:
        entries.append(("#ffffff", "dot", f"not drawn: {len(stray)} data nets through clock-type cells "
                                          "(no clock pin among their loads)"))
    if dots:
        entries.append(("#000000", "dot", f"register and SRAM clock pins: {len(pins)}"))
    else:
        entries.append(("#ffffff", "dot", f"register and SRAM clock pins not drawn ({len(pins)})"))
    entries.append((MACRO_FILL, "box", "SRAM macros"))
    frame = Frame(design, width, entries, drawer)
    frame.title(f"ulrx clock nets by level, {odb_name}: stars from each driver to its loads")
    macros = frame.die_and_macros()

    # Draw the nets, rootless and deepest first
    for level in sorted(levels, key=lambda level: math.inf if level is None else level, reverse=True):
        segments = []
        for net in (net for net in drawn if net.level == level):
            start = driver_place(design, net)
            if start is None:
                continue
            ends = [(x, y) for _, _, x, y in net.loads] + [place for _, place in net.sinks if place]
            segments.extend((start[0], start[1], x, y) for x, y in ends)
        if not segments:
            continue
        segments = np.array(segments, dtype=np.float64)
        segments = np.stack([frame.x(segments[:, 0]), frame.y(segments[:, 1]),
                             frame.x(segments[:, 2]), frame.y(segments[:, 3])], axis=1)
        frame.canvas.lines(segments, level_colour(level, deepest), thick=len(segments) < 300)

    # Mark the leaf pins over the nets
    if dots and pins:
        xs, ys = np.rint(frame.x([pin[0] for pin in pins])), np.rint(frame.y([pin[1] for pin in pins]))
        frame.canvas.boxes(np.stack([xs - 1, ys - 1, xs + 1, ys + 1], axis=1), "#000000", 0.6)
    frame.macro_names(macros)
    frame.legend()
    return frame.canvas, levels, len(pins)


def driver_place(design, net):
    """Centre of the driving instance, or the pin of the input port."""
    if net.driver:
        instance = design.instances.get(net.driver[0])
        if instance is None:
            return net.driver[2], net.driver[3]
        return (instance.x0 + instance.x1) / 2, (instance.y0 + instance.y1) / 2
    for _, place in net.sources:
        if place:
            return place
    return None


def unit_picture(design, drawer, width, units, small_unit, pin_limit, odb_name):
    totals = np.bincount(units.label, minlength=len(units.classes))
    by_name = np.bincount(units.label[units.by_name], minlength=len(units.classes))
    spreading = sorted(range(len(units.spreading)), key=lambda index: -totals[index])
    colours = {index: PALETTE[rank % len(PALETTE)] for rank, index in enumerate(spreading)}
    extra = {SRAM_WRAPPERS: SRAM_COLOUR, SMALL_UNITS: SMALL_COLOUR, CLOCK_TREE: CLOCK_TREE_COLOUR,
             UNKNOWN: UNKNOWN_COLOUR}
    colours.update({units.classes.index(name): code for name, code in extra.items()})
    labels = {index: f"{units.classes[index]}: {totals[index]} cells ({by_name[index]} by name)" for index in spreading}
    labels[units.classes.index(SRAM_WRAPPERS)] = f"{SRAM_WRAPPERS} ({len(units.wrappers)} wrappers): " \
                                                 f"{totals[units.classes.index(SRAM_WRAPPERS)]} cells"
    labels[units.classes.index(SMALL_UNITS)] = f"{len(units.small)} units under {small_unit} named cells: " \
                                               f"{totals[units.classes.index(SMALL_UNITS)]} cells"
    labels[units.classes.index(CLOCK_TREE)] = f"{CLOCK_TREE}, on clock nets only: " \
                                              f"{totals[units.classes.index(CLOCK_TREE)]} cells"
    labels[units.classes.index(UNKNOWN)] = f"{UNKNOWN}: {totals[units.classes.index(UNKNOWN)]} cells"
    shown = spreading + [units.classes.index(name) for name in extra if totals[units.classes.index(name)]]
    entries = [(colours[index], "box", labels[index]) for index in shown]
    entries.append((MACRO_FILL, "box", "SRAM macros"))
    note = (f"Cells without a unit in their name took, over {len(units.rounds)} rounds, the unit most common among "
            f"the cells on their signal nets, ties to the larger unit (clock nets and nets over {pin_limit} pins "
            f"left out).")
    frame = Frame(design, width, entries, drawer, note)
    frame.title(f"ulrx standard cells by unit, {odb_name} (tap, fill and decap cells left out)")
    macros = frame.die_and_macros()

    # Paint the big classes first so that small ones stay visible
    unknown = units.classes.index(UNKNOWN)
    for index in [unknown] + sorted((index for index in shown if index != unknown), key=lambda index: -totals[index]):
        chosen = np.flatnonzero(units.label == index)
        if not len(chosen):
            continue
        boxes = np.array([(units.cells[cell].x0, units.cells[cell].y1, units.cells[cell].x1, units.cells[cell].y0)
                          for cell in chosen], dtype=np.float64)
        frame.canvas.boxes(np.stack([frame.x(boxes[:, 0]), frame.y(boxes[:, 1]),
                                     frame.x(boxes[:, 2]), frame.y(boxes[:, 3])], axis=1), colours[index])
    frame.macro_names(macros)
    frame.legend()
    return frame.canvas, totals, by_name


def write_png(path, canvas):
    path = Path(path)
    partial = path.with_name(path.name + ".partial")
    try:
        path.parent.mkdir(parents=True, exist_ok=True)
        partial.write_bytes(canvas.png())
        partial.replace(path)
    except OSError as problem:
        raise Failure(f"cannot write {path} ({problem})")
    print(f"tree_pictures: wrote {path} ({canvas.width} x {canvas.height})", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    parser.add_argument("--clock", type=Path, required=True, help="clock tree picture to write")
    parser.add_argument("--units", type=Path, required=True, help="unit picture to write")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--small-unit", type=int, default=20,
                        help="units with fewer named cells share one colour and give no unit to other cells")
    parser.add_argument("--pin-limit", type=int, default=PIN_LIMIT,
                        help="signal nets with more pins (scan enable, resets) give no unit to their cells")
    parser.add_argument("--off-tree", action="store_true",
                        help="draw in grey the nets of clock-type cells that no clock root reaches")
    parser.add_argument("--no-pins", action="store_true", help="leave the register and SRAM clock pins out")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--keep", action="store_true", help="keep the Tcl script and the dump")
    args = parser.parse_args()

    started = time.time()
    try:
        if not args.odb.is_file():
            raise Failure(f"no database at {args.odb}")
        print(f"tree_pictures: reading {args.odb}", flush=True)
        design = read_design(args.odb.resolve(), args.openroad, args.pin_limit, args.keep)
        macros = sum(instance.block for instance in design.instances.values())
        print(f"tree_pictures: read {len(design.instances)} instances, {macros} macros, {len(design.nets)} clock "
              f"net candidates, {len(design.signals)} signal nets in {time.time() - started:.1f} s", flush=True)

        assign_levels(design)
        drawer = TextDrawer()
        label = f"{args.odb.resolve().parent.name}/{args.odb.name}"
        print("tree_pictures: drawing the clock nets", flush=True)
        clock_canvas, levels, pins = clock_picture(design, drawer, args.width, not args.no_pins, args.off_tree, label)
        if not any(level is not None for level in levels):
            raise Failure("no clock net found: neither a scan multiplexer output nor a clock port")
        for level in sorted(levels, key=lambda level: -1 if level is None else level):
            name = "no root" if level is None else f"level {level}"
            print(f"tree_pictures: {name}: {levels[level]} nets", flush=True)
        stray = sum(1 for net in design.nets if net.level is None and net.sig_type != "CLOCK")
        print(f"tree_pictures: {pins} register and SRAM clock pins; {stray} data nets through clock-type cells, "
              f"none with a clock pin among its loads,{' drawn in grey' if args.off_tree else ' not drawn'}",
              flush=True)

        print("tree_pictures: giving cells the unit of their nets", flush=True)
        units = assign_units(design, args.small_unit, args.pin_limit)
        print(f"tree_pictures: {int(units.by_name.sum())} of {len(units.cells)} cells have a unit in their name; "
              f"{sum(units.rounds)} took one from their nets in {len(units.rounds)} rounds "
              f"({', '.join(str(count) for count in units.rounds)}), {units.ties} of them on a tie", flush=True)
        if units.wrappers:
            print(f"tree_pictures: SRAM wrappers: {' '.join(units.wrappers)}", flush=True)
        if units.small:
            print(f"tree_pictures: units under {args.small_unit} named cells: {' '.join(units.small)}", flush=True)

        print("tree_pictures: drawing the units", flush=True)
        unit_canvas, totals, by_name = unit_picture(design, drawer, args.width, units, args.small_unit,
                                                    args.pin_limit, label)
        for index in sorted(range(len(units.classes)), key=lambda index: -totals[index]):
            if totals[index]:
                print(f"tree_pictures: {units.classes[index]}: {totals[index]} cells, {by_name[index]} by name",
                      flush=True)
        unknown = [cell.name for cell, code in zip(units.cells, units.label) if units.classes[code] == UNKNOWN]
        numbered = sum(1 for name in unknown if SYNTHESIS_NAME.match(name))
        repair = sum(1 for name in unknown if REPAIR_NAME.match(name))
        print(f"tree_pictures: of the {len(unknown)} cells with no unit found, {numbered} have a synthesis number "
              f"for a name and {repair} a resizer name", flush=True)

        # Write both only once both are drawn
        write_png(args.clock, clock_canvas)
        write_png(args.units, unit_canvas)
    except Failure as problem:
        print(f"tree_pictures: FAIL, {problem}", file=sys.stderr)
        return 1
    print(f"tree_pictures: done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
