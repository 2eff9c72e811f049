Interface
=========

The device is seen through its pins, its Ethernet port and its registers. Four
camera links and two encoders come in, four line triggers go out, and the
Ethernet port carries the result datagrams, the register bus and the capture
readout. The data formats of every datagram and record are fixed in
``specification.rst``. This document gives what a testbench or a host can
observe on top of them, and in particular the outcome wherever two requests
meet on one address or resource.

Pins
----

Every pin is placed in ``constraints/rmc_top.lpf``, which ``pinplan.py``
generates from the Trellis database for the CABGA756 package.

============== ======================= ===== ===== ============== ====== =========================================
Interface      Port                    Dir   Width Standard       Bank   Notes
============== ======================= ===== ===== ============== ====== =========================================
camera 0       ``cam_clk_p[0]``        in    1     LVDS, 100 ohm  7      280 MHz forwarded clock on a PCLK pair
               ``cam_data_p[7:0]``     in    8     LVDS, 100 ohm  7      560 Mb/s per lane, lane k is bit k
camera 1       ``cam_clk_p[1]``,       in    9     LVDS, 100 ohm  7
               ``cam_data_p[15:8]``
camera 2       ``cam_clk_p[2]``,       in    9     LVDS, 100 ohm  2
               ``cam_data_p[23:16]``
camera 3       ``cam_clk_p[3]``,       in    9     LVDS, 100 ohm  2
               ``cam_data_p[31:24]``
Ethernet       ``rgmii_rxc``           in    1     LVCMOS25       6      125 MHz on a PCLK pin
               ``rgmii_rxd``,          in    5     LVCMOS25       6      DDR on both edges of ``rgmii_rxc``
               ``rgmii_rx_ctl``
               ``rgmii_txc``           out   1     LVCMOS25       6      ``sys_clk`` delayed 2.0 ns in a DELAYG
               ``rgmii_txd``,          out   5     LVCMOS25       6      DDR on ``sys_clk``
               ``rgmii_tx_ctl``
               ``mdc``, ``mdio``       out,  2     LVCMOS25       6
                                       inout
               ``phy_reset_n``         out   1     LVCMOS25       6      low in ``sys_clk`` reset and 10 ms after
SDRAM          ``sdram_clk``           out   1     LVCMOS33       1      125 MHz, phase set by the SDRAM budget
               ``sdram_cke``,          out   5     LVCMOS33       1
               ``sdram_cs_n``,
               ``sdram_ras_n``,
               ``sdram_cas_n``,
               ``sdram_we_n``
               ``sdram_ba``            out   2     LVCMOS33       1
               ``sdram_a``             out   13    LVCMOS33       1
               ``sdram_dq``            inout 32    LVCMOS33       0
               ``sdram_dqm``           out   4     LVCMOS33       0
encoders       ``enc_a``, ``enc_b``,   in    6     LVCMOS33       1      one bit per web, through RS-422 receivers
               ``enc_z``
triggers       ``trigger``             out   4     LVCMOS33       1      cameras 0 and 1 on web 0, 2 and 3 on web 1
flash          ``flash_cs_n``          out   1     LVCMOS33       8      configuration pins, clock through USRMCLK
               ``flash_io``            inout 4     LVCMOS33       8
board          ``ref_clk``             in    1     LVCMOS33       1      25 MHz PLL reference
               ``reset_n``             in    1     LVCMOS33       1      pull-up, low resets every domain
               ``programn``            out   1     LVCMOS33       1      pull-up, drives the PROGRAMN pin, low
                                                                         starts reconfiguration
               ``led``                 out   4     LVCMOS33       1      [0] PLLs locked, [1] every camera
                                                                         locked, [2] a camera lost, [3] toggles
                                                                         every 2^26 ``sys_clk`` cycles (0.54 s)
============== ======================= ===== ===== ============== ====== =========================================

Only the positive leg of each LVDS pair is a port. The two cameras of a side
share one bank, each on one of its two edge clocks, and bank 3 is unused. Bank
8 holds the configuration pins, which the flash engine of ``flash.rst`` drives
after configuration. ``programn`` stays high until a reconfigure command.

Ethernet traffic
----------------

============================ =========== ======================================================
Traffic                      UDP port    Direction and rule
============================ =========== ======================================================
result datagram              0x5245      device to the programmed destination, one per camera
                                         per closed repeat, and the loss resends
register bus                 0x5244      host to device and back, one response per datagram
capture chunks               0x5244      chunk request from a host, chunks back to the MAC,
                                         IP and port of the request, one served and one
                                         waiting at a time
ARP                          none        replies for the device address only
============================ =========== ======================================================

Frames with a bad FCS, frames for another MAC address (other than broadcast)
or IP address, and every other kind of frame are dropped without a response.
The receive FIFO holds 2,048 bytes. A frame that runs out of room in it, at
any byte, is dropped whole without an answer, so frames sent faster than the
device answers them can be lost.

