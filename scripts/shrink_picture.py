#!/usr/bin/env python3
# Picture shrinking

import argparse

from klayout import lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    args = parser.parse_args()

    # Read the full-size picture
    source = lay.PixelBuffer.read_png(args.source)
    factor = args.factor
    width = source.width() // factor
    height = source.height() // factor
    target = lay.PixelBuffer(width, height)

    # Average each block of pixels
    count = factor * factor
    for y in range(height):
        for x in range(width):
            red = green = blue = 0
            for dy in range(factor):
                for dx in range(factor):
                    pixel = source.pixel(x * factor + dx, y * factor + dy)
                    red += (pixel >> 16) & 0xFF
                    green += (pixel >> 8) & 0xFF
                    blue += pixel & 0xFF
            value = 0xFF000000 | ((red // count) << 16) | ((green // count) << 8) | (blue // count)
            target.set_pixel(x, y, value)

    target.write_png(args.target)
    print(f"picture: {args.target}, {width} x {height}")


if __name__ == "__main__":
    main()
