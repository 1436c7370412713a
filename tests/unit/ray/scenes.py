"""Profiles, normals and ray tables for the marcher's unit bench."""

import math

REGS = {'WATER_ROW_TIME': 0xACF9, 'METAL_ROW_TIME': 0x2B63, 'SPEED_RATIO': 0x3FC9, 'T0_OFFSET': 0x0123}


def direction_word(theta):
    tan = round(math.tan(theta) * 4096)
    sec = round(4096 / math.cos(theta))
    sin = round(math.sin(theta) * 16384)
    cos = round(math.cos(theta) * 16384)
    return (tan & 0xFFFF) | (sec << 16) | ((sin & 0xFFFF) << 32) | ((cos & 0xFFFF) << 48)


def ray_table():
    table = {}
    fan_limit = math.radians(20.0)
    for i in range(64):
        table[256 + i] = direction_word(-fan_limit + 2 * fan_limit * i / 63)
    ratio = REGS['SPEED_RATIO'] / 4096
    for a in range(8):
        metal = math.radians(-28.0 + 8.0 * a)
        table[320 + a] = direction_word(math.asin(math.sin(metal) / ratio))
    for a, degrees in zip((8, 9, 10), (-8.0, 0.0, 8.0)):
        table[320 + a] = direction_word(math.radians(degrees))
    return table


def normals_of(zs):
    slopes = [2 * (zs[1] - zs[0])] + [zs[l + 1] - zs[l - 1] for l in range(1, 31)] + [2 * (zs[31] - zs[30])]
    normals = []
    for s in slopes:
        norm = math.isqrt((1 << 18) + s * s)
        cos_a = (1 << 23) // norm
        sin_a = -((abs(s) << 14) // norm) if s > 0 else ((abs(s) << 14) // norm)
        normals.append((sin_a, cos_a))
    return normals


PROFILES = {
    'gentle': [round(64 * (40 + 0.25 * l + 0.012 * (l - 16) ** 2)) for l in range(32)],
    'steep': [round(64 * (8 + 1.7 * l)) for l in range(32)],
    'deep': [4064] * 32,
    'node_row': [0] * 8 + [1024] * 16 + [2048] * 8,
}
