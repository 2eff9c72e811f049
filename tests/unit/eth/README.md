# Ethernet bench

The bench drives `eth_subsystem` at its RGMII pins with a scenario of frames,
domain resets and result and loss events, and checks what leaves the transmit
pins and the register ports. `gen.py` writes the scenario and the expected
frames and accesses from `model.eth`, adding what the model does not know
(domain resets, the bench's register units, the frame counters and the loss
resend). The scenario is cut into segments at its marks, and `check.py`
compares each segment whole, because the scenario fixes the order within it.
An assertion of the design that fires fails the bench.

```
sh tests/unit/eth/run.sh                     # Icarus
SIM=verilator sh tests/unit/eth/run.sh
```

`run.sh` first runs the receive FIFO bench at two depths, and with two planted
flag faults that must fail.

The receive driver sends seven preamble bytes and the SFD ahead of each frame.
RX_ER goes out as RX_CTL at the falling edge, inverted against RX_DV, on the
one byte that a step names, counted from the first preamble byte (byte 7 is
the SFD).

| Step | Expected |
|---|---|
| ARP, session open and the first request at the reset addresses | answered, the device MAC, IP and result destination taken |
| pix and obj registers, an absent block, a silent unit, an undecoded address | answered as the register map gives |
| the last request again | answered from the stored copy |
| older sequence, other session, older session open | none of them runs |
| bad FCS, then the good copy | the first dropped, the copy runs |
| one register request with a good FCS and RX_ER on data byte 30, preamble bytes 0, 1, 4 and 6, and the SFD, then without RX_ER | each copy with RX_ER dropped and counted in block 0 0x012, the last one runs |
| a request shorter than its count, a foreign type, another port, IP or MAC address | the first answered malformed, none of them runs |
| `pix_clk` held in reset, released as an access reaches the bridge, a short reset while an access is on its way | accesses fail at once during the reset, `obj_clk` runs on |
| `obj_clk` held in reset | `pix_clk` runs on, obj registers back at reset values |
| receive reset in mid-frame | that frame lost only |
| the longest request (128 operations), and one of 129 | the first answered in full, the second answered malformed |
| domain reset pulses | frame counters read |
| result datagrams, loss resend and loss order | a result committed while the held datagram waits is ahead of the loss and carried by it, one committed after it is not |
| block 6 and block 7 accesses | block 6 reaches its port with camera and unit address, block 7 fails |
| chunk requests | served, gone, malformed, waiting while one is served and answered to its own sender, dropped while one waits |
| `sys_clk` reset while an access waits on the silent unit | no answer, the device restarts at its reset addresses |
| `sys_clk` reset from the bus | the response leaves first, then the device restarts at its reset addresses with no session |
