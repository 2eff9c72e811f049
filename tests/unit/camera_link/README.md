# camera_link bring-up bench

The bench drives the pins of one `camera_link` at bit level through the
behavioral models of ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F in `sim/ecp5`. The
camera sends a 280 MHz DDR clock centered in the data eye and eight lanes with
skews from -2 to +2 UI, one lane a further word late, and 40 ps of random jitter
on every data edge. Its word clock runs 120 ppm fast against a 100 MHz
`pix_clk`, and it sends one line per trigger, 980 words apart.
`gen_lines.py` writes the lines with Python's `zlib.crc32`, and the bench
checks every pixel that leaves the unit against them.

| Trigger | Camera | Expected |
|---|---|---|
| 0 on | line numbers from 0xFFF0, wrapping through zero | lock from three lines, y equal to the trigger count |
| 5 to 10 | odd lines start late and end 4 to 8 words before the next trigger, even lines start 2 words after theirs, 10, 6 and 8 idle words after the line before | every line passed on without a gap flag |
| 11 | bad CRC | line dropped, line 12 with the gap flag |
| 18 | no line | line 19 with the gap flag |
| 24 to 26 | no lines | line 27 with the long-gap flag |
| 32 on | numbers 1,000 further on | 16 mismatches, a loss, relearned on line 50 |
| 60 to 67 | bad CRC | loss after the eighth, relock |
| 170 | one edge clock cycle removed (2 UI slip) | loss, relock |
| 280 | `cam_rst_req` in mid-line | loss, relock |
| 400 | `pix_rst` in mid-line | access refused during reset, answered in the first cycle after it, relock |
| after the last line | link enable (0x000) cleared while running | one loss, counted once, the camera shown lost (0x001 bit 3) |

Every loss must come within 20 us of its cause (80 us for the CRC run) and be
followed by a relock within 20 ms. The Gray counts that cross between the
clocks are checked to change one bit at a time.

| Target | Runs |
|---|---|
| `make run` | `make counters`, then the bench under Verilator, ending with `N passed, N failed` |
| `make counters` | `counter_bank` under Icarus against the bench's own counts, and a crowded run that must report a lost step |
| `make variants` | -150 ppm with mirrored skews, and +300 ppm with another late lane |
| `make planted` | lanes crossed at the pins, which must fail |
| `make four-state` | Icarus, no unknown control output after `pix_rst`, and a run without reset that must fail |
| `make lint`, `make icarus` | Verilator `-Wall`, `read_slang` and Icarus on the unit |
| `make -j2 ooc` | out-of-context timing of `link_core`, seeds 1 and 2 |
| `make io-check` | `camera_link` placed with its I/O cells on bank 7 pins |
