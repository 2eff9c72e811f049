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

A line may start after only four idle words, about 10 words after the CRC word
of the line before. The line before is committed four cycles after its CRC
word, and its lines-read count returns through two synchronizers, about 13
words in all, so the writer decides at word 128 of the new line whether the
reader has taken every committed line. Words 0 to 255 of the new line land on
the last 256 words of the line before last, which the reader took before word
128 of the line before and passes about 484 words ahead of the writer. This
holds while the ratio of the ``pix_clk`` period to the word period stays below
1.75. A check made once at SOL against 1024 - 768 unread words would refuse
every line at the shortest period (639 > 256).

Pixel path
----------

Two pixels per cycle take 512 cycles per line. That is 80% of the 640-cycle
limit and 77% of the 666.7 cycles at the rated rate, as the requirements
state. The 128 idle cycles per line at the limit absorb the line start latency
of the shading and separation pipeline.

Run rates, skid buffers and run FIFO
------------------------------------

A plane ends at most one run per cycle, so five planes can end five runs in one
cycle, while the run FIFO takes one record per cycle. A 32-run skid buffer per
plane absorbs the difference. The buffers are read in round robin, so with
every plane ending a run on every cycle each buffer fills by 4/5 run per cycle
and overflows after 40 cycles (80 pixels), far beyond any pattern of marks. A
plane that ends at most one run in five cycles is never held up by the others.
A plane alone can end 512 runs in a line (alternating pixels), which the skid
buffers pass at one per cycle.

The skid buffers of planes 0 to 3 take two EBR each, because a 65-bit run is
written in every cycle and needs two 36-bit ports. The buffer of plane 4 would
use two EBR at 6%, so it is in LUT RAM, 34 TRELLIS_DPR16X4 as two banks of 16
runs.

The run FIFO holds 512 records of 72 bits in two EBR. It decouples the 512
pixel cycles of writing from the 480 ``obj_clk`` cycles (6.4 us x 75 MHz) of
reading per line.

Labeler
-------

The labeler takes one record per ``obj_clk`` cycle. A line at the sustained
budget brings 256 runs and its two line records, which is 258 of the 480
cycles. The remaining 222 cycles (46%) cover pipeline refill after merges
and the start and end of the line. The completion scan has its own copy of the merge table and
shares the moment record port with joins that read a record, and it overlaps
the next line's runs. A label that the scan frees can be taken by the next
line's runs one cycle later. A run that skips a stored entry and closes takes
one step, so a line of 256 runs that each complete a component of the line
before takes at most 480 cycles. A line with more runs than the budget is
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
minimum pixel count are freed without division. The queue in front of the
divider holds 16 entries, line ticks included, and its drop rule is given in
the specification (Labeler). Seventeen objects and their tick take 428 of the
480 cycles of the shortest period, so the queue left by one end of line has
drained by the next whenever the matcher takes each object as it comes.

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

No window starts before the SDRAM controller has finished its
initialization, as the specification's window rule says, so no line waits in
the FIFO for it. Before that rule, a window that opened during the
initialization kept its lines in the FIFO until ``init_done``. Each waiting
line of the default width added 49 entries, five lines left 14 free entries,
and a window that opened about five line periods (33.3 us at 150,000 lines/s)
or more before ``init_done`` lost lines. The windows of the capture rate case
opened 26 us before it and reached 1,544 to 1,552 bytes, those of
``cap_sys_reset`` 29.6 us before it and 1,928 bytes (run of 7881733, Capture
rate run record).

On a board no window can be enabled during the initialization after power-up
or a ``sys_clk`` reset. The reset clears every capture enable, and
``phy_reset_n`` holds the PHY in reset for 10 ms after it, so no register
write can arrive within the 200 us. The testbench's receive driver ignores
``phy_reset_n``. It starts the encoders of a case with capture only after the
power-up initialization, and ``cap_init_hold`` enables capture during the
initialization after a ``sys_clk`` reset, where the start waits.

In the capture rate run of 51be370 (Capture rate run record) the deepest level
that block 6 reports is 368 to 376 bytes on every camera, through both reads
and the second windows, less than the 392 bytes of one line and within the
760 bytes derived above. The run does not come near the worst case of the
table, so the derived bound itself is not shown by simulation.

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
wire and a fetch at most 4.9 us of waiting plus 266 cycles (the read return
is registered once more in the reader), so every chunk of a request after the
first is fetched before the frame ahead of it ends.

