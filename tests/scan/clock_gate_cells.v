// Functional models of the kit's clock gates, which yosys leaves out when it reads the Liberty
// The enable is latched while the clock is low, and the gated clock follows the clock while it is set.

module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
    reg enabled;
    always @* if (!CLK) enabled = GATE | SCE;
    assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
    reg enabled;
    always @* if (!CLK) enabled = GATE | SCE;
    assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
    reg enabled;
    always @* if (!CLK) enabled = GATE | SCE;
    assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input wire CLK, input wire GATE, output wire GCLK);
    reg enabled;
    always @* if (!CLK) enabled = GATE;
    assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input wire CLK, input wire GATE, output wire GCLK);
    reg enabled;
    always @* if (!CLK) enabled = GATE;
    assign GCLK = CLK & enabled;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input wire CLK, input wire GATE, output wire GCLK);
    reg enabled;
    always @* if (!CLK) enabled = GATE;
    assign GCLK = CLK & enabled;
endmodule
