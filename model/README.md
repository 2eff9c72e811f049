# Reference model

The model is a bit-exact Python description of one camera pipeline, repeated
for the four cameras, and of the Ethernet port. It follows the data formats and
arithmetic of the specification, and `python3 -m model.run CASE OUTDIR` writes
the exchange files that the top-level testbench drives and compares. It needs
Python 3.11 and NumPy only.

| Module | Contents |
|---|---|
| `crc` | CRC-32 of the link and of the Ethernet FCS |
| `link` | link words of one line (`encode_line`, `decode_line`), idle and SOL words |
| `pixel` | shading (`shade`), ink separation (`separate`) and the five planes of the ink bus (`ink_planes`) |
| `spot` | the hue table fill and the spot value of plane 4 |
| `switching` | block 2 spot registers of a camera (`SpotPlane`): fill time, refusals and the line on which an enable or disable takes effect |
| `segment` | runs of a line (`find_runs`) and the run FIFO records |
| `labeler` | `Labeler`, object and line tick records, the divider (`centroid`) |
| `matcher` | `Matcher` and the result payload |
| `eth` | frames, ARP, register bus and capture readout datagrams, `RegisterBus`, `Device` |
| `capture` | capture windows, slots and readout, block 6 |
| `flash` | block 7 and the contents of the configuration flash |
| `mdio` | MDIO operations, the PHY reset pulse and the testbench PHY |
| `relock` | receiver training after a loss, and the deskew line it gives |
| `strip` | synthetic strips with known offsets, and the ink model |
| `chain` | pixel path, segmentation and labeler of one camera in sequence |
| `run` | a test case from JSON to exchange files |
| `accuracy` | the centroid accuracy run |
| `crosscheck` | the labeler against a flood fill of random planes |

## Test cases

A case is one JSON object. Keys that are marked per camera take either one
value for every camera or an object keyed by camera number (`"2"`), in which
`"all"` gives the value of the cameras not named.

