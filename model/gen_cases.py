import argparse
import math
import os
import sys
import time

from model import engine
from model import scene

CASE_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')

TAPER = [64, 80, 96, 112, 128, 128, 128, 128, 128, 128, 128, 128, 112, 96, 80, 64]
DEEP_FLAWS = [
    (3.0e-3, 16.0e-3, 1.0),
    (6.4e-3, 18.0e-3, 1.0),
    (9.6e-3, 21.0e-3, 1.0),
    (5.0e-3, 23.5e-3, 1.0),
]
FLAWS = [
    (3.0e-3, 10.0e-3, 1.0),
    (6.4e-3, 15.0e-3, 1.0),
    (9.6e-3, 20.0e-3, 0.8),
    (5.0e-3, 22.5e-3, 1.2),
    (11.0e-3, 8.0e-3, 0.6),
]
REGISTER_ORDER = ('WATER_ROW_TIME', 'METAL_ROW_TIME', 'SPEED_RATIO', 'T0_OFFSET', 'RECORD_TIMEOUT', 'APERTURE')
FRAME_REGS_END = (0xFF << 40) | (0xFF << 32) | 0xFFFFFFFF


def base_registers(water_speed=scene.WATER_SPEED, t0_offset=320):
    """Registers of a case with the probe's figures."""
    return {
        'WATER_ROW_TIME': scene.row_time(water_speed),
        'METAL_ROW_TIME': scene.row_time(scene.STEEL_SPEED),
        'SPEED_RATIO': scene.speed_ratio(water_speed, scene.STEEL_SPEED),
        'T0_OFFSET': t0_offset,
        'RECORD_TIMEOUT': 0x8000,
        'APERTURE': 64,
        'WEIGHT': list(TAPER),
    }


# CASES

def case_workload():
    regs = base_registers()
    scenes = [
        scene.Scene(depth=3.5e-3, tilt=3.0, radius=60e-3, flaws=FLAWS, interface_amplitude=1600,
                    flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=11),
        scene.Scene(depth=3.8e-3, tilt=4.0, radius=50e-3, flaws=FLAWS, interface_amplitude=1600,
                    flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=12),
    ]
    return {'regs': regs, 'scenes': scenes}


def case_steep():
    regs = base_registers()
    scenes = [scene.Scene(depth=3.3e-3, tilt=-18.0, radius=80e-3, flaws=FLAWS, interface_amplitude=1600,
                          flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=21)]
    return {'regs': regs, 'scenes': scenes}


def case_empty_iface():
    regs = base_registers()
    scenes = [scene.Scene(depth=3.5e-3, tilt=3.0, radius=60e-3, flaws=FLAWS, interface_amplitude=1600,
                          flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=31, empty_interface_records=True)]
    return {'regs': regs, 'scenes': scenes}


def case_saturation():
    regs = base_registers()
    regs['WEIGHT'] = [255] * engine.ELEMENTS
    regs['APERTURE'] = 0
    scenes = [scene.Scene(depth=3.5e-3, tilt=2.0, radius=60e-3, flaws=DEEP_FLAWS, interface_amplitude=2047,
                          flaw_amplitude=1500, t0_offset=regs['T0_OFFSET'], seed=41)]
    return {'regs': regs, 'scenes': scenes}


def case_late_delays():
    regs = base_registers(t0_offset=540 * 64)
    scenes = [scene.Scene(depth=3.5e-3, tilt=3.0, radius=60e-3, flaws=FLAWS, interface_amplitude=1600,
                          flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=51)]
    return {'regs': regs, 'scenes': scenes}


def case_config_change():
    regs = base_registers()
    warm_water = 1500.0
    changes = {0: {
        'WATER_ROW_TIME': scene.row_time(warm_water),
        'WEIGHT': {0: 0, 1: 0, 6: 160, 7: 200, 8: 200, 9: 160, 14: 0, 15: 0},
    }}
    scenes = [
        scene.Scene(depth=3.5e-3, tilt=3.0, radius=60e-3, flaws=FLAWS, interface_amplitude=1600,
                    flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=61),
        scene.Scene(depth=3.5e-3, tilt=3.0, radius=60e-3, flaws=FLAWS, interface_amplitude=1600,
                    flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=62, water_speed=warm_water),
    ]
    return {'regs': regs, 'scenes': scenes, 'changes': changes}