Register bus
------------

A request runs its operations in order, each as one access to a local register
port, and the response lists them in the same order. An access that fails (an
address that no unit decodes, a unit in reset, a unit that does not answer
within 16 cycles of its clock) has bit 30 set in its address word. The other
operations of the request are not affected, and a request with
failed operations still counts as run. Two writes to one register in one
request take effect in order, so the last one stays.

A datagram on the register bus port that is shorter than 12 bytes, or whose
magic, version or type is not that of a session open or a request, is dropped
without an answer. A request whose count exceeds 128, or whose length is not
exactly 12 + 8n bytes, is answered malformed and nothing runs.

The session rules of the specification are completed as follows.

* The first session open after a device reset is accepted whatever its
  number.
* A request numbered ``last`` is answered from the stored copy only when a
  request has run in the session. A request numbered 0 in a new session is
  stale.
* Sequence numbers are taken modulo 2^32, so ``last + 1`` of 0xFFFFFFFF is 0.
* The device does not compare the contents of a repeat with the stored
  request. A host must resend a request unchanged, and must never use one
  number for two different requests.

The device handles one datagram at a time, in the order of arrival, and takes
the next one only after the transmitter has finished the response to the
previous one. The stored copy and the outgoing response share one store, so
this order must hold.

Requests that meet
------------------

=========================================== ================================================================
Case                                        Outcome
=========================================== ================================================================
two requests of one session in flight       Handled in order of arrival. Only ``last + 1`` runs, so a request
                                            that arrives ahead of its predecessor is answered stale and must
                                            be resent. A host therefore keeps one request outstanding.
repeat of a request that ran                Answered from the stored copy, never run again.
delayed copy of an older request            Answered stale, never run.
session open against a request in flight    Order of arrival decides. A request of the old session that
                                            arrives before the open runs, one that arrives after it is stale.
                                            Once the host holds the acknowledge of the new session, no
                                            request of the old one can run.
access to a domain in reset                 Completes at once with the error bit. The same holds for 8 cycles
                                            of its clock after the reset ends and for an access already on its
                                            way when the reset came.
access in the first cycle after a           Completes with the error bit, as above.
``pix_clk`` or ``obj_clk`` reset
access in the first cycle after a camera    Camera registers (block 1) answer normally from ``pix_clk``, with
domain reset                                the lanes shown untrained until training ends.
datagram in the first cycle after a         A frame that began during the reset is lost with the receive
``sys_clk`` reset                           FIFO's read side. The next one is taken. No session is open, so a
                                            request is answered stale and a session open of any number is
                                            accepted.
flash access in the first cycle after a     The engine is busy with its status poll and JEDEC ID read, so a
``sys_clk`` reset                           command is refused and a page buffer access fails with the error
                                            bit. Status reads answer normally with bit 0 set.
MDIO operation in the first cycle after a   Refused with the error bit, because the PHY reset pulse has begun.
``sys_clk`` reset
chunk request in the first cycle after a    Taken. Every slot reads free after the reset, so the request is
``sys_clk`` reset                           answered gone.
frame on the wire when an ``eth_rx_clk``    The receiver waits for the end of that frame, which is lost, and
reset ends                                  takes the next one whole.
domain reset written in a request           The reset starts when the write runs. Later operations of the
                                            same request to that domain fail with the error bit while they
                                            meet the reset or the 8 cycles of its clock after it, and run
                                            normally after that.
``sys_clk`` reset written in a request      Later operations of the same request run, and the reset starts when
                                            the response has left. A datagram that arrives before the reset is
                                            lost, or run with its response lost. After the reset the host opens
                                            a new session at the reset addresses.
flash command while the engine is busy      Refused with the error bit and status bit 1. The running command
                                            goes on unchanged.
page buffer access while the engine is busy Completes with the error bit. A write changes nothing and a read
                                            returns 0.
flash address, length or key written while  Taken by the next command. The running command keeps the address
a command runs                              and length that it was accepted with.
reconfigure command while a flash command   Refused with the error bit and status bit 1 like any command, and
runs                                        the running command goes on.
reconfigure command                         The response is sent first. Requests are handled for 10 ms more,
                                            with every flash command refused and page buffer accesses failing,
                                            then PROGRAMN goes low. A ``sys_clk`` reset in these 10 ms cancels
                                            the reconfiguration.
key, address or length and a command in     Operations run one at a time, at least 8 ``sys_clk`` cycles apart,
one request                                 so the command is checked against the key and address written
                                            ahead of it.
MDIO operation while busy, during the PHY   Refused with the error bit, nothing is sent.
reset pulse or 5 ms after it
MDIO operation and PHY reset in one         They run in request order and never in one cycle. An operation
request                                     after the reset write is refused, one before it is cut short by it
                                            as below.
