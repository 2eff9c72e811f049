Register mark controller specification
======================================

The controller measures the register of up to four inks on two webs of a
web-offset press. Each web has a line-scan camera on each side. Every camera
has its own pipeline from its link pins to its matcher, and the four pipelines
meet only at the Ethernet transmitter and the register bus. The device is an
LFE5U-85F-8BG756.

This document fixes the data formats between units and the arithmetic of every
unit. The reference model (``model/``) and the RTL (``rtl/``) implement exactly
these rules, and the testbench compares them bit for bit at every unit
boundary. Where a rule leaves an order or a timing free, it says so.

Conventions
-----------

Pixel x runs from 0 to 1023 across the strip. Line y is the web line number,
16 bits, and wraps. Every difference of line numbers is taken modulo 2^16 and
read as a signed 16-bit value. Coordinates with 8 fraction bits are called Q8.
``floor`` is rounding toward minus infinity, and a right shift of a signed
value is arithmetic. Multi-byte fields of datagrams are big-endian.

Inks are numbered by plane.

===== ======= ===================================
Plane Ink     Source
===== ======= ===================================
0     cyan    separation row 0, after under-color removal
1     magenta separation row 1, after under-color removal
2     yellow  separation row 2, after under-color removal
3     black   minimum of the three densities
4     spot    chroma of the shaded pixel inside the hue window (Spot plane)
===== ======= ===================================

The plane field is 3 bits wide in every record.

Camera link
-----------

Each camera drives eight data lanes and a forwarded clock at 560 Mb/s per lane
with a 280 MHz DDR clock centered in the data eye. Lane k carries bit k of each
byte, so one unit interval (UI) carries one byte. The receiver assembles four
consecutive bytes into one 32-bit link word, the first byte in time in bits
[7:0].

Idle words alternate between two values, A first after every line.

====== ============ ============================
Word   Value        Pattern on every lane (UI 0 to 3)
====== ============ ============================
IDLE_A 0x000000FF   1 0 0 0
IDLE_B 0xFF00FFFF   1 1 0 1
====== ============ ============================

The eight-UI lane sequence 1000 1101 has a transition after every one of the
four UI positions of a word, and none of its six other four-UI windows equals
either idle pattern. A lane that shows 1000 and 1101 on alternate words is
therefore aligned to the word boundary, and a lane that shows 1101 where the
others show 1000 lags or leads them by exactly one word.

A line is sent as 771 consecutive words.

======= =========== =========================================================
Word    Name        Contents
======= =========== =========================================================
0       SOL         0x1ACFFC1D
1       HEADER      [15:0] camera line number, [17:16] camera number,
                    [23:18] zero, [31:24] camera flags
2..769  PIXEL       bytes R0 G0 B0 R1 G1 B1 ... B1023, four bytes a word,
                    byte 4j of the line in bits [7:0] of word j
770     CRC         CRC-32 of the header and pixel words
======= =========== =========================================================

The CRC is the IEEE 802.3 CRC-32 (reflected, polynomial 0x04C11DB7, initial
value 0xFFFFFFFF, final inversion) over the 3,076 bytes of the header and
pixel words in time order. The CRC word holds the result with its least
significant byte first in time, which is the value that Python's
``zlib.crc32`` returns.

The camera sends idle words whenever it is not sending a line. A line starts
only on an even idle count, after at least four idle words. The receiver looks
for SOL only after idle words, so pixel data that happens to equal SOL is
harmless. A SOL is taken only after four consecutive idle words, the last of
them IDLE_B, so a line whose last four idle words hold a corrupted word is lost
and is not counted as a CRC error.

Receiver lock. Each lane's DELAYF is trained on idle words and each lane is
slipped to the word boundary. Once locked, the receiver checks the idle
pattern on every idle word. It declares a loss when no correctly aligned idle
word has been seen for 1,024 ``cam_clk`` cycles, which is longer than a line,
or after 8 consecutive lines with a CRC failure. The relock sequencer in
``pix_clk`` also declares a loss when the ``cam_clk`` activity toggle stops.
After a loss the camera's domain is reset, its clocks are restarted and the
lanes are trained again.

Relock. After a loss the relock sequencer restarts the camera's clocks and the
receiver trains again. Which lines the camera loses follows from the word
stream alone, counted in ``cam_clk`` cycles of one word each. An idle word is
counted when the word two before it is the same idle word, so the first two
idle words after a line are not counted. Training runs these steps from the
cycle in which the receiver leaves reset:

1. Load the delays, 8 cycles.
2. For each of the 128 taps in turn, settle for 8 cycles, then dwell until 2
   cycles after every lane has seen 64 consecutive counted idle words within
   the dwell, or for 1,024 cycles, then step the tap in 3 cycles.
3. Find and set the tap of every lane, 2,321 cycles. A lane that passed on
   fewer than 16 consecutive taps sends the training back to step 1.
4. Take the slip from 64 consecutive counted idle words, 1 cycle after the
   last of them. Without such a run within 2,048 cycles the training starts
   again at step 1.

The first line whose SOL follows step 4 is the deskew line. The receiver is
aligned once 16 alternating idle words follow it, and otherwise measures the
next line again. The deskew line and the next two lines are not passed on, and
the third line after it is the first line passed on (see Line numbering). A line that starts while the receiver trains
is lost.

The receiver leaves reset 96 ``pix_clk`` cycles after the sequencer restarts
the clocks. After a domain reset write the sequencer restarts at the write,
and after a slip when the deframer finds no correctly aligned idle word for
1,024 cycles. While a cable is out, the sequencer restarts the clocks in a loop
of 161 ``pix_clk`` cycles: 16 with the edge clock stopped, 16 to release the
divider, 64 with the clock started and the camera domain held in reset, and
65 waiting for clock activity. When the clock comes back in the first 96 cycles
of the loop, the domain is reset and training starts at the end of them. When
it comes back in the last 65, the camera domain is not reset. The receiver
keeps the training of the lost connection, and the sequencer, which sees it
still aligned, goes on as if it were locked. If that training still fits the
link, lines are committed from the first SOL after the return. If it does not,
the deframer declares a loss at most 1,024 cycles after the last correctly
aligned idle word, and training starts 96 ``pix_clk`` cycles later.

