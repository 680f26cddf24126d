"""Text in klayout's bitmap font and a plain PNG writer, for the pictures of the documents."""
import struct
import zlib

import klayout.db
import klayout.lay
import numpy


# Raised rather than printed, so that each script reports it under its own name.
class TextError(Exception):
    pass


# Strings in klayout's bitmap font, as masks that are true on the ink. Columns start at the text's
# origin, so that leading spaces line up in the fixed pitch, and every mask has the same rows.
def text_masks(strings, size):
    line = 48
    layout = klayout.db.Layout()
    cell = layout.create_cell("TEXT")
    layer = layout.layer(1, 0)
    for index, string in enumerate(strings):
        cell.shapes(layer).insert(klayout.db.DText(string, 0, -index * line))
    view = klayout.lay.LayoutView()
    for key, value in [("default-font-size", str(size)), ("background-color", "#ffffff"),
                       ("text-color", "#000000"), ("grid-visible", "false"), ("text-lazy-rendering", "false")]:
        view.set_config(key, value)
    view.show_layout(layout, True)
    view.max_hier()
    width = 24 * max(len(string) for string in strings) + 16
    height = line * len(strings)
    box = klayout.db.DBox(-8, line - 8 - height, width - 8, line - 8)
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0, box)
    ink = numpy.array([[pixels.pixel(x, y) & 0xFF for x in range(width)] for y in range(height)]) < 128
    bands = ink.reshape(len(strings), line, width)
    rows = numpy.flatnonzero(bands.any(axis=(0, 2)))
    if len(rows) == 0:
        raise TextError("no text drawn by klayout")
    masks = []
    for band in bands[:, rows[0]:rows[-1] + 1, 8:]:
        columns = numpy.flatnonzero(band.any(axis=0))
        masks.append(band[:, :columns[-1] + 1] if len(columns) else band[:, :1])
    return masks


def stamp(image, mask, x, y, colour=(0, 0, 0)):
    height, width = mask.shape
    if x < 0 or y < 0 or x + width > image.shape[1] or y + height > image.shape[0]:
        raise TextError(f"text of {width} by {height} pixels at ({x}, {y}) is off the picture")
    image[y:y + height, x:x + width][mask] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
