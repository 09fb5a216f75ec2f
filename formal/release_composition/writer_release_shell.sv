// ============================================================================
// writer_release_shell.sv  Release writer outputs where its proof compares
// ============================================================================

module spectra_writer (
`include "writer_ports.svh"
);

    logic [2:0]   checked_write_pixel,   unchecked_write_pixel;
    logic [8:0]   checked_write_address, unchecked_write_address;
    logic [255:0] checked_write_data,    unchecked_write_data;
    logic [10:0]  checked_frame_tag,     unchecked_frame_tag;

    spectra_writer_box u_unit (
        .*,
        .write_pixel  (checked_write_pixel),
        .write_address(checked_write_address),
        .write_data   (checked_write_data),
        .frame_tag    (checked_frame_tag)
    );

    // The writer's proof compares the request fields only with write_valid
    // and the tag only with frame_done. Other cycles take a free value, so
    // the block must not read the fields then.
    assign write_pixel   = write_valid ? checked_write_pixel : unchecked_write_pixel;
    assign write_address = write_valid ? checked_write_address : unchecked_write_address;
    assign write_data    = write_valid ? checked_write_data : unchecked_write_data;
    assign frame_tag     = frame_done ? checked_frame_tag : unchecked_frame_tag;

endmodule