The phase of the loop at the return is set by the ``pix_clk`` cycles since the
loss and is not part of the rule. The latest start of training is therefore
1,024 words and 96 ``pix_clk`` cycles after the clock is back, and the first
line passed on after a replug is at the latest the one that training from
that start gives. It can be any earlier line from the third line after the
return.

Line buffer
-----------

The deframer writes the 768 pixel words of each line into a line buffer of
1,024 words in two EBR, even word addresses in one and odd in the other.
The k-th committed line starts at word ``(768 * k) mod 1024``. A line is
committed when its CRC matches, and its header is then stored in the header
slot before the committed-line count steps. A line
whose CRC fails, that is cut short by a SOL or idle word, or that would
overwrite words not yet read, is discarded and the write pointer returns to
the start of the line. The committed-line count and the lines-read count cross
between ``cam_clk[i]`` and ``pix_clk`` as 4-bit Gray counts that step by one.
A new line is written from its SOL, and it is kept only if the reader has
taken every committed line by its word 128; otherwise it is discarded there.
At most one committed line therefore waits at a time, and one header slot is
enough. The 128 words leave room for the lines-read count to return from
``pix_clk`` after a line that starts only a few idle words after the CRC word
of the line before, and the line's first 256 words land on words that the
reader has already taken. The reader copies the header when it takes the line. The reader never
pauses and reads 150 Mwords/s against the writer's
140 Mwords/s, so a line being written never reaches a word that has not been
read.

Line numbering
--------------

The line sequencer in ``pix_clk`` gives each committed line its web line
number ``y = camera line number + offset`` (modulo 2^16).

The sequencer starts unlocked. It learns the offset from three committed lines
with consecutive camera numbers n, n + 1, n + 2. The offset is the web trigger
count sampled when the third of them is taken from the buffer, minus 1, minus
(n + 2). The rule assumes that a camera delivers each line before the trigger
after the one that exposed it. The receiver measures the word skew between lanes on the first line after
training, where every lane leaves the idle pattern at the same word, and does
not commit that line. Idle words alone cannot tell a lane one word early from
one a word late, because the idle pattern repeats every two words. Of the
learning lines that follow, the first two are discarded, and the third line and
every later line are passed on. Lines are not passed on while unlocked.

Once locked, the sequencer expects camera number ``last + 1``. With
``d = (number - last - 1) mod 2^16``:

========== ============================================================
d          Action
========== ============================================================
0          line passed on
1          line passed on with the gap flag (one line missing)
2 to 15    line passed on with the long-gap flag
otherwise  line discarded and counted as a mismatch
========== ============================================================

A camera number that is not consecutive restarts the three-line learning
count. A line discarded as a mismatch does not change the last number.

Sixteen consecutive mismatches are a loss of lock, and so is any loss reported
by the receiver. After a loss the sequencer is unlocked and learns a new offset.

Pixel path
----------

The pixel path takes two pixels per ``pix_clk`` cycle, x = 2m and 2m + 1.

Shading for channel c of pixel x, with ``dark`` 8-bit unsigned and ``gain``
16-bit unsigned with 12 fraction bits (4096 is unity)::

    d = max(raw - dark[x][c], 0)
    s = min((d * gain[x][c] + 2048) >> 12, 255)

Ink separation works on the complements ``i0 = 255 - s_R``, ``i1 = 255 - s_G``,
``i2 = 255 - s_B``, with a matrix M of 16-bit signed entries with 12 fraction
bits::

    D_r = clamp((M[r][0]*i0 + M[r][1]*i1 + M[r][2]*i2 + 2048) >> 12, 0, 255)
    K   = min(D_0, D_1, D_2)
    P_r = D_r - K            for r = 0, 1, 2
    P_3 = K

P_0 to P_3 are the 8-bit ink values of the four planes. That takes three
shading and nine separation multipliers per pixel, 24 per camera. The reset
value of M is the identity (4096 on the diagonal), of dark 0 and of gain 4096.

The ink bus carries the five planes of both pixels, 80 bits a cycle. Pixel
2m + h occupies bits ``[40h + 39 : 40h]``, with plane p in ``[40h + 8p + 7 :
40h + 8p]``. The line number and the line flags (gap, long gap, plane change)
travel beside it and hold for the whole line.

Spot plane
----------

Plane 4 carries one spot ink a camera, selected by a window of hue and chroma.
It is formed from the shaded values ``s_R``, ``s_G`` and ``s_B`` of the pixel,
before the complement, and the process planes P_0 to P_3 do not depend on it.

Hue table. Each camera has a table of 16,384 one-bit entries. The entry of a
pixel is at index ``128 * (u mod 128) + (v mod 128)`` with::

    u = (s_R - s_G) >> 2        -64 to 63
    v = (s_G - s_B) >> 2        -64 to 63

Spot value. The plane is in effect for a line or not at all (Switching). On a
line where it is in effect::

    P_4 = max(s_R, s_G, s_B) - min(s_R, s_G, s_B)   when the entry is 1
    P_4 = 0                                          when the entry is 0

and on every other line P_4 is 0. Segmentation treats P_4 like the other
planes, with threshold T_4 and weight ``P_4 - T_4``.

