#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, kit_lef_files, placed_box, read_def, read_lef
from spare_report import core_box

WHITE = b"\xff\xff\xff"
OUTLINE = b"\x40\x40\x40"
MACRO = b"\x90\x90\x90"
CELL = b"\xd8\xd8\xd8"
GRID = b"\xe0\x10\x10"
CHANNEL = b"\x10\x30\xe0"
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
SPARE_PIXELS = 3


class Canvas:
    def __init__(self, die, scale):
        self.die = die
        self.scale = scale
        self.width = int(round((die[2] - die[0]) * scale))
        self.height = int(round((die[3] - die[1]) * scale))
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def fill(self, left, bottom, right, top, colour, least=1):
        column = (left - self.die[0]) * self.scale
        row = (self.die[3] - top) * self.scale
        span_x = max((right - left) * self.scale, least)
        span_y = max((top - bottom) * self.scale, least)
        column -= (span_x - (right - left) * self.scale) / 2
        row -= (span_y - (top - bottom) * self.scale) / 2
        first_column = max(int(round(column)), 0)
        last_column = min(max(int(round(column + span_x)), first_column + 1), self.width)
        first_row = max(int(round(row)), 0)
        last_row = min(max(int(round(row + span_y)), first_row + 1), self.height)
        run = colour * (last_column - first_column)
        for line in range(first_row, last_row):
            start = (line * self.width + first_column) * 3
            self.pixels[start:start + len(run)] = run

    def outline(self, box, colour):
        thin = 1 / self.scale
        self.fill(box[0], box[1], box[2], box[1] + thin, colour)
        self.fill(box[0], box[3] - thin, box[2], box[3], colour)
        self.fill(box[0], box[1], box[0] + thin, box[3], colour)
        self.fill(box[2] - thin, box[1], box[2], box[3], colour)

    def png(self):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[line * stride:(line + 1) * stride]) for line in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def draw(arguments):
    library = read_lef(arguments.lef or kit_lef_files())
    design = read_def(arguments.def_file, want_nets=False)
    if "COMPONENTS" not in design.sections:
        raise ReadError(f"{arguments.def_file} has no COMPONENTS section")
    spares = [component for name, component in design.components.items() if name.startswith("spare_")]
    if not spares:
        print(f"FAIL: {arguments.def_file} holds no spare_ cell")
        return 1

    canvas = Canvas(design.die, arguments.scale)
    macros = []
    for name, component in design.components.items():
        if component.status == "UNPLACED" or name.startswith("spare_"):
            continue
        macro = library.macro(component.cell)
        if macro.kind.startswith("BLOCK"):
            macros.append(placed_box(component, macro))
        elif not component.cell.startswith(NOT_LOGIC):
            canvas.fill(*placed_box(component, macro), CELL)
    for box in macros:
        canvas.fill(*box, MACRO)

    # spare cells on top, grown to stay visible
    counts = {GRID: 0, CHANNEL: 0}
    for component in spares:
        colour = CHANNEL if component.name.startswith("spare_c") else GRID
        counts[colour] += 1
        canvas.fill(*placed_box(component, library.macro(component.cell)), colour, least=SPARE_PIXELS)

    canvas.outline(design.die, OUTLINE)
    canvas.outline(core_box(design, library), OUTLINE)
    data = canvas.png()
    with open(arguments.out, "wb") as handle:
        handle.write(data)
    print(f"spare map {arguments.out}: {canvas.width} x {canvas.height} pixels, {len(data)} bytes, "
          f"{len(macros)} macros, {counts[GRID]} grid and {counts[CHANNEL]} channel spare cells")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draws the spare cells of a layout as a PNG picture.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()
    try:
        return draw(arguments)
    except (ReadError, ValueError, IndexError, KeyError, OSError) as error:
        print(f"ERROR: spare map could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
