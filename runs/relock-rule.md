# Relock rule against the RTL

The model placed the deskew line of a relocking camera at the first trigger
520 us after its clock came back, a bound fitted to the RTL at 150,000 lines/s.
It now follows the relock rule of the specification (Camera link, Relock):
the training steps over counted idle words, from the latest start that the
sequencer allows (`model/relock.py`). The relock cases were run against the
RTL of commit 29832cf with the model of the commit that added `model/relock.py`:

```
RMC_JOBS=1 python -m pytest -q tests/test_top.py -k "dr1_replug or dr3_reset_access or r2_3_loss_flag or r2_2_word_slip or relocks"
5 passed, 35 deselected in 230.32s (0:03:50)
```

| Case | Camera | First line of the RTL after the loss | Model, fitted bound | Model, rule |
|---|---|---|---|---|
| `dr1_replug` | 1, unplugged 480 us | 243 (0x00f3), 476.2 us after the plug-in | 254 | 243 |
| `r2_3_loss_flag` | 3, unplugged 350 us | 243 (0x00f3), 472.9 us after the plug-in | 255 | 244 |
| `dr3_reset_access` | 1, unplugged 320 us | 176 (0x00b0), 456.2 us after the plug-in | 190 | 179 |
| `dr3_reset_access` | 2, domain reset | not printed by the testbench | 192 | 181 |

The model's first line is the last line of its skip window plus one
(`expect_skip.txt`). The RTL passes its first line at or before the model's,
as the comparison requires.

In `dr1_replug` the clock came back about 116 `pix_clk` cycles into the
sequencer's 161-cycle restart loop (the unplug was seen at about 829.2 us and
the plug-in was at 1,308.531 us), in the wait for clock activity, so the
camera domain was not reset. The receiver kept the training of the lost
connection, the idle watchdog found the words misaligned, and training started
about 5.6 us after the plug-in. That is the latest start of the rule, and the
RTL passed exactly the model's line. In the other two unplugs the RTL relocked
one and three lines earlier, which fits a domain reset at the return.

Trying the start of training from the plug-in of `dr1_replug` to 10 us after it
in `model/relock.py` gave these deskew lines, and the RTL's was 240:

| Start after the plug-in, us | 0 to 0.5 | 0.96 to 1.5 | 2 | 3 to 9 | 10 |
|---|---|---|---|---|---|
| Deskew line | 237 | 238 | 239 | 240 | 241 |

A camera that keeps its old training and finds that it still fits would be
locked with the third line after the return, which can be sooner than the 40 us
in which the model takes the block 1 status to show the camera lost. The model
therefore refuses a status read of a replugged camera from the end of that
third line on until its own relock. `dr3_reset_access` read camera 1 at trigger
113, inside that span, so its unplug was lengthened from 320 to 340 us to
keep the read before the return. Run again against the same RTL:

```
RMC_JOBS=1 python -m pytest -q tests/test_top.py -k dr3_reset_access
1 passed, 41 deselected in 56.63s
tb: relock camera 1 passes line 00b6 476.226 us after it was plugged in
```

Line 182 (0x00b6) is again exactly the model's first line.

At 35,000 lines/s the blanking holds about 40 taps, so training takes about
four line periods. `tests/cases/dr1_replug_slow.json` (the strip of
`dr1_replug`, 140 lines, camera 1 unplugged in line 52 for 200 us) was run
against the same RTL:

```
build/tests/tb/tb_top +case=build/relock/replug35k +limit_us=12000
tb: relock camera 1 passes line 0042 202.892 us after it was plugged in
25 equal, 0 different or unreadable
```

The RTL passed line 66, one line before the model's 67, which a start of
training up to 6 us after the plug-in gives (a domain reset at the return).

Not checked: a replug whose old training still fits the link, which would pass
lines from the third line after the return, and line rates other than 150,000
and 35,000 lines/s against the RTL.
