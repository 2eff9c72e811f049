from model import relock

WORD = 1 / 140e6


def test_training_on_idle_words_alone():
    # 8 to load, 128 taps of 8 + 64 + 2 + 3, 2,321 to set the taps, 64 + 1 to slip
    runs = relock.idle_runs([], 100_000)
    assert relock.training_end(runs) == 8 + 128 * 77 + 2321 + 65 == 12_250


def test_first_two_idle_words_after_a_line_do_not_count():
    assert relock.idle_runs([(100, 871), (1000, 1771)], 5000) == \
        [(0, 100), (873, 1000), (1773, 5000)]


def test_a_tap_waits_for_64_counted_idle_words():
    runs = [(0, 100), (873, 1000), (1773, 5000)]
    assert relock.pass_after(runs, 10, 1024) == 74
    assert relock.pass_after(runs, 40, 1024) == 873 + 64
    assert relock.pass_after(runs, 950, 1024) == 1773 + 64
    assert relock.pass_after(runs, 950, 800) is None


def test_two_taps_fit_the_blanking_at_150000_lines_per_second():
    # 933 words a line period leave 162 idle words, 160 counted, for two taps of 77
    period = 1 / 150_000
    starts = [k * period for k in range(200)]
    lines = relock.Link(starts, WORD).line_words(0.0)
    runs = relock.idle_runs(lines, 400_000)
    word = 8
    passes = []
    for _ in range(6):
        word += relock.SETTLE
        passed = relock.pass_after(runs, word, relock.DWELL_LIMIT)
        passes.append(passed)
        word = passed + 2 + relock.STEP
    gaps = [next(k for k, (first, end) in enumerate(lines) if first > p) for p in passes]
    assert gaps == [1, 1, 2, 2, 3, 3]


def test_deskew_line_moves_with_the_start_of_training():
    period = 1 / 150_000
    starts = [k * period for k in range(120)]
    early = relock.deskew_line(starts, 0.0, WORD)
    late = relock.deskew_line(starts, 3 * period, WORD)
    assert 64 <= early <= 70 and late == early + 3
