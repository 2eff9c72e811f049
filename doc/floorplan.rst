Floorplan
=========

The floorplan fixes the sites of every camera's block RAMs and multipliers
before placement, and leaves the logic cells to the placer. The sites are
given by ``flow/place_blocks.py``, which nextpnr-ecp5 runs with
``--pre-place``. The placer then draws each camera's logic towards its own
block RAMs and multipliers, so each camera takes one quarter of the device.

The LFE5U-85F has its block RAMs in four rows of 52 sites (tile rows 22, 46,
70 and 82) and its multipliers in three rows of 52 sites (tile rows 10, 34
and 58). Tile columns run from 0 at the left edge to 126 at the right, and
tile rows from 0 at the top to 95 at the bottom.

Quarters
--------

The cameras of web A (0 and 1) have their links in bank 7 on the left edge,
those of web B (2 and 3) in bank 2 on the right edge. Each camera takes the
half row on its own side.

====== ====== ================== ================ ================= ===================
Camera Side   Front RAM row      Labeler RAM row  Shading MULT row  Labeler MULT row
====== ====== ================== ================ ================= ===================
1      left   22                 46               10                34
0      left   70                 82               58                58
3      right  22                 46               10                34
2      right  70                 82               58                58
====== ====== ================== ================ ================= ===================

The front RAM row holds, from the device edge inwards, the link's line buffer
(2), the shading table (8), the hue table of the spot plane (1), the
segmentation skid buffers of planes 0 to 3 (8), the run FIFO (2) and the
matcher's mark store, job table and result buffer (5), all 26 sites of the
half row. The skid buffer of plane 4 is in LUT RAM. The labeler RAM row holds
the labeler's 21 block RAMs, one more than in release 1.0 for the line store
of the fifth plane. The shading row holds the
24 shading multipliers in two groups of 12, pixel 0 of the pair nearest the
edge, each group with its three gain products first. The labeler's two
multipliers go to the labeler multiplier row, on the camera's side.

Shared units
------------

The two block RAMs of each capture write FIFO take the innermost free sites
of row 46 on their camera's side, four on each side of the middle. Their read
data leave the RAM unregistered on a ``sys_clk`` path into the capture
logic, and a FIFO RAM that the placer put on row 82 missed ``sys_clk``.
The capture reader's buffer and the request parser's operation RAM are also
read unregistered on ``sys_clk`` paths, and take the one free site of row 46
left on each side next to the FIFOs, the buffer on the left and the operation
RAM on the right. Capture's two multipliers take the free sites of
multiplier row 34 nearest the middle. The other RAMs of the Ethernet
subsystem (3, each read through its output register or written from
``rgmii_rxc``) and the flash engine (1) are not given sites, and take 4 of the
10 sites left on row 82. In the spot build of 8da5bee, without these sites,
the placer put the buffer and the operation RAM on row 82 and the settings
multiplier 25 tiles from its registers, and seeds 1, 3 and 4 missed
``sys_clk`` on them (``runs/release-1.1.md``).

The logic of the shared units lies between the four quarters, next to the
SDRAM banks 0 and 1 along the top edge and the RGMII bank 6 on the left edge.
The fill engine of the spot plane, which feeds the hue tables of all four
cameras, is left to the placer. In seed 1 of 8da5bee its divider stages lay
from row 7 to row 77. Held in a region of 12 x 12 tiles at the middle of the
device, it kept every seed of the heap placer in its first strict
legalisation for over half an hour, against about 5 minutes without the
region, so the region was taken out again.

Camera links and pins
---------------------

Camera 0's link pins are in bank 7 on tile rows 26 to 44 and camera 1's on
rows 14 to 26 (cameras 2 and 3 the same rows on the right edge), but the
front RAM row of cameras 0 and 2, with the link line buffer at its outer
end, is row 70. In the sixth release 1.1 run both cam_clk 0 misses were
nets of camera 0's link that crossed that span; in the seventh (release
1.1) camera 0 met on all four seeds. The quarters are not changed. A
register stage between the deframer and the line buffer, with the header
slot loaded from a flip-flop (1abc997), was placed in the eighth run
together with the flip-flop moves below and taken out again after that run
did worse on cam_clk (``runs/release-1.1.md``, Eighth run).

Before routing
--------------

``flow/fix_far_flops.py`` is a ``--pre-route`` script that the flow does
not run. It looks for flip-flops fed through the slice's M input whose
drivers the placer left 16 tiles or more away, and moves each to a free
flip-flop of a nearby slice whose other flip-flop has the same clock,
enable and set/reset, when that halves the largest distance to its drivers
and its loads in its own clock domain. Flip-flops fed through DI, the LUT
output of their own slice, stay: moving them left arcs unroutable in trial
routes. Reset and enable copies, I/O registers and the first registers of
crossings stay too. It was run in the eighth release run only.

Effect
------

Without fixed sites the placers legalised the block RAMs wherever a site was
free, with 194 of the 208 in use. Camera 3's labeler RAMs then lay from
column 10 to column 120, and each camera's shading multipliers spread over
55 columns and two rows. The run records in ``runs/`` give the wirelength
and routing figures before and after.

Spot build placement
--------------------

.. image:: ../runs/release-1.1-run7-placement-seed1.png

Seed 1 of the seventh release 1.1 run (``runs/release-1.1.md``, commit
e119530), the committed seed of the released 1.1 image, which met every
clock, with the block RAM and multiplier sites above, in the colours given
below, the fill engine in grey with the other small units; 81% of the logic
cells are in use against 78% in release 1.0. Seed 4 of the same run also
met every clock. The fourth run's seed 1 (e2a7c03) is
``runs/release-1.1-run4-placement-seed1.png`` and the first run's seed 2
(8da5bee, before the sites) ``runs/release-1.1-run1-placement-seed2.png``.

Release 1.0 placement
---------------------

.. image:: ../runs/release-1.0-run5-placement-seed1.png

Seed 1 of the release 1.0 run (``runs/release-1.0.md``, Fifth run, commit
17cbaa0), the committed seed of the released image, which met every clock,
drawn by ``scripts/placement_png.py`` from its routed netlist in the colours
given below.

Earlier placements
------------------

.. image:: ../runs/release-1.0-placement-seed1.png

Seed 1 of the first release 1.0 run (``runs/release-1.0.md``, commit 99a9899),
the committed seed, which met every clock, drawn by ``scripts/placement_png.py``
from its routed netlist with one square per logic tile. The camera links are blue, shading green, segmentation yellow,
the labelers red, the matchers purple, capture brown, Ethernet orange, the
flash engine pink and the encoder unit cyan. Capture lies in the middle of
the device between the four quarters, with Ethernet to its upper left and the
matchers in the middle columns at the top and bottom edges.

.. image:: ../runs/release-1.0-run4-placement-seed1.png

Seed 1 of the fourth release 1.0 run (commit 035ffb6), in
the same colours. It missed cam_clk of camera 2: that camera's receiver
spreads from column 74 to 124 and from row 28 to row 88 (5th to 95th
percentile of its cells), and its worst path runs between three of them far
apart (``runs/release-1.0.md``, Fourth run).