Window. Hue is the hexcone hue in 1/1,536 of a turn, six sectors of 256 with
red at 0, yellow at 256, green at 512, cyan at 768, blue at 1,024 and magenta
at 1,280. The window is given by hue start H_s and hue end H_e (0 to 1,535)
and the chroma floor F (0 to 255). A hue h lies in the window when
``H_s <= h <= H_e`` for ``H_s <= H_e``, and when ``h >= H_s`` or ``h <= H_e``
for ``H_s > H_e``, which wraps through red.

Fill. Each entry is computed at the centre of its cell, in half steps of the
shaded scale, from the values::

    R = 8u + 3        G = 0        B = -(8v + 3)

R - G and G - B are odd and R - B = 8(u + v) + 6 is not zero, so no two of
them are equal. With ``C = max - min`` (twice the chroma at the centre),
the sector k and the step t are:

========== == ==========
Order      k  t
========== == ==========
R > G > B  0  G - B
G > R > B  1  G - R
G > B > R  2  B - R
B > G > R  3  B - G
B > R > G  4  R - G
R > B > G  5  R - B
========== == ==========

Then t < C and::

    h     = 256 k + floor(256 t / C)                      0 to 1,535
    entry = 1 when C >= 2 F and h lies in the window, else 0

The quotient is formed by a shift-and-subtract divider, eight quotient bits,
with no multiplier. One fill engine serves the four cameras. It steps through
the indices 0 to 16,383, one a ``pix_clk`` cycle and wrapping, and gives h and
C of each index. A camera's fill writes 16,384 consecutive entries of that
stream through its table's second port, one a cycle, starting with whichever
index the stream has reached. Consecutive indices cover every entry exactly
once, so the table holds the entries above when the fill ends, although the
order of the writes differs from one fill to the next. A fill starts when a
window register is written with the plane disabled, and after every
``pix_clk`` reset with the reset window. A window write accepted while a fill
runs restarts it with a new count of 16,384 writes. The fill never starts
while the plane is in effect for the line being classified. It then waits for
that line's last pixel pair. Busy is shown from the write until the last
entry has been written, which is 16,396 cycles after the write, or after that
line's last pair when the fill waits for it.

Switching. The enable register is taken when the first pixel pair of a line
reaches the classifier, and that value holds for the whole line. A line on
which the plane is in effect and the line before it (the last line seen by the
pixel path since its reset, where a reset counts as a line with the plane not
in effect) differ is a plane-change line. Its end-of-line record has the plane
change flag, and every plane-4 component live at its end is flagged (Labeler).
A plane switched on is thus first seen on a plane-change line, and a plane
switched off is absent from its plane-change line onward. A spot mark cut by
either is reported with the flag, never as a good result. Enabling the plane
while the fill is busy is refused (``registers.rst``, block 2).

Segmentation
------------

Plane p has an 8-bit threshold T_p. A pixel is on when ``P_p > T_p``, and its
weight is ``w = P_p - T_p``, from 1 to 255. A run is a maximal sequence of on
pixels of one plane in one line, from x = start to x = end. Its weight sum and
its moment about ``x = end + 1`` are::

    W = sum(w[x])                       18 bits, at most 261,120
    S = sum(w[x] * (end + 1 - x))       27 bits, at most 133,824,000

S is formed as a running double sum (A += w, S += A), so segmentation needs no
multiplier. The labeler recovers the moment about x = 0 as
``(end + 1) * W - S``.

Records in the run FIFO are 72 bits wide.

============= ========= =======================================================
Record        [71:70]   Fields
============= ========= =======================================================
run           00        [67:65] plane, [64:55] start, [54:45] end,
                        [44:27] W, [26:0] S
start-of-line 01        [15:0] y, [16] gap, [17] long gap
end-of-line   10        [15:0] y, [16] runs dropped, [17] plane change
============= ========= =======================================================

Unused bits are zero. Every line gives one start-of-line record, its runs and
one end-of-line record, in that order. The order of runs within a line is
free, and the testbench compares each line's runs as a set.

A plane can end at most one run per cycle, so up to five runs end in one
cycle. Each plane has a 32-run skid buffer. The buffers feed one run per cycle
into the run FIFO (512 records), taking the planes with runs waiting in turn,
so every such plane is served at least once in five runs. A run that finds
its skid buffer or the FIFO full is dropped, and the line's end-of-line record
has the runs-dropped flag. Start-of-line and end-of-line records are never
dropped: the writer holds a place in the FIFO for them.

Up to four lines can wait in segmentation for the FIFO. A line that starts
while four are waiting is lost whole, its line records included. The next
line taken has the long-gap flag in its start-of-line record and the
runs-dropped flag in its end-of-line record. It also has the plane change
flag when a line lost since the last line taken had it, so that plane-4
objects cut by the change are still flagged.

Labeler
-------

The labeler takes one record per ``obj_clk`` cycle. Each camera has 512
labels shared by its planes.

Connection. A run of line y joins every run of the previous received line of
the same plane whose x range overlaps it or touches it diagonally, that is
``start <= prev.end + 1`` and ``prev.start <= end + 1`` (8-connectivity).
A run that joins no run gets a new label. A run that joins runs of two or more
components merges them, and the surviving root is the label with the earliest
first line, then the lower label number. The component's moments are the sums
over its runs and do not depend on which root survives.

Moments of a label are taken about x = 0 and about its origin line
``origin = first line with its low 12 bits cleared``::

    W  = sum over runs of W_run                          30 bits
    Mx = sum over runs of (end + 1) * W_run - S_run     40 bits
    My = sum over runs of ((y - origin) mod 2^16) * W_run    43 bits
    N  = number of on pixels                             22 bits

When components with origins a and b merge, with a the root's origin,
``My_a += My_b + (((b - a) mod 2^16) << 12 >> 12) * W_b``. The height limit
below keeps ``b - a`` to 0 or 4096, so the term is a shift and an add.

