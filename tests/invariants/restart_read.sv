// ============================================================================
// restart_read.sv: no history read lands in the restart cycle
// ============================================================================

module restart_read_environment (
    input logic clk_core,
    input logic rst_core_n,
    input logic scan_en
);

    logic started = 1'b0;

    always_ff @(posedge clk_core) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (scan_en == 1'b0);
        if (!started) begin
            assume (!rst_core_n);
        end
    end

endmodule

module restart_read_invariants (
    input logic rst_n,
    input logic read_valid,
    input logic restart
);

    always_comb begin
        if (rst_n) begin
            no_read_at_restart : assert (!(read_valid && restart));
        end
    end

endmodule

bind marapi_ec restart_read_environment u_restart_read_environment (.*);
bind marapi_hist_reader restart_read_invariants u_restart_read_invariants (.*);
