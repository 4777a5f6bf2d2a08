// Slab-recycle scheduler for scroll headers.
module occ_recycle_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_header,
  input  logic [29:0] head_origin,       // lane 0 of the header, {y, x}
  input  logic [31:0] head_prior,        // PRIOR at the header's transfer
  output logic        header_take,
  output logic        stream_open,

  input  logic        done_epoch,        // epoch of the last header finished at the east end
  output logic [29:0] origin,
  output logic        recycle_pending,

  output logic        command_valid,
  output logic [45:0] command_entry,     // low bits of the other coordinate left 0
  input  logic        command_grant,

  output logic        header_valid,      // one pulse per header, to the east end
  output logic [29:0] header_origin,
  output logic [6:0]  header_x_start,
  output logic [7:0]  header_x_count,
  output logic [6:0]  header_y_start,
  output logic [7:0]  header_y_count,
  output logic [31:0] header_prior,
  output logic        header_epoch
);

  typedef enum logic [1:0] {
    IDLE,
    MEASURE,
    ISSUE
  } state_t;

  state_t      state;
  logic        epoch;
  logic        done_epoch_seen;
  logic [14:0] step_x;
  logic [14:0] step_y;
  logic [6:0]  old_x;
  logic [6:0]  old_y;
  logic [31:0] header_prior_next;
  logic [7:0]  count_x;
  logic [7:0]  count_y;
  logic [6:0]  start_x;
  logic [6:0]  start_y;
  logic [7:0]  left_x;
  logic [7:0]  left_y;
  logic        active_x;
  logic        active_y;
  logic [6:0]  index_x;
  logic [6:0]  index_y;
  logic        axis;
  logic        take_clk;
  logic        header_clk;

  // HEADER ACCEPTANCE
  // A header waits until the east end has switched to the previous origin
  // and every clear of the previous recycle is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_epoch_seen <= 1'b0;
    end else begin
      done_epoch_seen <= done_epoch;
    end
  end

  assign recycle_pending = epoch ^ done_epoch_seen;
  assign stream_open     = state == IDLE;
  assign header_take     = head_valid & head_header & stream_open & ~recycle_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin <= 30'd0;
      epoch  <= 1'b0;
    end else if (header_take) begin
      origin <= head_origin;
      epoch  <= ~epoch;
    end
  end

  occ_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (header_take),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    step_x            <= head_origin[14:0] - origin[14:0];
    step_y            <= head_origin[29:15] - origin[29:15];
    old_x             <= origin[6:0];
    old_y             <= origin[21:15];
    header_prior_next <= head_prior;
  end

  // SLAB RANGES
  occ_recycle_range u_range_x (
    .step        (step_x),
    .old_index   (old_x),
    .new_index   (origin[6:0]),
    .start_index (start_x),
    .count       (count_x)
  );

  occ_recycle_range u_range_y (
    .step        (step_y),
    .old_index   (old_y),
    .new_index   (origin[21:15]),
    .start_index (start_y),
    .count       (count_y)
  );

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (header_take) begin
            state <= MEASURE;
          end
        end
        MEASURE: begin
          state <= ISSUE;
        end
        default: begin
          if (!command_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CLEAR COMMANDS
  // x-slabs go first, then y-slabs, the order in which the east end retires
  // them. Whether slabs remain on an axis is kept in its own register, so a
  // grant never waits for a count comparison.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_x   <= 8'd0;
      left_y   <= 8'd0;
      active_x <= 1'b0;
      active_y <= 1'b0;
    end else if (state == MEASURE) begin
      left_x   <= count_x;
      left_y   <= count_y;
      active_x <= count_x != 8'd0;
      active_y <= count_y != 8'd0;
    end else if (command_grant && !axis) begin
      left_x   <= left_x - 8'd1;
      active_x <= left_x != 8'd1;
    end else if (command_grant) begin
      left_y   <= left_y - 8'd1;
      active_y <= left_y != 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEASURE) begin
      index_x <= start_x;
      index_y <= start_y;
    end else if (command_grant && !axis) begin
      index_x <= index_x + 7'd1;
    end else if (command_grant) begin
      index_y <= index_y + 7'd1;
    end
  end

  assign axis          = ~active_x;
  assign command_valid = (state == ISSUE) & (active_x | active_y);
  assign command_entry = {1'b1, axis, axis ? index_y : index_x, 3'b000, epoch, 1'b0, header_prior};

  // HEADER TO THE EAST END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= state == MEASURE;
    end
  end

  occ_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (state == MEASURE),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_origin  <= origin;
    header_x_start <= start_x;
    header_x_count <= count_x;
    header_y_start <= start_y;
    header_y_count <= count_y;
    header_prior   <= header_prior_next;
    header_epoch   <= epoch;
  end

endmodule
