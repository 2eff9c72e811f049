Clocks
======

The fabric runs on eight clocks. Two PLLs make ``pix_clk``, ``obj_clk`` and
``sys_clk`` from the 25 MHz board reference, the PHY forwards the receive
clock, and each camera forwards the clock of its own link. Every clock that
reaches fabric flip-flops is on a global. The RGMII transmit clock and the
SDRAM clock are made from ``sys_clk`` in I/O cells and reach only their pins.
The resets of every domain are given in ``resets.rst``.

Sources
-------

=================== ========================== ======================================= ========== ==========================
Clock               Source                     Settings                                Frequency  Network
=================== ========================== ======================================= ========== ==========================
``ref_clk``         pin A18 (PCLKT1_0)         board oscillator, assumed               25 MHz     PLL inputs only
``pix_clk``         ``u_pll_pix`` CLKOP        CLKI_DIV 1, CLKFB_DIV 4, feedback       100 MHz    global
                                               CLKOP, CLKOP_DIV 6, VCO 600 MHz
``obj_clk``         ``u_pll_pix`` CLKOS        CLKOS_DIV 8 of the same VCO             75 MHz     global
``sys_clk``         ``u_pll_sys`` CLKOP        CLKI_DIV 1, CLKFB_DIV 5, feedback       125 MHz    global
                                               CLKOP, CLKOP_DIV 5, VCO 625 MHz
``eth_rx_clk``      pin ``rgmii_rxc``          RXC of the PHY, RGMII-ID (delayed by    125 MHz    global
                    (PCLKT6_1)                 the PHY against the data)
``cam_eclk[i]``     pin ``cam_clk_p[i]``,      ``STOP`` from the relock sequencer;     280 MHz    edge clock ECLK0 (cameras
                    ECLKSYNCB                  bank 7 for cameras 0 and 1, bank 2                 0, 2) or ECLK1 (1, 3),
                                               for 2 and 3                                        IDDRX2F and CLKDIVF only
``cam_clk[i]``      CLKDIVF of ``cam_eclk[i]`` ``DIV`` 2.0, ``RST`` from the relock    140 MHz    global
                                               sequencer
``rgmii_txc``       ``sys_clk``, ODDRX1F       D0 1, D1 0, then DELAYG of 80 taps      125 MHz    pin only
                                               (2.0 ns at the assumed 25 ps a tap)
``sdram_clk``       ``sys_clk``, ODDRX1F       D0 0, D1 1 (inverted), then DELAYG of   125 MHz    pin only
                                               0 taps, 4.0 ns after ``sys_clk``
=================== ========================== ======================================= ========== ==========================

The LPF gives the frequencies of ``ref_clk``, ``rgmii_rxc`` and the four
camera clock pins, and nextpnr derives the PLL outputs and the 140 MHz of
each CLKDIVF from them. nextpnr names the receive clock
``rgmii_rxc$TRELLIS_IO_IN`` and the camera clocks
``gen_camera[i].u_link.cam_clk``. The phase of ``rgmii_txc`` and
``sdram_clk`` comes from ``budgets.rst``. Both are made in I/O cells rather
than from PLL phase outputs, because nextpnr gives every PLL output a global,
and only globals 0 to 7 reach the fabric, which the eight fabric clocks need
(``runs/pnr-r6-globals.md``). The 2.0 ns and 4.0 ns rest on the assumed tap
step and leave out the DELAYG insertion delay, which is not known.

The four CLKDIVF of the device are all taken by the cameras, so no other part
of the design may divide an edge clock. The cameras of a side share one bank
and use its two edge clocks, because nextpnr-ecp5 cannot route ECLK0 of two
banks of one side to both CLKDIVF of that side (``runs/pnr-edge-clocks.md``).

Relations
---------

``pix_clk`` and ``obj_clk`` come from one VCO, so their edges meet every
40 ns, and ``sys_clk`` is locked in frequency to the same reference through the
second PLL. The design still treats the three as unrelated: every path between
them passes a synchronizer or a held register, and nothing relies on their
phase. ``eth_rx_clk`` runs from the PHY's own oscillator and each
``cam_clk[i]`` from its camera, so they are unrelated to the PLL clocks and to
each other. ``cam_eclk[i]`` and ``cam_clk[i]`` are related by the divider, and
only the IDDRX2F of the camera's lanes uses both. ``rgmii_txc`` and
``sdram_clk`` are copies of ``sys_clk`` at the pins.

