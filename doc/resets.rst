Resets
======

The device has one reset per clock domain. Each is asserted asynchronously and
released through a synchronizer in its own clock after three clean edges, so a
domain can be reset while its neighbours run on. The supervisor
(``u_supervisor``) drives all of them.

========================== ====================================================
Source                     Domains reset
========================== ====================================================
``reset_n`` pin low        all
either PLL unlocked        all
block 0, 0x010 bit 0       ``pix_clk``
block 0, 0x010 bit 1       ``obj_clk``
block 0, 0x010 bit 2       ``eth_rx_clk``
block 0, 0x010 bit 3       ``sys_clk``, once the response to the request has left
block 0, 0x010 bit 4 + i   ``cam_clk[i]``
loss of camera i           ``cam_clk[i]``, by the relock sequencer
========================== ====================================================

A register reset pulse is stretched in ``sys_clk`` to about 64 cycles
(512 ns), which every target clock sees for at least 38 of its own cycles. The
``sys_clk`` reset cannot be stretched in the clock that it resets, so
``eth_regs`` holds its request as a level and the supervisor stretches it in
``pix_clk`` to 64 cycles (640 ns) after the request is first seen there. The
request clears itself once ``sys_clk`` is in reset.

Power-on sequence
-----------------

1. The device configures from the flash (see ``flash.rst``).
2. Every domain is held in reset while ``reset_n`` is low or either PLL is
   unlocked. The PLLs lock on the 25 MHz ``ref_clk``.
3. Once both PLLs lock, ``sys_clk``, ``pix_clk`` and ``obj_clk`` leave reset
   after three edges each. The PHY reset output (``phy_reset_n``) stays low for
   10 ms (1,250,000 ``sys_clk`` cycles) after ``sys_clk`` leaves reset, and MDIO
   operations are refused for 5 ms after that.
4. ``eth_rx_clk`` leaves reset after three edges of the PHY's receive clock,
   which runs only once the PHY is out of reset.
5. The shading tables of every camera are rewritten with their reset values in
   512 ``pix_clk`` cycles (5.12 us).
6. Each relock sequencer starts a relock of its camera, as after a loss.

Every unit except the camera links and the encoder takes its reset through a
flop of its own in ``rmc_top``, one edge after the synchronizer, so that the
reset of a unit is routed within the unit's region. The Ethernet unit takes
four such copies of ``sys_rst`` and the capture unit nine, each feeding one
block (one camera each in block 6, and one for the SDRAM read-return gate
alone), because a single copy of either reaches
several hundred flip-flops. The copies are equal in every cycle, so the blocks
of a unit leave reset together. Every copy has an initial value of 1, so that
it is asserted from wake-up like the synchronizer that feeds it. A copy that
started at 0 would let its unit run for the first clock edge, and
``phy_reset_n`` would rise for one ``sys_clk`` cycle before the PLLs lock. The camera links and the
encoder leave reset on the same edge as the synchronizer's output, because the
phase between a link's ``pix_clk`` side and its camera clock reset decides
which lines a relock loses. The ``pix_clk`` synchronizer therefore has six
copies of its last stage, each a flip-flop fed from the second stage and set
by the same asynchronous request: ``pix_rst`` for the unit copies, and
``pix_rst_link`` for each camera link and for the encoder. They equal
``pix_rst`` on every edge; the supervisor bench checks this from power-up, and
fails with one copy held low, and the top-level testbench checks it in every
case. With one net for all five, about a thousand loads from one edge of the
device to the other, the router spent nearly all of its search on that net
whenever the routing around it was crowded, and one seed did not finish
routing (``runs/pnr-reset-stall.md``).

