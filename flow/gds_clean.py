#!/usr/bin/env python3
"""Repeated shapes and instances of a GDS file"""

import argparse
import array
import os
import shutil
import struct
import sys
import tempfile

import klayout.db as db

ENDLIB = 0x04
STRNAME = 0x06
ENDSTR = 0x07
BOUNDARY = 0x08
PATH = 0x09
SREF = 0x0A
AREF = 0x0B
TEXT = 0x0C
LAYER = 0x0D
DATATYPE = 0x0E
WIDTH = 0x0F
XY = 0x10
ENDEL = 0x11
SNAME = 0x12
COLROW = 0x13
NODE = 0x15
TEXTTYPE = 0x16
PRESENTATION = 0x17
STRING = 0x19
STRANS = 0x1A
MAG = 0x1B
ANGLE = 0x1C
PATHTYPE = 0x21
PROPATTR = 0x2B
PROPVALUE = 0x2C
BOX = 0x2D
BOXTYPE = 0x2E
BGNEXTN = 0x30
ENDEXTN = 0x31

ELEMENTS = (BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX)
INSTANCES = (SREF, AREF)
HEADER = struct.Struct(">HH")


class GdsError(Exception):
    pass


def number(body):
    return int.from_bytes(body, "big", signed=True)


def real(body):
    if body is None:
        return None
    value = int.from_bytes(body, "big")
    mantissa = value & ((1 << 56) - 1)
    exponent = (value >> 56) & 0x7F
    magnitude = mantissa / (1 << 56) * 16.0 ** (exponent - 64)
    return -magnitude if value >> 63 else magnitude


def text_of(body):
    return body.rstrip(b"\0").decode("latin-1")


def points(body):
    values = array.array("i", body)
    if sys.byteorder == "little":
        values.byteswap()
    return tuple(zip(values[0::2], values[1::2]))


# Read one element from its first record to ENDEL
def read_element(data, position, size):
    fields = {}
    properties = []
    attribute = None
    while True:
        if position + 4 > size:
            raise GdsError(f"element without ENDEL at byte {position}")
        length, kind = HEADER.unpack_from(data, position)
        if length < 4 or length % 2 or position + length > size:
            raise GdsError(f"bad record at byte {position}")
        record = kind >> 8
        body = bytes(data[position + 4:position + length])
        position += length
        if record == ENDEL:
            return position, fields, tuple(sorted(properties))
        if record == PROPATTR:
            attribute = number(body)
        elif record == PROPVALUE:
            if attribute is None:
                raise GdsError(f"property value without attribute at byte {position - length}")
            properties.append((attribute, text_of(body)))
            attribute = None
        elif record in fields:
            raise GdsError(f"record 0x{record:02x} twice in one element at byte {position - length}")
        else:
            fields[record] = body


# Compare transformations by value, with the defaults filled in
def transformation(fields):
    strans = fields.pop(STRANS, b"\0\0")
    magnification = real(fields.pop(MAG, None))
    angle = real(fields.pop(ANGLE, None))
    magnification = 1.0 if magnification is None else magnification
    angle = 0.0 if angle is None else angle % 360.0
    return int.from_bytes(strans, "big"), magnification, angle


def path_key(fields):
    width = number(fields.pop(WIDTH, b""))
    style = number(fields.pop(PATHTYPE, b""))
    begin = number(fields.pop(BGNEXTN, b""))
    end = number(fields.pop(ENDEXTN, b""))
    half = abs(width) // 2
    if style == 0:
        begin, end = 0, 0
    elif style in (1, 2):
        begin, end = half, half
    spine = []
    for point in points(fields.pop(XY)):
        if not spine or spine[-1] != point:
            spine.append(point)
    forward = (tuple(spine), begin, end)
    backward = (tuple(reversed(spine)), end, begin)
    return width, style == 1, min(forward, backward)