nextpnr 0.11.1 checks hold only between a launch and a capture on one clock
net. It does not relate two outputs of one PLL, so no pair of the clocks above
is checked for hold, and neither are the pins (``runs/hold-check.md``).
``make seeds`` therefore runs ``scripts/timing_summary.py`` with
``--hold-unchecked-crossings`` and ``--hold-unchecked-pins``, which list each
such pair as unchecked. A crossing does not need a hold check, because its
first flop is a synchronizer or samples a held value, and the pins are covered
by the interface budgets. A clock derived through fabric logic fails the
summary whatever its flags, because nextpnr adds the delay of that logic with
the wrong sign.

Crossings
---------

Every signal that leaves one clock for another passes one of the following
synchronizers:

================ ============================================================================
Kind             Construction
================ ============================================================================
two-flop         ``cdc_sync``, one ``async_reg`` flop chain per bit, fed from a register of
                 the source clock
three-flop       ``cdc_sync`` with ``STAGES`` 3
Gray count       a count that steps by at most one a source cycle, kept as Gray code in a
                 register and passed through a two-flop ``cdc_sync``. ``cdc_gray_count``,
                 ``async_fifo`` and ``capture_fifo`` check the single step in simulation
FIFO             ``async_fifo`` or ``capture_fifo``: Gray pointers both ways, and a
                 four-phase flush handshake of two-flop levels on a reset of either side
toggle           a level that changes once per event, through a two-flop ``cdc_sync``
four-phase       ``reg_bridge``: request and acknowledge levels through two-flop
                 ``cdc_sync``, address, data and answer held while either is high
held             a register written before the control that announces it crosses, and
                 left unchanged until the destination has taken it
reset            ``reset_sync``, asserted at once and released after three edges of the
                 destination clock
================ ============================================================================

The crossings, by pair of clocks:

============== ============== ===================================== =========== ======================================
From           To             Signals                               Kind        Instances
============== ============== ===================================== =========== ======================================
``cam_clk[i]`` ``pix_clk``    committed-line count (4 bits)         Gray count  ``u_core.u_reader.u_committed_sync``
``cam_clk[i]`` ``pix_clk``    CRC error count (4 bits)              Gray count  ``u_core.u_crc_error_sync``
``cam_clk[i]`` ``pix_clk``    trained, aligned, receiver loss       two-flop    ``u_core.u_status_sync``
``cam_clk[i]`` ``pix_clk``    clock activity                        toggle      ``u_core.u_status_sync``
``cam_clk[i]`` ``pix_clk``    line header (24 bits)                 held        written before the commit count steps
``cam_clk[i]`` ``pix_clk``    delay taps (56 bits)                  held        taken while trained is seen set
``cam_clk[i]`` ``pix_clk``    line words                            held        dual-clock block RAM
                                                                                ``u_core.u_line_buffer``, read after
                                                                                the commit
``pix_clk``    ``cam_clk[i]`` lines-taken count (4 bits)            Gray count  ``u_core.u_deframer.u_taken_sync``
``pix_clk``    ``cam_clk[i]`` camera hold (domain reset)            three-flop  ``u_core.u_hold_sync``
``pix_clk``    ``obj_clk``    run records (72 bits)                 FIFO        ``gen_camera[i].u_run_fifo``, 512
                                                                                records in block RAM
``pix_clk``    ``obj_clk``    camera lost (labeler abort)           two-flop    ``u_abort_sync``, ``u_abort_hold``
``obj_clk``    ``pix_clk``    run FIFO read pointer, flush          FIFO        ``gen_camera[i].u_run_fifo``
``pix_clk``    ``sys_clk``    capture window lines (64 bits)        FIFO        ``capture_top`` ``u_fifo`` per camera
``pix_clk``    ``sys_clk``    capture records committed (10 bits)   Gray count  ``capture_channel`` ``u_records_sync``
``pix_clk``    ``sys_clk``    ``pix_clk`` reset of capture          two-flop    ``capture_channel`` ``u_pix_rst_sync``
``pix_clk``    ``sys_clk``    capture status exchange               toggle      ``capture_regs`` ``u_request_sync``
``pix_clk``    ``sys_clk``    lowest FIFO room (9 bits)             held        exchanged with the toggle
``pix_clk``    ``sys_clk``    camera locked and lost (8 levels)     two-flop    ``u_eth.u_status_sync``
``pix_clk``    ``sys_clk``    trigger counts (2 x 16 bits)          Gray count  ``result_stream`` ``u_trig_sync``, one step
                                                                                in at least 640 ``pix_clk`` cycles
