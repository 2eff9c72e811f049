rmc_pkg.sv
cdc_sync.sv
async_fifo.sv
word_ram.sv
reset_sync.sv
reset_copy.sv
reset_supervisor.sv
reg_fanout.sv
reg_slice.sv
reg_bridge.sv
counter_bank.sv
link_receiver.sv
link_deframer.sv
link_line_buffer.sv
link_reader.sv
link_relock.sv
link_core.sv
camera_link.sv
pixel_table_ram.sv
spot_fill.sv
spot_classifier.sv
shading_sep.sv
segment.sv
encoder_trigger.sv
labeler_join.sv
labeler.sv
centroid_divider.sv
matcher.sv
eth_crc.sv
eth_rgmii_rx.sv
eth_rgmii_tx.sv
eth_rx_parse.sv
eth_tx.sv
eth_mdio.sv
eth_regs.sv
regbus_engine.sv
result_stream.sv
eth_subsystem.sv
sdram_io.sv
sdram_ctrl.sv
flash_ctrl.sv
capture_fifo.sv
capture_pixel.sv
capture_channel.sv
capture_writer.sv
capture_slots.sv
capture_reader.sv
capture_regs.sv
capture_top.sv
rmc_top.sv
