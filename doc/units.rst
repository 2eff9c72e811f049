Unit interfaces
===============

The top level ``rmc_top`` instantiates one camera pipeline per camera in a
generate loop ``gen_camera[i]`` and the shared units beside it. Every stream
between units is a valid strobe with its data, and a unit that can refuse
data has a ready input. The names below are also the testbench's probe points.

Hierarchy
---------

=============================== ====================== =========== ==============
Instance                        Module                 Clock       Register block
=============================== ====================== =========== ==============
``gen_camera[i].u_link``        ``camera_link``        cam, pix    1
``gen_camera[i].u_shading``     ``shading_sep``        pix         2
``gen_camera[i].u_segment``     ``segment``            pix         2 (thresholds)
``gen_camera[i].u_run_fifo``    ``async_fifo``         pix to obj
``gen_camera[i].u_labeler``     ``labeler``            obj         3
``gen_camera[i].u_matcher``     ``matcher``            obj         4
``u_spot_fill``                 ``spot_fill``          pix
``u_encoder``                   ``encoder_trigger``    pix         5
``u_supervisor``                ``reset_supervisor``   all
``u_eth``                       ``eth_subsystem``      sys, eth_rx 0
``u_eth.u_regs.u_mdio``         ``eth_mdio``           sys         0 (0x020 to 0x022)
``u_flash``                     ``flash_ctrl``         sys         7
``u_capture``                   ``capture_top``        sys, pix    6
=============================== ====================== =========== ==============

Every module takes a synchronous active-high reset per clock (``pix_rst``,
``obj_rst``, ``sys_rst``, ``cam_rst``) that the supervisor releases through its
own synchronizer.

camera_link
-----------

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
clk_pin             in     1     forwarded clock pin (positive leg of the pair)
data_pin            in     8     lane pins (positive legs)
pix_clk, pix_rst    in     1     pixel clock and its reset
trig_count          in     16    web trigger count (pix_clk)
px_valid            out    1     two pixels
px_data             out    48    pixel 2m in [23:0], 2m+1 in [47:24], R in [7:0]
px_first            out    1     first pair of a line, with px_valid
px_last             out    1     last pair of a line, with px_valid
line_y              out    16    web line number, held from px_first to px_last
line_gap            out    1     gap flag, held like line_y
line_long_gap       out    1     long-gap flag, held like line_y
locked              out    1     line sequencer locked (pix_clk)
loss                out    1     one-cycle loss strobe (pix_clk)
reg_*               in/out       block 1 register port (pix_clk)
=================== ====== ===== ==================================================

A line is 512 consecutive ``px_valid`` cycles. The unit contains the ECP5 I/O
cells, the receiver and deframer on ``cam_clk``, the line buffer, the line
reader and sequencer, and the relock sequencer.

shading_sep
-----------

Input is the ``camera_link`` pixel stream. Output:

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
ink_valid           out    1     two pixels of five planes
ink_data            out    80    pixel 2m + h plane p in [40h+8p+7:40h+8p]
ink_first, ink_last out    1     as px_first and px_last
ink_y, ink_gap,     out          line number and flags, held for the line
ink_long_gap
ink_change          out    1     plane change flag of the line, held like ink_y
fill_index          in     14    hue table index of the fill stream (``spot_fill``)
fill_hue            in     11    hue h of that index
fill_chroma         in     10    doubled chroma C of that index
reg_*               in/out       block 2 register port, addresses 0x000 to 0x7FF
=================== ====== ===== ==================================================

A pixel pair leaves as ``ink_valid`` 11 cycles after its ``px_valid``. The
spot classifier (``u_spot``, module ``spot_classifier``) takes the shaded
values 5 cycles after ``px_valid``, and the first pair of a line takes the
spot plane enable at that point, which is the moment of the switching rule
of the specification. A register write takes effect at the clock edge that
ends its request cycle. The spot value joins planes 0 to 3 in the same cycle.

The hue table is one DP16KD of 16,384 x 1 (``u_spot.u_table``). Port A reads
the entry of pixel 2m. Port B reads the entry of pixel 2m + 1 from the first
pair of an in-effect line until its last pair has been addressed, and carries
the fill writes at every other time.

