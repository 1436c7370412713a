Ray-marcher lanes and the cell count
====================================

The requirements ask for about 68,000 placed instances and let the number of
ray-marcher lanes (``RAY_LANES``) be set between 4 and 6 to bring the design
nearest that count. We counted cells at the first synthesis and placement of
each level, shrank the ray marcher once, and counted again on the routed
databases.

First count
-----------

The first full-size synthesis (RTL of commit bf571e3) gave the partition
9,917 cells and the top's own logic 68,114, of which the four ray-marcher
lanes took about 41,000: each lane carried its own refraction arithmetic (a
21 by 18 multiplier, a square root and a reciprocal) and a store of the
previous ray's 16 node-row points. Placed, the design came to about 124,000
instances, and the top's own logic was over the specification's limit of
48,000 synthesized cells (1.5 times its planned 32,000).

Change
------

The lanes now share one refraction unit, which takes one ray every 16 cycles
on one time-shared multiplier, and each lane steps the previous and the
current ray's records down the node rows with adders instead of storing their
points. Two lanes share one node interpolator. The function is unchanged bit
for bit (the ray marcher's unit bench and every run of the top-level
testbench compare against the reference model). When this change landed
(record of commit a709214) the refracted march took about 28,500 cycles at
four lanes where every ray needs 64 water steps, and the workload's
turnaround was 34,350 cycles against 40,000.

============================ ============ ============ ============
ray marcher, quick synthesis 4 lanes      5 lanes      6 lanes
============================ ============ ============ ============
before the change            48,014       not built    not built
after the change             22,290       27,764       30,775
============================ ============ ============ ============

Record queue
------------

A searched profile later marched in 37,365 cycles on this schedule, close to
the 40,000 cycle turnaround. A record queue of two entries a lane (ce8653f)
and a node interpolator that overlaps each node's first divide step with the
last step of the node before (a7d2b4d) brought the slowest march found to
35,011 cycles (``shelf_refracted`` in the ray unit bench). On commit 046d7f5
the top's ``design,bench`` run under the sign-off command gives a workload
turnaround of 31,718 cycles and 35,672 on the ``long_march`` case. The ray
unit bench gives 27,355 cycles on the deep profile, 30,045 on the steep one
and 34,262 on ``wide_fan_refracted``. The queue adds cells to every lane, and
the quick synthesis of five and six lanes was not repeated after it.

Count now
---------

.. counts from python3 flow/cell_counts.py (make runs) on the final layouts of commit 0102421

============== ============ ====================== ======
level          synthesized  routed, fill excluded  copies
============== ============ ====================== ======
beam_partition 10,042       14,698                 4
imaging_engine 40,364       64,390                 1
all levels                  123,182 and 18 SRAMs
============== ============ ====================== ======

The routed counts are read from the final DEF of each level, without fill
and decap cells and macros, and with the tree, repair, hold and antenna
cells. The ray marcher takes 24,545 of the top's synthesized cells. Before
the record queue every added lane put about 5,500 synthesized cells on the
top, so four lanes, the least the requirements accept, give the count nearest
68,000, and ``RAY_LANES`` stays at 4.

The design is about 81% above the requirements' count. The gap is in the
top's own logic (64,390 routed against about 16,000 planned): the ray
marcher's exact arithmetic at the specification's widths (positions of 26
bits, times of 30 bits, 28-bit divisions), and the repeaters and hold cells
that the routed top needed across its 2.9 mm die (the top's cells grow by
60% from synthesis to the routed database, the partition's by 46%).
Nothing was padded or cut to move the count.
