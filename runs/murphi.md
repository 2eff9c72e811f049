# Murphi models of the register bus and the capture slots

Run with `make model` (`formal/murphi/run.sh`, Rumur v2025.02.02-1, gcc
12.4.0 with `-O2 -mcx16`, two verifier threads, deadlock detection `stuck`).
Every model must report no error, and each mutant, a copy with one rule
broken, must be caught by one of its expected assertions.

The first run of the slot model as built, at commit cbbbb2b, failed (below).
`capture_slots` now writes a started window's number, y and size with its slot
state, and the model follows it. The run of the fix (commit after 9382704, 3
min 30 s) passed:

```
PASS: regbus (2168477 states, 26864289 rules fired in 77s)
PASS: regbus_engine (7649 states, 38760 rules fired in 0s)
PASS: slots (1382296 states, 15028604 rules fired in 37s)
PASS: mutant slots_early caught (slot reads ready for the window being written)
PASS: mutant regbus_lastonly caught (write ran twice)
PASS: mutant engine_stall caught (response status differs from the session rule)
PASS: mutant slots_nowindow caught (host reads data of another window)
PASS: mutant slots_noheld caught (host reads data of another window)
8 passed, 0 failed
```

`slots_early` is the model with the tables written a cycle ahead of the
state, as first built.

| Model | Rule under test | Without the rule | With the rule |
|---|---|---|---|
| `regbus.m` | sessions, only `last + 1` runs | error, trace of 10 rules (261 states) | 2,168,477 states, no error |
| `regbus_engine.m` | next datagram taken only after the response has been sent | error, trace of 10 rules (374 states) | 7,649 states, no error |
| `slots.m` | window number written with the slot state | error, trace of 18 rules (1,445 states), as first built | 1,382,296 states, no error |
| `slots.m` | takes compare the window number | error, trace of 27 rules (11,465 states) | as above |
| `slots.m` | chunks sent only while the take holds the slot | error, trace of 25 rules (5,236 states) | as above |

Rumur stops at the first counterexample, and with two threads that is not
always the same one, so the traces below are those of this run, with the
others seen in earlier runs at the same rules.

## Waiting chunk request

With one chunk request kept waiting while another is served (51be370),
`slots.m` holds the waiting request in the device: a request that arrives
while none waits is kept, one that finds a request waiting is dropped, and
the reader starts the waiting request in a rule of its own once it is idle,
so that any slot event may come between the arrival and the take. The run of
`make model` on that model (3 min 58 s in all) passed, and the mutants were
still caught:

```
PASS: regbus (2168477 states, 26864289 rules fired in 80s)
PASS: regbus_engine (7649 states, 38760 rules fired in 0s)
PASS: slots (4776672 states, 52710946 rules fired in 131s)
PASS: mutant slots_early caught (slot reads ready for the window being written)
PASS: mutant regbus_lastonly caught (write ran after a newer session was acknowledged)
PASS: mutant engine_stall caught (response status differs from the session rule)
PASS: mutant slots_nowindow caught (host reads data of another window)
PASS: mutant slots_noheld caught (host reads data of another window)
8 passed, 0 failed
```

The state count rose from 1,382,296 to 4,776,672. What the model leaves out
is as given under Capture slots below.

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
Assertion failed: build/murphi/regbus_lastonly.m:227.11-107: write ran after a newer session was acknowledged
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
Assertion failed: build/murphi/engine_stall.m:171.3-97: response status differs from the session rule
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

`slots.m` follows `rtl/capture_slots.sv` as built, for one camera with three
slots, four windows, one chunk per window, two datagrams in flight each way and
one queued release. Every slot event goes through one engine, which applies a
window end, else a window start, else the oldest queued release, else the
chunk reader's take, else a time-out, and applies none while the state write
of a window start is still due. A start takes the lowest free slot, else the
ready slot with the oldest window, writes the window number at its commit and
the slot state a cycle later. A release is a register write that the register
bus runs once and acknowledges before the engine applies it. One chunk request
waits while the reader serves another, and one that finds a request waiting
is dropped. It takes the slot (ready or being
read, with the window named, then being read and held), reads the chunk from
SDRAM in a later step, and sends it only if the hold is still there, else
gone. A release, a time-out or a start on the held slot drops the hold, and
so does a failed take. The host reads the status registers,
picks the oldest ready window, asks for its chunk over the lossy link, and
releases it.

