#!/usr/bin/env python3
import argparse
import sys

from mrs import build_image
from mrs.image import format_image


def integer(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the 720-word configuration image for a basis.")
    parser.add_argument("--primes", nargs="+", required=True,
                        help="q0 q1 q2 q3 q4 p0 p1 p2 p3 p4 p5, separated by spaces or commas")
    parser.add_argument("--t", type=integer, required=True, help="plaintext modulus")
    parser.add_argument("--output", "-o", help="image file (default: standard output)")
    options = parser.parse_args(argv)

    try:
        primes = [integer(text) for item in options.primes for text in item.split(",") if text]
        image = build_image(primes, options.t)
    except ValueError as error:
        parser.error(str(error))

    text = format_image(image)
    if options.output:
        with open(options.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
