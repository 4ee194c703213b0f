// AXI4-Lite slave of the register block: one write and one read at a time.
// Write address and data are held independently, and the write is issued from the held
// copies in the cycle after both are present, with its response in the cycle after that.
// A read is decoded straight from the address bus and answered in the next cycle.
module register_axi_slave (
    input  wire        reg_clk,
    input  wire        reg_rst_n_sync,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    output wire        write_en,
    output wire [5:0]  write_index,
    output wire [31:0] write_data,
    output wire [3:0]  write_strb,
    output wire [5:0]  read_index,
    input  wire [31:0] read_data
);

    reg        address_held;
    reg [5:0]  address_index;
    reg        data_held;
    reg [31:0] data_word;
    reg [3:0]  data_strb;
    reg        response_valid;
    reg        read_valid;
    reg [31:0] read_word;

    wire address_take;
    wire data_take;
    wire read_take;

    // handshakes
    assign s_axi_awready = ~address_held & reg_rst_n_sync;
    assign s_axi_wready  = ~data_held & reg_rst_n_sync;
    assign s_axi_arready = ~read_valid & reg_rst_n_sync;

    assign address_take = s_axi_awvalid & s_axi_awready;
    assign data_take    = s_axi_wvalid & s_axi_wready;
    assign write_en     = address_held & data_held & ~response_valid;
    assign read_take     = s_axi_arvalid & s_axi_arready;

    // write channel
    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            address_held   <= 1'b0;
            address_index  <= 6'd0;
            data_held      <= 1'b0;
            data_word      <= 32'd0;
            data_strb      <= 4'd0;
            response_valid <= 1'b0;
        end else begin
            if (address_take) begin
                address_held  <= 1'b1;
                address_index <= s_axi_awaddr[7:2];
            end else if (write_en) begin
                address_held <= 1'b0;
            end

            if (data_take) begin
                data_held <= 1'b1;
                data_word <= s_axi_wdata;
                data_strb <= s_axi_wstrb;
            end else if (write_en) begin
                data_held <= 1'b0;
            end

            if (write_en) begin
                response_valid <= 1'b1;
            end else if (s_axi_bready) begin
                response_valid <= 1'b0;
            end
        end
    end

    // read channel
    always @(posedge reg_clk) begin
        if (!reg_rst_n_sync) begin
            read_valid <= 1'b0;
            read_word  <= 32'd0;
        end else begin
            if (read_take) begin
                read_valid <= 1'b1;
                read_word  <= read_data;
            end else if (s_axi_rready) begin
                read_valid <= 1'b0;
            end
        end
    end

    assign write_index  = address_index;
    assign write_data   = data_word;
    assign write_strb   = data_strb;
    assign read_index   = s_axi_araddr[7:2];

    assign s_axi_bvalid = response_valid & reg_rst_n_sync;
    assign s_axi_bresp  = 2'b00;
    assign s_axi_rvalid = read_valid & reg_rst_n_sync;
    assign s_axi_rdata  = read_word;
    assign s_axi_rresp  = 2'b00;

endmodule
