Registers
=========

Addresses are word addresses as carried in the register bus address word,
``[23:20]`` block, ``[19:16]`` camera, ``[11:0]`` unit address. Reset values
are given in hexadecimal. RO registers ignore writes and answer without error.
W registers (block 0, 0x010, 0x020 and 0x022, block 6, 0x020, and block 7,
0x003) read as zero without error. The camera field is 0 to 3 in blocks 1 to
4 and 6, and zero in blocks 0, 5 and 7. An address with any other camera field
is not decoded and completes with the error bit. Bits [15:12] are zero, and an
address with any of them set is not decoded and completes with the error bit.
Counters are 32 bits, count up and wrap.

Block 0, global (sys_clk)
-------------------------

======= ====== ========== =================================================
Address Access Reset      Contents
======= ====== ========== =================================================
0x000   RO     524D4301   identity
0x002   RO                [3:0] camera locked, [7:4] camera lost,
                          [8] PLLs locked
0x004   RW     0000       device MAC [47:32]
0x005   RW     00000000   device MAC [31:0]
0x006   RW     C0A8010A   device IP
0x008   RW     0000       result destination MAC [47:32]
0x009   RW     00000000   result destination MAC [31:0]
0x00A   RW     00000000   result destination IP
0x00B   RW     5245       result destination UDP port
0x00C   RW     0          [3:0] result enable per camera
0x010   W                 domain reset pulse: [0] pix_clk, [1] obj_clk,
                          [2] eth_rx_clk, [3] sys_clk after the response,
                          [7:4] cam_clk of camera 0 to 3
0x011   RO                frames received with a good FCS and at least 64
                          bytes, whatever their address or kind
0x012   RO                frames with a bad FCS, a receive error or fewer
                          than 64 bytes
0x013   RO                frames sent
0x020   W                 MDIO operation: [15:0] write data, [20:16]
                          register, [25:21] PHY address, [26] 1 write,
                          0 read
0x021   RO                [15:0] data of the last read, [16] busy
0x022   W                 [0] starts a PHY reset pulse
======= ====== ========== =================================================

An MDIO operation written while the master is busy, while the PHY reset pulse
is low, or within 5 ms after the pulse ends, is refused with the error bit and
not started. A write of 0x022 with bit 0 set drives ``phy_reset_n`` low for
10 ms from the write. It cuts short any frame under way and restarts a pulse
already running. Bits [15:0] of 0x021 are valid once bit 16 is clear after a
read. A frame dropped for want of room in the receive FIFO is counted in
neither 0x011 nor 0x012. The frames, their timing and the PHY reset after a ``sys_clk`` reset are
given in ``interface.rst``.

Block 1, camera link (pix_clk, per camera)
------------------------------------------

======= ====== ===== ===========================================================
Address Access Reset Contents
======= ====== ===== ===========================================================
0x000   RW     1     [0] enable
0x001   RO           [0] lanes trained, [1] word aligned, [2] locked, [3] lost
0x002   RO           line number offset
0x003   RO           lines committed
0x004   RO           CRC errors, a line cut short counted once
0x005   RO           line number mismatches
0x006   RO           line gaps
0x007   RO           losses, one step for each loss
0x008   RO           camera flags of the last header
0x010   RO           delay tap of lane k at 0x010 + k, as set by the last
                     completed training; until one completes, zero after
                     power-up and zero or the earlier taps after a pix_clk
                     reset
======= ====== ===== ===========================================================

A camera reads lost (0x001 bit 3, and block 0, 0x002 bits [7:4]) from
power-up and from a ``pix_clk`` reset until its line sequencer locks, and a
link with no camera reads lost for good.

While bit 0 of 0x000 is 0, the camera's receiver is held in reset and no line
is committed. Clearing the bit while the camera runs raises a loss, with its
abort and held results (see Resets, Camera domain). Meanwhile 0x001 reads with
bits 0 to 2 clear and bit 3 set. Once the bit is set again, the camera trains
as after any loss, and it stays lost and its lines are lost until the line
sequencer has locked again.

Whether lines seen while the camera trains, before it locks, count as CRC
errors is free. While the camera's clock is absent, 0x007 is free, because the
restart loop of the relock sequencer can step it repeatedly.

Block 2, shading, separation and thresholds (pix_clk, per camera)
-----------------------------------------------------------------

======= ====== ======== ========================================================
Address Access Reset    Contents
======= ====== ======== ========================================================
0x000   RW     see text separation matrix entry M[r][c] at 0x000 + 3r + c,
                        16-bit signed, read back sign-extended to 32 bits,
                        reset 4096 on the diagonal and 0 elsewhere
0x010   RW     0        shading pointer, pixel x
0x011   RW     0        dark of pixel x: [7:0] R, [15:8] G, [23:16] B
0x012   RW     1000     gain R of pixel x
0x013   RW     1000     gain G of pixel x
0x014   RW     1000     gain B of pixel x; an access steps the pointer by one
0x020   RW     0        [0] spot plane enable
0x021   RW     0        [10:0] hue start, 0 to 1,535
0x022   RW     0        [10:0] hue end, 0 to 1,535
0x023   RW     0        [7:0] chroma floor
0x024   RO              [0] fill busy, [1] spot plane in effect on the last line
                        classified
