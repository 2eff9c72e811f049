# Capture rate

Written by `scripts/capture_rate.py` (`make capture-rate`) at commit 51be370. The case `tests/cases/capture_rate.json` opens a 2,048-line window of 128 pixels on every camera at 150,000 lines/s, twice, and reads the first windows of cameras 0 and 1 over Ethernet while the second windows are written. The host keeps 2 requests of 16 chunks outstanding and asks for the next one 50 us after the last chunk of the oldest has arrived, a turnaround that is assumed, not measured on a host. The run passed.

| Figure | Value |
|---|---|
| SDRAM words moved | 2,064,768 in 3,747,928 cycles, 275.5 MB/s |
| SDRAM utilisation, whole run and busiest 10 us | 0.551, 0.926 |
| longest refresh interval | 7.688 us |
| deepest write FIFO level after the first windows (block 6, 0x007) | 368, 368, 368, 368 bytes, cameras 0 to 3 |
| deepest write FIFO level at the end (block 6, 0x007) | 368, 368, 376, 376 bytes, cameras 0 to 3 |
| SDRAM initialization done, first window start (testbench) | 203.116 us, 285.560, 285.560, 285.560, 285.560 us |
| lines of the first windows before the initialization | 0, 0, 0, 0, cameras 0 to 3 |
| deepest write FIFO level before the initialization (testbench) | 0, 0, 0, 0 bytes, cameras 0 to 3 |
| deepest write FIFO level while those lines drain (testbench) | 0, 0, 0, 0 bytes at 0.00, 0.00, 0.00, 0.00 us |
| deepest write FIFO level after the FIFO was first empty (testbench) | 368, 368, 376, 376 bytes at lines 3, 3, 2401, 2160, against the budget's 760 |
| readout at the wire, read 1 (768 chunks) | 112.2 MB/s |
| readout at the wire, read 2 (768 chunks) | 112.2 MB/s |
| result latency during capture | 11.5 to 24.6 us, 276 results |

Testbench lines:

```
tb: report phy_reset_n low_at_us=0.000 low_for_us=10002.580 held=0
tb: report sdram init=1 restarts=0 cycles=3747928 active=21124 read=393216 write=1671552 precharge=21125 refresh=5163 mode=1 terminate=0 read_words=393216 write_words=1671552 utilisation=0.551 busiest_10us=0.926 longest_refresh_us=7.688
tb: report flash selects=2 read_id=1 read=0 write_enable=0 status=1 program=0 erase=0 ignored=0 unknown=0
tb: report mdio frames=0 reads=0 writes=0 other_address=0
tb: report pixel camera=0 lines=4457 valid_cycles=2281984 cycles=2971179 busy=0.7680 longest_line_cycles=512
tb: report pixel camera=1 lines=4457 valid_cycles=2281984 cycles=2971179 busy=0.7680 longest_line_cycles=512
tb: report pixel camera=2 lines=4457 valid_cycles=2281984 cycles=2971179 busy=0.7680 longest_line_cycles=512
tb: report pixel camera=3 lines=4457 valid_cycles=2281984 cycles=2971179 busy=0.7680 longest_line_cycles=512
tb: report fifo camera=0 init_done_us=203.116 first_window_us=285.560 lines_before_init=0 before_init=0 before_init_us=0.000 draining=0 draining_us=0.000 steady=368 steady_us=286.230 steady_y=3
tb: report fifo camera=1 init_done_us=203.116 first_window_us=285.560 lines_before_init=0 before_init=0 before_init_us=0.000 draining=0 draining_us=0.000 steady=368 steady_us=287.510 steady_y=3
tb: report fifo camera=2 init_done_us=203.116 first_window_us=285.560 lines_before_init=0 before_init=0 before_init_us=0.000 draining=0 draining_us=0.000 steady=376 steady_us=16272.270 steady_y=2401
tb: report fifo camera=3 init_done_us=203.116 first_window_us=285.560 lines_before_init=0 before_init=0 before_init_us=0.000 draining=0 draining_us=0.000 steady=376 steady_us=14665.600 steady_y=2160
- Verilator: $finish at 30ms; walltime 1161.224 s; speed 27.780 us/s
pix_cam0.txt: 4457 units equal
pix_cam1.txt: 4457 units equal
pix_cam2.txt: 4457 units equal
pix_cam3.txt: 4457 units equal
ink_cam0.txt: 4457 units equal
ink_cam1.txt: 4457 units equal
ink_cam2.txt: 4457 units equal
ink_cam3.txt: 4457 units equal
rec_cam0.txt: 4457 units equal
rec_cam1.txt: 4457 units equal
rec_cam2.txt: 4457 units equal
rec_cam3.txt: 4457 units equal
obj_cam0.txt: 4457 units equal
obj_cam1.txt: 4457 units equal
obj_cam2.txt: 4457 units equal
obj_cam3.txt: 4457 units equal
res_cam0.txt: 69 units equal
res_cam1.txt: 69 units equal
res_cam2.txt: 69 units equal
res_cam3.txt: 69 units equal
mdio: 0 lines equal
flash_pages: 0 lines equal
tx capture chunk: 1536 frames equal
tx register response: 10 frames equal
tx result camera 0: 69 frames equal
tx result camera 1: 69 frames equal
tx result camera 2: 69 frames equal
tx result camera 3: 69 frames equal
```

