// Saturating fuse of one voxel delta into a voxel word.
module occ_bank_fuse (
  input  logic [127:0] base_word,
  input  logic [3:0]   voxel_select,   // one-hot z
  input  logic [31:0]  delta,
  output logic [127:0] fused_word
);

  logic [31:0] voxel;
  logic [31:0] voxel_fused;

  // VOXEL SELECT
  always_comb begin
    voxel = '0;
    for (int z = 0; z < 4; z++) begin
      voxel = voxel | (base_word[32*z +: 32] & {32{voxel_select[z]}});
    end
  end

  // CLASS ADDERS
  for (genvar c = 0; c < 8; c++) begin : g_class
    logic [3:0] old_value;
    logic [3:0] step;
    logic [3:0] sum;
    logic       overflow;

    assign old_value = voxel[4*c +: 4];
    assign step = delta[4*c +: 4];
    assign sum = old_value + step;

    // Overflow only when both operands share a sign that the sum lost.
    assign overflow = (old_value[3] ~^ step[3]) & (sum[3] ^ old_value[3]);
    assign voxel_fused[4*c +: 4] = overflow ? {old_value[3], {3{~old_value[3]}}} : sum;
  end

  // WORD MERGE
  for (genvar z = 0; z < 4; z++) begin : g_merge
    assign fused_word[32*z +: 32] = voxel_select[z] ? voxel_fused : base_word[32*z +: 32];
  end

endmodule
