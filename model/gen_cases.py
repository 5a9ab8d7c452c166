#!/usr/bin/env python3
"""Generates the test images and expected results in tests/cases/."""

import argparse
import math
import os
import random
import sys
import textwrap
from itertools import accumulate

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kauri_model as km  # noqa: E402

# Terrain is drawn on a grid four times finer than the map, with a margin so
# that a camera footprint partly off the map still sees terrain.
FINE = 4
MARGIN = 24
FINE_SIZE = (km.MAP_SIZE + 2 * MARGIN) * FINE

CONFIG = {"harris_threshold": 0x00040000, "var_floor": 0x00080000, "score_min": 0x00008000}

# Longest row and column drawn, for the long frame
LONGEST = 520


# Terrain

def blur_lines(lines, radius):
    """Box blur of every line with wrap-around, by running sums."""
    out = []
    width = 2 * radius + 1
    for line in lines:
        size = len(line)
        padded = line[size - radius - 1:] + line + line[:radius]
        running = list(accumulate(padded))
        out.append([(running[k + width] - running[k]) / width for k in range(size)])
    return out


def noise_octave(rng, spacing):
    """Band-limited noise of about the given wavelength in map pixels, unit deviation."""
    radius = max(1, spacing * FINE // 4)
    field = [[rng.random() for _ in range(FINE_SIZE)] for _ in range(FINE_SIZE)]
    for _ in range(3):
        field = blur_lines(field, radius)
        field = [list(column) for column in zip(*blur_lines([list(c) for c in zip(*field)], radius))]
    count = FINE_SIZE * FINE_SIZE
    mean = sum(map(sum, field)) / count
    deviation = math.sqrt(sum(sum((v - mean) ** 2 for v in row) for row in field) / count)
    return [[(v - mean) / deviation for v in row] for row in field]


def add_into(target, source, shape=None):
    for row_target, row_source in zip(target, source):
        for k, value in enumerate(row_source):
            row_target[k] += shape(value) if shape else value


def add_craters(rng, height, count, smallest, largest):
    for _ in range(count):
        radius = rng.uniform(smallest, largest) * FINE
        depth = rng.uniform(0.6, 1.4) * math.sqrt(radius / FINE)
        centre_x = rng.uniform(0, FINE_SIZE)
        centre_y = rng.uniform(0, FINE_SIZE)
        reach = int(radius * 1.6) + 1
        for y in range(max(0, int(centre_y) - reach), min(FINE_SIZE, int(centre_y) + reach + 1)):
            row = height[y]
            for x in range(max(0, int(centre_x) - reach), min(FINE_SIZE, int(centre_x) + reach + 1)):
                d = math.hypot(x - centre_x, y - centre_y) / radius
                if d < 1.0:
                    row[x] += depth * (d * d - 1.0) + 0.25 * depth * d ** 6
                elif d < 1.6:
                    row[x] += 0.25 * depth * (1.0 - (d - 1.0) / 0.6) ** 2


def make_terrain(seed):
    """Shaded-relief image of a synthetic surface on the fine grid."""
    rng = random.Random(seed)
    height = [[0.0] * FINE_SIZE for _ in range(FINE_SIZE)]
    for spacing, amplitude in ((32, 3.0), (16, 1.6), (8, 0.9), (4, 0.5), (2, 0.25)):
        octave = noise_octave(rng, spacing)
        add_into(height, octave, lambda v, a=amplitude: a * v)

    # Ridges from a folded octave
    add_into(height, noise_octave(rng, 12), lambda v: 1.2 * max(0.0, 1.0 - abs(v)) ** 3)
    add_craters(rng, height, 120, 2.0, 9.0)
    add_craters(rng, height, 500, 0.7, 2.0)

    albedo = noise_octave(rng, 8)
    add_into(albedo, noise_octave(rng, 2), lambda v: 0.5 * v)

    # Light from the north-west
    image = [[0.0] * FINE_SIZE for _ in range(FINE_SIZE)]
    gain = 140.0
    for y in range(1, FINE_SIZE - 1):
        up = height[y - 1]
        down = height[y + 1]
        row = height[y]
        out = image[y]
        tone = albedo[y]
        for x in range(1, FINE_SIZE - 1):
            gx = row[x + 1] - row[x - 1]
            gy = down[x] - up[x]
            out[x] = 120.0 + 16.0 * tone[x] - gain * (0.7 * gx + 0.5 * gy)
    image[0] = list(image[1])
    image[-1] = list(image[-2])
    for row in image:
        row[0] = row[1]
        row[-1] = row[-2]
    return image


def fine_sample(image, map_x, map_y):
    fx = (map_x + MARGIN) * FINE
    fy = (map_y + MARGIN) * FINE
    x = int(math.floor(fx))
    y = int(math.floor(fy))
    if x < 0 or y < 0 or x >= FINE_SIZE - 1 or y >= FINE_SIZE - 1:
        return 0.0
    ax = fx - x
    ay = fy - y
    upper = image[y]
    lower = image[y + 1]
    top = upper[x] + (upper[x + 1] - upper[x]) * ax
    bottom = lower[x] + (lower[x + 1] - lower[x]) * ax
    return top + (bottom - top) * ay


def to_byte(value):
    return max(0, min(255, int(round(value))))


def make_map(image):
    """Map pixels as the terrain averaged over each pixel's footprint."""
    taps = [(-2, 0.5), (-1, 1.0), (0, 1.0), (1, 1.0), (2, 0.5)]
    pixels = []
    for y in range(km.MAP_SIZE):
        centre_y = (y + MARGIN) * FINE
        row = []
        for x in range(km.MAP_SIZE):
            centre_x = (x + MARGIN) * FINE
            total = 0.0
            for dy, wy in taps:
                line = image[centre_y + dy]
                for dx, wx in taps:
                    total += wy * wx * line[centre_x + dx]
            row.append(to_byte(total / 16.0))
        pixels.append(row)
    return pixels


# Pose

class Pose:
    """Camera to map homography, kept both as register values and as floats.

    The camera frames are rendered through the register values, so that the
    true match is at offset (0, 0) up to the map's own resampling.
    """

    def __init__(self, registers):
        self.registers = list(registers)
        self.matrix = [value / 65536.0 for value in self.registers[:6]]
        self.matrix += [value / 2.0 ** 30 for value in self.registers[6:]]

    @classmethod
    def from_motion(cls, scale, angle_deg, offset_x, offset_y, tilt_x=0.0, tilt_y=0.0):
        angle = math.radians(angle_deg)
        cosine = scale * math.cos(angle)
        sine = scale * math.sin(angle)
        return cls([
            round(cosine * 65536), round(-sine * 65536), round(offset_x * 65536),
            round(sine * 65536), round(cosine * 65536), round(offset_y * 65536),
            round(tilt_x * 2 ** 30), round(tilt_y * 2 ** 30), 2 ** 30,
        ])

    def forward(self, x, y):
        h = self.matrix
        w = h[6] * x + h[7] * y + h[8]
        return (h[0] * x + h[1] * y + h[2]) / w, (h[3] * x + h[4] * y + h[5]) / w

    def inverse(self, map_x, map_y):
        # Solve forward(x, y) = (map_x, map_y) as two linear equations
        h = self.matrix
        a11 = h[0] - map_x * h[6]
        a12 = h[1] - map_x * h[7]
        b1 = map_x * h[8] - h[2]
        a21 = h[3] - map_y * h[6]
        a22 = h[4] - map_y * h[7]
        b2 = map_y * h[8] - h[5]
        det = a11 * a22 - a12 * a21
        return (b1 * a22 - a12 * b2) / det, (a11 * b2 - a21 * b1) / det


# Camera frames

class Camera:
    """Renders camera rows through a pose; the sensor noise is fixed per pixel."""

    def __init__(self, image, pose, noise_seed, noise=1.2):
        self.image = image
        self.pose = pose
        rng = random.Random(noise_seed)
        self.noise = [[rng.gauss(0.0, noise) for _ in range(LONGEST)] for _ in range(LONGEST)]

    def pixel(self, x, y):
        map_x, map_y = self.pose.forward(x, y)
        return to_byte(fine_sample(self.image, map_x, map_y) + self.noise[y][x])

    def render(self, row_lengths):
        return [[self.pixel(x, y) for x in range(length)] for y, length in enumerate(row_lengths)]

    def render_tile(self, tile):
        """A full-size frame with only one tile's pixels drawn."""
        top, left = km.tile_origin(tile)
        rows = [[0] * km.FRAME_SIZE for _ in range(km.FRAME_SIZE)]
        for y in range(top, top + km.TILE_HEIGHT):
            for x in range(left, left + km.TILE_WIDTH):
                rows[y][x] = self.pixel(x, y)
        return rows


def full_lengths():
    return [km.FRAME_SIZE] * km.FRAME_SIZE


def centred_pose(scale, angle_deg, tilt_x=0.0, tilt_y=0.0, shift_x=0.0, shift_y=0.0):
    """Pose whose window footprint sits in the middle of the map, moved by shift."""
    trial = Pose.from_motion(scale, angle_deg, 0.0, 0.0, tilt_x, tilt_y)
    low_x, high_x, low_y, high_y = footprint(trial)
    offset_x = (126.9 - low_x - high_x) / 2.0 + shift_x
    offset_y = (126.9 - low_y - high_y) / 2.0 + shift_y
    return Pose.from_motion(scale, angle_deg, offset_x, offset_y, tilt_x, tilt_y)


def footprint(pose):
    """Map extent of every window of a frame (camera -4 to 515)."""
    corners = [pose.forward(x, y) for x in (-4, 515) for y in (-4, 515)]
    return (min(p[0] for p in corners), max(p[0] for p in corners),
            min(p[1] for p in corners), max(p[1] for p in corners))


def shifted_pose(pose, map_dx, map_dy):
    registers = list(pose.registers)
    registers[2] += round(map_dx * 65536)
    registers[5] += round(map_dy * 65536)
    return Pose(registers)


# Painted features for the edges case

def clamp_unit(t):
    return -1.0 if t < -1.0 else 1.0 if t > 1.0 else t


def ramp(t):
    return 0.0 if t <= -0.75 else 1.0 if t >= 0.75 else (t + 0.75) / 1.5


class Painter:
    """Changes the terrain where it is seen by one tile of a camera frame."""

    def __init__(self, image, pose):
        self.image = image
        self.pose = pose

    def tile_points(self, tile):
        top, left = km.tile_origin(tile)
        corners = [self.pose.forward(x, y) for x in (left - 2, left + 66) for y in (top - 2, top + 130)]
        low_x = int((min(p[0] for p in corners) + MARGIN) * FINE)
        high_x = int((max(p[0] for p in corners) + MARGIN) * FINE) + 1
        low_y = int((min(p[1] for p in corners) + MARGIN) * FINE)
        high_y = int((max(p[1] for p in corners) + MARGIN) * FINE) + 1
        points = []
        for fy in range(max(0, low_y), min(FINE_SIZE, high_y + 1)):
            for fx in range(max(0, low_x), min(FINE_SIZE, high_x + 1)):
                x, y = self.pose.inverse(fx / FINE - MARGIN, fy / FINE - MARGIN)
                if left - 1 <= x < left + km.TILE_WIDTH + 1 and top - 1 <= y < top + km.TILE_HEIGHT + 1:
                    points.append((fx, fy, x, y))
        return points

    def save(self, points):
        return [(fx, fy, self.image[fy][fx]) for fx, fy, _, _ in points]

    def restore(self, saved):
        for fx, fy, value in saved:
            self.image[fy][fx] = value

    def quadrant(self, points, saved, corner, direction, contrast=0.1, step=160.0):
        """Texture faded to a tenth, with one bright quadrant whose corner is at corner."""
        mean = sum(value for _, _, value in saved) / len(saved)
        for (fx, fy, x, y), (_, _, value) in zip(points, saved):
            lit = ramp(direction[0] * (x - corner[0])) * ramp(direction[1] * (y - corner[1]))
            self.image[fy][fx] = mean + contrast * (value - mean) + step * (lit - 0.5)

    def shadow(self, points, saved, centre, edge, dark=40.0, contrast=80.0, half=2.5):
        """Dark quadrant up to edge, with a small checker centred on centre."""
        mean = sum(value for _, _, value in saved) / len(saved)
        for (fx, fy, x, y), (_, _, value) in zip(points, saved):
            texture = 0.1 * (value - mean)
            inside = ramp(edge[0] - x) * ramp(edge[1] - y)
            shaded = (mean + texture) * (1.0 - inside) + (dark + texture) * inside
            sign_x = clamp_unit((x - centre[0]) / 0.75)
            sign_y = clamp_unit((y - centre[1]) / 0.75)
            envelope = ramp(half - abs(x - centre[0])) * ramp(half - abs(y - centre[1]))
            self.image[fy][fx] = shaded + contrast * sign_x * sign_y * envelope

    def flatten(self, points, saved):
        mean = sum(value for _, _, value in saved) / len(saved)
        for fx, fy, _, _ in points:
            self.image[fy][fx] = mean


def place_corner(painter, camera, tile, target, direction, threshold):
    """Moves a quadrant until the tile's best corner is exactly at target (row, col)."""
    points = painter.tile_points(tile)
    saved = painter.save(points)
    corner = [float(target[1]), float(target[0])]
    for _ in range(12):
        painter.restore(saved)
        painter.quadrant(points, saved, corner, direction)
        found, _ = km.tile_corner(camera.render_tile(tile), tile, threshold)
        if found == target:
            return True
        if found is None:
            break
        corner[0] += 0.5 * (target[1] - found[1]) or 0.25
        corner[1] += 0.5 * (target[0] - found[0]) or 0.25
    return False


def flat_cells(pose_registers, corner):
    """Map pixels read by the samples of window columns and rows 0 to 15."""
    r, c = corner
    pose = [km.signed32(value) for value in pose_registers]
    cells = set()
    for u in range(km.PATCH):
        for v in range(km.PATCH):
            xq, yq = km.warp_position(pose, c - 11 + u, r - 11 + v)
            mx = km.clamp(xq, 0, 2031) >> 4
            my = km.clamp(yq, 0, 2031) >> 4
            cells |= {(my, mx), (my, mx + 1), (my + 1, mx), (my + 1, mx + 1)}
    return cells


def place_shadow(painter, camera, tile, target, config, level=40):
    """Shadowed landmark whose (-4, -4) sub-window is flat in the map.

    The map is clipped to one level under every sample of window columns and
    rows 0 to 15, while the camera still sees a dark textured region there. A
    small checker inside the shadow holds the corner at target, and the
    shadow's edge is moved until the peak is at (0, 0).
    """
    threshold = km.signed32(config["harris_threshold"])
    points = painter.tile_points(tile)
    saved = painter.save(points)
    r, c = target
    cells = flat_cells(camera.pose.registers, target)
    pose = [km.signed32(value) for value in camera.pose.registers]
    edge = [6.0, 6.0]
    tried = set()
    while tuple(edge) not in tried and 3.0 <= edge[0] <= 12.0 and 3.0 <= edge[1] <= 12.0:
        tried.add(tuple(edge))
        centre = [float(c), float(r)]
        for _ in range(8):
            painter.restore(saved)
            painter.shadow(points, saved, centre, (c + edge[0], r + edge[1]))
            frame = camera.render_tile(tile)
            found, _ = km.tile_corner(frame, tile, threshold)
            if found is None or found == target:
                break
            centre[0] += target[1] - found[1]
            centre[1] += target[0] - found[0]
        if found != target:
            return None
        map_pixels = make_map(painter.image)
        for yy, xx in cells:
            map_pixels[yy][xx] = level
        fields = km.decode_word(km.match_landmark(frame, map_pixels, pose, config, tile, target, 1))
        table = landmark_detail(map_pixels, frame, camera.pose.registers, config, target)
        if table[(-4, -4)][1] != 0:
            return None
        if (fields["dx"], fields["dy"]) == (0, 0) and not fields["flags"]:
            return cells
        edge[0] += 0.5 * ((fields["dx"] > 0) - (fields["dx"] < 0))
        edge[1] += 0.5 * ((fields["dy"] > 0) - (fields["dy"] < 0))
    return None


def landmark_detail(map_pixels, rows, pose_registers, config, corner):
    """num and vw of a landmark at every offset."""
    pixels, _, _ = km.receive_frame(rows)
    pose = [km.signed32(value) for value in pose_registers]
    patch = km.template(pixels, corner[0], corner[1])
    window, _ = km.warp_window(map_pixels, pose, corner[0], corner[1])
    st, stt, offsets = km.correlation_sums(patch, window)
    table = {}
    for dx, dy, cross, wsum, wsq in offsets:
        table[(dx, dy)] = (256 * cross - st * wsum, 256 * wsq - wsum * wsum)
    return table


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(folder, name, map_pixels, config, frames, note):
    """frames: list of (rows, pose registers, frame count)."""
    case_dir = os.path.join(folder, name)
    os.makedirs(case_dir, exist_ok=True)
    for old in os.listdir(case_dir):
        os.remove(os.path.join(case_dir, old))
    write_lines(os.path.join(case_dir, "map.hex"),
                ["%02x" % value for row in map_pixels for value in row])
    write_lines(os.path.join(case_dir, "config.hex"),
                ["%08x" % config[key] for key in ("harris_threshold", "var_floor", "score_min")])
    summary = []
    for index, (rows, registers, frame_count) in enumerate(frames, start=1):
        result = km.match_frame(map_pixels, rows, registers, config, frame_count)
        write_lines(os.path.join(case_dir, "frame_%d.hex" % index),
                    ["%02x" % value for row in rows for value in row])
        write_lines(os.path.join(case_dir, "frame_%d.lines" % index), ["%03x" % len(row) for row in rows])
        write_lines(os.path.join(case_dir, "pose_%d.hex" % index),
                    ["%08x" % (value & 0xFFFFFFFF) for value in registers])
        write_lines(os.path.join(case_dir, "expected_%d.hex" % index),
                    ["%016x" % word for word in result["words"]])
        write_lines(os.path.join(case_dir, "expected_%d.mask" % index),
                    ["%d" % mask for mask in result["masks"]])
        summary.append((index, rows, result))
    with open(os.path.join(case_dir, "README"), "w") as handle:
        paragraphs = [textwrap.fill(" ".join(text.split()), 76) for text in note.split("\n\n")]
        handle.write(README % {"name": name, "underline": "=" * (len(name) + 5), "note": "\n\n".join(paragraphs)})
    return summary


README = """Case %(name)s
%(underline)s

These files are generated by model/gen_cases.py. Regenerate every case with
``python3 model/gen_cases.py`` from the repository's root, and check them
against the model with ``python3 model/kauri_model.py tests/cases/*``.

%(note)s

Every file is one hex value a line, as $readmemh reads it: map.hex holds
M[y][x] row by row, frame_K.hex the pixels of frame K row by row,
frame_K.lines each row's pixel count, pose_K.hex H0 to H8, config.hex
HARRIS_THRESHOLD, VAR_FLOOR and SCORE_MIN, expected_K.hex the 32 result
words of frame K in tile order. A 1 in expected_K.mask compares the whole
word. A 0 marks a tile whose values are not specified, because a short line
left pixels of its Harris windows or patch undelivered (interface document,
Short and long frames), and only its tile, reserved, short_frame and frame
fields are compared.
"""


def report(name, summary):
    for index, rows, result in summary:
        fields = [km.decode_word(word) for word in result["words"]]
        matched = [f for f, mask in zip(fields, result["masks"])
                   if mask and "no_corner" not in f["flags"] and "flat_window" not in f["flags"]]
        flags = {}
        for f in fields:
            for flag in f["flags"]:
                flags[flag] = flags.get(flag, 0) + 1
        scores = [f["score"] for f in matched]
        offsets = {}
        for f in matched:
            offsets[(f["dx"], f["dy"])] = offsets.get((f["dx"], f["dy"]), 0) + 1
        print("%-8s frame %d: %3d rows, %2d corners, %2d unspecified, %4d dropped, flags %s" % (
            name, index, len(rows), sum(1 for c in result["corners"] if c),
            result["masks"].count(0), result["drops"],
            ", ".join("%s %d" % item for item in sorted(flags.items())) or "none"))
        if scores:
            print("%-8s          scores %d to %d, offsets %s" % (
                "", min(scores), max(scores),
                ", ".join("(%d,%d) x%d" % (k[0], k[1], v) for k, v in sorted(offsets.items()))))


# Cases

LONG_ROW = 60
SHADOW_TILE = 13
SHADOW_CORNER = (188, 350)


def edges_case(image, map_config):
    """Long frame with corners at the legal limits, a flat tile, windows off
    the map, a flat sub-window at (-4, -4) and an inverted tile."""
    image = [list(row) for row in image]
    threshold = km.signed32(map_config["harris_threshold"])

    # Right column of tiles looks past the east edge of the map
    pose = centred_pose(0.236, 0.9, 1.0e-5, 1.0e-5, shift_x=12.0)
    camera = Camera(image, pose, 31)
    painter = Painter(image, pose)
    targets = [
        (0, (60, 8), (1, 1)),
        (1, (7, 71), (1, 1)),
        (3, (7, 247), (-1, 1)),
        (10, (247, 183), (-1, -1)),
        (18, (375, 135), (1, -1)),
        (24, (503, 22), (1, -1)),
    ]
    for tile, target, direction in targets:
        if not place_corner(painter, camera, tile, target, direction, threshold):
            raise SystemExit("edges: no corner placed at %s in tile %d" % (target, tile))
    flat_points = painter.tile_points(12)
    painter.flatten(flat_points, painter.save(flat_points))
    shadow_cells = place_shadow(painter, camera, SHADOW_TILE, SHADOW_CORNER, map_config)
    if shadow_cells is None:
        raise SystemExit("edges: no shadow gives the flat (-4, -4) window with its peak at (0, 0)")

    # 520 rows, and row 60 has 520 pixels, which must not reach tile 0's patch
    lengths = [km.FRAME_SIZE] * LONGEST
    lengths[LONG_ROW] = LONGEST
    rows = camera.render(lengths)
    map_pixels = make_map(image)

    # Camera-only inversion gives an anti-correlated window
    top, left = km.tile_origin(21)
    for y in range(top, top + km.TILE_HEIGHT):
        for x in range(left, left + km.TILE_WIDTH):
            rows[y][x] = 255 - rows[y][x]

    # Map clipped to one level under tile 13's (-4, -4) sub-window
    for yy, xx in shadow_cells:
        map_pixels[yy][xx] = 40

    # What the frame must show
    result = km.match_frame(map_pixels, rows, pose.registers, map_config, 1)
    fields = [km.decode_word(word) for word in result["words"]]
    for tile, target, _ in targets:
        assert (fields[tile]["row"], fields[tile]["col"]) == target, (tile, fields[tile])
    assert fields[12]["flags"] == ["no_corner"], fields[12]
    outside = [tile for tile in range(km.TILE_COUNT) if "outside_map" in fields[tile]["flags"]]
    assert len(outside) >= 2 and all(tile % km.TILES_ACROSS == 7 for tile in outside), outside
    inverted = result["corners"][21]
    assert landmark_detail(map_pixels, rows, pose.registers, map_config, inverted)[(0, 0)][0] < 0

    second = Camera(image, centred_pose(0.234, -1.1, -1.0e-5, 1.5e-5), 32).render(full_lengths())
    shadow = km.decode_word(result["words"][SHADOW_TILE])
    assert (shadow["row"], shadow["col"], shadow["dx"], shadow["dy"]) == SHADOW_CORNER + (0, 0), shadow
    assert landmark_detail(map_pixels, rows, pose.registers, map_config, SHADOW_CORNER)[(-4, -4)][1] == 0
    note = EDGES_NOTE % {
        "shadow_tile": SHADOW_TILE, "shadow_row": SHADOW_CORNER[0], "shadow_col": SHADOW_CORNER[1],
        "inverted": "(%d, %d)" % inverted,
        "outside": " and ".join(filter(None, [", ".join(str(tile) for tile in outside[:-1]), str(outside[-1])])),
        "inverted_flags": ", ".join(fields[21]["flags"]) or "no flag",
    }
    pose_second = centred_pose(0.234, -1.1, -1.0e-5, 1.5e-5)
    return image, map_pixels, [(rows, pose.registers, 1), (second, pose_second.registers, 2)], note


EDGES_NOTE = """Frame 1 tests the limits of the corner search and the peak search, and
it is a long frame. It has 520 rows, and row 60 has 520 pixels. The 8
extra pixels of row 60 and the 8 rows past row 511 are dropped (4,104
pixels in DROP_COUNT), and the extra pixels must not overwrite columns 0
to 7 of row 60, which are in the patch of tile 0's corner at (60, 8). Its
pose moves the frame east, so that the windows of tiles %(outside)s reach
past the map's east edge and carry outside_map. Quadrant features place the corners of tile 1 at (7, 71) and
tile 3 at (7, 247) (first legal row), tile 10 at (247, 183) and tile 18 at
(375, 135) (last legal row), and tile 24 at (503, 22), the lowest legal
corner, whose patch ends on row 511. Tile 12 is flat and has
no corner. Tile 21 is inverted in the camera only, so its window is
anti-correlated at (0, 0) (corner %(inverted)s, result with %(inverted_flags)s).
The map is clipped to one level under the (-4, -4) sub-window of tile
%(shadow_tile)s (corner (%(shadow_row)d, %(shadow_col)d)), which must not be
a candidate, while the true match at (0, 0) wins. Frame 2 is a normal
frame. The limits run takes frame 1 and follows it with the short case."""


def scaled_pose(pose, factor):
    """The same mapping with every coefficient, and so the denominator, scaled."""
    return Pose([round(value * factor) for value in pose.registers])


def invalid_samples(pose_registers, corner):
    """Window samples of a landmark whose denominator is out of range."""
    r, c = corner
    pose = [km.signed32(value) for value in pose_registers]
    return sum(1 for u in range(km.WINDOW) for v in range(km.WINDOW)
               if km.warp_position(pose, c - 11 + u, r - 11 + v) is None)


def poses_case(image, map_pixels, config):
    """Band-0 frames whose poses put the peak and the denominator at their limits."""
    threshold = km.signed32(config["harris_threshold"])
    band = [km.FRAME_SIZE] * km.TILE_HEIGHT

    # Pose about five camera pixels off in both axes: tile 7's peak on the
    # corner of the search range, followed at once by the short tile 8
    pose = centred_pose(0.235, 0.6, 0.5e-5, -0.5e-5)
    rows = Camera(image, pose, 61).render(band)
    pixels, _, _ = km.receive_frame(rows)
    last, _ = km.tile_corner(pixels, 7, threshold)
    if last is None:
        raise SystemExit("poses: tile 7 has no corner")
    for step in range(24):
        moved = shifted_pose(pose, -0.9 - 0.05 * step, -0.9 - 0.05 * step)
        registers = [km.signed32(value) for value in moved.registers]
        fields = km.decode_word(km.match_landmark(pixels, map_pixels, registers, config, 7, last, 1))
        if (fields["dx"], fields["dy"]) == (4, 4) and "flat_window" not in fields["flags"]:
            break
    else:
        raise SystemExit("poses: no shift puts tile 7's peak at (+4, +4)")
    frames = [(rows, moved.registers, 1)]

    # Lines of two tiles through a tilted pose, scaled so that the denominator
    # reaches 2.0 in the last four window columns of tile 1, or stays below 0.5
    # in its first four
    tilted = centred_pose(0.236, -0.6, 1.0e-4, 0.0)
    rows = Camera(image, tilted, 62).render([2 * km.TILE_WIDTH] * km.TILE_HEIGHT)
    pixels, _, _ = km.receive_frame(rows)
    corners = [km.tile_corner(pixels, tile, threshold)[0] for tile in range(2)]
    if None in corners:
        raise SystemExit("poses: a tile of the tilted frame has no corner")
    h6, h8 = tilted.registers[6], tilted.registers[8]
    high = scaled_pose(tilted, 2.0 ** 31 / (h6 * (corners[1][1] + 8.5) + h8))
    low = scaled_pose(tilted, 2.0 ** 29 / (h6 * (corners[1][1] - 7.5) + h8))
    whole = km.WINDOW * km.WINDOW
    counts = [invalid_samples(high.registers, corner) for corner in corners]
    assert counts == [0, 4 * km.WINDOW], counts
    counts = [invalid_samples(low.registers, corner) for corner in corners]
    assert counts == [whole, 4 * km.WINDOW], counts
    frames += [(rows, high.registers, 2), (rows, low.registers, 3)]
    return frames


POSES_NOTE = """Poses at the limits, on the map of the edges case. Frame 1 has 128
full lines, so band 0 is matched and bands 1 to 3 are short, and its pose
is about five camera pixels off in both axes. The peaks lie on the edge of
the search range, and tile 7's is at (+4, +4), the last offset judged, with
the short tile 8 straight after it. Frames 2 and 3 are one camera frame of
128 lines of 128 pixels taken through a tilted pose, so only tiles 0 and 1
are specified. The chip gets that pose scaled, which keeps the mapping and
moves the denominator. In frame 2 it reaches 2.0 in the last four columns
of tile 1's window, and in frame 3 it stays below 0.5 in the first four, so
those columns, and in frame 3 all of tile 0's window, are sampled as 0 with
outside_map."""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2024)
    options = parser.parse_args()
    out = os.path.normpath(options.out)

    image = make_terrain(options.seed)
    map_pixels = make_map(image)

    # Two poses for the main run
    pose_a = centred_pose(0.236, 1.2, 1.5e-5, -1.0e-5)
    pose_b = centred_pose(0.232, -0.8, -1.0e-5, 2.0e-5, shift_x=0.6, shift_y=-0.4)
    frames = [
        (Camera(image, pose_a, 11).render(full_lengths()), pose_a.registers, 1),
        (Camera(image, pose_b, 12).render(full_lengths()), pose_b.registers, 2),
    ]
    report("workload", write_case(out, "workload", map_pixels, CONFIG, frames,
                                  "The map and two full frames with different poses, for the workload run."))

    # Small frames for the reset and collision runs
    pose_moved = shifted_pose(pose_a, 0.5, 0.25)
    camera = Camera(image, pose_a, 51)
    narrow = camera.render([km.TILE_WIDTH] * km.TILE_HEIGHT)
    frames = [
        (narrow, pose_a.registers, 1),
        (narrow, pose_moved.registers, 2),
        (camera.render([16]), pose_a.registers, 3),
        (camera.render([km.TILE_WIDTH] * 200), pose_a.registers, 4),
    ]
    report("traffic", write_case(out, "traffic", map_pixels, CONFIG, frames, TRAFFIC_NOTE))

    # The limits run loads one map for the edges and short frames
    edges_image, edges_map, frames, note = edges_case(image, CONFIG)
    report("edges", write_case(out, "edges", edges_map, CONFIG, frames, note))
    image = edges_image
    map_pixels = edges_map

    # 300 rows
    pose = centred_pose(0.235, 0.4, 0.5e-5, 0.5e-5, shift_x=-0.3)
    lengths = [km.FRAME_SIZE] * 300
    pose_next = centred_pose(0.233, -0.5, 0.0, -1.0e-5)
    frames = [
        (Camera(image, pose, 21).render(lengths), pose.registers, 1),
        (Camera(image, pose_next, 22).render(full_lengths()), pose_next.registers, 2),
    ]
    report("short", write_case(out, "short", map_pixels, CONFIG, frames, SHORT_NOTE))

    frames = poses_case(image, map_pixels, CONFIG)
    report("poses", write_case(out, "poses", map_pixels, CONFIG, frames, POSES_NOTE))


SHORT_NOTE = """Frame 1 ends after 300 rows, so bands 2 and 3 report no_corner and
short_frame. Frame 2 is a normal frame. The terrain and map are those of
the edges case, so that one map serves the whole limits run."""

TRAFFIC_NOTE = """Small frames for the resets and collisions runs, on the workload's map.
Frames 1 and 2 have the same 128 rows of 64 pixels, so band 0 completes
and tile 0 is specified, while tiles 1 to 7 are not because their lines
were never delivered. Frame 1 uses the
workload's first pose and frame 2 the same pose moved by half a map pixel
east and a quarter south, which moves tile 0's peak. Frame 3 is one line
of 16 pixels, all 32 results short. Frame 4 is frame 1 with 200 rows, for
a receiver reset in band 1. The frame field of these results is the
frame's number here, and the testbench puts its own count in its place."""


if __name__ == "__main__":
    main()
