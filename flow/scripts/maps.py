#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy

SUPPLY = 0.7


def read_voltages(path):
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"MAPS FAIL unexpected header in {path}")
        return [(row[0], float(row[3]), float(row[4]), float(row[5])) for row in rows]


def colour(values, low, high):
    # Blue for the low end, through green and yellow, to red for the high end
    scale = numpy.clip((values - low) / max(high - low, 1e-12), 0.0, 1.0)
    red = numpy.clip(2.0 * scale, 0.0, 1.0)
    green = numpy.clip(2.0 - 2.0 * scale, 0.0, 1.0) * numpy.clip(3.0 * scale, 0.0, 1.0)
    blue = numpy.clip(1.0 - 2.0 * scale, 0.0, 1.0)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="a signoff run's folder")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels a bin")
    parser.add_argument("--power-map", required=True)
    parser.add_argument("--ir-map", required=True)
    arguments = parser.parse_args()

    vdd = read_voltages(f"{arguments.signoff}/ir/VDD.voltage.csv")
    vss = read_voltages(f"{arguments.signoff}/ir/VSS.voltage.csv")
    width = max(x for _, x, _, _ in vdd + vss)
    height = max(y for _, _, y, _ in vdd + vss)
    columns = int(width / arguments.bin) + 1
    rows = int(height / arguments.bin) + 1

    # IR DROP
    # VDD drop and VSS rise of each bin's worst instance pin, added.
    drop = numpy.zeros((rows, columns))
    rise = numpy.zeros((rows, columns))
    place = {}
    for name, x, y, volts in vdd:
        row, column = int(y / arguments.bin), int(x / arguments.bin)
        drop[row, column] = max(drop[row, column], SUPPLY - volts)
        place[name] = (row, column)
    for name, x, y, volts in vss:
        row, column = int(y / arguments.bin), int(x / arguments.bin)
        rise[row, column] = max(rise[row, column], volts)
    total = (drop + rise) * 1000.0

    # POWER DENSITY
    power = numpy.zeros((rows, columns))
    placed = 0
    with open(f"{arguments.signoff}/power/instances.tsv") as handle:
        rows_in = csv.DictReader(handle, delimiter="\t")
        for row in rows_in:
            if row["instance"] in place:
                power[place[row["instance"]]] += float(row["total_w"])
                placed += 1
    density = power / (arguments.bin * arguments.bin) * 1e12 / 1e6
    if placed == 0:
        sys.exit("MAPS FAIL no instance of the power report has a place")

    def enlarge(pixels):
        return pixels.repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)

    write_png(arguments.ir_map, enlarge(colour(total, 0.0, total.max())[::-1]))
    write_png(arguments.power_map, enlarge(colour(density, 0.0, numpy.percentile(density, 99.5))[::-1]))
    print(f"MAPS IR {total.max():.2f} mV at worst (VDD drop plus VSS rise), "
          f"power {power.sum() * 1000:.1f} mW on {placed} instances, "
          f"{columns} x {rows} bins of {arguments.bin} um")


if __name__ == "__main__":
    main()
