// ============================================================================
// fetch_position.sv: history fetch position in bins and words
// ============================================================================

module fetch_position_invariants (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic [10:0] sym_nbins,
    input logic [10:2] fetch_bin_high,
    input logic [7:0]  fetch_word
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Environment
    //
    // NBINS is clamped to 24 to 1920 where the register port stores it.
    always_comb begin
        assume (scan_en == 1'b0);
        if (!started) begin
            assume (!rst_n);
        end
        assume (sym_nbins >= 11'd24 && sym_nbins <= 11'd1920);
    end

    // Properties
    always_comb begin
        if (rst_n) begin
            bin_is_twelve_words : assert (10'(fetch_bin_high) == 10'(fetch_word) * 10'd3);
        end
    end

endmodule

bind marapi_hist_reader fetch_position_invariants u_fetch_position_invariants (.*);
