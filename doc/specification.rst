Imaging engine specification
============================

The imaging engine is the beamformer of a portable 16:64 immersion phased-array
flaw detector. Each frame it images the water-to-metal interface with three
plane-wave shots, tracks the interface, traces refracted transmit and receive
rays through it, and then images the metal with eight plane-wave shots on the
refracted travel-time grids. It is one block in IHP SG13G2, clocked at 120 MHz
(three times the 40 MHz sample rate), built as a top level (``imaging_engine``)
and four copies of one hardened partition (``beam_partition``).

Ports, registers and the ordering rules at the ports are in the interface
document. This document defines the function, bit for bit, and the
implementation plan. The Python reference model in ``model/`` follows it
exactly, and the testbench compares the line stream with the model.

Geometry and units
------------------

The image is 32 lines by 256 rows, 8,192 pixels. Lines are 0.4 mm apart
laterally (x) and rows 0.1 mm apart in depth (z), so the image is 12.8 mm wide
and 25.6 mm deep. The 16 active elements of the probe are 0.8 mm apart, and
element ``e`` lies on line ``2e`` at depth zero. Partition ``p`` receives
elements ``4p`` to ``4p+3``, its channels 0 to 3.

Travel-time grids have 16 by 16 nodes. Node column ``j`` lies on line ``2j``
and node row ``k`` on row ``16k``, so the nodes span lines 0 to 30 and rows 0 to
240. A node number is ``n = 16k + j``.

Times are 16-bit unsigned numbers in units of 1/64 sample (0.39 ns), up to
1,023.98 samples. The code 0xFFFF means that no ray path reaches the node (no
path). Every time that is written into a grid is clamped to 0xFFFE.

Fixed-point notation Qm.f means a two's-complement or unsigned number with f
fraction bits. In the formulas below all values are integers, ``>>>`` is an
arithmetic shift right (rounds towards minus infinity), ``//`` is floor
division, ``isqrt(v)`` is the floor of the square root, and ``clamp(v, a, b)``
limits v to the range a to b.

Frame
-----

A frame is eleven shots. Angles 0 to 7 are the metal-path angles and 8 to 10
the interface angles. The frame runs these phases:

1. Interface imaging. Angles 8, 9 and 10 in order, each an acquisition and a
   sweep of rows 0 to 63 on the water-only grids. Angle 8 writes the compound
   image, angles 9 and 10 add to it.
2. Turnaround. After the last write-back of angle 10 the tracker finds the
   interface profile, and the ray marcher then writes the refracted grids of the
   eight metal-path angles and the 16 elements. The acquisition of angle 0 is
   started as soon as the last interface pixel has been read from the RF
   buffers, so it overlaps the tracker and the march.
3. Metal imaging. Angles 0 to 7 in order, each an acquisition and a sweep of
   rows 0 to 255 on the refracted grids. Angle 0 writes the compound image and
   angles 1 to 7 add to it. The acquisition of angle ``a+1`` starts when the
   last pixel of angle ``a`` has been read. Line ``L`` is streamed out as soon
   as angle 7 has written its last word. While ``line_ready`` is high and the
   lines before it have left, its first word is on ``line_data`` 18 core
   cycles after the RF read of the line's last pixel in angle 7.

The next frame starts when ``CTRL.run`` is set and the previous frame is done.
Its interface sweep of angle 8 waits until the line stream of the previous
frame has drained, since it overwrites rows 0 to 63 of the compound image.
Configuration registers are copied from their shadow copies at the start of a
frame only. When a register that the water-only grids depend on, or the ray
table, has changed since the last rebuild (and after every core reset), the
frame first rebuilds the water-only grids with the ray marcher and only then
requests its first shot.

Cycle budgets, in core cycles at 120 MHz:

=============================== ========= =======================================
item                            budget    basis
=============================== ========= =======================================
acquisition                     3,072     1,024 samples at 40 MHz
interface sweep                 4,096     2,048 pixels, 2 cycles each
metal sweep (``angle_cycles``)  16,800    16,384 for 8,192 pixels, 100 fill/drain
turnaround                      40,000    march 25,600 to 35,857, tracker and drains 2,252
=============================== ========= =======================================

``angle_cycles`` counts from the first RF read of a metal sweep to its last
compound write-back. ``turnaround_cycles`` counts from the last RF read of
angle 10 to the first RF read of angle 0. Both are kept in status registers for
every frame.

