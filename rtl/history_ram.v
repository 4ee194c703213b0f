// One history SRAM with its port-0 and port-1 read capture registers
module history_ram (
    input  wire        clk,

    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output reg  [31:0] p0_rdata,

    input  wire        p1_en,
    input  wire [8:0]  p1_addr,
    output reg  [31:0] p1_rdata
);

    wire [31:0] dout0;
    wire [31:0] dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (4'hF),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // The macro drives dout after the falling edge, so a read registered at
    // one rising edge is captured here at the next and used in that cycle.
    always @(posedge clk) begin
        p0_rdata <= dout0;
        p1_rdata <= dout1;
    end

endmodule
