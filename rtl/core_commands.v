// Command receiver in the core domain. Each command toggle becomes a one-cycle core pulse.
// The copies have no reset and follow their toggle in every cycle, so a reset of either
// domain never makes a command. A flip is passed on only while both domains run.
module core_commands (
    input  wire core_clk,
    input  wire core_rst_n_sync,
    input  wire reg_in_reset,
    input  wire arm_toggle,
    input  wire replay_toggle,
    input  wire abort_toggle,
    output reg  arm,
    output reg  replay_start,
    output reg  rewind_abort
);

    reg arm_copy;
    reg replay_copy;
    reg abort_copy;

    // toggle copies
    always @(posedge core_clk) begin
        arm_copy    <= arm_toggle;
        replay_copy <= replay_toggle;
        abort_copy  <= abort_toggle;
    end

    // command pulses
    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            arm          <= 1'b0;
            replay_start <= 1'b0;
            rewind_abort <= 1'b0;
        end else begin
            arm          <= (arm_toggle ^ arm_copy) & ~reg_in_reset;
            replay_start <= (replay_toggle ^ replay_copy) & ~reg_in_reset;
            rewind_abort <= (abort_toggle ^ abort_copy) & ~reg_in_reset;
        end
    end

endmodule
