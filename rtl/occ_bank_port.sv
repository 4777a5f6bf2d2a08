// Port select of one bank SRAM between readout, write-back, clear and update read.
module occ_bank_port (
  input  logic          readout,           // the four requests never meet
  input  logic          write_back,
  input  logic          clear_write,
  input  logic          update_read,
  input  logic [7:0]    readout_word,
  input  logic [7:0]    write_word,
  input  logic [7:0]    clear_word,
  input  logic [7:0]    update_word,
  input  logic [127:0]  fuse_word,
  input  logic [31:0]   prior,
  output logic          ce,
  output logic          we,
  output logic [7:0]    address,
  output logic [127:0]  write_data
);

  assign ce = readout | write_back | clear_write | update_read;
  assign we = write_back | clear_write;

  // The update address is the default, which keeps the issue decision off
  // the address pins and leaves it only on the chip enable.
  always_comb begin
    if (readout) begin
      address = readout_word;
    end else if (write_back) begin
      address = write_word;
    end else if (clear_write) begin
      address = clear_word;
    end else begin
      address = update_word;
    end
  end

  assign write_data = write_back ? fuse_word : {4{prior}};

endmodule