Acquisition
-----------

The capture of a shot is armed by the sequencer in all four partitions. After
arming, each partition's capture waits until it has seen ``sample_valid`` low
on a sample clock edge, and only then reports itself ready. The sequencer
requests the shot once all four are ready, so that samples of an earlier,
aborted record can never be taken as the start of a new one. The record then
starts with the first sample for which ``sample_valid`` is high, and contains
the first 1,024 valid samples from there. Sample 0 is time zero.

Samples are 12-bit two's complement. Each channel's record is packed into 256
words of the RF buffer. Word ``m`` holds sample ``4m+i`` in bits ``12i+11:12i``
for i = 0 to 3 and sample ``4m+4`` in bits 59:48, so that one read gives both
samples of any fractional delay. Word 255 repeats sample 1,023 in bits 59:48.
Bits 63:60 are zero. A word is complete when its fifth sample arrives (word 255
at sample 1,023), and it then crosses into the core domain as a held word with
a toggle. One word per channel arrives every four sample periods, or twelve
core cycles, except that words 254 and 255 complete three sample periods apart
(samples 1,020 and 1,023).

RF buffer ``b`` of a partition holds channels ``2b`` and ``2b+1``. Word ``m`` of
channel ``c`` is at address ``{c[0], m[7:0]}``.

The sequencer ends the shot with an error when the record is not complete
within ``RECORD_TIMEOUT`` core cycles after the shot request, or when a
partition reports a sample-domain reset during the capture. The frame is then
abandoned and nothing of it is streamed. A shot that was requested still
completes its handshake and may fire late, so no capture is armed until
``RECORD_TIMEOUT`` cycles after its acknowledge, counted with the value that
the next frame takes.

An abandoned frame ends once its shot handshake has completed and any sweep,
tracker or march that it started has finished. The next frame starts when
``CTRL.run`` is set after that. It may take its configuration and rebuild the
water-only grids while the guard after a late shot still runs, and it arms its
first capture once the guard has ended.

A capture that is armed while the deserializer still sends a record waits for
the end of that record, however long it is. If ``sample_valid`` does not fall,
the frame waits with its captures armed and no shot requested, and
``STATUS.busy`` stays set. When no shot has been requested 4,096 core cycles
(34.1 us) after an arming, because the captures are not all ready or
``shot_ack`` has not fallen since the last shot, the sequencer sets
``STATUS.arm_timeout`` once and gives the start again, but the frame is not
abandoned. It goes on as soon as the captures see ``sample_valid`` low. A
sample-domain reset ends the wait with ``STATUS.sample_fault`` and an
abandoned frame, and a core reset ends it as it ends any frame. To end the
wait with no frame after it, the surroundings clear ``CTRL.run`` before the
sample-domain reset.

Sweep order and the pixel broadcast
-----------------------------------

A sweep visits pixels line by line, rows fastest: line 0 rows 0 to R, line 1
rows 0 to R, and so on, with R = 63 for an interface sweep and 255 for a metal
sweep. One pixel is broadcast every two core cycles. Both interpolators and the
compound unit count the same sequence, so only the transmit time travels with a
pixel. The four partitions receive the broadcast through the same number of
registers and work in lockstep, so their partial sums arrive at the compound
unit in the same cycle.

Grid interpolation
------------------

The transmit interpolator (top) and the receive interpolator (each partition,
for its four elements) use the same bilinear rule. For pixel (line ``l``, row
``r``) with nodes ``N[k][j]``:

::

    j  = min(l >> 1, 14)         fx = l - 2j        (0 to 3)
    k  = min(r >> 4, 14)         fz = r - 16k       (0 to 31)
    A  = N[k][j]   + (((N[k][j+1]   - N[k][j])   * fx) >>> 1)
    B  = N[k+1][j] + (((N[k+1][j+1] - N[k+1][j]) * fx) >>> 1)
    t  = A + (((B - A) * fz) >>> 4)
    time = 0xFFFF                 if any of the four nodes is 0xFFFF
           clamp(t, 0, 0xFFFE)    otherwise

Line 31 and rows 241 to 255 fall beyond the last node and are extrapolated from
the last cell (fx = 3, fz up to 31). An implementation may step ``t`` along the
rows by adding ``B - A`` to a sum scaled by 16, which gives the same result.
Nodes are fetched ahead at line and node-row changes, so that the sweep never
waits for a grid read.

