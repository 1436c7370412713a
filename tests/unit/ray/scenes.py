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


# WIDE FAN
# The slowest refracted march that a search over profiles, fans and speeds
# found: a receive fan of 69.6 degrees in water onto aluminium, whose few
# refracted rays carry every node of a grid. The figures are kept as the
# search left them, since the march time moves with their last digits.
WIDE_FAN_REGS = {'WATER_ROW_TIME': 46733, 'METAL_ROW_TIME': 10370, 'SPEED_RATIO': 18460, 'T0_OFFSET': 320}
WIDE_FAN_PROFILE = [3768, 3404, 2767, 2489, 2327, 2174, 2030, 1906, 1780, 1664, 1549, 1452, 1363, 1285, 1215, 1154,
                    1105, 1062, 1105, 1101, 1101, 1112, 1113, 1037, 1139, 1171, 1201, 1251, 1312, 1381, 1458, 1285]


def wide_fan_table():
    table = {}
    limit = math.tan(math.radians(69.56769734513355))
    for i in range(64):
        table[256 + i] = direction_word(math.atan(-limit + 2 * limit * i / 63))
    span = 69.64420414781569
    for a in range(8):
        metal = math.radians(-span + 2 * span * a / 7)
        table[320 + a] = direction_word(math.asin(math.sin(metal) * 1402.3361704884899 / 6320.0))
    for a in (8, 9, 10):
        table[320 + a] = direction_word(math.radians(5.0 * (a - 9)))
    return table


# SEARCHED SCENES
# Two scenes from a random search with hill climbing over profiles, fans,
# plane-wave steering and speeds. On a ridge the marcher once pulsed done
# with records still queued in a lane, and the shelf scene is the slowest
# march that search found. Fan limits are in degrees in water, plane-wave
# steering in degrees in metal, and speeds in m/s.
def searched_table(fan_low, fan_high, even_tangent, steer_first, steer_last, water, metal):
    table = {}
    for i in range(64):
        if even_tangent:
            low = math.tan(math.radians(fan_low))
            high = math.tan(math.radians(fan_high))
            theta = math.atan(low + (high - low) * i / 63)
        else:
            theta = math.radians(fan_low + (fan_high - fan_low) * i / 63)
        table[256 + i] = direction_word(theta)
    for a in range(8):
        steer = math.radians(steer_first + (steer_last - steer_first) * a / 7)
        table[320 + a] = direction_word(math.asin(math.sin(steer) * water / metal))
    for a in (8, 9, 10):
        table[320 + a] = direction_word(math.radians(5.0 * (a - 9)))
    return table


RIDGE_REGS = {'WATER_ROW_TIME': 42109, 'METAL_ROW_TIME': 10785, 'SPEED_RATIO': 15993, 'T0_OFFSET': 244}
RIDGE_PROFILE = [1024, 1024, 1048, 1138, 1293, 1469, 1645, 1820, 1996, 2172, 2348, 2523, 2699, 2875, 3050, 3226,
                 3402, 3528, 3515, 3376, 3201, 3025, 2849, 2673, 2498, 2322, 2146, 1971, 1795, 1619, 1443, 1312]


def ridge_table():
    return searched_table(-18.69307111, 14.35540221, False, 0.208073154, 71.91882326, 1556.331658, 6076.666414)


SHELF_REGS = {'WATER_ROW_TIME': 46811, 'METAL_ROW_TIME': 12521, 'SPEED_RATIO': 15313, 'T0_OFFSET': 25}
SHELF_PROFILE = [1993, 1942, 1766, 1620, 1528, 1394, 1260, 1146, 1059, 1026, 1069, 1115, 1069] + [1024] * 19


def shelf_table():
    return searched_table(-67.34395154, 67.17049145, True, 65.36387515, 24.06909295, 1400.0, 5233.889052)


# CROSSING RAYS
# A nearly flat steel surface (3.978 mm at line 0, 3.594 mm at line 31) as
# a tracker with a two-line slope and a doubled edge difference saw it: line
# 0 at 38.56 rows and line 1 at 39.48, and an interior ripple of a third of
# a row every eight lines. The first rays of each plane wave refract across
# the fan, and the slope swings around its true value inside. Reset
# registers, the receive fan even in angle over plus and minus 30 degrees
# and every metal-path angle at 1.1 degrees in water.
CROSSING_REGS = {'WATER_ROW_TIME': 0xACF9, 'METAL_ROW_TIME': 0x2B64, 'SPEED_RATIO': 0x3FC9, 'T0_OFFSET': 0}
CROSSING_PROFILE = [2468, 2527] + [round(64 * (39.78 - 0.1239 * l) + 22 * math.sin(math.pi * l / 4))
                                   for l in range(2, 32)]


def crossing_table():
    table = {}
    for i in range(64):
        table[256 + i] = direction_word(math.radians(-30.0 + 60.0 * i / 63))
    for a in range(8):
        table[320 + a] = direction_word(math.radians(1.1))
    for a, degrees in zip((8, 9, 10), (-10.0, 0.0, 10.0)):
        table[320 + a] = direction_word(math.radians(degrees))
    return table
