Budgets
=======

Every size and margin of the design follows from three external figures: the
rated line rate of 150,000 lines/s per camera, 1,024 RGB pixels per line, and
the 640-cycle minimum trigger period of the encoder unit. The trigger limit
allows 156,250 lines/s, 4% above the rated rate, so the stages below are sized
for 640 ``pix_clk`` cycles per line (6.4 us) and not for the rated 666.7.

No two figures of the requirements were found to contradict each other. Every
figure that the requirements state (link rate, 77% pixel clock load, 786 KB
window, 75 MB/s, 350 MB/s) is reproduced below from the others.

Camera link
-----------

Eight lanes at 560 Mb/s carry one byte per unit interval, which is 560 MB/s or
4.48 Gb/s raw. A 32-bit word takes four unit intervals, so the word clock is
140 MHz. The pixels of the rated rate need 150,000 x 3,072 bytes x 8 =
3.69 Gb/s.

==================================== ============= =============================
Quantity                             Value         Derivation
==================================== ============= =============================
pixel words per line                 768           3,072 bytes / 4
words per line on the link           771           SOL, header, 768, CRC
shortest line period                 896 words     6.4 us x 140 MHz
blanking at the shortest period      125 words     896 - 771
line transfer time                   5.51 us       771 / 140 MHz
loss timeout                         1,024 words   longer than the 771-word line
==================================== ============= =============================

The 125 idle words leave room for the four-word minimum before SOL and the
even idle count. The loss timeout of 1,024 ``cam_clk`` cycles (7.3 us) is
longer than the longest run of non-idle words, so a locked link never sees it
in normal running.

Line buffer
-----------

The buffer holds 1,024 words in two EBR, which is 1.33 lines. The writer fills
it at 140 Mwords/s (560 MB/s) and the reader empties it at 1.5 words per
``pix_clk`` cycle, 150 Mwords/s (600 MB/s), starting when the line is
committed. A line is read in 512 cycles (5.12 us), which ends 1.28 us before
the next line can be committed, so the reader never falls behind.

Word j of line k + 1 lands on word j - 256 of line k. The writer must therefore
stay behind the reader, which it does because the reader is faster and starts
first. At the shortest period line k + 1 starts 125 words (0.89 us) after line
k is committed. By then the reader has taken about 130 words, so 639 words of
line k are unread and the occupancy peaks at about 640 words. Its margin of
384 words (2.7 us of writing) grows during the line, because the reader gains
10 Mwords/s on the writer.

The writer therefore accepts a new line only when the reader has taken every
committed line, and the reader's lead of 10 Mwords/s keeps the new line behind
the words still to be read. A check made once at SOL against 1024 - 768 unread
words would refuse every line at the shortest period (639 > 256).

Pixel path
----------

Two pixels per cycle take 512 cycles per line. That is 80% of the 640-cycle
limit and 77% of the 666.7 cycles at the rated rate, as the requirements
state. The 128 idle cycles per line at the limit absorb the line start latency
of the shading and separation pipeline.

Run rates, skid buffers and run FIFO
------------------------------------

A plane ends at most one run per cycle, so four planes can end four runs in one
cycle, while the run FIFO takes one record per cycle. A 32-run skid buffer per
plane absorbs the difference. With every plane ending a run on every cycle,
each buffer fills by 3/4 run per cycle and overflows after 42 cycles (84
pixels), far beyond any pattern of marks. A plane alone can end 512 runs in a
line (alternating pixels), which the skid buffers pass at one per cycle.

The run FIFO holds 512 records of 72 bits in two EBR. It decouples the 512
pixel cycles of writing from the 480 ``obj_clk`` cycles (6.4 us x 75 MHz) of
reading per line.

Labeler
-------

The labeler takes one record per ``obj_clk`` cycle. A line at the sustained
budget brings 256 runs and its two line records, which is 258 of the 480
cycles. The remaining 222 cycles (46%) cover pipeline refill after merges
and the start and end of the line. The completion scan runs on its own port
and overlaps the next line's runs. A line with more runs than the budget is
carried by the FIFO if the following lines are quieter, and otherwise runs are
dropped, counted and flagged.

