// =============================================================================
// rxfe_pkg.sv : design-wide sizes and constants
// =============================================================================

package rxfe_pkg;

  // filter length of every partition, 8 to 16
  localparam int FILTER_TAPS = 12;

endpackage
