"""Writes the marcher bench's vectors: memory image, profile, registers and the reference model's grids."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', '..', '..'))

import scenes  # noqa: E402
from model import engine  # noqa: E402

CASES = {
    'gentle_refracted': ('gentle', False),
    'gentle_water': ('gentle', True),
    'steep_refracted': ('steep', False),
    'steep_water': ('steep', True),
    'deep_refracted': ('deep', False),
    'node_row_refracted': ('node_row', False),
}

SEARCHED = {
    'ridge_refracted': (scenes.RIDGE_PROFILE, scenes.ridge_table, scenes.RIDGE_REGS),
    'shelf_refracted': (scenes.SHELF_PROFILE, scenes.shelf_table, scenes.SHELF_REGS),
    'crossing_refracted': (scenes.CROSSING_PROFILE, scenes.crossing_table, scenes.CROSSING_REGS),
}


def random_scene(seed):
    """Profile with jumps, arbitrary table words and registers, and arbitrary normal words for odd seeds."""
    rng = random.Random(seed)
    zs = []
    level = rng.randrange(0, 4065)
    for _ in range(32):
        if rng.random() < 0.3:
            level = rng.randrange(0, 4065)
        else:
            level = max(0, min(4064, level + rng.randrange(-300, 301)))
        zs.append(level)
    normals = scenes.normals_of(zs)
    if seed % 2:
        normals = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(32)]
    table = {}
    for address in range(256, 331):
        if rng.random() < 0.1:
            table[address] = rng.getrandbits(64)
        else:
            table[address] = scenes.direction_word(math.radians(rng.uniform(-30.0, 30.0)))
    regs = {key: rng.getrandbits(16) for key in scenes.REGS}
    if seed % 3:
        regs['SPEED_RATIO'] = rng.randrange(4096, 20480)
    return zs, normals, table, regs


def sources(water_only):
    angles = (8, 9, 10) if water_only else tuple(range(8))
    return [('tx', a) for a in angles] + [('rx', e) for e in range(16)]


def write_case(folder, name):
    if name.startswith('random'):
        _, seed, mode = name.split('_')
        water_only = (mode == 'water')
        zs, normals, table, regs = random_scene(int(seed))
    elif name == 'wide_fan_refracted':
        water_only = False
        zs = scenes.WIDE_FAN_PROFILE
        normals = scenes.normals_of(zs)
        table = scenes.wide_fan_table()
        regs = scenes.WIDE_FAN_REGS
    elif name in SEARCHED:
        water_only = False
        zs, make_table, regs = SEARCHED[name]
        normals = scenes.normals_of(zs)
        table = make_table()
    else:
        profile_name, water_only = CASES[name]
        zs = scenes.PROFILES[profile_name]
        normals = scenes.normals_of(zs)
        table = scenes.ray_table()
        regs = scenes.REGS

    expected = engine.march_grids(zs, normals, table, regs, water_only)

    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    memory = [0] * 512
    for address, word in table.items():
        memory[address] = word
    for line, (sin_a, cos_a) in enumerate(normals):
        memory[384 + line] = (sin_a & 0xFFFF) | ((cos_a & 0xFFFF) << 16)
    with open(os.path.join(path, 'memory.hex'), 'w') as out:
        out.writelines(f'{word:016x}\n' for word in memory)
    with open(os.path.join(path, 'profile.hex'), 'w') as out:
        out.writelines(f'{value:03x}\n' for value in zs)
    with open(os.path.join(path, 'registers.hex'), 'w') as out:
        for key in ('WATER_ROW_TIME', 'METAL_ROW_TIME', 'SPEED_RATIO', 'T0_OFFSET'):
            out.write(f'{regs[key]:04x}\n')
        out.write(f'{int(water_only):04x}\n')
    with open(os.path.join(path, 'expected.hex'), 'w') as out:
        for kind, index in sources(water_only):
            out.writelines(f'{value:04x}\n' for value in expected[kind][index])
    nopath = sum(value == 0xFFFF for kind, index in sources(water_only) for value in expected[kind][index])
    print(f'{name}: {len(sources(water_only))} grids, {nopath} no-path nodes')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('cases', nargs='*', default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(args.folder, name)


if __name__ == '__main__':
    main()
