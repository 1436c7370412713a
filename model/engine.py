import math

# GEOMETRY AND CODES
LINES = 32
ROWS = 256
INTERFACE_ROWS = 64
SLOPE_SPAN = 4
NODE_COLUMNS = 16
NODE_ROWS = 16
NODES = NODE_COLUMNS * NODE_ROWS
ELEMENTS = 16
PARTITIONS = 4
RECORD_SAMPLES = 1024
RF_WORDS = 256
FAN_RAYS = 64
LAST_SAMPLE_PAIR = 1022

NO_PATH = 0xFFFF
TIME_MAX = 0xFFFE

# a pair counts as ordered unless its rays cross by more than one line (Q.14)
ORDER_MARGIN = 1 << 14

METAL_ANGLES = tuple(range(8))
INTERFACE_ANGLES = (8, 9, 10)
SHOT_ORDER = INTERFACE_ANGLES + METAL_ANGLES
FIRST_ANGLES = (8, 0)

# ray table and normal words in the interface transmit grid memory
FAN_BASE = 256
ANGLE_BASE = 320
NORMAL_BASE = 384

# register addresses
REGISTER_ADDRESS = {
    'CTRL': 0x00,
    'STATUS': 0x01,
    'WATER_ROW_TIME': 0x02,
    'METAL_ROW_TIME': 0x03,
    'SPEED_RATIO': 0x04,
    'T0_OFFSET': 0x05,
    'RECORD_TIMEOUT': 0x06,
    'APERTURE': 0x07,
    'TABLE_ADDR': 0x08,
    'TABLE_DATA_LO': 0x09,
    'TABLE_DATA_HI': 0x0A,
    'TURNAROUND': 0x0C,
    'ANGLE_CYCLES': 0x0D,
}
WEIGHT_ADDRESS = 0x10

REGISTER_BITS = {
    'WATER_ROW_TIME': 16,
    'METAL_ROW_TIME': 16,
    'SPEED_RATIO': 16,
    'T0_OFFSET': 16,
    'RECORD_TIMEOUT': 24,
    'APERTURE': 10,
}
WEIGHT_BITS = 8

RESET_REGISTERS = {
    'WATER_ROW_TIME': 0xACF9,
    'METAL_ROW_TIME': 0x2B64,
    'SPEED_RATIO': 0x3FC9,
    'T0_OFFSET': 0,
    'RECORD_TIMEOUT': 0x2000,
    'APERTURE': 0,
    'WEIGHT': [0x80] * ELEMENTS,
}


def signed(value, bits):
    """Two's-complement value of the low bits of value."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    """value limited to low..high."""
    return low if value < low else high if value > high else value


def sat16(value):
    """value limited to the signed 16-bit range."""
    return clamp(value, -32768, 32767)


def sign(value):
    """-1, 0 or 1."""
    return (value > 0) - (value < 0)


# GRID INTERPOLATION

def interp_time(nodes, l, r):
    """Bilinear time of pixel (l, r) from 256 nodes indexed 16k+j, 0xFFFF for no path."""
    j = min(l >> 1, 14)
    k = min(r >> 4, 14)
    fx = l - 2 * j
    fz = r - 16 * k
    base = 16 * k + j
    n00 = nodes[base]
    n01 = nodes[base + 1]
    n10 = nodes[base + 16]
    n11 = nodes[base + 17]
    if n00 == NO_PATH or n01 == NO_PATH or n10 == NO_PATH or n11 == NO_PATH:
        return NO_PATH
    a = n00 + (((n01 - n00) * fx) >> 1)
    b = n10 + (((n11 - n10) * fx) >> 1)
    t = a + (((b - a) * fz) >> 4)
    return clamp(t, 0, TIME_MAX)


def interp_grid(nodes, rows=ROWS):
    """Times of every pixel of a sweep, indexed 256l+r."""
    times = [NO_PATH] * (LINES * ROWS)
    for l in range(LINES):
        for r in range(rows):
            times[ROWS * l + r] = interp_time(nodes, l, r)
    return times


# RF BUFFERS

def rf_word(samples, m):
    """RF buffer word m of one channel's 1,024 samples."""
    word = 0
    for i in range(5):
        word |= (samples[min(4 * m + i, RECORD_SAMPLES - 1)] & 0xFFF) << (12 * i)
    return word