| Key | Default | Meaning |
|---|---|---|
| `seed` | 0 | seed of the strip noise and spurious marks |
| `lines` | required | triggers per web, which is also the number of lines each camera sends |
| `line_rate` | required | lines per second of both webs, which sets the matcher's clock |
| `encoder_divider` | 1 | encoder counts per line trigger |
| `thresholds` | 128 each | per camera, four plane thresholds (0x800 to 0x803), or five with plane 4 (0x804) |
| `spot` | none | per camera, the spot plane: `hue_start`, `hue_end` (0 to 1,535), `chroma_floor`, `threshold` (0 to 255) and optional `enable_trigger`; below |
| `matrix` | identity | per camera, 3 x 3 separation matrix, 4096 is unity |
| `min_pixels` | 4 | per camera, minimum pixel count of an object |
| `shading_cameras` | none | cameras whose dark and gain tables are written to flatten the strip illumination, while the others keep the reset tables |
| `gate_y`, `gate_x` | 8, 16 | gate half-sizes of marks that give none of their own |
| `matcher` | | `reference_plane` (3, may be 4), `line_height` (6), `acq_min` (every mark), `track_min` (0, half) |
| `strip` | required | strip description, below |
| `link` | | `line_start` per camera (first camera line number, 0), `ppm` per camera (0), `skew_ps` per camera (eight lanes, 0), `start_delay` per camera (`[trigger, words]` pairs, none), `unconnected` (list of cameras with no camera on the link) |
| `faults` | none | list of `{"kind", "camera", "trigger"}` |
| `network` | | `device_mac`, `device_ip`, `host_mac`, `host_ip`, `host_port`, `result_mac`, `result_ip` (default the host's), `result_port` (0x5245), `result_enable` (15), `session` (1) |
| `bus_checks` | none | extra register bus traffic: `bad_fcs`, `repeat_last`, `stale`, `arp`, `power_up_status` (Power-up loss) |
| `bus_during` | none | register requests while lines flow, below |
| `runs_may_drop` | false | the case may overflow a skid buffer or the run FIFO |
| `drain_us` | 200 | time that the testbench runs on after the last line |
| `capture` | none | per camera, block 6 settings written in the setup: `x0`, `width`, `lines`, `period`, `enable` (1) |

A `start_delay` pair holds the line of that trigger until the given number of
words after the trigger, and the model writes it to `setup.txt` for the link
driver. The line must still end before the next trigger, so the expected files
do not change, and a camera with a start delay may have no loss.

The model refuses a case with a key, a mark field, a bus check or a fault kind
that it does not know, so nothing in a case is silently ignored.

MAC addresses are written as `"02:00:00:00:00:01"` and IP addresses as
`"192.168.1.10"`.

Strip keys:

| Key | Meaning |
|---|---|
| `repeat_length` | repeat length R in lines |
| `first_line` | web line of the lead mark's center in repeat 0 |
| `layout` | marks of one repeat, lead mark first: `ink` (a process ink or `spot`), `type` (`wedge` or `line`), `y` and `x` of the center, `width`, `height`, optional `shape` (`chevron`), `gy`, `gx` |
| `offsets` | per camera (keyed by number), per ink (`spot` too), true `[lines, pixels]` register offset |
| `spot_ink` | the spot ink of `spot` marks: a name of `strip.SPOT_INKS` or an `[R, G, B]` transmission |
| `side_shift` | pixels added to every x on the bottom side (cameras 1 and 3) |
| `noise` | additive Gaussian noise on the raw values, fraction of full scale RMS |
| `blur` | Gaussian blur sigma in pixels |
| `show_through` | strength of the mirrored other side of the web, 0 to 1 |
| `missing` | `[camera, repeat, mark]` triples that are not printed |
| `spurious` | spots of random ink per camera, placed away from every gate |
| `dots` | rows of one-pixel dots on every camera: `ink`, lines `first` to `last`, `count` dots from `x` every `step` pixels, and `odd_x` added to x on odd lines |
| `dark_level`, `falloff` | raw dark level and relative illumination loss at the strip edges |

The job table is derived from the layout. Offsets are taken from the lead mark
and rounded, and the extent below the centroid is half the mark height rounded
up plus two lines. Every non-lead mark must start its gate below the lead's
extent, and `strip.job_table` does not move marks to make that true.

Faults:

| Kind | Effect |
|---|---|
| `bad_crc` | the line is sent with its CRC word inverted in bit 0 |
| `drop_line` | the trigger sends no line (`skip`) |
| `skip_number` | the camera line number advances by two from this trigger on |
| `unplug` | the cable is pulled in the middle of this trigger's line for `duration_us`, and with `line_start` the camera numbers the next trigger's line from that value |
| `slip` | every lane slips by `ui` (1 to 3) unit intervals after this trigger's line |

## Spot plane

A case with `spot` writes, in the setup of each camera it names, the plane 4
threshold and then the hue start, hue end and chroma floor, each of which
restarts the fill. A case without it writes no spot register, and four
`thresholds` write 0x800 to 0x803 only, so a 1.0 case gives the same frames
and records as before. The plane is enabled only while lines flow:
`enable_trigger` becomes a write of 0x020 = 1 in the register request of that
trigger, ahead of the other checks of the trigger. `registers` checks may
write and read 0x020 to 0x024 of block 2 as well.

The model keeps the spot registers of each camera with their time
(`model/switching.py`) and runs the host frames once ahead on a copy, because
the registers decide which lines have the plane in effect before the chain
runs. Writes are refused as `registers.rst` gives it (enable while the fill is
busy, window while 0x020 holds 1, hue above 1,535), and a read of 0x024 gives
the fill busy bit and the state of the line that last reached the classifier.

| Figure | Value | Basis |
|---|---|---|
| line at the classifier | 5.67 us after its trigger | 14 ns to the line start, 771 words at 140 MHz, 0.15 us for the count crossing, reader and shading, estimated |
| fill | 163.84 to 164.48 us | 16,384 entries a cycle at 100 MHz, and up to 64 cycles for the divider and the register crossing |
| fill from the setup | ends by 164.48 us less 50 us and one line period after trigger 0 | the setup ends at least that long before trigger 0 |
| operation time | from 1 us before its model time to 0.25 us times its place in the request (1 for the first) after it | the model runs a request 1 us after its last byte |
| carried error | each earlier register request adds -1 us and 0.25 us per operation to that interval, any other datagram -1 and +1 us | the host times each datagram from the previous answer |
| margin | 0.5 us | trigger filter and the estimates above |

A write that switches the plane is refused (`CaseError`) when the first pixel
pair of any trigger's line may reach the classifier within the margin of its
interval, and an enable or a status read when the fill may end within the
margin. A switching write or a status read is also refused from the line
before a camera's loss to the end of the first line after its relock, and a
fill that may wait for a line with the plane in effect is timed from the end of
that line. The errors add up over a case, so a case at 150,000 lines/s can
switch the plane in its first two or three requests only, and later requests
need a lower line rate. The classifier figure has not been measured on the RTL.

## Output

`model.run` writes every file of the exchange table in the verification
document. The ink file carries five planes a pixel, plane 4 zero on every
line without the spot plane. The web line number in `expect_pix` and `expect_ink` is four hex
digits, and the gap flags are `0` or `1`. Frames in `rx_frames.hex` and
`expect_tx.txt` are one frame a line, as contiguous hex bytes. `setup.txt`
writes `encoder_hz WEB RATE`, `ppm CAMERA VALUE`, `skew_ps CAMERA LANE VALUE`,
`start_delay CAMERA TRIGGER WORDS`, `unconnected CAMERA`, `drain_us` and the
`fault` lines of the testbench. The model also writes `model_truth.json` with the true center of every
mark.

The register setup is one session. Its first request reads the identity and
writes the device MAC and IP and the result destination and enable (Power-up
loss), addressed to the reset MAC and IP, and the requests after it write
every register that the case sets, the matcher enable of each camera last. The model then takes its thresholds, tables and job from
the register values that the requests left, so a wrong address shows as a wrong
expected record.

Dropped runs depend on timing, which the model does not predict. A case with
`runs_may_drop` writes `runs_may_drop 1` to `setup.txt`, and its expected
records are those of a run without drops. The `pix` and `ink` files are then
compared in full, `rec` only on lines whose received end-of-line record has the
dropped flag clear, and `obj`, `res` and the result frames not at all.

## Camera loss

An `unplug` or `slip` fault, or a camera domain reset in `bus_during`, makes the
camera lost. The fault writes its `fault` line to `setup.txt` (a reset writes
`fault reset camN US`, which the testbench accepts and leaves to the register
write), and the model predicts the camera under these rules:

- An unplugged camera loses the line that it was sending, and a slipped camera
  loses every line after the slip. A reset camera loses the line in flight
  when the reset write runs.
- Every line passed on before the loss is processed by the labeler before the
  abort, which then discards the open objects. At line rates above about
  120,000 lines/s the abort of an unplug can overtake the last line before it
  in the RTL, so the last line tick may differ.
- The matcher keeps its state. A repeat that its timers would close while the
  camera is lost makes the model refuse the case.
- The last result, or the empty result, is sent with status bit 2 when the loss
  is seen and again whenever the web's trigger count has advanced by R, up to
  the relock or the last trigger. The loss is taken as seen 64 `pix_clk`
  cycles after the cable is pulled, 1,024 `cam_clk` cycles after a slip, and
  at once after a reset write.

The clock is back when the cable is plugged in again, after the slip, or at the
reset write. The receiver then trains, and the model follows the relock rule
of the specification (`model/relock.py`): it builds the camera's word stream
from its triggers (a line starts two words after its trigger, the cable is
pulled at word 385 of the line), runs the training steps over the counted idle
words, and takes the first line whose SOL follows them as the deskew line.
Then, as at start-up, the deskew line and two learning lines are not passed on,
the third learning line is, and the sequencer learns a new offset. The matcher
goes on with its state, so the line ticks after the relock resolve the marks
that fell in the loss.

Training starts 96 `pix_clk` cycles (and 0.3 us for the synchronizers) after a
slip is found or after a reset write, which the model places 5 us late to
cover the error of its own timing. After a replug the rule allows a start
anywhere from the return of the clock to 1,024 words and 96 cycles later,
depending on the phase of the sequencer's restart loop, and a camera whose
domain was not reset may even pass lines at once. The model takes the latest
start. In a local run of the relock cases with this rule (the commit that added
`model/relock.py`, `python -m pytest tests/test_top.py -k "dr1_replug or dr3_reset_access or
r2_3_loss_flag or r2_2_word_slip"`), the RTL passed its first line after the
replug at the model's first line in `dr1_replug` (line 243, 476 us after the
plug-in), where the clock came back while the sequencer waited in its loop and
the idle watchdog restarted the training, and one line earlier in
`r2_3_loss_flag`, where the domain was reset at the return. With its unplug
lengthened to 340 us, `dr3_reset_access` also passed the model's first line. So the model cannot say to the
line where a replug or a reset falls in every case. It
writes `expect_skip.txt` with one line `skip CAMERA FIRST LAST` for such a
camera, and the comparison leaves out that camera's `pix`, `ink`, `rec` and
`obj` units whose web line (the line tick for `obj`) lies from FIRST to LAST.
The window starts at the last line before the loss and ends before the model's
first line after the relock, or at the last trigger when the camera does not
relock in the case. The held results of such a camera are compared by payload,
each against the held results that the model expects. At least one must be
sent, and no more than the model expects, because the RTL relocks no later
than the model. Its other results are compared in order as
usual.

