# Packages
rtl/common/ulsch_pkg.sv
rtl/sched/sched_pkg.sv
rtl/host/host_pkg.sv
rtl/place/shared_pkg.sv

# Crossing cells
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/pulse_sync.sv
rtl/common/handshake_sync.sv
rtl/common/async_fifo.sv

# Host port
rtl/host/mdio_master.sv
rtl/host/rgmii_rx.sv
rtl/host/rgmii_tx.sv
rtl/host/host_receive.sv
rtl/host/host_transmit.sv
rtl/host/host_registers.sv
rtl/host/host_protocol.sv
rtl/host/buffer_table.sv
rtl/host/grant_check.sv
rtl/host/grant_manager.sv
rtl/host/write_queue.sv
rtl/host/sdram_ctrl.sv
rtl/host/table_loader.sv
rtl/host/host_crossing.sv
rtl/host/host_port.sv

# Scheduler
rtl/sched/admission.sv
rtl/sched/class_engine.sv
rtl/sched/class_expander.sv
rtl/sched/frame_sequencer.sv
rtl/sched/grant_intake.sv
rtl/sched/harq_cache.sv
rtl/sched/param_engine.sv
rtl/sched/record_builder.sv
rtl/sched/slot_timer.sv
rtl/sched/table_store.sv
rtl/sched/scheduler.sv

# Control-link receiver
rtl/ctl/ctl_ring_ram.sv
rtl/ctl/ctl_lane.sv
rtl/ctl/ctl_align.sv
rtl/ctl/ctl_framer.sv
rtl/ctl/ctl_reader.sv
rtl/ctl/ctl_core.sv
rtl/ctl/ctl_receiver.sv

# Lane
rtl/lane/lane_crc.sv
rtl/lane/seg_crc.sv
rtl/lane/rm_divider.sv
rtl/lane/rm_ram.sv
rtl/lane/rm_setup.sv
rtl/lane/rm_window.sv
rtl/lane/rate_matcher.sv
rtl/lane/ldpc_tables.sv
rtl/lane/ldpc_rotator.sv
rtl/lane/ldpc_encoder.sv
rtl/lane/lane.sv

# Placement and scrambler
rtl/place/shared_setup.sv
rtl/place/shared_ring.sv
rtl/place/shared_store.sv
rtl/place/shared_messages.sv
rtl/place/shared_classes.sv
rtl/place/shared_window.sv
rtl/place/shared_fetch.sv
rtl/place/shared_frames.sv
rtl/place/shared_assemble.sv
rtl/place/shared_scrambler.sv
rtl/place/shared_placement.sv

# Framer and datapath
rtl/framer/framer.sv
rtl/dp/datapath.sv

# Top level
rtl/top/gear_start.sv
rtl/top/clock_reset.sv
rtl/top/olink_tx.sv
rtl/top/rgmii_io.sv
rtl/top/sdram_io.sv
rtl/top/ulsch_top.sv
