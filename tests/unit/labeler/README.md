# labeler bench

The bench feeds run FIFO records to one `labeler` under Verilator and compares
its object records with `model.labeler`. Objects between two line ticks are
compared as sets, and registers 0x001 to 0x006 must equal the model's counts
at the end. `cases.py` builds every case, and `run.py --write-cases` writes
their stimulus files to `tests/cases/labeler/`. A case fails when its file is
missing or differs from what `cases.py` builds.

```
make -C tests/unit/labeler test       # every case, then the planted faults
python3 tests/unit/labeler/run.py completion_rate
```

A case can add rules of its own. A line budget fails the case when a line
takes more `obj_clk` cycles than the budget, and a pacing period starts a
line no sooner than that many cycles after the start of the line before.
A case that must drop objects at the divider queue fails when none is
dropped, and a case without label drops fails when the model drops a run for
want of a label, so its stimulus tests the design where labels are free.

| Case | Stimulus | Rule |
|---|---|---|
| `queue_overload` | 60 objects end on one line | some objects dropped at the divider queue, the rest equal to the model |
| `same_label_pairs` | lines of 127 runs that each reach two entries of one label, between lines of 254 runs | 360 cycles a line |
| `rate_bars`, `rate_one_plane`, `rate_bricks`, `rate_skips`, `rate_five_planes`, `rate_spot_plane` | about 256 runs a line, over four planes, one plane, five planes or plane 4 alone | 480 cycles a line |
| `dense_*`, `dense5_*` | random short runs in every plane near the run budget of a line | 480 cycles a line |
| `completion_rate` | twelve lines of 256 one-pixel runs, at 4k on even lines and 4k + 2 on odd ones, every 480 cycles, so every line starts 256 components and completes the 256 of the line before | 480 cycles a line, no run dropped for want of a label |
| `speck_labels_51`, `speck_labels_52` | twenty lines of specks, each pixel set with probability 0.5, a minimum of 8 pixels | no run dropped for want of a label |

The minimum of 8 pixels in the speck cases keeps the objects completed at
their last end of line within the 16 that the divider queue always takes, so
their centroids are compared as well.
