// ============================================================================
// writer_start_shell.sv  Start's writer outputs taken whole
// ============================================================================

module spectra_writer (
`include "writer_ports.svh"
);

    spectra_writer_box u_unit (
        .*,
        .unchecked_write_pixel  (),
        .unchecked_write_address(),
        .unchecked_write_data   (),
        .unchecked_frame_tag    ()
    );

endmodule
