# Murphi models of the register bus and the capture slots

Run at commit 7c2657c (the models as committed in 80119b3) with `formal/murphi/run.sh build/docs/murphi` (Rumur
v2025.02.02-1, gcc 12.4.0 with `-O2 -mcx16`, two verifier threads, deadlock
detection `stuck`). The whole run took 2 min 30 s. Every model must report no
error, and each mutant, a copy with one rule broken, must be caught by one of
its expected assertions.

```
PASS: regbus (2168477 states, 26864289 rules fired in 79s)
PASS: regbus_engine (7649 states, 38760 rules fired in 1s)
PASS: slots (2609624 states, 25605042 rules fired in 55s)
PASS: mutant regbus_lastonly caught (write ran after a newer session was acknowledged)
PASS: mutant engine_stall caught (response status differs from the session rule)
PASS: mutant slots_nowindow caught (host reads data of another window)
6 passed, 0 failed
```

| Model | Rule under test | Without the rule (mutant) | With the rule |
|---|---|---|---|
| `regbus.m` | sessions, only `last + 1` runs | error, trace of 10 rules (261 states) | 2,168,477 states, no error |
| `regbus_engine.m` | next datagram taken only after the response has been sent | error, trace of 10 rules (374 states) | 7,649 states, no error |
| `slots.m` | chunk requests name the window | error, trace of 13 rules (2,267 states) | 2,609,624 states, no error |

Rumur stops at the first counterexample, and with two threads that is not
always the same one, so the traces below are those of this run, with the
others seen in earlier runs at the same rules.

## Register bus over the link

`regbus.m` has one host, two sessions of three writes each, and three datagrams
in flight each way, which the link may lose, repeat and deliver in any order.
A reply that a host state does not expect is an error. The checks are that
each write runs at most once, in order, and never after the host holds the
acknowledge of a newer session, that an acknowledged write ran exactly once,
that a response carries the data of its own request, and that from every state
the host can still finish (liveness, with retries).

The mutant keys the replay rule on the last sequence number only, as the plan
did before the review. This run gave:

```
Assertion failed: build/docs/murphi/regbus_lastonly.m:227.11-107: write ran after a newer session was acknowledged
```

The host opens session 1 and sends request 1, then restarts and opens session
2. The device acknowledges session 2, and the delayed request 1 of session 1
then runs. An earlier run stopped at `write ran twice`, where the host sent
request 1 twice after a time-out, request 2 ran, and the delayed second copy of
request 1 ran again. Both are the delayed-duplicate failure of the review.

Rules that the model needed and the specification does not state: the device
starts with no session and accepts the first session open of any number; a
request numbered `last` is stale while no request has run in the session; a
repeat must be identical to the first copy, because the device does not
compare contents.

## Register bus engine

`regbus_engine.m` follows `rtl/regbus_engine.sv` cycle by cycle: decode reads
the session state, the operation runs on the local register port with any
number of wait cycles, and finish writes the state. The response header
register and the response store also serve as the stored copy of the last
request. Any datagram may arrive at any time, and the transmitter reads the
response whenever arbitration lets it. Every response is compared with the
session rule applied at once, in arrival order.

The mutant drops the engine's only stall, which takes a new datagram only when
no response is waiting for the transmitter:

```
Assertion failed: build/docs/murphi/engine_stall.m:171.3-97: response status differs from the session rule
```

A session open was answered, and while its response waited for the
transmitter the next datagram, a stale request, was decoded and overwrote the
waiting header, so the open went out with the stale status. An earlier run
found the mirror case, a stale response overwritten by a session open. The RTL has the
stall, and the model passes with it.

Since commit 263aa9d the engine compares the sequence and session numbers a
byte at a time in its check cycle and combines the bytes in the decision.
The cycles of a datagram, the state they read and write, and the engine's
stall are unchanged, so the model was neither changed nor run again.

## Capture slots

`slots.m` has one camera with three slots, five windows in all, two chunks per
window, and two datagrams in flight each way. A window starts in a free slot,
else in the ready slot with the oldest window, and never in a slot being
written or read. The host picks the oldest ready window, asks for its chunks
over the lossy link, and releases it through the register bus. A slot being
read may time out back to ready at any moment. The checks are that a window
never starts in a slot in use, that windows complete and are read in order,
that every chunk the host accepts holds complete data of the window it asked
for, and that from every state the writer can finish and no slot stays in a
read.

The mutant answers a chunk request from the named slot without comparing the
window number:

```
Assertion failed: build/docs/murphi/slots_nowindow.m:209.9-99: host reads data of another window
```

Windows 1 to 3 fill the three slots, and the host picks window 1 in slot 0.
Before its first chunk request arrives, the writer reuses slot 0, the oldest
ready slot, for window 4, and the request is answered with window 4's data.
With the window number in the request the answer is gone. An earlier run
found the same failure after a read timed out and the slot was reused between
two chunk requests.

## Left out, and not checked

The models are at their smallest colliding size and none was cut down for
time. The capture model was first run with two slots and four windows (561,142
states in 11 s) and then enlarged to three slots and five windows, which takes
55 s. What they leave out:

- `regbus.m`: malformed datagrams, reads and requests of several operations,
  a device reset during a session, session numbers beyond two and the 16-bit
  serial arithmetic, and sequence numbers near 2^32.
- `regbus_engine.m`: one write per request, a single response word, no error
  bits and no malformed datagrams. The local register port is always ready.
- `slots.m`: three slots instead of eight, a bounded number of windows, no
  wrap of the window number, and an atomic status read and release.

Three counterexamples are to become top-level cases: a delayed request of an
old session arriving after a new session has been acknowledged, a datagram
arriving while a stale response waits behind result frames, and a chunk
request for a slot that has been reused. The two capture traces are
`tests/cases/cap_slot_reused.json` (reuse of the oldest ready slot before the
first chunk request) and `tests/cases/cap_read_timeout.json` (reuse after a read
timed out, a long case), which run on the model and wait for the capture RTL.
