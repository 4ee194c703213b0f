// Two-flop reset synchronizer with scan-mode bypass
module reset_synchronizer (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire rst_n_sync
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // the tester drives the reset directly in scan mode
    assign rst_n_sync = scan_mode ? rst_n : stage_2;

endmodule
