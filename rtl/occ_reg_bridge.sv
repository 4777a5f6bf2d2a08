// Register-port side on reg_clk.
module occ_reg_bridge (
  input  logic        reg_clk,
  input  logic        rst_early_n,
  input  logic        rst_late_n,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request,          // level, synchronized by the core
  output logic        held_we,
  output logic [5:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic capture;
  logic capture_clk;
  logic ack_seen;
  logic rdata_load;
  logic rdata_clk;

  // REQUEST CAPTURE
  // Address, data and direction are taken at the edge where the request is
  // registered and stay put until the next request, so the core reads them
  // as held data once it has seen the request.
  assign capture = reg_req & ~request;

  // The late stage still runs at the first edge after reg_rst_n falls, and
  // the host may hold reg_req until that edge. The early stage is already
  // low then, so the request is dropped there and no new one is taken.
  always_ff @(posedge reg_clk) begin
    if (!rst_late_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req & rst_early_n;
    end
  end

  occ_clock_gate u_capture_gate (
    .clk       (reg_clk),
    .enable    (capture),
    .rst_n     (rst_late_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE
  // The synchronizer needs no reset: the acknowledge register behind it is
  // held at 0 through a reset, and the core drops its acknowledge long before
  // the shortest reset ends.
  occ_sync_bit u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!rst_early_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_seen;
    end
  end

  // Read data is taken once, at the edge where the acknowledge rises, and
  // the core holds it stable until it sees the request low.
  assign rdata_load = ack_seen & ~reg_ack;

  occ_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (rdata_load),
    .rst_n     (rst_early_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_early_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
