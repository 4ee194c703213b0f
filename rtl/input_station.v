// Sample input registers and history address counter, driving the live bus
module input_station (
    input  wire        core_clk,
    input  wire        core_rst_n_sync,

    input  wire        smp_valid,
    input  wire [7:0]  smp_data,

    output reg         live_valid,
    output reg         live_sof,
    output reg  [7:0]  live_data,
    output reg  [12:0] live_addr
);

    reg first;

    always @(posedge core_clk or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            live_valid <= 1'b0;
            live_sof   <= 1'b0;
            live_data  <= 8'd0;
            live_addr  <= 13'd0;
            first      <= 1'b1;
        end else begin
            live_valid <= smp_valid;
            live_sof   <= smp_valid & first;
            if (smp_valid) begin
                live_data <= smp_data;
                first     <= 1'b0;
                if (!first) begin
                    live_addr <= live_addr + 13'd1;
                end
            end
        end
    end

endmodule
