# Centroid accuracy of the model

The requirement is 0.1 pixel RMS with additive noise at 2% of full scale RMS.
The runs below were made at commit e7b817f with

    python3 -m model.accuracy --seed 1
    python3 -m model.accuracy --seed 2
    python3 -m model.accuracy --seed 3
    python3 -m model.accuracy --case tests/cases/accuracy_realistic.json

on the built-in strip of `model/accuracy.py`, which the case file repeats with
its offsets written out. Each run has four cameras of 4,400 lines with a
400-line repeat and eight marks a repeat (a 16 x 24 rhombus and a 40 x 4 bar
per ink), true offsets drawn per camera and ink within 2 lines and 2 pixels,
blur sigma 1.0 pixel, show-through 0.06, a 12% illumination falloff flattened
by the shading tables, six spurious spots per camera and two marks left out.
Every mark that was printed found its object, and the target is met in both
axes on every seed.

| Run | Marks | RMS y (line) | RMS x (pixel) | Marks over 0.1 | Register error RMS y, x | Exit |
|---|---|---|---|---|---|---|
| seed 1 | 350 | 0.0209 | 0.0480 | 24 | 0.0238, 0.0401 | 0 |
| seed 2 | 350 | 0.0251 | 0.0495 | 20 | 0.0288, 0.0416 | 0 |
| seed 3 | 350 | 0.0243 | 0.0495 | 26 | 0.0270, 0.0464 | 0 |
| case file | 350 | 0.0209 | 0.0480 | 24 | 0.0235, 0.0401 | 0 |

The register error is the error that the matcher reports for each ink against
black in every tracked repeat, less the true offset difference. It is printed
for information and does not decide the exit status. The case file differs
from seed 1 only in offsets rounded to 0.001.

From seed 1:

    all         350  0.0209  0.0480
      wedge     175  0.0234  0.0155
      line      175  0.0182  0.0660
    miss camera 1 repeat 10 mark 6 plane 1 true (4264.528, 355.936) measured (4264.508, 356.047) error (-0.020, +0.110)

The lateral error is dominated by the bars. A bar is 40 pixels wide and only
four lines tall, so the noise on its end pixels carries a long lever arm in x
with little weight to average it. Every printed miss of seed 1 is a bar in x.
The RMS error of the rhombus stays under 0.025 in both axes on every seed.

The cyan wedge of repeat 10 straddles line 4,096 on every camera, so its
labels are merged across an origin step. Its errors on seed 1 are at most
0.053 line and 0.039 pixel, in line with the other wedges.

Without noise the same strip gives 0.0134 in y and 0.0182 in x. That floor
comes from sampling a thresholded profile on the pixel grid, because the weight
`P - T` clips the blurred edge where it crosses the threshold and the clipped
shape no longer sums to the true center for every sub-pixel phase.

| Run | RMS y | RMS x | Exit |
|---|---|---|---|
| no noise, seed 1 | 0.0134 | 0.0182 | 0 |
| 2% noise, seed 1 | 0.0209 | 0.0480 | 0 |
| 10% noise, seed 1 | 0.0744 | 0.1875 | 1 |
| 2% noise, yellow threshold 200, 800 lines | 0.0792 | 0.0835 | 1, 8 marks unmatched |

The last two rows show that the check fails. At 10% noise the x target is
missed and 196 marks are printed. The 2,825 noise objects of that run also
capture the lead in acquisition on every camera, so no repeat is tracked. With
the yellow threshold raised to 200 (a one-off change to the built-in strip
made for this run, not committed) the yellow bars vanish and are reported
unmatched.

The true center is the geometric center of each mark, which holds for the
rhombus and the bar because both are symmetric and the ink model is linear in
coverage. Chevrons are not measured. Show-through falls in the mirrored half of
the strip, away from the marks, so its effect on a mark centroid is not
measured by this run. The run covers the model only. The RTL is held to the
same figures only through the bit-exact comparison of the testbench, and the
case file has not been run through the RTL here.

