Verification
============

The reference model in ``model/`` is a bit-exact Python and NumPy description
of the whole chain. For every test case it writes the stimulus that the
top-level testbench drives at the pins and the records that it expects at every
unit boundary. The testbench writes what it sees at the same boundaries in the
same format, and ``tests/compare.py`` reports the first difference of each
boundary.

Test cases
----------

A case is a JSON file in ``tests/cases/`` that names the strip (marks, offsets,
noise, blur, show-through, missing and spurious marks), the job table, the
register settings, the web speed and the faults to inject. ``python3 -m
model.run CASE OUTDIR`` writes the exchange files below into OUTDIR.

The cases of capture, flash access and MDIO are these.

=============================== ===========================================================
Case                            Purpose
=============================== ===========================================================
``cap_readback``                a window of cameras 0 and 3 read back over Ethernet equals
                                the model's window of the strip byte for byte, with a gone
                                chunk past the end and a release
``cap_lost_chunk_and_skip``     a chunk asked for before its window is ready is gone, a
                                lost chunk asked for again returns the same bytes, and with
                                every slot being read two windows are skipped and counted
``cap_slot_reused``             the oldest ready slot is reused before the host's first
                                chunk request, which is answered gone (Murphi trace of
                                ``slots.m``)
``cap_read_timeout``            a read times out after 100 ms, the slot is reused and the
                                next chunk request is answered gone (Murphi trace, long)
``cap_sys_reset``               ``sys_clk`` reset alone in mid-capture and mid-readout with
                                the cameras running, a stale request and a chunk request in
                                the first cycle after each of two resets, then capture again
``flash_upgrade``               erase, program, read-back and CRC-32 of the upgrade slot
                                through block 7, refused golden, unkeyed and busy commands,
                                and ``programn`` low 10 ms after the reconfigure command
``mdio_phy``                    MDIO write and read of a PHY register, the PHY reset pulse
                                timed, and operations refused during it and its wait (long)
``mdio_refused``                MDIO operations refused in the wait after the power-up PHY
                                reset, with no frame on the MDIO pins
``capture_rate``                four full windows at 150,000 lines/s with the readout
                                running, for ``make capture-rate`` only
=============================== ===========================================================

Exchange files
--------------

Every file is text with one record a line. Hexadecimal is lower case without a
prefix, most significant digit first.

=========================== ================================================================
File                        Contents
=========================== ================================================================
``setup.txt``               ``key value`` lines for the testbench: ``cameras``, ``lines``
                            (lines sent per camera), ``encoder_hz`` per web (quadrature
                            count rate), ``ppm`` per camera (word clock offset),
                            ``skew_ps`` per lane, and ``fault`` lines (``unplug CAM
                            LINE DURATION_US``, ``reset DOMAIN TIME_US``)
``cam<i>_lines.hex``        per trigger of the camera's web, one line of 771 link words
                            in hexadecimal separated by spaces, sent after the trigger;
                            a line of the single word ``skip`` sends nothing
``rx_frames.hex``           Ethernet frames for the RGMII receive pins, destination MAC
                            first, FCS included, preamble and SFD added by the testbench;
                            a line ``wait US`` pauses
``expect_pix_cam<i>.txt``   per line passed on: ``y gap long_gap`` then 6,144 hex digits
                            of R, G, B bytes in pixel order
``expect_ink_cam<i>.txt``   per line: ``y`` then 10,240 hex digits, planes 0 to 4 of each
                            pixel in pixel order (pixel 2m, then 2m + 1, as on the ink bus)
``expect_rec_cam<i>.txt``   one 72-bit run FIFO record a line, 18 hex digits
``expect_obj_cam<i>.txt``   one 160-bit object record or line tick a line, 40 hex digits
``expect_res_cam<i>.txt``   one result payload a line, 160 hex digits
``expect_tx.txt``           Ethernet frames sent by the device, as in ``rx_frames.hex``
``expect_skip.txt``         ``skip CAMERA FIRST LAST``, web lines of a lost camera that are
                            not compared
``expect_mdio.txt``         MDIO frames at the testbench PHY in order, ``r`` or ``w``, PHY
                            address and register in two hex digits each, data in four
                            (``r 01 02 0022``)
``expect_flash_pages.txt``  every flash page that is not erased at the end of the run, its
                            byte address in six hex digits and its 256 bytes
``expect_reports.txt``      ``NAME INDEX FIELD MIN MAX``: field FIELD of the INDEX-th
                            ``tb: report NAME`` line of the run log lies from MIN to MAX
=========================== ================================================================

The testbench writes ``got_*`` files of the same names, and its report lines
(``tb: report NAME key=value ...``) go to the run log, which the comparison
reads for ``expect_reports.txt``. Runs within one line
of ``rec`` and objects between two line ticks of ``obj`` are compared as sets,
because their order is free. Frames of ``tx`` are compared per kind (result of
camera i, register response, capture chunk), because the order between kinds
is decided by arbitration. A chunk is told from a register response by its
type byte 0x83. Reads that ``expect_skip.txt`` marks ``unchecked SESSION
SEQUENCE OPERATION`` (the deepest write FIFO level) are compared without their
data. Flash pages are compared as a set, MDIO frames in order.