The device serves one chunk request at a time and keeps one more waiting,
which it takes when the last chunk of the request before has been sent. The
link then idles only for the take and the fetch of the first chunk of the
waiting request. The host model of the readout keeps two requests of 16
chunks outstanding and sends the next one a turnaround after the last chunk of
the older one has arrived. The turnaround of 50 us is assumed, not measured on
a host. For a request of 16 chunks:

=================================== ========== =============================
Step                                Time       Derivation
=================================== ========== =============================
16 chunk frames                     141.06 us  16 x 1,102 x 8 ns
slot take of the waiting request    0.1 us
one write burst ahead of the fetch  2.1 us     256 words at most
first chunk fetch                   2.1 us     262 cycles
period                              145.4 us
readout                             112.7 MB/s 16 x 1,024 bytes per period
=================================== ========== =============================

The next request must arrive while the one before it is served, within
145.4 us of the last chunk of the older one. A turnaround of 50 us, the
request frame (0.67 us) and its parse leave about 94 us of that. A host with
one request outstanding would leave the link idle for the turnaround as well,
and with 50 us it would read 16,384 bytes every 196.2 us (83.5 MB/s).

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
the whole clock-to-pad delay and the input buffer delay count there. Times are
taken at the I/O cells, from the ``sys_clk`` edge at which a READ leaves its
ODDRX1F, and the clock tree delay to the I/O cells is common to both ends.

The I/O cell and buffer figures come from the Trellis timing database of
speed grade 8, which nextpnr uses. It holds three values for each delay, and
the budget takes the largest for a late path. It has no fast-process corner,
so an early path takes 60% of the smallest value, which is assumed. No part or
board has been chosen, and every other figure is assumed.

=============================================== ================= ==========
Figure                                          Value             Basis
=============================================== ================= ==========
SDRAM access time, CAS latency 3 (tAC)          5.4 ns max        assumed
SDRAM output hold (tOH)                         2.5 ns min        assumed
SDRAM input setup (tIS, tDS)                    1.5 ns            assumed
SDRAM input hold (tIH, tDH)                     0.8 ns            assumed
SDRAM output to high impedance (tHZ)            5.4 ns max        assumed
ODDRX1F clock to output                         0.739 to 0.743 ns Trellis
LVCMOS33 output buffer                          1.819 to 2.193 ns Trellis
LVCMOS33 input buffer                           0.921 to 0.970 ns Trellis
IDDRX1F setup and hold                          0.305, 0.197 ns   Trellis
early-path delays                               60% of the least  assumed
skew between any two SDRAM pins, trees included 0.4 ns            assumed
board trace, each way                           0.5 ns            assumed
trace mismatch, clock against any other line    0.1 ns            assumed
DELAYG tap step                                 25 ps             assumed
DELAYG insertion delay (i)                      not known
=============================================== ================= ==========

The clock-to-pad delay tCO of an output is 2.94 ns late and 1.54 ns early, and
the input buffer delay is 0.97 ns late and 0.55 ns early. The buffer figures
hold for the load at which the database was characterised, which it does not
state, and the board trace figure is taken to cover the difference.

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

The SDRAM sees the clock edge that takes a READ at ``d + tCO + 0.5``. With CAS
latency 3 its data is valid at the FPGA pins from ``d + tCO + 1.0 + 16 + 5.4``
to ``d + tCO + 1.0 + 24 + 2.5``, and at the IDDRX1F one input buffer delay
later. That is from d + 26.31 ns with the late figures to d + 29.59 ns with
the early ones. The IDDRX1F takes the word on the fourth ``sys_clk`` edge
after the launch, at 32 ns. Setup needs ``32 - (d + 26.31) - 0.4 >= 0.305``,
so d <= 4.99 ns. Hold needs ``d + 29.59 - 32 - 0.4 >= 0.197``, so
d >= 3.01 ns.

Phase
~~~~~

============================== ======== ========
Path                           d min    d max
============================== ======== ========
command, address, write data   2.0 ns   6.7 ns
read data, fourth edge         3.01 ns  4.99 ns
both                           3.01 ns  4.99 ns
============================== ======== ========