Labels
------

Each camera has 512 labels. A live component always has a run on the current
or the previous line, so a line pair at the run budget with no merges needs
at most 2 x 256 = 512 labels. Labels absorbed in a merge are held one extra
line, and a component that reaches the height limit is emitted and restarts
empty, so a stripe along the web holds no more labels than a short mark.
Exhaustion drops the run and flags its line.

Moment widths
-------------

The widths are set by the largest object: the full strip width of 1,024
pixels, at weight 255, for the 4,095-line height limit.

======== ===== ====== =======================================================
Field    Width Needed Largest value
======== ===== ====== =======================================================
N        22    22     4,095 x 1,024 = 4,193,280
W        30    30     4,193,280 x 255 = 1,069,286,400
Mx       40    39     4,095 x 255 x (0 + ... + 1,023) = 546,939,993,600
My       43    43     261,120 x (4,095 + ... + 8,189) = 6,567,557,068,800
run W    18    18     1,024 x 255 = 261,120
run S    27    27     255 x (1 + ... + 1,024) = 133,824,000
======== ===== ====== =======================================================

For My the line offset ``y - origin`` is at most 4,095 + 4,094 = 8,189,
because the first line is at most 4,095 above its origin and the height is at
most 4,095. Mx needs 39 bits and carries one spare. The merge term
``W_b << 12`` has 42 bits and fits My.

The two multipliers per camera form ``(end + 1) x W`` (11 x 18 bits) and
``(y - origin) x W`` (13 x 18 bits). Both fit a MULT18X18D in unsigned mode.

Divider
-------

The centroid numerators are ``Mx x 256 + W/2`` (47 bits) and ``My x 256 + W/2``
(51 bits), both over the 30-bit W. The quotients are at most 1,023.996 x 256
(18 bits) for x and 8,189.996 x 256 (21 bits) for y. The divider produces one
quotient bit per cycle for x and y side by side. It divides ``Mx x 256`` and
``My x 256`` without the ``W/2`` and takes one quotient bit more, which rounds:
the quotient with ``W/2`` added is one larger exactly when twice the remainder
reaches W. That takes 22 cycles and three of setup and output per object, 25 in
all, which is 19 objects per line at the shortest period, against the 32 marks
of a whole repeat, which arrive spread over many lines. Objects below the
minimum pixel count are freed without division.

SDRAM
-----

The SDRAM is 32 bits at 125 MHz, 500 MB/s peak and 350 MB/s at the planned 70%
efficiency. A default window is 128 pixels x 2,048 lines x 3 bytes = 786,432
bytes (768 KiB).

================================= ============== =================================
Load                              Rate           Derivation
================================= ============== =================================
one open window                   57.6 MB/s      128 x 3 x 150,000
four open windows                 230.4 MB/s
readout                           110 MB/s       Ethernet, below
peak                              340.4 MB/s     97% of 350 MB/s
average writes                    75.5 MB/s      4 x 786,432 x 24 repeats/s
================================= ============== =================================

A window stays open for 13.7 ms of the 41.7 ms repeat at 24 repeats/s. Reading
the four windows of one repeat at 110 MB/s takes 28.6 ms, so a host that keeps
up reads every window before the next one is written. Eight slots per camera
take 4 x 8 x 768 KiB = 24 MiB of the 32 MiB.

Capture write FIFO
~~~~~~~~~~~~~~~~~~

Each camera's write FIFO holds 256 entries of two 32-bit words, 2 KB of pixel
data in two EBRs, written in ``pix_clk`` and read in ``sys_clk``. A window line
of width w is 3w / 4 words (96 at the default 128 pixels) behind one header
entry. A line of an odd number of words ends with a pad word. A line is
admitted only when the FIFO has room for all of it and a reserve of two
entries, which leaves room for the next line's header. Two whole lines fit up
to 336 pixels.

