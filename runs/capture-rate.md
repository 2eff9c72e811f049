# Capture rate

Written by `scripts/capture_rate.py` (`make capture-rate`) at commit 7dbc33f. The case `tests/cases/capture_rate.json` opens a 2,048-line window of 128 pixels on every camera at 150,000 lines/s, twice, and reads the first windows of cameras 0 and 1 over Ethernet in requests of 16 chunks, one after the other, while the second windows are written. The run passed.

| Figure | Value |
|---|---|
| SDRAM words moved | 2,064,768 in 3,734,956 cycles, 276.4 MB/s |
| SDRAM utilisation, whole run and busiest 10 us | 0.553, 0.915 |
| longest refresh interval | 7.696 us |
| deepest write FIFO level after the first windows (block 6, 0x007) | 2,048, 2,048, 2,048, 2,048 bytes, cameras 0 to 3 |
| deepest write FIFO level at the end (block 6, 0x007) | 2,048, 2,048, 2,048, 2,048 bytes, cameras 0 to 3 |
| readout as paced by the model, 16 chunks a request | 101.1 MB/s |
| result latency during capture | 11.6 to 24.8 us, 276 results |

Testbench lines:

```
tb: report phy_reset_n low_at_us=0.000 low_for_us=10002.572 held=0
tb: report sdram init=1 restarts=0 cycles=3734956 active=21124 read=393216 write=1671552 precharge=21125 refresh=5137 mode=1 terminate=0 read_words=393216 write_words=1671552 utilisation=0.553 busiest_10us=0.915 longest_refresh_us=7.696
tb: report flash selects=2 read_id=1 read=0 write_enable=0 status=1 program=0 erase=0 ignored=0 unknown=0
tb: report mdio frames=0 reads=0 writes=0 other_address=0
- Verilator: $finish at 30ms; walltime 991.147 s; speed 30.406 us/s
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
