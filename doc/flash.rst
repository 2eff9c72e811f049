Flash configuration
===================

The device configures itself from a QSPI flash on the configuration pins of
bank 8, in master SPI mode set by the board's configuration straps. The flash
holds two images. The upgrade slot at address 0 is what the device tries
first at every power-up. The golden image sits higher and takes over when the
image in the upgrade slot fails to configure. Units of release 1.0 were
written with the 1.0 image in both places. From release 1.1 on, a new unit is
written with the current release in the upgrade slot and the 1.0 image as the
golden image, which is also what a 1.0 unit holds after a field upgrade.

Layout
------

The requirements name no flash size. The layout below assumes 64 Mbit (8 MiB),
the smallest common size that keeps the golden image and the jump in the upper
half, where the flash's block protection can cover them.

====================== =============== =================== ======================
Address                Size            Contents            Written by
====================== =============== =================== ======================
0x000000 to 0x3FFFFF   4 MiB           upgrade slot        factory, field upgrade
0x400000 to 0x7FFEFF   4 MiB less 256  golden image        factory only
0x7FFF00 to 0x7FFFFF   256 B           jump to 0x400000    factory only
====================== =============== =================== ======================

At the factory the upper half (0x400000 to 0x7FFFFF) is write-protected with
the flash's block protection bits, as the dual-boot technical note advises for
the golden image.

Image size
~~~~~~~~~~

Both images are uncompressed. An uncompressed LFE5U-85 image from ``ecppack``
holds 13,294 configuration frames of 142 bytes, each followed by a 2-byte CRC
and a dummy byte (1,927,630 bytes), 95 bytes of header, USERCODE and closing
commands, and one record of 2,318 bytes for each block RAM of the design (the
address and write commands, 256 rows of 72 bits and a CRC). ``nextpnr-ecp5``
writes the contents of every placed ``DP16KD``, zero or not, so an image with
n block RAMs is 1,927,725 + 2,318 n bytes whatever its logic.

============================== ========== ========== ====================================
Design                         Block RAMs Bytes      Source
============================== ========== ========== ====================================
one flip-flop                  0          1,927,725  ``tests/test_flash_image.py``
shipping design (run t1)       194        2,377,417  ``runs/flash-image.md``
every block RAM of the device  208        2,409,869  ``tests/test_flash_image.py``
============================== ========== ========== ====================================

Each region must hold the largest image, 2,409,869 bytes with all 208 block
RAMs initialised. The upgrade slot must hold it because the spot-color build
adds block RAMs to the shipping design and the count is known only once that
build is closed. The golden image region must hold it because the golden image
is a shipping build, the same bytes as the slot at the factory, and it cannot
be rewritten in the field. The golden image region is the smaller of the two,
and it leaves 1,784,179 bytes (42% of it) above the largest image. The flash
engine refuses erase and program commands above the slot, so the slot is the
whole lower half to keep that test on two address bits.

Compressed images are not used in the flash. ``ecppack`` codes each frame byte
of a compressed image in 1 bit (zero), 6 bits (a byte with one bit set or one
of eight dictionary bytes) or 10 bits (any other byte), and copies the block
RAM records unchanged. The size of a compressed image therefore depends on its
logic and routing, and a frame of other bytes grows by a quarter. A slot sized
for compressed images would need a bound that only the uncompressed size
gives, so compression would save no flash, while the uncompressed size follows
from the block RAM count alone. The LPF sets ``SYSCONFIG
COMPRESS_CONFIG=OFF`` for this reason, because ``nextpnr-ecp5`` passes the
setting into the configuration and ``ecppack`` then compresses whatever its
options. ``make pack`` still compresses its own bitstream with ``--compress``.

Both images are packed with the default master clock (frequency code 0, which
the ``--freq`` table of ``ecppack`` gives as 2.4 MHz), so reading an image of 2,377,417 bytes takes about 7.9 s at power-up.
``ecppack --freq`` can raise the clock. It is left at the default because the
board's flash and its wiring are assumed.

Boot rule
---------

1. At power-up, and whenever PROGRAMN is pulsed low, the device reads the image
   at address 0.
2. If that image configures (preamble found, device ID and CRC correct), it
   runs.
