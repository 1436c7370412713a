import math
import os
import random
import unittest
from unittest import mock

import numpy

from model import engine
from model import gen_cases
from model import scene

NO_PATH = engine.NO_PATH


def grid_from(field):
    """256 nodes sampled from field(line, row)."""
    return [field(2 * j, 16 * k) for k in range(16) for j in range(16)]


# CHECKS

def edge_pixel_errors(interp, nodes, field, tolerance):
    """Pixels of line 31 and rows 241..255 whose time is further than tolerance from field."""
    pixels = [(31, r) for r in range(engine.ROWS)] + [(l, r) for l in range(engine.LINES) for r in range(241, 256)]
    errors = []
    for l, r in pixels:
        got = interp(nodes, l, r)
        if abs(got - field(l, r)) > tolerance:
            errors.append((l, r, got, field(l, r)))
    return errors


def unbracketed_errors(nodes, element, fan_tan, margin):
    """Nodes of a water-only element grid that disagree with the fan's cone."""
    errors = []
    for k in range(1, 16):
        for j in range(16):
            offset = abs(2 * j - 2 * element) * scene.LINE_PITCH
            reach = fan_tan * 16 * k * scene.ROW_PITCH
            node = nodes[16 * k + j]
            if offset > reach + margin and node != NO_PATH:
                errors.append((k, j, node, 'outside the fan'))
            if offset < reach - margin and node == NO_PATH:
                errors.append((k, j, node, 'inside the fan'))
    return errors


def peak_errors(peak_depth):
    """Envelopes whose depth is not the peak row that the fit must give."""
    cases = [([100] * 64, 0), ([0] * 64, 0)]
    for p in (1, 20, 40, 62):
        envelope = [10] * 64
        envelope[p] = 300
        envelope[p - 1] = envelope[p + 1] = 200
        cases.append((envelope, 64 * p))
    return [(envelope, expected, peak_depth(envelope)) for envelope, expected in cases
            if peak_depth(envelope) != expected]