The window delivers 6 bytes per ``pix_clk`` cycle and the FIFO takes 8, so the
pixel pairs go straight into the FIFO through a gearbox that makes three
entries of every four pairs. The last entry of a line is written at most two
cycles after its last pair, and the link unit leaves at least three idle
cycles between lines, so a line's header never meets the end of the line
before it. Lines of windows wider than 360 pixels are not admitted, as the
specification's admission rule says, although the FIFO would hold lines up to
672 pixels.

A line is written to the SDRAM once all of its words are in the FIFO, as one
burst split at 256 words and at 512-word row ends. One writer takes the four
cameras' lines in turn, one line each. The arbiter gives the chunk reader a
turn after every fourth write burst, and gives it the next turn at once when
neither half of its chunk buffer is full, which happens only for the first
chunk of a request. The read side of each FIFO holds three entries ahead of
the writer (``capture_channel``).

The longest time that the writer leaves a camera unserved runs from the moment
its line is complete in the FIFO to the start of its burst. Every other camera
can bring one line in between, each with a window start, and each split at a
row end, and the reader can take one turn by count and one for a new request.
In ``sys_clk`` cycles at the default width:

=================================== ======== ========================================
Step                                Cycles   Derivation
=================================== ======== ========================================
three lines of the other cameras    345      3 x (103 on the bus + 12 of header,
                                             request, grant and finish)
row-end splits of those lines       36       3 x (7 + 5)
window starts of those cameras      60       3 x 20, slot scan and an incomplete end
two read bursts                     530      2 x (262 + 3)
two refreshes                       16       refresh at most every 700 cycles
the camera's own header             9
longest wait                        996      7.97 us
the camera's own burst              103
line out of the FIFO                1,099    8.79 us after it was complete
=================================== ======== ========================================

A line is written into the FIFO in 64 ``pix_clk`` cycles (0.64 us) and the
next line of the camera follows 6.4 us later at the shortest trigger period.
A line therefore stays in the FIFO at most 0.64 + 0.1 + 8.79 = 9.5 us from
its first entry, which covers the whole of the next line and none of the line
after it. The FIFO holds at most two lines with their headers, 2 x 49 = 98
entries (784 bytes), against 254 entries that admission can fill. The margin
is 156 entries (1,248 bytes), and a third line would still fit. The deepest
level that block 6 reports (0x007) leaves out the three entries on the read
side, so by this derivation it stays at or below 760 bytes at this load.

The capture rate run of 22aaa35 (``runs/capture-rate.md``) measured 1,544 to
1,552 bytes, about four lines, already before the readout started. The
derivation above does not explain that backlog, and its cause has not been
found. The measured level still leaves 480 bytes (60 entries) below the
admission limit of 2,032 bytes, so no line was dropped, but that is less than
one more line of 392 bytes plus the reserve.

A window that has no slot is discarded by the writer one word a cycle, which
takes no longer than its burst would. The average load at 150,000 lines/s is
4 x 115 cycles of writes and 0.72 reads of 265 cycles in 833 cycles, 78% of
the writer's time, so the wait above does not build up from line to line.

Deeper FIFOs would cost two EBRs a camera for each further 2 KB, and the
device has 14 left, which the fifth colour plane needs. A FIFO in LUT RAM of
128 entries, enough for two lines of 128 pixels, would free eight EBRs for
about 400 LUT-equivalents a camera (128 DPR16X4 cells and the 64-bit read
multiplexer), but it would drop lines of windows wider than about 160 pixels
that the specification admits. The arbitration above costs a few LUTs. The
FIFOs are kept at 2 KB in EBR.

Capture readout
~~~~~~~~~~~~~~~

The chunk reader fetches a 256-word chunk into one half of a 512-word EBR
while the transmitter sends the other half. A chunk frame takes 8.82 us on the
wire and a fetch at most 4.9 us of waiting plus 265 cycles, so every chunk of
a request after the first is fetched before the frame ahead of it ends.

The device serves one chunk request at a time, so the host sends the next
request once the last chunk of a request has arrived. The link then idles
between requests for the request frame and the fetch of the next first chunk.
For a request of 16 chunks:

=================================== ========= =============================
Step                                Time      Derivation
=================================== ========= =============================
16 chunk frames                     141.06 us 16 x 1,102 x 8 ns
host turnaround                     0.5 us    assumed
request frame                       0.67 us   84 bytes
receive, parse and slot take        0.3 us
one write burst ahead of the fetch  2.1 us    256 words at most
first chunk fetch                   2.1 us    262 cycles
period                              146.7 us
readout                             111.7 MB/s 16 x 1,024 bytes per period
=================================== ========= =============================

Result frames and register responses take their share of the link on top.
At 24 repeats per second that share is below 0.1%, but the capture rate case
closes a repeat every 64 lines, which costs about 1% of the link.

SDRAM timing
------------

The SDRAM runs on ``sys_clk`` at 125 MHz (8 ns). Command, address, mask and
write data leave from ODDRX1F cells on ``sys_clk``, read data enters IDDRX1F
cells on ``sys_clk``, and the SDRAM clock pin is driven by an ODDRX1F on
``sys_clk`` that sends the inverted clock through a DELAYG, so that its edges
come a phase delay d after those of ``sys_clk``. The clock pin and the other
outputs use the same cell, I/O standard and die edge, so their clock-to-pad
delays cancel in the command and write paths and only their skew is left.
The read path leaves through the clock pin and returns on the data pins, so
the whole clock-to-pad delay counts there.

No part or board has been chosen. Every figure below is assumed.

========================================================== =============== =========
Figure                                                     Value           Basis
========================================================== =============== =========
SDRAM access time from clock, CAS latency 3 (tAC)          5.4 ns max      assumed
SDRAM output hold (tOH)                                    2.5 ns min      assumed
SDRAM input setup (tIS, tDS)                               1.5 ns          assumed
SDRAM input hold (tIH, tDH)                                0.8 ns          assumed
SDRAM output to high impedance (tHZ)                       5.4 ns max      assumed
ECP5 output register clock to pad, LVCMOS33 fast (tCO)     1.2 to 3.2 ns   assumed
skew between any two SDRAM outputs, clock trees included   0.4 ns          assumed
ECP5 input register setup and hold at the pad              0.5, 1.0 ns     assumed
board trace, each way                                      0.5 ns          assumed
trace mismatch between clock and any other line            0.1 ns          assumed
========================================================== =============== =========

The SDRAM figures are those of a 256 Mbit 8M x 32 part of speed grade -6 at
CAS latency 3, also assumed, as are the cycle counts of the specification's
command table (tRCD 18 ns, tRP 18 ns, tRAS 42 ns, tRC 60 ns, tRFC 60 ns, tWR
and tMRD 2 clocks).

Command and write data
~~~~~~~~~~~~~~~~~~~~~~

An output launched at a ``sys_clk`` edge is taken by the SDRAM at the clock
edge d later. Setup needs ``d - 0.4 - 0.1 >= 1.5``, so d >= 2.0 ns. Hold needs
``8 - d - 0.4 - 0.1 >= 0.8``, so d <= 6.7 ns.

Read data
~~~~~~~~~

Times are counted from the ``sys_clk`` edge at which a READ leaves its
ODDRX1F. The SDRAM sees that clock edge at ``d + tCO + 0.5``. With CAS latency
3 its data is valid at the FPGA pins from ``d + tCO + 1.0 + 16 + 5.4`` to
``d + tCO + 1.0 + 24 + 2.5``. That is from d + 25.6 ns at the largest tCO to
d + 28.7 ns at the smallest. The IDDRX1F takes the word on the fourth
``sys_clk`` edge after the launch, at 32 ns. Setup needs
``32 - (d + 25.6) - 0.4 >= 0.5``, so d <= 5.5 ns. Hold needs
``d + 28.7 - 32 - 0.4 >= 1.0``, so d >= 4.7 ns.

Phase
~~~~~

============================== ======== ========
Path                           d min    d max
============================== ======== ========
command, address, write data   2.0 ns   6.7 ns
read data, fourth edge         4.7 ns   5.5 ns
both                           4.7 ns   5.5 ns
============================== ======== ========

