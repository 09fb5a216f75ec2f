// ============================================================================
// beam_release_shell.sv  Release beam outputs where its proof compares
// ============================================================================

module cfar_beam (
`include "beam_ports.svh"
);

    logic        checked_detect,        unchecked_detect;
    logic [18:0] checked_cut_magnitude, unchecked_cut_magnitude;

    cfar_beam_box u_unit (
        .*,
        .detect       (checked_detect),
        .cut_magnitude(checked_cut_magnitude)
    );

    // The beam's proof compares its outputs once a compare load has been
    // taken. Clearing the flag with the core reset asks more of the block.
    logic result_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_loaded <= 1'b0;
        end else if (compare_load) begin
            result_loaded <= 1'b1;
        end
    end

    assign detect        = result_loaded ? checked_detect : unchecked_detect;
    assign cut_magnitude = result_loaded ? checked_cut_magnitude : unchecked_cut_magnitude;

endmodule