The held result is the last result of the lines that the model passes before
the loss, which the loss order of the specification guarantees for the RTL as
well. The first held result is placed 65.5 us after the loss and the resends
every R trigger counts after that. The line before the loss is the one line
whose fate is open, so the model feeds it to a copy of the chain and refuses
the case if that line would close a repeat.

The lines that the RTL may pass inside the window reach its labeler and
matcher but not the model's. A case must therefore place the loss and both
ends of the relock in lines without marks. `tests/cases/dr1_replug.json`,
`tests/cases/dr3_reset_access.json` and `tests/cases/r2_3_loss_flag.json` do
so with a 64-line repeat, in which the marks fill about 38 lines and leave
about 26 blank.

## Power-up loss

Every camera is lost from power-up until it locks, and its first held result
is requested 65.5 us after `sys_clk` leaves reset. The first setup request
therefore writes the result destination and enable, so that this held result
(the empty result with status bit 2) of every camera is always sent, ahead of
its other results. A camera locks on the fourth line, so the model refuses a
repeat length below 4, which would resend it. An `unconnected` camera sends no
line and stays lost. Its held result is sent again every time the trigger
count reaches a multiple of R. With the `power_up_status` bus check the first
request also reads block 0 0x002 (0x1F0) and block 1 0x001 of every camera
(0x8), before any camera has trained. A `registers` read of these addresses
while lines flow is answered from the camera status table above.

