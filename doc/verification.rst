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

The cases of the spot plane are these. Each runs every camera with a spot
ink given as an R, G, B transmission, so that its hue follows from the
specification alone. The model places a write that switches the plane on its
line only within the first few register requests at 150,000 lines/s, so the
two cases with more requests run at 35,000 lines/s on a 48-line repeat.

=============================== ===========================================================
Case                            Purpose
=============================== ===========================================================
``spot_tracked``                an orange spot mark tracked in every repeat on all four
                                cameras, with a window, chroma floor and threshold of each
                                camera's own
``spot_reference``              a green spot wedge and bar as the reference colour
                                (reference plane 4), the process errors taken against them
``up2_switch_in_mark``          the enable and the disable of every camera, one request
                                each, written while a spot mark passes, with the marks
                                offset per camera so that each is cut at its own height
                                (UP-2)
``up4_red_overprint``           a red spot mark that also images in magenta and yellow,
                                and magenta and yellow bars that overlap on 4 lines under a
                                window on red, their overprint hue (UP-4)
``spot_window_rewrite``         a disable and a new window in one request, an enable after
                                the fill, an enable refused during the fill, a window write
                                refused while enabled, and a window on camera 3 that leaves
                                the ink out, at 35,000 lines/s
``spot_pix_reset``              a ``pix_clk`` reset during a fill, accesses right after it,
                                the window written again during the fill of the reset window,
                                an enable refused until that fill ends, then an enable, at
                                35,000 lines/s. The model predicts nothing after the
                                reset, so the files are compared with it up to the line
                                before the reset, the response of the reset's request and
                                the results that leave before it (``expect_cut.txt``).
                                After the reset the testbench's files are checked alone:
                                blocks 1, 2 and 5 fail for the rest of the reset's request,
                                block 2 reads its reset values and busy, the window writes
                                are taken, the enable is refused until the fill ends and
                                taken after it, and plane 4 is nonzero inside the spot
                                marks and zero on the paper. The run FIFO Gray monitor
                                skips a side that holds for the flush of the reset.
``spot_replug``                 camera 1 unplugged and camera 2 reset from the bus with the
                                plane enabled, the enable, window and threshold read while
                                lost and right after the reset, and spot results after both
                                relock
=============================== ===========================================================

Besides the comparison with the model, ``tests/test_spot.py`` checks the
testbench's own ``got_rec``, ``got_ink``, ``got_obj`` and ``got_res`` files of
every spot case against the case file alone. The same checks run on the
model's ``expect`` files before the simulation, as evidence that the case
tests what it is meant to. A missing or unparsable file fails the case.

=========================================== ================================================
Check                                       Rule
=========================================== ================================================
plane change lines                          One end-of-line record with the flag for every
                                            enable or disable that takes effect, on the line
                                            of the write's trigger or the next, and none
                                            elsewhere. A ``pix_clk`` reset renumbers the
                                            lines, so after one the line may lie two lines
                                            earlier.
plane 4 off                                 Zero on every ink line where the flags leave the
                                            plane not in effect.
object flag                                 Set on exactly the plane-4 objects whose lines,
                                            with the line after the last, hold a plane
                                            change line.
spot objects                                Present between an enable and the next disable
                                            more than a repeat later when the ink's hue lies
                                            16 or more inside the window, and absent when it
                                            lies 16 or more outside.
spot results                                Slot 4 has matched marks in every tracked repeat
                                            whose spot marks lie wholly where the plane is
                                            on with the ink in the window, none with the ink
                                            outside, and the flagged-object flag wherever a
                                            plane change cuts a spot mark of the repeat.
                                            A switch cuts a mark when it lies a line or
                                            more inside the mark's drawn edge, and a mark
                                            is whole when it and 1.5 lines around it are
                                            on lines that the camera delivered.
                                            ``up2_switch_in_mark`` fails if a switch cuts
                                            no mark.