The window is centred at d = 4.0 ns, which is the half period that the
inverted ODDRX1F gives with no DELAYG tap. The first build set the DELAYG to
44 taps, so d = 5.1 ns + i. That was the middle of the first budget's read
window, which assumed input setup and hold at the pad and left out the input
buffer delay. With the database figures the read setup margin at that value is
-0.11 ns - i, negative for every insertion delay.

``rmc_top`` therefore sets ``DEL_VALUE`` of ``u_sdram_clk_delay`` to 0, which
gives d = 4.0 ns + i:

=============================== ============= =============
Margin                          DEL_VALUE 44  DEL_VALUE 0
=============================== ============= =============
read setup                      -0.11 - i     0.99 - i
read hold                       2.09 + i      0.99 + i
command setup                   3.1 + i       2.0 + i
command hold                    1.6 - i       2.7 - i
=============================== ============= =============

With no tap, every margin is positive while i stays below 0.99 ns. If the
insertion delay turns out larger, the clock ODDRX1F is sent uninverted (D0 1,
D1 0), so that d = i + 25 ps per tap, and the 127 taps reach the centre of
the window for any i from 0.83 to 4.0 ns. Once the board and part are known,
d moves in steps of one tap. If the read window no longer fits on the fourth
edge, ``READ_DELAY`` moves the capture to another edge.

A PLL output at the same phase was the first choice. It was dropped because
nextpnr-ecp5 0.11 gives a PLL output that drives only I/O cells one of the
eight global networks that can also reach the fabric, and with the camera,
pixel, object, system and receive clocks that left two fabric clocks on
general routing.

The unit bench ran the controller at d = 5.2 ns, the PLL phase of the first
choice, against a part model whose read data is unknown outside its valid
window, with a return delay (tCO plus both board traces) of 2.2 ns and of
4.2 ns, and it must fail at d = 2.0 ns. It has no input setup, hold or skew of
its own, so it checks the choice of capture edge and not the margins above.
At d = 4.0 ns the valid windows of those two return delays are 27.6 to
32.7 ns and 29.6 to 34.7 ns, both across the 32 ns edge, but the bench has
not been run at that phase.

Bus turnaround
~~~~~~~~~~~~~~

The dq output enables come on in the cycle before the first write word and go
off two cycles after the last write word left its ODDRX1F. After a read they
come on no sooner than six cycles (48 ns) after the last READ left its
ODDRX1F, because PRECHARGE follows one cycle after it, ACTIVE three cycles
later, the first WRITE three cycles after that, and the enables one cycle
ahead of it. That read's data has left the pins by
``d + tCO + 0.5 + 24 + tHZ + 0.5``, 38.4 ns at the built phase and 37.3 ns
with no tap. A read after a write is taken three cycles after the precharge,
so the SDRAM drives dq no sooner than eight cycles after the enables went off.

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
processed at full speed whenever it is triggered. The matcher's wait does. A
matched mark resolves when the line count passes its gate, or 0.9 ms after
its first candidate, whichever comes first, so at low line rates the timer
sets the latency at 0.9 ms plus the steps above. That stays under 1 ms at any
line rate, with about 70 us to spare. The rate run at 1,030 lines/s measured
912 to 914 us (``runs/rate-runs.md``), and the runs at 150,000 lines/s 10.5
to 15.4 us.

The mark itself passes the camera one line before the line that completes it,
so measured from the mark the latency adds one line period. The limit is
taken from the completing line, as above. From the mark it would hold only
while the gate closes on its line count, or above about 14,000 lines/s when
the timer closes it. A missing mark resolves when the line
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
hue table                         1     4    spot plane, 16,384 x 1 bits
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

The matcher uses 3 EBR per camera, 12 in all, which hold the marks of the
repeat in progress (36 bits wide, one read and one write a cycle each). The
job table as written, with each mark's best candidate distance, and the
20-word result are in LUT RAM, which costs 369 LUT-equivalents a camera more
than block RAM and leaves 8 EBR for the spot-colour plane (Field upgrade).

Multipliers are 24 per camera in the pixel path (3 shading and 9 separation
per pixel, two pixels per cycle), 2 per camera in the labeler and 1 per camera
in the matcher, 108 in total. The field upgrade adds about 3,000 LUTs and a few
EBR and no multiplier, pin or clock.

