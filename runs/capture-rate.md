# Capture rate

Written by `scripts/capture_rate.py` (`make capture-rate`) at commit 935d378. The case `tests/cases/capture_rate.json` opens a 2,048-line window of 128 pixels on every camera at 150,000 lines/s, twice, and reads the first windows of cameras 0 and 1 over Ethernet in requests of 16 chunks, each sent 0.5 us after the last chunk of the one before, while the second windows are written. The run passed.

| Figure | Value |
|---|---|
| SDRAM words moved | 2,064,768 in 3,734,363 cycles, 276.5 MB/s |
| SDRAM utilisation, whole run and busiest 10 us | 0.553, 0.894 |
| longest refresh interval | 7.672 us |
| deepest write FIFO level after the first windows (block 6, 0x007) | 1,544, 1,552, 1,552, 1,552 bytes, cameras 0 to 3 |
| deepest write FIFO level at the end (block 6, 0x007) | 1,544, 1,552, 1,552, 1,552 bytes, cameras 0 to 3 |
| readout at the wire, read 1 (768 chunks) | 111.3 MB/s |
| readout at the wire, read 2 (768 chunks) | 111.5 MB/s |
| result latency during capture | 11.5 to 24.6 us, 276 results |

Testbench lines:

```
tb: report phy_reset_n low_at_us=0.000 low_for_us=0.300 held=0
tb: report phy_reset_n low_at_us=0.308 low_for_us=10002.272 held=0
tb: report sdram init=1 restarts=0 cycles=3734363 active=21124 read=393216 write=1671552 precharge=21125 refresh=5113 mode=1 terminate=0 read_words=393216 write_words=1671552 utilisation=0.553 busiest_10us=0.894 longest_refresh_us=7.672
tb: report flash selects=2 read_id=1 read=0 write_enable=0 status=1 program=0 erase=0 ignored=0 unknown=0
tb: report mdio frames=0 reads=0 writes=0 other_address=0
- Verilator: $finish at 30ms; walltime 1140.969 s; speed 26.406 us/s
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

## Cause and fix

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
