import math

WORD_RATE = 140e6
LINE_WORDS = 771
PIX_CLOCK = 100e6

# receiver training, in words (cam_clk cycles)
TAPS = 128
LOAD = 8
SETTLE = 8
STREAK = 64
DWELL_LIMIT = 1024
STEP = 3
SCAN = TAPS * 2 * 8 + 8 + 1
SET = 8 + TAPS * 2
SLIP_LIMIT = 2048

# relock sequencer, in pix_clk cycles: clock stop, divider release, clock start
RESTART = 16 + 16 + 64
# the deframer declares a loss after this many words without a correctly aligned idle word
IDLE_WATCHDOG = 1024
# the testbench pulls the cable at this word of a line
UNPLUG_WORD = 385


class Link:
    """Words on one camera link after a given time: lines start at their triggers."""

    def __init__(self, line_starts, word_time):
        self.starts = sorted(line_starts)
        self.word_time = word_time

    def line_words(self, origin):
        """(first, end) word index ranges of the lines, counted from origin."""
        return [(math.ceil((start - origin) / self.word_time),
                 math.ceil((start - origin) / self.word_time) + LINE_WORDS)
                for start in self.starts if start + LINE_WORDS * self.word_time > origin]


def idle_runs(lines, horizon):
    """Runs of counted idle words (first, end): a word counts when it and the word two
    before it are idle words, so the first two idle words after a line do not."""
    runs = []
    position = 0
    for first, end in lines:
        if first > position:
            runs.append((position, first))
        position = max(position, end + 2)
        if position > horizon:
            break
    runs.append((position, horizon))
    return runs


def pass_after(runs, start, limit):
    """Word at which STREAK counted words have been seen from start on, or None when
    there is no such run before start + limit."""
    for first, end in runs:
        begin = max(first, start)
        if end - begin >= STREAK and begin + STREAK <= start + limit:
            return begin + STREAK
        if first > start + limit:
            break
    return None


def training_end(runs):
    """Word at which the receiver waits for its deskew line, from the word it leaves reset."""
    word = LOAD
    for _ in range(TAPS):
        word += SETTLE
        passed = pass_after(runs, word, DWELL_LIMIT)
        word = (passed + 2 if passed is not None else word + DWELL_LIMIT + 1) + STEP
    word += SCAN + SET
    while True:
        passed = pass_after(runs, word, SLIP_LIMIT)
        if passed is not None:
            return passed + 1
        word += SLIP_LIMIT


def deskew_line(line_starts, start, word_time):
    """Index into line_starts of the deskew line for a receiver that leaves reset at
    start, or None when no line follows its training."""
    link = Link(line_starts, word_time)
    lines = link.line_words(start)
    horizon = (lines[-1][1] if lines else 0) + 200_000
    end = training_end(idle_runs(lines, horizon))
    for index, line_start in enumerate(sorted(line_starts)):
        if math.ceil((line_start - start) / word_time) >= end:
            return index
    return None
