// ============================================================================
// beam_start_shell.sv  Start's beam outputs taken whole
// ============================================================================

// The start's beam has no rst_n. The shell takes the release's port list,
// so that the box pin is compared with the core reset that the start's
// top connects to it.
module cfar_beam (
`include "beam_ports.svh"
);

    cfar_beam_box u_unit (
        .*,
        .unchecked_detect       (),
        .unchecked_cut_magnitude()
    );

endmodule