The checks are that a window never starts in a slot in use, that a window ends
in the slot it holds, that windows complete and are read in order, that a
status read never shows a slot ready or being read with the window that is
being written, that every chunk the host accepts holds complete data of the
window it asked for, and that from every state the writer can finish and no
slot stays in a read.

The model of the first build failed:

```
Assertion failed: .../formal/murphi/slots.m:383.5-384.53: slot reads ready for the window being written
```

Windows 1 to 3 fill the three slots and become ready. Window 4 reuses slot 0,
the oldest ready slot, and a status read lands in the cycle between the
commit, which has written window 4's number, and the slot's state write, so
slot 0 reads ready with window 4. The register holds state and window in one
word, so a host sees a ready window that is still being written. A request for
it is answered gone, because the take finds the slot being written. The
failure was the same in `capture_slots`: the window, y and size tables were
written on `commit` and the state table on `write_state` a cycle later, and
the register read takes the port in any cycle. The bench
`tests/unit/capture/slots.sh` asks for the read in the commit cycle, so that
it is taken in the cycle after, and failed on that RTL:

```
1300000 FAIL status in the cycle after the commit: state 2 window 8 y 200
```

The three tables are now written on `write_state && new_state == WRITING` at
`address`, the cycle of the state write, so the read shows the old state with
the old window (`state 2 window 0 y 100`) and the bench passes.

The two mutants below run on `slots`. The first takes the slot without
comparing the window number:

```
Assertion failed: build/murphi/slots_nowindow.m:438.9-99: host reads data of another window
```

The host picks window 1 in slot 0 while window 4's start is committing there,
and its request, taken after window 4 has ended, is answered with window 4's
data. The second sends chunks without the hold: the take of window 1 in slot 0
succeeds, the read times out, window 4 reuses slot 0, and the chunk fetched
after that goes out with window 4's incomplete data. The top-level cases
`cap_slot_reused` and `cap_read_timeout` (long) follow these two traces. The
bench also checks the hold directly: a time-out, a release and a start in the
held slot drop it, and a start in another slot keeps it.

What the model needed and the specification does not state: a read that times
out during a request ends the request with gone even if no window has reused
the slot, because the time-out drops the hold, while the specification speaks
only of a slot that no longer holds the window. A release is acknowledged
before the engine applies it, so a status read just after it can still show
the slot ready. A window's lines reach SDRAM only after its slot's state write.

## Left out, and not checked

The models are at their smallest colliding size. The first capture model of
the slot manager as built, with three slots, five windows, two chunks per
window and two queued releases, ran past five minutes (14.8 million states
when it was stopped), and so did two slots with four windows (13.6 million).
With one chunk and one queued release, three slots and five windows passed
with 6,942,617 states in 299 s on one thread, most of the time in the liveness
proof, which is too close to the five-minute limit, so the model was cut to
four windows. These runs were of the model with the tables written with the state. What the models
leave out:

- `regbus.m`: malformed datagrams, reads and requests of several operations,
  a device reset during a session, session numbers beyond two and the 16-bit
  serial arithmetic, and sequence numbers near 2^32.
- `regbus_engine.m`: one write per request, a single response word, no error
  bits and no malformed datagrams. The local register port is always ready.
- `slots.m`: one camera and three slots instead of four cameras of eight, four
  windows, no wrap of the window number, one chunk per window and per request
  (the RTL serves up to 32 and fetches two ahead), one queued release instead
  of sixteen (the host waits instead of overflowing the queue), no reset, and
  the incomplete flag. Time is not modelled: a slot being read may time out at
  any moment after its take, so the 100 to 125 ms bound and the 3-bit tick
  arithmetic of the sweep are checked only in the `capture_slots` bench (4,860
  cycles after the take at 1,000-cycle ticks). The host reads all status
  registers at once. Only the state write of a window start is a separate
  step, because the states written by ends, takes, releases and time-outs
  follow their decision with no other table in between, and a status read
  then sees the slot's state before or after.

Two counterexamples of the register bus models are to become top-level
cases: a delayed request of an old session arriving after a new session has
been acknowledged, and a datagram arriving while a stale response waits behind
result frames. The capture traces of the earlier model are
`tests/cases/cap_slot_reused.json` (reuse of the oldest ready slot before the
first chunk request) and `tests/cases/cap_read_timeout.json` (reuse after a
read timed out, a long case). The counterexample of the model as built is the
`capture_slots` bench case above.
