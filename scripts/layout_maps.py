#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# bins with less free row area than this share of a full bin are left out, because a few cells
# in a sliver beside a halo swing their density far past anything a placer would see
MIN_FREE_SHARE = 0.2
MAP_PIXELS = 640
WORST_COUNT = 10
EDGE_SHARE = 0.25


class InputError(Exception):
    pass


def read_platform(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read platform file {path}: {error.strerror}")
    lists = {}
    for name in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(rf"^set {name} \{{?([^}}\n]*)\}}?$", text, re.M)
        if not match or not match.group(1).split():
            raise InputError(f"{path}: no 'set {name}' line")
        lists[name] = match.group(1).split()
    return lists


class Library:
    def __init__(self, platform):
        self.sizes = {}
        self.obstructions = {}
        self.directions = {}
        self.sites = {}
        self.macros = set()
        for path in platform["tech_lef"] + platform["cell_lefs"]:
            self.read(path)
        for path in platform["macro_lefs"]:
            self.macros |= self.read(path)

    def read(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        found = set()
        block = kind = layer = None
        in_obs = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "MACRO", "SITE") and len(words) == 2 and ";" not in line:
                    kind, block = words[0], words[1]
                    if kind == "MACRO":
                        found.add(block)
                        self.obstructions[block] = []
                continue
            if words == ["END", block]:
                block = layer = None
                in_obs = False
            elif kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                self.directions.setdefault(block, None)
            elif kind == "LAYER" and words[0] == "DIRECTION" and len(words) >= 2:
                self.directions[block] = words[1][0]
            elif kind in ("MACRO", "SITE") and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                (self.sizes if kind == "MACRO" else self.sites)[block] = size
            elif kind == "MACRO" and words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT" and layer:
                self.obstructions[block].append((layer, tuple(float(value) for value in words[1:5])))
            elif in_obs and words == ["END"]:
                in_obs = False
        return found


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Layout:
    def __init__(self, path, library):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read DEF {path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
        if not units or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA, not a DEF layout")
        self.units = float(units.group(1))
        self.die = tuple(float(value) / self.units for value in die.groups())
        self.name = Path(path).name

        # rows
        rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
        if not rows:
            raise InputError(f"{path}: no ROW statements")
        self.rows = []
        for site, x, y, count_x, count_y, step_x, _ in rows:
            if site not in library.sites:
                raise InputError(f"{path}: site {site} is in no LEF of the platform")
            width, height = library.sites[site]
            left, bottom = float(x) / self.units, float(y) / self.units
            span = max(int(count_x) * float(step_x) / self.units, width)
            self.rows.append((left, bottom, left + span, bottom + height * int(count_y)))
        self.rows = np.array(self.rows)
        self.core = (self.rows[:, 0].min(), self.rows[:, 1].min(), self.rows[:, 2].max(), self.rows[:, 3].max())

        # components
        cells, self.macros, unknown, unplaced = [], [], set(), 0
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\w+)")
        statements = [part for part in section(text, "COMPONENTS").split(";") if part.strip()]
        if not statements:
            raise InputError(f"{path}: no COMPONENTS")
        for statement in statements:
            match = pattern.search(statement)
            if not match:
                unplaced += 1
                continue
            name, master, x, y, orientation = match.groups()
            if master not in library.sizes:
                unknown.add(master)
                continue
            width, height = library.sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = float(x) / self.units, float(y) / self.units
            box = (left, bottom, left + width, bottom + height)
            if master in library.macros:
                self.macros.append((name.replace("\\", ""), master, orientation, box))
            else:
                cells.append(box)
        if unknown:
            raise InputError(f"{path}: {len(unknown)} masters not in the platform LEFs ({sorted(unknown)[0]})")
        if unplaced:
            raise InputError(f"{path}: {unplaced} components without a location, not a placed layout")
        self.cells = np.array(cells).reshape(-1, 4)

        # tracks and gcell grid
        self.tracks = {}
        for axis, start, count, step, layers in re.findall(
                r"^TRACKS ([XY]) (\S+) DO (\d+) STEP (\S+) LAYER ([^;]+);", text, re.M):
            positions = (float(start) + float(step) * np.arange(int(count))) / self.units
            for layer in layers.split():
                known = self.tracks.setdefault((layer, axis), np.empty(0))
                self.tracks[(layer, axis)] = np.union1d(known, np.round(positions, 6))
        self.gcell_lines = {}
        for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (\S+) DO (\d+) STEP (\S+)", text, re.M):
            positions = (float(start) + float(step) * np.arange(int(count))) / self.units
            self.gcell_lines[axis] = np.union1d(self.gcell_lines.get(axis, np.empty(0)), np.round(positions, 6))

    # placed boxes of macro obstructions on one layer, taken from the LEF OBS and turned with the instance
    def obstructions(self, library, layer):
        boxes = []
        for _, master, orientation, box in self.macros:
            width, height = box[2] - box[0], box[3] - box[1]
            for obs_layer, (x0, y0, x1, y1) in library.obstructions.get(master, []):
                if obs_layer != layer:
                    continue
                if orientation in ("E", "W", "FE", "FW"):
                    boxes.append(box)
                    continue
                if orientation in ("FN", "S"):
                    x0, x1 = width - x1, width - x0
                if orientation in ("FS", "S"):
                    y0, y1 = height - y1, height - y0
                boxes.append((box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1))
        return boxes


# exact overlap area of every box with every bin of a grid
def spread(boxes, x_edges, y_edges):
    boxes = np.asarray(boxes, dtype=float).reshape(-1, 4)
    overlap_x = np.clip(np.minimum(boxes[:, 2:3], x_edges[None, 1:]) - np.maximum(boxes[:, 0:1], x_edges[None, :-1]), 0, None)
    overlap_y = np.clip(np.minimum(boxes[:, 3:4], y_edges[None, 1:]) - np.maximum(boxes[:, 1:2], y_edges[None, :-1]), 0, None)
    return overlap_x.T @ overlap_y


def subtract_intervals(start, end, blocked):
    pieces = []
    for low, high in sorted(blocked):
        if high <= start or low >= end:
            continue
        if low > start:
            pieces.append((start, low))
        start = max(start, high)
    if start < end:
        pieces.append((start, end))
    return pieces


def placement_density(layout, bin_size, halo):
    core = layout.core
    x_edges = core[0] + bin_size * np.arange(int(np.ceil((core[2] - core[0]) / bin_size - 1e-9)) + 1)
    y_edges = core[1] + bin_size * np.arange(int(np.ceil((core[3] - core[1]) / bin_size - 1e-9)) + 1)
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, _, _, box in layout.macros]

    free_boxes = []
    for left, bottom, right, top in layout.rows:
        blocked = [(box[0], box[2]) for box in keepouts if box[1] < top and box[3] > bottom]
        free_boxes += [(low, bottom, high, top) for low, high in subtract_intervals(left, right, blocked)]
    free = spread(free_boxes, x_edges, y_edges)
    used = spread(layout.cells, x_edges, y_edges)

    counted = free >= MIN_FREE_SHARE * bin_size * bin_size
    density = np.full(free.shape, np.nan)
    density[counted] = used[counted] / free[counted]
    return x_edges, y_edges, density