## Register traffic while lines flow

`bus_during` is a list of checks, each with the `trigger` in whose line its
request should run. Checks with the same trigger share one request. The model
sends the requests in `rx_frames.hex` after the setup frames, each behind a
`wait` line, and writes the expected responses to `expect_tx.txt`.

| Check | Keys | Operations |
|---|---|---|
| `domain_reset` | `domain` (`cam0` to `cam3`) | write of block 0, 0x010 with bit 4 + i set, first in its request |
| `first_cycle_after_reset` | `camera` | after the reset write, reads of block 1 0x000, block 3 0x000 and block 4 0x002, and a write and read back of the plane 0 threshold with its own value |
| `camera_in_reset` | `camera` | reads of block 0 0x002 and block 1 0x001, the operations of the row above, and reads of block 1 0x001 of the other cameras |
| `capture_status` | `camera` | reads of block 6 0x000 to 0x006 and of the three registers of every slot |
| `capture_enable` | `camera` | writes of the camera's `capture` settings, the enable last |
| `release` | `camera`, `slot`, `window` | write of block 6 0x020 |
| `registers` | `operations` | a list of `[block, camera, address, value]`, a read where the value is `null`; numbers may be hexadecimal strings |
| `flash_page` | `address`, `seed` | writes of the 64 page buffer words (random from the seed and the address), the key, the address and the program command |
| `chunk_request` | `camera`, `slot`, `window`, `first`, `count`, optional `repeat` (1), `outstanding`, `turnaround_us` | `repeat` chunk request datagrams of their own, each for the `count` chunks after the previous one; with `outstanding`, a host that keeps that many requests outstanding and sends the next one `turnaround_us` (0.5) after the last chunk of the oldest |
| `sys_reset` | optional `first` (`request`) | a request that writes block 0 0x010 bit 3 alone, then the sequence below |

The testbench starts the encoders 50 us after the setup frames, and the first
`wait` counts from the same moment. The model aims each request at 0.45 of the
line period after its trigger, taking the operations to run 1 us after the
frame's last byte, and counts later waits from the end of the previous
response. The error is a few microseconds, which the skip window covers.

