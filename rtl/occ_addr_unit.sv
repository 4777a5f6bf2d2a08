// Toroidal address unit for update beats.
module occ_addr_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 head_valid,
  input  logic [255:0]         head_data,
  input  logic [3:0]           head_present,
  input  logic [3:0]           head_malformed,
  input  logic                 head_header,
  output logic                 head_pop,

  input  logic [29:0]          origin,          // {oy, ox}
  input  logic                 stream_open,     // no header being turned into clear commands
  input  logic                 header_take,     // the scheduler takes the header at the head

  output logic [3:0]           lane_pending,    // lanes of the held beat not yet granted
  output logic [3:0][2:0]      lane_bank,
  output logic [3:0][44:0]     lane_entry,      // queue entry without the kind bit
  input  logic [3:0]           lane_grant,

  output logic [2:0]           applied_count,
  output logic [2:0]           dropped_count,
  output logic [2:0]           malformed_count
);

  logic [3:0]       in_window;
  logic [3:0]       applied;
  logic [3:0]       dropped;
  logic [3:0][2:0]  bank_next;
  logic [3:0][44:0] entry_next;
  logic             held_done;
  logic             beat_take;
  logic             lane_clk;

  // WINDOW CHECK AND MAPPING
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [14:0] x;
    logic [14:0] y;
    logic        x_in_window;
    logic        y_in_window;

    assign x = head_data[64*lane +: 15];
    assign y = head_data[64*lane + 15 +: 15];

    occ_window_match u_x_match (
      .coord     (x),
      .origin    (origin[14:0]),
      .in_window (x_in_window)
    );

    occ_window_match u_y_match (
      .coord     (y),
      .origin    (origin[29:15]),
      .in_window (y_in_window)
    );

    assign in_window[lane]  = x_in_window & y_in_window;
    assign bank_next[lane]  = x[2:0] ^ y[2:0];
    assign entry_next[lane] = {x[5:3] ^ y[5:3], x[6], y[6:0], head_data[64*lane + 30 +: 2], head_data[64*lane + 32 +: 32]};
  end

  assign applied = head_present & in_window;
  assign dropped = head_present & ~in_window;

  // BEAT HAND-OVER
  // A beat moves into the lane registers once every lane of the one held
  // there is granted, and never while a header is turned into clear
  // commands, so lanes behind a header see the new origin.
  assign held_done = (lane_pending & ~lane_grant) == 4'd0;
  assign beat_take = head_valid & ~head_header & stream_open & held_done;
  assign head_pop  = beat_take | header_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pending <= 4'd0;
    end else if (beat_take) begin
      lane_pending <= applied;
    end else begin
      lane_pending <= lane_pending & ~lane_grant;
    end
  end

  occ_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (beat_take),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_bank  <= bank_next;
    lane_entry <= entry_next;
  end

  // LANE COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_count   <= 3'd0;
      dropped_count   <= 3'd0;
      malformed_count <= 3'd0;
    end else if (beat_take) begin
      applied_count   <= 3'(applied[0]) + 3'(applied[1]) + 3'(applied[2]) + 3'(applied[3]);
      dropped_count   <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
      malformed_count <= 3'(head_malformed[0]) + 3'(head_malformed[1]) + 3'(head_malformed[2]) + 3'(head_malformed[3]);
    end else begin
      applied_count   <= 3'd0;
      dropped_count   <= 3'd0;
      malformed_count <= 3'd0;
    end
  end

endmodule
