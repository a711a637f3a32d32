// ============================================================================
// tap_queue.sv: tap queue invariants of the tap scheduler
// ============================================================================

module tap_queue_invariants #(
    parameter int TAP_BINS    = 3,
    parameter int QUEUE_DEPTH = 3
) (
    input logic                   clk,
    input logic                   rst_n,
    input logic                   scan_en,
    input logic                   pop_now,
    input logic                   tap_head_valid,
    input logic                   tap_head_filling,
    input logic                   restart,
    input logic                   start_flush,
    input logic                   clear_late,
    input logic                   fetch_issue,
    input logic                   fill,
    input logic [1:0]             tail_entry,
    input logic [1:0]             fill_entry,
    input logic [1:0]             head_entry,
    input logic [1:0]             head_copy,
    input logic [QUEUE_DEPTH-1:0] entry_alloc,
    input logic [QUEUE_DEPTH-1:0] entry_ready,
    input logic [QUEUE_DEPTH-1:0] forward,
    input logic [QUEUE_DEPTH-1:0] source_forward,
    input logic [TAP_BINS-1:0]    wb_mask,
    input logic [TAP_BINS-1:0]    source_mask [QUEUE_DEPTH],
    input logic [TAP_BINS-1:0]    entry_forward [QUEUE_DEPTH]
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Environment
    //
    // The sequencer pops a tap word only with a bin that it admits, and it
    // admits the bin only while the head entry is valid or being filled.
    always_comb begin
        assume (scan_en == 1'b0);
        if (!started) begin
            assume (!rst_n);
        end
        assume (!pop_now || tap_head_valid || tap_head_filling);
    end

    // Shadow flags of entries 1 and 2
    //
    // They follow the forwarded-lane flags of the RTL, except that a flush
    // loads them with free values where the RTL clears them. Entry 0 is left
    // out, because a flush allocates it.
    logic [TAP_BINS-1:0] flush_value [QUEUE_DEPTH];
    logic [TAP_BINS-1:0] shadow      [QUEUE_DEPTH];

    for (genvar j = 1; j < QUEUE_DEPTH; j++) begin : gen_shadow
        always_ff @(posedge clk) begin
            if (!rst_n || restart) begin
                shadow[j] <= '0;
            end else if (start_flush) begin
                shadow[j] <= flush_value[j];
            end else begin
                if (forward[j]) begin
                    shadow[j] <= shadow[j] | wb_mask;
                end
                if (source_forward[j]) begin
                    shadow[j] <= shadow[j] | source_mask[j];
                end
                if (fetch_issue && tail_entry == 2'(j)) begin
                    shadow[j] <= '0;
                end
                if (clear_late) begin
                    shadow[j] <= '0;
                end
            end
        end
    end

    // Properties
    always_comb begin
        if (rst_n) begin
            fill_allocated : assert (!fill || entry_alloc[fill_entry]);
            ready_allocated : assert ((entry_ready & ~entry_alloc) == '0);
            head_copy_equal : assert (head_copy == head_entry);
            flags_entry_1 : assert (shadow[1] == entry_forward[1] || !entry_alloc[1]);
            flags_entry_2 : assert (shadow[2] == entry_forward[2] || !entry_alloc[2]);
        end
    end

endmodule

bind marapi_tap_scheduler tap_queue_invariants #(
    .TAP_BINS    (TAP_BINS),
    .QUEUE_DEPTH (QUEUE_DEPTH)
) u_tap_queue_invariants (.*);
