// Core side of the register port with PRIOR and the counters.
module occ_reg_file (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_late_n,
  input  logic        scan_en,

  input  logic        request,          // from reg_clk, not yet synchronized
  input  logic        held_we,
  input  logic [5:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  output logic [31:0] prior,
  input  logic [29:0] origin,
  input  logic        init_busy,
  input  logic        recycle_pending,

  input  logic [2:0]  applied_count,
  input  logic [2:0]  dropped_count,
  input  logic [2:0]  malformed_count,
  input  logic        slab_issued,
  input  logic        read_taken
);

  localparam logic [31:0] BLOCK_ID = 32'h494C_4D01;

  logic        request_seen;
  logic        access;
  logic        prior_write;
  logic        prior_clk;
  logic        rdata_rst_n;
  logic        rdata_clk;
  logic [31:0] read_value;
  logic [31:0] upd_count;
  logic [31:0] drop_count;
  logic [31:0] malformed_total;
  logic [31:0] slab_count;
  logic [31:0] read_count;
  logic        slab_seen;

  // REQUEST SYNCHRONIZER
  // Left out of the core reset, so that an access acknowledged before a core
  // reset keeps its acknowledge and data until the host lowers the request.
  occ_sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  // ACCESS
  // No access is made and no acknowledge raised while either stage of the
  // core reset is asserted, so a request waiting through a reset is served
  // after it.
  assign access = request_seen & ~core_ack & rst_early_n & rst_late_n;

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end
  end

  // READ DATA
  always_comb begin
    case (held_addr)
      6'd0: read_value = BLOCK_ID;
      6'd1: read_value = prior;
      6'd2: read_value = {2'b00, origin};
      6'd3: read_value = {30'd0, recycle_pending, init_busy};
      6'd4: read_value = upd_count;
      6'd5: read_value = drop_count;
      6'd6: read_value = malformed_total;
      6'd7: read_value = slab_count;
      6'd8: read_value = read_count;
      default: read_value = 32'd0;
    endcase
  end

  // The read data register is cleared by the core reset only while no
  // request is seen, like the acknowledge.
  assign rdata_rst_n = rst_late_n | request_seen;

  occ_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (access),
    .rst_n     (rdata_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rdata_rst_n) begin
      core_rdata <= 32'd0;
    end else begin
      core_rdata <= read_value;
    end
  end

  // PRIOR
  assign prior_write = access & held_we & (held_addr == 6'd1);

  occ_clock_gate u_prior_gate (
    .clk       (clk),
    .enable    (prior_write),
    .rst_n     (rst_late_n),
    .scan_en   (scan_en),
    .gated_clk (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    if (!rst_late_n) begin
      prior <= 32'd0;
    end else begin
      prior <= held_wdata;
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_late_n) begin
      slab_seen <= 1'b0;
    end else begin
      slab_seen <= slab_issued;
    end
  end

  occ_event_counter u_upd_count (
    .clk       (clk),
    .rst_n     (rst_late_n),
    .increment (applied_count),
    .value     (upd_count)
  );

  occ_event_counter u_drop_count (
    .clk       (clk),
    .rst_n     (rst_late_n),
    .increment (dropped_count),
    .value     (drop_count)
  );

  occ_event_counter u_malformed_count (
    .clk       (clk),
    .rst_n     (rst_late_n),
    .increment (malformed_count),
    .value     (malformed_total)
  );

  occ_event_counter u_slab_count (
    .clk       (clk),
    .rst_n     (rst_late_n),
    .increment ({2'b00, slab_seen}),
    .value     (slab_count)
  );

  occ_event_counter u_read_count (
    .clk       (clk),
    .rst_n     (rst_late_n),
    .increment ({2'b00, read_taken}),
    .value     (read_count)
  );

endmodule
