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

## Spot marks on plane 4

`make rate-spot` runs `tests/cases/rate_full_spot.json`, which is the strip,
capture and readout of `rate_full.json` with the orange ink of the model's
table (solid hue 109, chroma 204) added as a spot wedge (10 x 16 pixels) and a
spot bar (16 x 3) below the process marks of every repeat, each camera with
its own true spot offset. The hue window is 45 to 173 with a chroma floor of
40 and a plane 4 threshold of 40, the working values of the accuracy runs
(`runs/accuracy.md`, Plane 4). The plane is enabled on all four cameras at
trigger 30, in the first register request while lines flow, because the
model places a switching write at this rate only in the first requests of a
case. The first spot mark starts 18 lines later. The job table takes
both spot marks as plane 4 entries, so slot 4 of every result carries them,
and the spot bar is the last mark of each repeat, so the latency is measured
from a plane 4 mark. Besides the checks above, the script fails a case with
spot marks when a received result of any camera has slot 4 without a
matched mark, or a camera has no result. `tests/test_rate_run.py` shows this
on made-up result files, and a copy of the run below with slot 4 of camera
1's result cleared failed with `camera 1: slot 4 empty in the results of
repeats [0]`.

The model accepted the case at one and at three repeats (44 s and 176 s,
`python3 -m model.run` on the case that `rate_run.py` writes), and expects
two of two spot marks matched in slot 4 of all 12 results of the three-repeat
run. Both runs below used the RTL and testbench of b25b7d5 with the case as
committed in ca7496b, side by side on one testbench build and beside other
runs, one repeat with the script of b25b7d5 and three repeats, as
`make rate-spot` runs them, with the script of ca7496b:

    python3 scripts/rate_run.py tests/cases/rate_full_spot.json --repeats 1 --build build/rate-spot
    python3 scripts/rate_run.py tests/cases/rate_full_spot.json --repeats 3 --build build/rate-spot --simulator build/rate-spot/tb/tb_top

| Figure | 1 repeat | 3 repeats |
|---|---|---|
| lines triggered, passed on, lost per camera | 6,300, 6,297, 0 | 18,900, 18,897, 0 |
| comparison with the model | 27 boundaries and frame kinds equal, 0 different | 28 equal, 0 different |
| result latency after the resolving line | 11.228 to 16.146 us, 4 results | 11.228 to 16.146 us, 12 results |
| slot 4 | two of two spot marks matched in each of the 4 results | the same in each of the 12 results |
| pixel path busy, longest line | 0.768, 512 `pix_clk` cycles | the same |
| capture | 4 windows written, none read (the reads start in the second repeat), no line dropped, deepest write FIFO level 368 bytes | 12 windows written, 8 read back (6,144 chunk frames), no line dropped, deepest write FIFO level 368 to 376 bytes |
| SDRAM, whole run and busiest 10 us | 0.149 and 0.538, longest refresh interval 6.416 us | 0.249 and 0.920, 7.688 us |
| wall time, model and simulation | 56 s and 2,000 s (21.3 us/s) | 175 s and 5,440 s (23.3 us/s) |

```
rate: 12 result latencies, 11.228 to 16.146 us
rate: deepest write FIFO level 368, 368, 376, 376 bytes, dropped lines 0, 0, 0, 0, 6144 chunk frames read
rate: plane 4 matched in 12 of 12 results
rate: comparison 28 equal, 0 different
rate: PASS
```

The plane 4 line was not printed by the script of b25b7d5 that ran the one
repeat. The assessment of ca7496b, run afterwards on its folder, gives
`plane 4 matched in 4 of 4 results` and no failure. The spot errors received
for repeat 0 (camera 0: +0.387 lines, -0.547 pixels against a true +0.4,
-0.6) are equal to the model's. The three repeats took 97 minutes from start
to verdict.

## Not covered

Only two of the eight windows read back were read while all four cameras were
writing. The readout was paced by the model, one request after each answer, and
the capture rate run (`runs/capture-rate.md`) remains the run with all four
windows written during a readout. The write FIFO reached its full 2,048 bytes
on every camera without dropping a line, as in that run. The lowest-rate run
has repeats of 40 lines rather than 6,300 lines and no capture.