# Key under which two elements of one cell are the same
# Polygons and boxes are compared as KLayout polygons, so that the start
# point, orientation and redundant points do not matter. A polygon without
# area keeps its own points, because KLayout would reduce it to nothing.
# Records without a rule of their own enter the key as they are.
def element_key(record, fields, properties):
    del fields[record]
    if record in (BOUNDARY, BOX):
        layer = number(fields.pop(LAYER))
        datatype = number(fields.pop(DATATYPE if record == BOUNDARY else BOXTYPE))
        corners = points(fields.pop(XY))
        polygon = db.Polygon([db.Point(x, y) for x, y in corners])
        key = ("polygon", layer, datatype, polygon) if polygon.area2() else ("line", layer, datatype, corners)
    elif record == PATH:
        layer = number(fields.pop(LAYER))
        datatype = number(fields.pop(DATATYPE))
        key = ("path", layer, datatype, path_key(fields))
    elif record == TEXT:
        layer = number(fields.pop(LAYER))
        texttype = number(fields.pop(TEXTTYPE))
        presentation = int.from_bytes(fields.pop(PRESENTATION, b"\0\0"), "big")
        key = ("text", layer, texttype, text_of(fields.pop(STRING)), fields.pop(XY), presentation,
               transformation(fields))
    elif record in INSTANCES:
        name = text_of(fields.pop(SNAME))
        repetition = fields.pop(COLROW) if record == AREF else b"\0\1\0\1"
        key = ("instance", name, repetition, fields.pop(XY), transformation(fields))
    else:
        key = ("node",)
    return key + (tuple(sorted(fields.items())), properties)


def clean(data):
    size = len(data)
    keep = []
    kept_from = 0
    removed = {}
    cell = None
    seen = None
    position = 0
    while True:
        if position + 4 > size:
            raise GdsError("no end of library")
        length, kind = HEADER.unpack_from(data, position)
        if length < 4 or length % 2 or position + length > size:
            raise GdsError(f"bad record at byte {position}")
        record = kind >> 8

        # Drop an element that its cell already holds
        if record in ELEMENTS:
            if cell is None:
                raise GdsError(f"element outside a structure at byte {position}")
            try:
                end, fields, properties = read_element(data, position, size)
                key = element_key(record, fields, properties)
            except (KeyError, ValueError, struct.error) as error:
                raise GdsError(f"incomplete element at byte {position}: {error!r}")
            if key in seen:
                keep.append((kept_from, position))
                kept_from = end
                removed[cell][1 if record in INSTANCES else 0] += 1
            else:
                seen.add(key)
            position = end
            continue

        # Start and end of a structure
        if record == STRNAME:
            cell = text_of(data[position + 4:position + length])
            if cell in removed:
                raise GdsError(f"structure {cell} is defined twice")
            seen = set()
            removed[cell] = [0, 0]
        elif record == ENDSTR:
            cell = None
        elif record == ENDLIB:
            position += length
            break
        position += length

    keep.append((kept_from, size))
    return keep, removed


def main():
    parser = argparse.ArgumentParser(description="remove repeated shapes and instances from each cell of a GDS file")
    parser.add_argument("input")
    parser.add_argument("output", nargs="?", help="the file to write, the input itself if not given")
    arguments = parser.parse_args()
    output = arguments.output or arguments.input

    with open(arguments.input, "rb") as stream:
        data = stream.read()
    try:
        keep, removed = clean(data)
    except GdsError as error:
        raise SystemExit(f"gds clean: {arguments.input}: {error}")

    # Report the cells that lost something
    shapes = instances = changed = 0
    for cell, (shape_count, instance_count) in removed.items():
        if shape_count or instance_count:
            print(f"gds clean: {cell}: removed shapes {shape_count}, instances {instance_count}")
            shapes += shape_count
            instances += instance_count
            changed += 1

    # Write through a file beside the output and rename it
    folder = os.path.dirname(os.path.abspath(output))
    handle, scratch = tempfile.mkstemp(prefix=".gds_clean.", dir=folder)
    try:
        view = memoryview(data)
        with os.fdopen(handle, "wb") as stream:
            for start, end in keep:
                stream.write(view[start:end])
        shutil.copymode(arguments.input, scratch)
        os.replace(scratch, output)
    except BaseException:
        os.unlink(scratch)
        raise
    print(f"gds clean: removed shapes {shapes}, instances {instances} in {changed} of {len(removed)} cells, "
          f"wrote {output}, {len(data) - os.path.getsize(output)} bytes shorter")


if __name__ == "__main__":
    main()
