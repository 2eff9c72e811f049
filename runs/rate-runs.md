# Full-length rate runs

`make rate` (`scripts/rate_run.py`) runs two cases through the top-level
testbench under Verilator and compares every unit boundary and every frame on
the wire with the model. `tests/cases/rate_full.json` sends all four cameras
1,024-pixel lines at 150,000 lines/s over whole 6,300-line repeats (630 mm at
0.1 mm a line), each repeat carrying wedges and lines of all four inks on both
webs, with 2% noise, blur, show-through and spurious marks. Every camera writes
a 2,048-line window of 128 pixels at the start of each repeat. From the second
repeat on, window k - 1 of one camera is read over Ethernet while the windows
of repeat k are written, the camera turning with each repeat, and the other
three are read after the windows close, each as 48 requests of 16 chunks.
`tests/cases/rate_lowest.json` runs 100 lines at 1,030 lines/s, the rate that
the budget document's latency section then gave as the lowest for the 1 ms
limit measured from the mark (it now takes the limit from the completing
line, which the matcher's 0.9 ms timer keeps at any rate), with
40-line repeats and no capture, because one 6,300-line repeat at that rate is
6.1 s of simulated time.

The script fails a run on any difference from the model, a line that the model
passes on and the pixel path does not, a result without its latency or later
than 1 ms, a dropped capture line, and a log without the testbench's report
lines.

## Speed

The testbench ran `smoke_basic` at 23.8 us of simulated time per second and
the full-rate run at 27.6 us/s, which is 0.24 s of wall time for every line
period of the four cameras at 150,000 lines/s, about 25 minutes for each
6,300-line repeat. Three repeats take 77 minutes, and five would take over two
hours, so `make rate` runs `REPEATS=3` unless told otherwise.

## Results

Both runs used the RTL of commit 62b4139 and the testbench of commit 45f3e6b,
which adds the pixel path report line (`tb: report pixel`).

| Figure | 150,000 lines/s, 3 repeats | 1,030 lines/s, 2 repeats |
|---|---|---|
| lines triggered per camera | 18,900 | 100 |
| lines passed on per camera (model and RTL) | 18,897 | 97 |
| lines lost | 0 on every camera | 0 on every camera |
| comparison with the model | 28 boundaries and frame kinds equal, 0 different | 27 equal, 0 different |
| result latency after the resolving line | 10.5 to 15.4 us, 12 results | 912.2 to 914.4 us, 8 results |
| pixel path busy, first to last pixel pair | 0.768 on every camera | 0.0053 |
| longest line through the pixel path | 512 `pix_clk` cycles | 512 cycles |
| capture | 12 windows written, 8 read back (6,144 chunk frames), no line dropped | none |
| deepest capture write FIFO level | 2,048 bytes on every camera | none |
| SDRAM, whole run and busiest 10 us | 0.249 and 0.910 utilisation, longest refresh interval 7.696 us | refresh only |
| simulated time | 126.5 ms | 97.4 ms |
| wall time, model and simulation | 150 s and 4,642 s | 2 s and 3,326 s |

The model passes on 18,897 of the 18,900 lines of each camera, because the
first lines after training are used to lock the link and are not passed on,
and the RTL passed on the same lines.

```
rate: 0 18900 18897 18897 0 0.768 512
rate: 12 result latencies, 10.478 to 15.376 us
rate: deepest write FIFO level 2048, 2048, 2048, 2048 bytes, dropped lines 0, 0, 0, 0, 6144 chunk frames read
rate: sdram init=1 restarts=0 cycles=15790728 active=33792 read=1572864 write=2359296 ... utilisation=0.249 busiest_10us=0.910 longest_refresh_us=7.696
rate: comparison 28 equal, 0 different
```

## Latency at the lowest rate

At 1,030 lines/s every result left 912 to 914 us after the first pixel pair
of the line that completed the last mark (line 0x25 or 0x26 of the repeat).
A matched mark resolves when the line tick passes its gate end, its extent and
two lines, or 0.9 ms (67,500 `obj_clk` cycles) after its first candidate,
whichever comes first. At this rate the next line comes 971 us after the last,
so the 0.9 ms timer closes every repeat, and the result waits for it. The
figure is within the 1 ms limit as the specification measures it, from the
line that completes the mark, with 86 us to spare, and the testbench's figure
leaves out the line buffer's commit and read time (about 5 us). The budget
document's latency section, which gives under 30 us at every rate, does not
hold below the rate at which the gate passes within 0.9 ms. Measured from the
mark itself, one line earlier, the latency is about 1.9 ms at this rate.

## Not covered

Only two of the eight windows read back were read while all four cameras were
writing. The readout was paced by the model, one request after each answer, and
the capture rate run (`runs/capture-rate.md`) remains the run with all four
windows written during a readout. The write FIFO reached its full 2,048 bytes
on every camera without dropping a line, as in that run. The lowest-rate run
has repeats of 40 lines rather than 6,300 lines and no capture.
