#!/usr/bin/env python3
"""Bit-accurate reference model of the Kauri-TRN landmark matcher."""

import argparse
import os
import sys
from operator import mul

FRAME_SIZE = 512
MAP_SIZE = 128
TILE_WIDTH = 64
TILE_HEIGHT = 128
TILES_ACROSS = 8
BANDS = 4
TILE_COUNT = TILES_ACROSS * BANDS

# Legal corner positions inside a tile
ROW_FIRST = 7
ROW_LAST = 119
COL_FIRST = 7
COL_LAST = 55

PATCH = 16
WINDOW = 24
SEARCH = 4

# Reset values of the configuration registers
RESET_CONFIG = {"harris_threshold": 0x00010000, "var_floor": 0x00040000, "score_min": 0x4000}
RESET_POSE = [0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x40000000]

# Result word fields
FLAG_NO_CORNER = 1 << 47
FLAG_OUTSIDE_MAP = 1 << 48
FLAG_LOW_SCORE = 1 << 49
FLAG_EDGE_PEAK = 1 << 50
FLAG_FLAT_WINDOW = 1 << 51
FLAG_SHORT_FRAME = 1 << 52
FLAG_NAMES = [
    (FLAG_NO_CORNER, "no_corner"),
    (FLAG_OUTSIDE_MAP, "outside_map"),
    (FLAG_LOW_SCORE, "low_score"),
    (FLAG_EDGE_PEAK, "edge_peak"),
    (FLAG_FLAT_WINDOW, "flat_window"),
    (FLAG_SHORT_FRAME, "short_frame"),
]


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Harris response

def sobel(pixels, y, x):
    up = pixels[y - 1]
    mid = pixels[y]
    down = pixels[y + 1]
    ix = ((up[x + 1] + 2 * mid[x + 1] + down[x + 1]) - (up[x - 1] + 2 * mid[x - 1] + down[x - 1])) >> 3
    iy = ((down[x - 1] + 2 * down[x] + down[x + 1]) - (up[x - 1] + 2 * up[x] + up[x + 1])) >> 3
    return ix, iy


def response_from_sums(sxx, syy, sxy):
    a = sxx >> 4
    b = syy >> 4
    c = sxy >> 4
    return a * b - c * c - (((a + b) * (a + b)) >> 4)


def harris_response(pixels, r, c):
    """Response at one position, straight from the formula."""
    sxx = syy = sxy = 0
    for y in range(r - 2, r + 3):
        for x in range(c - 2, c + 3):
            ix, iy = sobel(pixels, y, x)
            sxx += ix * ix
            syy += iy * iy
            sxy += ix * iy
    return response_from_sums(sxx, syy, sxy)


