// ============================================================================
// flinders_pkg.sv  -  sizes shared by the engine's units
// ============================================================================

package flinders_pkg;

  // Sizes by lane count
  function automatic int contexts(input int lanes);
    return (lanes == 3) ? 16 : 10;
  endfunction

  function automatic int slots(input int lanes);
    return (lanes == 3) ? 16 : 24;
  endfunction

  // Fixed sizes
  localparam int ELEMENTS     = 12;
  localparam int LAGS         = 48;
  localparam int CONFIGS      = 4;
  localparam int MATRIX_BEATS = 312;

endpackage