Expected answers follow the register map and the camera domain reset rules.
Block 1 answers from `pix_clk` while the camera domain is in reset, and the
other blocks of that camera are in domains that are not reset, so no access of
these checks fails. Counters and the delay taps are not read, because their
values depend on timing. The status values are:

| Camera state | Block 1 0x001 | Block 0 0x002 bits |
|---|---|---|
| running | 0x7 | locked |
| lost, until 40 us after its clock is back, or after a replug until the end of the third line after the return if that is sooner | 0x8 | lost |
| later, until 20 us after the model's relock | refused | refused |

The model refuses a check whose status it cannot tell, and a `camera_in_reset`
check of a camera that is not lost at that time, rather than guess. A request
that would have to leave before the previous answer is refused as well.
Resets of `pix_clk`, `obj_clk` and `eth_rx_clk` are not modeled.

The register checks of one trigger share a request, and `chunk_request` and
`sys_reset` are datagrams of their own that follow it. Without `outstanding`
a chunk request waits until the previous one has been served, and one that is
answered with several chunks is preceded by a `replies N` directive, so that
the receive driver waits for all of them before it counts the next wait. With
`outstanding` every request is sent with `replies 0`, a request after the
first `outstanding` ones waits for a `chunks N` directive (the chunk frames of
the run up to the oldest outstanding request) and the turnaround, and a last
`chunks N` waits for every chunk. The device serves a request that arrives
while another is served once that one has ended, 2 us after the model time of
its last chunk, and takes the slot then. It drops a request that arrives while
one waits. The model refuses a request within 10 us of the take of the one that
waits, and a block 6 access of the camera while a request of that camera
waits.

## Capture, flash and MDIO

The capture model takes the lines of `expect_pix` of each camera, in the order
of their triggers, and applies the window rule of the specification. A line is
taken to reach the capture unit 15 us after its trigger. The RTL decides a
window start at the line's first pixel and a window end once the last line is
in SDRAM, so the model refuses a case in which a block 6 access, a chunk
request or a sys_clk reset lands within 20 us of a window start or end of the
same camera. The outcome would depend on timing that the model does not follow.

No window starts before the SDRAM initialization after a sys_clk reset ends,
664 ns plus 25,069 cycles after the model time of the reset write. A start
that falls due on a line whose first pixel pair (5.8 us after its trigger)
comes earlier waits for the next line, and a start due within 10 us of that
end is refused. A case with capture adds the `sdram_ready` directive after its
setup frames, so that no start waits for the power-up initialization.

A slot being read returns to ready at a point from 100 to 125 ms after the last
chunk request taken on it, set by the phase of the slot manager's 25 ms tick,
which the model does not follow. The model keeps the slot being read until the
125 ms have passed and ready after that. It refuses a block 6 access or chunk
request of that camera from 20 us before the 100 ms to 20 us after the 125 ms,
and a window start in that time that would take the slot had it timed out,
which is when no slot is free and the slot holds the oldest window of those
ready or timing out. A start that finds a free slot does not depend on the
time-out and is modeled. The lines dropped at the write FIFO (0x006) are expected
to be zero. The deepest FIFO level (0x007) is not predicted, so its reads are
listed as `unchecked SESSION SEQUENCE OPERATION` in `expect_skip.txt` and
compared without their data.

The specification leaves these points open, and the model settles them as
follows:

- A window that finds no slot still takes its window number and its first
  line, so the windows after it keep their period. It is not open, so the
  next window can start P lines after it even when P is less than the
  window's lines.
- A release and a read time-out change only the state of a slot. Its window
  number, first line and size read as before.
- A gone chunk has the flags byte zero.
- The read time-out counts from the last chunk request answered from that
  slot, whatever other slots are asked for.
- Writes of the capture settings outside the listed ranges (an odd `x0`, a
  width that is not a multiple of 4 or outside 4 to 1,024, lines outside 1 to
  8,192, a period of zero) are refused like the two limits that the
  specification names.
- Chunks sent (0x021) is predicted only at camera 0 and before any gone chunk.

