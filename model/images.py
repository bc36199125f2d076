import math
import random

SCALE_BITS = 13


def cosine_matrix():
    matrix = []
    for u in range(8):
        weight = math.sqrt(0.5) if u == 0 else 1.0
        matrix.append([round((1 << SCALE_BITS) * weight / 2 * math.cos((2 * x + 1) * u * math.pi / 16))
                       for x in range(8)])
    return matrix


COSINE = cosine_matrix()


def forward_dct(samples):
    # integer matrices keep the result identical on every host
    rows = []
    for y in range(8):
        line = samples[8 * y:8 * y + 8]
        rows.append([sum(COSINE[u][x] * line[x] for x in range(8)) for u in range(8)])
    result = [0] * 64
    for v in range(8):
        for u in range(8):
            result[8 * v + u] = sum(COSINE[v][y] * rows[y][u] for y in range(8))
    return result


def quantize(transformed, quantizer):
    scale = 1 << (2 * SCALE_BITS)
    output = []
    for value, step in zip(transformed, quantizer):
        magnitude = (abs(value) + step * scale // 2) // (step * scale)
        output.append(-magnitude if value < 0 else magnitude)
    return output


def plane_blocks(plane, precision, quantizer):
    height = len(plane)
    width = len(plane[0])
    shift = 1 << (precision - 1)
    blocks = {}
    for block_row in range(height // 8):
        for block_column in range(width // 8):
            samples = [plane[8 * block_row + y][8 * block_column + x] - shift for y in range(8) for x in range(8)]
            blocks[(block_row, block_column)] = quantize(forward_dct(samples), quantizer)
    return blocks


def interleave(planes, precision, quantizers, sampling):
    # sampling: blocks across and down per mcu for each plane, in component order
    grids = [plane_blocks(plane, precision, q) for plane, q in zip(planes, quantizers)]
    across, down = sampling[0]
    mcu_rows = len(planes[0]) // (8 * down)
    mcu_columns = len(planes[0][0]) // (8 * across)
    blocks = []
    for mcu_row in range(mcu_rows):
        for mcu_column in range(mcu_columns):
            for grid, (h, v) in zip(grids, sampling):
                for y in range(v):
                    for x in range(h):
                        blocks.append(grid[(mcu_row * v + y, mcu_column * h + x)])
    return blocks


def flat_quantizer(step):
    return [step] * 64


def graded_quantizer(base, slope):
    return [base + slope * (u + v) for v in range(8) for u in range(8)]


def noise(generator, amplitude):
    # sum of four uniform draws, close to gaussian and free of float library calls
    if amplitude == 0:
        return 0
    return sum(generator.randint(-amplitude, amplitude) for _ in range(4)) // 2


def clip(value, precision):
    return max(0, min((1 << precision) - 1, value))


def inside(x, y, centre_x, centre_y, radius_x, radius_y):
    dx = (x - centre_x) / radius_x
    dy = (y - centre_y) / radius_y
    return dx * dx + dy * dy <= 1.0


def ct_slice(width, height, seed, body=(0.58, 0.47), noise_amplitude=14, air=24, flat_rows=0):
    # hounsfield units offset by 1024, so air is near 24 and bone near 2000
    generator = random.Random(seed)
    centre_x = width / 2
    centre_y = height / 2
    radius_x = width * body[0]
    radius_y = height * body[1]
    organs = [
        (0.62, 0.60, 0.18, 0.12, -780),
        (0.38, 0.60, 0.18, 0.12, -790),
        (0.50, 0.32, 0.20, 0.14, 70),
        (0.66, 0.40, 0.07, 0.05, 40),
        (0.34, 0.40, 0.07, 0.05, 42),
        (0.50, 0.52, 0.05, 0.05, 300),
    ]
    spine = (0.50, 0.80, 0.06, 0.06)
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            if y < flat_rows * 8 or not inside(x, y, centre_x, centre_y, radius_x, radius_y):
                row.append(air)
                continue
            dx = (x - centre_x) / radius_x
            dy = (y - centre_y) / radius_y
            radial = dx * dx + dy * dy
            value = 1024 - 90 + int(60 * radial) + (y * 20) // height
            for ox, oy, rx, ry, level in organs:
                if inside(x, y, ox * width, oy * height, rx * width, ry * height):
                    value = 1024 + level + int(25 * (x - ox * width) / (rx * width))
            if inside(x, y, spine[0] * width, spine[1] * height, spine[2] * width, spine[3] * height):
                value = 1024 + 700 + int(200 * (1 - radial))
            if radial > 0.85:
                value = 1024 - 100
            row.append(clip(value + noise(generator, noise_amplitude), 12))
        plane.append(row)
    return plane


def test_card(width, height, seed, precision, detail=8, flat_rows=0):
    generator = random.Random(seed)
    top = (1 << precision) - 1
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            if y < flat_rows * 8:
                row.append(top // 2)
                continue
            value = (top * (x + 2 * y)) // (width + 2 * height)
            if ((x // 24) + (y // 16)) % 3 == 0:
                value = top - value
            if (x - width // 2) ** 2 + (y - height // 2) ** 2 < (height // 5) ** 2:
                value = top // 5
            row.append(clip(value + noise(generator, detail * (top + 1) // 256), precision))
        plane.append(row)
    return plane


def flat_plane(width, height, value):
    return [[value] * width for _ in range(height)]


def extreme_patch(plane, left, top, precision):
    # a metal-like insert beside air gives the largest dc steps and ac values of the precision
    high = (1 << precision) - 1
    for y in range(16):
        for x in range(16):
            plane[top + y][left + x] = 0 if x < 8 else high
    for y in range(8):
        for x in range(8):
            plane[top + 16 + y][left + x] = high if (x + y) % 2 == 0 else 0
            plane[top + 16 + y][left + 8 + x] = high if x < 4 else 0


def soft_plane(width, height, seed, precision, detail):
    # slow shading keeps dc steps small, so every dc conditioning class occurs
    generator = random.Random(seed)
    top = (1 << precision) - 1
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            value = top // 2 + (x * top) // (16 * width) - (y * top) // (24 * height)
            if (x - width // 3) ** 2 + (y - height // 2) ** 2 < (height // 4) ** 2:
                value += top // 6
            row.append(clip(value + noise(generator, detail), precision))
        plane.append(row)
    return plane