The transmit grids hold, per angle, 64 words of four nodes: node ``n`` of angle
``a`` is field ``n & 3`` (bits ``16f+15:16f``) of word ``64a' + (n >> 2)``, with
``a' = a`` in the metal-path grid and ``a' = a - 8`` in the interface grid. The
receive grid of a partition holds, per node, one word of four elements: element
``c`` at node ``n`` is field ``c`` of word ``256h + n``, where ``h`` is 0 for the
refracted half and 1 for the water-only half.

Partition lane
--------------

Each partition has two lanes, one per RF buffer. In every cycle of a sweep a
lane handles one of its two channels, alternately, so a pixel takes two cycles.
For channel ``c`` (element ``e = 4p + c``) and a pixel with transmit time ``tx``
and receive time ``rx``:

::

    valid   = tx != 0xFFFF and rx != 0xFFFF
    d       = tx + rx                                    (17 bits)
    ip      = d >> 6          frac = d & 63
    inrange = valid and ip <= 1022
    word    = RF[{c[0], ip[9:2]}]     q = ip & 3
    s0      = word[12q+11 : 12q]      s1 = word[12q+23 : 12q+12]   (signed)
    s       = s0 + (((s1 - s0) * frac) >>> 6)
    dx      = |l - 2e|
    inap    = dx * APERTURE <= 16 * r
    w       = WEIGHT[e] if inrange and inap else 0
    v       = (s * w) >>> 7                               (13 bits signed)

``WEIGHT`` is 8 bits, unsigned. The lane adds ``v`` of its two channels, and
the partition adds the two lanes.
The partial sum ``psum_data`` is the 15-bit result, sign-extended to 16 bits.
When ``inrange`` is false the RF read may be skipped or made at any address,
since its word is not used.

Compound and line stream
------------------------

The compound unit adds the four partial sums of a pixel to a 17-bit total ``T``.
For the first angle of a phase (8 and 0) it writes ``sat16(T)``, and for the
others ``sat16(old + T)``, where ``sat16`` limits to -32,768 to 32,767 and
``old`` is the stored value.