A labeler clears its open objects while its reset or its ``abort`` is asserted.
It registers that condition in a copy for each of its parts, from
``clear_next``, which ``rmc_top`` forms from the input of the labeler's reset
flop and the input of the register that drives ``abort``. The camera loss
crosses to ``obj_clk`` through a two-flop synchronizer, and ``abort`` is one
register behind its output, so the OR is taken from a settled level and never
shortens the time that the first synchronizer flop has to settle. The copies
change in the same cycle as the OR of the two ports, and the labeler checks
this in simulation. ``abort`` is therefore asserted at the third ``obj_clk``
edge that samples the loss.

The order in which domains leave reset is free. Every crossing between two
domains tolerates either side in reset, so no ordering between the releases is
needed. A later PLL unlock repeats the whole sequence, and the register bus
session is lost with it (see ``interface.rst``).

Reset of one domain
-------------------

========================== =========================================================
Domain                     Effect
========================== =========================================================
``cam_clk[i]``             Receiver, deskew, deframer and line buffer write side of
                           camera i restart. The camera is lost until it relocks.
``pix_clk``                Line readers, line sequencers, relock sequencers, shading,
                           segmentation, encoders and triggers of all cameras restart
                           with their reset values. Every camera relocks.
``obj_clk``                Labelers and matchers of all cameras restart with their
                           reset values. Open objects are lost.
``eth_rx_clk``             The MAC receive side restarts. A frame being received is
                           lost. The register bus session is kept.
``sys_clk``                Register bus, Ethernet transmit, result streaming, flash
                           engine and MDIO master restart. The session is lost and the
                           PHY is reset again. The other domains run on.
========================== =========================================================

System domain
~~~~~~~~~~~~~

Bit 3 of block 0, 0x010 resets ``sys_clk`` alone. The write arms the reset, and
the reset starts when the transmitter has sent the last byte of the response to
the request that carried it (``response_done``, then the end of that frame,
``frame_sent``). Later operations of the same request still run before the
reset, and the response reports them. The reset is released through the
``sys_clk`` synchronizer about 0.7 us after it starts.

================================ ==============================================================
Unit                             Effect of a ``sys_clk`` reset
================================ ==============================================================
register bus engine              The session and the stored response are lost. The next request
                                 must open a session, and a request of the old session is
                                 answered stale.
block 0 registers                Return to their reset values, so the device MAC and IP are
                                 those of the reset until the host writes them again. A host
                                 therefore reaches the device at 192.168.1.10 after the reset.
receive FIFO read side           Flushed. A frame partly read by the parser is dropped.
result stream, ``sys_clk`` side  Results in flight in ``sys_clk`` and the held last results are
                                 lost. The result FIFO is flushed from the read side, and the
                                 stream resumes with the next result.
Ethernet transmit                A frame under way is cut short, which the receiving side sees
                                 as a frame with a bad FCS. The reset waits for the response to
                                 its own request, but a result frame may start behind it.
bridges to ``pix_clk`` and       An access on its way completes on the target side and is
``obj_clk``                      dropped. The target registers keep their values.
flash engine (block 7)           Goes idle with chip select high. An erase or program under
                                 way in the flash completes on its own, and the engine polls
                                 the flash until it is idle before reading its ID. The key is
                                 cleared and a pending reconfiguration is cancelled.
MDIO master                      A frame under way is cut short. ``phy_reset_n`` goes low for
                                 the reset and 10 ms after it, and operations are refused for
                                 5 ms more, as after power-up.
capture and SDRAM controller     Capture restarts with every slot free and every window
                                 abandoned. The write FIFOs are flushed from the write side and
                                 the pixel side writes nothing while ``sys_clk`` is in reset.
                                 The SDRAM controller runs its initialization again.
================================ ==============================================================

Note that the PHY reset follows every ``sys_clk`` reset, so the Ethernet link
goes down for the 10 ms pulse and for the PHY's own link negotiation after it,
and ``eth_rx_clk`` may stop meanwhile. A register access, a chunk request and a
result that arrive in the first cycle after the reset ends are handled
normally. The capture and SDRAM rows state the rule for those units, which are
built separately.