## Waiting request and start after the initialization

The runs of 22aaa35 and 7881733 read at 111.3 and 111.5 MB/s only because the host asked
for the next 16 chunks 0.5 us after the last chunk of a request, and its
deepest write FIFO levels (1,544 to 1,552 bytes) were the four lines of every
camera that waited for the SDRAM initialization (Cause of the deepest level,
below). At 51be370 the device keeps one chunk request waiting while it serves
another, and no window starts before `init_done`. The case's host now keeps
two requests of 16 chunks outstanding and asks for the next one 50 us after
the last chunk of the older one. A case with capture starts its encoders
after the SDRAM initialization, so the first windows open on line 3 at
285.56 us, 82 us after `init_done`.

| Figure | 22aaa35 and 7881733 | 51be370 |
|---|---|---|
| host | one request outstanding, next 0.5 us after its last chunk | two outstanding, next 50 us after the last chunk of the older |
| readout, reads 1 and 2 | 111.3 and 111.5 MB/s | 112.2 and 112.2 MB/s |
| link idle at a request change | 3.3 to 4.9 us (22aaa35) | 2.2 to 3.0 us: 11.10 to 11.88 us between chunk frames of camera 0's read, against 8.88 us within a request |
| deepest write FIFO level (block 6, 0x007) | 1,544 to 1,552 bytes, the start-up backlog (both runs) | 368 to 376 bytes |
| lines waiting for the initialization | 4 a camera | 0 |

The gap at a request change is the slot take and the first fetch of the
waiting request, against 4.3 us in the budget (Capture readout). The deepest
level of 368 to 376 bytes is the one that the run of 7881733 found after its
backlog had drained, within the 760 bytes derived in the budget. The derived
worst case is still not reached in simulation.

Not checked: a host that loses a chunk and asks again while two requests are
outstanding, and readout with windows wider than 128 pixels.

## Cause and fix, first runs

In the run of 7dbc33f every camera's deepest write FIFO level read 2,048
bytes, and the readout, paced by the model with a 20 us margin after each
request of 16 chunks and computed from that pacing rather than measured,
came to 101.1 MB/s.

The level was not a full FIFO. `capture_fifo` reports a free count of zero
while it flushes after a reset and for a cycle after, and the pixel side took
that as its lowest free count, so block 6 read 2,048 bytes after every reset
with no line written. The FIFO now tells the pixel side when its free count is
a level (0f8be25), and the unit bench reads zero after reset and fails on the
old RTL. The worst wait of a camera and the level it gives are derived in
`doc/budgets.rst` (Capture write FIFO): 996 `sys_clk` cycles, two lines and
784 bytes at most, of which block 6 sees at most 760.

The readout is now measured at the wire from the chunk frames that the
testbench's transmit monitor reports (`tb: chunk` lines). The host asks for
the next 16 chunks 0.5 us after the last chunk of a request, and the reader
takes the next SDRAM turn when it has no chunk to send (d92d457). The device
still serves one request at a time, so the link idles between requests for
the request frame and the first fetch, 3.3 to 4.9 us in this run against the
4.2 us of the budget.

| Figure | 7dbc33f | 22aaa35 |
|---|---|---|
| deepest write FIFO level, cameras 0 to 3 | 2,048 bytes each, the reset artefact | 1,544 to 1,552 bytes, before the readout started |
| readout | 101.1 MB/s, from the model's pacing | 111.3 and 111.5 MB/s, measured at the wire |

The reads of cameras 0 and 1 start at triggers 2072 and 3236 instead of 2062
and 3230. With the tighter pacing the old triggers put a request within the
model's 20 us guard of a window start of its camera, which the model refuses.

The measured level, about four lines, is twice the two lines that the
derivation allows, and it was reached before the first read (the level read
at trigger 2060 equals the one at the end). Its cause was not found in this
run: the level register keeps only the deepest value since reset, and the run
gives no time for it. The RTL of this run is that of d92d457; 935d378 only
added records and moved the case's read triggers.

Not checked: the readout with a result every 24th of a second instead of
every 64 lines, and windows wider than 128 pixels at the full line rate.

## Cause of the deepest level

