// Management path to the slices

module hre_mgmt_path (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             cmd_valid,
  input  logic [1:0]       cmd_slice,
  input  logic             cmd_write,
  input  logic [11:0]      cmd_addr,
  input  logic [31:0]      cmd_wdata,
  output logic             rsp_valid,
  output logic             rsp_err,
  output logic [31:0]      rsp_rdata,

  output logic [3:0]       slice_req_valid,
  output logic [3:0]       slice_req_write,
  output logic [3:0][11:0] slice_req_addr,
  output logic [3:0][31:0] slice_req_wdata,
  input  logic [3:0]       slice_rsp_valid,
  input  logic [3:0]       slice_rsp_err,
  input  logic [3:0][31:0] slice_rsp_rdata
);

  localparam int REQUEST_WIDTH = 45;
  localparam int RESPONSE_WIDTH = 33;

  logic [3:0]                          request_valid;
  logic [REQUEST_WIDTH-1:0]            request_data;
  logic                                request_enable;
  logic                                request_clk;
  logic [3:0][RESPONSE_WIDTH-1:0]      near_response;
  logic [3:0]                          near_valid;
  logic [RESPONSE_WIDTH-1:0]           response_select;
  logic [RESPONSE_WIDTH-1:0]           response_data;
  logic                                response_enable;
  logic                                response_clk;

  // Register the request at the crossing end
  assign request_enable = cmd_valid | reset;

  hre_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_enable),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_data <= {cmd_write, cmd_addr, cmd_wdata};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        request_valid[p] <= cmd_valid & (cmd_slice == p[1:0]);
      end
    end
  end

  // Register request and response next to each slice
  for (genvar p = 0; p < 4; p++) begin : g_slice
    logic [REQUEST_WIDTH-1:0] far_request;
    logic                     far_enable;
    logic                     far_clk;
    logic                     near_enable;
    logic                     near_clk;

    assign far_enable = request_valid[p] | reset;

    hre_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (far_enable),
      .test_enable(scan_en),
      .gated_clk  (far_clk)
    );

    always_ff @(posedge far_clk) begin
      far_request <= request_data;
    end

    assign near_enable = slice_rsp_valid[p] | reset;

    hre_clock_gate u_response_gate (
      .clk        (clk),
      .enable     (near_enable),
      .test_enable(scan_en),
      .gated_clk  (near_clk)
    );

    logic [RESPONSE_WIDTH-1:0] response;

    always_ff @(posedge near_clk) begin
      response <= {slice_rsp_err[p], slice_rsp_rdata[p]};
    end

    assign near_response[p] = response;

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_req_valid[p] <= 1'b0;
        near_valid[p] <= 1'b0;
      end else begin
        slice_req_valid[p] <= request_valid[p];
        near_valid[p] <= slice_rsp_valid[p];
      end
    end

    assign slice_req_write[p] = far_request[44];
    assign slice_req_addr[p] = far_request[43:32];
    assign slice_req_wdata[p] = far_request[31:0];
  end

  // Merge the responses at the crossing end
  // Only one access is open, so at most one slice answers in a cycle.
  always_comb begin
    response_select = '0;
    for (int p = 0; p < 4; p++) begin
      if (near_valid[p]) begin
        response_select = response_select | near_response[p];
      end
    end
  end

  assign response_enable = (near_valid != 4'd0) | reset;

  hre_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_enable),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= near_valid != 4'd0;
    end
  end

  assign rsp_err = response_data[32];
  assign rsp_rdata = response_data[31:0];

endmodule