The classifier registers the fill stream as it arrives and tests each entry's
hue and chroma against its own window. A fill issues from the first cycle in
which it is busy and port B is not reading for an in-effect line, and writes
11 cycles after its first issue, once a cycle, until its 16,384th write clears
busy. That is 16,396 cycles after the write or reset that starts it, or after
the end of the in-effect line that it waits for (``tests/unit/pixel/run.sh``
at b7353d9, every fill of the unit bench).

Once a fill issues, it issues in every cycle until busy clears, so its writes
are consecutive. Issue stops only while port B reads for an in-effect line,
and no such line can start during a fill. A line reads port B only when it
took the enable at its first pair, the enable cannot be set while the fill is
busy, and a window write is refused while the enable is set. A line already in
effect at the window write is the one that the fill waits for. A window write
or a reset starts a new count of 16,384 writes. For the same reasons no fill
write meets a pixel read on port B.

spot_fill
---------

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
pix_clk, pix_rst    in     1     pixel clock and the engine's own reset copy
fill_index          out    14    table index, one more every cycle, wrapping
fill_hue            out    11    hue h of the index's cell centre (Spot plane)
fill_chroma         out    10    doubled chroma C of the cell centre
=================== ====== ===== ==================================================

The engine serves the four cameras. An index counter feeds the cell centre and
sector logic and eight shift-and-subtract stages, and a second counter, nine
behind it, gives the index of the entry that leaves the last stage. The
outputs are the registers of that stage. The stages have no reset, so for nine
cycles after a reset the index does not belong to the hue and chroma beside
it. The engine's reset (``u_fill_rst_copy``, a copy of ``pix_rst``) therefore
changes on the same edge as those of the shading units. The first write of a
camera after the reset takes the stream that left the engine in the tenth
cycle after it, because 11 cycles pass from a fill's first issue to its first
write. The reset also gives the counters a known value in a four-state
simulation.

segment
-------

Input is the ``shading_sep`` stream, of which ``ink_change`` is taken with the
first pair of a line and goes into its end-of-line record. Output is the run
FIFO write port:

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
rec_valid           out    1     write strobe
rec_data            out    72    run, start-of-line or end-of-line record
fifo_free           in     10    free places in the run FIFO, pessimistic. It may fall
                                 by one place only, for a write, except to zero at a
                                 flush
reg_*               in/out       block 2 register port, addresses 0x800 to 0xFFF
=================== ====== ===== ==================================================

async_fifo
----------

``async_fifo #(WIDTH, DEPTH_LOG2)`` with ``wr_clk``, ``wr_rst``, ``wr_en``,
``wr_data``, ``wr_free`` and ``rd_clk``, ``rd_rst``, ``rd_en``, ``rd_data``,
``rd_empty``. Pointers cross as Gray counts that step by one. Read data is
valid in the cycle after ``rd_en`` (first-word-fall-through is not used).

labeler
-------

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
fifo_rd_en          out    1     run FIFO read
fifo_rd_data        in     72    run FIFO record of planes 0 to 4, with the plane
                                 change flag in end-of-line bit 17
fifo_empty          in     1
abort               in     1     camera lost: discard open objects (obj_clk level)
clear_next          in     1     ``obj_rst`` or ``abort`` as they stand after the next
                                 edge, formed from synchronized levels
obj_valid           out    1     object record or line tick
obj_data            out    160   object record, plane change in bit 10
obj_ready           in     1     matcher accepts
reg_*               in/out       block 3 register port
=================== ====== ===== ==================================================

matcher
-------

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
obj_valid           in     1
obj_data            in     160   object record, flagged when any of bits 14 to 10
                                 is set
obj_ready           out    1
res_valid           out    1     result payload word
res_data            out    32    bytes 4k to 4k+3 of the payload, byte 4k in
                                 [31:24]
res_last            out    1     word 19, the last of a result
res_ready           in     1
repeat_length       out    16    the R register, quasi-static
reg_*               in/out       block 4 register port
=================== ====== ===== ==================================================

encoder_trigger
---------------

Pins ``enc_a``, ``enc_b``, ``enc_z`` (one bit per web) in, ``trigger`` (four
bits, cameras 0 and 1 on web 0, 2 and 3 on web 1) out, ``trig_count`` (16 bits
per web) out, block 5 register port, all on ``pix_clk``.

eth_subsystem
-------------