def parse_range(text, library):
    names = [name for name in library.directions if re.fullmatch(r"M\d+", name)]
    names.sort(key=lambda name: int(name[1:]))
    first, _, last = text.partition("-")
    last = last or first
    if first not in names or last not in names:
        raise InputError(f"layer range {text}: not routing layers of the tech LEF")
    return names[names.index(first):names.index(last) + 1]


def read_guides(path, library, nets):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read guides {path}: {error.strerror}")
    records = []
    net = None
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words == ["("] and net is not None and not inside:
            inside = True
        elif words == [")"] and inside:
            inside, net = False, None
        elif inside and len(words) == 5:
            layer = words[4]
            if layer not in library.directions:
                raise InputError(f"{path}:{number}: unknown layer {layer}")
            try:
                box = [int(value) for value in words[:4]]
            except ValueError:
                raise InputError(f"{path}:{number}: bad rectangle '{line.strip()}'")
            if box[0] >= box[2] or box[1] >= box[3]:
                raise InputError(f"{path}:{number}: empty rectangle '{line.strip()}'")
            records.append((nets.setdefault(net, len(nets)), layer, *box))
        elif not inside and len(words) == 1 and net is None:
            net = words[0]
        else:
            raise InputError(f"{path}:{number}: unexpected line '{line.strip()}'")
    if inside or net is not None:
        raise InputError(f"{path}: ends inside the guide of net {net}")
    if not records:
        raise InputError(f"{path}: no guides")
    return records