Camera domain
~~~~~~~~~~~~~

A camera domain reset from the register bus is handled exactly like a loss. The
relock sequencer holds the domain in reset, sets the camera's loss flag and
runs the relock sequence below. While the camera is lost, its labeler discards
the open objects of that camera (``abort``), its matcher keeps its last result,
and the result is sent with status bit 2 (camera lost) 65.5 us after the loss
(Loss order in the specification) and again each time the web's trigger count
has advanced by R lines. The other three cameras are not affected.

The write side of the line buffer restarts at the last committed line, so the
read side in ``pix_clk`` needs no reset and sees no new line until the camera
has relocked. The camera's block 1 registers stay in ``pix_clk`` and answer
normally, with the status register showing the lanes untrained and the camera
lost.

Pixel domain
~~~~~~~~~~~~

A ``pix_clk`` reset returns the registers of blocks 1, 2 and 5 to their reset
values, so the host must write the thresholds, the matrix, the shading tables
and the trigger divider again. The trigger count restarts at zero, and no
trigger is issued while the domain is in reset. The relock sequencers leave
reset unlocked and relock every camera, which also resets the four camera
domains. The run FIFOs and the capture FIFOs are flushed from the write side.

The object path is not reset. It receives the first lines after the relock with
new line numbers. Every camera is lost from the reset until its relock
sequencer locks again, so the labeler aborts the open objects of that camera
and no object joins across the reset, and the held results with status bit 2
are sent. The reset itself is not counted as a loss (block 1, 0x007). A link
with no camera never locks and stays lost. A matcher that was tracking loses
its gates and drops back to acquisition after one repeat.

Object domain
~~~~~~~~~~~~~

An ``obj_clk`` reset returns the registers of blocks 3 and 4, except the job
table, to their reset values. The matchers are disabled (block 4, 0x000) until
the host writes the job tables and enables them again. The run FIFOs are
flushed from the read side. While a FIFO is flushed it accepts no record, so
the segmentation unit drops whole lines, line records included. After the
reset each labeler discards records until the first start-of-line record. The
last result of each camera is held in ``sys_clk`` and survives, so a camera
lost meanwhile still sends it. A result that was partly written when the
reset came is discarded.

Receive domain
~~~~~~~~~~~~~~

An ``eth_rx_clk`` reset flushes the receive FIFO into ``sys_clk``. A frame that
is partly received is dropped without a response. The register bus engine, its
session state and the transmitter are in ``sys_clk`` and carry on, so the
response to the request that asked for the reset is sent normally.

Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

=============================== ======================================= ====================================
Port                            Refuses while                           Outcome
=============================== ======================================= ====================================
register bridge to ``pix_clk``  ``pix_clk`` in reset, and 8 cycles      access completes at once with the
                                after release                           error bit
register bridge to ``obj_clk``  ``obj_clk`` in reset, and 8 cycles      as above
                                after release
shading table entries           the 512-cycle table rewrite             access completes with the error bit
(block 2, 0x011 to 0x014)
line buffer commit              ``cam_clk[i]`` in reset                 no line is committed or read
run FIFO write port             either side in reset or flushing        ``fifo_free`` is zero, records are
                                                                        dropped and counted
run FIFO read port              either side in reset or flushing        ``rd_empty`` is set
result FIFO (``obj_clk`` to     ``obj_clk`` or ``sys_clk`` in reset     a partly written result is discarded
``sys_clk``)
receive FIFO (``eth_rx_clk`` to ``eth_rx_clk`` or ``sys_clk`` in reset  a partly written frame is discarded
``sys_clk``)
line triggers                   ``pix_clk`` in reset                    no trigger is issued
register bus (``sys_clk``)      ``sys_clk`` in reset                    a frame received meanwhile is lost
                                                                        with the receive FIFO's read side
flash engine, MDIO master       ``sys_clk`` in reset                    idle, nothing is sent to the flash
                                                                        or the PHY
