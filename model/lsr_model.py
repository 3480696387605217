# Meaford-LSR warp reference model

LANES_PER_EYE = 4
LANE_WIDTH = 960
TILE = 32
SPAN = 16


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pose_coefficients(sample):
    return [signed16(sample >> (16 * k)) for k in range(8)]


def pose_sample(coefficients):
    sample = 0
    for k, coefficient in enumerate(coefficients):
        sample |= (coefficient & 0xFFFF) << (16 * k)
    return sample


# Source image and memory contents

def mix32(value):
    value &= 0xFFFFFFFF
    value = (value * 0x9E3779B1) & 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    return value


def source_byte(tag, eye, plane, row, column):
    """Byte `column` of the pixel area of a source row as the decoder writes it."""
    key = ((tag & 0xFF) << 24) ^ ((eye & 1) << 23) ^ ((plane & 1) << 22)
    key ^= ((row & 0xFFF) << 11) ^ (column & 0x7FF)
    return mix32(key) >> 24


def row_header(tag, row):
    return ((row & 0xFFF) << 8) | (tag & 0xFF)


# Tile setup and perspective divide

def tile_setup(h, eye_offset, x0, y0):
    x = wrap32(((h[0] * x0 + h[1] * y0) << 2) + ((h[2] + eye_offset) << 12))
    y = wrap32(((h[3] * x0 + h[4] * y0) << 2) + (h[5] << 12))
    w = wrap32((1 << 30) + ((h[6] * x0 + h[7] * y0) << 2))
    return x, y, w


def step(origin, h, i, r):
    x0, y0, w0 = origin
    x = wrap32(x0 + ((h[0] * i + h[1] * r) << 2))
    y = wrap32(y0 + ((h[3] * i + h[4] * r) << 2))
    w = wrap32(w0 + ((h[6] * i + h[7] * r) << 2))
    return x, y, w


def reciprocal(w):
    clamped = min(max(w, 1 << 29), (1 << 31) - 1)
    return (1 << 46) // clamped


def divide(x, y, w):
    r = reciprocal(w)
    return (x * r) >> 24, (y * r) >> 24


def interpolate(a, b, j):
    return a + (((b - a) * j) >> 4)


# Texel coordinates