The 166 I/O balls are the 72 legs of the 36 LVDS pairs, 57 for the SDRAM, 15
for the PHY, 10 for encoders and triggers, 5 for the configuration flash and 7
for the reference clock, reset, PROGRAMN and the status LEDs.

Interface timing
----------------

nextpnr times no path through a pad, so every external interface is budgeted
here by hand. Figures marked Trellis come from the Trellis timing database of
speed grade 8, which nextpnr uses, and the largest of its three values is
taken for a late path. The database has no delay line, clock tree or
``USRMCLK`` figures. Every other figure is assumed, and an unknown delay is
given as the range that keeps the margins positive. The SDRAM budget is in
the SDRAM timing section above.

Camera link inputs
~~~~~~~~~~~~~~~~~~

Each lane is sampled by an IDDRX2F on both edges of the 280 MHz edge clock,
so one unit interval (UI) is 1.786 ns. The forwarded clock reaches the eight
IDDRX2F of a camera through one edge clock of the bank, and each lane reaches
its IDDRX2F through its own DELAYF. Training sets each lane's delay to the
middle of its widest run of taps at which the lane shows the idle pattern, and
the bit slip and word deskew take up whole bits and words. Every static offset
between the clock and a lane is therefore removed lane by lane. This covers
the camera's clock-to-data and lane-to-lane skew, the pair mismatch of board
and cable, and the edge clock insertion delay, up to the specification's
4 UI. What remains for the eye is what varies from bit to bit or changes after
training.

=============================================== ============ ==========
Figure                                          Value        Basis
=============================================== ============ ==========
IDDRX2F setup and hold to the edge clock        0.284, 0.098 Trellis
                                                ns
edge clock minimum pulse width                  1.25 ns      Trellis
LVDS input buffer, every lane and the clock     0.437 ns     Trellis
DELAYF tap step                                 25 ps        assumed
camera data jitter against its clock, pk-pk     0.25 ns      assumed
duty-cycle distortion of the forwarded clock    0.10 ns      assumed
intersymbol interference of cable and board     0.10 ns      assumed
edge clock jitter added in the device           0.10 ns      assumed
drift of a lane against the clock after         0.10 ns      assumed
training, either way
=============================================== ============ ==========

================================================= ==========
Eye                                               Width
================================================= ==========
unit interval                                     1.786 ns
less jitter, distortion, interference             1.236 ns
less the IDDRX2F aperture (0.382 ns)              0.854 ns
================================================= ==========

The eye at the sampler is 0.854 ns, 34 taps. The 127 steps of the DELAYF span
3.18 ns (1.78 UI, 71.4 taps a UI), so for any phase of the lane one whole
window lies inside the scan as long as the window is at most
128 - 71.4 = 56 taps (1.40 ns). A wider eye can be cut at both ends of the
scan, and the centre found is then off by at most a quarter of its excess
over 56 taps, about 4 taps for a perfect eye, which such an eye can spare.

The scan needs, at each tap, 64 consecutive counted idle words on every lane
(``STREAK``). The dwell at a tap lasts up to 1,024 word clocks
(``DWELL_CYCLES``), longer than the 896-word shortest line period, so it
always spans one blanking interval of at least 125 idle words, of which 66
are needed (the first two idle words after a line are not counted). A lane
whose widest window is shorter than 16 taps (``MIN_WINDOW``, 0.4 ns) sends
training back to its start. The sweep of 128 taps takes at most
128 x 1,040 word clocks, 0.95 ms, well inside the 20 ms relock limit.

The delay is set to the middle of the window to within half a tap (12.5 ps).
Each side then keeps 0.854 / 2 - 0.0125 - 0.10 = 0.31 ns. The edge clock's
half period of 1.786 ns less 0.10 ns of distortion is 0.44 ns above the
minimum pulse width.

RGMII receive
~~~~~~~~~~~~~

The PHY adds the 2 ns clock delay on its receive side (RGMII-ID), and
``eth_rgmii_rx`` takes ``rgmii_rxd`` and ``rgmii_rx_ctl`` through a DELAYG in
``SCLK_CENTERED`` mode into IDDRX1F cells clocked by ``rgmii_rxc`` from its
PCLK pin over a primary clock network. No PHY is named, so the figures of RGMII version
2.0 (Timing Specifics) are used.