The record also holds the bounding box (xmin, xmax, first line, last line),
the plane and the flags.

Completion. At the end-of-line record of line y, every component that has a run
on the previous received line and none on line y is complete. A component
whose height ``y - first + 1`` has reached 4,095 lines at the end of line y is
emitted with the truncated flag, and its record restarts empty with first line
y + 1 and the continued flag, so that a web edge or streak never holds labels
for long.

Freeing. A completed root is freed at the end of the line that completes it.
A label absorbed in a merge during line y is freed at the end of line y + 1,
when no stored run can name it any more. The free-label count therefore returns
to 512 after two lines without runs.

Exhaustion. A run that needs a new label when none is free is dropped, and its
line counts as a line with dropped runs.

Flags of an object, in the object record:

==== ========= ================================================================
Bit  Name      Set when
==== ========= ================================================================
0    dropped   the component was live at the end of a line with dropped runs,
               or was born on the line after one
1    gap       the component has a run on the line before a gap or on the line
               after it
2    truncated emitted at the height limit
3    continued the record restarted after a truncation
==== ========= ================================================================

The object record carries one more flag of its own, plane change, set on a
plane-4 component that was live at the end of a plane-change line (Spot
plane), which includes one that completes at it and one born on it. The
matcher treats it like the four flags above.

Gaps. After a start-of-line record with the gap flag, runs join the previous
received line, which bridges one missing line. After one with the long-gap
flag, the runs of the new line join nothing, and every component of the
previous received line completes at the end of the new line.

Objects smaller than the minimum pixel count (register, reset 4) are freed
without division and counted. A new label is a free label. A line keeps at
most 511 runs of one plane and 20 blocks of 64 runs over all planes, and a run
beyond either is dropped and its line counts as a line with dropped runs.
When labels run out, runs are dropped in the order in which they arrive. The
gap flag is also set across a long gap. A component that completes at the end
of a line with dropped runs counts as live at that line. Completion is decided
before the height limit, and a record restarted at the height limit carries
only the continued flag.

The divider forms the centroids::

    cx = floor((Mx * 256 + floor(W / 2)) / W)                      18 bits, Q8
    cy = (origin * 256 + floor((My * 256 + floor(W / 2)) / W)) mod 2^24   Q8

Completed objects wait for the divider in a queue of 16 entries, line ticks
included, and the divider holds the object that it works on. When the queue is
empty as the first object of an end of line reaches it, at least 16 objects
of that end of line are divided, and 17 when the divider is idle as well. An
object that finds the queue full while the divider divides is dropped and
counted (block 3, 0x006). One that finds it full while the divider waits for
the matcher waits in turn, and a line tick is never dropped. A job that puts
more marks than this on one line can therefore lose marks.

Object records go to the matcher in the order of completion. The order of the
objects completed at one end of line is free, and the testbench compares them
as a set. After the last object completed at the end of line y comes a line
tick for y.

Object record, 160 bits:

=========== =============================================
Bits        Field
=========== =============================================
[159:157]   plane
[156:133]   cy, Q8, modulo 2^24
[132:115]   cx, Q8
[114:85]    W
[84:63]     N
[62:53]     xmin
[52:43]     xmax
[42:27]     first line
[26:15]     height (last - first + 1)
[14:11]     flags
[10]        plane change
[9:0]       zero
=========== =============================================

A line tick is a record with plane 7, cy holding ``y << 8`` and every other
field zero.

Matcher
-------

Each camera has a job table of up to 32 expected marks, entry 0 being the lead
mark. An entry holds the plane (0 to 4, 4 for the spot ink), the type (0 line, 1 wedge), the nominal offset
from the lead mark (dy lines, dx pixels, both signed 16-bit), the gate
half-sizes (gy lines, gx pixels, unsigned 12-bit) and the extent below the
centroid (e lines, unsigned 8-bit). An object is of type line when its height
is at most the line-type height register (reset 6), and wedge otherwise.
Every non-lead entry must have ``dy - gy`` greater than the lead's extent e.

An object is a candidate for a pending mark when its plane and type match,
``|cy - 256*py| <= 256*gy`` and ``|cx - 256*px| <= 256*gx``, where (py, px) is
the mark's predicted position in whole lines and pixels. Its distance is
``|cy - 256*py| + |cx - 256*px|`` in Q8. The nearest candidate wins, and the
earlier one on a tie. A mark with more than one candidate is flagged.

A pending mark resolves at the line tick for y when
``y - py > gy + e + 2``, or when 0.9 ms (67,500 ``obj_clk`` cycles) have passed
since its first candidate. It is then matched to its best candidate, or
missing.

Acquisition. With no lock, the first object of the lead plane and type is taken
as the lead. The other marks are predicted at the lead position plus their
nominal offsets. When every mark is resolved the repeat closes. If at least the
acquisition-minimum (register, reset all marks) are matched, the matcher is
tracking, and otherwise it searches again.

Tracking. Each mark of repeat n + 1 is predicted at its measured position in
repeat n, or at its predicted position if it was missing, plus the repeat
length R lines (register) in y. The lead mark is itself a gated mark. Objects
outside every gate are ignored. While a repeat is open, in acquisition and in
tracking, an object that is a candidate of no pending mark is counted
(block 4, 0x009). Objects seen while the matcher searches for a lead, and the
lead itself, are not counted. A repeat with fewer than the
tracking-minimum (register, reset half the marks) matched drops back to
acquisition. A change of the mark count keeps tracking. With a smaller count
the marks beyond it are no longer tracked, and a mark added by a larger count
is predicted at the lead of the repeat just closed, plus its job table offsets
and R.

An object is offered to every pending mark on its own, except the object taken
as the lead in acquisition, which is offered to no other mark. The lead entry's
offsets are zero. Differences of Q8 positions are taken modulo 2^24 and read as
signed values.

