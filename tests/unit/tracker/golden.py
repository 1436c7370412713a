"""Tracker function written from the specification, section Tracker."""

import math

LINES = 32
ROWS = 64


def _sign(value):
    return (value > 0) - (value < 0)


def _clamp(value, low, high):
    return max(low, min(high, value))


def envelope(line):
    def x(r):
        return line[r] if 0 <= r < ROWS else 0

    result = []
    for r in range(ROWS):
        q = (10 * (x(r - 1) - x(r + 1)) + 3 * (x(r - 3) - x(r + 3))
             + 2 * (x(r - 5) - x(r + 5))) >> 4
        a = abs(x(r))
        b = abs(q)
        result.append(max(a, b) + (min(a, b) >> 1))
    return result


def depth(line):
    e = envelope(line)
    p = e.index(max(e))
    offset = 0
    if 0 < p < ROWS - 1:
        d = 2 * e[p] - e[p - 1] - e[p + 1]
        if d != 0:
            rise = e[p + 1] - e[p - 1]
            offset = _sign(rise) * ((abs(rise) * 32) // d)
    return _clamp(64 * p + _clamp(offset, -32, 32), 0, 4064)


def track(image):
    """Return (zs, sin_a, cos_a), each a list of 32 integers."""
    z = [depth(image[l][:ROWS]) for l in range(LINES)]
    zs = []
    for l in range(LINES):
        left = z[max(l - 1, 0)]
        right = z[min(l + 1, LINES - 1)]
        zs.append((left + 2 * z[l] + right + 2) >> 2)
    sin_a = []
    cos_a = []
    for l in range(LINES):
        centre = _clamp(l, 4, LINES - 5)
        s = (zs[centre + 4] - zs[centre - 4]) >> 2
        nrm = math.isqrt(2 ** 18 + s * s)
        cos_a.append(2 ** 23 // nrm)
        sin_a.append(-_sign(s) * ((abs(s) * 2 ** 14) // nrm))
    return zs, sin_a, cos_a