=============================================== ============ ==========
Figure                                          Value        Basis
=============================================== ============ ==========
data valid before each RXC edge at the          1.0 ns       RGMII 2.0,
receiver, delay added by the source (TsetupR)                TsetupR
data valid after each RXC edge (TholdR)         1.0 ns       RGMII 2.0
LVCMOS25 input buffer                           0.826 to     Trellis
                                                0.876 ns
IDDRX1F setup and hold                          0.305, 0.197 Trellis
                                                ns
input buffer spread between two pins            0.05 ns      assumed
primary clock insertion, RXC pad buffer to the  T, not known
IDDRX1F
=============================================== ============ ==========

The data and the clock pass the same input buffer, so the clock reaches the
IDDRX1F T later than at the pins, relative to the data. Setup keeps
1.0 + T - 0.305 - 0.05 = 0.645 ns + T, and hold keeps
1.0 - T - 0.197 - 0.05 = 0.753 ns - T. Hold is positive only while T is below
0.75 ns without a delay on the data. The centred receive interfaces of the
ECP5 and ECP5-5G High-Speed I/O Interface technical note put a DELAYG in
``SCLK_CENTERED`` mode on each data input to match this insertion, so T is
expected to exceed 0.75 ns, and the first build, which had no such delay, did
not meet the receive budget.

Each of the five inputs therefore has a DELAYG with
``DEL_MODE("SCLK_CENTERED")``. The data arrive at the IDDRX1F delayed like the
clock, and each side keeps about 1.0 - 0.305 - 0.05 = 0.65 ns less the error
of that match, which the database does not give.

RGMII transmit
~~~~~~~~~~~~~~

The FPGA adds the 2 ns clock delay on the transmit side, so the PHY must have
its own transmit clock delay off and its receive delay on. ``rgmii_txd`` and
``rgmii_tx_ctl`` leave ODDRX1F cells on ``sys_clk``, and ``rgmii_txc`` leaves
an ODDRX1F on ``sys_clk`` (high in the first half) through a DELAYG of 80 taps,
all LVCMOS25 with fast slew in bank 6. The two paths differ by the DELAYG
alone, so the clock follows each nibble by ``D = 80 x step + i``, where i is
the DELAYG insertion delay.

=============================================== ============ ==========
Figure                                          Value        Basis
=============================================== ============ ==========
setup and hold at the PHY, delay added on the   1.0, 1.0 ns  RGMII 2.0
board or by the source (TsetupR, TholdR)
half period of ``sys_clk`` at the pins, after   3.9 ns       assumed
0.1 ns of duty-cycle distortion
skew between TXC and the data apart from the    0.15 ns      assumed
DELAYG, clock tree and buffers
trace mismatch on the board                     0.10 ns      assumed
DELAYG tap step                                 25 ps        assumed
DELAYG insertion delay (i)                      not known
=============================================== ============ ==========

Setup needs ``D - 0.25 >= 1.0`` and hold ``3.9 - D - 0.25 >= 1.0``, so D
must lie between 1.25 and 2.65 ns. With 80 taps of 25 ps (2.0 ns) the margins
are 0.75 ns + i of setup and 0.65 ns - i of hold, positive while i is below
0.65 ns. A tap step 10% off moves the clock by 0.2 ns and leaves i below
0.45 ns. Once i is known, ``DEL_VALUE`` of ``u_txc_delay`` drops by one tap
for every 25 ps of it. If i is too large or too uncertain, the DELAYG is left
out and the PHY's own transmit delay is turned on, and the FPGA then holds
TXC within 0.25 ns of the data, inside the source skew of RGMII 2.0
(TskewT, 0.5 ns either way).

Configuration flash
~~~~~~~~~~~~~~~~~~~

``flash_ctrl`` drives the flash in SPI mode 0 at ``sys_clk`` / 4 (31.25 MHz),
the clock high for two ``sys_clk`` cycles and low for two, against 50 MHz for
the read command of common parts (assumed). The clock leaves a fabric
flip-flop through ``USRMCLK`` to the configuration clock pin, with a delay u
that neither the database nor nextpnr gives. Data to the flash changes at the
``sys_clk`` edge that drives the clock low, and data from the flash is taken
at the ``sys_clk`` edge in the middle of the high half, 24 ns after the
edge that drove it low.

