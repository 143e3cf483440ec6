rtl/lane_pkg.sv
rtl/register_pkg.sv
rtl/trigger_pkg.sv
rtl/ethernet_pkg.sv
rtl/readout_pkg.sv
rtl/centroid_divider.sv
rtl/clock_crossing_phase.sv
rtl/clock_edge.sv
rtl/clock_frequency.sv
rtl/clock_plls.sv
rtl/clock_reference_mux.sv
rtl/clock_supervisor.sv
rtl/cluster_compress.sv
rtl/cluster_finder.sv
rtl/cluster_multiply.sv
rtl/cluster_prefix.sv
rtl/cluster_sorter.sv
rtl/condition_board.sv
rtl/condition_multiplier.sv
rtl/crossing_control.sv
rtl/crossing_mark.sv
rtl/error_handling.sv
rtl/ethernet_mac.sv
rtl/ethernet_mdio.sv
rtl/ethernet_readout.sv
rtl/ethernet_receive.sv
rtl/ethernet_rgmii_rx.sv
rtl/ethernet_rx_fifo.sv
rtl/ethernet_transmit.sv
rtl/frame_reader.sv
rtl/frame_store.sv
rtl/frontend_control.sv
rtl/frontend_i2c.sv
rtl/lane_aligner.sv
rtl/lane_bank.sv
rtl/lane_receiver.sv
rtl/lane_side.sv
rtl/lane_side_control.sv
rtl/lane_tracker.sv
rtl/margin_monitor.sv
rtl/monitor_amplitude.sv
rtl/monitor_bins.sv
rtl/monitor_clusters.sv
rtl/monitor_histograms.sv
rtl/monitor_lanes.sv
rtl/monitor_rates.sv
rtl/readout_builder.sv
rtl/readout_fifo.sv
rtl/readout_pipeline.sv
rtl/readout_unit.sv
rtl/register_bridge.sv
rtl/register_ethernet.sv
rtl/register_hub.sv
rtl/register_oscillator.sv
rtl/register_pipeline.sv
rtl/register_protocol.sv
rtl/reset_controller.sv
rtl/reset_sync.sv
rtl/strip_conditioning.sv
rtl/strip_trigger_top.sv
rtl/trigger_framer.sv
rtl/trigger_pipeline.sv
