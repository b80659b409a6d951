// =============================================================================
// rxfe_pkg.sv : design-wide sizes and constants
// =============================================================================

package rxfe_pkg;

  // filter length of every partition, 8 to 16
  localparam int FILTER_TAPS = 12;

  // adc_data to res_data cycles
  localparam int RESULT_LATENCY = 15;

endpackage