3. If it does not (erased, partly written or corrupted slot, or an image for
   another device), the device reads the jump in the last 256 bytes of the
   flash and configures from the golden image at 0x400000.
4. The golden image then stays in control until the next power cycle or
   PROGRAMN pulse, when the upgrade slot is tried again.

Every image is packed with its next boot address set to 0, so a PROGRAMN pulse
from either image tries the upgrade slot first. A power loss while the slot is
being written leaves an image that fails to configure, which step 3 covers.

Every build carries its own build identifier (the USERCODE of the bitstream).
After an upgrade the host reads it to learn whether the new build runs or the
golden image took over.

Field upgrade
-------------

The upgrade is written through the register bus with block 7 in ``sys_clk``,
and the whole path runs in the running image. Because the slot can only be
replaced by an image that still answers on the network, an upgrade that
configures but fails in operation stays in control at every power-up and can
then only be replaced over JTAG. The verification steps below are there to
make that unlikely.

1. Read the flash ID (block 7, 0x001) and check it against the board's part.
2. For each 64 KB sector of the slot, write its address, write the erase
   command, and poll until the engine is idle.
3. For each 256-byte page, write the 64 page buffer words, write the page
   address and the program command, and poll until idle.
4. Write the image length and the CRC command, and compare the CRC-32 read
   back with the host's own over the same bytes.
5. Write the key and then the reconfiguration command. The response to that
   request is sent first, and PROGRAMN is driven low 10 ms after the write.
6. After reconfiguration the device has no session. Open a new session and
   read the build identifier. The new identifier means the upgrade runs, the
   old one means that the golden image took over.

Upgrade time
~~~~~~~~~~~~

The upgrade file is at most the largest image, 2,409,869 bytes, which is 37
sectors of 64 KB and 9,414 pages. The flash figures are assumed, those of
common 64 Mbit parts: a 64 KB block erase takes 150 ms typically and 2 s at
most, and a page program 0.7 ms typically and 3 ms at most. A page request
carries 66 operations (64 page buffer words, the address and the command) in
540 bytes of UDP payload, which is 606 bytes on the wire with the headers,
FCS, preamble and gap. Its response has the same length, so a page takes
9.7 us of the gigabit link. The engine then sends the write enable, the status
read and the 260 bytes of the program at 35 cycles of 8 ns a byte (75 us),
and the host polls status bit 0 until the flash has finished.

==================================== =========== ===========
Step                                 Typical     Longest
==================================== =========== ===========
37 sector erases                     5.6 s       74 s
9,414 pages: link, SPI and program   7.4 s       29.0 s
CRC-32 of 2,409,869 bytes            0.66 s      0.66 s
total                                13.6 s      104 s
==================================== =========== ===========

The host's own turnaround is not counted. A host that needs 100 us to answer
each response adds about 1.9 s over the page requests and one poll for each
page. PROGRAMN follows 10 ms after the reconfigure command, and the device
then reads the new image at the default master clock in about 8.0 s.

The top-level case ``flash_upgrade`` erases one sector, programs two pages,
reads them back with a page read and the CRC-32, is refused an erase of the
golden image and a program of the jump page, and pulses PROGRAMN. It ran
14.1 ms of simulated time in 430 s (33.1 us/s) under ``pytest
tests/test_top.py -k flash_upgrade`` at 5e61333, whose RTL is that of
17cbaa0. A full-size upgrade needs at least the SPI transfers of its programs
(9,414 x 75 us, 0.71 s) and its CRC (0.66 s) even with the testbench part's
short busy times, about 11.5 hours at that rate, so it is not run at the top
level.