errors against the truth                    Every matched, unflagged slot of a tracked
                                            repeat is within 0.25 line and 0.25 pixel of
                                            the true offset difference to the reference
                                            plane. The register errors of the centroid
                                            accuracy runs (``python3 -m model.accuracy``,
                                            seeds 1 to 3 and ``accuracy_realistic``, at
                                            e7b817f) have an RMS of 0.024 to 0.046 in
                                            each axis, and masking the process planes
                                            under a red window would move overprinted
                                            10-line marks by 2 lines.
overprint (``up4_red_overprint``)           A magenta and a yellow object at each spot mark,
                                            and a plane-4 object on the overlap of the
                                            magenta and yellow bars.
=========================================== ================================================

Each check is shown to fail on a doctored copy of a made-up run in
``tests/test_spot.py``. Results are matched to strip repeats by the lead
position, and a result that could belong to a repeat before and after a
``pix_clk`` reset is left out.

The cases of line timing at the link, the labeler rate, camera loss and the
start state are these.

=============================== ===========================================================
Case                            Purpose
=============================== ===========================================================
``link_short_idle``             the odd lines of camera 0 from trigger 21 held until 144 to
                                148 words after their trigger (``start_delay``), so that
                                the even line after each starts 6, 8 or 10 idle words after
                                its CRC word. Every line must pass without a gap flag, and
                                the run log must show at least ten such lines.
``dr10_completion_rate``        twelve lines of 256 black one-pixel dots (strip ``dots``),
                                at x = 4k on even lines and 4k + 2 on odd lines, at
                                151,515 lines/s, so that every line starts 256 components
                                and completes the 256 of the line before. Every run must
                                reach the run records, and block 2 0x810 of every camera
                                and block 3 0x004 of camera 0 must read zero after them.
``dr1_power_up_loss``           camera status read in the first setup request, before any
                                camera has trained, and again at trigger 40, camera 1
                                ``unconnected`` with its held result sent whenever the
                                trigger count reaches a multiple of R, and the power-up
                                held result of every camera
``dr1_pix_reset_loss``          a ``pix_clk`` reset at trigger 110 inside a 143-line black
                                bar, with camera status read at triggers 116 and 270.
                                The files are compared with the model up to the reset
                                (``expect_cut.txt``) and checked after it by the loss
                                checks below.
``start_state``                 a short case of four cameras at 150,000 lines/s, run from
                                random start values of every variable without an initial
                                value (Top-level testbench, Random start state)
=============================== ===========================================================

After the reset of ``dr1_pix_reset_loss``, ``tests/loss_checks.py`` checks the
testbench's ``got_tx``, ``got_rec`` and ``got_obj`` files against the case file
alone. A missing or unparsable file fails the case.

=========================== ====================================================
Check                       Rule
=========================== ====================================================
lost while unlocked         At every status read after the reset, each camera
                            reads lost exactly while it reads unlocked (block 0
                            0x002 and block 1 0x001). Up to 58.5 us after the
                            reset, the shortest training of 128 taps on 64 idle
                            words each, every camera reads lost and not locked.
held result                 The first result of each camera after the reset is
                            its held result, that is the last result of the
                            model before the reset, or the empty result, with
                            status bit 2. It follows the response of every
                            request made up to 40.5 us after the reset and
                            precedes that of every request made from 75.5 us
                            on, which places it about 65.5 us after the loss.
no object across the reset  Every object is made of the runs of one stretch of
                            rising line numbers.
object after the relock     Each line mark of the layout gives an object of its
                            own on the lines after the relock, which shows that
                            the camera relocked and its abort ended.
=========================== ====================================================

``tests/test_loss_checks.py`` builds the files of a good run, which must pass,
and doctors them seven ways, each of which must fail: no loss during the
training, a camera lost and locked at once, no held result, a held result too
early, a held result without status bit 2, an object joined across the reset
and no object after the relock.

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
``expect_cut.txt``          with a ``pix_clk`` reset, how much is compared with the model:
                            ``line Y``, the last web line of ``pix``, ``ink``, ``rec``
                            and ``obj``, ``results CAMERA N``, the result frames of the
                            camera in ``expect_tx.txt``, and ``matcher CAMERA N``, the
                            rows of ``expect_res_cam<i>.txt``. Both counts end before
                            the reset. They differ by the power-up held result, which
                            is sent but never leaves the matcher.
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
