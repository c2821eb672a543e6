#!/usr/bin/env python3
# Fixed dates in GDS headers

# A GDSII stream dates its library (BGNLIB) and each structure (BGNSTR) with
# the time of writing, so two builds of one layout would differ in those bytes.

import argparse
import datetime
import os
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED = (BGNLIB, BGNSTR)
INT16 = 0x02


# Pack the modification and access times of a header
def fixed_dates(text):
    when = datetime.datetime.strptime(text, "%Y-%m-%dT%H:%M:%S")
    fields = (when.year, when.month, when.day, when.hour, when.minute, when.second)
    return struct.pack(">12h", *(fields * 2))


# Replace every header date, reading each record up to ENDLIB
def rewrite(data, dates):
    out = bytearray(data)
    offset = 0
    dated = 0
    first = True
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"the stream ends at byte {offset} before ENDLIB")
        length, kind, datatype = struct.unpack_from(">HBB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record of length {length} at byte {offset} is malformed")
        if first and kind != HEADER:
            raise ValueError("the stream does not start with a HEADER record")
        first = False
        if kind in DATED:
            if datatype != INT16 or length != 4 + len(dates):
                raise ValueError(f"date record 0x{kind:02x} at byte {offset} has length {length}")
            out[offset + 4:offset + length] = dates
            dated += 1
        offset += length
        if kind == ENDLIB:
            break
    # Only zero padding may follow ENDLIB
    if any(data[offset:]):
        raise ValueError(f"{len(data) - offset} bytes after ENDLIB are not padding")
    return bytes(out), dated


def main():
    parser = argparse.ArgumentParser(description="Set the dates of the headers of a GDS file, in place")
    parser.add_argument("gds", help="GDS file, rewritten in place")
    parser.add_argument("--date", default="2000-01-01T00:00:00",
                        help="the fixed time, as YYYY-MM-DDTHH:MM:SS")
    args = parser.parse_args()
    with open(args.gds, "rb") as handle:
        data = handle.read()
    try:
        result, dated = rewrite(data, fixed_dates(args.date))
    except ValueError as error:
        print(f"gds_dates: {args.gds}: {error}", file=sys.stderr)
        return 1
    if dated == 0:
        print(f"gds_dates: {args.gds}: no BGNLIB or BGNSTR record", file=sys.stderr)
        return 1
    temporary = args.gds + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(result)
    os.replace(temporary, args.gds)
    print(f"gds_dates: {args.gds}: {dated} headers dated {args.date}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