The predicted position of a measured mark is ``py = (cy + 128) >> 8`` and
``px = (cx + 128) >> 8``. The repeat number of a result is the count of repeats closed before it, so the
first result has repeat number 0. Status bit 0 of a result is the tracking state
after the repeat closes, and bit 1 is set on the repeat on which acquisition
succeeded. A repeat that fails acquisition still sends its result. The tracking
minimum of half the marks rounds up.

Result. For matched mark i, with its measured cy, cx and the matched lead::

    ey_i = cy_i - cy_lead - 256*dy_i
    ex_i = cx_i - cx_lead - 256*dx_i

For each plane p with n_p matched marks, ``mean_p = floor((2*sum + n_p) /
(2*n_p))`` of each of ey and ex, and the error reported for p is
``mean_p - mean_ref``, where ref is the reference plane (register, reset 3).
A plane with no matched mark reports zero with the missing flag. With no
matched mark on the reference plane, or a reference plane register of 5 to 7,
mean_ref is taken as zero and status bit 4 is set. When the lead
mark is missing, its predicted position times 256 stands in for
(cy_lead, cx_lead). It cancels in the difference to the reference plane.

Result datagram
---------------

One UDP datagram per camera per closed repeat, 80 bytes of payload.

====== ====== ==================================================================
Offset Size   Field
====== ====== ==================================================================
0      2      magic 0x524D
2      1      version 1
3      1      type 0x10
4      1      camera
5      1      status: [0] tracking, [1] acquired on this repeat, [2] camera
              lost (held result), [3] a flagged object was used,
              [4] reference plane missing
6      2      repeat number
8      4      lead cy, Q8, zero-extended to 32 bits
12     4      lead cx, Q8
16     4      zero
20     60     five plane slots of 12 bytes, plane 0 first
====== ====== ==================================================================

Plane slot:

====== ====== ==============================================================
Offset Size   Field
====== ====== ==============================================================
0      4      circumferential error, signed, 1/256 line
4      4      lateral error, signed, 1/256 pixel
8      1      matched marks
9      1      expected marks
10     1      flags: [0] missing, [1] several candidates, [2] flagged object
11     1      zero
====== ====== ==============================================================

While a camera is lost, its last result is sent again with status bit 2 set,
first 8,192 ``sys_clk`` cycles (65.5 us) after the loss is seen in
``sys_clk``, and then every time the trigger count of its web has advanced by
R lines, until the camera is locked again. The first held datagram is sent
even if the camera has relocked by then. A camera that has closed no repeat
since reset sends the datagram with every slot zero and the missing flags set.

Loss order
~~~~~~~~~~

A result and the loss of its camera are ordered at one point in ``sys_clk``,
the cycle in which ``hold_due`` of ``result_stream`` requests the first held
datagram. ``hold_due`` is set 8,192 cycles after the first cycle in which the
synchronized ``camera_lost`` of that camera is seen set. A result whose
``committed`` pulse (its last word drained into the payload store) comes before
or in that cycle is ahead of the loss. It is sent as a result of its own when
it is committed, and the held datagrams carry it. A result committed after that
cycle is behind the loss. It is sent as a result of its own without the lost
flag, and only the held datagrams after it carry it.

The delay places the point after every result of a line that the camera passed
before its loss. For an unplug or a domain reset, take line k as the last line
that the camera sent whole before the loss. Every line before k was triggered
at least 12.5 us before the loss is seen (one line period of 6.4 us, the
5.5 us transfer of line k and the 0.64 us loss detection). After a word slip,
every line up to the slipped one was triggered at least 7.3 us before, because
the slip is detected 1,024 words after its line starts. A repeat resolved on
such a line reaches the payload store within 26 us of the line's trigger:
19.1 us of transfer, pixel path, labeler, divider and matcher (Latency in the
budgets), and up to four result datagrams of 1.6 us each, during which the
drain waits. The result is therefore committed at most 19 us after the loss
is seen, and the point leaves 46 us to spare. Whether line k itself is passed on
depends on whether the camera's abort overtakes it, which this specification
leaves open, so a case in which line k resolves a repeat has no defined held
result. The model refuses such a case.

Two meetings at the transmitter follow from the one request flag per camera.
A result ahead of the loss that is still waiting for the transmitter when the
held datagram is requested goes out once, as the held datagram. A result
behind the loss that is committed before the held datagram has been granted
replaces it and goes out once, without the lost flag. A result of a line
passed before the loss is committed at least 46 us before the request and
waits at most 9 us for the transmitter, so neither meeting involves it.

Register bus
------------

The register bus runs over UDP on port 0x5244 of the device address. Every
datagram starts with the same 12 bytes.

====== ====== =============================================================
Offset Size   Field
====== ====== =============================================================
0      2      magic 0x524D
2      1      version 1
3      1      type: 0x01 session open, 0x02 request, 0x81 session
              acknowledge, 0x82 response
4      2      session
6      1      status (responses): 0 done, 1 stale, 2 malformed
7      1      operation count n, 0 to 128
8      4      sequence number
====== ====== =============================================================

A request carries n operations of 8 bytes: a 32-bit address word (bit 31 set
for a write, bits [23:0] the word address of the register map) and a 32-bit data word, which a read
ignores. The response repeats every operation with bit 30 of the address word
set when the access failed, and the data word holding the value read, or for
a write the data that was sent.

Sessions. A session open carries a session number. If it is newer than the
current session (16-bit serial arithmetic, a difference of 1 to 32,767), it
becomes the current session with last sequence 0 and is acknowledged. A session
open equal to the current session is acknowledged again with no change. An
older one is answered with a session acknowledge (0x81) of status 1 (stale)
that carries the session number of the open.