RGMII and MDIO pins, the register bus master with a bridge per register
block (block 0 is local), the four result streams (on ``obj_clk``), the loss
levels per camera (on ``pix_clk``), the trigger counts and repeat lengths.
Blocks 6 and 7 leave the unit as local register ports in ``sys_clk``
(``block6_reg_*``, ``block7_reg_*``) whose 16-bit address is {camera, unit
address}. An address with bits [15:12] set in either block is not decoded.
The capture readout ports (``chunk_*``, listed under ``capture_top``) connect it
to capture. A chunk request
is offered for one cycle and is dropped if ``chunk_request_ready`` is low.
The unit keeps the MAC, IP and port of the request that capture took and
sends every chunk there. Its ``sys_rst`` is four equal copies of the reset:
the register file's counters and access logic in [0], the device address in
[1], the result address in [2] and every other block in [3].
Each block port is as below.

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
block7_reg_req      out    1     one-cycle access strobe
block7_reg_write    out    1     write, with the strobe
block7_reg_addr     out    16    [15:12] camera, [11:0] unit address
block7_reg_wdata    out    32
block7_reg_ack      in     1     one-cycle answer, at most 16 cycles after the strobe
block7_reg_rdata    in     32    with the answer
block7_reg_error    in     1     with the answer
=================== ====== ===== ==================================================

``domain_reset[3]`` is the ``sys_clk`` reset request, a level raised once the
response to its request has left and held until ``sys_clk`` is in reset. The
other bits are pulses of 16 ``sys_clk`` cycles.

flash_ctrl
----------

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
clk, rst            in     1     ``sys_clk`` and its reset
reg_*               in/out       the block 7 port above; a register is answered
                                 three cycles after the strobe, the page buffer four
spi_clk             out    1     to ``USRMCLKI``, ``sys_clk`` / 4 during transfers
spi_cs_n            out    1     ``flash_cs_n``
spi_mosi            out    1     ``flash_io[0]``
spi_miso            in     1     ``flash_io[1]``
programn            out    1     ``programn`` pin, low 10 ms after a reconfigure
=================== ====== ===== ==================================================

Parameters: ``BUILD_ID`` (register 0x007, from ``rmc_top``),
``RECONFIGURE_CYCLES`` (1,250,000) and ``POLL_LIMIT`` (6,000,000 status polls).
The unit bench sets ``POLL_LIMIT`` to 200 to reach the limit.

word_ram
--------

The register engine's response store, the result streamer's payload store
and the flash engine's page buffer are each a ``word_ram``, a block RAM of
32-bit words with a read latency of two cycles.

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
clk                 in     1     ``sys_clk``
write_enable        in     1
write_address       in     A     ``ADDRESS_BITS``, 8 (stores) or 6 (page buffer)
write_data          in     32
read_address        in     A
read_data           out    32    the word at ``read_address`` two edges earlier, as
                                 it was before a write on the first of those edges
=================== ====== ===== ==================================================

Synthesis gets one DP16KD in its 36-bit mode with ``REGMODE`` ``OUTREG``, so
that the second read register is the block RAM's output register, because
Yosys maps an inferred block RAM without it. Yosys takes a read that meets a
write of its address on the other port as undefined, so every write reaches
the DP16KD a cycle late, and a read of that address in the next cycle takes
the written word from a bypass register, as Yosys's own map does. Simulation
gets the two read registers in plain SystemVerilog. ``tests/test_word_ram.py``
runs the synthesized RAM on the netlist model against the simulation version,
also with a model that returns a wrong word on every such meeting.

eth_mdio
--------

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
clk, rst            in     1     ``sys_clk`` and its reset
start               in     1     start an operation, ignored while ``refuse``
write, phy,         in           operation fields, with ``start``
register, wdata
reset_start         in     1     start a PHY reset pulse
busy                out    1     a frame is under way
refuse              out    1     busy, pulse low, or within the wait after it
rdata               out    16    data of the last read
mdc, mdio_o,        out/in       the MDIO pins, ``mdio_oe`` high drives ``mdio``
mdio_oe, mdio_i
phy_reset_n         out    1     PHY reset pin
=================== ====== ===== ==================================================

Parameters: ``RESET_CYCLES`` (1,250,000) and ``WAIT_CYCLES`` (625,000).

sdram_ctrl
----------

