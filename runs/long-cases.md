# Long top-level cases after the first-line rule

`dr8_origin_step` and `r2_1_stripe_truncation` had last been run before the
model learned that the receiver drops the first line after training, when both
differed from the RTL by that one line. They were run again at commit 29832cf,
two at a time:

```
RMC_LONG=1 RMC_JOBS=2 python -m pytest -q tests/test_top.py -k "dr8_origin_step or r2_1_stripe_truncation"
2 passed, 29 deselected in 990.55s (0:16:30)
```

| Case | Simulated | Wall time | Lines per camera compared | Result frames per camera |
|---|---|---|---|---|
| `dr8_origin_step` | 29 ms | 906 s | 4,297 | 33 |
| `r2_1_stripe_truncation` | 30 ms | 910 s | 4,397 | 22 |

Every unit boundary and every frame kind matched (`25 equal, 0 different or
unreadable` in both comparisons). The model outputs of both cases are the same
with the later model of capture and relock, apart from three new empty files,
so the result stands for it.
