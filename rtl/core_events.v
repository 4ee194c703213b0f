// Event senders in the core domain. Each event pulse flips a toggle that the register block
// compares with its own copy. A toggle never flips in two consecutive core cycles, because
// reg_clk samples only every other core edge. An event right after a flip merges with it.
module core_events (
    input  wire core_clk,
    input  wire core_rst_n_sync,
    input  wire lock_strobe,
    input  wire replay_done,
    input  wire replay_overrun,
    input  wire overflow,
    input  wire rewind_error,
    output wire lock_toggle,
    output wire done_toggle,
    output wire overrun_toggle,
    output wire overflow_toggle,
    output wire rewind_err_toggle
);

    wire [4:0] event_pulse;
    reg  [4:0] toggle;
    reg  [4:0] flipped;

    assign event_pulse = {rewind_error, overflow, replay_overrun, replay_done, lock_strobe};

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            toggle  <= 5'd0;
            flipped <= 5'd0;
        end else begin
            toggle  <= toggle ^ (event_pulse & ~flipped);
            flipped <= event_pulse & ~flipped;
        end
    end

    assign lock_toggle       = toggle[0];
    assign done_toggle       = toggle[1];
    assign overrun_toggle    = toggle[2];
    assign overflow_toggle   = toggle[3];
    assign rewind_err_toggle = toggle[4];

endmodule
