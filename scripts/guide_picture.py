"""Picture of the global-route guides that scripts/guide_detours.tcl wrote: macros grey, guides by layer
(met1 blue, met2 red, met3 green, met4 ochre), pins black, north up. Plain PNG, no imaging library.

usage: python3 scripts/guide_picture.py DETOURS.txt OUT.png [--um-per-pixel 4]
"""
import argparse
import struct
import sys
import zlib

COLOURS = {'met1': (0, 0, 255), 'met2': (220, 0, 0), 'met3': (0, 160, 0), 'met4': (200, 140, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('detours')
    parser.add_argument('out')
    parser.add_argument('--um-per-pixel', type=float, default=4.0)
    args = parser.parse_args()
    die = None
    macros, guides, pins = [], [], []
    for number, line in enumerate(open(args.detours), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == 'die':
            die = tuple(int(v) for v in fields[1:5])
        elif kind == 'macro':
            macros.append(tuple(int(v) for v in fields[1:5]))
        elif kind == 'guide':
            guides.append((fields[1], tuple(int(v) for v in fields[2:6])))
        elif kind == 'pin':
            pins.append((int(fields[1]), int(fields[2])))
        elif kind != 'net':
            sys.exit(f'guide picture: line {number} not read: {line.strip()}')
    if die is None:
        sys.exit('guide picture: no die line')
    scale = args.um_per_pixel * 1000
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, colour):
        x1, y1, x2, y2 = (int((v - o) / scale) for v, o in zip(box, (die[0], die[1], die[0], die[1])))
        for y in range(max(y1, 0), min(y2, height - 1) + 1):
            row = image[y]
            for x in range(max(x1, 0), min(x2, width - 1) + 1):
                row[x] = colour

    for box in macros:
        fill(box, (225, 225, 225))
    for layer in ('met4', 'met3', 'met2', 'met1'):
        for guide_layer, box in guides:
            if guide_layer == layer:
                fill(box, COLOURS[layer])
    for x, y in pins:
        fill((x - scale, y - scale, x + scale, y + scale), (0, 0, 0))
    raw = b''.join(b'\x00' + bytes(v for pixel in image[height - 1 - y] for v in pixel) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(args.out, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
                  + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))
    print(f'guide picture: {len(guides)} guides of the listed nets, {len(macros)} macros, {width} x {height} pixels')


if __name__ == '__main__':
    main()