def rf_buffers(record, part):
    """The two RF buffers (512 words each) of partition part; record[channel][sample]."""
    buffers = []
    for b in range(2):
        words = []
        for c in (2 * b, 2 * b + 1):
            samples = record[4 * part + c]
            words.extend(rf_word(samples, m) for m in range(RF_WORDS))
        buffers.append(words)
    return buffers


# PARTITION LANE

def lane_value(tx, rx, rf_word_reader, e, l, r, weight, aperture):
    """Apodized, fractionally delayed sample of element e at pixel (l, r), 13-bit signed."""
    if tx == NO_PATH or rx == NO_PATH:
        return 0
    d = tx + rx
    ip = d >> 6
    if ip > LAST_SAMPLE_PAIR:
        return 0
    if abs(l - 2 * e) * aperture > 16 * r:
        return 0
    frac = d & 63
    q = ip & 3
    word = rf_word_reader(((e & 1) << 8) | (ip >> 2))
    s0 = signed(word >> (12 * q), 12)
    s1 = signed(word >> (12 * q + 12), 12)
    s = s0 + (((s1 - s0) * frac) >> 6)
    return (s * weight) >> 7


def partial_sum(part, tx, rx_times, rf, l, r, regs):
    """Partial sum of partition part at pixel (l, r), 15-bit signed; rf is its two buffers."""
    total = 0
    weights = regs['WEIGHT']
    aperture = regs['APERTURE']
    for c in range(4):
        e = 4 * part + c
        total += lane_value(tx, rx_times[c], rf[c >> 1].__getitem__, e, l, r, weights[e], aperture)
    return total


# COMPOUND

def compound_add(old, total, first):
    """New compound value from the stored value and the pixel's total of four partial sums."""
    if first:
        return sat16(total)
    return sat16(old + total)


# TRACKER

def envelope(x):
    """Envelope of one line's 64 interface rows."""
    def at(r):
        return x[r] if 0 <= r < INTERFACE_ROWS else 0
    result = []
    for r in range(INTERFACE_ROWS):
        q = (10 * (at(r - 1) - at(r + 1)) + 3 * (at(r - 3) - at(r + 3)) + 2 * (at(r - 5) - at(r + 5))) >> 4
        big = max(abs(x[r]), abs(q))
        small = min(abs(x[r]), abs(q))
        result.append(big + (small >> 1))
    return result


