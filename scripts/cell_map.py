"""Draw the cells of a placed or routed DEF as a PNG, coloured by name.

usage: cell_map.py DEF OUT.png --lef LEF ... [--scale UM_PER_PIXEL]
       [--area X0,Y0,X1,Y1] [--colour REGEX=RRGGBB ...]

Hardened blocks are drawn as outlines, fill, decap and tap cells in a pale
grey, other cells in grey unless a colour pattern matches their name (the
first match wins).
"""
import argparse
import re
import struct
import sys
import zlib

import numpy as np


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                name = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--scale', type=float, default=0.25)
    parser.add_argument('--area')
    parser.add_argument('--colour', action='append', default=[])
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    colours = []
    for entry in args.colour:
        pattern, rgb = entry.rsplit('=', 1)
        colours.append((re.compile(pattern), tuple(int(rgb[i:i + 2], 16) for i in (0, 2, 4))))

    text = open(args.def_file).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / dbu for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    area = [float(value) for value in args.area.split(',')] if args.area else die
    width = int((area[2] - area[0]) / args.scale) + 1
    height = int((area[3] - area[1]) / args.scale) + 1
    image = np.full((height, width, 3), 255, np.uint8)

    def box(x0, y0, x1, y1):
        left = max(0, int((x0 - area[0]) / args.scale))
        right = min(width, int((x1 - area[0]) / args.scale) + 1)
        top = max(0, height - 1 - int((y1 - area[1]) / args.scale))
        bottom = min(height, height - int((y0 - area[1]) / args.scale))
        return top, bottom, left, right

    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    placed = re.compile(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    drawn = missing = 0
    blocks = []
    for match in placed.finditer(components):
        name = match.group(1).replace('\\', '')
        master = match.group(2)
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if master not in sizes:
            missing += 1
            continue
        size_x, size_y = sizes[master]
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            size_x, size_y = size_y, size_x
        if size_x > 10 and size_y > 10:
            blocks.append((x, y, x + size_x, y + size_y))
            continue
        colour = (235, 235, 235) if master.startswith(('TAPCELL', 'FILLER', 'DECAP')) else (170, 170, 170)
        for pattern, rgb in colours:
            if pattern.search(name):
                colour = rgb
                break
        top, bottom, left, right = box(x, y, x + size_x, y + size_y)
        if top < bottom and left < right:
            image[top:bottom, left:right] = colour
            drawn += 1
    for x0, y0, x1, y1 in blocks:
        top, bottom, left, right = box(x0, y0, x1, y1)
        image[top:bottom, left:right] = (250, 250, 250)
        image[top:bottom, left:min(width, left + 2)] = (60, 60, 60)
        image[top:bottom, max(0, right - 2):right] = (60, 60, 60)
        image[top:min(height, top + 2), left:right] = (60, 60, 60)
        image[max(0, bottom - 2):bottom, left:right] = (60, 60, 60)
    write_png(args.png, image)
    print(f'{args.png}: {width} x {height} pixels, {drawn} cells and {len(blocks)} blocks drawn, '
          f'{missing} cells of unknown size left out')
    if drawn == 0:
        sys.exit(1)


if __name__ == '__main__':
    main()