The full-size upgrade is run on ``flash_ctrl`` alone instead
(``tests/unit/flash/tb_flash_upgrade.sv`` with the testbench's flash part,
run by ``tests/test_flash_image.py`` in CI). The bench issues one access at a
time at block 7's register port, as the register bus does, and polls status
bit 0 once a microsecond. The flash starts as a unit of release 1.0 holds it,
an older image in the slot and the golden image and jump above it. The
largest image that ``ecppack`` packs (208 block RAMs, 2,409,869 bytes) is
written over 37 sector erases and 9,414 page programs, its CRC-32 and the
first and last pages are read back and compared, an erase at 0x400000 and a
program of the jump page must be refused, and PROGRAMN must fall 10 ms after
the reconfigure command. The flash it leaves must hold the new image in the
slot and 0xFF after it, the golden image and the jump unchanged, and must
configure the new image by the boot rule. A run with a wrong CRC must fail.
At ca557a4 (``pytest tests/test_flash_image.py -k upgrade``) the bench wrote
the image in 922 ms and ended at 1,588 ms of simulated time, in 113 s.

Block 7 registers
~~~~~~~~~~~~~~~~~

======= ====== ========== ==================================================================
Address Access Reset      Contents
======= ====== ========== ==================================================================
0x000   RO                [0] busy, [1] last command refused, [2] flash busy bit,
                          [3] write enable not latched, [4] flash busy past the poll limit
0x001   RO                flash JEDEC ID, [23:0]
0x002   RW     0          byte address of the next command, [23:0]
0x003   W                 command: 1 erase the 64 KB sector that holds the address,
                          2 program and 3 read the 256-byte page that holds it, 4 CRC-32
                          from the address, 5 reconfigure
0x004   RW     0          length in bytes for the CRC-32, [23:0]
0x005   RO     0          CRC-32 (IEEE 802.3) of the last CRC command
0x006   RW     0          key, commands 1, 2 and 5 run only while it holds 0x55504752
0x007   RO                build identifier of the running image
0x040   RW                page buffer, 64 words at 0x040 to 0x07F, byte 4k of the page in
                          bits [31:24] of word k
======= ====== ========== ==================================================================

A command written while the engine is busy, an erase or program with any byte
outside 0x000000 to 0x3FFFFF, a command that needs the key without it, and a
command value other than 1 to 5, are refused. The write then completes with
the error bit, status bit 1 is set and nothing is sent to the flash. The
golden image and the jump can therefore never be written by the device. Bit 1
stays set until the next command is accepted, which also clears bits 3 and 4.

The address, length and key registers can be written at any time. A command
takes the address and length that they hold when it is accepted. The key is
kept until it is overwritten or ``sys_clk`` is reset. A page buffer access
while the engine is busy completes with the error bit, a read returning 0 and
a write changing nothing, because the engine owns the buffer's only port
during a command. Unit addresses 0x008 to 0x03F and above 0x07F, and any
address with non-zero camera bits, complete with the error bit.

Flash engine
------------

``flash_ctrl`` runs in ``sys_clk`` and reaches the flash through the
configuration pins: the clock through ``USRMCLK``, chip select on
``flash_cs_n``, commands and data to the flash on ``flash_io[0]`` and data from
it on ``flash_io[1]``. ``flash_io[2]`` and ``flash_io[3]`` are driven high, so
write protect and hold are inactive. The flash is taken to be a 64 Mbit SPI
NOR part with the common command set (assumed, JEDEC ID 0xEF4017 in the
benches), run in SPI mode 0 on one data line each way.

==================== ====== ===================================================
Command              Opcode Use
==================== ====== ===================================================
read JEDEC ID        0x9F   once after every ``sys_clk`` reset, 3 bytes
read status 1        0x05   bit 0 busy, bit 1 write enable latch
write enable         0x06   ahead of every erase and program
block erase 64 KB    0xD8   command 1
page program         0x02   command 2, 256 bytes
read                 0x03   commands 3 and 4
==================== ====== ===================================================

Each command is a fixed sequence of transfers, one chip select each.

=========== ======================================================================
Command     Transfers
=========== ======================================================================
reset       status until not busy, then JEDEC ID
1 erase     write enable, status (write enable latch must be set), erase of the
            sector holding the address, status until not busy
2 program   write enable, status (latch must be set), program of the page holding
            the address from the page buffer, status until not busy
3 read      read of the 256-byte page holding the address into the page buffer
4 CRC-32    one read from the exact address over the length, into the CRC
5 reconfig  none, PROGRAMN is driven low 1,250,000 cycles (10 ms) after the write
=========== ======================================================================

