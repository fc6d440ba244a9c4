import sys
import struct
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise SystemExit(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def shrink(image, factor):
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    # the brightest sample of a block keeps thin cells and pins visible
    return blocks.max(axis=(1, 3)).astype(numpy.uint8)


def chunk(kind, payload):
    body = kind + payload
    return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body))


def write_png(path, image):
    height, width, _ = image.shape
    rows = image.reshape(height, width * 3).astype(numpy.int16)
    # filter "up": each row as its difference to the row above
    above = numpy.vstack([numpy.zeros((1, width * 3), numpy.int16), rows[:-1]])
    filtered = ((rows - above) % 256).astype(numpy.uint8)
    raw = numpy.hstack([numpy.full((height, 1), 2, numpy.uint8), filtered]).tobytes()
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: image_scale.py IN.ppm FACTOR OUT.png")
    write_png(sys.argv[3], shrink(read_ppm(sys.argv[1]), int(sys.argv[2])))


if __name__ == "__main__":
    main()
