#!/usr/bin/env python3
"""Map of a level's spare cells from its DEF: blocks dark grey, other cells light grey, spare
gates blue, spare flops green on clk and red on ring_clk (a clock net named after ring_clk)."""
import argparse
import re
import struct
import zlib

COLOURS = {
    "block": (70, 70, 70),
    "cell": (200, 200, 200),
    "gate": (30, 90, 230),
    "clk": (20, 160, 40),
    "ring_clk": (220, 30, 30),
    "background": (255, 255, 255),
}


def read_def(path):
    """Die box, each placed component's name, master and origin, and the spare flops on ring_clk."""
    die = None
    components = []
    ring = set()
    section = None
    net = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name, master, int(x), int(y)))
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                if "ring_clk" in net:
                    ring.update(re.findall(r"\(\s*(spare_\S+)\s+CLK\s*\)", line))
    return die, components, ring


def read_sizes(lefs):
    """Each macro's size in microns, from the LEF files."""
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--units", type=int, default=1000, help="DEF units a micron")
    arguments = parser.parse_args()

    die, components, ring = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    scale = arguments.width / ((die[2] - die[0]) / arguments.units)
    width = arguments.width
    height = int(round((die[3] - die[1]) / arguments.units * scale))
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x, y, w, h, colour, least=1):
        left = int((x - die[0] / arguments.units) * scale)
        top = height - int((y - die[1] / arguments.units + h) * scale)
        right = max(left + least, int((x - die[0] / arguments.units + w) * scale))
        bottom = max(top + least, height - int((y - die[1] / arguments.units) * scale))
        for row in range(max(0, top), min(height, bottom)):
            for column in range(max(0, left), min(width, right)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    layers = {"block": [], "cell": [], "gate": [], "clk": [], "ring_clk": []}
    for name, master, x, y in components:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        w, h = sizes[master]
        if w * h > 50:
            kind = "block"
        elif name.startswith("spare_"):
            kind = "gate"
            if master.startswith(("SDF", "DFF")):
                kind = "ring_clk" if name in ring else "clk"
        else:
            kind = "cell"
        layers[kind].append((x / arguments.units, y / arguments.units, w, h))
    for kind in ("block", "cell", "gate", "clk", "ring_clk"):
        least = 1 if kind in ("block", "cell") else 3
        for x, y, w, h in layers[kind]:
            fill(x, y, w, h, COLOURS[kind], least)
    write_png(arguments.png, width, height, pixels)
    print(f"{arguments.png}: {width} x {height}, {len(layers['gate'])} spare gates, "
          f"{len(layers['clk'])} clk and {len(layers['ring_clk'])} ring_clk spare flops")


if __name__ == "__main__":
    main()