def case_node_row():
    regs = base_registers()
    scenes = [scene.Scene(depth=3.2074e-3, flaws=FLAWS, interface_amplitude=1600, flaw_amplitude=200,
                          t0_offset=regs['T0_OFFSET'], seed=71)]
    return {'regs': regs, 'scenes': scenes}


def level_pair_table():
    """Ray table whose fan starts with two directions of equal tan and sec one step apart.

    Both rays of such a pair take one path, so in the water-only march they meet
    node column e - k of element e on node row k at one X, at different times."""
    table = scene.ray_table(fan_span=26.5)
    table[engine.FAN_BASE] = scene.direction_word(math.atan(-2047.8 / 4096))
    table[engine.FAN_BASE + 1] = scene.direction_word(math.atan(-2048.3 / 4096))
    return table


def case_level_pair():
    regs = base_registers()
    regs['WEIGHT'] = [40 + 13 * e for e in range(engine.ELEMENTS)]
    scenes = [scene.Scene(depth=3.6e-3, tilt=2.0, radius=70e-3, flaws=FLAWS, interface_amplitude=1600,
                          flaw_amplitude=200, t0_offset=regs['T0_OFFSET'], seed=81)]
    return {'regs': regs, 'scenes': scenes, 'table': level_pair_table()}


def case_long_march():
    # The worst march that a search over scenes found, through the tracker's
    # own profile. The march time moves by hundreds of cycles with the last
    # digits of these figures, so they are kept as the search left them.
    water = 1408.994029
    metal = 6320.0
    regs = base_registers(water_speed=water)
    regs['METAL_ROW_TIME'] = scene.row_time(metal)
    regs['SPEED_RATIO'] = scene.speed_ratio(water, metal)
    angles = scene.water_angles(metal_span=10.04696572, water_speed=water, steel_speed=metal)
    scenes = [scene.Scene(depth=2.27131656e-3, tilt=-0.70473069, radius=0.91812066, flaws=FLAWS,
                          interface_amplitude=1600, flaw_amplitude=200, water_speed=water, steel_speed=metal,
                          t0_offset=regs['T0_OFFSET'], seed=71)]
    return {'regs': regs, 'scenes': scenes, 'angles': angles,
            'table': scene.ray_table(fan_span=55.78195667, angles=angles)}


def crossing_table():
    """Receive fan even in angle over plus and minus 30 degrees, every metal-path angle at 1.1 degrees in water."""
    table = {}
    for i in range(engine.FAN_RAYS):
        table[engine.FAN_BASE + i] = scene.direction_word(math.radians(-30.0 + 60.0 * i / (engine.FAN_RAYS - 1)))
    angles = [math.radians(1.1)] * 8 + [math.radians(a) for a in (-10.0, 0.0, 10.0)]
    for a, angle in enumerate(angles):
        table[engine.ANGLE_BASE + a] = scene.direction_word(angle)
    return table, angles


def case_crossing():
    # Steel 3.978 mm under water at line 0 and 3.594 mm at line 31, with the
    # reset registers and one flaw at line 26, row 170. With a slope across
    # two lines and one pointer a node row, rays refracted at the ripple of
    # the tracked profile crossed the fan and the flaw was imaged 4 rows high.
    regs = {'RECORD_TIMEOUT': 0x8000}
    table, angles = crossing_table()
    slope = (3.594e-3 - 3.978e-3) / (31 * scene.LINE_PITCH)
    scenes = [scene.Scene(depth=3.978e-3 + slope * 15.5 * scene.LINE_PITCH, tilt=math.degrees(math.atan(slope)),
                          flaws=[(26 * scene.LINE_PITCH, 170 * scene.ROW_PITCH, 1.0)], flaw_amplitude=100.0,
                          seed=91)]
    return {'regs': regs, 'scenes': scenes, 'angles': angles, 'table': table}