=============================================== ============ ==========
Figure                                          Value        Basis
=============================================== ============ ==========
flash input setup and hold                      2, 5 ns      assumed
flash output valid after the falling edge       7 ns max     assumed
flash output hold after the falling edge        0 ns min     assumed
LVCMOS33 output buffer                          1.819 to     Trellis
                                                2.193 ns
LVCMOS33 input buffer                           0.921 to     Trellis
                                                0.970 ns
fabric routing between a pin and its flip-flop  0 to 3 ns    assumed
board trace, each way                           0.5 ns       assumed
``USRMCLK`` path, flip-flop to pin (u)          not known
=============================================== ============ ==========

================ =========================================== =================
Check            Derivation                                  Margin
================ =========================================== =================
data out, setup  16 + u - (3 + 2.193) - 2                    8.8 ns + u
data out, hold   32 + 0.6 x 1.819 - (16 + u) - 5             12.1 ns - u
data in, setup   24 - (u + 7 + 1.0 + 0.970 + 3)              12.0 ns - u
data in, hold    32 + u - 24 - 0.23                          7.8 ns + u
================ =========================================== =================

Every margin is positive while u is below 12.0 ns. At the 6 ns that the flash
engine's description assumes, the least margin is 6.0 ns.

Encoders
~~~~~~~~

Each of A and B passes a two-flop synchronizer on ``pix_clk`` (10 ns) and a
filter that takes a level once four samples agree, so an input level must last
five cycles (50 ns) to be taken. An edge of A and an edge of B are decoded in
their order only when they are at least two cycles (20 ns) apart, and
otherwise the decoder sees a step of two, which is neither forward nor reverse,
and the count is lost.

The line trigger falls every ``divider`` counts, and one line is 0.1 mm, so at
15 m/s the encoder gives 150,000 x ``divider`` counts a second, with a count
period of T. The encoder's phase error is assumed to be 45 electrical degrees
and its duty-cycle error a quarter of a count, which brings an edge of A to
within T / 2 of an edge of B and leaves each level at least 1.5 T long. Cable
and RS-422 receivers are assumed to add 20 ns of skew between A and B and
10 ns of pulse width distortion.

================================= ================================ ==========
Check                             Condition                        Bound
================================= ================================ ==========
A to B edge order                 T / 2 - 20 ns >= 20 ns           T >= 80 ns
level length                      1.5 T - 10 ns >= 50 ns           T >= 40 ns
================================= ================================ ==========

T must be at least 80 ns, so the encoder may give at most 12.5 million counts a
second, and ``divider`` must be at most 83 counts a line (1.2 um a count) at
15 m/s. The input side has no other limit, and the Z input is not used.

MDIO
~~~~

MDC is ``sys_clk`` / 64 (1.95 MHz, 512 ns, high for 256 ns). MDIO changes at
the ``sys_clk`` edge that drives MDC low, and read data is taken from a
two-flop synchronizer at the edge that drives MDC high, so it shows the pin as
it was 488 to 496 ns after the previous rising edge was launched. MDC and MDIO
leave fabric flip-flops through LVCMOS25 outputs (1.736 to 1.766 ns, Trellis)
with 0 to 3 ns of routing each (assumed). IEEE 802.3 clause 22 asks for at
most 2.5 MHz, 10 ns of setup and hold at the PHY, and PHY read data within
0 to 300 ns of the rising MDC edge.

================================= ================================ ==========
Check                             Derivation                       Margin
================================= ================================ ==========
MDC period                        512 - 400                        112 ns
MDIO setup at the PHY             256 - 3.1 - 10                   243 ns
MDIO hold at the PHY              256 - 3.1 - 10                   243 ns
read data, setup                  488 - (4.8 + 300 + 1.0 + 3.9)    178 ns
read data, hold                   512 - 496 - 0.23                 15.8 ns
================================= ================================ ==========

The read data figure counts MDC out (4.8 ns), the PHY (300 ns), the board both
ways (1.0 ns, assumed) and the input buffer with routing (3.9 ns).

Margins
~~~~~~~

================= ======================== ====================== =====================================
Interface         Tightest check           Margin                 State
================= ======================== ====================== =====================================
camera link       sampling point           0.31 ns each side      met on assumed camera and cable figures
RGMII receive     hold at the IDDRX1F      0.65 ns less the       met if the DELAYG ``SCLK_CENTERED``
                                           match error            matches T within 0.65 ns