def tile_origin(tile):
    return (tile // TILES_ACROSS) * TILE_HEIGHT, (tile % TILES_ACROSS) * TILE_WIDTH


def tile_responses(pixels, tile):
    """Responses at every legal position of a tile, rows in raster order.

    Gradients are formed once for the tile's region and the 5 x 5 sums are
    built from running row and column sums, which gives the same integers as
    harris_response() at a fraction of the cost.
    """
    top, left = tile_origin(tile)
    y_first = top + ROW_FIRST - 2
    y_last = top + ROW_LAST + 2
    x_first = left + COL_FIRST - 2
    x_last = left + COL_LAST + 2
    width = x_last - x_first + 1
    columns = width - 4

    # Gradient products with 5-wide row sums
    row_sums = []
    for y in range(y_first, y_last + 1):
        up = pixels[y - 1]
        mid = pixels[y]
        down = pixels[y + 1]
        pxx = []
        pyy = []
        pxy = []
        for x in range(x_first, x_last + 1):
            ix = ((up[x + 1] + 2 * mid[x + 1] + down[x + 1]) - (up[x - 1] + 2 * mid[x - 1] + down[x - 1])) >> 3
            iy = ((down[x - 1] + 2 * down[x] + down[x + 1]) - (up[x - 1] + 2 * up[x] + up[x + 1])) >> 3
            pxx.append(ix * ix)
            pyy.append(iy * iy)
            pxy.append(ix * iy)
        row_sums.append((
            [sum(pxx[k:k + 5]) for k in range(columns)],
            [sum(pyy[k:k + 5]) for k in range(columns)],
            [sum(pxy[k:k + 5]) for k in range(columns)],
        ))

    # Column sums and response
    responses = []
    for k in range(ROW_LAST - ROW_FIRST + 1):
        block = row_sums[k:k + 5]
        sxx = [sum(values) for values in zip(*(entry[0] for entry in block))]
        syy = [sum(values) for values in zip(*(entry[1] for entry in block))]
        sxy = [sum(values) for values in zip(*(entry[2] for entry in block))]
        responses.append([response_from_sums(sxx[m], syy[m], sxy[m]) for m in range(columns)])
    return responses


def tile_corner(pixels, tile, threshold):
    """Best corner of a tile as (row, col), or None; the first of equals wins."""
    top, left = tile_origin(tile)
    best = None
    best_response = None
    for k, line in enumerate(tile_responses(pixels, tile)):
        for m, response in enumerate(line):
            if response <= threshold:
                continue
            if best_response is not None and response <= best_response:
                continue
            best_response = response
            best = (top + ROW_FIRST + k, left + COL_FIRST + m)
    return best, best_response


# Template

def template(pixels, r, c):
    """T[j][i] for column j and row i of the patch."""
    return [[pixels[r - 7 + i][c - 7 + j] for i in range(PATCH)] for j in range(PATCH)]


# Warp

def warp_position(pose, x, y):
    """Map position (XQ, YQ) of camera pixel (x, y), or None when D is out of range."""
    h0, h1, h2, h3, h4, h5, h6, h7, h8 = pose
    nx = h0 * x + h1 * y + h2
    ny = h3 * x + h4 * y + h5
    d = h6 * x + h7 * y + h8
    if not (1 << 29) <= d < (1 << 31):
        return None
    dn = d >> 18
    recip = (1 << 24) // dn
    xq = (clamp(nx, -(1 << 27), (1 << 27) - 1) * recip) >> 24
    yq = (clamp(ny, -(1 << 27), (1 << 27) - 1) * recip) >> 24
    return xq, yq


def warp_sample(map_pixels, pose, x, y):
    """One window sample as (value, outside)."""
    position = warp_position(pose, x, y)
    if position is None:
        return 0, True
    xq, yq = position
    xc = clamp(xq, 0, 2031)
    yc = clamp(yq, 0, 2031)
    outside = xq != xc or yq != yc
    mx = xc >> 4
    fx = xc & 15
    my = yc >> 4
    fy = yc & 15
    top = map_pixels[my][mx] * (16 - fx) + map_pixels[my][mx + 1] * fx
    bottom = map_pixels[my + 1][mx] * (16 - fx) + map_pixels[my + 1][mx + 1] * fx
    return (top * (16 - fy) + bottom * fy + 128) >> 8, outside


def warp_window(map_pixels, pose, r, c):
    """W[u][v] for window column u and row v, and the outside_map flag."""
    window = []
    outside_any = False
    for u in range(WINDOW):
        column = []
        for v in range(WINDOW):
            value, outside = warp_sample(map_pixels, pose, c - 11 + u, r - 11 + v)
            column.append(value)
            outside_any = outside_any or outside
        window.append(column)
    return window, outside_any


# Correlation

def correlation_sums(patch, window):
    """St, Stt and, in judging order, (dx, dy, C, Sw, Sww) for the 81 offsets."""
    st = sum(sum(column) for column in patch)
    stt = sum(sum(value * value for value in column) for column in patch)
    squares = [[value * value for value in column] for column in window]
    offsets = []
    for dx in range(-SEARCH, SEARCH + 1):
        for dy in range(-SEARCH, SEARCH + 1):
            cross = 0
            wsum = 0
            wsq = 0
            low = dy + SEARCH
            high = low + PATCH
            for j in range(PATCH):
                u = j + dx + SEARCH
                column = window[u][low:high]
                cross += sum(map(mul, patch[j], column))
                wsum += sum(column)
                wsq += sum(squares[u][low:high])
            offsets.append((dx, dy, cross, wsum, wsq))
    return st, stt, offsets


# Score and peak

def score_peak(st, stt, offsets, var_floor, score_min):
    """(dx, dy, score, flags) of a landmark with a corner."""
    vt = 256 * stt - st * st
    vtr = vt >> 12
    peak = None
    for dx, dy, cross, wsum, wsq in offsets:
        num = 256 * cross - st * wsum
        vw = 256 * wsq - wsum * wsum
        nr = num >> 12
        vr = vw >> 12
        if not (num > 0 and vw >= var_floor and vr > 0):
            continue
        if peak is None or nr * nr * peak[3] > peak[2] * peak[2] * vr:
            peak = (dx, dy, nr, vr)
    # A flat result reports offset (0, 0) and score 0, so neither low_score
    # nor edge_peak is set with it, even when vtr = 0 follows a peak.
    if peak is None or vtr == 0:
        return 0, 0, 0, FLAG_FLAT_WINDOW
    dx, dy, nr, vr = peak
    score = min(65535, ((nr * nr) << 16) // (vr * vtr))
    flags = 0
    if score < score_min:
        flags |= FLAG_LOW_SCORE
    if dx in (-SEARCH, SEARCH) or dy in (-SEARCH, SEARCH):
        flags |= FLAG_EDGE_PEAK
    return dx, dy, score, flags


def result_word(tile, frame_count, row=0, col=0, dx=0, dy=0, score=0, flags=0):
    return (
        (col & 0x1FF)
        | (row & 0x1FF) << 9
        | (tile & 0x1F) << 18
        | (dx & 0xF) << 23
        | (dy & 0xF) << 27
        | (score & 0xFFFF) << 31
        | flags
        | (frame_count & 0xFF) << 56
    )


def decode_word(word):
    def nibble(value):
        return value - 16 if value & 8 else value

    return {
        "col": word & 0x1FF,
        "row": (word >> 9) & 0x1FF,
        "tile": (word >> 18) & 0x1F,
        "dx": nibble((word >> 23) & 0xF),
        "dy": nibble((word >> 27) & 0xF),
        "score": (word >> 31) & 0xFFFF,
        "flags": [name for bit, name in FLAG_NAMES if word & bit],
        "reserved": (word >> 53) & 0x7,
        "frame": (word >> 56) & 0xFF,
    }


def match_landmark(pixels, map_pixels, pose, config, tile, corner, frame_count):
    r, c = corner
    patch = template(pixels, r, c)
    window, outside = warp_window(map_pixels, pose, r, c)
    st, stt, offsets = correlation_sums(patch, window)
    dx, dy, score, flags = score_peak(st, stt, offsets, config["var_floor"], config["score_min"])
    if outside:
        flags |= FLAG_OUTSIDE_MAP
    return result_word(tile, frame_count, r, c, dx, dy, score, flags)


# Frame

def receive_frame(rows):
    """Pixels as the receiver keeps them, with the rows and lengths delivered.

    Pixels past column 511 or row 511 are dropped and counted; undelivered
    pixels read as 0 here, and the tiles that would use them are marked
    unspecified by match_frame().
    """
    pixels = [[0] * FRAME_SIZE for _ in range(FRAME_SIZE)]
    lengths = []
    drops = 0
    for y, row in enumerate(rows):
        if y >= FRAME_SIZE:
            drops += len(row)
            continue
        kept = min(len(row), FRAME_SIZE)
        pixels[y][:kept] = row[:kept]
        lengths.append(kept)
        drops += len(row) - kept
    return pixels, lengths, min(drops, 0xFFFF)


def delivered(lengths, row_first, row_last, col_last):
    if row_last >= len(lengths):
        return False
    return all(lengths[y] > col_last for y in range(row_first, row_last + 1))


def match_frame(map_pixels, rows, pose, config, frame_count):
    """Result words and compare masks of one camera frame.

    rows is a list of pixel rows of any number and lengths, pose the nine
    register values H0 to H8 and config the three thresholds. For a frame
    dropped by the pixel reset, rows holds the lines that ended before the
    reset reached the receiver, and not the line it cut. Returns a dict with
    words (32), masks (1 where the word is specified), drops (pixels counted
    in DROP_COUNT) and corners (tile corner or None).
    """
    pose = [signed32(value) for value in pose]
    threshold = signed32(config["harris_threshold"])
    settings = {"var_floor": config["var_floor"] & 0xFFFFFFFF, "score_min": config["score_min"] & 0xFFFF}
    pixels, lengths, drops = receive_frame(rows)
    words = []
    masks = []
    corners = []
    for tile in range(TILE_COUNT):
        top, left = tile_origin(tile)
        if len(lengths) < top + TILE_HEIGHT:
            words.append(result_word(tile, frame_count, flags=FLAG_NO_CORNER | FLAG_SHORT_FRAME))
            masks.append(1)
            corners.append(None)
            continue

        # Harris windows of every legal position must have been delivered
        specified = delivered(lengths, top + ROW_FIRST - 3, top + ROW_LAST + 3, left + COL_LAST + 3)
        corner, _ = tile_corner(pixels, tile, threshold)
        corners.append(corner)
        if corner is None:
            words.append(result_word(tile, frame_count, flags=FLAG_NO_CORNER))
        else:
            r, c = corner
            specified = specified and delivered(lengths, r - 7, r + 8, c + 8)
            words.append(match_landmark(pixels, map_pixels, pose, settings, tile, corner, frame_count))
        masks.append(1 if specified else 0)
    return {"words": words, "masks": masks, "drops": drops, "corners": corners}


# Files

def read_hex_lines(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith(("#", "//"))]


def read_map(path):
    values = read_hex_lines(path)
    if len(values) != MAP_SIZE * MAP_SIZE:
        raise ValueError("%s: %d pixels, expected %d" % (path, len(values), MAP_SIZE * MAP_SIZE))
    return [values[y * MAP_SIZE:(y + 1) * MAP_SIZE] for y in range(MAP_SIZE)]


def read_frame(pixel_path, lines_path):
    values = read_hex_lines(pixel_path)
    lengths = read_hex_lines(lines_path)
    if sum(lengths) != len(values):
        raise ValueError("%s: %d pixels, %s gives %d" % (pixel_path, len(values), lines_path, sum(lengths)))
    rows = []
    start = 0
    for length in lengths:
        rows.append(values[start:start + length])
        start += length
    return rows


def read_config(path):
    threshold, floor, minimum = read_hex_lines(path)
    return {"harris_threshold": threshold, "var_floor": floor, "score_min": minimum}


# Checks

def brute_force_check(pixels, tiles, threshold):
    """Compare the fast tile search with the direct formula."""
    mismatches = []
    for tile in tiles:
        top, left = tile_origin(tile)
        fast = tile_responses(pixels, tile)
        best = None
        best_response = None
        for r in range(top + ROW_FIRST, top + ROW_LAST + 1):
            for c in range(left + COL_FIRST, left + COL_LAST + 1):
                response = harris_response(pixels, r, c)
                if fast[r - top - ROW_FIRST][c - left - COL_FIRST] != response:
                    mismatches.append((tile, r, c))
                if response > threshold and (best_response is None or response > best_response):
                    best, best_response = (r, c), response
        if best != tile_corner(pixels, tile, threshold)[0]:
            mismatches.append((tile, "corner", best))
    return mismatches


def check_case(case_dir, brute_tiles):
    """Recompute a case's expected files; returns a list of problems."""
    problems = []
    map_pixels = read_map(os.path.join(case_dir, "map.hex"))
    config = read_config(os.path.join(case_dir, "config.hex"))
    index = 1
    while os.path.exists(os.path.join(case_dir, "frame_%d.hex" % index)):
        rows = read_frame(os.path.join(case_dir, "frame_%d.hex" % index),
                          os.path.join(case_dir, "frame_%d.lines" % index))
        pose = read_hex_lines(os.path.join(case_dir, "pose_%d.hex" % index))
        expected = read_hex_lines(os.path.join(case_dir, "expected_%d.hex" % index))
        masks = read_hex_lines(os.path.join(case_dir, "expected_%d.mask" % index))
        frame_count = (expected[0] >> 56) & 0xFF
        result = match_frame(map_pixels, rows, pose, config, frame_count)
        if result["words"] != expected or result["masks"] != masks:
            problems.append("%s frame %d: recomputed results differ" % (case_dir, index))
        if brute_tiles:
            pixels, _, _ = receive_frame(rows)
            for item in brute_force_check(pixels, brute_tiles, signed32(config["harris_threshold"])):
                problems.append("%s frame %d: brute force differs at %s" % (case_dir, index, item))
        index += 1
    return problems


def describe(words, masks):
    lines = []
    for word, mask in zip(words, masks):
        fields = decode_word(word)
        lines.append("tile %2d  row %3d col %3d  dx %2d dy %2d  score %5d  %s%s" % (
            fields["tile"], fields["row"], fields["col"], fields["dx"], fields["dy"],
            fields["score"], " ".join(fields["flags"]), "" if mask else "  (unspecified)"))
    return lines


# Monitor conversions, counted in clk edges from the first one after rst_n
CONTROL_ENABLE = 1 << 2
CONTROL_SINGLE = 1 << 5
MONITOR_SAMPLE_PHASE = 2
MONITOR_CONVERSION_EDGES = 107


def monitor_conversions(writes, last_edge):
    """End edges of the conversions for CONTROL writes given as {edge: value}.

    A write takes effect on its edge. An idle controller samples monitor_enable
    on edges 8n + 2, as it stood before the edge, and a conversion that starts
    there ends 107 edges later (8n + 5). In single mode that end clears
    monitor_enable, unless a host write lands on the same edge.
    """
    control = 0
    busy_until = None
    ends = []
    for edge in range(1, last_edge + 1):
        before = control
        if busy_until == edge:
            ends.append(edge)
            busy_until = None
            if before & CONTROL_SINGLE:
                control &= ~CONTROL_ENABLE
        if busy_until is None and edge % 8 == MONITOR_SAMPLE_PHASE and before & CONTROL_ENABLE:
            busy_until = edge + MONITOR_CONVERSION_EDGES
        if edge in writes:
            control = writes[edge]
    return ends, control


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case folders to recompute")
    parser.add_argument("--brute", default="0,10,24,31",
                        help="tiles searched by the direct formula in each frame (empty for none)")
    parser.add_argument("--show", action="store_true", help="print every result")
    options = parser.parse_args()
    brute_tiles = [int(item) for item in options.brute.split(",") if item]
    problems = []
    cases = [path for path in options.cases if os.path.isfile(os.path.join(path, "map.hex"))]
    for case_dir in cases:
        problems += check_case(case_dir, brute_tiles)
        if options.show:
            index = 1
            while os.path.exists(os.path.join(case_dir, "expected_%d.hex" % index)):
                print("%s frame %d" % (case_dir, index))
                words = read_hex_lines(os.path.join(case_dir, "expected_%d.hex" % index))
                masks = read_hex_lines(os.path.join(case_dir, "expected_%d.mask" % index))
                print("\n".join(describe(words, masks)))
                index += 1
    for problem in problems:
        print(problem)
    print("%d problems in %d cases" % (len(problems), len(cases)))
    return 1 if problems or not cases else 0


if __name__ == "__main__":
    sys.exit(main())
