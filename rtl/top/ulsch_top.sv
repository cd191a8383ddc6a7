//------------------------------------------------------------------------------
// ulsch_top.sv : uplink load generator top level
//------------------------------------------------------------------------------

module ulsch_top
  import ulsch_pkg::*;
(
  input  logic        osc_clk,
  input  logic        ref_clk,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic [11:0] olink_data,
  output logic        olink_clk,
  output logic        olink_frame,

  input  logic        ctl_clk,
  input  logic [3:0]  ctl_data
);

  //============================================================================
  // Clocks and resets
  //============================================================================

  logic clk_sys, clk_gtx, clk_rx, eclk_out, clk_dp, eclk_ctl, clk_ctl;
  logic rst_power, rst_sys, rst_gtx, rst_rx, rst_dp, rst_ctl, gear_reset, ctl_gear_reset;
  logic ref_present, ref_locked, ref_good, ctl_locked, dp_running;
  logic sys_reset_request, dp_reset_request, ctl_reset_request;
  logic tx_hold, tx_held;

  clock_reset clock_reset (
    .osc_clk, .ref_clk, .ctl_clk, .rgmii_rxc,
    .sys_reset_request, .dp_reset_request, .ctl_reset_request,
    .tx_hold, .tx_held,
    .clk_sys, .clk_gtx, .clk_rx, .eclk_out, .clk_dp, .eclk_ctl, .clk_ctl,
    .rst_power, .rst_sys, .rst_gtx, .rst_rx, .rst_dp, .rst_ctl,
    .gear_reset_out (gear_reset),
    .gear_reset_ctl (ctl_gear_reset),
    .ref_present, .ref_locked, .ref_good, .ctl_locked, .dp_running
  );

  //============================================================================
  // Ethernet PHY
  //============================================================================

  logic [3:0] rx_data_rise, rx_data_fall, tx_data_rise, tx_data_fall;
  logic       rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;
  logic       mdc, mdio_out, mdio_oe, mdio_in, phy_reset_n_out;

  rgmii_io rgmii_io (
    .clk_rx, .clk_gtx,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n_out
  );

  //============================================================================
  // SDRAM
  //============================================================================

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  sdram_io sdram_io (
    .clk_sys,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in
  );

  //============================================================================
  // Host port
  //============================================================================

  logic                grant_valid, grant_ready;
  grant_item_t         grant_item;
  logic                table_valid, table_last, table_ready, tables_loading;
  logic [3:0]          table_id;
  logic [11:0]         table_addr;
  logic [31:0]         table_data;
  logic                record_valid, record_ready;
  status_record_t      record;
  logic [3:0]          read_request_valid, read_request_ready;
  logic [3:0][23:0]    read_request_address;
  logic [3:0]          read_data_valid, read_data_last, read_urgent;
  logic [3:0][31:0]    read_data;
  logic                slot_start;
  logic [15:0]         current_slot;
  logic [15:0]         read_budget, resume_slot;
  logic [3:0]          lane_hold, epoch;
  logic                output_enable;
  logic                underrun_event;
  logic [15:0]         dropped_messages, stored_messages;
  logic [3:0]          ctl_trained;
  logic                ctl_aligned;
  logic [3:0][17:0]    ctl_lane_state;
  logic                ctl_crc_error_event;

  host_port host_port (
    .clk_sys, .rst_sys, .rst_power, .clk_rx, .rst_rx, .clk_gtx, .rst_gtx, .clk_dp, .rst_dp, .clk_ctl, .rst_ctl,
    .rx_data_rise, .rx_data_fall, .rx_ctl_rise, .rx_ctl_fall,
    .tx_data_rise, .tx_data_fall, .tx_ctl_rise, .tx_ctl_fall,
    .tx_hold, .tx_held,
    .phy_mdc (mdc), .mdio_out, .mdio_oe, .mdio_in, .phy_reset_n (phy_reset_n_out),
    .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n),
    .sdram_we_n (we_n), .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm),
    .sdram_dq_out (dq_out), .sdram_dq_oe (dq_oe), .sdram_dq_in (dq_in),
    .ref_present, .ref_locked, .ref_good, .ctl_locked,
    .dp_reset_request, .ctl_reset_request, .sys_reset_request,
    .dp_running,
    .grant_valid, .grant_item, .grant_ready,
    .table_valid, .table_id, .table_addr, .table_data, .table_last, .table_ready, .tables_loading,
    .record_valid, .record, .record_ready,
    .read_request_valid, .read_request_address, .read_request_ready,
    .read_data_valid, .read_data, .read_data_last, .read_urgent,
    .slot_start, .current_slot,
    .read_budget, .lane_hold, .output_enable, .epoch, .resume_slot,
    .underrun_event, .dropped_messages, .stored_messages,
    .ctl_trained, .ctl_aligned, .ctl_lane_state, .ctl_crc_error_event
  );

  //============================================================================
  // Control-link receiver
  //============================================================================

  logic             message_valid, message_first, message_last, message_crc_ok, message_ready;
  message_header_t  message_header;
  logic [15:0]      message_data;
  logic [19:0]      frame_tick_gray;
  logic [3:0]       trained_dp;
  logic             crc_error_dp;

  ctl_receiver ctl_receiver (
    .clk_ctl, .rst_ctl, .eclk_ctl,
    .gear_reset  (ctl_gear_reset),
    .ctl_data_in (ctl_data),
    .clk_dp, .rst_dp,
    .frame_tick_gray,
    .message_valid, .message_first, .message_header, .message_data,
    .message_last, .message_crc_ok, .message_ready,
    .ctl_trained, .ctl_aligned, .ctl_lane_state, .ctl_crc_error_event,
    /* verilator lint_off PINCONNECTEMPTY */
    .ctl_message_event (),
    /* verilator lint_on PINCONNECTEMPTY */
    .trained_dp, .crc_error_dp
  );

  //============================================================================
  // Datapath
  //============================================================================

  logic [47:0] beat_data;
  logic [3:0]  beat_code;

  datapath datapath (
    .clk (clk_dp), .rst (rst_dp),
    .grant_valid, .grant_item, .grant_ready,
    .table_valid, .table_id, .table_addr, .table_data, .table_last, .table_ready, .tables_loading,
    .record_valid, .record, .record_ready,
    .read_request_valid, .read_request_address, .read_request_ready,
    .read_data_valid, .read_data, .read_data_last, .read_urgent,
    .slot_start, .current_slot,
    .read_budget, .lane_hold, .output_enable, .epoch, .resume_slot,
    .message_valid, .message_first, .message_header, .message_data,
    .message_last, .message_crc_ok, .message_ready,
    .ctl_trained (trained_dp), .ctl_crc_error (crc_error_dp),
    .frame_tick_gray,
    .beat_data, .beat_code,
    .underrun_event, .dropped_messages, .stored_messages
  );

  //============================================================================
  // Output link
  //============================================================================

  olink_tx olink_tx (
    .clk_dp, .rst_dp, .eclk_out, .gear_reset, .output_enable,
    .beat_data, .beat_code,
    .olink_data, .olink_clk, .olink_frame
  );

endmodule
