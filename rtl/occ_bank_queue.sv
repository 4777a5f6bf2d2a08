// Update queue of the bank with two write ports and a registered head entry.
module occ_bank_queue #(
  parameter int QUEUE_DEPTH = occ_pkg::QUEUE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [1:0]                            push,         // push[1] only with push[0]
  input  logic [1:0][occ_pkg::ENTRY_BITS-1:0]   push_entry,   // entry 0 is older
  input  logic                                  take,         // head entry leaves at this edge
  output logic                                  head_valid,
  output logic [occ_pkg::ENTRY_BITS-1:0]        head_entry,
  output logic                                  pop           // an entry moves into the head register
);

  localparam int ENTRY_BITS = occ_pkg::ENTRY_BITS;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0] write_pointer;                    // one-hot
  logic [QUEUE_DEPTH-1:0] read_pointer;                     // one-hot
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  count_next;
  logic [ENTRY_BITS-1:0]  read_term [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]  read_entry;
  logic                   head_clk;

  // STORAGE
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    localparam int PREVIOUS = (k + QUEUE_DEPTH - 1) % QUEUE_DEPTH;

    logic                  first;
    logic                  second;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] storage;

    assign first = push[0] & write_pointer[k];
    assign second = push[1] & write_pointer[PREVIOUS];

    occ_clock_gate u_gate (
      .clk       (clk),
      .enable    (first | second),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage <= first ? push_entry[0] : push_entry[1];
    end

    assign read_term[k] = storage & {ENTRY_BITS{read_pointer[k]}};
  end

  // POINTERS AND COUNT
  assign pop = (~head_valid | take) & (count != '0);

  always_comb begin
    count_next = count;
    count_next = count_next + COUNT_BITS'(push[0]);
    count_next = count_next + COUNT_BITS'(push[1]);
    count_next = count_next - COUNT_BITS'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= QUEUE_DEPTH'(1);
      read_pointer <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (push[1]) begin
        write_pointer <= {write_pointer[QUEUE_DEPTH-3:0], write_pointer[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      end else if (push[0]) begin
        write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // HEAD REGISTER
  always_comb begin
    read_entry = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      read_entry = read_entry | read_term[k];
    end
  end

  occ_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pop),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= read_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop | (head_valid & ~take);
    end
  end

endmodule