No session is open after reset, so every request before the first session
open is answered stale. Stale and malformed answers carry the 12-byte header
only. A failed read returns zero.

Requests. In the current session, the request numbered ``last + 1`` runs and
its response is stored. The request numbered ``last`` is answered from the
stored copy and does not run again. Every other request, and every request of
another session, is answered stale and does not run.

Local register port
-------------------

Every unit's registers are reached through the same port in the unit's own
clock.

========== ====== ===========================================================
Signal     Width  Meaning
========== ====== ===========================================================
reg_req    1      one-cycle request strobe
reg_write  1      write when set
reg_addr   12     word address within the unit
reg_wdata  32     write data
reg_ack    1      one-cycle completion strobe, 1 to 8 cycles after reg_req
reg_rdata  32     read data with reg_ack, zero in every other cycle
reg_error  1      access failed, with reg_ack, zero in every other cycle
========== ====== ===========================================================

A unit answers every request exactly once. An address that the unit does not
decode reads zero with reg_error set. The answers of the units of one clock
are merged with an OR, so a unit must hold reg_rdata and reg_error at zero
outside its ack.

Register map
------------

Word addresses are ``[23:20]`` block, ``[19:16]`` camera or zero, ``[11:0]``
the unit address.

===== ========== ========================================================
Block Clock      Contents
===== ========== ========================================================
0     sys_clk    identity, version, global status, device MAC and IP,
                 result destination, domain resets
1     pix_clk    camera receiver, line sequencer and relock (per camera)
2     pix_clk    shading, separation and thresholds (per camera)
3     obj_clk    labeler and divider (per camera)
4     obj_clk    matcher and job table (per camera)
5     pix_clk    encoders and line triggers
6     sys_clk    capture
7     sys_clk    configuration flash
===== ========== ========================================================

Encoders and line triggers
--------------------------

Each web's A, B and Z inputs pass a two-flop synchronizer and a filter that
takes a level after it has been stable for 4 ``pix_clk`` cycles. A 4x
quadrature decoder counts a signed 32-bit position, up when A leads B, (A, B)
stepping 00, 10, 11, 01. A line trigger is issued to
both cameras of the web every ``divider`` counts of forward travel (register,
reset 1), no sooner than 640 ``pix_clk`` cycles after the previous one. A
trigger that falls due sooner is held until that time and counted as held.
Forward travel is counted from the furthest position reached, so reverse
travel issues no trigger until it has been wound back. The trigger count is a
16-bit count of issued triggers, and it is the expected line number.

Ethernet framing
----------------

Frames are Ethernet II with IPv4 and UDP. The device sends with its own MAC and
IP address (registers), IP identification 0, the don't-fragment flag, TTL 64,
and a UDP checksum of zero. Result datagrams go from UDP port 0x5245 to the
programmed destination MAC, IP and port. Register responses go back to the
MAC, IP and port that the request came from. The device takes frames addressed to its own MAC address or to the broadcast
address. Frames shorter than 60 bytes are padded to 60 bytes before the FCS.
A register response leaves with the addresses in force after its request ran.
The device answers ARP requests
for its own address and drops every other frame, and every frame with a bad
FCS, without a response.
A datagram to the device must be unfragmented and without IPv4 options. A
header with options is dropped, and fragments are not reassembled.

SDRAM controller
----------------

``sdram_ctrl`` drives the 32-bit SDR SDRAM (8M x 32, 4 banks of 4,096 rows of
512 columns) on ``sys_clk`` and runs one burst at a time. A burst opens its
row with ACTIVE, issues one READ or WRITE on every cycle, and closes the row
with PRECHARGE ALL, so no row stays open between bursts. The mode register
sets burst length 1, which makes every column command stand alone. The
controller therefore needs no burst terminate and serves any length from 1
to 256 words with one word on every cycle. A burst never crosses a 512-word
row. The caller splits its transfers at row ends.

Every command, address, mask and write data bit leaves from an ODDRX1F with
both data inputs equal, and read data is captured in an IDDRX1F, all on
``sys_clk``. Each dq pin has its own output enable flip-flop in the fabric.
The SDRAM clock pin is driven by an ODDRX1F of ``rmc_top`` on ``sys_clk``
that sends the inverted clock through a DELAYG of no tap, 4.0 ns and the
DELAYG's insertion delay after ``sys_clk`` (see ``budgets.rst``, SDRAM timing).

Addresses and bytes
~~~~~~~~~~~~~~~~~~~

The user port addresses 32-bit words. Byte address = 4 x word address.

============== ==================== ======================================Word address   SDRAM                Command
============== ==================== =============================================
[22:21]        BA[1:0]              every command
[20:9]         A[11:0], row         ACTIVE
[8:0]          A[8:0], column       READ, WRITE, with A[12:9] zero
============== ==================== =============================================

A10 is set only on PRECHARGE ALL, so no command uses auto-precharge. A12 is
always driven low. The byte at the lowest byte address of a word is in bits
[31:24] (big-endian), on dq[31:24]. The byte masks are high from reset to the
mode register load and low afterwards, so every write writes all four bytes.

Commands
~~~~~~~~

Command spacing is counted in ``sys_clk`` cycles of 8 ns.

==================== ========================= ==========================
Spacing              Cycles                    Part figure
==================== ========================= ==========================
ACTIVE to READ/WRITE 3                         tRCD 18 ns
PRECHARGE to next    3                         tRP 18 ns
ACTIVE to PRECHARGE  at least 6                tRAS 42 ns
ACTIVE to ACTIVE     at least 9                tRC 60 ns
REFRESH to next      8                         tRFC 60 ns
last WRITE to        2                         tWR 2 clocks
PRECHARGE
MODE to next         2                         tMRD 2 clocks
==================== ========================= ==========================

Initialization starts at the release of ``sys_rst``.

