// Event senders in the core domain. Each event pulse flips a toggle that the register block
// compares with its own copy. A toggle never flips in two consecutive core cycles, because
// reg_clk samples only every other core edge, and an event right after a flip merges with it.
// A core reset never moves a toggle, and the toggles are cleared instead on core_clk while the
// register domain is in reset, when its sticky bits are held clear and its copies follow.
module core_events (
    input  wire core_clk,
    input  wire reg_in_reset,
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

    // The toggles take no core reset. An asynchronous clear would reach the register block's
    // comparison by an untimed path and could set a sticky bit between two reg_clk edges. A pulse
    // that the core reset clears at an edge can leave its toggle metastable, which then has at
    // least one core cycle to settle before reg_clk samples it.
    always @(posedge core_clk) begin
        if (reg_in_reset) begin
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
