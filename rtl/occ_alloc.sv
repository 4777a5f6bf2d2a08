// Update allocator and lane bus at the west end.
module occ_alloc (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           lane_pending,
  input  logic [3:0][2:0]      lane_bank,
  input  logic [3:0][44:0]     lane_entry,
  output logic [3:0]           lane_grant,

  input  logic                 command_valid,
  input  logic [45:0]          command_entry,
  output logic                 command_grant,

  input  logic [7:0]           credit_return,   // qcr_valid of each bank

  output logic [3:0][45:0]     bus_entry,
  output logic [7:0][1:0]      bus_valid,
  output logic [7:0][1:0]      bus_select_first,
  output logic [7:0][1:0]      bus_select_second
);

  localparam int CREDIT_BITS = $clog2(occ_pkg::QUEUE_DEPTH + 1);

  logic [7:0][CREDIT_BITS-1:0] credit;
  logic [7:0][CREDIT_BITS-1:0] credit_base;
  logic [7:0][CREDIT_BITS-1:0] credit_next;
  logic [7:0]                  credit_return_seen;
  logic [7:0]                  has_one;
  logic [7:0]                  has_two;
  logic [3:0][1:0]             rank;
  logic [7:0][3:0]             first_hit;
  logic [7:0][3:0]             second_hit;
  logic [7:0][1:0]             used;
  logic [7:0][1:0]             valid_next;
  logic [7:0][1:0]             first_next;
  logic [7:0][1:0]             second_next;
  logic                        bus_load;
  logic                        bus_clk;

  // LANE RANKS
  // A lane's rank counts the earlier pending lanes of the beat to its bank,
  // which keeps lane order per bank and caps each bank at two entries.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rank[lane] = 2'd0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (lane_pending[earlier] && lane_bank[earlier] == lane_bank[lane]) begin
          rank[lane] = rank[lane] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (rank[lane])
        2'd0: lane_grant[lane] = lane_pending[lane] & has_one[lane_bank[lane]];
        2'd1: lane_grant[lane] = lane_pending[lane] & has_two[lane_bank[lane]];
        default: lane_grant[lane] = 1'b0;
      endcase
    end
  end

  // A clear command goes to all eight queues at once, behind the last lane
  // of the beats ahead of its header.
  assign command_grant = command_valid & (lane_pending == 4'd0) & (&has_one);

  // BANK SLOTS
  for (genvar bank = 0; bank < 8; bank++) begin : g_slot
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign first_hit[bank][lane]  = lane_grant[lane] & (lane_bank[lane] == 3'(bank)) & (rank[lane] == 2'd0);
      assign second_hit[bank][lane] = lane_grant[lane] & (lane_bank[lane] == 3'(bank)) & (rank[lane] == 2'd1);
    end

    assign valid_next[bank]  = {|second_hit[bank], (|first_hit[bank]) | command_grant};
    assign first_next[bank]  = {first_hit[bank][2] | first_hit[bank][3], first_hit[bank][1] | first_hit[bank][3]};
    assign second_next[bank] = {second_hit[bank][2] | second_hit[bank][3], second_hit[bank][1] | second_hit[bank][3]};
    assign used[bank]        = 2'(valid_next[bank][0]) + 2'(valid_next[bank][1]);
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_seen <= 8'd0;
    end else begin
      credit_return_seen <= credit_return;
    end
  end

  // The returned credit is added first, and the grants only pick one of
  // three precomputed counts, because they arrive late in the cycle. The
  // flags for one and two free entries are registered with the count.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      credit_base[bank] = credit[bank] + CREDIT_BITS'(credit_return_seen[bank]);
      case (used[bank])
        2'd0: credit_next[bank] = credit_base[bank];
        2'd1: credit_next[bank] = credit_base[bank] - CREDIT_BITS'(1);
        default: credit_next[bank] = credit_base[bank] - CREDIT_BITS'(2);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        credit[bank]  <= CREDIT_BITS'(occ_pkg::QUEUE_DEPTH);
        has_one[bank] <= 1'b1;
        has_two[bank] <= 1'b1;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        credit[bank]  <= credit_next[bank];
        has_one[bank] <= credit_next[bank] != '0;
        has_two[bank] <= credit_next[bank] > CREDIT_BITS'(1);
      end
    end
  end

  // LANE BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid         <= '0;
      bus_select_first  <= '0;
      bus_select_second <= '0;
    end else begin
      bus_valid         <= valid_next;
      bus_select_first  <= first_next;
      bus_select_second <= second_next;
    end
  end

  assign bus_load = (|lane_grant) | command_grant;

  occ_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (bus_load),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (command_grant) begin
      bus_entry[0] <= command_entry;
    end else begin
      bus_entry[0] <= {1'b0, lane_entry[0]};
    end
    for (int lane = 1; lane < 4; lane++) begin
      bus_entry[lane] <= {1'b0, lane_entry[lane]};
    end
  end

endmodule