``pix_clk``    ``sys_clk``    register answer                       four-phase  ``u_eth.u_pix_bridge``
``pix_clk``    ``sys_clk``    ``sys_clk`` reset                     reset       ``u_supervisor.u_sys_sync``, from
                                                                                the stretch in ``pix_clk``
``sys_clk``    ``pix_clk``    register access                       four-phase  ``u_eth.u_pix_bridge``
``sys_clk``    ``pix_clk``    capture settings (54 bits)            held        ``capture_pixel`` ``u_ack_sync``
                                                                                acknowledges the exchange
``sys_clk``    ``pix_clk``    ``sys_clk`` reset of capture          two-flop    ``capture_pixel`` ``u_sys_rst_sync``
``sys_clk``    ``pix_clk``    capture FIFO read pointer, flush      FIFO        ``capture_top`` ``u_fifo`` per camera
``sys_clk``    ``pix_clk``    ``sys_clk`` reset request             two-flop    ``u_supervisor.u_sys_request_sync``
``sys_clk``    ``pix_clk``    camera reset requests                 two-flop    ``u_core.u_restart_sync``
``sys_clk``    ``pix_clk``    ``pix_clk`` reset                     reset       ``u_supervisor.u_pix_sync``
``obj_clk``    ``sys_clk``    result words (35 bits)                FIFO        ``result_stream`` ``u_fifo``,
                                                                                32 words
``obj_clk``    ``sys_clk``    repeat length (4 x 16 bits)           two-flop    ``result_stream`` ``u_length_sync``, taken
                                                                                after three equal samples
``obj_clk``    ``sys_clk``    ``obj_clk`` reset                     two-flop    ``u_eth.u_obj_rst_sync``
``obj_clk``    ``sys_clk``    register answer                       four-phase  ``u_eth.u_obj_bridge``
``sys_clk``    ``obj_clk``    register access                       four-phase  ``u_eth.u_obj_bridge``
``sys_clk``    ``obj_clk``    result FIFO read pointer, flush       FIFO        ``result_stream`` ``u_fifo``
``sys_clk``    ``obj_clk``    ``obj_clk`` reset                     reset       ``u_supervisor.u_obj_sync``
``eth_rx_clk`` ``sys_clk``    received bytes (9 bits)               FIFO        ``u_eth.u_rx.u_rx_fifo``
``eth_rx_clk`` ``sys_clk``    ``eth_rx_clk`` reset                  two-flop    ``u_eth.u_rx_rst_sync``
``sys_clk``    ``eth_rx_clk`` receive FIFO read pointer, flush      FIFO        ``u_eth.u_rx.u_rx_fifo``
``sys_clk``    ``eth_rx_clk`` ``eth_rx_clk`` reset                  reset       ``u_supervisor.u_eth_rx_sync``
pins           ``pix_clk``    encoder A and B of both webs          two-flop    ``u_encoder`` ``u_pin_sync``, then
                                                                                the filter
pins           ``sys_clk``    MDIO read data                        two-flop    ``eth_mdio`` ``sample_sync``
pins           ``sys_clk``    both PLLs locked                      two-flop    ``u_eth.u_pll_sync``
pins           every clock    ``reset_n`` and the PLL locks         reset       ``u_supervisor``, the stretch
                                                                                registers and every ``reset_sync``
``pix_clk``    pins           line triggers, camera LEDs            none        outputs
``sys_clk``    pins           SDRAM, RGMII, MDIO, flash, LEDs       none        outputs, I/O registers where the
                                                                                interface budget needs them
``pix_clk``    camera I/O     ECLKSYNCB ``STOP``, CLKDIVF and       none        held by the relock sequencer while
               cells          IDDRX2F ``RST``                                   the camera domain is in reset
============== ============== ===================================== =========== ======================================

"pins" stands for the pins and the PLL lock outputs, which nextpnr reports
as ``<async>``. ``enc_z`` is a port with a pin but is not used. The RGMII receive data and the
SDRAM read data are taken by IDDRX1F cells on ``eth_rx_clk`` and ``sys_clk``
at the pins and do not cross in the fabric.

Bounds
------

nextpnr reports the longest routed path of every pair of clocks as a
"Max delay" line. ``scripts/check_cdc.py`` reads these lines from the routed
part of the log and fails a run when:

- a pair between two clocks is longer than the shorter of their two periods,
- a pair is not in the list above, or a pair of the list is missing,
- a line names a clock that it does not know, or cannot be read.