def peak_depth(env):
    """Interface depth of one line in Q.6 rows from its envelope."""
    peak = max(env)
    p = env.index(peak)
    offset = 0
    if 0 < p < INTERFACE_ROWS - 1:
        denominator = 2 * env[p] - env[p - 1] - env[p + 1]
        if denominator != 0:
            rise = env[p + 1] - env[p - 1]
            offset = sign(rise) * ((abs(rise) * 32) // denominator)
    return clamp(64 * p + clamp(offset, -32, 32), 0, 4064)


def smooth_profile(z):
    """Smoothed profile zs and its slope s, both Q.6."""
    padded = [z[0]] + list(z) + [z[-1]]
    zs = [(padded[l] + 2 * padded[l + 1] + padded[l + 2] + 2) >> 2 for l in range(LINES)]

    # difference across 8 lines, held at the edges
    inner = [(zs[l + SLOPE_SPAN] - zs[l - SLOPE_SPAN]) >> 2 for l in range(SLOPE_SPAN, LINES - SLOPE_SPAN)]
    slope = [inner[clamp(l, SLOPE_SPAN, LINES - 1 - SLOPE_SPAN) - SLOPE_SPAN] for l in range(LINES)]
    return zs, slope


def surface_normal(s):
    """(sin_a, cos_a) in Q1.14 of the normal into the metal for slope s."""
    nrm = math.isqrt((1 << 18) + s * s)
    cos_a = (1 << 23) // nrm
    sin_a = -sign(s) * ((abs(s) << 14) // nrm)
    return sin_a, cos_a


def track(image):
    """(zs[32], sin_a[32], cos_a[32]) from image[l][r], rows 0..63 signed 16-bit."""
    z = [peak_depth(envelope([image[l][r] for r in range(INTERFACE_ROWS)])) for l in range(LINES)]
    zs, slope = smooth_profile(z)
    normals = [surface_normal(s) for s in slope]
    return zs, [n[0] for n in normals], [n[1] for n in normals]


def normal_word(sin_a, cos_a):
    """Table word 384+l as the tracker writes it."""
    return (sin_a & 0xFFFF) | ((cos_a & 0xFFFF) << 16)


# RAY TABLE

def table_fields(word):
    """(tan Q3.12, sec Q4.12, sin Q1.14, cos Q1.14) of a ray table word."""
    return (signed(word, 16), (word >> 16) & 0xFFFF, signed(word >> 32, 16), signed(word >> 48, 16))


def table_word(tan, sec, sin, cos):
    """Ray table word from its four fields."""
    return (tan & 0xFFFF) | ((sec & 0xFFFF) << 16) | ((sin & 0xFFFF) << 32) | ((cos & 0xFFFF) << 48)


# RAY MARCHER

def water_march(x0, t0, direction, profile_zs, regs, stats=None):
    """(xc, tc, zc, lin) where a ray from (x0, row 0, t0) crosses the profile."""
    tan, sec = direction[0], direction[1]
    dxw = tan
    dtw = (regs['WATER_ROW_TIME'] * sec) >> 12
    x = x0
    t = t0
    for n in range(1, 65):
        x_next = x + dxw
        t_next = t + dtw
        lin = clamp((x_next + (1 << 13)) >> 14, 0, LINES - 1)
        p = profile_zs[lin]
        if 64 * n >= p:
            dzf = p - 64 * (n - 1)
            if stats is not None and dzf < 0:
                count_stat(stats, 'negative_dzf')
            xc = x + ((dxw * dzf) >> 6)
            tc = t + ((dtw * dzf) >> 6)
            return xc, tc, p, lin
        x = x_next
        t = t_next
    raise ValueError('profile deeper than 4,064 (Q.6 rows)')


def refract(direction, normal, regs):
    """(tan Q.14, dtm Q.8, dtv Q.8) of the ray in metal, or None beyond the critical angle."""
    su, cu = direction[2], direction[3]
    sn, cn = normal
    ci = (su * sn + cu * cn) >> 14
    si = (su * cn - cu * sn) >> 14
    sm = (regs['SPEED_RATIO'] * si) >> 12
    if ci <= 0 or abs(sm) >= 16384:
        return None
    cm = math.isqrt((1 << 28) - sm * sm)
    vx = (sn * cm + cn * sm) >> 14
    vz = (cn * cm - sn * sm) >> 14
    if vz < 2048:
        return None
    sec = (1 << 28) // vz
    tan = (vx * sec) >> 14
    dtm = (regs['METAL_ROW_TIME'] * sec) >> 14
    dtv = (regs['METAL_ROW_TIME'] * vz) >> 14
    return tan, dtm, dtv


def metal_points(xc, tc, zc, tan, dt, dtv=0):
    """(X_k, T_k, dtv) of a ray at node rows k = 0..15, None above its crossing at zc."""
    points = []
    for k in range(NODE_ROWS):
        dz = 1024 * k - zc
        if dz >= 0:
            points.append((xc + ((tan * dz) >> 8), tc + ((dt * dz) >> 6), dtv))
        else:
            points.append(None)
    return points


def first_metal_rows(profile_zs):
    """k1 of each node column: the first node row at least 4 rows below the surface."""
    return [(profile_zs[2 * j] + 1279) >> 10 for j in range(NODE_COLUMNS)]


def deposit(rays, first_rows=None):
    """256 nodes from a fan's rays in order, each a list of (X_k, T_k, dtv) or None if dropped.

    first_rows holds k1 of each column for a refracted grid, None for a water-only one."""
    first_rows = first_rows or [0] * NODE_COLUMNS
    nodes = [NO_PATH] * NODES
    for k in range(NODE_ROWS):

        def write(j, time, dtv):
            # node rows k1 - 1 and k1 - 2 are written with node row k1, from the pair's vertical gradient
            k1 = first_rows[j]
            if k < k1 - 2:
                nodes[16 * k + j] = NO_PATH
            elif k >= k1:
                nodes[16 * k + j] = NO_PATH if time is None else min(time >> 8, TIME_MAX)
                if k == k1:
                    for up in (1, 2):
                        if k - up < 0:
                            continue
                        if time is None:
                            nodes[16 * (k - up) + j] = NO_PATH
                        else:
                            nodes[16 * (k - up) + j] = clamp((time - 16 * up * dtv) >> 8, 0, TIME_MAX)

        points = [ray[k] if ray is not None else None for ray in rays]

        # ordered[i]: ray i - 1 lies no more than the order margin right of ray i
        ordered = [True] * (len(rays) + 1)
        for i in range(1, len(rays)):
            if points[i - 1] is not None and points[i] is not None:
                ordered[i] = points[i - 1][0] <= points[i][0] + ORDER_MARGIN

        written = [False] * NODE_COLUMNS
        for i in range(1, len(rays)):
            previous, current = points[i - 1], points[i]
            if previous is None or current is None or not (ordered[i - 1] and ordered[i] and ordered[i + 1]):
                continue
            low, high = (current, previous) if current[0] < previous[0] else (previous, current)
            xl, tl, vl = low
            xh, th, vh = high
            for j in range(NODE_COLUMNS):
                column_x = j << 15
                if written[j] or not xl <= column_x <= xh:
                    continue
                f = ((column_x - xl) << 8) // (xh - xl) if xh != xl else 0
                write(j, tl + (((th - tl) * f) >> 8), vl + (((vh - vl) * f) >> 8))
                written[j] = True

        for j in range(NODE_COLUMNS):
            if not written[j]:
                write(j, None, 0)
    return nodes


def source_rays(source, table, profile_zs, normals, regs, water_only, stats=None):
    """Metal points of the 64 rays of a source ('angle', a) or ('element', e)."""
    kind, index = source
    rays = []
    for i in range(FAN_RAYS):
        if kind == 'angle':
            direction = table_fields(table[ANGLE_BASE + index])
            x0 = i << 13
            step = (2 * regs['WATER_ROW_TIME'] * direction[2]) >> 14
            i0 = 0 if direction[2] >= 0 else FAN_RAYS - 1
            t0 = 256 * regs['T0_OFFSET'] + (i - i0) * step
        else:
            direction = table_fields(table[FAN_BASE + i])
            x0 = (2 * index) << 14
            t0 = 0
        if water_only:
            dt = (regs['WATER_ROW_TIME'] * direction[1]) >> 12
            rays.append(metal_points(x0, t0, 0, 4 * direction[0], dt))
            continue
        xc, tc, zc, lin = water_march(x0, t0, direction, profile_zs, regs, stats)
        metal = refract(direction, normals[lin], regs)
        if metal is None:
            if stats is not None:
                count_stat(stats, 'dropped_%s_rays' % kind)
            rays.append(None)
            continue
        rays.append(metal_points(xc, tc, zc, metal[0], metal[1], metal[2]))
    return rays


def march_grids(profile_zs, normals, table, regs, water_only, stats=None):
    """{'tx': {angle: nodes}, 'rx': {element: nodes}} of the water-only or refracted march."""
    angles = INTERFACE_ANGLES if water_only else METAL_ANGLES
    grids = {'tx': {}, 'rx': {}}
    sources = [('tx', 'angle', a) for a in angles] + [('rx', 'element', e) for e in range(ELEMENTS)]
    for group, kind, index in sources:
        rays = source_rays((kind, index), table, profile_zs, normals, regs, water_only, stats)
        grids[group][index] = deposit(rays, None if water_only else first_metal_rows(profile_zs))
    return grids


# FRAME

def count_stat(stats, key, amount=1):
    """Adds amount to stats[key]."""
    stats[key] = stats.get(key, 0) + amount


def sweep(image, angle, record, tx_nodes, rx_times, rows, regs, stats):
    """One angle's sweep into image[l][r]; rx_times[e] are the pixel times of element e."""
    rf = [rf_buffers(record, p) for p in range(PARTITIONS)]
    first = angle in FIRST_ANGLES
    suffix = '_interface' if rows == INTERFACE_ROWS else ''
    for l in range(LINES):
        line = image[l]
        for r in range(rows):
            tx = interp_time(tx_nodes, l, r)
            pixel = ROWS * l + r
            total = 0
            for p in range(PARTITIONS):
                times = [rx_times[4 * p + c][pixel] for c in range(4)]
                total += partial_sum(p, tx, times, rf[p], l, r, regs)
            value = compound_add(line[r], total, first)
            if value != (total if first else line[r] + total):
                count_stat(stats, 'saturated_high' if value > 0 else 'saturated_low')
            line[r] = value

            # delay statistics
            if tx == NO_PATH:
                count_stat(stats, 'no_path_tx_pixels' + suffix)
                continue
            for e in range(ELEMENTS):
                rx = rx_times[e][pixel]
                if rx == NO_PATH:
                    count_stat(stats, 'no_path_channels' + suffix)
                    continue
                ip = (tx + rx) >> 6
                if ip >= LAST_SAMPLE_PAIR:
                    count_stat(stats, 'delay_1022' if ip == 1022 else 'delay_1023' if ip == 1023 else 'delay_beyond')


def stream_words(image):
    """The 2,048 words of the line stream of a finished image."""
    words = []
    for l in range(LINES):
        for w in range(ROWS // 4):
            word = 0
            for i in range(4):
                word |= (image[l][4 * w + i] & 0xFFFF) << (16 * i)
            words.append(word)
    return words


def frame_registers(regs):
    """Working registers of a frame, reset values where regs has none."""
    working = dict(RESET_REGISTERS)
    working.update(regs)
    for name, bits in REGISTER_BITS.items():
        working[name] &= (1 << bits) - 1
    working['WEIGHT'] = [weight & ((1 << WEIGHT_BITS) - 1) for weight in working['WEIGHT']]
    return working


def run_frame(regs, table, records, image):
    """Stream words and debug results of one frame; records are its 11 shots in shot order."""
    stats = {}
    shots = dict(zip(SHOT_ORDER, records))

    # water-only grids and interface image
    water = march_grids(None, None, table, regs, True, stats)
    rx_water = {e: interp_grid(water['rx'][e], INTERFACE_ROWS) for e in range(ELEMENTS)}
    for a in INTERFACE_ANGLES:
        sweep(image, a, shots[a], water['tx'][a], rx_water, INTERFACE_ROWS, regs, stats)
    interface = [list(image[l][:INTERFACE_ROWS]) for l in range(LINES)]

    # tracker and refracted grids
    zs, sin_a, cos_a = track(interface)
    normals = list(zip(sin_a, cos_a))
    metal = march_grids(zs, normals, table, regs, False, stats)
    rx_metal = {e: interp_grid(metal['rx'][e]) for e in range(ELEMENTS)}
    for a in METAL_ANGLES:
        sweep(image, a, shots[a], metal['tx'][a], rx_metal, ROWS, regs, stats)

    for kind, grids in (('water', water), ('metal', metal)):
        for group in ('tx', 'rx'):
            count = sum(nodes.count(NO_PATH) for nodes in grids[group].values())
            stats['no_path_nodes_%s_%s' % (kind, group)] = count
    debug = {
        'interface_image': interface,
        'profile': zs,
        'normals': normals,
        'water_grids': water,
        'metal_grids': metal,
        'image': [list(line) for line in image],
        'stats': stats,
    }
    return stream_words(image), debug


def run_frames(regs, table, records, frames, changes=None):
    """(words[frame][2048], debug[frame]) for frames run on records, 11 per frame in shot order."""
    changes = changes or {}
    shadow = dict(regs)
    image = [[0] * ROWS for _ in range(LINES)]
    words = []
    debug = []
    for f in range(frames):
        working = frame_registers(shadow)
        frame_words, frame_debug = run_frame(working, table, records[11 * f:11 * f + 11], image)
        words.append(frame_words)
        debug.append(frame_debug)

        # writes made while frame f runs reach the shadow copies only
        for name, value in changes.get(f, {}).items():
            if name == 'WEIGHT':
                weights = list(shadow.get('WEIGHT', RESET_REGISTERS['WEIGHT']))
                for e, weight in value.items():
                    weights[e] = weight
                shadow['WEIGHT'] = weights
            else:
                shadow[name] = value
    return words, debug