`sys_reset` sends the request with the reset write and then a request of the
lost session (stale) and a chunk request for slot 0 of camera 0 (answered gone,
because every slot is free), the second 2 us after the answer to the first,
then a session open of the next session number, and a request that reads the
identity, writes the device addresses, the result destination and enable, and
reads the capture status of camera 0. The reset returns blocks 0, 6 and 7 to their reset
values, and a slot that has held no window since reads zero, so these frames go to the reset MAC address 0. The results that the
model times within 50 us before and 10 us after the reset, or around the
request that enables the results again, make the model refuse the case. The
results between the two are not sent. The capture settings come back only with
a `capture_enable` check, which a case must place in a gap of at least three
dropped lines of that camera 300 us or more after the reset, because the SDRAM
controller initializes again and the first delivered line after the enable
opens a window.

The flash model starts erased and answers the JEDEC ID 0xEF4017. The model
takes an erase to keep the engine busy for 100 us and a page program for 20 us
on top of their SPI transfers, up to twice the transfers more for the engine's
own steps, and refuses a case that
reads the status, the CRC or the page buffer, or writes a command, while the
engine may or may not be busy. A command in the same request as a running
command is refused. The build identifier is 0, the value that the testbench
gives `rmc_top`.

The PHY of the testbench answers at MDIO address 1 with the registers 0 to 3
at 0x1140, 0x796D, 0x0022 and 0x1622 and every other register at zero, keeps
what is written to every register but 1 to 3, and returns to these values while
`phy_reset_n` is low. A read at another address returns 0xFFFF from the
pull-up. The power-up PHY reset and its wait end 15 ms after
`sys_clk` leaves reset, which lies before model time 0 by the length of the
setup. Taking the setup to be shorter than 5 ms, the model expects an MDIO
operation before 10 ms of model time to be refused and refuses a case with one
from 10 to 15 ms. It also refuses a PHY reset write while an earlier pulse may
still run.

The model writes the MDIO frames that the testbench PHY must see to
`expect_mdio.txt`, the flash pages that are not erased at the end to
`expect_flash_pages.txt`, and to `expect_reports.txt` the ranges of the
testbench's report lines: `programn` low 10,000 to 10,010 us after the last
reconfiguration request and still held at the end, and the length of each PHY
reset pulse that a case writes, 10,000 to 10,001 us, or that it is still held
when the run ends. A case that uses block 7
writes the flash busy times of the model (`flash_erase_us 100`,
`flash_program_us 20`) to `setup.txt`, and a `sys_reset` writes a
`sys_release` directive ahead of the first frame after the reset, so that its
preamble starts in the first `sys_clk` cycle after the reset. The request of the
lost session goes first unless the check has `"first": "chunk"`.

At the end of a case the model lets the matcher timers run for `drain_us`
after the last trigger, which is when the testbench stops.

## Accuracy

`python3 -m model.accuracy` generates four cameras of a realistic strip
(4,400 lines, eight marks a repeat, noise at 2% of full scale RMS, blur sigma
1.0 pixel, show-through 0.06), runs it through the model and compares every
object with the true mark centers. It prints every mark whose error exceeds
0.1 pixel in either axis and every mark without an object, the RMS error per
plane, per mark type and overall, and the RMS of the register errors that the
matcher reports against the true offsets (for information). It exits with
status 1 when the overall RMS exceeds 0.1 pixel in x or y or when a mark is
unmatched, or when the RMS of one plane exceeds it. `--noise`, `--blur`,
`--show-through`, `--lines` and `--seed` change the built-in strip, and
`--spot INK` adds a wedge and a bar of a spot ink of `strip.SPOT_INKS` to
every repeat, with the plane in effect on every line, a hue window 64 either
side of the ink's hue, a chroma floor of 40 and a threshold of 40
(`--spot-window`, `--spot-threshold`). A case measured with `--case` has the
plane in effect from the line that its `enable_trigger` reaches, and
`--case FILE` measures the strip of a test case through the settings that its
register setup leaves. `tests/cases/accuracy_realistic.json` holds the built-in
strip with its offsets written out, so the RTL can be run on the same lines. Its
cyan wedge of repeat 10 straddles line 4,096 on every camera, so the labeler
merges runs across an origin step there.

`python3 -m model.crosscheck` labels random speckled planes across the 4,096
origin step (and with `--first-line 65500` across the line wrap), feeds each
line's runs in random order, and compares every object with a flood fill of the
same pixels. It also checks that every label is free two lines after the last
run, and exits with status 1 on any difference.
