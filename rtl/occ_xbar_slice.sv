// Crossbar slice that feeds one bank queue.
module occ_xbar_slice #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic [3:0][45:0] bus_entry,
  input  logic [1:0]       bus_valid,
  input  logic [1:0]       bus_select_first,
  input  logic [1:0]       bus_select_second,
  output logic [1:0]       qin_valid,
  output logic [91:0]      qin_data
);

  logic [1:0][45:0] picked;
  logic [1:0][45:0] entry;

  assign picked[0] = bus_entry[bus_select_first];
  assign picked[1] = bus_entry[bus_select_second];

  // A clear command carries the slab index, and each bank fills in the low
  // bits of the other coordinate that it holds for that slab.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_comb begin
      entry[slot] = picked[slot];
      if (picked[slot][occ_pkg::ENTRY_KIND]) begin
        entry[slot][36:34] = picked[slot][39:37] ^ BANK;
      end
    end
  end

  assign qin_valid = bus_valid;
  assign qin_data  = {entry[1], entry[0]};

endmodule