The SDRAM clock is set to d = 5.1 ns, the middle of the read window: half a
period (4.0 ns) from the inverted ODDRX1F and 44 taps of the DELAYG. The tap
step (25 ps) and the DELAYG's own insertion delay are assumed, and the
insertion delay adds to d in full. The margins at 5.1 ns are 0.4 ns of read
setup, 0.4 ns of read hold, 3.1 ns of command setup and 1.6 ns of command
hold. The read window is the narrow one, because the 2.0 ns spread of the
assumed clock-to-pad delay enters it in full. Once the board and part are
known, d moves in steps of one tap. If the read window no longer fits on the
fourth edge, ``READ_DELAY`` moves the capture to another edge.

A PLL output at the same phase was the first choice. It was dropped because
nextpnr-ecp5 0.11 gives a PLL output that drives only I/O cells one of the
eight global networks that can also reach the fabric, and with the camera,
pixel, object, system and receive clocks that left two fabric clocks on
general routing.

The unit bench ran the controller at d = 5.2 ns, the PLL phase of the first
choice, against a part model whose
read data is unknown outside its valid window, with a return delay (tCO plus
both board traces) of 2.2 ns and of 4.2 ns, and it must fail at d = 2.0 ns.
It has no input setup, hold or skew of its own, so it checks the choice of
capture edge and not the margins above.

Bus turnaround
~~~~~~~~~~~~~~

The dq output enables come on in the cycle before the first write word and go
off two cycles after the last write word left its ODDRX1F. After a read they
come on no sooner than six cycles (48 ns) after the last READ left its
ODDRX1F, because PRECHARGE follows one cycle after it, ACTIVE three cycles
later, the first WRITE three cycles after that, and the enables one cycle
ahead of it. That read's data has left the pins by
``d + tCO + 0.5 + 24 + tHZ + 0.5 = 38.8`` ns. A read after a write is taken
three cycles after the precharge, so the SDRAM drives dq no sooner than eight
cycles after the enables went off.

Efficiency
~~~~~~~~~~

The controller closes the row after every burst, so a read of n words takes
n + 6 cycles (ACTIVE, tRCD, n READs, PRECHARGE, tRP) and a write n + 7, the
extra cycle being tWR. A refresh takes 8 cycles of tRFC once per 700 cycles
or more, at most 1.2% of the bus.

=============================== ====== ======== ============ ==========
Burst                           Words  Cycles   Efficiency   Unit bench
=============================== ====== ======== ============ ==========
window line write               96     103      93.2%        92.2%
readout read                    256    262      97.7%        96.7%
capture mix, saturated          567    600      94.6%        93.7%
=============================== ====== ======== ============ ==========

The capture mix is four 96-word writes to 183 words of reads, the ratio of
230.4 MB/s to 110 MB/s, which is 567 words in 600 cycles. The unit bench
figures come from ``sh tests/unit/sdram/run.sh`` at commit fb29854. The bench
runs the bursts back to back, so its figures include the refreshes, which
take about 1% more. 93.7% of 500 MB/s is 468 MB/s, against the 350 MB/s
planned at 70%.

At the capture load's own rates, a window line of a 128-pixel window starts
at column 96k mod 512 of a row-aligned slot, so 2 lines of every 16 cross a
row end and are split into two bursts, 7 cycles more. Per line period at
150,000 lines/s (833 cycles) the four writers take 4 x 103.9 = 416 cycles,
readout 0.72 bursts of 262 cycles (188), and refresh about 10, which is 613
cycles or 74% of the bus. The unit bench measures 72.7% busy over 1 ms, with
a writer waiting at most 3.24 us for its burst to be taken, half the 6.4 us
between two lines.

Refresh interval
~~~~~~~~~~~~~~~~

The part needs 4,096 refreshes in 64 ms, 15.6 us apart on average, and the
controller keeps them at most 7.8 us apart. Its timer falls due 700 cycles
(5.6 us) after each refresh. The longest burst then in progress is a 256-word
write taken in the cycle before the timer fell due, which ends its precharge
time 263 cycles later, so refreshes are at most 963 cycles (7.70 us) apart.
The unit bench measures at most 7.68 us. When idle the controller refreshes
every 5.6 us, so 4,096 refreshes take 23 ms.