## Plane 4

The spot plane was measured on the built-in strip with a wedge (16 x 24) and a
bar (40 x 4) of a spot ink added to every repeat, below the process marks, and
the plane in effect on every line. The window is 64 either side of the ink's
solid hue with a chroma floor of 40. The other settings are those above, so
every run has 88 spot marks among 438. The runs were made at commit 48322ab
(orange, red) and b2e2a72 (green, violet), which differ only in the exit
status rule, with

    python3 -m model.accuracy --seed N --spot INK

| Ink (solid hue, chroma) | Seed | Plane 4 RMS y | Plane 4 RMS x | Plane 4 marks over 0.1 | All RMS y, x | Exit |
|---|---|---|---|---|---|---|
| orange (109, 204) | 1 | 0.0198 | 0.0581 | 7 | 0.0246, 0.0530 | 0 |
| orange | 2 | 0.0219 | 0.0512 | 9 | 0.0245, 0.0503 | 0 |
| orange | 3 | 0.0231 | 0.0371 | 3 | 0.0235, 0.0448 | 0 |
| red (1526, 188) | 1 | 0.0197 | 0.0522 | 7 | 0.0246, 0.0518 | 0 |
| green (597, 141) | 1 | 0.0225 | 0.0796 | 15 | 0.0250, 0.0584 | 0 |
| violet (1134, 165) | 1 | 0.0253 | 0.0694 | 16 | 0.0256, 0.0557 | 0 |

Every spot mark found its object, and the bar is met on plane 4 for every ink.
As on the process planes, every printed plane 4 miss is a bar in x, for
example from orange, seed 1:

    miss camera 0 repeat 4 mark 9 plane 4 true (1974.609, 328.721) measured (1974.621, 328.891) error (+0.012, +0.170)

Orange and red also give magenta and yellow, and green and violet two other
process planes, so each run has about 185 more objects than the process strip
(208 other objects against 22 for orange, seed 1). They match no process mark,
because the spot marks lie apart from them. The spot ink also joins the draw of
the spurious spots and of the offsets, so the process figures of these runs
are not those of the runs above.

The first runs (a0ad64b, same command) used a spot threshold of 64. Green
then missed the bar on plane 4 alone, while the overall figure passed:

| Run | Threshold | Plane 4 RMS y | Plane 4 RMS x | Plane 4 marks over 0.1 | Exit |
|---|---|---|---|---|---|
| green, seed 1, b2e2a72 `--spot-threshold 64` | 64 | 0.0323 | 0.1047 | 22 | 1 |
| green, seed 1, b2e2a72 | 40 | 0.0225 | 0.0796 | 15 | 0 |
| orange, seed 1, a0ad64b | 64 | 0.0175 | 0.0633 | 10 | 0 |
| orange, seed 1, 48322ab | 40 | 0.0198 | 0.0581 | 7 | 0 |

The cause is the threshold against the ink's chroma, not the window. Green's
solid chroma is 141, so a threshold of 64 leaves a weight of 77 for the same
noise on the two channels that form the chroma, against 140 for orange, and the
noise at the ends of a bar moves its x centroid about twice as far. Widening
the window to 469 to 725 left plane 4 at 0.1051 in x, and a threshold of 40
with a floor of 30 gave 0.0774. The accuracy run therefore uses a threshold of
40, and it now fails when any single plane misses the bar, which the green run
at 64 shows (exit 1, with the overall RMS at 0.0271 and 0.0659). A case must
likewise set the plane 4 threshold well below its ink's chroma.

With threshold 40, orange seed 3 tracked 37 of 44 repeats, against 44 at 64,
and red seed 1 tracked 43. This was not investigated further here. The
figures cover the model only, with the plane in effect on every line, so no
plane-change line and its flags are measured, and no spot case has been run
through the RTL.