def gcell_edges(layout, axis):
    lines = layout.gcell_lines.get(axis)
    if lines is None or len(lines) < 2:
        raise InputError(f"{layout.name}: no GCELLGRID {axis}, pass the DEF written with the guides")
    low, high = (layout.die[0], layout.die[2]) if axis == "X" else (layout.die[1], layout.die[3])
    edges = lines[(lines >= low) & (lines < high)]
    if edges[0] > low:
        edges = np.concatenate(([low], edges))
    # the last grid line starts the last gcell, which runs to the die edge
    return np.append(edges, high)


def routing_congestion(layout, library, guides_path, layers, adjustments):
    x_edges, y_edges = gcell_edges(layout, "X"), gcell_edges(layout, "Y")
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    nets = {}
    records = read_guides(guides_path, library, nets)

    # demand
    wanted = {layer: index for index, layer in enumerate(layers)}
    kept = [record for record in records if record[1] in wanted]
    if not kept:
        raise InputError(f"{guides_path}: no guides on {layers[0]}..{layers[-1]}")
    net = np.array([record[0] for record in kept], dtype=np.int64)
    layer = np.array([wanted[record[1]] for record in kept], dtype=np.int64)
    box = np.array([record[2:] for record in kept], dtype=float) / layout.units
    first_x = np.clip(np.searchsorted(x_edges, box[:, 0] + 1e-6, "right") - 1, 0, columns - 1)
    last_x = np.clip(np.searchsorted(x_edges, box[:, 2] - 1e-6, "left") - 1, first_x, columns - 1)
    first_y = np.clip(np.searchsorted(y_edges, box[:, 1] + 1e-6, "right") - 1, 0, rows - 1)
    last_y = np.clip(np.searchsorted(y_edges, box[:, 3] - 1e-6, "left") - 1, first_y, rows - 1)
    width = last_x - first_x + 1
    counts = width * (last_y - first_y + 1)
    owner = np.repeat(np.arange(len(kept)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = first_x[owner] + offset % width[owner]
    row = first_y[owner] + offset // width[owner]
    # a net counts once per gcell and layer however many of its guides overlap there
    cell = (layer[owner] * columns + column) * rows + row
    unique = np.unique(net[owner] * (len(layers) * columns * rows) + cell)
    demand = np.bincount(unique % (len(layers) * columns * rows),
                         minlength=len(layers) * columns * rows).reshape(len(layers), columns, rows).astype(float)

    # capacity
    capacity = np.zeros_like(demand)
    directions = []
    for index, name in enumerate(layers):
        direction = library.directions.get(name)
        if direction not in ("H", "V"):
            raise InputError(f"{name}: no direction in the tech LEF")
        directions.append(direction)
        axis = "Y" if direction == "H" else "X"
        tracks = layout.tracks.get((name, axis))
        if tracks is None or not len(tracks):
            raise InputError(f"{layout.name}: no TRACKS {axis} for {name}")
        across, along = (y_edges, x_edges) if direction == "H" else (x_edges, y_edges)
        per_gcell = np.diff(np.searchsorted(tracks, across - 1e-6))
        share = np.ones(len(along) - 1)
        layer_capacity = np.outer(share, per_gcell)
        for obstruction in layout.obstructions(library, name):
            low, high = (obstruction[1], obstruction[3]) if direction == "H" else (obstruction[0], obstruction[2])
            start, end = (obstruction[0], obstruction[2]) if direction == "H" else (obstruction[1], obstruction[3])
            lowered = np.maximum(across[:-1], low)
            raised = np.minimum(across[1:], high)
            blocked_tracks = np.clip(np.searchsorted(tracks, raised - 1e-6) - np.searchsorted(tracks, lowered - 1e-6), 0, None)
            covered = np.clip(np.minimum(along[1:], end) - np.maximum(along[:-1], start), 0, None) / np.diff(along)
            layer_capacity -= np.outer(covered, blocked_tracks)
        layer_capacity *= 1.0 - adjustments.get(name, 0.0)
        capacity[index] = layer_capacity if direction == "H" else layer_capacity.T
    capacity = np.clip(np.round(capacity, 6), 0, None)

    # gcells that a macro leaves with under a quarter of their tracks stay out of the ratios. The
    # guides of the macro pins end in them, so a few nets there would read as several times overflow
    nominal = capacity.reshape(len(layers), -1).max(axis=1)[:, None, None]
    edge = capacity < EDGE_SHARE * nominal
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(edge, 0.0, demand / np.where(edge, 1.0, capacity))
    return {"edge": edge & (demand > 0), "x_edges": x_edges, "y_edges": y_edges, "layers": layers, "directions": directions,
            "demand": demand, "capacity": capacity, "ratio": ratio, "nets": len(nets),
            "skipped": len(records) - len(kept)}


# colour scale, dark blue at 0 through cyan, green and yellow to red at 100%
STOPS = np.array([[0.0, 20, 20, 120], [0.2, 0, 70, 230], [0.4, 0, 200, 220], [0.6, 90, 210, 60],
                  [0.8, 250, 200, 0], [1.0, 205, 0, 0]])
OVER = (230, 0, 230)
EMPTY = (245, 245, 245)
MACRO = (120, 120, 120)
HALO = (190, 190, 190)
INK = (0, 0, 0)


def colours(values):
    values = np.asarray(values, dtype=float)
    result = np.empty(values.shape + (3,), dtype=np.uint8)
    clipped = np.clip(np.nan_to_num(values, nan=0.0, posinf=1.0), 0, 1)
    for channel in range(3):
        result[..., channel] = np.round(np.interp(clipped, STOPS[:, 0], STOPS[:, channel + 1]))
    result[values > 1 + 1e-9] = OVER
    result[np.isnan(values)] = EMPTY
    return result


FONT = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "%": "18 19 02 04 08 13 03", ">": "08 04 02 01 02 04 08", ".": "00 00 00 00 00 0C 0C",
    "-": "00 00 00 1F 00 00 00", "_": "00 00 00 00 00 00 1F", "/": "00 01 02 04 08 10 00",
    ",": "00 00 00 00 0C 04 08", ":": "00 0C 0C 00 0C 0C 00", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", " ": "00 00 00 00 00 00 00",
}


def draw_text(image, x, y, text, scale=2, colour=INK):
    for character in text.upper():
        rows = FONT.get(character, FONT[" "]).split()
        for row, bits in enumerate(rows):
            value = int(bits, 16)
            for column in range(5):
                if value & (0x10 >> column):
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def text_width(text, scale=2):
    return 6 * scale * len(text) - scale


class Canvas:
    LEFT, TOP, BOTTOM, LEGEND = 56, 44, 40, 150

    def __init__(self, die, title):
        self.die = die
        self.scale = MAP_PIXELS / max(die[2] - die[0], die[3] - die[1])
        self.width = int(round((die[2] - die[0]) * self.scale))
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.image = np.full((self.TOP + self.height + self.BOTTOM, self.LEFT + self.width + self.LEGEND, 3),
                             255, dtype=np.uint8)
        draw_text(self.image, self.LEFT, 12, title)
        self.x = die[0] + (np.arange(self.width) + 0.5) / self.scale
        self.y = die[3] - (np.arange(self.height) + 0.5) / self.scale

    def view(self):
        return self.image[self.TOP:self.TOP + self.height, self.LEFT:self.LEFT + self.width]

    def paint_grid(self, values, x_edges, y_edges):
        column = np.searchsorted(x_edges, self.x, "right") - 1
        row = np.searchsorted(y_edges, self.y, "right") - 1
        inside_x = (column >= 0) & (column < len(x_edges) - 1)
        inside_y = (row >= 0) & (row < len(y_edges) - 1)
        picked = values[np.clip(column, 0, len(x_edges) - 2)[None, :], np.clip(row, 0, len(y_edges) - 2)[:, None]]
        picked = np.where(inside_y[:, None] & inside_x[None, :], picked, np.nan)
        self.view()[:] = colours(picked)

    def pixels(self, box):
        left = int(np.floor((box[0] - self.die[0]) * self.scale))
        right = int(np.ceil((box[2] - self.die[0]) * self.scale))
        top = int(np.floor((self.die[3] - box[3]) * self.scale))
        bottom = int(np.ceil((self.die[3] - box[1]) * self.scale))
        return max(left, 0), min(right, self.width), max(top, 0), min(bottom, self.height)

    def fill(self, box, colour):
        left, right, top, bottom = self.pixels(box)
        self.view()[top:bottom, left:right] = colour

    def outline(self, box, colour=INK, label=None):
        left, right, top, bottom = self.pixels(box)
        view = self.view()
        view[top:bottom, left:min(left + 2, right)] = colour
        view[top:bottom, max(right - 2, left):right] = colour
        view[top:min(top + 2, bottom), left:right] = colour
        view[max(bottom - 2, top):bottom, left:right] = colour
        if label:
            draw_text(self.image, self.LEFT + left + 4, self.TOP + top + 4, label, scale=1, colour=colour)

    def axes(self, step=20):
        self.outline(self.die)
        for value in np.arange(np.ceil(self.die[0] / step) * step, self.die[2] + 1e-6, step):
            x = self.LEFT + int(round((value - self.die[0]) * self.scale))
            self.image[self.TOP + self.height:self.TOP + self.height + 6, x:x + 2] = INK
            label = f"{value:.0f}"
            draw_text(self.image, x - text_width(label) // 2, self.TOP + self.height + 10, label)
        for value in np.arange(np.ceil(self.die[1] / step) * step, self.die[3] + 1e-6, step):
            y = self.TOP + int(round((self.die[3] - value) * self.scale))
            self.image[y:y + 2, self.LEFT - 6:self.LEFT] = INK
            label = f"{value:.0f}"
            draw_text(self.image, self.LEFT - 10 - text_width(label), y - 7, label)
        draw_text(self.image, self.LEFT + self.width - text_width("UM"), self.TOP + self.height + 26, "UM", scale=1)

    def legend(self, over_label=None, swatches=()):
        left = self.LEFT + self.width + 24
        top, height = self.TOP + 40, 300
        scale = colours(np.linspace(1, 0, height))
        self.image[top:top + height, left:left + 24] = scale[:, None, :]
        for percent in range(0, 101, 20):
            y = top + int(round((100 - percent) / 100 * (height - 1)))
            self.image[y:y + 2, left + 24:left + 30] = INK
            draw_text(self.image, left + 34, y - 7, f"{percent}%")
        below = top + height + 20
        for label, colour in ([(over_label, OVER)] if over_label else []) + list(swatches):
            self.image[below:below + 16, left:left + 24] = colour
            draw_text(self.image, left + 34, below + 1, label)
            below += 26

    def save(self, path):
        height, width, _ = self.image.shape
        raw = b"".join(b"\x00" + self.image[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def parse_region(text):
    name, _, numbers = text.partition("=")
    try:
        box = tuple(float(value) for value in numbers.split(","))
    except ValueError:
        box = ()
    if not name or len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise argparse.ArgumentTypeError(f"region '{text}': expected NAME=XL,YL,XH,YH in um")
    return name, box


def centres(edges):
    return (edges[:-1] + edges[1:]) / 2


def in_region(x_edges, y_edges, box):
    x, y = centres(x_edges), centres(y_edges)
    return ((x >= box[0]) & (x < box[2]))[:, None] & ((y >= box[1]) & (y < box[3]))[None, :]


def density_line(label, values):
    values = values[~np.isnan(values)]
    if not len(values):
        return f"{label:<14} no free bins"
    return (f"{label:<14} {len(values):5d} bins  mean {100 * values.mean():5.1f}%  "
            f"p95 {100 * np.percentile(values, 95):5.1f}%  max {100 * values.max():5.1f}%")


def report_density(layout, x_edges, y_edges, density, bin_size, regions):
    print(f"layout         {layout.name}, die {layout.die[2] - layout.die[0]:.1f} x {layout.die[3] - layout.die[1]:.1f} um, "
          f"{len(layout.macros)} macros, {len(layout.cells)} cells, {layout.cells_area:.0f} um2 of cell area")
    print(f"placement density, {bin_size:g} um bins, macros and halos blocked")
    print(density_line("core", density))
    for name, box in regions:
        print(density_line(name, np.where(in_region(x_edges, y_edges, box), density, np.nan)))
    order = np.argsort(np.nan_to_num(density, nan=-1.0), axis=None, kind="stable")[::-1][:5]
    x, y = centres(x_edges), centres(y_edges)
    densest = ", ".join(f"{100 * density.flat[index]:.0f}% at ({x[index // density.shape[1]]:.1f}, "
                        f"{y[index % density.shape[1]]:.1f})" for index in order)
    print(f"densest bins   {densest}")


def report_congestion(congestion, regions, spacing):
    ratio, demand, capacity = congestion["ratio"], congestion["demand"], congestion["capacity"]
    x_edges, y_edges = congestion["x_edges"], congestion["y_edges"]
    print(f"routing congestion, {len(x_edges) - 1} x {len(y_edges) - 1} gcells, {congestion['nets']} nets with guides, "
          f"{congestion['skipped']} guides on other layers left out")
    print("layer  dir  tracks/gcell  demand/capacity  >80%  >100%  worst")
    for index, layer in enumerate(congestion["layers"]):
        total = capacity[index].sum()
        usage = demand[index].sum() / total if total else float("inf")
        print(f"{layer:<6} {congestion['directions'][index]:<4} {np.median(capacity[index]):12.1f}  {100 * usage:14.1f}%  "
              f"{int((ratio[index] > 0.8).sum()):4d}  {int((ratio[index] > 1.0).sum()):5d}  {100 * ratio[index].max():5.0f}%")
    for direction in ("H", "V"):
        chosen = [index for index, value in enumerate(congestion["directions"]) if value == direction]
        summed_capacity = capacity[chosen].sum(axis=0)
        with np.errstate(divide="ignore", invalid="ignore"):
            summed = np.where(summed_capacity > 0, demand[chosen].sum(axis=0) / summed_capacity, 0.0)
        print(f"{direction} sum          gcells >80% {int((summed > 0.8).sum())}, >100% {int((summed > 1.0).sum())}, "
              f"worst {100 * summed.max():.0f}%")
    worst = ratio.max(axis=0)
    print(f"macro edges    {int(congestion['edge'].sum())} layer gcells with guides but under a quarter of the tracks, "
          f"left out")
    print(f"max over layers gcells >80% {int((worst > 0.8).sum())}, >100% {int((worst > 1.0).sum())}")
    for name, box in regions:
        inside = worst[in_region(x_edges, y_edges, box)]
        if len(inside):
            print(f"  {name:<12} mean {100 * np.mean(np.minimum(inside, 10)):5.1f}%  max {100 * inside.max():5.0f}%  "
                  f">100% {int((inside > 1.0).sum())} gcells")

    # worst hotspots, one gcell for each spot so that a single cluster does not fill the list
    x, y = centres(x_edges), centres(y_edges)
    order = np.lexsort((-demand.max(axis=0).ravel(), -worst.ravel()))
    listed = []
    print("worst gcells (centre um, layer, nets / tracks)")
    for index in order:
        column, row = divmod(int(index), worst.shape[1])
        if worst[column, row] <= 0 or len(listed) == WORST_COUNT:
            break
        if any(abs(x[column] - x[other]) < spacing and abs(y[row] - y[other_row]) < spacing for other, other_row in listed):
            continue
        listed.append((column, row))
        layer = int(np.argmax(ratio[:, column, row]))
        print(f"  ({x[column]:6.1f}, {y[row]:6.1f})  {congestion['layers'][layer]}  "
              f"{demand[layer, column, row]:.0f} / {capacity[layer, column, row]:.1f}  {100 * worst[column, row]:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Placement density and global route congestion maps of a layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or globally routed DEF")
    parser.add_argument("--guides", help="route guides of the global route; without them only the density map")
    parser.add_argument("--platform", required=True, help="platform tcl naming tech_lef, cell_lefs and macro_lefs")
    parser.add_argument("--out-prefix", required=True, help="maps are written as PREFIX_density.png and PREFIX_congestion.png")
    parser.add_argument("--bin", type=float, default=5.0, help="density bin size in um (default 5)")
    parser.add_argument("--halo", type=float, default=2.0, help="placement halo around macros in um (default 2)")
    parser.add_argument("--layers", default="M2-M7", help="routing layers of the congestion map (default M2-M7)")
    parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=SHARE",
                        help="take this share of a layer's tracks off its capacity, as the router's layer adjustment does")
    parser.add_argument("--region", action="append", default=[], type=parse_region, metavar="NAME=XL,YL,XH,YH",
                        help="named area in um, reported on its own and outlined on the maps")
    arguments = parser.parse_args()
    if arguments.bin <= 0:
        parser.error("--bin must be positive")

    try:
        library = Library(read_platform(arguments.platform))
        layout = Layout(arguments.def_file, library)
        if not len(layout.cells):
            raise InputError(f"{arguments.def_file}: no placed standard cells")
        layout.cells_area = float(np.prod(layout.cells[:, 2:] - layout.cells[:, :2], axis=1).sum())
        x_edges, y_edges, density = placement_density(layout, arguments.bin, arguments.halo)
        if np.isnan(density).all():
            raise InputError(f"{arguments.def_file}: no bin has free row area")
        congestion = None
        if arguments.guides:
            layers = parse_range(arguments.layers, library)
            adjustments = {}
            for item in arguments.adjust:
                name, _, share = item.partition("=")
                for layer in parse_range(name, library):
                    adjustments[layer] = float(share)
            congestion = routing_congestion(layout, library, arguments.guides, layers, adjustments)
    except InputError as error:
        print(f"layout_maps: {error}", file=sys.stderr)
        sys.exit(1)

    output = Path(arguments.out_prefix)
    output.parent.mkdir(parents=True, exist_ok=True)

    # density map
    canvas = Canvas(layout.die, f"{layout.name}: placement density, {arguments.bin:g} um bins")
    canvas.paint_grid(density, x_edges, y_edges)
    for _, _, _, box in layout.macros:
        halo = arguments.halo
        canvas.fill((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), HALO)
    for _, _, _, box in layout.macros:
        canvas.fill(box, MACRO)
    for name, box in arguments.region:
        canvas.outline(box, label=name)
    canvas.axes()
    canvas.legend(swatches=[("macro", MACRO), ("halo", HALO)])
    density_path = f"{output}_density.png"
    canvas.save(density_path)

    report_density(layout, x_edges, y_edges, density, arguments.bin, arguments.region)
    print(f"density map    {density_path}")

    if congestion:
        layers = congestion["layers"]
        canvas = Canvas(layout.die, f"{layout.name}: congestion, max of {layers[0]}-{layers[-1]}")
        canvas.paint_grid(congestion["ratio"].max(axis=0), congestion["x_edges"], congestion["y_edges"])
        for _, _, _, box in layout.macros:
            canvas.outline(box, colour=MACRO)
        for name, box in arguments.region:
            canvas.outline(box, label=name)
        canvas.axes()
        canvas.legend(over_label=">100%", swatches=[("macro", MACRO)])
        congestion_path = f"{output}_congestion.png"
        canvas.save(congestion_path)
        report_congestion(congestion, arguments.region, arguments.bin)
        print(f"congestion map {congestion_path}")


if __name__ == "__main__":
    main()