def level_surface_errors(grids, depth, t0_offset, tolerance):
    """Refracted nodes at least 3 mm below a level surface that differ from Fermat's times."""
    unit = scene.TIME_UNIT
    water, steel = scene.WATER_SPEED, scene.STEEL_SPEED
    surface_x = numpy.arange(-10e-3, 25e-3, 0.001e-3)
    errors = []
    for e in (2, 9):
        element_path = numpy.hypot(surface_x - e * scene.ELEMENT_PITCH, depth) / water
        for n, node in enumerate(grids['rx'][e]):
            x, z = (n % 16) * 2 * scene.LINE_PITCH, (n // 16) * 16 * scene.ROW_PITCH
            if node == NO_PATH or z < depth + 3e-3:
                continue
            expected = numpy.min(element_path + numpy.hypot(x - surface_x, z - depth) / steel) / unit
            if abs(node - expected) > tolerance:
                errors.append(('rx', e, n, node, expected))
    for a, angle in enumerate(scene.water_angles()[:8]):
        refracted = math.asin(math.sin(angle) * steel / water)
        reference = 0.0 if math.sin(angle) >= 0 else scene.LAUNCH_WIDTH
        for n, node in enumerate(grids['tx'][a]):
            x, z = (n % 16) * 2 * scene.LINE_PITCH, (n // 16) * 16 * scene.ROW_PITCH
            if node == NO_PATH or z < depth + 3e-3:
                continue
            entry = x - (z - depth) * math.tan(refracted)
            time = ((entry - reference) * math.sin(angle) + depth * math.cos(angle)) / water
            expected = t0_offset + (time + (z - depth) / math.cos(refracted) / steel) / unit
            if abs(node - expected) > tolerance:
                errors.append(('tx', a, n, node, expected))
    return errors


def level_receive_grids(depth_q6):
    """Refracted receive grids under a level surface at depth_q6 (Q.6 rows) with the reset registers."""
    normals = [(0, 16384)] * engine.LINES
    grids = engine.march_grids([depth_q6] * engine.LINES, normals, scene.ray_table(), engine.frame_registers({}), False)
    return grids['rx']


def missing_receive_times(grids, depth_q6, reach):
    """(element, line, row) without a receive time in the 16 rows below the surface, lines within reach of 2e."""
    top = -(-depth_q6 // 64)
    missing = []
    for e in range(engine.ELEMENTS):
        for l in range(max(0, 2 * e - reach), min(engine.LINES, 2 * e + reach + 1)):
            for r in range(top, top + 16):
                if engine.interp_time(grids[e], l, r) == NO_PATH:
                    missing.append((e, l, r))
    return missing


def receive_time_count(grids, rows):
    """Pixel receive times of all elements in the given rows."""
    return sum(1 for e in range(engine.ELEMENTS) for l in range(engine.LINES) for r in rows
               if engine.interp_time(grids[e], l, r) != NO_PATH)


def wrong_receive_share(grids, depth_q6, aperture):
    """Share of receive times in the 16 rows below a level surface, inside the aperture, over 2 samples from Fermat's."""
    depth = depth_q6 / 64 * scene.ROW_PITCH
    top = -(-depth_q6 // 64)
    surface_x = numpy.arange(-12e-3, 25e-3, 0.004e-3)
    rows = numpy.arange(top, top + 16)
    checked = wrong = 0
    for e in range(engine.ELEMENTS):
        element_path = numpy.hypot(surface_x - e * scene.ELEMENT_PITCH, depth) / scene.WATER_SPEED
        for l in range(engine.LINES):
            metal_path = numpy.hypot(l * scene.LINE_PITCH - surface_x[None, :],
                                     rows[:, None] * scene.ROW_PITCH - depth) / scene.STEEL_SPEED
            expected = numpy.min(element_path[None, :] + metal_path, axis=1) / scene.TIME_UNIT
            for r, time in zip(rows, expected):
                if abs(l - 2 * e) * aperture > 16 * r:
                    continue
                got = engine.interp_time(grids[e], l, int(r))
                if got == NO_PATH:
                    continue
                checked += 1
                wrong += abs(got - time) > 128
    return wrong / checked


def wrong_interp_time(nodes, l, r):
    """Interpolation without the node limit of 14, reading past the lattice."""
    padded = list(nodes) + [0] * 32
    j = l >> 1
    k = r >> 4
    fx = l - 2 * j
    fz = r - 16 * k
    n00, n01 = padded[16 * k + j], padded[16 * k + j + 1]
    n10, n11 = padded[16 * k + j + 16], padded[16 * k + j + 17]
    a = n00 + (((n01 - n00) * fx) >> 1)
    b = n10 + (((n11 - n10) * fx) >> 1)
    return engine.clamp(a + (((b - a) * fz) >> 4), 0, engine.TIME_MAX)


def wrong_peak_depth(envelope):
    """Fit that takes the last of equal maxima."""
    peak = max(envelope)
    p = len(envelope) - 1 - envelope[::-1].index(peak)
    return 64 * p


def pointer_deposit(rays, first_rows=None):
    """Deposition with one advancing pointer a node row, which lets a crossing pair take later rays' columns."""
    first_rows = first_rows or [0] * engine.NODE_COLUMNS
    nodes = [NO_PATH] * engine.NODES
    for k in range(engine.NODE_ROWS):
        def write(j, time):
            if k >= first_rows[j]:
                nodes[16 * k + j] = NO_PATH if time is None else min(time >> 8, engine.TIME_MAX)
        ptr = 0
        previous = None
        for i, ray in enumerate(rays):
            current = ray[k] if ray is not None else None
            if i > 0 and current is not None:
                live = previous is not None
                low, high = (current, current) if not live else sorted((previous, current), key=lambda p: p[0])
                while ptr < engine.NODE_COLUMNS and (ptr << 15) <= high[0]:
                    if live and (ptr << 15) >= low[0]:
                        f = (((ptr << 15) - low[0]) << 8) // (high[0] - low[0]) if high[0] != low[0] else 0
                        write(ptr, low[1] + (((high[1] - low[1]) * f) >> 8))
                    else:
                        write(ptr, None)
                    ptr += 1
            previous = current
        while ptr < engine.NODE_COLUMNS:
            write(ptr, None)
            ptr += 1
    return nodes


def release_slope(z):
    """Profile and slope with the one-line doubled edge slope and no smoothing of the slope."""
    padded = [z[0]] + list(z) + [z[-1]]
    zs = [(padded[l] + 2 * padded[l + 1] + padded[l + 2] + 2) >> 2 for l in range(engine.LINES)]
    slope = [2 * (zs[1] - zs[0])] + [zs[l + 1] - zs[l - 1] for l in range(1, engine.LINES - 1)]
    return zs, slope + [2 * (zs[-1] - zs[-2])]


def crossing_table(water_angles):
    """Receive fan even in angle over plus and minus 30 degrees, the given metal-path angles, interface angles -10, 0, 10."""
    table = {}
    for i in range(engine.FAN_RAYS):
        table[engine.FAN_BASE + i] = scene.direction_word(math.radians(-30.0 + 60.0 * i / (engine.FAN_RAYS - 1)))
    angles = [math.radians(a) for a in list(water_angles) + [-10.0, 0.0, 10.0]]
    for a, angle in enumerate(angles):
        table[engine.ANGLE_BASE + a] = scene.direction_word(angle)
    return table, angles


def plain_surface(depth_line_0, slope):
    """Steel surface under water with a point flaw at line 26, row 170."""
    centre = 15.5 * scene.LINE_PITCH
    return scene.Scene(depth=depth_line_0 + slope * centre, tilt=math.degrees(math.atan(slope)),
                       flaws=[(26 * scene.LINE_PITCH, 170 * scene.ROW_PITCH, 1.0)], flaw_amplitude=100.0)


def transmit_errors(grids, surface, angles, tolerance):
    """(wrong, no path, checked, worst) over transmit times in lines 6 to 25, rows 100 to 200 against Fermat's.

    A pixel is checked where Fermat's path enters the surface inside the lit part, away from its ends."""
    surface_x = numpy.arange(-4e-3, 16.6e-3, 0.002e-3)
    surface_z = surface.surface(surface_x)
    rows = numpy.arange(100, 201)
    wrong = no_path = checked = 0
    worst = 0.0
    for a in range(8):
        angle = angles[a]
        reference = 0.0 if math.sin(angle) >= 0 else scene.LAUNCH_WIDTH
        lit = numpy.nonzero((surface_x - surface_z * math.tan(angle) >= 0)
                            & (surface_x - surface_z * math.tan(angle) <= scene.LAUNCH_WIDTH))[0]
        entry = ((surface_x[lit] - reference) * math.sin(angle) + surface_z[lit] * math.cos(angle)) / scene.WATER_SPEED
        for l in range(6, 26):
            path = numpy.hypot(l * scene.LINE_PITCH - surface_x[lit][None, :],
                               rows[:, None] * scene.ROW_PITCH - surface_z[lit][None, :]) / scene.STEEL_SPEED
            total = entry[None, :] + path
            best = numpy.argmin(total, axis=1)
            expected = total[numpy.arange(len(rows)), best] / scene.TIME_UNIT
            inside = (best > 25) & (best < len(lit) - 26)
            for r, time, keep in zip(rows, expected, inside):
                if not keep:
                    continue
                checked += 1
                got = engine.interp_time(grids['tx'][a], l, int(r))
                if got == NO_PATH:
                    no_path += 1
                    continue
                worst = max(worst, abs(got - time))
                wrong += abs(got - time) > tolerance
    return wrong, no_path, checked, worst


def flaw_peak(image):
    """(line, row) of the largest envelope below row 100, the envelope taken along each line."""
    values = numpy.array(image, dtype=float)
    weights = numpy.zeros(engine.ROWS)
    weights[0] = weights[engine.ROWS // 2] = 1.0
    weights[1:engine.ROWS // 2] = 2.0
    envelope = numpy.abs(numpy.fft.ifft(numpy.fft.fft(values, axis=1) * weights, axis=1))
    envelope[:, :100] = 0.0
    line, row = numpy.unravel_index(numpy.argmax(envelope), envelope.shape)
    return int(line), int(row)


def surface_frame(surface, table, angles):
    """Debug results of one frame of the surface with the reset registers."""
    _, debug = engine.run_frames(engine.frame_registers({}), table, surface.records(angles), 1)
    return debug[0]


# TESTS

class EdgePixelTest(unittest.TestCase):

    def test_linear_field_is_exact(self):
        def field(l, r):
            return 20000 + 36 * l - 11 * r
        nodes = grid_from(field)
        self.assertEqual(edge_pixel_errors(engine.interp_time, nodes, field, 0), [])
        self.assertNotEqual(edge_pixel_errors(wrong_interp_time, nodes, field, 0), [])

    def test_point_source_field(self):
        # water time from element 3, in 1/64 sample, at the reset row time
        row_time = 0xACF9 / 256.0

        def field(l, r):
            return round(row_time * math.hypot(4 * (l - 6), r))
        nodes = grid_from(field)
        self.assertEqual(edge_pixel_errors(engine.interp_time, nodes, field, 64), [])
        self.assertNotEqual(edge_pixel_errors(wrong_interp_time, nodes, field, 64), [])

    def test_incremental_rows(self):
        rng = random.Random(3)
        nodes = [rng.randrange(0, 0xFFFF) for _ in range(engine.NODES)]
        for l in range(engine.LINES):
            for k in range(15):
                for fz in range(16 if k < 14 else 32):
                    j = min(l >> 1, 14)
                    fx = l - 2 * j
                    n = nodes
                    a = n[16 * k + j] + (((n[16 * k + j + 1] - n[16 * k + j]) * fx) >> 1)
                    b = n[16 * k + j + 16] + (((n[16 * k + j + 17] - n[16 * k + j + 16]) * fx) >> 1)
                    stepped = (16 * a + (b - a) * fz) >> 4
                    expected = engine.clamp(stepped, 0, engine.TIME_MAX)
                    self.assertEqual(engine.interp_time(nodes, l, 16 * k + fz), expected)


class NoPathTest(unittest.TestCase):

    def setUp(self):
        self.table = scene.ray_table()
        self.regs = engine.frame_registers({})
        self.fan_tan = math.tan(math.radians(30.0))

    def test_water_only_cone(self):
        grids = engine.march_grids(None, None, self.table, self.regs, True)
        for e in (0, 7, 15):
            nodes = grids['rx'][e]
            self.assertEqual(unbracketed_errors(nodes, e, self.fan_tan, 0.1e-3), [])
            self.assertEqual([nodes[j] for j in range(16)], [0 if j == e else NO_PATH for j in range(16)])

            # a grid left with stale zeros must be caught
            stale = [0 if node == NO_PATH else node for node in nodes]
            self.assertNotEqual(unbracketed_errors(stale, e, self.fan_tan, 0.1e-3), [])

    def test_every_ray_beyond_critical_angle(self):
        zs = [2240] * engine.LINES
        normals = [(11585, 11585)] * engine.LINES
        stats = {}
        grids = engine.march_grids(zs, normals, self.table, self.regs, False, stats)
        self.assertEqual(stats['dropped_element_rays'], engine.ELEMENTS * engine.FAN_RAYS)
        for nodes in grids['rx'].values():
            self.assertEqual(nodes, [NO_PATH] * engine.NODES)

    def test_gap_between_live_rays(self):
        def ray(x_lines, time):
            return [(round(x_lines * (1 << 14)), time << 8, 0)] * engine.NODE_ROWS
        rays = [ray(-1, 100), ray(3, 200), None, ray(9, 500), ray(13, 600), ray(40, 900)]
        nodes = engine.deposit(rays)
        row = nodes[:16]
        # columns 0 and 1 lie between rays 0 and 1, 2 to 4 span the dropped ray,
        # 5 and 6 lie between rays 3 and 4, and 7 to 15 between rays 4 and 5
        self.assertEqual(row[0:2], [125, 175])
        self.assertEqual(row[2:5], [NO_PATH] * 3)
        self.assertEqual(row[5:7], [525, 575])
        self.assertNotIn(NO_PATH, row[7:])

        # the same fan with ray 4 dropped leaves every column past ray 3 unbracketed
        rays[4] = None
        self.assertEqual(engine.deposit(rays)[5:16], [NO_PATH] * 11)


class CrossingRayTest(unittest.TestCase):

    def fan(self):
        """Three rays refracted across the fan at node row 0, then 61 straight ones, times linear in X."""
        def ray(x_lines):
            x = round(x_lines * (1 << 14))
            return [(x, 8 * x, 0)] * engine.NODE_ROWS
        rays = [ray(59.9), ray(19.5), ray(20.0)]
        rays += [ray(1.0 + 30.0 * (i - 3) / 60) for i in range(3, engine.FAN_RAYS)]
        rays[0] = [(x, 8 * x + (40 << 14), v) for x, _, v in rays[0]]
        rays[1] = [(x, 8 * x + (40 << 14), v) for x, _, v in rays[1]]
        rays[2] = [(x, 8 * x + (40 << 14), v) for x, _, v in rays[2]]
        return rays

    def straight_errors(self, nodes):
        return [(j, nodes[j]) for j in range(1, 16) if nodes[j] != (8 * (j << 15)) >> 8]

    def test_crossing_pair(self):
        self.assertEqual(self.straight_errors(engine.deposit(self.fan())), [])
        self.assertEqual(engine.deposit(self.fan())[0], NO_PATH)

        # the pointer rule lets the crossing pair take columns 10 to 15
        wrong = self.straight_errors(pointer_deposit(self.fan()))
        self.assertEqual([j for j, _ in wrong], list(range(1, 16)))

    def test_small_crossing_kept(self):
        # two rays that cross by half a line still carry the column between them
        def ray(x_lines, time):
            return [(round(x_lines * (1 << 14)), time << 8, 0)] * engine.NODE_ROWS
        rays = [ray(-1.0, 100), ray(1.5, 200), ray(2.5, 300), ray(2.0, 280), ray(5.0, 400)]
        nodes = engine.deposit(rays)
        self.assertEqual(nodes[0:3], [139, 250, 359])
        with mock.patch.object(engine, 'ORDER_MARGIN', 0):
            self.assertEqual(engine.deposit(rays)[1], NO_PATH)

    def test_nearly_flat_surface(self):
        table, angles = crossing_table([1.1] * 8)
        surface = plain_surface(3.978e-3, (3.594e-3 - 3.978e-3) / (31 * scene.LINE_PITCH))
        debug = surface_frame(surface, table, angles)
        wrong, no_path, checked, worst = transmit_errors(debug['metal_grids'], surface, angles, 192)
        peak = flaw_peak(debug['image'])
        print('\nnearly flat surface: %d of %d transmit times over 3 samples from Fermat\'s (worst %.1f), '
              '%d no path, flaw at line %d, row %d' % (wrong, checked, worst / 64, no_path, *peak))
        self.assertEqual((wrong, no_path), (0, 0))
        self.assertLessEqual(abs(peak[0] - 26), 1)
        self.assertLessEqual(abs(peak[1] - 170), 1)

        # the release's deposition and slope put the flaw too shallow
        with mock.patch.object(engine, 'deposit', pointer_deposit), \
                mock.patch.object(engine, 'smooth_profile', release_slope):
            debug = surface_frame(surface, table, angles)
        wrong, _, _, _ = transmit_errors(debug['metal_grids'], surface, angles, 192)
        print('with the release\'s deposition and slope: %d wrong, flaw at line %d, row %d' % (
            wrong, *flaw_peak(debug['image'])))
        self.assertGreater(wrong, checked // 10)
        self.assertGreater(abs(flaw_peak(debug['image'])[1] - 170), 1)

    def test_plain_surfaces(self):
        table, angles = crossing_table([-8.0 + 16.0 * a / 7 for a in range(8)])
        for depth in (3.0e-3, 3.78e-3, 4.3e-3):
            for slope in (0.0, -0.031, 0.05):
                surface = plain_surface(depth - slope * 15.5 * scene.LINE_PITCH, slope)
                debug = surface_frame(surface, table, angles)
                wrong, no_path, checked, worst = transmit_errors(debug['metal_grids'], surface, angles, 192)
                peak = flaw_peak(debug['image'])
                print('\n%.2f mm, slope %+.3f: %d of %d over 3 samples (worst %.1f), %d no path, flaw at %d, %d' % (
                    depth * 1e3, slope, wrong, checked, worst / 64, no_path, *peak), end='')
                self.assertLessEqual(wrong, checked // 100, (depth, slope))
                self.assertLessEqual(no_path, checked // 3, (depth, slope))
                self.assertLessEqual(abs(peak[0] - 26), 1, (depth, slope))
                self.assertLessEqual(abs(peak[1] - 170), 3, (depth, slope))


class RefractionTest(unittest.TestCase):

    def test_level_surface(self):
        table = scene.ray_table()
        zs = [2240] * engine.LINES
        normals = [(0, 16384)] * engine.LINES
        regs = engine.frame_registers({'T0_OFFSET': 320})
        grids = engine.march_grids(zs, normals, table, regs, False)
        self.assertEqual(level_surface_errors(grids, 3.5e-3, 320, 32), [])

        # the metal row time of 6,200 m/s must be caught
        regs['METAL_ROW_TIME'] = scene.row_time(6200.0)
        grids = engine.march_grids(zs, normals, table, regs, False)
        self.assertNotEqual(level_surface_errors(grids, 3.5e-3, 320, 32), [])


class SurfaceExtrapolationTest(unittest.TestCase):

    def pixel_errors(self, grids, zs, regs):
        """Transmit times of the vertical angle below a level surface at row 40, against water plus metal rows."""
        metal = regs['METAL_ROW_TIME']
        water = regs['WATER_ROW_TIME']
        errors = []
        nodes = grids['tx'][3]
        for r in range(41, 48):
            expected = (40 * water + (r - 40) * metal) >> 8
            got = engine.interp_time(nodes, 12, r)
            if got == NO_PATH or abs(got - expected) > 2:
                errors.append((r, got, expected))
        return errors

    def test_level_surface_at_row_40(self):
        table = scene.ray_table()
        table[engine.ANGLE_BASE + 3] = engine.table_word(0, 4096, 0, 16384)
        zs = [40 * 64] * engine.LINES
        normals = [(0, 16384)] * engine.LINES
        regs = engine.frame_registers({})
        grids = engine.march_grids(zs, normals, table, regs, False)
        self.assertEqual(self.pixel_errors(grids, zs, regs), [])

        # without the node above the surface the pixels have no path
        with mock.patch.object(engine, 'first_metal_rows', lambda profile: [0] * engine.NODE_COLUMNS):
            grids = engine.march_grids(zs, normals, table, regs, False)
        self.assertNotEqual(self.pixel_errors(grids, zs, regs), [])


class SurfaceNodeRowTest(unittest.TestCase):

    old_rule = staticmethod(lambda profile: [(profile[2 * j] + 1023) >> 10 for j in range(engine.NODE_COLUMNS)])
    wide_margin = staticmethod(lambda profile: [(profile[2 * j] + 2047) >> 10 for j in range(engine.NODE_COLUMNS)])

    def test_receive_times_below_node_row(self):
        for depth in (1024, 1040, 2048):
            grids = level_receive_grids(depth)
            self.assertEqual(missing_receive_times(grids, depth, 8), [], depth)
        grids = level_receive_grids(1024)
        print('\nreceive times in rows 16 to 31 under a surface at 16.0 rows: %d of %d' % (
            receive_time_count(grids, range(16, 32)), 16 * engine.ELEMENTS * engine.LINES))

        # with k1 on the surface the rows below a node row have no receive time at all
        with mock.patch.object(engine, 'first_metal_rows', self.old_rule):
            for depth in (1024, 2048):
                grids = level_receive_grids(depth)
                self.assertEqual(receive_time_count(grids, range(depth // 64, depth // 64 + 16)), 0, depth)
            self.assertEqual(missing_receive_times(level_receive_grids(1040), 1040, 8), [])

    def test_extrapolation_error(self):
        for depth in (1088, 1536):
            share = wrong_receive_share(level_receive_grids(depth), depth, 64)
            print('\nreceive times over 2 samples wrong below a surface at %.2f rows: %.1f%%' % (depth / 64, 100 * share))
            self.assertLess(share, 0.1, depth)

        # a margin of 16 rows extrapolates up to 32 rows and fails
        with mock.patch.object(engine, 'first_metal_rows', self.wide_margin):
            for depth in (1088, 1536):
                share = wrong_receive_share(level_receive_grids(depth), depth, 64)
                print('with a 16-row margin at %.2f rows: %.1f%%' % (depth / 64, 100 * share))
                self.assertGreater(share, 0.1, depth)


class FlatEnvelopeTest(unittest.TestCase):

    def test_peak_row(self):
        self.assertEqual(peak_errors(engine.peak_depth), [])
        self.assertNotEqual(peak_errors(wrong_peak_depth), [])

    def test_plateau_of_two_rows(self):
        envelope = [0] * 64
        envelope[30] = envelope[31] = 500
        envelope[29] = envelope[32] = 100
        self.assertEqual(engine.peak_depth(envelope), 64 * 30 + 32)

    def test_empty_image(self):
        zs, sin_a, cos_a = engine.track([[0] * engine.INTERFACE_ROWS for _ in range(engine.LINES)])
        self.assertEqual(zs, [0] * engine.LINES)
        self.assertEqual(sin_a, [0] * engine.LINES)
        self.assertEqual(cos_a, [16384] * engine.LINES)


class FirstShotTest(unittest.TestCase):

    def sweep_image(self, angle, old):
        rng = random.Random(5)
        regs = engine.frame_registers({'APERTURE': 64})
        record = [[rng.randrange(-2048, 2048) for _ in range(engine.RECORD_SAMPLES)] for _ in range(engine.ELEMENTS)]
        tx_nodes = grid_from(lambda l, r: 8000 + 20 * l + 170 * r)
        rx_times = {e: engine.interp_grid(grid_from(lambda l, r: 6000 + 90 * abs(l - 2 * e) + 170 * r),
                                          engine.INTERFACE_ROWS) for e in range(engine.ELEMENTS)}
        image = [[old] * engine.ROWS for _ in range(engine.LINES)]
        engine.sweep(image, angle, record, tx_nodes, rx_times, engine.INTERFACE_ROWS, regs, {})
        return [line[:engine.INTERFACE_ROWS] for line in image]

    def first_shot_differs(self):
        return self.sweep_image(8, 12345) != self.sweep_image(8, 0) or \
            self.sweep_image(0, -777) != self.sweep_image(0, 0)

    def test_first_shot_writes(self):
        self.assertFalse(self.first_shot_differs())
        self.assertNotEqual(self.sweep_image(9, 12345), self.sweep_image(9, 0))

        def adding(old, total, first):
            return engine.sat16(old + total)
        with mock.patch.object(engine, 'compound_add', adding):
            self.assertTrue(self.first_shot_differs())

    def test_saturation(self):
        self.assertEqual(engine.compound_add(32000, 5000, False), 32767)
        self.assertEqual(engine.compound_add(-32000, -5000, False), -32768)
        self.assertEqual(engine.compound_add(-32000, 65000, True), 32767)


class LaneTest(unittest.TestCase):

    def test_record_end(self):
        samples = list(range(-512, 512))
        record = [[(s * (c + 1)) % 4096 - 2048 for s in samples] for c in range(engine.ELEMENTS)]
        rf = engine.rf_buffers(record, 0)
        last = rf[0][255]
        self.assertEqual(engine.signed(last >> 36, 12), record[0][1023])
        self.assertEqual(engine.signed(last >> 48, 12), record[0][1023])

        def value(ip, frac):
            return engine.lane_value(64 * ip + frac, 0, rf[0].__getitem__, 0, 0, 100, 128, 0)
        s0, s1 = record[0][1022], record[0][1023]
        self.assertEqual(value(1022, 32), s0 + (((s1 - s0) * 32) >> 6))
        self.assertEqual(value(1023, 0), 0)
        self.assertEqual(value(1023, 63), 0)


class WorkloadCaseTest(unittest.TestCase):

    def test_committed_files_match(self):
        result = gen_cases.generate('workload')
        gen_cases.report('workload', result)
        folder = os.path.join(gen_cases.CASE_ROOT, 'workload')
        for name, (values, digits) in result['files'].items():
            with open(os.path.join(folder, name)) as handle:
                committed = [int(line, 16) for line in handle]
            self.assertEqual(committed, values, name)

            # one flipped bit must be seen
            wrong = list(values)
            wrong[len(wrong) // 2] ^= 1
            self.assertNotEqual(committed, wrong)

        stats = result['debug'][0]['stats']
        self.assertGreater(stats['no_path_nodes_metal_rx'], 0)


if __name__ == '__main__':
    unittest.main()
