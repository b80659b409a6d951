// =============================================================================
// rxfe_address_map.sv : aperture index and step to bank, word, half
// =============================================================================

module rxfe_address_map (
  input  logic [4:0] aperture,
  input  logic [6:0] step,
  input  logic       set,
  output logic [3:0] bank,
  output logic [7:0] word,
  output logic       half
);

  logic [1:0] group;
  logic [2:0] skewed_bank;

  // each group of eight apertures is rotated by two banks, so the identity
  // map and its transpose spread one step over all eight banks
  assign group       = aperture[4:3];
  assign skewed_bank = aperture[2:0] + {group, 1'b0};

  assign bank = {set, skewed_bank};
  assign word = {group, step[6:1]};
  assign half = step[0];

endmodule