The image lives in four compound banks, interleaved by line: pixel (``l``,
``r``) is field ``r & 3`` of word ``64 * (l >> 2) + (r >> 2)`` in bank ``l & 3``.
Each word is written once per angle, and read once before that except for the
first angle of a phase, every eight cycles, in fixed slots of its bank's port:
the old word is read in slot 5 of the word's eight cycles, the saturating add
takes one cycle between the registered read and the registered write, and the
write-back comes in slot 0 of the next word. The line stream and the tracker
read in the other slots (not the one right after the update's read), so they
never meet the update on a port. Read answers come three cycles after the
request is taken, in request order.

The line stream sends line ``L`` as 64 words, in word order: word ``w`` carries
rows ``4w`` to ``4w+3`` in bits 15:0, 31:16, 47:32 and 63:48. Lines leave in
order 0 to 31.

Tracker
-------

Note that every receive ray of an element starts at one point, so node row 0
of a water-only receive grid holds only the element's own column, and interface
pixels in rows 0 to 15 get no receive time. The interface must lie at least 16
rows (1.6 mm of water) below the probe face.

The tracker reads rows 0 to 63 of each line of the compound image after angle
10, as signed 16-bit values ``x[r]``, with ``x[r] = 0`` outside 0 to 63. For
each line:

::

    q[r]  = (10*(x[r-1] - x[r+1]) + 3*(x[r-3] - x[r+3]) + 2*(x[r-5] - x[r+5])) >>> 4
    e[r]  = max(|x[r]|, |q[r]|) + (min(|x[r]|, |q[r]|) >> 1)
    p     = the lowest r in 0..63 with the largest e[r]
    D     = 2*e[p] - e[p-1] - e[p+1]          (for 0 < p < 63)
    off   = 0                                  if p is 0 or 63, or D = 0
            sign(e[p+1] - e[p-1]) * ((|e[p+1] - e[p-1]| * 32) // D)   otherwise
    z[l]  = clamp(64p + clamp(off, -32, 32), 0, 4064)       (Q.6 rows)

The quadrature filter is a seven-tap odd Hilbert approximation (2/(pi n) for
odd n, scaled by 16), and the envelope the usual max-plus-half-min estimate of
the magnitude. The offset is the vertex of the parabola through the three
envelope values. Since ``p`` is the first row of the largest envelope,
``e[p-1] < e[p]``, so ``D >= 1``, ``|off| <= 32`` and ``z <= 4032``; the clamps
are stated for completeness and never act. Two equal maxima give ``off = 32``,
half a row below the first. Across lines the profile is then smoothed, with
the first and last line repeated beyond the edges, and differentiated across
eight lines:

::

    zs[l] = (z[l-1] + 2*z[l] + z[l+1] + 2) >> 2            (Q.6 rows)
    s[l]  = (zs[l+4] - zs[l-4]) >>> 2      for 4 <= l <= 27
    s[l]  = s[4]   for l < 4               s[l] = s[27]   for l > 27

``s`` is in rows per two lines (Q.6). The fit's error repeats with the
surface's position within a row, so on a surface that crosses one row every
few lines ``zs`` ripples by up to half a row. On the nearly flat surface of the
model's tests (a slope of -0.031, or ``s`` = -15.9) a difference across two
lines is up to 94 off (10 degrees of normal), and refraction into steel
multiplies an error of the normal about fourfold. Across eight lines the
largest error there is 20, and a plane or circular surface still gives its
true slope. The four lines at each edge take the slope of the last line whose
span fits, which is the one-sided difference across the eight lines nearest
the edge. The surface normal, pointing into the metal, is ``(-f', 1)``
normalized, with ``f' = s / 512`` the physical slope dz/dx:

::

    nrm      = isqrt(2^18 + s^2)
    cos_a    = 2^23 // nrm                                    (Q1.14)
    sin_a    = -sign(s) * ((|s| * 2^14) // nrm)               (Q1.14)

The tracker hands ``zs`` (32 values) to the ray marcher as registers, and
writes ``sin_a`` (bits 15:0) and ``cos_a`` (bits 31:16) of line ``l`` into word
``384 + l`` of the interface transmit grid memory, the rest of the word zero.

Ray table
---------

Ray directions in water are loaded by software into the upper part of the
interface transmit grid memory through the register port (``TABLE_ADDR``,
``TABLE_DATA_LO``, ``TABLE_DATA_HI``). Each table word holds a direction as
``tan`` (bits 15:0, Q3.12 signed), ``sec`` (bits 31:16, Q4.12 unsigned),
``sin`` (bits 47:32, Q1.14 signed) and ``cos`` (bits 63:48, Q1.14 signed), the
angle being measured from the depth axis towards increasing x.

============ ========= ==========================================================
words        count     holds
============ ========= ==========================================================
0 to 191     192       interface transmit grid, angles 8 to 10
256 to 319   64        receive fan: ray ``i`` of every element
320 to 330   11        plane-wave direction of angle ``a`` at word ``320 + a``
384 to 415   32        surface normal of each line, written by the tracker
============ ========= ==========================================================

Ray marcher
-----------

A source is one of the 11 plane-wave angles or one of the 16 elements. Each
source launches a fan of 64 rays, ``i = 0`` to 63:

- Element ``e``: ray ``i`` starts at x = line ``2e``, depth 0, time 0, with
  direction ``ray_table[256 + i]``.
- Angle ``a``: ray ``i`` starts at x = line ``i / 2`` exactly (``i * 2^13`` in
  Q7.14), depth 0, with the direction ``ray_table[320 + a]`` for every ray. Its
  start time is ``256 * T0_OFFSET + (i - i0) * step`` in Q.8, with
  ``step = (2 * WATER_ROW_TIME * sin) >>> 14`` and ``i0 = 0`` when
  ``sin >= 0``, else 63.

Positions are kept in lines (Q7.14 signed), depths in rows and times in 1/64
sample (Q.8, unsigned, 24 bits). ``WATER_ROW_TIME`` and ``METAL_ROW_TIME`` are
the one-way times across one row straight down, Q8.8 in 1/64 sample, and
``SPEED_RATIO`` is the metal speed over the water speed, Q4.12.

Water march (refracted grids only). Starting from (x0, t0) at row 0, with
``dxw = tan`` and ``dtw = (WATER_ROW_TIME * sec) >> 12`` per row, the ray steps
one row a cycle, n = 1 to 64:

::

    x_n = x_(n-1) + dxw         t_n = t_(n-1) + dtw
    lin = clamp((x_n + 2^13) >>> 14, 0, 31)       (nearest line)
    p   = zs[lin]
    crossed when 64 * n >= p

At the first step n that crosses, the crossing point is

::

    dzf = p - 64*(n-1)                             (signed, -4032 to 64)
    xc  = x_(n-1) + ((dxw * dzf) >>> 6)
    tc  = t_(n-1) + ((dtw * dzf) >>> 6)
    zc  = p                                        (Q.6 rows)

and the surface normal (``sin_a``, ``cos_a``) of line ``lin`` applies. Since
``zs`` is at most 4,064, every ray crosses by n = 64. Note that ``dzf`` is
negative when the nearest line changes on the crossing step to a line whose
surface lies above the previous row; the crossing point then lies back along
the ray, at the depth of that surface.

Refraction, with the water direction (``su``, ``cu``) = (``sin``, ``cos``) of
the ray and (``sn``, ``cn``) = (``sin_a``, ``cos_a``), all Q1.14:

::

    ci  = (su*sn + cu*cn) >>> 14                (cosine of incidence)
    si  = (su*cn - cu*sn) >>> 14                (sine of incidence, signed)
    sm  = (SPEED_RATIO * si) >>> 12             (sine of refraction)
    drop the ray if ci <= 0 or |sm| >= 16384    (beyond the critical angle)
    cm  = isqrt(2^28 - sm^2)
    vx  = (sn*cm + cn*sm) >>> 14
    vz  = (cn*cm - sn*sm) >>> 14
    drop the ray if vz < 2048
    sec = 2^28 // vz                             (Q.14)
    tan = (vx * sec) >>> 14                      (Q.14)
    dtm = (METAL_ROW_TIME * sec) >> 14           (Q.8 per row)

For a water-only grid there is no march and no refraction: the ray is taken to
start its straight path at (x0, 0, t0) with ``tan`` = 4 times the table's tan
(Q.14), ``dt = (WATER_ROW_TIME * sec) >> 12``, and depth ``zc = 0``.

Metal march. The ray is then evaluated at each node row k = 0 to 15 that lies
at or below its crossing. It gives no point above the crossing, where it counts
as dropped for that row:

::

    dz  = 1024*k - zc                           (Q.6 rows, signed)
    X_k = xc + ((tan * dz) >>> 8)               (Q.14 lines)   if dz >= 0
    T_k = tc + ((dtm * dz) >>> 6)               (Q.8)          if dz >= 0

For a water-only grid ``zc`` is 0, so every node row lies at or below the start.

Positions need 26 bits and times 30 bits to hold every intermediate value
without overflow; the model computes with unbounded integers and the RTL keeps
at least these widths.

Deposition. Each node row ``k`` is deposited on its own. Ray ``i`` has a
point there when it is live and ``k`` lies at or below its crossing. Rays
``i-1`` and ``i`` are in order at row ``k`` unless both have a point there and
``X_k`` of ray ``i-1`` exceeds that of ray ``i`` by more than ``2^14`` (one
line). Pair (``i-1``, ``i``), for ``i`` = 1 to 63, is taken at row ``k`` when
both rays have a point there and rays ``i-2`` and ``i-1``, ``i-1`` and ``i``,
and ``i`` and ``i+1`` are each in order (a ray beyond the fan counts as in
order). Pairs are handled in fan order, and each row keeps a set of the node
columns written so far, empty at the start of a source. Let (``xl``, ``tl``,
``dtv_l``) and (``xh``, ``th``, ``dtv_h``) be the pair's two points ordered by
X, the previous ray first when equal. A taken pair writes every node column
``j`` with ``xl <= 2^15 * j <= xh`` that is not yet in the set, lowest first,
and adds it to the set:

::

    f    = ((2^15 * j - xl) << 8) // (xh - xl)     (f = 0 when xh = xl)
    T    = tl + (((th - tl) * f) >>> 8)
    node = min(T >> 8, 0xFFFE)

After the last ray, every column of every row that is not in the set is
written as 0xFFFF, under the surface rule below. A node that no taken pair
brackets so reads as no path, and a dropped ray takes the pairs on both of
its sides with it. The lane deposits pair (``i-1``, ``i``) once the record of
ray ``i+1`` is in hand, and pair (62, 63) after the last ray.

The order test keeps a pair out of the columns of other rays when rays cross.
A pair whose rays cross by more than a line, or whose outer neighbours do, has
been refracted out of its place in the fan (at a steep slope change, say),
and its times belong to a later arrival than the rays that pass the same
nodes in order. The margin of one line lets through the small crossings
where neighbouring lines of the profile differ a little in slope, because the
normal changes from line to line. Without it the march of the nearly flat
surface in the model's tests leaves 1,792 of the 16,160 transmit times that it
checks with no path, against none with it. The rule has a limit: where two branches of a fold
keep their own order and both bracket a node, the earlier branch in fan order
writes it, whether or not it arrives first.

Surface node. Pixels just below the surface lie in cells whose upper node row
is above it, where no ray of the metal march passes. So that they interpolate
on metal times from both node rows, not across the change of speed, the two
nodes above the surface node in each column are written together with it,
from the vertical gradient of the metal time field, which is the metal row
time times ``vz``. The surface node is the first node row at least 4 rows
below the surface, because on the surface itself the receive fan has not yet
spread. A surface exactly on a node row would otherwise leave the 16 rows below
it without any receive time. For node column ``j`` of a refracted grid let
``k1 = (zs[2j] + 1279) >> 10``, which is 1 to 5 since ``zs`` is at most 4,064
(``k1 = 0`` for every column of a water-only grid). Each ray carries
``dtv = (METAL_ROW_TIME * vz) >> 14`` (Q.8 per row), and the deposition writes
node (``k``, ``j``) as follows:

- ``k < k1 - 2``: 0xFFFF, whatever the pair.
- ``k = k1 - 1`` or ``k = k1 - 2``: nothing; these nodes are written with node
  (``k1``, ``j``).
- ``k >= k1``: as above. When ``k = k1`` the nodes (``k1 - u``, ``j``) for
  ``u = 1`` and then, where ``k1 >= 2``, ``u = 2`` are written right after it,
  as 0xFFFF when node (``k1``, ``j``) is 0xFFFF, and otherwise as
  ``clamp((T - 16 * u * dtv_j) >> 8, 0, 0xFFFE)``, with ``T`` the interpolated
  time before its shift and ``dtv_j = dtv_l + (((dtv_h - dtv_l) * f) >>> 8)``
  from the same pair and fraction.

Every node is so written exactly once per march. The margin of 4 rows keeps the
upward extrapolation within 20 rows. A margin of 16 rows would cover somewhat more
pixels just below the surface, but it extrapolates up to 32 rows, and the
error of a straight vertical step grows with that distance, so many more of
those pixels would get a receive time more than two samples wrong. Extending
each ray backwards along its metal direction was rejected, because rays near
the critical angle run almost level in the metal and, traced back, land many
lines to the side, out of the order that the deposition relies on.

Grids. Angle sources write the transmit grids (metal-path grid for angles 0 to
7 with refraction, interface grid for 8 to 10 in water only). Element sources
write the refracted half (refracted march) or the water-only half (water-only
march) of the receive grid of partition ``e >> 2``, field ``e & 3``. A grid
write changes one 16-bit field through the bit mask.

Lanes. The marcher has ``RAY_LANES`` lanes (4, within the accepted 4 to 6).
Sources are dealt to lanes in order, the next source to the first free lane:
the refracted march has 24 sources (angles 0 to 7, then elements 0 to 15), the
water-only march 19 (angles 8 to 10, then elements 0 to 15). Each lane does its
own water march, one step a cycle and at most 64 steps a ray, and its own
deposition, in which it steps the previous and the current ray down the node
rows by their per-row increments (X by ``4 * tan`` and T by ``16 * dtm``, both
exact, since ``dz`` advances by 1,024). One refraction unit serves every lane:
it refines the crossing, refracts, and returns each ray's point at its first
node row with its increments, taking one ray every 16 cycles (18 for a
plane-wave ray, which also needs its start time) on one time-shared multiplier.
The refraction unit so sets a floor of 25,600 cycles for the refracted march
(512 plane-wave rays at 18 cycles and 1,024 element rays at 16), whatever the
number of water steps. A plane-wave ray lengthens each of the two beats in
which it sits in the unit's first two stages, so the floor can rise by up to
1,024 cycles when lanes on angle and element sources take turns. A lane holds
up to two rays in the refraction unit or in its queue of records. While it
deposits a pair, one of them is the look-ahead ray at the head of its queue,
so the unit serves the other lanes while one lane deposits a pair that
brackets many nodes. The two lanes of a pair share one node interpolator,
which can start a node every four cycles. The march measures 28,140 cycles at
four lanes when every ray needs 64 water steps, 30,637 on a steep profile and
35,857 on the slowest profile found by search, where most rays of a wide
receive fan lie beyond the critical angle. That figure is the worst found by search over
profiles, fans, steering and speeds, not a derived bound, and the true maximum
is not known. The turnaround is the march and 2,252 cycles for the tracker and
the drains (measured alike in three frames), so a march of up to 37,748
cycles meets it. The marcher signals done only after the last node write of
every lane. Writes from several lanes to one memory are arbitrated, and the
order of service of the refraction unit and of the writes never changes a
result, since every node is written once by one source.

Configuration
-------------

The register port writes shadow registers in the core domain. At the start of
each frame the sequencer copies them into the working registers and sends the
element weights and the aperture to the partitions over their configuration
buses. A ``TABLE_DATA_HI`` write, which stores a ray table word, is accepted
only while no frame runs (``STATUS.busy`` clear); at other times it is ignored
and sets ``STATUS.table_reject``. ``TABLE_ADDR`` and ``TABLE_DATA_LO`` are
written at any time. The table is copied into the memory word by word at
once. So a frame always works on one consistent configuration, and a rebuild of
the water-only grids never falls inside a frame.

Clocks
------

================ =========== ========= ============= ============================
clock            port        period    setup uncert. domain
================ =========== ========= ============= ============================
``clk_core``     east edge   8.333 ns  0.25 ns       all units but the two below
``clk_sample``   west edge   25 ns     0.75 ns       sample capture
``clk_reg``      north edge  40 ns     1.0 ns        register port front end
================ =========== ========= ============= ============================

The three clocks are asynchronous to one another. Hold uncertainty is 0.05 ns.
In scan shift all three run at 50 ns (20 MHz). Crossings are held words with a
synchronized toggle (sample to core, register port to core and back) and
synchronized levels (capture arming); each is bounded by a maximum delay of
8 ns without clock latency and has no hold check.

Every SRAM output goes into a register with no logic between, since a read
takes 6.45 ns of the 8.33 ns period at the slow corner (7.2 ns with the
end-of-life derate). Every SRAM input comes from a register, at most through
the selection of the memory's master.

Resets
------

``rst_core_n``, ``rst_sample_n`` and ``rst_reg_n`` assert asynchronously and are
released through a two-stage synchronizer in each level for its own domain. In
test mode the synchronizers are bypassed. Each end of a crossing is also
cleared by the other domain's reset, synchronized into its own clock, so that a
transfer never survives on one side only. The effect of each reset alone and
its minimum length are in the interface document.

Modes
-----

========== ================= ====================================================
mode       clocks            settings
========== ================= ====================================================
func       as above          5% OCV derate, early and late, on cells and nets
eol        as above          func, with the late cell derate raised to 1.12 on
                             every cell and macro at the slow corner, and on
                             clock-path cells at the fast corner (long-life
                             grade: 5% OCV plus 7% ageing)
shift      all three 50 ns   scan_en = 1, test_mode = 1
========== ================= ====================================================

The long-life grade also sets a maximum transition of 1.0 ns on data nets and
0.5 ns on clock nets in every mode, and routes the clock trunks on Metal4 and
Metal5 at double width and spacing.

In ``func`` and ``eol`` the scan enable is held at 0, so a scan flop loads
its data input and the scan data input captures nothing. The top's
constraints therefore cut hold from registers to its flops' scan data pins
in those modes, and the hops along its chains are timed for hold in
``shift``. The scan inputs keep their hold check in every mode.

Scan is full scan with multiplexed scan flops. Clock gates are the kit's
integrated gate with a test enable, driven by ``scan_en`` or ``test_mode``. Each
partition has two chains and the top four of its own; the top's chains 0 to 7
run through the partitions, two each. A chain changes clock domain only through
a lockup latch, and no chain ends on the first stage of a synchronizer.