Address bits [15:0] of an erase and [7:0] of a program or page read are sent
as zero, so a page is always programmed and read from its first byte. When the
write enable latch is not set after a write enable, the erase or program is
not sent, the engine goes idle and status bit 3 is set. The engine polls the
status register until the busy bit clears, and gives up after 6,000,000 polls
(about 4 s, above the 2 s that common parts take at most for a 64 KB erase),
going idle with status bit 4 set. The engine stays busy for the whole command,
so a host polls status bit 0 only. The CRC-32 is that of the specification's
link CRC (reflected, initial value 0xFFFFFFFF, final inversion) and a length
of 0 gives 0. The CRC of the largest image (2,409,869 bytes) takes about 0.66 s.

After a reconfigure command the engine stays busy and refuses every command
until PROGRAMN has done its work. The response to the request carrying the
command leaves long before the 10 ms are up. A ``sys_clk`` reset in between
cancels the reconfiguration.

After a ``sys_clk`` reset the engine polls the status register before it reads
the JEDEC ID, so an erase or program that was under way completes in the flash
on its own and the ID is read after it. A reset that falls inside a program
transfer deselects the flash part way through the page. A common part then
programs the bytes received so far if the cut falls on a byte boundary and
nothing otherwise, so a host that sees a reset during an upgrade must erase and
write the slot again.

Timing
~~~~~~

The SPI clock is ``sys_clk`` / 4 (31.25 MHz) within a byte, high for two
``sys_clk`` cycles and low for two. Between bytes it stays low for two to six
cycles more, so a byte takes 34 cycles (272 ns) in a read and about 35 in a
program. The flash figures below are assumed, those of common 64 Mbit parts.

============================= ======== ========= ============================================
Quantity                      Design   Flash     Basis
============================= ======== ========= ============================================
clock frequency, read 0x03    31.25    50 MHz    flash maximum, assumed
data setup before rising edge 16 ns    2 ns      data changes with the falling edge
data hold after rising edge   16 ns    5 ns      as above
select before first edge      48 ns    5 ns      three cycles of select, then two of clock low
select hold after last edge   56 ns    5 ns      falling edge, two states, two cycles of gap
deselect time                 80 ns    50 ns     nine gap cycles and the next select cycle
============================= ======== ========= ============================================