Ethernet
--------

Frame times are at 8 ns per byte, counting preamble, SFD and the interframe gap
(20 bytes).

================================= =========== ==========================
Frame                             Bytes       Time
================================= =========== ==========================
result datagram (80-byte payload) 146         1.17 us
register response, 128 operations 1,102       8.82 us
capture chunk                     1,102 max   8.82 us
================================= =========== ==========================

Transmit priority is decided at frame boundaries, so a result waits at most for
one frame already on the wire, 8.8 us, and the fourth of four results due at
once leaves after 8.8 + 3 x 1.17 = 12.3 us. Capture chunks fill the remaining
time. With 1,024 bytes of data in a 1,102-byte frame the readout can reach
116 MB/s, so the 110 MB/s planned above leaves room for results and register
responses.

Latency
-------

The 1 ms limit runs from the arrival of the line that completes the repeat's
last matched mark, or of the line that resolves its last expected mark as
missing, whichever is later.

================================= ===========
Step                              Time
================================= ===========
line transfer and commit          5.5 us
line read and pixel path          5.2 us
run FIFO and labeler, end of line 6.4 us
divider and matcher               2 us
waiting for a frame on the wire   8.8 us
result frame                      1.2 us
total                             under 30 us
================================= ===========

None of these steps grows at lower line rates, because a line is sent and
processed at full speed whenever it is triggered.

The mark itself passes the camera one line before the line that completes it,
so measured from the mark the latency adds one line period. That fits in 1 ms
down to about 1,030 lines/s (0.10 m/s of web speed), which bounds the speed
range in which the limit can be met. A missing mark resolves when the line
tick passes its gate end plus its extent below the centroid plus two lines, so
a missing middle mark delays nothing and a missing last mark costs at most its
extent and two lines after its gate.

Device resources
----------------

The unit estimates are those of the requirements and are kept as targets for
the whole set of units.

================================= ======= ======== ====== =====
Resource                          Device  Design   Use    Note
================================= ======= ======== ====== =====
LUT4                              83,640  51,800   62%    66% with the spot plane
EBR (18 Kbit)                     208     110      53%
MULT18X18D                        156     108      69%
CLKDIVF                           4       4        100%   one per camera
PLL                               4       2        50%
user I/O balls                    365     166      45%
================================= ======= ======== ====== =====

The EBR count adds up as follows.

================================= ===== ==== ===========================================
Unit                              Each  All  Contents
================================= ===== ==== ===========================================
line buffer                       2     8    1,024 x 32 bits
shading tables                    6     24   dark and gain, 1,024 x 72 bits
run FIFO                          2     8    512 x 72 bits
labeler                           11    44   merge table, moment records, run store, free list
matcher                           3     12   job table, positions, result
capture FIFOs                           8    four 2 KB write FIFOs and the read side
                                             (9 used: two for each FIFO, one chunk
                                             buffer)
MAC and register bus                    6    receive, transmit and response stores
================================= ===== ==== ===========================================

The shading tables need 73,728 bits per camera, which is 4 EBR at full width
(512 pixel pairs x 144 bits). The budget keeps the requirements' 6.

The matcher uses 5 EBR per camera, 20 in all. Three hold the marks of the
repeat in progress (36 bits wide, one read and one write a cycle each), one
holds the job table as written with each mark's best candidate distance, and
one the 20-word result. The last two replace about 100 LUT-equivalents of LUT
RAM and multiplexers per camera.

Multipliers are 24 per camera in the pixel path (3 shading and 9 separation
per pixel, two pixels per cycle), 2 per camera in the labeler and 1 per camera
in the matcher, 108 in total. The field upgrade adds about 3,000 LUTs and a few
EBR and no multiplier, pin or clock.

The 166 I/O balls are the 72 legs of the 36 LVDS pairs, 57 for the SDRAM, 15
for the PHY, 10 for encoders and triggers, 5 for the configuration flash and 7
for the reference clock, reset, PROGRAMN and the status LEDs.
