"""Glyph-like test bitmaps for the generated streams."""

from jbig2 import Bitmap


def blank(width, height):
    return Bitmap(width, height)


def _set(bitmap, x, y, value=1):
    if 0 <= x < bitmap.width and 0 <= y < bitmap.height:
        bitmap.rows[y][x] = value


def line(bitmap, x0, y0, x1, y1, thickness=1):
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    half = thickness // 2
    for k in range(steps + 1):
        x = round(x0 + (x1 - x0) * k / steps)
        y = round(y0 + (y1 - y0) * k / steps)
        for ox in range(-half, thickness - half):
            for oy in range(-half, thickness - half):
                _set(bitmap, x + ox, y + oy)


def ellipse(bitmap, cx, cy, rx, ry, filled=True, thickness=1):
    rx = max(rx, 0.5)
    ry = max(ry, 0.5)
    for y in range(bitmap.height):
        for x in range(bitmap.width):
            d = ((x - cx) / rx) ** 2 + ((y - cy) / ry) ** 2
            if filled:
                inside = d <= 1.0
            else:
                inner = ((x - cx) / max(rx - thickness, 0.5)) ** 2 + \
                        ((y - cy) / max(ry - thickness, 0.5)) ** 2
                inside = d <= 1.0 and inner > 1.0
            if inside:
                bitmap.rows[y][x] = 1


def letter(rng, width, height):
    """Stems, bowls and bars in the manner of a printed character."""
    bitmap = blank(width, height)
    weight = max(1, min(width, height) // 8)
    style = rng.randrange(5)
    if style == 0:
        line(bitmap, width // 4, 0, width // 4, height - 1, weight)
        ellipse(bitmap, width * 0.55, height * 0.6, width * 0.4, height * 0.38, False, weight)
    elif style == 1:
        line(bitmap, 0, height - 1, width // 2, 0, weight)
        line(bitmap, width // 2, 0, width - 1, height - 1, weight)
        line(bitmap, width // 5, height * 2 // 3, width * 4 // 5, height * 2 // 3, weight)
    elif style == 2:
        ellipse(bitmap, (width - 1) / 2, (height - 1) / 2, width / 2, height / 2, False, weight)
        if rng.random() < 0.5:
            line(bitmap, width // 2, height // 2, width - 1, height - 1, weight)
    elif style == 3:
        line(bitmap, 0, 0, width - 1, 0, weight)
        line(bitmap, width // 2, 0, width // 2, height - 1, weight)
        if rng.random() < 0.5:
            line(bitmap, 0, height - 1, width - 1, height - 1, weight)
    else:
        for k in range(rng.randrange(2, 5)):
            line(bitmap, rng.randrange(width), rng.randrange(height),
                 rng.randrange(width), rng.randrange(height), weight)
    return bitmap


def blob(rng, width, height):
    bitmap = blank(width, height)
    for _ in range(rng.randrange(1, 4)):
        ellipse(bitmap, rng.uniform(0, width), rng.uniform(0, height),
                rng.uniform(width / 6, width / 2 + 1), rng.uniform(height / 6, height / 2 + 1))
    return bitmap


def speckle(rng, width, height, density=0.15):
    bitmap = blank(width, height)
    for y in range(height):
        row = bitmap.rows[y]
        for x in range(width):
            if rng.random() < density:
                row[x] = 1
    return bitmap


def text_line(rng, width, height):
    """A row of small characters, as on a scanned line of print."""
    bitmap = blank(width, height)
    x = rng.randrange(0, 4)
    while x < width - 2:
        char_width = rng.randrange(max(2, height // 3), max(3, height * 2 // 3) + 1)
        char = letter(rng, char_width, height)
        for y in range(height):
            for cx in range(char_width):
                if char.rows[y][cx] and x + cx < width:
                    bitmap.rows[y][x + cx] = 1
        x += char_width + rng.randrange(1, 4)
    return bitmap


def glyph(rng, width, height):
    pick = rng.random()
    if width < 4 or height < 4:
        return speckle(rng, width, height, 0.4)
    if pick < 0.55:
        return letter(rng, width, height)
    if pick < 0.8:
        return blob(rng, width, height)
    if pick < 0.9 and width > 3 * height:
        return text_line(rng, width, height)
    return speckle(rng, width, height, rng.uniform(0.05, 0.5))


def with_right_edge(bitmap, rows=None):
    """Rows that end in ones, so the next row starts after a run of set pixels."""
    for y in range(bitmap.height):
        if rows is None or y in rows:
            bitmap.rows[y][bitmap.width - 1] = 1
            if bitmap.width > 1:
                bitmap.rows[y][bitmap.width - 2] = 1
    return bitmap


def with_solid_rows(bitmap, black=(), white=()):
    for y in black:
        if 0 <= y < bitmap.height:
            bitmap.rows[y][:] = bytes([1]) * bitmap.width
    for y in white:
        if 0 <= y < bitmap.height:
            bitmap.rows[y][:] = bytes(bitmap.width)
    return bitmap


def stroke_edges(rng, width, height):
    """White runs each ended by one black pixel, with rare thicker strokes."""
    bitmap = blank(width, height)
    for y in range(height):
        x = rng.randrange(0, 6)
        while x < width:
            bitmap.rows[y][x] = 1
            x += rng.randrange(3, 24)
    return bitmap


def refine_target(rng, reference, width, height, dx, dy, flips):
    """reference placed at (dx, dy) in a width x height bitmap, with some edge pixels toggled."""
    bitmap = blank(width, height)
    for y in range(reference.height):
        for x in range(reference.width):
            if reference.rows[y][x]:
                _set(bitmap, x + dx, y + dy)
    for _ in range(flips):
        x = rng.randrange(width)
        y = rng.randrange(height)
        bitmap.rows[y][x] ^= 1
    return bitmap