PHY reset written while a frame runs        The frame is cut short and the read data keeps its old value.
camera registers (block 1) while the        Answer normally from ``pix_clk``, with the camera shown lost.
camera domain is in reset
shading entry while lines flow              Lands in the table in the first cycle in which the pixel path does
                                            not read the same pixel pair. Pixels not yet read on that line see
                                            the new entry, pixels already read keep the old one.
separation matrix entry while lines flow    Takes effect at the next start of line. Each entry does so on its
                                            own, so a line can see some entries of a request and not others.
threshold while lines flow                  Takes effect at the next start of line.
spot plane enable or disable while lines    Takes effect on the first line whose first pixel pair reaches the
flow                                        classifier after the write. That line's end-of-line record has the
                                            plane change flag, and every plane-4 object live at its end is
                                            flagged, so a spot mark cut by the switch reaches the result only
                                            as a flagged object.
spot plane enable while the fill runs       Refused with the error bit. The plane stays disabled and the fill
                                            goes on.
hue window written while the fill runs      Taken, and the fill starts a new count of 16,384 entries with the new window.
hue window written while the plane is       Refused with the error bit, nothing changes. Changing the window
enabled                                     takes a disable, the window writes, the end of the fill and an
                                            enable, and the spot results of the repeats that these cross carry
                                            the flag.
hue window written after a disable, while   Taken, with busy set at once. The fill starts after the last pixel
a line with the plane in effect is still    pair of that line, because the line still reads the table through
being classified                            both ports.
``pix_clk`` reset during the fill           The window registers return to their reset values and the plane to
                                            disabled. After the reset the whole table is filled again with the
                                            reset window, so a window written before the reset must be written
                                            again. Accesses in the first 8 cycles after the reset fail as for
                                            any ``pix_clk`` reset, and an enable is refused until the fill ends.
camera lost with the spot plane enabled     The enable, the window and the table are kept. The camera's open
                                            objects are aborted as for any loss. The first line after the
                                            relock has the plane in effect and is no plane-change line.
job table entry or matcher register         Takes effect at the next repeat, for both acquisition and
while lines flow                            tracking. The repeat in progress keeps the old value. The
                                            matcher enable (block 4, 0x000) is a control and acts at once.
                                            Clearing it ends the open repeat without a result and drops
                                            tracking, so the matcher searches for a lead once it is set
                                            again.
encoder divider while the web moves         Takes effect at the next trigger.
counter read while it counts                Returns the value at one cycle between the request and reg_ack.
                                            The order is free. A step of a block 1 counter (0x003 to
                                            0x007) shows in a read once five ``pix_clk`` cycles without a
                                            read of these counters have followed it.
=========================================== ================================================================

MDIO
----

The MDIO master sends IEEE 802.3 clause 22 frames: 32 ones of preamble, start
01, operation 10 read or 01 write, the PHY address and register, most
significant bit first, the turnaround (released for a read, 10 for a write) and
16 data bits. MDC is ``sys_clk`` / 64 (1.95 MHz, 512 ns, high for 256 ns) and
runs only during a frame, staying low between frames. MDIO is released
(``mdio_oe`` low) between frames and from the turnaround of a read.

MDIO changes with the falling edge of MDC. Read data is taken from a two-flop
synchronizer at the ``sys_clk`` edge that drives MDC high, so it shows the pin
as it was two to three cycles before that edge. The timing against clause 22
is budgeted in Budgets, Interface timing.

``phy_reset_n`` is low while ``sys_clk`` is in reset, for 10 ms (1,250,000
cycles) after it and for 10 ms after a write of block 0, 0x022 bit 0.
Operations are refused for 5 ms (625,000 cycles) after each pulse. Both lengths are parameters of ``eth_mdio`` (``RESET_CYCLES``,
``WAIT_CYCLES``) that nothing overrides, and the unit bench runs at them.

Transmit arbitration
--------------------

The transmitter chooses the next frame only at a frame boundary and never cuts
a frame short. The order among waiting frames is: results, lowest camera first,
then the register response, then an ARP reply, then a capture chunk. A result
therefore waits at most for one frame already on the wire (8.8 us, see
``budgets.rst``). Frames of one kind keep their order. Frames of different
kinds may leave in any order that this rule allows, so the testbench compares
them per kind.

Capture slots
-------------

The ownership rules of the slots are checked in the Murphi model
``formal/murphi/slots.m``. The datagrams are given in ``specification.rst``
and the block 6 registers in ``registers.rst``.

Each camera owns eight slots of one window each. A slot is free, being written,
ready or being read, and carries the 16-bit number of the window it holds.

