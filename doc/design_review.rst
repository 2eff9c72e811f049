Design review
=============

The architecture was reviewed before design work by reading it against the
requirements and working concrete cases through it. Every finding below was
shown with a failing case, and the architecture was changed for each. A later
change of the architecture is reviewed the same way and adds rows here.

Rows DR-1 to DR-9 come from the first review, rows R2-1 to R2-5 from the second.
Rows V-1 to V-4 were found while the relock rule, the capture model and the
top-level cases of capture, flash access and MDIO were written, rows V-5 to
V-7 while the verification of a release was prepared, and rows B-1 to B-13
while the units were integrated, placed and budgeted. Rows UP-1 to UP-5 come
from the review of the field upgrade (the spot-colour plane of release 1.1).
A test marked planned does not exist yet. Top-level cases run through
``tests/test_top.py::test_case``. Whether a test passes is recorded by the test
run, not by this table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A camera unplugged for 20 ms misses about 3,000 triggers, or restarts its
       line counter. Its line numbers never again equal the trigger count, so no
       line passes and the camera never relocks. One missed trigger has the same
       effect.
     - serious
     - The offset between camera line number and trigger count is learned from
       three consecutive good lines at lock. Consecutive numbers are expected
       after that, a skip is a gap, and 16 mismatches in a row are a loss of lock.
     - ``tests/cases/dr1_line_numbers.json``, ``tests/cases/dr1_replug.json``,
       ``tests/cases/dr1_pix_reset_loss.json`` (relock of every camera after a
       ``pix_clk`` reset, with ``tests/loss_checks.py``),
       ``tests/cases/dr1_power_up_loss.json`` (lost from power-up until locked,
       and for good without a camera)
   * - DR-2
     - The line buffer commit pointer jumps by a whole line and the run FIFO was
       written with up to four runs per clock, so the Gray pointers change in
       several bits at once and the other clock can sample a torn value. An EBR
       also has a single write port.
     - serious
     - The line buffer crosses a count of committed lines and the reader derives
       the addresses. Runs pass per-plane skid buffers into the FIFO one per
       clock. Every crossing pointer steps by one.
     - ``tests/cases/dr2_drifting_clocks.json`` with the Gray step assertion of
       ``async_fifo``. The routed skew of every Gray bus is bounded through the
       pair bound of ``scripts/check_cdc.py`` by derivation (Clocks, Gray bus
       skew), not checked bit by bit from the routed design
   * - DR-3
     - A read of a camera register while that camera's clock is stopped never
       completes, and every later access, to all cameras, waits behind it. A
       stale request lands in the first cycle after the reset ends.
     - serious
     - Camera registers live in ``pix_clk``. No access waits on a clock that can
       stop, and an access to a domain in reset, or in the 8 cycles after it,
       completes at once with the error bit.
     - ``tests/cases/dr3_reset_access.json``
   * - DR-4
     - Request 10 is resent and runs, request 11 runs, then the delayed first
       copy of 10 arrives and runs again, so the register holds 10's value
       while the host holds an acknowledged 11. A tool restarting at sequence 1
       is answered from the stored copy and its write never runs.
     - serious
     - Sessions, opened by a session-open datagram. Only ``last + 1`` runs,
       ``last`` is answered from the stored copy, everything else is stale.
     - ``formal/murphi/regbus.m`` and ``regbus_engine.m``, recorded in
       ``runs/murphi.md``, ``tests/cases/dr4_delayed_duplicate.json``
   * - DR-5
     - A mark on lines 1,000 to 1,019 loses its run on line 1,010 to run
       overflow and is split into two unflagged halves, so the reported error
       is off by about 5 lines. A line lost to a CRC error shifts a centroid by
       up to half a line, also unflagged.
     - serious
     - End-of-line records carry the line flags. Labels open across a flagged
       line and labels born on the next line are flagged. A single missing line
       is bridged and its labels are flagged.
     - ``tests/test_model_labeler.py::test_dropped_run_splits_mark_and_flags_both_halves``,
       ``::test_single_gap_is_bridged_and_flagged``,
       ``tests/cases/dr5_run_overflow.json``, ``tests/cases/dr5_crc_in_mark.json``
   * - DR-6
     - Labels 7 and 8 of one mark merge on line 101. Label 7 is freed when the
       mark completes, label 8 never is. One label leaks per merge and the 512
       labels are gone within seconds.
     - serious
     - The root and every label merged into it are freed. Each stored run holds
       the root found when it was labeled.
     - ``tests/test_model_labeler.py::test_many_merging_marks_free_every_label``,
       ``tests/cases/dr6_merging_marks.json``
   * - DR-7
     - A 60-line wedge completes 10 lines after its gate ends, after its repeat
       has closed, so its color is always missing. With mark 3 of 8 missing the
       repeat waits for mark 8's gate, more than 1 ms below 35,000 lines/s.
     - serious
     - Each mark resolves on its own, on a match or when the line tick passes its
       gate end plus its extent below the centroid plus two lines. Line ticks
       follow the objects in order. The repeat closes when every mark is
       resolved.
     - ``tests/test_model_matcher.py::test_tall_last_mark_is_matched``,
       ``::test_missing_middle_mark_delays_nothing``,
       ``::test_missing_last_mark_resolves_at_its_gate``,
       ``tests/cases/dr7_latency_fast.json``, ``tests/cases/dr7_latency_slow.json``
   * - DR-8
     - The x-moment needs ``(end + 1) W`` for every run, and the merge shift
       ``W_b (y_b - y_a)`` exceeds 18 bits for any label over about 1,000
       pixels. Two multipliers per camera cannot form all three products.
     - serious
     - Y-moments are taken about the label's first line rounded down to a
       multiple of 4,096, so a merge is a shift and an add. The two multipliers
       form ``(end + 1) W`` and ``(y - origin) W``.
     - ``tests/test_model_labeler.py::test_large_merge``,
       ``::test_label_across_origin_step``,
       ``::test_merge_across_origin_step_older_label_survives``,
       ``tests/cases/dr8_large_merge.json``, ``tests/cases/dr8_origin_step.json``
   * - DR-9
     - A 667-cycle trigger limit caps the rate at 149,925 lines/s, so at 15 m/s
       triggers fall 75 lines behind per second and over-speed is flagged at
       rated speed.
     - moderate
     - The limit is 640 cycles (156,250 lines/s). The link, pixel path and
       labeler are sized for that rate (``budgets.rst``). Only held triggers are
       flagged.
     - ``tests/cases/dr9_rated_speed.json``, ``tests/cases/dr9_overspeed.json``
   * - R2-1
     - A long stripe (a web edge or streak) stays open for thousands of lines.
       Labels merged into it are not freed while it is open, so the camera runs
       out of labels and drops the runs of real marks.
     - serious
     - A label absorbed in a merge is freed at the end of the line after the
       merge. A component reaching 4,095 lines is emitted truncated and
       restarted. Exhaustion drops the run and flags its line.
     - ``tests/test_model_labeler.py::test_stripe_with_specks_is_truncated``,
       ``::test_label_exhaustion``, ``tests/cases/r2_1_stripe_specks.json``,
       ``tests/cases/r2_1_stripe_truncation.json``
   * - R2-2
     - A word slip while the camera clock keeps running makes every line fail
       its CRC, but the activity toggle still runs, so no loss is declared and
       the camera stays out without a flag.
     - serious
     - The receiver checks every idle word. A loss is declared after 1,024
       ``cam_clk`` cycles without a correctly aligned idle word or after 8
       consecutive lines with a CRC failure.
     - ``tests/cases/r2_2_word_slip.json``
   * - R2-3
     - While a camera is out no result is sent for it, so the drives keep
       acting on its last correction without knowing that it is stale.
     - serious
     - The held result is sent 65.5 us after the loss is seen (Loss order in
       ``specification.rst``) with the camera-lost status bit, and again every
       R lines of the web's trigger count until the camera relocks.
     - ``tests/cases/r2_3_loss_flag.json``, and the held results after a
       ``pix_clk`` reset and at power-up in ``dr1_pix_reset_loss`` and
       ``dr1_power_up_loss``
   * - R2-4
     - The first object in a gate wins, so a spurious spot ahead of the real
       mark is matched and reported as a valid register error.
     - serious
     - The nearest candidate wins. A gate stays open to its end, or for 0.9 ms
       after its first candidate, and a mark with several candidates is flagged.
     - ``tests/test_model_matcher.py::test_nearest_candidate_wins_and_is_flagged``,
       ``::test_pending_mark_times_out_at_slow_lines``,
       ``tests/cases/r2_4_spurious_in_gate.json``
   * - R2-5
     - With the golden image at address 0, the device configures from it at
       every power-up, so a power cycle undoes the field upgrade.
     - serious
     - The upgrade slot is at address 0 and is tried first at power-up. The
       golden image sits higher, reached through the jump at the end of the
       flash when the upgrade fails to configure (``flash.rst``).
     - ``tests/test_flash_image.py``, ``runs/flash-image.md``, no board test
   * - V-1
     - A cable is plugged in again while the relock sequencer waits for clock
       activity in its restart loop. The camera domain is then not reset, and
       the receiver runs on with the training of the lost connection. If that
       training no longer fits, the camera is found lost again only after up
       to 1,024 words without an aligned idle word, and a model that assumes a
       fresh training relocks early by a line or more.
     - moderate
     - The relock rule of the specification states both cases and the latest
       start of training. The model takes the latest start, and the
       comparison leaves out the lines up to the model's first line.
     - ``tests/cases/dr1_replug.json`` (the RTL passes its first line at the
       model's first line, after the watchdog restart),
       ``tests/cases/r2_3_loss_flag.json``, ``tests/cases/dr3_reset_access.json``,
       ``tests/cases/dr1_replug_slow.json`` at 35,000 lines/s
   * - V-2
     - A ``sys_clk`` reset alone returns block 0 to its reset values. The
       device MAC becomes 0, the session is lost and the result enable is
       cleared, so no result reaches the press drives until the host writes
       the addresses and the result destination again.
     - moderate
     - None in the RTL. The host must set block 0 up again after such a reset,
       as after power-up. The model sends the results only after that setup.
     - ``tests/cases/cap_sys_reset.json``
   * - V-3
     - Capture is enabled again within the 200 us in which the SDRAM
       controller initializes after a ``sys_clk`` reset. The window opens on
       the next line, the 2 KB write FIFO holds 5.3 lines, and the later lines
       of the window are dropped and the slot is flagged incomplete.
     - moderate
     - No window starts before ``init_done``. A start that falls due during
       the initialization waits for the first line after it, which the
       specification and the model place (Capture, start after the SDRAM
       initialization), so no line of the window waits in the FIFO for it.
     - ``tests/cases/cap_init_hold.json`` (capture enabled during the
       initialization after a ``sys_clk`` reset, no line dropped, the window
       read back), ``tests/unit/capture/run.sh`` (no start before
       ``init_done``, and the first line after it)
   * - V-4
     - A host reads a window, stops for more than 100 ms, and asks for its next
       chunk. The read has timed out, the slot was the oldest ready one and
       holds a newer window, so data of another window would be sent if the
       request did not name the window.
     - serious
     - Chunk requests carry the window number and get a gone chunk when the
       slot holds another window (``formal/murphi/slots.m``).
     - ``tests/cases/cap_read_timeout.json`` (long, ``RMC_LONG=1``),
       ``tests/cases/cap_slot_reused.json`` for the reuse without a time-out
   * - B-1
     - The register fanouts merge the answers of their units with an OR, so a
       unit that holds its last read data after its ack corrupts every later
       read of another unit on the same fanout. The labeler held its last
       answer (a read of the minimum pixel count left 4 on the obj_clk
       fanout).
     - serious
     - Every unit clears its read data and error in every cycle without an
       ack, and the labeler was changed to do so.
     - testbench check on every ``pix_clk`` and ``obj_clk`` register port in
       ``tb/tb_top.sv`` (570,777 errors in ``smoke_basic`` before the fix, none
       after), in every top-level case
   * - B-2
     - nextpnr-ecp5 hands out its eight fabric-capable global networks first
       to clocks that reach only I/O cells. With two PLL outputs for RGMII TXC
       and the SDRAM clock pin, pix_clk and obj_clk found no global left and
       were routed on general routing, which the log does not report.
     - serious
     - TXC and the SDRAM clock come from ``sys_clk`` through ODDRX1F and
       DELAYG, so exactly eight clocks are promoted and every one gets a
       global.
     - ``scripts/timing_summary.py`` fails a run in which a promoted clock has
       no "routing clock net" line (``tests/test_timing_summary.py``; it fails
       the log of the first full run on pix_clk and obj_clk)
   * - B-3
     - nextpnr-ecp5 adds a feed-in CCU2C before every carry chain whose CIN is
       connected, a constant included, and a feed-out CCU2C after every chain
       whose COUT is connected, read or not. All 1,373 chains of the whole
       design had both, 5,492 logic cells (6.6% of the device).
     - serious
     - ``flow/carry_map.v`` lets a chain with a constant carry-in make it in its
       first half-slice (propagate 0) and takes the top carry as a sum where a
       half is spare; ``flow/trim_carry.py`` leaves those CINs open and cuts
       every unread COUT.
     - ``tests/test_carry_map.py``: a SAT proof that adders and comparisons
       through the map and the trim equal their RTL for any carry into the
       chain, which a wrong carry constant and a carry maker with propagate 1
       fail
   * - B-4
     - nextpnr 0.11 squares the cell count in an ``int`` to set the heap
       placer's attempts per cell. Above 46,340 cells the product wraps, and
       the limit becomes 10,000 or many millions by chance: the netlist of
       34a8afb stopped on both seeds with a flip-flop left unplaced after
       10,001 attempts, and earlier netlists stayed in their first
       legalisation for over an hour.
     - serious
     - The flow places with ``--placer-heap-cell-placement-timeout 0``, which
       lifts the limit.
     - the full runs of ``runs/pnr-r8-full.md``
   * - B-5
     - With 194 of the 208 block RAMs in use the placers put each block RAM
       wherever a site was free. One camera's labeler RAMs lay across the whole
       device width and each camera's shading multipliers over 55 columns and
       two rows, the placed wirelength rose by a quarter over a netlist with
       more logic cells, and neither router converged.
     - serious
     - ``flow/place_blocks.py`` gives each camera one quarter of the block RAM
       sites and half of a multiplier row before placement
       (``doc/floorplan.rst``).
     - ``tests/test_place_blocks.py``; the full runs of ``runs/pnr-r9-full.md``
   * - B-6
     - The whole design at 5f0118e reached ``sys_clk`` 114.96 and 110.86 MHz.
       Capture's writer camera register reached the writer's state enable
       through the camera multiplexers, the slot manager's start test, the
       head-valid multiplexer and the burst request, ten LUT levels with 6.5
       to 6.8 ns of routing between the camera quarters.
     - serious
     - The writer decides from registered views of every camera, one cycle
       old. Only the writer pops a camera's words, and the read side applies
       pops a cycle late and shows the word after the pop meanwhile.
     - ``tests/unit/capture/run.sh``, the top-level cases, ``runs/ooc-capture.md``
       and the release runs of ``runs/``
   * - B-7
     - Seed 2 of 5f0118e reached ``pix_clk`` 92.46 MHz on the path from the run
       FIFO's free count through its write accept and segmentation's record
       checks into the queue pop and the line queue counts, with 9.0 of 10.82
       ns in routing.
     - serious
     - The room tests are registered a cycle ahead from the free count less
       the record being written, which bounds the next free count from
       below.
     - ``tests/unit/pixel/run.sh`` (the bound as a simulation check, with a
       planted fall of the free count), ``runs/ooc-segment.md`` and the
       release runs
   * - B-8
     - A routed log without a hold line was read as no hold violation, and no
       run had ever shown one. Routed cases show that nextpnr-ecp5 0.11.1
       misses a capture clock delayed through logic (at least 1.34 ns short)
       and a PLL output 90 degrees late (about 1.9 ns short), and reports a
       violation for a launch clock delayed through logic, which silicon would
       not have.
     - serious
     - The timing summary fails on a reported violation and on any clock
       derived through logic, and fails unrelated clock pairs and pin paths
       unless flags accept them. The crossings are bounded by
       ``scripts/check_cdc.py`` and the pins by the interface budgets.
     - ``tests/test_hold_check.py``, ``runs/hold-check.md``
   * - B-9
     - Each labeler registered its clear from the first flop of its abort
       synchronizer through one LUT, which took that LUT and its routing off
       the time the first stage has to settle.
     - moderate
     - The camera loss passes a full two-flop synchronizer and one register
       more to ``abort``, and the clear is formed after the synchronizer.
     - ``make -C tests/unit/labeler test``, the top-level loss and reset cases
       (``dr1_replug``, ``r2_3_loss_flag``, ``dr3_reset_access``)
   * - B-10
     - The flash regions were sized for an image of 1,927,725 bytes without
       block RAM contents. The image of the design with 194 block RAMs is
       2,377,417 bytes and overflowed the 2 MiB upgrade slot, and the LPF made
       every image compressed.
     - serious
     - Both regions hold the image with all 208 block RAMs (2,409,869 bytes),
       the upgrade slot is the lower half, ``flash_ctrl`` refuses writes from
       0x400000, and the LPF sets ``COMPRESS_CONFIG=OFF``.
     - ``tests/test_flash_image.py``, ``tests/unit/flash/run.sh``,
       ``runs/flash-image.md``
   * - B-11
     - With 194 of 208 block RAMs in use, the spot-colour plane of the field
       upgrade needed 24 more block RAMs (the plane in the middle of the
       labeler's line store address doubles the store), 10 more than the
       device has.
     - serious
     - The plane is the top of the line store address, and the matcher's job
       table and result buffer are in LUT RAM. The design uses 186 block RAMs
       and reaches 198 with the plane (``budgets.rst``, Field upgrade).
     - ``runs/plane-cost.md``, ``runs/ooc-matcher.md``,
       ``tests/test_place_blocks.py`` (a five-plane front row fits); a
       five-plane build is not made
   * - B-12
     - With the Trellis speed-8 figures, the SDRAM read setup at the first
       clock phase (44 DELAYG taps) was -0.11 ns less the DELAYG insertion
       delay, and the RGMII receive hold was 0.753 ns less the clock network's
       insertion delay, which is expected to be larger.
     - serious
     - The SDRAM clock DELAYG has no tap (4.0 ns), and every RGMII receive
       input passes a DELAYG in ``SCLK_CENTERED`` mode (``budgets.rst``,
       Interface timing).
     - ``tests/unit/sdram/run.sh`` at 4.0 ns (the capture edge, not the
       margins); the margins are not measured
   * - B-13
     - A status read in the cycle after a window start's commit showed the
       reused slot ready with the new window's number, because the tables were
       written a cycle ahead of the slot state. A host could pick a window
       that was still being written.
     - moderate
     - The window number, y and size are written with the slot state.
     - ``formal/murphi/slots.m`` (``make model``, the early write as a
       mutant), ``tests/unit/capture/slots.sh``
   * - V-5
     - Camera 3 of ``r2_3_loss_flag`` is unplugged two lines after the line
       that closes its repeat 1. That result and the synchronized loss reached
       ``result_stream`` within tens of nanoseconds, so the held datagram
       carried repeat 1 or repeat 0 by a clock cycle.
     - moderate
     - The first held datagram is requested 8,192 ``sys_clk`` cycles after the
       loss is seen, and a result committed before then is ahead of the loss.
       The model refuses a repeat that closes on the line in flight.
     - ``tests/cases/r2_3_loss_flag.json``, ``r2_3_loss_before_close.json``,
       ``tests/test_top.py::test_loss_on_the_line_in_flight_is_refused``, the
       Ethernet bench
   * - V-6
     - The capture rate run showed every write FIFO at its full 2,048 bytes,
       so the margin looked nil. The deepest-level register took the zero free
       count of the FIFO's flush after a reset as a full FIFO. Once that was
       fixed, the run read 1,544 to 1,552 bytes, twice the derived level.
     - moderate
     - The FIFO reports when its free count is a real level, the longest wait
       of a camera and its level are derived in Budgets (Capture write FIFO),
       and the chunk reader takes the next SDRAM turn when it has no chunk to
       send. The deepest level of 1,544 to 1,552 bytes measured at 7881733 was
       the case's start-up backlog, four lines of each camera that waited for
       the SDRAM initialization. No window starts before ``init_done`` now
       (V-3), and the run of 51be370 reads 368 to 376 bytes, within the
       derived 760.
     - ``tests/unit/capture/run.sh`` (zero level after a reset),
       ``make capture-rate`` (the testbench's level after the backlog against
       760 bytes)
   * - V-7
     - The Murphi model of the capture slots predated the slot manager as
       built (one slot event at a time, window starts and ends ahead of
       releases and takes, the read time-out).
     - moderate
     - The model follows the slot manager as built. Its counterexample is
       B-13. What it leaves out is listed in ``runs/murphi.md``.
     - ``make model``
   * - UP-1
     - The flash layout was given two ways: golden image at address 0 in one
       place, upgrade slot at 0 and golden image at 0x400000 in another. A unit
       laid out by the first has its golden image overwritten by the upgrade,
       and a torn write leaves no image that configures.
     - serious
     - One layout, in ``doc/flash.rst``: slot at 0, golden image at 0x400000,
       jump in the top 256 bytes. The flash engine erases and programs the slot
       only and refuses anything above it.
     - ``make factory-image``, whose check runs the boot rule on the factory
       flash and on seven upgrade cases (slot erased, torn at four points, bad
       CRC, wrong device ID), each of which must configure the golden image
       with the golden image and jump byte-equal before and after;
       ``tests/test_flash_image.py`` (the same on small images and ecppack
       images, and bad inputs that must fail); the full-size upgrade bench
       ``tests/unit/flash/tb_flash_upgrade.sv`` (flash engine alone, with the
       refusals above the slot); ``tests/cases/flash_upgrade.json`` (two pages
       through the register bus)
   * - UP-2
     - A 20-line spot mark with the plane switched off after its 16th line
       completes early, 2 lines high, inside its gate, and is reported as a
       good result. A switch on in mid-mark cuts it from above.
     - serious
     - The plane is switched at a line boundary. The end-of-line record of the
       first line with the new state has the plane change flag, and every
       plane-4 component live at the end of that line carries the object flag,
       which the matcher treats like the other flags.
     - ``tests/cases/up2_switch_in_mark.json``,
       ``tests/cases/spot_window_rewrite.json`` with the model-free checks of
       ``tests/test_spot.py``; the labeler bench cases ``plane_change`` and
       ``plane_change_height``; the pixel path bench (switching and flag)
   * - UP-3
     - The block RAM budget started from the estimate of 110 EBR instead of
       the 186 built, and plane 4's 32-run skid buffer took two EBR a camera at
       6% use, which brought the device to 202 of 208.
     - moderate
     - The budget starts from 1.0 as built. Plane 4's skid buffer is in LUT RAM,
       so the plane adds one hue table and one line-store block a camera.
     - Synthesis of the whole design with the plane: 194 DP16KD (Budgets,
       Field upgrade); the segment bench with plane 4 overflowing alone
   * - UP-4
     - A red spot window that masked the process planes would erase magenta
       printed over yellow. Two overlapping 10-line marks lose their overlap
       in both planes, each centroid moves 2 lines, and the overlap becomes a
       spurious spot object.
     - moderate
     - No masking. The process planes do not depend on the window, and a spot
       mark's images in them are spurious objects to the matcher.
     - ``tests/cases/up4_red_overprint.json`` (a red spot mark with process
       images, and overlapping magenta and yellow marks under a red window),
       with the process errors checked against the strip's offsets in
       ``tests/test_spot.py``
   * - UP-5
     - A rebuild of the 1.0 commit with other tools or another seed routes
       differently but carries the same USERCODE, so a golden image could pass
       none of the 1.0 checks.
     - moderate
     - The golden image is identified by the SHA-256 of its uncompressed image,
       with the tool versions and seed, in ``flow/golden-1.0.txt``. A rebuild
       that does not reproduce it needs the full 1.0 sign-off.
     - ``runs/golden-1.0.md`` (two clean rebuilds of 17cbaa0, byte-equal);
       ``make factory-image`` refuses any other golden image
