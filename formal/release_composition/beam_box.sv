// ============================================================================
// beam_box.sv  CFAR beam pins as a black box
// ============================================================================

// The port list is the release beam's own, taken from its RTL by the
// Makefile. unchecked_* stand for the release beam's outputs in the cycles
// where its proof leaves them uncompared.
module cfar_beam_box (
`include "beam_ports.svh"
    ,
    output logic        unchecked_detect,
    output logic [18:0] unchecked_cut_magnitude
);
endmodule