RGMII transmit    hold at the PHY          0.65 ns - i            met while i is below 0.65 ns
SDRAM read        setup at the IDDRX1F     0.99 ns - i            met while i is below 0.99 ns
                                                                  (``DEL_VALUE`` 0)
SDRAM command     hold at the SDRAM        2.7 ns - i             met while i is below 2.7 ns
flash             data in, setup           12.0 ns - u            met while u is below 12.0 ns
encoders          A to B edge order        ``divider`` up to 83   met for 1.2 um a count or coarser
MDIO              read data, hold          15.8 ns                met
================= ======================== ====================== =====================================

None of these margins has been measured. The two fixes named above (no tap
on the SDRAM clock DELAYG and the RGMII receive delays) are in the RTL.

Field upgrade
-------------

The spot-colour plane runs through segmentation, labeling and matching in every
camera. Segmentation is built for five planes, and its cost is the difference
between that build (commit 11a08cd) and the four-plane build of release 1.0
(commit 978c566), each synthesized alone with ``synth_ecp5 -nowidelut`` as in
``tests/unit/pixel/ooc.sh``. The labeler's cost in the design as built is the
difference between the unit synthesized for four planes and for three (``sh
tests/unit/pixel/plane_cost.sh``). The matcher already closes five result
slots, one of them reserved for the spot colour, so its figure is the cost of
the fifth slot, which the design already carries.

=================== ========== ===== ===== ======== ===== ================================
Unit, per camera    LUT-eq.    LUT4  FF    LUT RAM  EBR   Basis
=================== ========== ===== ===== ======== ===== ================================
segmentation        497        247   316   35       0     five planes built against four
labeler             25         9     34    0        1     four planes against three
matcher             0          0     0     0        0     five slots built (the fifth
                                                          slot is 5 LUT-eq.)
hue window and fill 396        256   293   0        1     shading_sep, b7353d9 against
                                                          978c566
fill engine         65         29    65    0        0     a quarter of spot_fill at
                                                          b7353d9
=================== ========== ===== ===== ======== ===== ================================

LUT-equivalents count a CCU2C as two and a LUT RAM as four. Segmentation gives
each plane its threshold, run former, moment sums and a 32-run skid buffer.
Planes 0 to 3 keep their skid buffers in two EBR each, and that of plane 4 takes
34 of the 35 LUT RAMs, with a multiplexer between its two banks. At 11a08cd a
65-bit register followed the multiplexer in the fabric, where the EBR have
their own. Since b04cb24 the LUT RAM is read a cycle later than the EBR,
straight into the register that holds their outputs. The 55 CCU2C of the
difference are the plane's arithmetic, and the merge of five skid outputs
needs two LUT levels where four needed one. The labeler shares its labels, merge table,
moment records and divider among the planes, and a plane adds its prefetch
ring, its line counts and 512 words of the line store. The hue window row is
the difference of ``shading_sep`` synthesized alone at b7353d9 and at 978c566
(``tests/unit/pixel/ooc.sh``, ``runs/ooc-spot-fill.md``): 1,039 against 783
LUT4, 453 against 383 CCU2C, 2,579 against 2,286 flip-flops and 9 against 8
DP16KD, with 24 MULT18X18D in both. It holds the table index, maximum and
minimum of both pixels of a pair, the hue table, the registers 0x020 to
0x024, and the window test, write count and stream registers of the fill.
The fill engine row is a quarter of ``spot_fill`` synthesized alone (117
LUT4, 72 CCU2C, 261 flip-flops), whose eight divider stages each carry a
remainder, a divisor and a sector. Until 6fffe95 every camera had an engine of
its own, and the row was 624 LUT-equivalents and 534 flip-flops (7015acd,
``runs/ooc-pixel-spot.md``), more than twice the roughly 300 that the upgrade
plan assumed.

The segmentation row includes the three-bit plane index, the five-way plane
choice and the 80-bit ink input. The labeler's difference holds the plane
index at two bits. A fifth plane widens it to three bits and the four-way plane
choices of the labeler to five-way ones. That cost is not in the table.