The case was run again at 7881733, which adds a write FIFO probe to the
testbench (`tb: report fifo`, and `+fifo_trace` for every new deepest level
with the writer, arbiter and SDRAM controller states). The RTL is that of
99a9899. The run passed the comparison with the model (28 equal, 0 different)
and block 6 read the same 1,544, 1,552, 1,552 and 1,552 bytes as above, as
did a 300-line cut of the case (not kept) with one read of 0x007 at trigger
250.
The record below was written from that run by `scripts/capture_rate.py
--report-only` at fe16357, whose testbench and RTL are the same.

The level is the start-up backlog. The testbench sends its setup frames, the
capture enables among them, by 94.6 us, while `phy_reset_n` is still low (the
receive driver ignores it), and starts the encoders 50 us later. Every
camera's first window opens on line 3 at 177.05 us, and the SDRAM controller
sets `init_done` at 203.116 us. Until then the writer holds camera 0's first
burst with the arbiter's command not taken, and lines 3 to 6 of every camera
wait in its FIFO: 4 x 49 entries less the three on the read side, and less
camera 0's header that the writer had taken. The header of line 7 then adds 8
bytes on cameras 1 to 3, and camera 0 gets its line 7 while its first burst is
written. The backlog is gone before line 11. After that, through both reads
and the second windows, no FIFO held more than 376 bytes.

```
tb: 5 setup frames sent at 94.607 us
tb: encoders start at 144.607 us
tb: capture camera 0 window start y=3 at_us=177.050 init_done=0
tb: capture sdram init_done at_us=203.116
tb: capture camera 0 level=1536 at_us=203.120 y=6 writer=S_BURST on 0 arbiter=A_COMMAND sdram=S_IDLE
tb: capture camera 1 level=1544 at_us=203.120 y=6 writer=S_BURST on 0 arbiter=A_COMMAND sdram=S_IDLE
tb: capture camera 1 level=1552 at_us=203.740 y=7 writer=S_WRITE on 0 arbiter=A_DATA sdram=S_BURST
tb: capture camera 0 level=1544 at_us=204.370 y=7 writer=S_WRITE on 1 arbiter=A_DATA sdram=S_BURST
tb: report fifo camera=0 init_done_us=203.116 first_window_us=177.050 lines_before_init=4 before_init=1536 before_init_us=197.710 draining=1544 draining_us=204.370 steady=368 steady_us=231.050 steady_y=11
tb: report fifo camera=1 init_done_us=203.116 first_window_us=177.050 lines_before_init=4 before_init=1544 before_init_us=198.990 draining=1552 draining_us=203.740 steady=368 steady_us=232.330 steady_y=11
tb: report fifo camera=2 init_done_us=203.116 first_window_us=177.050 lines_before_init=4 before_init=1544 before_init_us=200.270 draining=1552 draining_us=203.750 steady=376 steady_us=14857.090 steady_y=2205
tb: report fifo camera=3 init_done_us=203.116 first_window_us=177.050 lines_before_init=4 before_init=1544 before_init_us=201.550 draining=1552 draining_us=203.750 steady=376 steady_us=14270.420 steady_y=2117
- Verilator: $finish at 30ms; walltime 1657.064 s; speed 18.200 us/s
```

| Deepest level, cameras 0 to 3 | Bytes |
|---|---|
| block 6, 0x007, at the end | 1,544, 1,552, 1,552, 1,552 |
| before `init_done` | 1,536, 1,544, 1,544, 1,544 |
| from `init_done` until the FIFO is first empty | 1,544, 1,552, 1,552, 1,552 |
| after that, to the end of the run | 368, 368, 376, 376 |
| derived bound after the backlog (Budgets, Capture write FIFO) | 760 |

The other suspects were ruled out by the same run. The probe computes the level
as block 6 does, 8 bytes for every 64-bit entry between the write pointer and
the read pointer, and agreed with the register on every camera, so the
register counts what the derivation assumes. The four cameras' lines do start
in the same cycle (every window start is at the same time), but their windows
at x0 = 0, 256, 512 and 768 end 1.28 us apart, and after the backlog that
gives no more than one line in any FIFO. The second windows start on line
2103 while camera 0's window is read, and the deepest levels of cameras 2 and
3 after the backlog (376 bytes, lines 2205 and 2117) fall in that stretch, one
entry above the 368 bytes of the rest of the run.

The case `cap_sys_reset`, run with the same testbench, sends fewer setup
frames and opens camera 0's first window at 173.56 us. Five lines then wait,
one short of a loss, and the level reaches 1,928 bytes. It passed the
comparison with the model (28 equal, 0 different).

```
tb: capture camera 0 window start y=3 at_us=173.560 init_done=0
tb: capture sdram init_done at_us=203.116
tb: report fifo camera=0 init_done_us=1437.036 first_window_us=173.560 lines_before_init=5 before_init=1928 before_init_us=202.180 draining=1928 draining_us=203.120 steady=368 steady_us=208.850 steady_y=8
```

Not checked: a window opening while the SDRAM initializes after a `sys_clk`
reset alone, which the derivation treats the same way, and the worst case of
the derived wait, which no run has produced.