===== ============================================================================
Step  Pins
===== ============================================================================
1     during reset: DESELECT, CKE low, masks high
2     NOP with CKE high for 25,000 cycles (200 us)
3     PRECHARGE ALL
4     eight AUTO REFRESH, 8 cycles apart
5     LOAD MODE REGISTER 0x030 (burst length 1, sequential, CAS latency 3,
      writes as programmed), ``init_done`` set
6     two cycles later the controller takes its first command
===== ============================================================================

For a burst of n words taken in cycle 0, the command register is loaded at
the end of cycle 0 with ACTIVE, at the ends of cycles 3 to n + 2 with READ or
WRITE, and at the end of cycle n + 3 (read) or n + 4 (write) with PRECHARGE
ALL, but not before the end of cycle 6. Each command reaches the pins one
cycle after it is loaded, from its ODDRX1F. The next request can be taken
three cycles after the precharge. A read burst therefore takes n + 6 cycles
and a write burst n + 7, and a burst of one or two words 9.

Refresh
~~~~~~~

A refresh timer restarts at every AUTO REFRESH and falls due 700 cycles
(5.6 us) later. From then on ``cmd_ready`` stays low, a burst in progress runs
to its precharge, and the controller issues AUTO REFRESH as soon as the
precharge time has passed. The longest wait is a 256-word write accepted in
the last cycle before the refresh fell due, so refreshes are never more than
963 cycles (7.70 us) apart, below the 7.8 us that the controller must keep.

User port
~~~~~~~~~

============== ====== ===== ======================================================
Port           Dir    Width Meaning
============== ====== ===== ======================================================
sys_clk        in     1     125 MHz
sys_rst        in     1     synchronous reset, restarts the initialization
rd_rst         in     1     a copy of sys_rst, equal in every cycle, that gates
                            rd_valid alone
cmd_valid      in     1     burst request, held until taken
cmd_ready      out    1     a request is taken in a cycle with both high
cmd_write      in     1     1 write, 0 read
cmd_addr       in     23    first word address
cmd_length     in     9     words, 1 to 256, within one row
wr_take        out    1     wr_data is taken in this cycle
wr_data        in     32    write word, presented ahead of wr_take
rd_valid       out    1     one read word
rd_data        out    32    read word, with rd_valid
init_done      out    1     initialization issued, stays high until reset
sdram_*        out,         SDRAM pins of ``rmc_top``, sdram_dq inout
               inout
============== ====== ===== ======================================================

``cmd_ready`` is high only between bursts with no refresh due, and never in
reset or before the initialization has finished. A write takes its words
with ``wr_take`` on n consecutive cycles, the first three cycles after the
request was taken. The caller presents the next word in the cycle after each
``wr_take``, as a show-ahead FIFO does when ``wr_take`` is its read enable. A
read returns its words in order with ``rd_valid`` on n consecutive cycles,
the first eleven cycles after the request was taken, so the last words of a
read arrive after the next request may have been taken. Neither
``cmd_ready``, ``wr_take`` nor ``rd_valid`` is high in a cycle with
``sys_rst`` high. The gate of ``rd_valid`` takes ``rd_rst``, a reset copy of
its own that drives that one gate, so that the placer can put it beside the
reader rather than among the controller's several hundred flip-flops. The
chunk reader takes ``rd_valid`` and ``rd_data`` into registers of its own
before it uses them, a cycle later, because with the flag used directly a
routed placement missed ``sys_clk`` on the route from the controller.

The eleven cycles of a read are one into the command register, the three of
tRCD, and seven (parameter ``READ_DELAY``) from the READ in the command
register to ``rd_valid``. Of these, one takes the READ to its ODDRX1F, four
run from its launch to the capture edge of the IDDRX1F (CAS latency 3 plus
the clock phase), one to the IDDRX1F output and one into the fabric
register. The parameters ``INIT_CYCLES`` (25,000) and
``REFRESH_INTERVAL`` (700) set the power-up wait and the refresh timer.

A reset cuts a burst in progress. The row it left open is closed by the
PRECHARGE ALL of the new initialization, the words of a cut write are
undefined, and the words of a cut read are not returned.

Capture
-------

Each camera can write raw windows of its delivered lines into the SDRAM,
where a host reads them over the register bus port.

Windows. The window of camera c is the pixels x0 to x0 + width - 1 of
``lines`` consecutive delivered lines (block 6 registers). While capture of
the camera is enabled and no window of it is open, a window starts on the
first delivered line whose number y satisfies ``(y - y_first) mod 2^16 >= P``,
where y_first is the first line of the previous window. The first window after
capture is enabled starts on the first delivered line. A window ends after
``lines`` delivered lines. Its settings are taken at its start, so a write of
x0, width or lines affects the next window only. Clearing the enable stops new
windows, and a window already open runs to its end.

Start after the SDRAM initialization. No window starts before the SDRAM
controller has set ``init_done``, which happens 25,069 ``sys_clk`` cycles
(200.55 us) after ``sys_rst`` is released, at power-up and after every
``sys_clk`` reset. A start that falls due earlier waits, and the window starts
on the first delivered line whose first pixel pair reaches the pixel side
after ``init_done`` has been passed to it with the settings, at most 200 ns
after it was set. That line is the window's first line (y_first and the
slot's first line), and the period counts from it. No line of the window
waits in the write FIFO for the initialization.

The model places the end of the initialization after a ``sys_clk`` reset
664 ns plus 200.55 us after the model time of the reset write, and the first
pixel pair of a line 5.8 us after the model time of its trigger. A case in
which a start falls due on a line whose first pair lies within 10 us of that
point is refused, because the model cannot tell which line the window starts
on. At power-up the model does not know when the setup frames end, so the
testbench starts the encoders of a case with capture only once the SDRAM is
initialized (directive ``sdram_ready``), and no start waits there.

