#!/usr/bin/env python3
"""Routing track usage of a routed DEF, as a picture and a summary.

For each square bin and each routing layer, the length of the signal wires
that run in the layer's preferred direction is divided by the length of that
layer's tracks in the bin (the DEF's TRACKS, every track set of the layer, with no allowance for power
straps, blockages or pin access). The picture shows, per bin, the larger of
the horizontal layers' and the vertical layers' combined usage. The summary
gives the mean and peak usage of each layer inside an optional box, such as
the top's spine strip.

With --block MASTER=DEF, the routed wires of a hardened block's own DEF are
added at each instance of that master in the top DEF (orientations N, S, FN
and FS), so that the picture shows the whole die's wiring; the tracks of the
top DEF stand for the block's, since both come from the same routing layers.
With --outline, the blocks' edges are drawn in white.
"""
import argparse
import re
import sys

import numpy

sys.path.insert(0, __import__("os").path.dirname(__file__))
from maps import colour, write_png  # noqa: E402

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)")


def fail(text):
    sys.exit(f"CONGESTION FAIL {text}")


def read_def(path, layers, masters=()):
    units = None
    placements = []
    die = None
    pitches = {}
    lengths = {layer: [] for layer in layers}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("TRACKS"):
                fields = line.split()
                axis = fields[1]
                step = int(fields[fields.index("STEP") + 1])
                layer = fields[fields.index("LAYER") + 1]
                start = int(fields[2])
                # A layer may have several track sets (M2 has seven a row).
                pitches.setdefault(layer, {}).setdefault(axis, set()).add((start, step))
            elif masters and line.lstrip().startswith("- "):
                match = PLACEMENT.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    placements.append((name, master, int(x), int(y), orient))
            elif line.startswith("NETS"):
                break
        else:
            fail(f"no NETS section in {path}")
        net_lines = 0
        for line in handle:
            if line.startswith("END NETS"):
                break
            net_lines += 1
            for match in SEGMENT.finditer(line):
                layer, x0, y0, x1, y1 = match.groups()
                if layer not in lengths:
                    continue
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                lengths[layer].append((x0, y0, x1, y1))
        else:
            fail(f"NETS section of {path} has no end")
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if net_lines == 0:
        fail(f"empty NETS section in {path}")
    return units, die, pitches, lengths, placements


def place_segments(segments, block_die, x, y, orient):
    """The block's segments in the top's coordinates, for DEF orientations N, S, FN and FS."""
    width = block_die[2] - block_die[0]
    height = block_die[3] - block_die[1]
    flip_x = orient in ("S", "FN")
    flip_y = orient in ("S", "FS")
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    placed = []
    for x0, y0, x1, y1 in segments:
        x0, x1 = x0 - block_die[0], x1 - block_die[0]
        y0, y1 = y0 - block_die[1], y1 - block_die[1]
        if flip_x:
            x0, x1 = width - x0, width - x1
        if flip_y:
            y0, y1 = height - y0, height - y1
        placed.append((x0 + x, y0 + y, x1 + x, y1 + y))
    return placed


