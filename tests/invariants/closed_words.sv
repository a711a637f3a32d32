// ============================================================================
// closed_words.sv: a closed history slot has all its words written
// ============================================================================

module closed_words_invariants #(
    parameter int SLOTS     = 4,
    parameter int SLOT_BITS = 2
) (
    input logic                   clk,
    input logic                   rst_n,
    input logic                   scan_en,
    input logic [10:0]            ctrl_nbins,
    input logic                   hist_write_req,
    input logic                   hist_write_grant,
    input logic                   framed,
    input logic                   filling,
    input logic [SLOT_BITS-1:0]   current_slot,
    input logic [SLOT_BITS-1:0]   next_slot,
    input logic [3:0]             lane,
    input logic [10:0]            bin_count,
    input logic [10:0]            last_bin,
    input logic                   pending_valid,
    input logic [SLOT_BITS-1:0]   pending_slot,
    input logic [SLOTS-1:0]       ended,
    input logic [SLOTS-1:0]       slot_valid,
    input logic [SLOTS-1:0]       slot_closed,
    input logic [SLOTS*11-1:0]    slot_length,
    input logic [SLOTS*8-1:0]     slot_words
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Environment
    //
    // The reader grants a write only while it is requested, and NBINS is
    // clamped to 24 to 1920 where the register port stores it.
    always_comb begin
        assume (scan_en == 1'b0);
        if (!started) begin
            assume (!rst_n);
        end
        assume (!hist_write_grant || hist_write_req);
        assume (ctrl_nbins >= 11'd24 && ctrl_nbins <= 11'd1920);
    end

    // Words counted per slot, the pending word included
    function automatic logic [SLOT_BITS-1:0] following(input logic [SLOT_BITS-1:0] slot);
        following = (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + SLOT_BITS'(1);
    endfunction

    logic [12:0] words     [SLOTS];
    logic [12:0] length    [SLOTS];
    logic        covered;
    logic        bounded;
    logic        closed_ended;

    always_comb begin
        covered      = 1'b1;
        bounded      = 1'b1;
        closed_ended = 1'b1;
        for (int s = 0; s < SLOTS; s++) begin
            words[s]  = 13'(slot_words[8*s +: 8]) + 13'(pending_valid && pending_slot == SLOT_BITS'(s));
            length[s] = 13'(slot_length[11*s +: 11]);
            if (slot_valid[s] && slot_closed[s] && 13'(slot_words[8*s +: 8]) * 13'd12 < length[s]) begin
                covered = 1'b0;
            end
            if (words[s] * 13'd12 > length[s] + 13'd11 || length[s] > 13'd1920
                || (ended[s] && words[s] * 13'd12 < length[s])) begin
                bounded = 1'b0;
            end
            if (slot_closed[s] && !(ended[s] && !(pending_valid && pending_slot == SLOT_BITS'(s)))) begin
                closed_ended = 1'b0;
            end
        end
    end

    // Property and the invariants that make it inductive
    always_comb begin
        if (rst_n) begin
            closed_slot_written : assert (covered);
            slot_counts : assert (bounded);
            closed_after_write : assert (closed_ended);
            unframed_idle : assert (framed || (!filling && !pending_valid && ended == '0 && slot_closed == '0));
            slot_order : assert (!framed || next_slot == following(current_slot));
            filling_count : assert (!filling || (lane <= 4'd11 && bin_count != 11'd0
                                                 && 13'(bin_count) == words[current_slot] * 13'd12 + 13'(lane)));
            filling_length : assert (!filling || (!ended[current_slot] && bin_count <= last_bin && last_bin < 11'd1920
                                                  && 13'(last_bin) + 13'd1 == length[current_slot]));
            idle_ended : assert (!framed || filling || ended[current_slot]);
            pending_previous : assert (!pending_valid || pending_slot == current_slot
                                       || (filling && ended[pending_slot] && bin_count == 11'(lane)
                                           && current_slot == following(pending_slot)));
        end
    end

endmodule

bind marapi_hist_writer closed_words_invariants #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
) u_closed_words_invariants (.*);