Segmentation was reduced after these figures, for all planes alike and with
its outputs unchanged (run record "Segmentation reduced with its outputs
unchanged"). Built as above, segmentation with its run FIFO went from 1,810 to
1,610 LUT-equivalents a camera (6fffe95 against b04cb24), and segmentation
alone from 1,751 to 1,534. The difference in the table was not measured
again.

The labeler row above is the release 1.0 estimate. Built, the fifth plane
costs the labeler 789 LUT-equivalents, 175 flip-flops and one EBR a camera
(d0f371a against 978c566, ``runs/ooc-labeler-spot.md``), which includes 156
LUT4 of timing fixes, and the matcher 3 LUT-equivalents for the flag test.
A camera's share is then about 1,750 LUT-equivalents. The labeler was later
made 116 LUT-equivalents (136 packed logic cells) a camera smaller, with its
port traces equal cycle for cycle on every bench case (31ae1a0 against 6fffe95, both
synthesized alone with ``-cmp2softlogic``, ``runs/ooc-labeler-reduction.md``).

The whole design synthesized with the plane gives these figures
(``runs/pnr-spot-first.md``):

==================== ============= ============= ============== ============== ============== ============== =======
Resource             1.0 (17cbaa0) 1.1 (ed2a6ce) 1.1 (08ad398)  1.1 (6fffe95)  1.1 (b7353d9)  1.1 (8da5bee)  Device
==================== ============= ============= ============== ============== ============== ============== =======
LUT-equivalents      62,644        69,675        68,793         68,834         68,172         65,680
packed logic cells   65,069        72,700        71,344         71,383         70,723         68,054         83,640
flip-flops           57,069        61,403        60,851         60,860         60,041         60,165         83,640
LUT RAM              1,014         1,290         1,042          1,042          1,042          1,042
EBR                  186           194           202            202            202            202            208
MULT18X18D           106           106           106            106            106            106            156
==================== ============= ============= ============== ============== ============== ============== =======

The plane adds 7,031 LUT-equivalents by whole synthesis (ed2a6ce against
17cbaa0, with the capture and Ethernet changes of the same release, which are
small), against the requirements' estimate of about 3,000 LUTs and the plan's
2,900. At 08ad398 the matcher's job table and result buffer are back in block
RAM, because the plane needed 8 of the 22 block RAMs left, which brings the
device to 202 of 208. The packed figure is 85% of the logic cells, against
78% for release 1.0 and the plan's 81%, and that build was not placed and
routed within a practical time. One fill engine for the four cameras
(b7353d9 against 6fffe95, both with the synthesis script of 6fffe95,
``runs/ooc-spot-fill.md``) saves 662 LUT-equivalents, 660 packed logic cells
and 819 flip-flops, which leaves 84.6% of the logic cells packed. At 8da5bee
synthesis maps compares with a constant to LUTs, and segmentation and the
labeler are smaller with the same outputs, which brings the design to 81.4%
of the logic cells. The 1.0 RTL synthesized with the same flow packs into
64,145 (76.7%), so that the plane adds 5,139 LUT-equivalents and 8 EBR
(``runs/plane-cost.md``).

Block RAM room
~~~~~~~~~~~~~~

The plane fits the block RAMs only with the labeler's line store addressed
densely, in blocks of 64 words handed to the planes as their runs arrive
(2 x 20 blocks of 64 words, 5 EBR of a 30-bit store), with the block in the top
address bits. Addressed with a three-bit plane field in the middle, five
planes would span 4,096 words and take 8 EBR, and the plane would need 24 EBR
in all. The hue table takes one EBR a camera and the skid buffer of plane 4
is in LUT RAM, so the plane adds 8 EBR.

The front half-row of each camera holds all 26 of its sites: the link's line
buffer (2), the shading table (8), the hue table (1), the skid buffers of
planes 0 to 3 (8), the run FIFO (2) and the matcher (5). Release 1.0 had
moved the matcher's job table and result buffer into LUT RAM (commit
362a773, 1,476 LUT-equivalents and 576 flip-flops for 8 EBR) to make room for
the plane. The plane left 14 EBR free, so the tables are back in block RAM at
08ad398 and the device is at 202 of 208. The labeler's divider queue fields
stay in block RAM.
The spot plane's runs share the labeler's budget of 256 runs
and 512 labels a camera with the other four planes.