=========================================== ================================================================
Event                                       Rule
=========================================== ================================================================
window starts                               Takes the lowest free slot, else the ready slot with the oldest
                                            window. A slot being written or read is never taken. With no slot
                                            left, the window is skipped and counted, and its lines are
                                            discarded. The slot is taken when the window's first line leaves
                                            the write FIFO for the writer, which under load can be several
                                            microseconds after the line's first pair reaches the pixel side.
                                            A release applied before that moment can free the slot that the
                                            window then takes.
window ends                                 The slot becomes ready. Windows of a camera end in the order they
                                            started.
chunk request for (slot, window, chunk)     Answered with the chunk if the slot is ready or being read and
                                            holds that window, and the slot is then being read. Otherwise
                                            answered with a gone status and no data. A request can be repeated
                                            any number of times.
release of (slot, window)                   A register write. Frees the slot if it still holds that window
                                            and is ready or being read, and is ignored otherwise.
no chunk request for 100 ms                 A slot being read returns to ready between 100 and 125 ms after
                                            the last chunk request taken on it, so a host that stops never
                                            holds a slot for good.
=========================================== ================================================================

A host reads the oldest ready window first, asks again for any chunk it lost,
and releases the window when it has every chunk. A delayed chunk request or
release that names a window no longer in the slot is answered gone or ignored,
so a host never receives data of another window. The window number would have
to wrap within the life of a datagram to defeat this, which takes 65,536
windows, about 45 minutes at 24 repeats/s.

The slot manager applies one slot event at a time, in this order of
precedence: window end, window start, release, chunk request, read time-out.
Releases wait in a queue of 16 while ends and starts are applied. The
requests below meet on one slot, on the chunk reader or on the SDRAM.

=========================================== ================================================================
Case                                        Outcome
=========================================== ================================================================
window start and chunk request on one slot  The start wins whenever it is pending before the request has been
                                            applied, in the same cycle or while the request waits. If the
                                            start takes that slot, the request finds it being written and is
                                            answered gone.
window start and release on one slot        The start wins, whether the release arrives in the same cycle or
                                            waits in the release queue. If the start takes that slot, the
                                            release is ignored, because the slot no longer holds the window
                                            that it names.
window end and chunk request or release on  The end is applied first, so the slot is ready when the request or
one slot                                    release is applied to it.
chunk request and read time-out on one slot The request is applied before the time-out sweep reaches the slot,
                                            and it restarts the slot's time-out.
window start while chunks are read          A slot being read is never taken. A chunk already fetched into the
                                            chunk buffer is sent only while its slot is still held for the
                                            reader, and is answered gone otherwise.
slot read-back (block 6) while the slot     The read takes the slot manager's port for one cycle and the
manager applies an event                    manager waits. It shows the slot as it was before an event whose
                                            state write lands in the same cycle. The order is free. During a
                                            window start the slot reads either its old state with the old
                                            window or being written with the new window, never ready with
                                            the new window.
release or time-out while a request is      The chunk being sent completes. The next chunk of the request is
served                                      sent gone if the slot was released, timed out or taken by a new
                                            window since the request's take, even if it still holds the
                                            window after a time-out, and the request ends there.
release and status read of one slot         A release is acknowledged before the slot manager applies it, so
                                            a status read just after the acknowledge can still show the slot
                                            ready with the released window.
chunk request while another is served       The request waits, and one request can wait. It is taken when the
                                            last chunk of the request served has left the transmitter, so
                                            requests are served in the order in which they arrive, each to
                                            the MAC, IP and port that sent it. Its take is applied to the
                                            slot then, not on arrival.
chunk request while one is served and one   Dropped without an answer. The host sees no chunk of it, as for a
waits                                       request lost on the link, and asks again once the chunks of its
                                            earlier requests have come or its own time-out has passed.
chunk request and register request          Independent. A chunk request never waits for the register engine,
                                            and a register response or ARP reply is sent ahead of any chunk
                                            that waits.
two chunk requests for one slot, in turn    Both are served. Each sets the slot being read and restarts its
                                            time-out.
window start due before the SDRAM is        The start waits, and the window starts on the first delivered
initialized                                 line after ``init_done`` (Capture in ``specification.rst``). No
                                            line of the window is lost to the initialization.
window settings written while lines flow    Taken at the next window start. A write that lands within about
                                            0.1 us of the first pair of a starting line may or may not be seen
                                            by that window, and the order is free. A write that reaches the
                                            pixel side in the three ``pix_clk`` cycles before a line's first
                                            pair moves a window start due on that line to the next delivered
                                            line, even if it leaves the value unchanged.
writers and the chunk reader on the SDRAM   One writer takes the four cameras' lines in turn, and the reader
                                            gets a turn after every fourth write burst, and the next turn
                                            when it has no chunk to send. A write burst is one
                                            window line, split at 256 words and at 512-word row ends. A chunk
                                            is read only from a slot that is ready or being read, which no
                                            writer touches.
=========================================== ================================================================

.. include:: registers.rst
