// Sizes and entry formats shared by the top level and the bank partition.
package occ_pkg;

  // QUEUE SIZING
  localparam int QUEUE_DEPTH = 16;                // accepted range 8 to 24

  // VOLUME
  localparam int BANKS = 8;
  localparam int SRAMS = 8;                       // per bank
  localparam int WORDS = 256;                     // per SRAM
  localparam int WORD_BITS = 128;                 // four voxels of 32 bits
  localparam int VOXEL_BITS = 32;                 // eight classes of 4 bits
  localparam int COORD_BITS = 15;

  // QUEUE ENTRY
  localparam int ENTRY_BITS = 46;
  localparam int ENTRY_KIND = 45;                 // 0 update, 1 clear command

  // READ REQUEST INTO A BANK
  localparam int RDQ_ADDR_BITS = 11;              // {SRAM, word}

endpackage
