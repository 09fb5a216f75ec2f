// ============================================================================
// writer_box.sv  Spectra writer pins as a black box
// ============================================================================

// The port list is the writer's own, taken from its RTL by the Makefile.
// unchecked_* stand for the release writer's request and tag fields in the
// cycles where its proof leaves them uncompared.
module spectra_writer_box (
`include "writer_ports.svh"
    ,
    output logic [2:0]   unchecked_write_pixel,
    output logic [8:0]   unchecked_write_address,
    output logic [255:0] unchecked_write_data,
    output logic [10:0]  unchecked_frame_tag
);
endmodule
