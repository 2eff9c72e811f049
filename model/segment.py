import numpy as np

KIND_RUN = 0
KIND_SOL = 1
KIND_EOL = 2


def find_runs(planes, thresholds) -> list[tuple[int, int, int, int, int]]:
    """Runs of every plane of one line, ordered by end pixel and then plane."""
    planes = np.asarray(planes, dtype=np.int64)
    runs = []
    for plane in range(planes.shape[1]):
        weight = planes[:, plane] - int(thresholds[plane])
        on = weight > 0
        if not on.any():
            continue
        weight = np.where(on, weight, 0)
        edges = np.diff(np.concatenate(([0], on.astype(np.int8), [0])))
        starts = np.flatnonzero(edges == 1)
        ends = np.flatnonzero(edges == -1) - 1

        # prefix sums give W and the moment about x = 0 per run
        x = np.arange(weight.size, dtype=np.int64)
        sum_w = np.concatenate(([0], np.cumsum(weight)))
        sum_wx = np.concatenate(([0], np.cumsum(weight * x)))
        for start, end in zip(starts.tolist(), ends.tolist()):
            w = int(sum_w[end + 1] - sum_w[start])
            wx = int(sum_wx[end + 1] - sum_wx[start])
            runs.append((plane, start, end, w, (end + 1) * w - wx))
    runs.sort(key=lambda run: (run[2], run[0]))
    return runs


def pack_run(plane, start, end, W, S) -> int:
    return ((plane & 7) << 65) | ((start & 0x3FF) << 55) | ((end & 0x3FF) << 45) \
        | ((W & 0x3FFFF) << 27) | (S & 0x7FFFFFF)


def pack_sol(y, gap, long_gap) -> int:
    return (KIND_SOL << 70) | (y & 0xFFFF) | (int(bool(gap)) << 16) | (int(bool(long_gap)) << 17)


def pack_eol(y, dropped, change=False) -> int:
    return (KIND_EOL << 70) | (y & 0xFFFF) | (int(bool(dropped)) << 16) | (int(bool(change)) << 17)


def unpack_record(record: int) -> dict:
    kind = record >> 70
    if kind == KIND_RUN:
        return {"kind": "run", "plane": (record >> 65) & 7, "start": (record >> 55) & 0x3FF,
                "end": (record >> 45) & 0x3FF, "W": (record >> 27) & 0x3FFFF,
                "S": record & 0x7FFFFFF}
    if kind == KIND_SOL:
        return {"kind": "sol", "y": record & 0xFFFF, "gap": (record >> 16) & 1,
                "long_gap": (record >> 17) & 1}
    if kind == KIND_EOL:
        return {"kind": "eol", "y": record & 0xFFFF, "dropped": (record >> 16) & 1,
                "change": (record >> 17) & 1}
    raise ValueError(f"bad record kind in {record:018x}")


def line_records(y, runs, gap=False, long_gap=False, dropped=False, change=False) -> list[int]:
    return [pack_sol(y, gap, long_gap)] + [pack_run(*run) for run in runs] \
        + [pack_eol(y, dropped, change)]