CASES = {
    'workload': case_workload,
    'steep': case_steep,
    'empty_iface': case_empty_iface,
    'saturation': case_saturation,
    'late_delays': case_late_delays,
    'config_change': case_config_change,
    'node_row': case_node_row,
    'level_pair': case_level_pair,
    'long_march': case_long_march,
    'crossing': case_crossing,
}


# CLAIMS

def claims_workload(result):
    stats = result['debug'][1]['stats']
    return [
        ('the surface moves between frames', result['debug'][0]['profile'] != result['debug'][1]['profile']),
        ('no-path nodes in the refracted grids', stats['no_path_nodes_metal_rx'] > 0),
    ]


def claims_steep(result):
    stats = result['debug'][0]['stats']
    surface = result['definition']['scenes'][0].surface
    shallowest = min(surface(l * scene.LINE_PITCH) for l in range(engine.LINES))
    return [
        ('a third of the plane-wave rays beyond the critical angle', stats.get('dropped_angle_rays', 0) > 512 // 3),
        ('a third of the transmit nodes no path', stats['no_path_nodes_metal_tx'] > 2048 // 3),
        ('surface above row 16, where the water-only receive grids have no path',
         shallowest < 16 * scene.ROW_PITCH),
    ]


def claims_empty_iface(result):
    debug = result['debug'][0]
    return [
        ('empty interface image', all(v == 0 for line in debug['interface_image'] for v in line)),
        ('profile at depth zero', debug['profile'] == [0] * engine.LINES),
    ]


def claims_saturation(result):
    stats = result['debug'][0]['stats']
    return [
        ('positive saturation', stats.get('saturated_high', 0) > 0),
        ('negative saturation', stats.get('saturated_low', 0) > 0),
    ]


def claims_late_delays(result):
    stats = result['debug'][0]['stats']
    return [
        ('integer part 1,022', stats.get('delay_1022', 0) > 0),
        ('integer part 1,023', stats.get('delay_1023', 0) > 0),
        ('integer part beyond 1,023', stats.get('delay_beyond', 0) > 0),
    ]


def claims_config_change(result):
    definition = result['definition']
    records = result['records']
    table = result['table']
    regs = definition['regs']
    unchanged, _ = engine.run_frames(regs, table, records, 2)
    early = engine.frame_registers(regs)
    apply_changes(early, definition['changes'][0])
    early_words, _ = engine.run_frames(early, table, records[:11], 1)
    return [
        ('frame 1 depends on the writes', unchanged[1] != result['words'][1]),
        ('frame 0 does not take the writes', early_words[0] != result['words'][0]),
    ]


def claims_node_row(result):
    debug = result['debug'][0]
    zs = debug['profile']
    on_row = [j for j in range(engine.NODE_COLUMNS) if zs[2 * j] == 2048]
    grids = debug['metal_grids']['rx']
    times = sum(1 for j in on_row if j < 15 and zs[2 * j + 2] == 2048 for l in (2 * j, 2 * j + 1)
                for r in range(32, 48) for e in range(engine.ELEMENTS)
                if engine.interp_time(grids[e], l, r) != engine.NO_PATH)
    return [
        ('surface exactly on node row 2 (zs = 2,048) in 6 node columns or more', len(on_row) >= 6),
        ('receive times in rows 32 to 47 between two such columns', times > 0),
    ]


def level_pairs(table, regs):
    """(element, k) where the fan's first two rays meet a node column at one X with different times."""
    pairs = []
    for e in range(engine.ELEMENTS):
        rays = engine.source_rays(('element', e), table, None, None, regs, True)
        for k in range(1, engine.NODE_ROWS):
            first, second = rays[0][k], rays[1][k]
            if first[0] == second[0] and first[0] % (1 << 15) == 0 and 0 <= first[0] >> 15 < engine.NODE_COLUMNS \
                    and first[1] >> 8 != second[1] >> 8:
                pairs.append((e, k))
    return pairs


def claims_level_pair(result):
    definition = result['definition']
    regs = engine.frame_registers(definition['regs'])
    pairs = level_pairs(result['table'], regs)
    swapped = dict(result['table'])
    swapped[engine.FAN_BASE], swapped[engine.FAN_BASE + 1] = swapped[engine.FAN_BASE + 1], swapped[engine.FAN_BASE]
    swapped_words, _ = engine.run_frames(regs, swapped, result['records'], 1)
    weights = regs['WEIGHT']
    return [
        ('level pairs on interface node rows 1 to 4', sum(1 for _, k in pairs if k <= 4) >= 10),
        ('the level pairs\' first ray sets the frame (swapping the two changes it)',
         swapped_words[0] != result['words'][0]),
        ('every weight different', len(set(weights)) == engine.ELEMENTS),
    ]


def claims_long_march(result):
    stats = result['debug'][0]['stats']
    profile = result['debug'][0]['profile']
    return [
        ('over three quarters of the receive rays beyond the critical angle',
         stats.get('dropped_element_rays', 0) > 3 * engine.ELEMENTS * engine.FAN_RAYS // 4),
        ('surface at least 16 rows deep on every line', min(profile) >= 16 * 64),
    ]


def claims_crossing(result):
    debug = result['debug'][0]
    profile = debug['profile']
    grids = debug['metal_grids']['tx']
    inner = [grids[a][16 * k + j] for a in engine.METAL_ANGLES for k in range(7, 13) for j in range(3, 13)]
    return [
        ('profile within 5 rows of level over the 32 lines', max(profile) - min(profile) <= 5 * 64),
        ('every metal-path angle the same', len(set(result['table'][engine.ANGLE_BASE + a] for a in range(8))) == 1),
        ('transmit times at every node of node rows 7 to 12, columns 3 to 12', engine.NO_PATH not in inner),
    ]


CLAIMS = {
    'workload': claims_workload,
    'steep': claims_steep,
    'empty_iface': claims_empty_iface,
    'saturation': claims_saturation,
    'late_delays': claims_late_delays,
    'config_change': claims_config_change,
    'node_row': claims_node_row,
    'level_pair': claims_level_pair,
    'long_march': claims_long_march,
    'crossing': claims_crossing,
}


def apply_changes(regs, changes):
    """Applies register changes of a frame to a register dict."""
    for name, value in changes.items():
        if name == 'WEIGHT':
            for e, weight in value.items():
                regs['WEIGHT'][e] = weight
        else:
            regs[name] = value


# FILES

def register_writes(regs, table):
    """(address, data) writes before CTRL.run, in the order the testbench applies them."""
    writes = [(engine.REGISTER_ADDRESS[name], regs[name]) for name in REGISTER_ORDER]
    writes += [(engine.WEIGHT_ADDRESS + e, weight) for e, weight in enumerate(regs['WEIGHT'])]
    for base, count in ((engine.FAN_BASE, engine.FAN_RAYS), (engine.ANGLE_BASE, 11)):
        writes.append((engine.REGISTER_ADDRESS['TABLE_ADDR'], base))
        for word in range(base, base + count):
            writes.append((engine.REGISTER_ADDRESS['TABLE_DATA_LO'], table[word] & 0xFFFFFFFF))
            writes.append((engine.REGISTER_ADDRESS['TABLE_DATA_HI'], table[word] >> 32))
    return writes


def change_writes(changes):
    """(frame, address, data) writes made during a frame."""
    writes = []
    for frame in sorted(changes):
        for name, value in changes[frame].items():
            if name == 'WEIGHT':
                writes += [(frame, engine.WEIGHT_ADDRESS + e, value[e]) for e in sorted(value)]
            else:
                writes.append((frame, engine.REGISTER_ADDRESS[name], value))
    return writes


def write_hex(path, values, digits):
    """One value a line, digits hex digits each."""
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def record_lines(record):
    """The 1,024 lines of 192 bits of one record."""
    lines = []
    for n in range(engine.RECORD_SAMPLES):
        line = 0
        for c in range(engine.ELEMENTS):
            line |= (record[c][n] & 0xFFF) << (12 * c)
        lines.append(line)
    return lines


def generate(name):
    """Runs the model on one case and returns its files' contents and debug results."""
    definition = CASES[name]()
    angles = definition.get('angles', scene.water_angles())
    table = definition.get('table') or scene.ray_table(angles=angles)
    records = []
    for frame_scene in definition['scenes']:
        records.extend(frame_scene.records(angles))
    frames = len(definition['scenes'])
    changes = definition.get('changes', {})
    start = time.time()
    words, debug = engine.run_frames(definition['regs'], table, records, frames, changes)
    seconds = (time.time() - start) / frames

    writes = register_writes(engine.frame_registers(definition['regs']), table)
    files = {
        'meta.hex': ([frames, len(writes), len(records), sum(len(w) for w in words)], 8),
        'regs.hex': ([(address << 32) | (data & 0xFFFFFFFF) for address, data in writes], 10),
        'records.hex': ([line for record in records for line in record_lines(record)], 48),
        'lines.hex': ([word for frame_words in words for word in frame_words], 16),
    }
    if changes:
        frame_writes = [(frame << 40) | (address << 32) | data for frame, address, data in change_writes(changes)]
        files['frame_regs.hex'] = (frame_writes + [FRAME_REGS_END], 12)
    return {'definition': definition, 'table': table, 'records': records, 'words': words,
            'debug': debug, 'files': files, 'seconds': seconds}


def report(name, result):
    """Prints the figures that show what a case exercises."""
    print('%s: %d frame(s), model %.1f s per frame' % (name, len(result['words']), result['seconds']))
    for f, debug in enumerate(result['debug']):
        stats = debug['stats']
        profile = debug['profile']
        image = debug['image']
        pinned = sum(1 for line in image for v in line if v in (32767, -32768))
        print('  frame %d: profile %.2f to %.2f rows, dropped rays: angles %d, elements %d; negative dzf %d' % (
            f, min(profile) / 64, max(profile) / 64, stats.get('dropped_angle_rays', 0),
            stats.get('dropped_element_rays', 0), stats.get('negative_dzf', 0)))
        print('    no-path nodes: water tx %d, water rx %d, refracted tx %d, refracted rx %d' % (
            stats['no_path_nodes_water_tx'], stats['no_path_nodes_water_rx'],
            stats['no_path_nodes_metal_tx'], stats['no_path_nodes_metal_rx']))
        print('    no-path pixels (tx): interface %d, metal %d; no-path channel-pixels: interface %d, metal %d' % (
            stats.get('no_path_tx_pixels_interface', 0), stats.get('no_path_tx_pixels', 0),
            stats.get('no_path_channels_interface', 0), stats.get('no_path_channels', 0)))
        print('    integer part 1,022: %d, 1,023: %d, beyond: %d' % (
            stats.get('delay_1022', 0), stats.get('delay_1023', 0), stats.get('delay_beyond', 0)))
        print('    saturating adds: high %d, low %d; saturated pixels in the image %d' % (
            stats.get('saturated_high', 0), stats.get('saturated_low', 0), pinned))


def main():
    parser = argparse.ArgumentParser(description='Generate the testbench cases from the reference model.')
    parser.add_argument('cases', nargs='*', default=list(CASES), help='cases to generate (default: all)')
    parser.add_argument('--out', default=CASE_ROOT, help='case folder')
    arguments = parser.parse_args()

    failed = []
    for name in arguments.cases:
        result = generate(name)
        report(name, result)
        for claim, held in CLAIMS[name](result):
            print('  claim %s: %s' % (claim, 'yes' if held else 'NO'))
            if not held:
                failed.append('%s: %s' % (name, claim))
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, (values, digits) in result['files'].items():
            write_hex(os.path.join(folder, file_name), values, digits)
    if failed:
        print('cases that do not exercise what they claim:\n  ' + '\n  '.join(failed))
        sys.exit(1)


if __name__ == '__main__':
    main()