Data from the flash is taken into a flip-flop at the ``sys_clk`` edge in the
middle of the clock's high half, 24 ns after the falling edge at which the
flash changes its output. The path from the falling edge to that flip-flop is
the ``USRMCLK`` path to the clock pin (assumed 6 ns at most, it is not in
nextpnr's timing report), the flash's output valid time (7 ns, assumed), the
board in both directions (1 ns, assumed) and the input pad and routing (3 ns,
assumed), 17 ns in all, which leaves 7 ns of setup margin. The next bit cannot
appear before the next falling edge, 8 ns after the sampling edge, which is the
hold margin.

Building the flash contents
---------------------------

Every image target packs the placed design of ``SEED`` with ``ecppack
--bootaddr 0 --usercode BUILD_ID`` into ``build/flash/rmc_top.bit``
(uncompressed) and checks its output with ``scripts/check_flash_image.py``.
An output is written under a temporary name and kept only once its check has
passed.

================================ ================================= ==========================================
Target                           Output                            Contents
================================ ================================= ==========================================
``make flash-image``             ``build/flash/rmc_flash.bin``     this build in the slot and in the golden
                                                                   region, as the units of release 1.0
``make upgrade-image``           ``build/flash/rmc_upgrade.bit``   this build on its own, the upgrade file
``make factory-image GOLDEN=f``  ``build/flash/rmc_factory.bin``   this build in the slot and the release 1.0
                                                                   image ``f`` in the golden region
================================ ================================= ==========================================

The golden image is the uncompressed image that ``make flash-image`` packs at
commit 17cbaa0 on seed 1 (2,358,873 bytes, USERCODE 0x17cbaa0f in the release
run). ``flow/golden-1.0.txt`` records its commit, build identifier, seed,
length, SHA-256 and the tool versions. ``scripts/flash_image.py --golden f
--golden-record flow/golden-1.0.txt`` refuses an image of another length or
SHA-256, and the check of the factory flash compares the golden region with
the record again and runs the boot rule below with ``--fallback``. The
recorded SHA-256 is that of two byte-equal rebuilds of 17cbaa0 on seed 1 with
the 1.0 flow (``runs/golden-1.0.md``), which also gives the routed
configuration's digest.

``make flash-image`` builds ``build/flash/rmc_flash.bin`` (8 MiB) with
``scripts/flash_image.py``. ``BUILD_ID`` is the first eight hexadecimal
digits of the commit unless given on the command line. ``make synth`` passes
the same value to ``read_slang`` as the ``BUILD_ID`` parameter of ``rmc_top``
and keeps it in ``build/synth/build_id``, from which ``ecppack`` takes its
USERCODE, so register 0x007 and the USERCODE of an image always agree. The
target is not part of CI, because it needs the placed design.

Both tools were run on a configuration placed from a one-flip-flop design and
their output bytes were read.

``ecppack --bootaddr 0`` sets bit 20 of control register 0 (command 0x22,
0x40100000 against 0x40000000 without the option) and the eight BOOTADDR
bits, which hold address bits 16 to 23 as single frame bits in the EFB tile,
each with its frame CRC. The USERCODE is written by command 0xC2 straight
after the frames, and the block RAM records (command 0xF6 with the block RAM's
address, then 0xB2 with its rows) follow it ahead of the closing 0x5E.

``ecpmulti --flashsize 64`` with a first image, a golden image at 0x400000 and
a third image at 0x600000 writes 256 bytes of 0xFF ahead of every image, sets
the next boot address of every image to that of the image after it (0x400000
in the image at 0, 0x600000 in the golden image) and writes the jump at
0x7FFF10: the preamble 0xFFFFBDB3, four bytes of 0xFF, control register 0
cleared (``22 00 00 00 00 00 00 00``) and the jump ``7E 00 00 00 03 40 00 00``,
which reads on from 0x400000 with SPI command 0x03. With only a first and a
golden image it stopped with an internal error, and with the golden image last
it stopped because its addresses were not in order. Its output ends at
0x7FFF3A instead of filling the flash.

Neither tool therefore builds this layout, and ``scripts/flash_image.py``
assembles it: the packed image at 0x000000 and, byte for byte the same, at
0x400000, 0xFF everywhere else, and at 0x7FFF00 sixteen bytes of 0xFF followed
by the same preamble, control register write and jump that ``ecpmulti``
writes. The images are not preceded by the 256 bytes of 0xFF that
``ecpmulti`` adds. The layout scales with the flash size (slot in the lower
half, golden image at half, jump in the last 256 bytes), and the packer
refuses a flash whose golden image region cannot hold the largest image, an
image larger than that region and one larger than the largest image.

``scripts/check_flash_image.py`` fails unless every one of the following holds.

* The image has the flash's size, and the golden image region holds the
  largest image (2,409,869 bytes).
* The slot is written, and the golden image at half the flash equals it over
  the golden image region.
* Each copy starts with the comment header, has the preamble in its first 512
  bytes, names the LFE5U-85F, carries IDCODE 0x41113043, enables the next boot
  address in control register 0 and is uncompressed (command 0x82 after the
  header).
* Walked from the 0x82 command, each copy has 13,294 frames, the USERCODE
  command after them, at most 208 block RAM records to distinct block RAMs,
  and the done command, and its length is 1,927,725 bytes and 2,318 for each
  record. It ends within its region, which is 0xFF after it.
* The BOOTADDR bits of each copy are zero, read at the offsets before the
  USERCODE command at which ``ecppack`` places them.
* The USERCODE equals ``--usercode`` when given.
* The last 256 bytes hold the jump to the golden image and are 0xFF elsewhere.

With ``--golden-record`` the golden image need not equal the slot. Its bytes
must then have the length and SHA-256 of the record, and its USERCODE must be
the record's build identifier. ``--slot-image`` checks a bitstream on its own
as a copy in the slot, and it must configure by the boot rule.

Boot rule check
~~~~~~~~~~~~~~~

``--fallback`` reads the flash as the configuration engine does and decides
which image the device configures from. An image must have its preamble in
the first 512 bytes of its region, and its commands are then taken one by
one. VERIFY_ID must carry 0x41113043, and every CRC that an image carries must
equal the CRC-16 (polynomial 0x8005, not reflected) of the bytes it covers.
The CRC starts again after each CRC that is checked and after the frames, and
a dummy byte (0xFF) where a command is due starts it again and is counted in
it. These rules were read from the output of ``ecppack`` and reproduce every
CRC of the one-flip-flop image and of the image with 208 block RAMs. An image
configures when its program done command is reached without a fault. When the
slot does not configure, the jump in the last 256 bytes is followed and the
image at its address is read in the same way.

The rule is run on the flash as built, which must configure the slot with its
own USERCODE, and then on the flash after each upgrade case below. An upgrade
writes the slot's own image again as the field upgrade does: every sector
that the image covers is erased, then every page is programmed in order. The
cases are applied as the flash part does (an erase sets its sector to 0xFF, a
program clears the bits that are 0 in its page). Every erase and program must
lie inside the slot, the golden image region and the jump must be byte-equal
to the flash as built, and the device must configure the golden image with
the golden USERCODE.

====================================== =========================================== ==================================
Case                                   Operations                                  Slot refused because of
====================================== =========================================== ==================================
slot erased                            every sector of the slot erased             no preamble
torn after the first sector erase      the first erase only                        no preamble
torn after every sector erase          the erases, no program                      no preamble
torn in mid-image                      the erases and the first half of the pages  CRC of the first unwritten frame
torn before the last page              all but the last page                       CRC of the last record, or no done
bad CRC                                the image with the CRC of frame 6,647       CRC of frame 6,647
                                       changed
wrong device ID                        the image with the LFE5U-45 IDCODE          device ID
                                       (0x41112043)
====================================== =========================================== ==================================

``tests/test_flash_image.py`` runs the cases on synthetic images with valid
CRCs and on a factory flash of two ``ecppack`` images (208 block RAMs in the
slot, the one-flip-flop design as the golden image), and an image packed with
``ecppack --idcode 0x41112043`` must be refused for its device ID. It must
fail on an erase above the slot and a program of the jump page, on an upgrade
case that leaves a good slot, on a golden image with a changed frame, on a
jump to the slot and on a golden image other than its record.

What the device does with a preamble later than 512 bytes into the slot, and
with an image whose program done command never comes, is not described in the
documents read. The model counts both as a slot that does not configure, so
the golden image must then take over.

``tests/test_flash_image.py`` runs it in CI on layouts built by the packer
from synthetic images of 0, 194 and 208 block RAMs, and on seventeen wrong
layouts that must fail it. These include an image larger than its slot, 209
block RAM records, and the 2 MiB slots of a 4 MiB flash, which the image of
194 block RAMs outgrows. It also runs on images that ``ecppack`` packs from
two placed designs. The one-flip-flop design with ``--bootaddr 0`` must pass
at 1,927,725 bytes, with each of the eight single-bit boot addresses it must
report exactly that address, and without ``--bootaddr`` or with
``--compress`` it must fail. A design with all 208 block RAMs, each with its
own random contents, must pack to exactly 2,409,869 bytes and pass, and with
boot address 0x800000 it must report that address. The frame and record CRCs
are checked by the boot rule only.

The runs of ``make flash-image`` are recorded in ``runs/flash-image.md``.
Nothing in this document has been tried on a board: the boot rule, the jump, the need for the 256-byte pad that
``ecpmulti`` and the vendor tools put ahead of each image, the ``USRMCLK``
delay and the flash's block protection are unchecked.

References
----------

* Lattice Semiconductor, *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual
  Boot and Multiple Boot Feature*, technical note, section Introduction: a
  golden pattern loaded when the primary pattern is corrupted, and sector
  protection of the golden pattern.
* Lattice Semiconductor, *ECP5 and ECP5-5G sysCONFIG Usage Guide*, technical
  note: master SPI configuration. Its dual-boot and multi-boot sections were
  not reachable through the project's search, so the boot rule above rests on
  the technical note above and on the output of ``ecpmulti``.
* Project Trellis documentation, *Bitstream format*, section Control Commands:
  the preamble and command layout of the image.