def texel_coordinates(u, v, width, height):
    uc = min(max(u, 0), (width - 1) * 256 - 1)
    vc = min(max(v, 0), (height - 1) * 256 - 1)
    uh = min(max(u >> 1, 0), (width // 2 - 1) * 256 - 1)
    vh = min(max(v >> 1, 0), (height // 2 - 1) * 256 - 1)
    luma = (uc >> 8, vc >> 8, (uc >> 4) & 15, (vc >> 4) & 15)
    chroma = (uh >> 8, vh >> 8, (uh >> 4) & 15, (vh >> 4) & 15)
    return luma, chroma


# Bilinear filter

def bilinear(p00, p01, p10, p11, fx, fy):
    top = p00 * (16 - fx) + p01 * fx
    bottom = p10 * (16 - fx) + p11 * fx
    return (top * (16 - fy) + bottom * fy + 32) >> 6


def pack_pixel(y, cb, cr):
    return (y << 20) | (cb << 10) | cr


# Row residency and substitution

class Source:
    """Rows as the row-strip cache holds them.

    `tag` gives the frame tag that every complete row carries. `missing`
    holds (eye, plane, row) triples that are never complete, so the cache
    serves them from their nearest complete neighbor.
    """

    def __init__(self, width, height, tag, missing=()):
        self.width = width
        self.height = height
        self.tag = tag
        self.missing = set(missing)
        self.repeats = 0

    def rows(self, plane):
        return self.height if plane == 0 else self.height // 2

    def resolve(self, eye, plane, row):
        if (eye, plane, row) not in self.missing:
            return row
        for candidate in (row - 1, row + 1, row - 2, row + 2):
            if 0 <= candidate < self.rows(plane) and (eye, plane, candidate) not in self.missing:
                return candidate
        return None

    def byte(self, eye, plane, row, column):
        if row is None:
            return 0
        return source_byte(self.tag, eye, plane, row, column)


def luma_quad(source, eye, x, y):
    top = source.resolve(eye, 0, y)
    bottom = source.resolve(eye, 0, y + 1)
    return (source.byte(eye, 0, top, x), source.byte(eye, 0, top, x + 1),
            source.byte(eye, 0, bottom, x), source.byte(eye, 0, bottom, x + 1))


def chroma_quads(source, eye, x, y):
    top = source.resolve(eye, 1, y)
    bottom = source.resolve(eye, 1, y + 1)
    cb = (source.byte(eye, 1, top, 2 * x), source.byte(eye, 1, top, 2 * x + 2),
          source.byte(eye, 1, bottom, 2 * x), source.byte(eye, 1, bottom, 2 * x + 2))
    cr = (source.byte(eye, 1, top, 2 * x + 1), source.byte(eye, 1, top, 2 * x + 3),
          source.byte(eye, 1, bottom, 2 * x + 1), source.byte(eye, 1, bottom, 2 * x + 3))
    return cb, cr


def shade(source, eye, luma, chroma):
    lx, ly, lfx, lfy = luma
    cx, cy, cfx, cfy = chroma
    y = bilinear(*luma_quad(source, eye, lx, ly), lfx, lfy)
    cb, cr = chroma_quads(source, eye, cx, cy)
    return pack_pixel(y, bilinear(*cb, cfx, cfy), bilinear(*cr, cfx, cfy))


# Lane coordinates and pixels

def tile_row_coordinates(h, origin, r, width, height):
    """Texel coordinates of the 32 pixels of one tile row."""
    ends = []
    for i in (0, SPAN, 2 * SPAN):
        ends.append(divide(*step(origin, h, i, r)))
    texels = []
    for span in range(2):
        (ua, va), (ub, vb) = ends[span], ends[span + 1]
        for j in range(SPAN):
            u = interpolate(ua, ub, j)
            v = interpolate(va, vb, j)
            texels.append(texel_coordinates(u, v, width, height))
    return texels


def lane_row_texels(pose, eye_offset, lane_x0, out_row, width, height):
    """Texel coordinates of one output row of a lane, west to east."""
    h = pose_coefficients(pose)
    slice_y0 = out_row - out_row % TILE
    r = out_row % TILE
    texels = []
    for tile in range(LANE_WIDTH // TILE):
        origin = tile_setup(h, eye_offset, lane_x0 + TILE * tile, slice_y0)
        texels.extend(tile_row_coordinates(h, origin, r, width, height))
    return texels


def lane_rows(source, poses, eye_offsets, lane, rows):
    """Pixels of `lane` (0 to 7) for output rows `rows`.

    `poses` maps a slice index to the pose sample that its tiles latch.
    """
    eye = lane // LANES_PER_EYE
    lane_x0 = LANE_WIDTH * (lane % LANES_PER_EYE)
    pixels = []
    for out_row in rows:
        pose = poses[out_row // TILE]
        for luma, chroma in lane_row_texels(pose, eye_offsets[eye], lane_x0, out_row,
                                            source.width, source.height):
            pixels.append(shade(source, eye, luma, chroma))
    return pixels


def repeats(source, poses, eye_offsets, rows, pixels=2):
    """Row substitutions that the caches count, one per missing row of a request."""
    count = 0
    for lane in range(8):
        eye = lane // LANES_PER_EYE
        for out_row in rows:
            texels = lane_row_texels(poses[out_row // TILE], eye_offsets[eye],
                                     LANE_WIDTH * (lane % LANES_PER_EYE), out_row,
                                     source.width, source.height)
            for first in range(0, len(texels), pixels):
                missing = set()
                for luma, chroma in texels[first:first + pixels]:
                    for plane, row in ((0, luma[1]), (0, luma[1] + 1),
                                       (1, chroma[1]), (1, chroma[1] + 1)):
                        if (eye, plane, row) in source.missing:
                            missing.add((plane, row))
                count += len(missing)
    return count


def source_rows_read(poses, eye_offsets, eye, rows, width, height):
    """Luma and CbCr source rows that the given output rows of an eye read."""
    luma_rows = set()
    chroma_rows = set()
    for lane in range(LANES_PER_EYE):
        for out_row in rows:
            pose = poses[out_row // TILE]
            for luma, chroma in lane_row_texels(pose, eye_offsets[eye], LANE_WIDTH * lane,
                                                out_row, width, height):
                luma_rows.update((luma[1], luma[1] + 1))
                chroma_rows.update((chroma[1], chroma[1] + 1))
    return luma_rows, chroma_rows


def row_signature(pixels):
    """Signature of one output row of a lane, in pixel order."""
    signature = 0x811C9DC5
    for pixel in pixels:
        signature = mix32(signature ^ pixel)
    return signature


# Self-test

def self_test():
    checks = 0

    def expect(name, got, want):
        nonlocal checks
        checks += 1
        if got != want:
            raise AssertionError(f"{name}: got {got}, expected {want}")

    # check pose packing
    h = [16384, -3, 160, 5, 16380, -80, -7, 11]
    expect("pose round trip", pose_coefficients(pose_sample(h)), h)

    # check identity setup and divide
    identity = [1 << 14, 0, 0, 0, 1 << 14, 0, 0, 0]
    origin = tile_setup(identity, 0, 960, 64)
    expect("identity origin", origin, (960 << 16, 64 << 16, 1 << 30))
    expect("identity divide", divide(*origin), (960 << 8, 64 << 8))

    # check reciprocal range and clamps
    expect("reciprocal low", reciprocal(-5), 1 << 17)
    expect("reciprocal high", reciprocal((1 << 31) - 1), (1 << 46) // ((1 << 31) - 1))
    expect("reciprocal range", (1 << 15) <= reciprocal((1 << 31) - 1) <= (1 << 17), True)

    # check stepping against direct setup
    origin = tile_setup(h, -24, 2880, 96)
    for i, r in ((0, 0), (16, 5), (32, 31)):
        direct = tile_setup(h, -24, 2880 + i, 96 + r)
        expect(f"step {i},{r}", step(origin, h, i, r), direct)

    # check negative products floor
    expect("divide floor", divide(-1, -1, 1 << 30), (-1, -1))
    expect("interpolate floor", interpolate(0, -1, 1), -1)

    # check texel clamps
    luma, chroma = texel_coordinates(-5, 10 ** 6, 2048, 1080)
    expect("luma clamp", luma, (0, 1078, 0, 15))
    expect("chroma clamp", chroma, (0, 538, 0, 15))
    luma, chroma = texel_coordinates(2047 * 256 + 100, 0, 2048, 1080)
    expect("luma right edge", luma[0], 2046)
    expect("chroma right edge", chroma[0], 1022)

    # check filter rounding
    expect("filter flat", bilinear(255, 255, 255, 255, 7, 9), 1020)
    expect("filter corner", bilinear(1, 0, 0, 0, 0, 0), 4)
    expect("filter half", bilinear(0, 1, 0, 0, 8, 0), 2)
    expect("filter round", bilinear(0, 0, 0, 1, 1, 1), 0)
    expect("filter round up", bilinear(0, 0, 0, 1, 4, 8), 1)

    # check identity warp reproduces the source
    source = Source(2048, 1080, 0x31)
    pose = pose_sample(identity)
    pixels = lane_rows(source, {0: pose}, (0, 0), 1, [2])
    expect("identity luma", pixels[5] >> 20, 4 * source_byte(0x31, 0, 0, 2, 965))
    expect("identity cb", (pixels[6] >> 10) & 1023, 4 * source_byte(0x31, 0, 1, 1, 2 * 483))
    expect("identity cr", pixels[6] & 1023, 4 * source_byte(0x31, 0, 1, 1, 2 * 483 + 1))

    # check substitution order
    source = Source(2048, 64, 1, missing={(0, 0, 4), (0, 0, 5)})
    expect("substitute below", source.resolve(0, 0, 5), 6)
    expect("substitute above", source.resolve(0, 0, 4), 3)
    source = Source(2048, 64, 1, missing={(0, 0, 4), (0, 0, 5), (0, 0, 6)})
    expect("substitute two above", source.resolve(0, 0, 5), 3)
    source = Source(2048, 64, 1, missing={(0, 0, r) for r in range(3, 8)})
    expect("substitute none", source.resolve(0, 0, 5), None)
    expect("substitute edge", Source(2048, 64, 1, missing={(0, 1, 0)}).resolve(0, 1, 0), 1)

    # check a memory byte against its formula
    expect("source byte", source_byte(0x5A, 1, 1, 1234, 1999), mix32(
        (0x5A << 24) ^ (1 << 23) ^ (1 << 22) ^ (1234 << 11) ^ 1999) >> 24)
    # check the row signature order
    expect("signature order", row_signature([1, 2]) != row_signature([2, 1]), True)
    expect("signature empty", row_signature([]), 0x811C9DC5)
    return checks


if __name__ == "__main__":
    print(f"model self-test: {self_test()} checks passed")
