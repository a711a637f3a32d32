// ============================================================================
// symbol_order.sv: transmit symbols are taken ahead of their receive symbols
// ============================================================================

module symbol_order_invariants (
    input logic clk_core,
    input logic rst_core_n,
    input logic scan_en
);

    logic started = 1'b0;

    always_ff @(posedge clk_core) begin
        started <= 1'b1;
    end

    // Environment
    //
    // NBINS is clamped to 24 to 1920 where the register port stores it, and
    // the core's copy resets to 1920.
    always_comb begin
        assume (scan_en == 1'b0);
        if (!started) begin
            assume (!rst_core_n);
        end
        assume (u_reg_port.ctrl_nbins >= 11'd24 && u_reg_port.ctrl_nbins <= 11'd1920);
    end

    function automatic logic [7:0] following(input logic [7:0] symbol);
        following = (symbol == 8'd59) ? 8'd0 : symbol + 8'd1;
    endfunction

    function automatic logic [7:0] preceding(input logic [7:0] symbol);
        preceding = (symbol == 8'd0) ? 8'd59 : symbol - 8'd1;
    endfunction

    // Sequencer and writer
    logic       rst_n;
    logic [7:0] rx;
    logic       rx_valid;
    logic [7:0] rx_next;
    logic [7:0] tx_next;

    assign rst_n    = u_bin_sequencer.rst_n;
    assign rx       = u_bin_sequencer.rx_symbol;
    assign rx_valid = u_bin_sequencer.rx_symbol_valid;
    assign rx_next  = u_bin_sequencer.next_symbol;
    assign tx_next  = u_hist_writer.next_symbol;

    // History reader
    logic [1:0] alloc;
    logic [1:0] full;
    logic       head;
    logic       last;
    logic       tag       [2];
    logic [7:0] word      [2];
    logic [7:0] fetch_sym;
    logic [7:0] fetch_word;

    assign alloc      = u_hist_reader.entry_alloc;
    assign full       = u_hist_reader.entry_full;
    assign head       = u_hist_reader.head;
    assign last       = (alloc == 2'b11) ? !head : head;
    assign tag        = u_hist_reader.entry_tag;
    assign word       = u_hist_reader.entry_word;
    assign fetch_sym  = u_hist_reader.fetch_sym;
    assign fetch_word = u_hist_reader.fetch_word;

    // Symbol of each queue entry, from the fetch position
    logic [7:0] last_symbol;
    logic [7:0] head_symbol;
    logic       entries_live;
    logic       entries_taken;

    always_comb begin
        last_symbol = (fetch_word == 8'd0 && tag[last] != fetch_sym[0]) ? preceding(fetch_sym) : fetch_sym;
        head_symbol = (tag[head] == tag[last]) ? last_symbol : preceding(last_symbol);
        entries_live = !(alloc[last] && !(last_symbol == rx_next || (rx_valid && last_symbol == rx)))
                    && !(alloc[head] && !(head_symbol == rx_next || (rx_valid && head_symbol == rx)));
        entries_taken = 1'b1;
        for (int e = 0; e < 2; e++) begin
            if (alloc[e] && tag[e] == rx_next[0] && tx_next != following(rx_next)) begin
                entries_taken = 1'b0;
            end
        end
    end

    // Property and the invariants that make it inductive
    always_comb begin
        if (rst_n) begin
            transmit_ahead : assert (!rx_valid || tx_next != rx);
            transmit_window : assert (tx_next == rx_next || tx_next == following(rx_next));
            symbol_range : assert (rx < 8'd60 && tx_next < 8'd60 && fetch_sym < 8'd60 && (rx_valid || rx == 8'd0));
            writer_slot : assert (u_hist_writer.next_slot == tx_next[1:0]);
            next_slot_empty : assert (tx_next != rx_next || !u_hist_writer.slot_valid[rx_next[1:0]]);
            reader_slot : assert (u_hist_reader.fetch_sym_slot == fetch_sym[1:0]);
            reader_next_slot : assert (u_hist_reader.start_seen || u_hist_reader.next_slot == rx_next[1:0]);
            reader_symbol : assert (!u_hist_reader.fetch_active || fetch_sym == rx_next || (rx_valid && fetch_sym == rx));
            reader_started : assert (!u_hist_reader.fetch_started || (rx_valid && fetch_sym == rx));
            restart_first : assert (!u_hist_reader.restart
                                    || (!u_hist_reader.fetch_active && !rx_valid && u_bin_sequencer.fetch_started));
            active_started : assert (!(u_hist_reader.fetch_active || rx_valid) || u_bin_sequencer.fetch_started);
            reader_idle : assert (u_hist_reader.fetch_active
                                  || (alloc == 2'b00 && !u_hist_reader.ctrl_read && !u_hist_reader.read_valid));
            queue_head_first : assert (!alloc[!head] || alloc[head]);
            queue_order : assert (alloc != 2'b11
                                  || (tag[!head] == tag[head] && word[!head] == word[head] + 8'd1)
                                  || (word[!head] == 8'd0 && tag[!head] != tag[head]));
            queue_fetch : assert (!alloc[last]
                                  || (tag[last] == fetch_sym[0] && word[last] + 8'd1 == fetch_word)
                                  || (fetch_word == 8'd0 && tag[last] != fetch_sym[0]));
            queue_live : assert (entries_live);
            queue_taken : assert (entries_taken);
            queue_full : assert ((full & ~alloc) == 2'b00);
            head_copy_equal : assert (u_hist_reader.head_copy == head);
            read_loaded : assert (!u_hist_reader.ctrl_read || u_hist_reader.ctrl_drop
                                  || (alloc[u_hist_reader.issued_entry] && !full[u_hist_reader.issued_entry]));
            read_landing : assert (!u_hist_reader.read_valid
                                   || (alloc[u_hist_reader.read_entry] && !full[u_hist_reader.read_entry]
                                       && !(u_hist_reader.ctrl_read && !u_hist_reader.ctrl_drop
                                            && u_hist_reader.issued_entry == u_hist_reader.read_entry)));
            run_equal : assert (u_stall_ctrl.run_seq_q == u_stall_ctrl.run_writer_q
                                && u_stall_ctrl.run_seq_q == u_stall_ctrl.run_hist_q);
        end
    end

endmodule

bind marapi_ec symbol_order_invariants u_symbol_order_invariants (.*);
