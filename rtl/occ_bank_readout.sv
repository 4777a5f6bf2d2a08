// Readout path of the bank from the request register to the response register.
module occ_bank_readout (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  request_valid,
  input  logic [10:0]           request_address,   // {SRAM, word}
  input  logic                  request_lane,

  input  logic [7:0][127:0]     read_data,
  output logic [7:0]            readout_now,       // SRAM read at the coming edge
  output logic [7:0]            readout_word,

  output logic                  rsp_valid,
  output logic                  rsp_lane,
  output logic [127:0]          rsp_data
);

  // RESERVATION PIPELINE
  // Three stages behind the request register put the SRAM read four edges
  // after the request, which is how far ahead update issue looks.
  logic [1:0]       stage_valid;
  logic [2:0][10:0] stage_address;
  logic [2:0]       stage_lane;
  logic             read_lane;
  logic [7:0]       read_select;
  logic [7:0]       stage_select;

  always_comb begin
    stage_select = '0;
    stage_select[stage_address[1][10:8]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      readout_now <= '0;
      read_select <= '0;
    end else begin
      stage_valid <= {stage_valid[0], request_valid};
      readout_now <= stage_select & {8{stage_valid[1]}};
      read_select <= readout_now;
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= {stage_address[1:0], request_address};
    stage_lane <= {stage_lane[1:0], request_lane};
    read_lane <= stage_lane[2];
  end

  assign readout_word = stage_address[2][7:0];

  // RESPONSE REGISTER
  // The response word is zero when not valid, because it drives an OR bus.
  logic [127:0] read_mux;
  logic         response_clk;

  always_comb begin
    read_mux = '0;
    for (int s = 0; s < 8; s++) begin
      read_mux = read_mux | (read_data[s] & {128{read_select[s]}});
    end
  end

  occ_clock_gate u_response_gate (
    .clk       (clk),
    .enable    ((|read_select) | rsp_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= read_mux;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_lane <= 1'b0;
    end else begin
      rsp_valid <= |read_select;
      rsp_lane <= read_lane & (|read_select);
    end
  end

endmodule