capture write FIFO (``pix_clk`` ``pix_clk`` or ``sys_clk`` in reset     flushed from the write side, the
to ``sys_clk``)                                                         pixel side writes nothing
chunk request port              ``sys_clk`` in reset                    the request is not taken
=============================== ======================================= ====================================

A register access that is already on its way when its target enters reset
also completes with the error bit. The eight cycles after release cover a
stale request that would otherwise land in the first cycle after reset. An
access to a unit that does not answer within 16 cycles of its clock completes
with the error bit as well.

Relock
------

A camera must relock on its own within 20 ms while the other three run on. The
time is counted from the moment the camera's forwarded clock and idle words are
present again, after a replug or after a loss with the clock still running.

================================== ========== =============================================
Step                               Budget     Basis
================================== ========== =============================================
clock qualification                1 ms       activity toggle seen without a break, to
                                              ride out connector bounce
ECLKSYNCB and CLKDIVF restart      10 us      stop, start and 16 cycles of domain reset
delay training                     100 us     128 DELAYF taps, 32 idle words per tap, all
                                              lanes in parallel (37 us)
word alignment and lane deskew     100 us     up to 4 slips per lane, 16 idle words each
three learning lines               4 lines    one line in flight, then lines n, n + 1, n + 2
================================== ========== =============================================

The fixed steps take 1.2 ms, which leaves 18.8 ms for four line periods. The
20 ms bound is met at line rates of 213 lines/s and above, which is 0.021 m/s
of web speed. At lower rates the relock completes with the fourth line after
training, and later still when a skipped line restarts the learning count.

Loss detection comes before the relock and is not part of the 20 ms. A stopped
clock is seen by the activity watchdog within 64 ``pix_clk`` cycles. A word
slip with the clock still running is seen after 1,024 ``cam_clk`` cycles
without a correctly aligned idle word (7.3 us), or after 8 consecutive lines
with a CRC failure. A line-number mismatch persisting for 16 lines is a loss of
lock of the line sequencer.

Tests
-----

Every domain reset is to be tested alone, in mid-traffic, together with a
register access in the first cycle after the reset ends. The top-level case
``tests/cases/dr3_reset_access.json`` does this for the camera domains: it
reads camera 1 while unplugged and in reset, resets camera 2 from the register
bus, and accesses camera 2 right after its reset, about 1 us after the write
rather than on an exact cycle. The unit benches of the camera link, the FIFO,
the matcher and the Ethernet subsystem reset ``cam_clk``, ``pix_clk``,
``obj_clk``, ``sys_clk`` and ``eth_rx_clk`` alone with an access straight
after. The Ethernet bench also writes the ``sys_clk`` reset on the bus and
checks that the response leaves first and that the device then answers from
its reset addresses after a new session open. The flash bench resets
``sys_clk`` during an erase and reads the status in the first cycle after the
reset. The supervisor bench (``tests/unit/resets``) raises the ``sys_clk``
request three times and checks that the reset follows within 8 ``sys_clk``
cycles, lasts 64 to 70 ``pix_clk`` cycles, clears the request, and touches no
other domain. A second bench in the same folder runs the supervisor, the
``sys_clk`` reset copies and ``eth_regs`` with clocks that start before the
PLLs lock. It checks that ``phy_reset_n`` never rises while ``sys_clk`` is in
reset and that it rises 1,250,000 to 1,250,125 ``sys_clk`` cycles after the
release, at power-up and after a ``sys_clk`` reset from the request. The same
bench with copies that start at 0 must fail. Top-level cases for a reset of ``pix_clk``, ``obj_clk``, ``eth_rx_clk``
and ``sys_clk`` alone are planned.

While a camera's word clock is stopped, its block 1 status shows the lanes
untrained and not aligned, because the trained and aligned levels are masked
with a ``pix_clk`` watchdog on the clock activity toggle.