The shorter period keeps every bit of a Gray count settled before the first
synchronizer flop can take the next step, and gives a held value and the
decode behind it a whole destination period before the request or toggle
that announces it has passed its two flops. Pin pairs are listed with their
delay and are not bounded, because their timing is set by the interface
budgets and by ``reset_sync``. nextpnr counts the relock sequencer's
``RST`` of the IDDRX2F cells among the ``pix_clk`` pin paths, and does not
time the 280 MHz capture of the IDDRX2F at all.

=============================== ========= ================== ================== ==================
Pair                            Bound     Longest, 99a9899   Longest, 035ffb6   Longest, 17cbaa0
=============================== ========= ================== ================== ==================
``cam_clk[i]``, ``pix_clk``     7.14 ns   3.46 ns            3.69 ns            3.82 ns
``pix_clk``, ``obj_clk``        10.00 ns  1.44 ns            1.47 ns            1.82 ns
``pix_clk``, ``sys_clk``        8.00 ns   6.78 ns            6.56 ns            6.46 ns
``obj_clk``, ``sys_clk``        8.00 ns   5.08 ns            4.54 ns            5.25 ns
``eth_rx_clk``, ``sys_clk``     8.00 ns   1.61 ns            2.08 ns            1.92 ns
pins                            none      listed only        listed only        listed only
=============================== ========= ================== ================== ==================

The routed figures are the longest of the four seeds of the first, the
fourth and the fifth release 1.0 runs (``runs/release-1.0.md``), commits
99a9899, 035ffb6 and 17cbaa0 (the release), either way of each pair, and ``runs/cdc-plan.md`` traces the longest
paths of the earlier runs ``t1`` and ``t2``. A pair's figure covers all of its
crossings at once, so a crossing
whose signal is not a Gray count, a level or a held value must not be added to
a pair without a change to this list and to ``scripts/check_cdc.py``.

Gray bus skew
~~~~~~~~~~~~~

The skew of a Gray bus is not measured bit by bit, because nextpnr's log
gives only the longest path of each pair of clocks and the release runs write
no net timings. It is bounded by the pair bound above, as follows.

Every Gray bus leaves a register of its source clock and reaches the first
flops of a ``cdc_sync`` in the destination clock with no logic between them.
This was read in the RTL for each bus:

===================================== ================================= ===================================
Bus                                   Source register                   First flops
===================================== ================================= ===================================
committed-line count                  ``link_deframer`` committed_gray  ``link_reader`` ``u_committed_sync``
CRC error count                       ``link_deframer`` crc_error_gray  ``link_core`` ``u_crc_error_sync``
lines-taken count                     ``link_reader`` taken_gray        ``link_deframer`` ``u_taken_sync``
run, result and receive FIFO pointers ``async_fifo`` wr_gray, rd_gray   ``u_wr_gray_sync``, ``u_rd_gray_sync``
capture FIFO pointers                 ``capture_fifo`` wr_gray, rd_gray ``u_wr_gray_sync``, ``u_rd_gray_sync``
capture records committed             ``capture_pixel`` records_gray    ``capture_channel`` ``u_records_sync``
trigger counts                        ``result_stream`` trig_gray_pix   ``result_stream`` ``u_trig_sync``
===================================== ================================= ===================================

Let d be the routed delay of one bit, from the source clock edge to the data
input of its first flop, as nextpnr times it. The bit's path is a path
between the two clocks, so d is at most the pair's longest path D, which
``scripts/check_cdc.py`` holds to the bound B, the shorter of the two
periods. Every d also contains the clock to output of the source flop, 0.40
ns for a ``TRELLIS_FF`` at speed 8 (the path reports in
``runs/ooc-eth_subsystem.md``). The skew of the bus, the largest d less the
smallest, is therefore at most D - 0.40 ns, which is less than B and so less
than the source period.

A Gray register changes at most once per source edge, so two changes are
launched at least one source period apart. A destination edge at instant t
takes bit i as the source register held it at t - d(i). With a skew below the
source period these instants lie on either side of at most one change, and
that change flips one bit, so the word taken is the count before or after it.
A first flop that goes metastable on the changing bit settles to one of the
two values, and no torn count is taken.

The bound leaves out two terms that nextpnr does not report for a crossing:
the spread of the global clock arrival among the source flops and among the
first flops, and the setup and hold window of the first flop. Both add to
the skew. They are covered only by the margin between D and B plus the
0.40 ns, which is 1.94 ns or more on every pair in the release run of
17cbaa0 (sys_clk and pix_clk, 6.46 ns against 8.00 ns), and neither is
measured. A FIFO flush resets both pointers and may change several bits at
once, and it is covered by the flush handshake, not by this bound. That no
logic sits between a Gray register and its first flop is read in the RTL
and not checked in the netlist.