0x800   RW     80       threshold of plane p at 0x800 + p, p from 0 to 4
0x810   RO              runs dropped
0x811   RO              lines segmented
======= ====== ======== ========================================================

Registers 0x020 to 0x024 and 0x804 belong to the spot plane (Spot plane in
``specification.rst``). A write of 1 to 0x020 while the fill is busy is
refused with the error bit and leaves the plane disabled. A write of 0x021 to
0x023 while 0x020 holds 1, or of a hue above 1,535, is refused with the error
bit and changes nothing. Every other write of 0x021 to 0x023 starts the fill,
or restarts it with a new count of 16,384 entries, even when the value is
unchanged. Bits of 0x020 to 0x023 above their fields read as zero and are
ignored when written. Bit 1 of 0x024 is the state
taken by the line whose first pixel pair last reached the classifier, and
reads 0 after a ``pix_clk`` reset until a line arrives.

Block 3, labeler (obj_clk, per camera)
--------------------------------------

======= ====== ===== ==========================================================
Address Access Reset Contents
======= ====== ===== ==========================================================
0x000   RW     4     minimum pixel count of an object
0x001   RO           free labels
0x002   RO           objects emitted
0x003   RO           objects below the minimum pixel count
0x004   RO           runs dropped for want of a label or beyond the line store
0x005   RO           truncations at the height limit
0x006   RO           objects dropped at the divider queue
======= ====== ===== ==========================================================

Block 4, matcher (obj_clk, per camera)
--------------------------------------

======= ====== ===== ==========================================================
Address Access Reset Contents
======= ====== ===== ==========================================================
0x000   RW     0     [0] enable
0x001   RW     1     mark count, 1 to 32
0x002   RW     1000  repeat length R, lines
0x003   RW     3     reference plane
0x004   RW     6     line-type height limit
0x005   RW     20    acquisition minimum, marks (clipped to the mark count)
0x006   RW     0     tracking minimum, marks (0 means half the mark count)
0x007   RO           [0] tracking
0x008   RO           repeat number
0x009   RO           objects outside every gate
0x100   RW           job table: mark k at 0x100 + 4k + j, with
                     j = 0: [2:0] plane, [8] type;
                     j = 1: [15:0] dy, [31:16] dx;
                     j = 2: [11:0] gy, [27:16] gx;
                     j = 3: [7:0] e;
                     zero at configuration, kept through every reset
======= ====== ===== ==========================================================

Block 5, encoders and line triggers (pix_clk)
---------------------------------------------

Web w at 0x000 + 0x10 w.

======= ====== ===== ==========================================================
Address Access Reset Contents
======= ====== ===== ==========================================================
0x000   RW     1     counts per line trigger
0x001   RO           position, signed
0x002   RO           trigger count
0x003   RO           held triggers
0x004   RW     1     [0] enable
======= ====== ===== ==========================================================

While bit 0 of 0x004 is 0, the position still counts, no trigger falls due or is
held, and the count toward the next trigger restarts. A trigger held when the
bit is cleared is discarded, unless its spacing of 640 cycles ends in the
first cycle after the write, in which case it is still issued.

Block 7, configuration flash (sys_clk)
--------------------------------------

The registers of the flash engine, their refusals and the commands are given
in ``flash.rst``.
Block 6, capture (sys_clk, per camera)
--------------------------------------

A write to 0x001 to 0x004 that would make x0 + width exceed 1,024 or
width x 3 x lines exceed 786,432, or that is outside the range given, is
refused with the error bit and changes nothing. The window settings take
effect at the next window start. With the enable set, no window starts before
the SDRAM controller has finished its initialization. Slot states are 0 free, 1 being written,
2 ready and 3 being read.

============= ====== ====== ====================================================
Address       Access Reset  Contents
============= ====== ====== ====================================================
0x000         RW     0      [0] capture enable
0x001         RW     0      x0, first pixel, even, 0 to 1,022
0x002         RW     80     width in pixels, a multiple of 4, 4 to 1,024
0x003         RW     800    lines per window, 1 to 8,192
0x004         RW     3E8    window period P in lines, 1 to 65,535
0x005         RO            windows skipped for want of a slot
0x006         RO            lines dropped at the write FIFO
0x007         RO            deepest write FIFO level since reset, bytes
0x008 + s     RO            slot s: [15:0] window number, [17:16] state,
                            [18] incomplete, set when the window ends, so a
                            window still being written reads 0 even after a
                            dropped line
0x010 + s     RO            slot s: line number of the window's first line
0x018 + s     RO            slot s: window size in bytes (width x 3 x lines),
                            [19:0]
0x020         W             release: [15:0] window number, [18:16] slot; frees
                            the slot if it holds that window and is ready or
                            being read, and is ignored otherwise
0x021         RO            chunks sent, data and gone (camera 0 only, zero
                            for the other cameras)
============= ====== ====== ====================================================