The SDRAM controller sits inside the capture unit, which connects its
``sdram_*`` ports to the pins of ``rmc_top``. It contains the I/O cells of
every SDRAM pin but the clock (``u_io``, module ``sdram_io``). nextpnr packs
IDDRX1F and ODDRX1F only next to a pin, so the ``sdram_*`` ports must reach
the pins with no logic between. The behaviour behind the ports is given in
the specification (SDRAM controller).

=================== ====== ===== ==================================================
Port                Dir    Width Meaning
=================== ====== ===== ==================================================
sys_clk, sys_rst    in     1     clock and its reset
rd_rst              in     1     copy of sys_rst for the rd_valid gate alone
cmd_valid           in     1     burst request
cmd_ready           out    1     request taken when both are high
cmd_write           in     1     write when set
cmd_addr            in     23    word address: [22:21] bank, [20:9] row, [8:0] column
cmd_length          in     9     1 to 256 words, within the row
wr_take             out    1     wr_data taken in this cycle
wr_data             in     32    next write word, from a show-ahead fifo
rd_valid            out    1     read word
rd_data             out    32    read word, byte at the lowest address in [31:24]
init_done           out    1     initialization issued
sdram_cke, _cs_n,   out    1     SDRAM command pins
_ras_n, _cas_n,
_we_n
sdram_ba            out    2
sdram_a             out    13    A12 held low
sdram_dq            inout  32
sdram_dqm           out    4
=================== ====== ===== ==================================================

capture_top
-----------

=========================== ====== ===== ===================================================
Port                        Dir    Width Meaning
=========================== ====== ===== ===================================================
pix_clk, pix_rst            in     1     pixel clock and its reset
px_valid, px_first, px_last in     4     each camera's ``camera_link`` stream
px_data                     in     4x48  as ``camera_link``
line_y                      in     4x16  as ``camera_link``
sys_clk                     in     1
sys_rst                     in     9     equal copies of the reset: block 6 cameras 0 to 3
                                         in [3:0], the rest of block 6, the slot manager,
                                         ``sdram_ctrl`` and the other blocks in [7:4], the
                                         SDRAM read-return gate in [8]
reg_*                       in/out       block 6 register port, 16-bit address
chunk_request_valid         in     1     a parsed chunk request, one cycle
chunk_request_ready         out    1     the reader is idle and takes the request
chunk_request_camera        in     2
chunk_request_slot          in     3
chunk_request_window        in     16
chunk_request_first         in     16
chunk_request_count         in     5     1 to 16
chunk_pending               out    1     a chunk is ready to send, fields held
chunk_camera, chunk_slot,   out          header fields of the chunk
chunk_window, chunk_number,
chunk_status, chunk_flags
chunk_length                out    11    data bytes, 0 for gone
chunk_word_addr             in     8     word k of the chunk data
chunk_word                  out    32    bytes 4k to 4k + 3, byte 4k in [31:24], two cycles
                                         after the address
chunk_done                  in     1     the chunk frame has been sent
sdram_*                     out/io       SDRAM pins except the clock
=========================== ====== ===== ===================================================

Inside, each camera has a pixel-side writer (``capture_pixel``), a write FIFO
(``capture_fifo``, 256 x 64 bits) and a read side (``capture_channel``) that
shows its next words. ``capture_fifo`` has the ports and the flush handshake of
``async_fifo``, but it takes every write without a full check, its free count
trails the write pointer by a cycle, and its empty flag is a register. It also
tells the pixel side when its free count is a level, so that the flush after a
reset does not count as a full FIFO. The read side holds three entries (head,
next and the FIFO's output register) and applies each word pop a cycle late,
showing meanwhile the word after the pop, so a take of the SDRAM controller
reaches only one flop of it.

One record parser (``capture_writer``) takes the cameras' line records in turn
and turns them into SDRAM write bursts. Its state decisions read registered
views of the cameras (line waiting, reset due, words ahead, and the open
window of the camera served), each a cycle old, and never a camera
multiplexer. ``capture_slots`` owns the slot states and applies one slot event
at a time, ``capture_reader`` fetches chunks into a double buffer,
``capture_regs`` holds block 6 and answers six cycles after a request, and an
arbiter in ``capture_top`` serves the writer and the reader on the
``sdram_ctrl`` user port. The reader gets a turn after every fourth write
burst, and at once when it has no chunk to send.