Byte stream. A window is sent line by line, pixel by pixel, as bytes R, G, B.
Byte b of a window is channel ``b mod 3`` of pixel ``x0 + (b mod 3w) / 3`` of
window line ``b / 3w``, with w the width. A window holds ``3 w lines`` bytes.

Window numbers. A camera numbers the windows that it starts from 0 after a
``sys_clk`` reset. Skipped windows are numbered too, and the number wraps at
2^16.

SDRAM layout. Slot s of camera c starts at byte ``(8c + s) x 786,432``, and
window line k at ``k x 3w`` bytes beyond it. A 32-bit word holds the byte at the
lowest byte address in bits [31:24], and byte address = 4 x word address.

Dropped lines. A line enters the camera's write FIFO only whole. It is
admitted when the FIFO has room for its words, rounded up to an even number,
its two header words and a reserve of four words, and when the window is at
most 360 pixels wide.
Otherwise it is dropped and counted (block 6, 0x006),
its bytes are left unwritten in the SDRAM, and the window is flagged
incomplete. Line k of a window always lands at byte ``k x 3w``, so the lines
after a dropped one keep their places. A line gap (a skipped line number) does
not shift positions either, because positions follow delivered lines, and it
does not set the flag.

Chunk request, host to device, exactly 12 bytes of UDP payload on the register
bus port:

====== ====== =================================================
Offset Size   Field
====== ====== =================================================
0      2      magic 0x524D
2      1      version 1
3      1      type 0x03
4      1      camera, 0 to 3
5      1      slot, 0 to 7
6      2      window number
8      2      first chunk
10     2      count, 1 to 16
====== ====== =================================================

A datagram of another length, or with a camera, slot or count out of range,
is dropped without an answer. No session is needed, and a request can be
repeated any number of times.

Chunk, device to the MAC, IP and port of the request, from port 0x5244:

====== ====== =================================================
Offset Size   Field
====== ====== =================================================
0      2      magic 0x524D
2      1      version 1
3      1      type 0x83
4      1      camera
5      1      slot
6      2      window number
8      2      chunk number
10     1      status: 0 data, 1 gone
11     1      flags: [0] window incomplete
12            data, status 0 only
====== ====== =================================================

Chunk n holds window bytes 1,024 n onward, 1,024 bytes or the rest of the
window for the last chunk. A request whose slot is not ready or being read,
or holds another window, is answered with one gone chunk that carries the
first chunk number. Otherwise the slot becomes being read, and chunks first to
first + count - 1 are sent in order. A chunk number beyond the window's last
chunk ends the request with a gone chunk of that number. If the slot stops
holding the window while the request is served (a release, or a read time-out
followed by a new window), the next chunk is sent gone and the request ends
there. The device serves one chunk request at a time and keeps one more
waiting, and the order of service is given in ``interface.rst`` (Capture
slots).

Resets. A ``sys_clk`` reset frees every slot and abandons every window. The
block 6 settings and counters return to their reset values, so capture is
disabled, and the window numbers restart at 0. A slot that has held no
window since the reset reads zero. The write FIFOs are flushed
from their write side, the pixel side writes nothing while ``sys_clk`` is in
reset, and the SDRAM controller runs its initialization again. A ``pix_clk``
reset flushes the write FIFOs as well. The window that each camera had open
ends incomplete (the slot becomes ready with the flag set), and the next window
starts on the first delivered line after the reset, as after an enable.

Clock crossings
---------------

Every crossing is built so that its routed delay appears in nextpnr's report
between two clocks. ``scripts/check_cdc.py`` holds each such delay to the
shorter of the two clock periods, which keeps every bit of a Gray count or a
held word settled before the first synchronizer flop samples it.

================== ================== ===================================== =======================================
From               To                 Signals                               Method
================== ================== ===================================== =======================================
cam_clk[i]         pix_clk            committed-line count, CRC errors      4-bit Gray counts, two-flop synchronizers
cam_clk[i]         pix_clk            header slot                           held, written before the count steps
cam_clk[i]         pix_clk            line data                             dual-clock EBR, read after the commit
cam_clk[i]         pix_clk            trained, aligned, receiver loss,      levels, two-flop synchronizers
                                      activity toggle
cam_clk[i]         pix_clk            delay taps                            held, taken while trained is set
pix_clk            cam_clk[i]         lines-taken count                     4-bit Gray count, two-flop synchronizer
pix_clk            cam_clk[i]         camera hold (reset)                   level, three-flop synchronizer
pix_clk            obj_clk            run records                           asynchronous FIFO, Gray pointers
pix_clk            obj_clk            camera lost (labeler abort)           level, two-flop synchronizer
pix_clk            sys_clk            locked, lost, trigger counts          levels and Gray counts, synchronizers
obj_clk            sys_clk            result words, repeat length           asynchronous FIFO; quasi-static level
pix_clk            sys_clk            capture window lines                  asynchronous FIFO per camera, Gray
                                                                            pointers
pix_clk            sys_clk            capture records committed             10-bit Gray count, stepped eight
                                                                            cycles after the record's last entry
sys_clk            pix_clk            capture settings, lowest FIFO room    toggle handshake, both held stable
sys_clk            pix_clk, obj_clk   register accesses                     four-phase handshake, data held stable
eth_rx_clk         sys_clk            received frames                       asynchronous FIFO, Gray pointers
sys_clk            pix_clk            ``sys_clk`` reset request             level held until ``sys_clk`` is in
                                                                            reset, two-flop synchronizer
``mdio`` pin       sys_clk            MDIO read data                        two-flop synchronizer, sampled once a
                                                                            bit period of 64 cycles
supervisor         every clock        resets                                asserted at once, released through a
                                                                            three-flop synchronizer per clock
================== ================== ===================================== =======================================
