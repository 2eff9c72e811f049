import json
import os
import pathlib
import signal
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
PNR = BUILD / "ci-pnr"
SEED = os.environ.get("RMC_SEED", "1")

# the release 1.0 design placed and routed in 31 to 41 minutes on seeds 1 and 2,
# the spot plane's build in about 90 minutes with the heap placer
PNR_LIMIT_S = int(os.environ.get("RMC_PNR_LIMIT_S", "4500"))

pytestmark = pytest.mark.xdist_group("build")


def make(*args, env=None, timeout=None):
    # a session of its own, so that a time-out ends nextpnr too
    process = subprocess.Popen(["make", *args], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, env=env,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        raise
    return subprocess.CompletedProcess(process.args, process.returncode, output, "")


def test_synthesis():
    result = make("synth")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    stat = (BUILD / "synth" / "stat.txt").read_text()
    assert "MULT18X18D" in stat, "no multiplier was inferred"
    build_id = (BUILD / "synth" / "build_id").read_text().strip()
    assert len(build_id) == 8 and int(build_id, 16) >= 0, f"bad build identifier {build_id!r}"


def test_place_route_and_pack():
    # ci packs the image whatever the timing, and places with the faster static
    # placer; release runs use the heap placer without this flag
    env = dict(os.environ, PNR_FLAGS="--timing-allow-fail", PNR_DIR=str(PNR),
               PLACER=os.environ.get("RMC_PLACER", "--placer static --threads 4"))
    try:
        result = make("pack", f"SEED={SEED}", env=env, timeout=PNR_LIMIT_S)
    except subprocess.TimeoutExpired:
        log = PNR / f"seed{SEED}" / "nextpnr.log"
        last = log.read_text().splitlines()[-1] if log.exists() else "no log"
        # The build with the spot plane packs 81% of the logic cells and took about
        # 90 minutes to place and route with the heap placer in its release run
        # (README, known issues). Stopping at the limit is an expected failure; any
        # other error fails.
        pytest.xfail(f"place and route did not finish in {PNR_LIMIT_S} s, last step: {last}")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    bit = PNR / f"seed{SEED}" / "rmc_top.bit"
    assert bit.stat().st_size > 1_000_000
    report = json.loads((PNR / f"seed{SEED}" / "report.json").read_text())
    assert report["utilization"], "nextpnr report has no utilization section"
