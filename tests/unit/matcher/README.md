# matcher bench

`run_bench.py` builds one `matcher` under Verilator, drives it with object
records, line ticks and block 4 register accesses, and replays every record
in `model.matcher` at the cycle in which the design accepted it. Every case
must run to its end with every record accepted, and its result payloads must
equal the model's. Some cases also check their outcome directly, so that a
fault shared by the model and the design still fails.

```
python3 tests/unit/matcher/run_bench.py                    # every case
python3 tests/unit/matcher/run_bench.py --rtl OTHER.sv tie  # another matcher.sv
```

The matcher takes the mark count, reference plane, line-type height and the
acquisition and tracking minima at the start of each repeat, so a write
during a repeat applies from the next one. Five cases write one of these
registers in the middle of a repeat of 400 lines, replay the write in the
model at the same record, and check that the repeat in progress closes with
the old value and the next repeat uses the new one.

| Case | Write | Own check |
|---|---|---|
| `reference_in_repeat` | reference plane 3 to 1 in repeat 1 | zero errors on plane 3 in repeat 1 and on plane 1 in repeat 2 |
| `tracking_minimum_in_repeat` | tracking minimum 4 to 8 in repeat 1, with six of eight marks matched in repeats 1 and 2 | repeat 1 tracks, repeat 2 drops to acquisition |
| `line_height_in_repeat` | line-type height 6 to 3 in repeat 1 before its 4-line wedge of plane 1 completes, the other wedges of repeat 2 2 lines high | every mark matched in repeats 0 and 1, the 4-line wedge of repeat 2 unmatched |
| `mark_count_in_repeat` | mark count 8 to 7 in repeat 1 | eight marks expected and matched in repeat 1, seven in repeat 2, tracking throughout |
| `acquisition_minimum_in_repeat` | acquisition minimum 6 to 8 in repeat 0, with six of eight marks in repeats 0 and 2 and two in repeat 1 | repeat 0 acquires under the old minimum, repeat 2 fails to acquire under the new one, repeat 3 acquires |
