"""Drop map of one supply net from sign-off's voltage file, as a PNG (one pixel a bin)."""
import argparse
import csv
import struct
import zlib

import numpy


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, required=True, help="net voltage (0 for ground)")
    parser.add_argument("--size", type=float, required=True, help="die side in um")
    parser.add_argument("--bin", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--scale-mv", type=float, default=12.6, help="drop at the top of the colour scale")
    return parser.parse_args()


def colour(value):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    options = arguments()
    count = int(options.size / options.bin) + 1
    drop = numpy.full((count, count), -1.0)
    points = 0
    with open(options.voltages) as stream:
        for row in csv.DictReader(stream):
            x = int(float(row["X location"]) / options.bin)
            y = int(float(row["Y location"]) / options.bin)
            value = abs(options.supply - float(row["Voltage"])) * 1000.0
            if 0 <= x < count and 0 <= y < count and value > drop[y, x]:
                drop[y, x] = value
            points += 1
    if points == 0:
        raise SystemExit(f"{options.voltages} holds no node")
    pixels = numpy.full((count, count, 3), 255, dtype=numpy.int32)
    for y in range(count):
        for x in range(count):
            if drop[y, x] >= 0:
                pixels[count - 1 - y, x] = colour(min(drop[y, x] / options.scale_mv, 1.0))
    write_png(options.out, pixels)
    print(f"{options.out}: {points} nodes, worst {drop.max():.2f} mV, scale 0 to {options.scale_mv} mV")


main()
