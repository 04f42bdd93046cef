#!/usr/bin/env python3
"""Text note in a PNG"""

import argparse
import struct
import zlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("note")
    arguments = parser.parse_args()

    with open(arguments.image, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"stamp_png: {arguments.image} is not a PNG")

    # Put a tEXt chunk right after the header chunk
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"Comment\x00" + arguments.note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(arguments.image, "wb") as handle:
        handle.write(data[:header_end] + chunk + data[header_end:])
    print(f"stamp_png: noted '{arguments.note}' in {arguments.image}")


if __name__ == "__main__":
    main()
