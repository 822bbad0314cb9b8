// Responder top level

module hre (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic [127:0] rx0_tdata,
  input  logic [15:0]  rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic         rx0_tuser,
  input  logic         rx0_tvalid,

  input  logic [127:0] rx1_tdata,
  input  logic [15:0]  rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic         rx1_tuser,
  input  logic         rx1_tvalid,

  input  logic [127:0] rx2_tdata,
  input  logic [15:0]  rx2_tkeep,
  input  logic         rx2_tlast,
  input  logic         rx2_tuser,
  input  logic         rx2_tvalid,

  input  logic [127:0] rx3_tdata,
  input  logic [15:0]  rx3_tkeep,
  input  logic         rx3_tlast,
  input  logic         rx3_tuser,
  input  logic         rx3_tvalid,

  output logic [127:0] tx0_tdata,
  output logic [15:0]  tx0_tkeep,
  output logic         tx0_tlast,
  output logic         tx0_tvalid,
  input  logic         tx0_tready,

  output logic [127:0] tx1_tdata,
  output logic [15:0]  tx1_tkeep,
  output logic         tx1_tlast,
  output logic         tx1_tvalid,
  input  logic         tx1_tready,

  output logic [127:0] tx2_tdata,
  output logic [15:0]  tx2_tkeep,
  output logic         tx2_tlast,
  output logic         tx2_tvalid,
  input  logic         tx2_tready,

  output logic [127:0] tx3_tdata,
  output logic [15:0]  tx3_tkeep,
  output logic         tx3_tlast,
  output logic         tx3_tvalid,
  input  logic         tx3_tready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [167:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [167:0] scan_out
);

  logic              core_reset;
  logic              reg_reset;
  logic [3:0][3:0]   rx_stage_reset;
  logic [3:0]        slice_reset_n;
  logic [3:0]        port_reset;
  logic              control_reset;
  logic              regs_reset;

  logic [3:0][127:0] rx_pin_tdata;
  logic [3:0][15:0]  rx_pin_tkeep;
  logic [3:0]        rx_pin_tlast;
  logic [3:0]        rx_pin_tuser;
  logic [3:0]        rx_pin_tvalid;
  logic [3:0][127:0] tx_pin_tdata;
  logic [3:0][15:0]  tx_pin_tkeep;
  logic [3:0]        tx_pin_tlast;
  logic [3:0]        tx_pin_tvalid;
  logic [3:0]        tx_pin_tready;

  logic [3:0][127:0] slice_rx_tdata;
  logic [3:0][15:0]  slice_rx_tkeep;
  logic [3:0]        slice_rx_tlast;
  logic [3:0]        slice_rx_tuser;
  logic [3:0]        slice_rx_tvalid;
  logic [3:0][127:0] slice_tx_tdata;
  logic [3:0][15:0]  slice_tx_tkeep;
  logic [3:0]        slice_tx_tlast;
  logic [3:0]        slice_tx_tvalid;
  logic [3:0]        slice_tx_tready;

  logic [3:0]        slice_req_valid;
  logic [3:0]        slice_req_write;
  logic [3:0][11:0]  slice_req_addr;
  logic [3:0][31:0]  slice_req_wdata;
  logic [3:0]        slice_rsp_valid;
  logic [3:0]        slice_rsp_err;
  logic [3:0][31:0]  slice_rsp_rdata;

  logic              request;
  logic              command_write;
  logic [15:0]       command_addr;
  logic [31:0]       command_wdata;
  logic              reg_flush;
  logic              core_reset_ack;
  logic              acknowledge;
  logic              result_err;
  logic [31:0]       result_rdata;
  logic              core_reset_flag;
  logic              reg_flush_ack;

  logic              mgmt_valid;
  logic [1:0]        mgmt_slice;
  logic              mgmt_write;
  logic [11:0]       mgmt_addr;
  logic [31:0]       mgmt_wdata;
  logic              mgmt_rsp_valid;
  logic              mgmt_rsp_err;
  logic [31:0]       mgmt_rsp_rdata;

  // Synchronize the resets
  hre_reset_sync #(.ASSERT_AT_PIN(1'b1)) u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_pin(rst_core_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  hre_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .reset_n_pin(rst_reg_n),
    .test_mode  (test_mode),
    .reset      (reg_reset)
  );

  // Distribute the core reset
  hre_reset_pipeline u_reset_pipeline (
    .clk          (clk_core),
    .reset         (core_reset),
    .rx_stage_reset(rx_stage_reset),
    .slice_reset_n (slice_reset_n),
    .port_reset    (port_reset),
    .control_reset (control_reset)
  );

  // Gather the stream pins by port
  assign rx_pin_tdata[0] = rx0_tdata;
  assign rx_pin_tkeep[0] = rx0_tkeep;
  assign rx_pin_tlast[0] = rx0_tlast;
  assign rx_pin_tuser[0] = rx0_tuser;
  assign rx_pin_tvalid[0] = rx0_tvalid;
  assign tx0_tdata = tx_pin_tdata[0];
  assign tx0_tkeep = tx_pin_tkeep[0];
  assign tx0_tlast = tx_pin_tlast[0];
  assign tx0_tvalid = tx_pin_tvalid[0];
  assign tx_pin_tready[0] = tx0_tready;

  assign rx_pin_tdata[1] = rx1_tdata;
  assign rx_pin_tkeep[1] = rx1_tkeep;
  assign rx_pin_tlast[1] = rx1_tlast;
  assign rx_pin_tuser[1] = rx1_tuser;
  assign rx_pin_tvalid[1] = rx1_tvalid;
  assign tx1_tdata = tx_pin_tdata[1];
  assign tx1_tkeep = tx_pin_tkeep[1];
  assign tx1_tlast = tx_pin_tlast[1];
  assign tx1_tvalid = tx_pin_tvalid[1];
  assign tx_pin_tready[1] = tx1_tready;

  assign rx_pin_tdata[2] = rx2_tdata;
  assign rx_pin_tkeep[2] = rx2_tkeep;
  assign rx_pin_tlast[2] = rx2_tlast;
  assign rx_pin_tuser[2] = rx2_tuser;
  assign rx_pin_tvalid[2] = rx2_tvalid;
  assign tx2_tdata = tx_pin_tdata[2];
  assign tx2_tkeep = tx_pin_tkeep[2];
  assign tx2_tlast = tx_pin_tlast[2];
  assign tx2_tvalid = tx_pin_tvalid[2];
  assign tx_pin_tready[2] = tx2_tready;

  assign rx_pin_tdata[3] = rx3_tdata;
  assign rx_pin_tkeep[3] = rx3_tkeep;
  assign rx_pin_tlast[3] = rx3_tlast;
  assign rx_pin_tuser[3] = rx3_tuser;
  assign rx_pin_tvalid[3] = rx3_tvalid;
  assign tx3_tdata = tx_pin_tdata[3];
  assign tx3_tkeep = tx_pin_tkeep[3];
  assign tx3_tlast = tx_pin_tlast[3];
  assign tx3_tvalid = tx_pin_tvalid[3];
  assign tx_pin_tready[3] = tx3_tready;


  // Carry the streams along the spine
  for (genvar p = 0; p < 4; p++) begin : g_port
    hre_rx_path u_rx (
      .clk         (clk_core),
      .stage_reset (rx_stage_reset[p]),
      .scan_en     (scan_en),
      .pin_tdata   (rx_pin_tdata[p]),
      .pin_tkeep   (rx_pin_tkeep[p]),
      .pin_tlast   (rx_pin_tlast[p]),
      .pin_tuser   (rx_pin_tuser[p]),
      .pin_tvalid  (rx_pin_tvalid[p]),
      .slice_tdata (slice_rx_tdata[p]),
      .slice_tkeep (slice_rx_tkeep[p]),
      .slice_tlast (slice_rx_tlast[p]),
      .slice_tuser (slice_rx_tuser[p]),
      .slice_tvalid(slice_rx_tvalid[p])
    );

    hre_tx_path u_tx (
      .clk         (clk_core),
      .reset       (port_reset[p]),
      .early_reset (core_reset),
      .scan_en     (scan_en),
      .slice_tdata (slice_tx_tdata[p]),
      .slice_tkeep (slice_tx_tkeep[p]),
      .slice_tlast (slice_tx_tlast[p]),
      .slice_tvalid(slice_tx_tvalid[p]),
      .slice_tready(slice_tx_tready[p]),
      .pin_tdata   (tx_pin_tdata[p]),
      .pin_tkeep   (tx_pin_tkeep[p]),
      .pin_tlast   (tx_pin_tlast[p]),
      .pin_tvalid  (tx_pin_tvalid[p]),
      .pin_tready  (tx_pin_tready[p])
    );
  end

  // Stop the register port's core side as soon as the reset is asserted
  // The pipeline's reset reaches it only some cycles after the pin falls, and a command run in those
  // cycles would be answered without an error. It leaves reset with the slices.
  assign regs_reset = control_reset | core_reset;

  // Cross the register port
  hre_reg_cdc u_reg_cdc (
    .clk            (clk_reg),
    .reset          (reg_reset),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .reg_flush      (reg_flush),
    .core_reset_ack (core_reset_ack),
    .acknowledge    (acknowledge),
    .result_err     (result_err),
    .result_rdata   (result_rdata),
    .core_reset_flag(core_reset_flag),
    .reg_flush_ack  (reg_flush_ack)
  );

  hre_core_regs u_core_regs (
    .clk            (clk_core),
    .reset          (regs_reset),
    .scan_en        (scan_en),
    .request        (request),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .reg_flush      (reg_flush),
    .core_reset_ack (core_reset_ack),
    .acknowledge    (acknowledge),
    .result_err     (result_err),
    .result_rdata   (result_rdata),
    .core_reset_flag(core_reset_flag),
    .reg_flush_ack  (reg_flush_ack),
    .mgmt_valid     (mgmt_valid),
    .mgmt_slice     (mgmt_slice),
    .mgmt_write     (mgmt_write),
    .mgmt_addr      (mgmt_addr),
    .mgmt_wdata     (mgmt_wdata),
    .mgmt_rsp_valid (mgmt_rsp_valid),
    .mgmt_rsp_err   (mgmt_rsp_err),
    .mgmt_rsp_rdata (mgmt_rsp_rdata)
  );

  // Carry management accesses to the slices
  hre_mgmt_path u_mgmt_path (
    .clk            (clk_core),
    .reset          (control_reset),
    .scan_en        (scan_en),
    .cmd_valid      (mgmt_valid),
    .cmd_slice      (mgmt_slice),
    .cmd_write      (mgmt_write),
    .cmd_addr       (mgmt_addr),
    .cmd_wdata      (mgmt_wdata),
    .rsp_valid      (mgmt_rsp_valid),
    .rsp_err        (mgmt_rsp_err),
    .rsp_rdata      (mgmt_rsp_rdata),
    .slice_req_valid(slice_req_valid),
    .slice_req_write(slice_req_write),
    .slice_req_addr (slice_req_addr),
    .slice_req_wdata(slice_req_wdata),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_err  (slice_rsp_err),
    .slice_rsp_rdata(slice_rsp_rdata)
  );

  // Place the slices
  hre_slice u_slice0 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n[0]),
    .rx_tdata       (slice_rx_tdata[0]),
    .rx_tkeep       (slice_rx_tkeep[0]),
    .rx_tlast       (slice_rx_tlast[0]),
    .rx_tuser       (slice_rx_tuser[0]),
    .rx_tvalid      (slice_rx_tvalid[0]),
    .tx_tdata       (slice_tx_tdata[0]),
    .tx_tkeep       (slice_tx_tkeep[0]),
    .tx_tlast       (slice_tx_tlast[0]),
    .tx_tvalid      (slice_tx_tvalid[0]),
    .tx_tready      (slice_tx_tready[0]),
    .mgmt_req_valid (slice_req_valid[0]),
    .mgmt_req_write (slice_req_write[0]),
    .mgmt_req_addr  (slice_req_addr[0]),
    .mgmt_req_wdata (slice_req_wdata[0]),
    .mgmt_rsp_valid (slice_rsp_valid[0]),
    .mgmt_rsp_err   (slice_rsp_err[0]),
    .mgmt_rsp_rdata (slice_rsp_rdata[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:0]),
    .scan_out       (scan_out[31:0])
  );

  hre_slice u_slice1 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n[1]),
    .rx_tdata       (slice_rx_tdata[1]),
    .rx_tkeep       (slice_rx_tkeep[1]),
    .rx_tlast       (slice_rx_tlast[1]),
    .rx_tuser       (slice_rx_tuser[1]),
    .rx_tvalid      (slice_rx_tvalid[1]),
    .tx_tdata       (slice_tx_tdata[1]),
    .tx_tkeep       (slice_tx_tkeep[1]),
    .tx_tlast       (slice_tx_tlast[1]),
    .tx_tvalid      (slice_tx_tvalid[1]),
    .tx_tready      (slice_tx_tready[1]),
    .mgmt_req_valid (slice_req_valid[1]),
    .mgmt_req_write (slice_req_write[1]),
    .mgmt_req_addr  (slice_req_addr[1]),
    .mgmt_req_wdata (slice_req_wdata[1]),
    .mgmt_rsp_valid (slice_rsp_valid[1]),
    .mgmt_rsp_err   (slice_rsp_err[1]),
    .mgmt_rsp_rdata (slice_rsp_rdata[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:32]),
    .scan_out       (scan_out[63:32])
  );

  hre_slice u_slice2 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n[2]),
    .rx_tdata       (slice_rx_tdata[2]),
    .rx_tkeep       (slice_rx_tkeep[2]),
    .rx_tlast       (slice_rx_tlast[2]),
    .rx_tuser       (slice_rx_tuser[2]),
    .rx_tvalid      (slice_rx_tvalid[2]),
    .tx_tdata       (slice_tx_tdata[2]),
    .tx_tkeep       (slice_tx_tkeep[2]),
    .tx_tlast       (slice_tx_tlast[2]),
    .tx_tvalid      (slice_tx_tvalid[2]),
    .tx_tready      (slice_tx_tready[2]),
    .mgmt_req_valid (slice_req_valid[2]),
    .mgmt_req_write (slice_req_write[2]),
    .mgmt_req_addr  (slice_req_addr[2]),
    .mgmt_req_wdata (slice_req_wdata[2]),
    .mgmt_rsp_valid (slice_rsp_valid[2]),
    .mgmt_rsp_err   (slice_rsp_err[2]),
    .mgmt_rsp_rdata (slice_rsp_rdata[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[95:64]),
    .scan_out       (scan_out[95:64])
  );

  hre_slice u_slice3 (
    .clk_core       (clk_core),
    .rst_core_n     (slice_reset_n[3]),
    .rx_tdata       (slice_rx_tdata[3]),
    .rx_tkeep       (slice_rx_tkeep[3]),
    .rx_tlast       (slice_rx_tlast[3]),
    .rx_tuser       (slice_rx_tuser[3]),
    .rx_tvalid      (slice_rx_tvalid[3]),
    .tx_tdata       (slice_tx_tdata[3]),
    .tx_tkeep       (slice_tx_tkeep[3]),
    .tx_tlast       (slice_tx_tlast[3]),
    .tx_tvalid      (slice_tx_tvalid[3]),
    .tx_tready      (slice_tx_tready[3]),
    .mgmt_req_valid (slice_req_valid[3]),
    .mgmt_req_write (slice_req_write[3]),
    .mgmt_req_addr  (slice_req_addr[3]),
    .mgmt_req_wdata (slice_req_wdata[3]),
    .mgmt_rsp_valid (slice_rsp_valid[3]),
    .mgmt_rsp_err   (slice_rsp_err[3]),
    .mgmt_rsp_rdata (slice_rsp_rdata[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[127:96]),
    .scan_out       (scan_out[127:96])
  );

  // Leave the top's own chains to the scan insertion
  assign scan_out[167:128] = '0;

endmodule