def accumulate(segments, horizontal, die, bin_dbu, shape):
    """Wire length (dbu) a bin, of the segments along the given direction."""
    grid = numpy.zeros(shape)
    if not segments:
        return grid
    data = numpy.array(segments, dtype=numpy.int64)
    if horizontal:
        keep = data[:, 1] == data[:, 3]
        lo = numpy.minimum(data[keep, 0], data[keep, 2]) - die[0]
        hi = numpy.maximum(data[keep, 0], data[keep, 2]) - die[0]
        across = data[keep, 1] - die[1]
    else:
        keep = data[:, 0] == data[:, 2]
        lo = numpy.minimum(data[keep, 1], data[keep, 3]) - die[1]
        hi = numpy.maximum(data[keep, 1], data[keep, 3]) - die[1]
        across = data[keep, 0] - die[0]
    rows = numpy.clip(across // bin_dbu, 0, (shape[0] if horizontal else shape[1]) - 1)
    along_bins = shape[1] if horizontal else shape[0]
    for start, end, row in zip(lo, hi, rows):
        first = min(start // bin_dbu, along_bins - 1)
        last = min(end // bin_dbu, along_bins - 1)
        for index in range(first, last + 1):
            low = max(start, index * bin_dbu)
            high = min(end, (index + 1) * bin_dbu)
            if high <= low:
                continue
            if horizontal:
                grid[row, index] += high - low
            else:
                grid[index, row] += high - low
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--image", required=True)
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    parser.add_argument("--horizontal", default="M2 M4 M6")
    parser.add_argument("--vertical", default="M3 M5 M7")
    parser.add_argument("--box", default="", help="x0 y0 x1 y1 in um, for the summary")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--outline", action="store_true", help="draw the blocks' edges in white")
    args = parser.parse_args()

    horizontal = args.horizontal.split()
    vertical = args.vertical.split()
    blocks = {}
    for entry in args.block:
        if "=" not in entry:
            fail(f"--block {entry} is not MASTER=DEF")
        master, path = entry.split("=", 1)
        blocks[master] = path
    units, die, pitches, segments, placements = read_def(args.def_file, horizontal + vertical, tuple(blocks))
    outlines = []
    for master, path in blocks.items():
        instances = [entry for entry in placements if entry[1] == master]
        if not instances:
            fail(f"no instance of {master} in {args.def_file}")
        block_units, block_die, _, block_segments, _ = read_def(path, horizontal + vertical)
        if block_units != units:
            fail(f"{path} has {block_units} units a micron, {args.def_file} {units}")
        for name, _, x, y, orient in instances:
            for layer in horizontal + vertical:
                segments[layer].extend(place_segments(block_segments[layer], block_die, x, y, orient))
            outlines.append((x, y, x + block_die[2] - block_die[0], y + block_die[3] - block_die[1]))
        print(f"CONGESTION {master}: wires of {path} added at {len(instances)} instances")
    bin_dbu = int(round(args.bin * units))
    width = die[2] - die[0]
    height = die[3] - die[1]
    shape = ((height + bin_dbu - 1) // bin_dbu, (width + bin_dbu - 1) // bin_dbu)

    usage = {}
    capacity = {}
    for direction, layers, axis in (("h", horizontal, "Y"), ("v", vertical, "X")):
        for layer in layers:
            if layer not in pitches or axis not in pitches[layer]:
                fail(f"no {axis} tracks for {layer}")
            length = accumulate(segments[layer], direction == "h", die, bin_dbu, shape)
            # Tracks crossing a bin, each as long as the bin.
            tracks = sum(bin_dbu / step for start, step in pitches[layer][axis])
            capacity[layer] = tracks * bin_dbu
            usage[layer] = length / capacity[layer]

    h_usage = sum(usage[layer] * capacity[layer] for layer in horizontal) / sum(capacity[layer] for layer in horizontal)
    v_usage = sum(usage[layer] * capacity[layer] for layer in vertical) / sum(capacity[layer] for layer in vertical)
    worst = numpy.maximum(h_usage, v_usage)

    pixels = colour(worst[::-1], 0.0, 1.0)
    pixels = numpy.repeat(numpy.repeat(pixels, args.scale, axis=0), args.scale, axis=1)
    if args.outline:
        scale = args.scale / bin_dbu
        rows, columns = pixels.shape[:2]
        for x0, y0, x1, y1 in outlines:
            c0 = min(int((x0 - die[0]) * scale), columns - 1)
            c1 = min(int((x1 - die[0]) * scale), columns - 1)
            r0 = min(int(rows - 1 - (y1 - die[1]) * scale), rows - 1)
            r1 = min(int(rows - 1 - (y0 - die[1]) * scale), rows - 1)
            r0, r1 = max(r0, 0), max(r1, 0)
            pixels[r0:r1 + 1, c0] = 255
            pixels[r0:r1 + 1, c1] = 255
            pixels[r0, c0:c1 + 1] = 255
            pixels[r1, c0:c1 + 1] = 255
    write_png(args.image, pixels)
    print(f"CONGESTION {args.def_file}: {shape[1]} x {shape[0]} bins of {args.bin} um, "
          f"colour scale 0 (blue) to 100% (red) of the tracks, picture {args.image}")

    if args.box:
        x0, y0, x1, y1 = (float(value) for value in args.box.split())
        c0 = int((x0 * units - die[0]) // bin_dbu)
        c1 = int((x1 * units - die[0]) // bin_dbu)
        r0 = int((y0 * units - die[1]) // bin_dbu)
        r1 = int((y1 * units - die[1]) // bin_dbu)
        region = (slice(max(r0, 0), min(r1 + 1, shape[0])), slice(max(c0, 0), min(c1 + 1, shape[1])))
        print(f"CONGESTION box ({args.box}) um, bins {region[1].start}-{region[1].stop - 1} by "
              f"{region[0].start}-{region[0].stop - 1}:")
        for layer in horizontal + vertical:
            values = usage[layer][region]
            print(f"CONGESTION   {layer}: mean {100 * values.mean():.1f}%, peak {100 * values.max():.1f}% of its tracks")
        for name, values in (("horizontal", h_usage[region]), ("vertical", v_usage[region])):
            print(f"CONGESTION   {name} layers together: mean {100 * values.mean():.1f}%, peak {100 * values.max():.1f}%")
    print(f"CONGESTION whole die: horizontal peak {100 * h_usage.max():.1f}%, vertical peak {100 * v_usage.max():.1f}%")


if __name__ == "__main__":
    main()
