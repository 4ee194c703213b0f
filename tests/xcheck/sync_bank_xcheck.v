// Four-state check of sync_bank: no unknown control output after reset
`timescale 1ns/1ps
`include "correlator_config.vh"

module sync_bank_xcheck;

    localparam CHAINS = 4 * `CORRELATOR_SCAN_CHAINS + 2;
    localparam HALF_PERIOD = 6.667;
    localparam LIMIT_CYCLES = 6000;

    // register map
    localparam CTRL       = 8'h00;
    localparam COMMAND    = 8'h04;
    localparam STATUS     = 8'h08;
    localparam IRQ_ENABLE = 8'h0C;
    localparam THRESHOLD  = 8'h10;
    localparam SYNC_WORD  = 8'h14;
    localparam SYNC_LEN   = 8'h18;
    localparam FILL       = 8'h40;
    localparam WRITE_ADDR = 8'h44;

    reg core_clk;
    reg reg_clk;
    reg core_rst_n;
    reg reg_rst_n;

    reg        smp_valid;
    reg [7:0]  smp_data;
    wire       lock_valid;
    wire [1:0] lock_hyp;
    wire [2:0] lock_bin;
    wire [8:0] lock_score;
    wire [12:0] lock_addr;
    wire [3:0] lock_phase;

    reg         rwd_req_valid;
    wire        rwd_req_ready;
    reg  [10:0] rwd_req_addr;
    reg  [10:0] rwd_req_len;
    wire        rwd_valid;
    reg         rwd_ready;
    wire [31:0] rwd_data;
    wire        rwd_last;
    wire        rwd_err;

    reg         s_axi_awvalid;
    wire        s_axi_awready;
    reg  [7:0]  s_axi_awaddr;
    reg         s_axi_wvalid;
    wire        s_axi_wready;
    reg  [31:0] s_axi_wdata;
    reg  [3:0]  s_axi_wstrb;
    wire        s_axi_bvalid;
    reg         s_axi_bready;
    wire [1:0]  s_axi_bresp;
    reg         s_axi_arvalid;
    wire        s_axi_arready;
    reg  [7:0]  s_axi_araddr;
    wire        s_axi_rvalid;
    reg         s_axi_rready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        irq;

    reg                scan_en;
    reg                scan_mode;
    reg  [CHAINS-1:0]  scan_in;
    wire [CHAINS-1:0]  scan_out;

    sync_bank dut (
        .core_clk      (core_clk),
        .reg_clk       (reg_clk),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .smp_valid     (smp_valid),
        .smp_data      (smp_data),
        .lock_valid    (lock_valid),
        .lock_hyp      (lock_hyp),
        .lock_bin      (lock_bin),
        .lock_score    (lock_score),
        .lock_addr     (lock_addr),
        .lock_phase    (lock_phase),
        .rwd_req_valid (rwd_req_valid),
        .rwd_req_ready (rwd_req_ready),
        .rwd_req_addr  (rwd_req_addr),
        .rwd_req_len   (rwd_req_len),
        .rwd_valid     (rwd_valid),
        .rwd_ready     (rwd_ready),
        .rwd_data      (rwd_data),
        .rwd_last      (rwd_last),
        .rwd_err       (rwd_err),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clocks
    // Both clocks change in one process, so reg_clk edges fall in the same time step as core_clk edges
    // and crossings see no delta-cycle race.
    initial begin
        core_clk = 1'b0;
        reg_clk  = 1'b0;
        #(HALF_PERIOD);
        forever begin
            core_clk = 1'b1;
            reg_clk  = 1'b1;
            #(HALF_PERIOD);
            core_clk = 1'b0;
            #(HALF_PERIOD);
            core_clk = 1'b1;
            reg_clk  = 1'b0;
            #(HALF_PERIOD);
            core_clk = 1'b0;
            #(HALF_PERIOD);
        end
    end

    // checking state
    reg checking;
    integer core_edges;
    integer checked_edges;
    integer first_checked_edge;

    localparam CONTROL_COUNT = 12;
    localparam DATA_COUNT = 4;
    reg [8*16-1:0] control_name [0:CONTROL_COUNT-1];
    reg [8*16-1:0] data_name [0:DATA_COUNT-1];
    integer control_bad [0:CONTROL_COUNT-1];
    integer control_first [0:CONTROL_COUNT-1];
    integer data_bad [0:DATA_COUNT-1];
    integer data_first [0:DATA_COUNT-1];
    integer data_seen [0:DATA_COUNT-1];
    reg [CONTROL_COUNT-1:0] control_unknown;
    reg [DATA_COUNT-1:0] data_valid;
    reg [DATA_COUNT-1:0] data_unknown;
    integer index;

    initial begin
        control_name[0]  = "lock_valid";
        control_name[1]  = "rwd_req_ready";
        control_name[2]  = "rwd_valid";
        control_name[3]  = "rwd_last";
        control_name[4]  = "rwd_err";
        control_name[5]  = "s_axi_awready";
        control_name[6]  = "s_axi_wready";
        control_name[7]  = "s_axi_arready";
        control_name[8]  = "s_axi_bvalid";
        control_name[9]  = "s_axi_rvalid";
        control_name[10] = "irq";
        control_name[11] = "scan_out";
        data_name[0] = "lock_fields";
        data_name[1] = "rwd_data";
        data_name[2] = "s_axi_bresp";
        data_name[3] = "s_axi_rdata";
        for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
            control_bad[index] = 0;
            control_first[index] = 0;
        end
        for (index = 0; index < DATA_COUNT; index = index + 1) begin
            data_bad[index] = 0;
            data_first[index] = 0;
            data_seen[index] = 0;
        end
        checking = 1'b0;
        core_edges = 0;
        checked_edges = 0;
        first_checked_edge = 0;
    end

    // sampling in the middle of each core cycle, after every output has settled
    always @(negedge core_clk) begin
        core_edges = core_edges + 1;
        control_unknown = {
            ^scan_out === 1'bx,
            irq === 1'bx || irq === 1'bz,
            s_axi_rvalid === 1'bx || s_axi_rvalid === 1'bz,
            s_axi_bvalid === 1'bx || s_axi_bvalid === 1'bz,
            s_axi_arready === 1'bx || s_axi_arready === 1'bz,
            s_axi_wready === 1'bx || s_axi_wready === 1'bz,
            s_axi_awready === 1'bx || s_axi_awready === 1'bz,
            rwd_err === 1'bx || rwd_err === 1'bz,
            rwd_last === 1'bx || rwd_last === 1'bz,
            rwd_valid === 1'bx || rwd_valid === 1'bz,
            rwd_req_ready === 1'bx || rwd_req_ready === 1'bz,
            lock_valid === 1'bx || lock_valid === 1'bz
        };
        data_valid = {s_axi_rvalid === 1'b1, s_axi_bvalid === 1'b1, rwd_valid === 1'b1, lock_valid === 1'b1};
        data_unknown = {
            ^{s_axi_rdata, s_axi_rresp} === 1'bx,
            ^s_axi_bresp === 1'bx,
            ^rwd_data === 1'bx,
            ^{lock_hyp, lock_bin, lock_score, lock_addr, lock_phase} === 1'bx
        };
        if (checking) begin
            checked_edges = checked_edges + 1;
            for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
                if (control_unknown[index]) begin
                    if (control_bad[index] == 0) begin
                        control_first[index] = core_edges;
                    end
                    control_bad[index] = control_bad[index] + 1;
                end
            end
            for (index = 0; index < DATA_COUNT; index = index + 1) begin
                if (data_valid[index]) begin
                    data_seen[index] = data_seen[index] + 1;
                    if (data_unknown[index]) begin
                        if (data_bad[index] == 0) begin
                            data_first[index] = core_edges;
                        end
                        data_bad[index] = data_bad[index] + 1;
                    end
                end
            end
        end
    end

    // traffic counters
    integer samples_sent;
    integer lock_strobes;
    integer rewind_beats;
    integer rewind_lasts;
    integer axi_writes;
    integer axi_reads;
    integer timeouts;
    reg [31:0] read_value;
    reg [15:0] lfsr;
    reg sample_traffic;

    initial begin
        samples_sent = 0;
        lock_strobes = 0;
        rewind_beats = 0;
        rewind_lasts = 0;
        axi_writes = 0;
        axi_reads = 0;
        timeouts = 0;
        lfsr = 16'hACE1;
        sample_traffic = 1'b0;
    end

    // sample source, one sample every other cycle
    always @(posedge core_clk) begin
        if (sample_traffic && !smp_valid) begin
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            smp_valid <= 1'b1;
            smp_data  <= lfsr[7:0];
            samples_sent = samples_sent + 1;
        end else begin
            smp_valid <= 1'b0;
        end
    end

    // packet handler: stalls on every third cycle
    always @(posedge core_clk) begin
        if (rwd_valid === 1'b1 && rwd_ready) begin
            rewind_beats = rewind_beats + 1;
            if (rwd_last === 1'b1) begin
                rewind_lasts = rewind_lasts + 1;
            end
        end
        rwd_ready <= (core_edges % 3) != 0;
        if (lock_valid === 1'b1) begin
            lock_strobes = lock_strobes + 1;
        end
    end

    // AXI4-Lite master
    // Ready and valid are sampled right at the clock edge, before the edge's own updates, as a register would.
    task axi_write;
        input [7:0] address;
        input [31:0] value;
        integer waited;
        reg address_pending;
        reg data_pending;
        reg response_pending;
        begin
            @(posedge reg_clk);
            s_axi_awvalid <= 1'b1;
            s_axi_awaddr  <= address;
            s_axi_wvalid  <= 1'b1;
            s_axi_wdata   <= value;
            s_axi_wstrb   <= 4'hF;
            s_axi_bready  <= 1'b1;
            address_pending = 1'b1;
            data_pending = 1'b1;
            response_pending = 1'b1;
            waited = 0;
            while (response_pending && waited < 100) begin
                @(posedge reg_clk);
                if (address_pending && s_axi_awready === 1'b1) begin
                    address_pending = 1'b0;
                    s_axi_awvalid <= 1'b0;
                end
                if (data_pending && s_axi_wready === 1'b1) begin
                    data_pending = 1'b0;
                    s_axi_wvalid <= 1'b0;
                end
                if (s_axi_bvalid === 1'b1) begin
                    response_pending = 1'b0;
                    s_axi_bready <= 1'b0;
                end
                waited = waited + 1;
            end
            if (response_pending) begin
                timeouts = timeouts + 1;
            end else begin
                axi_writes = axi_writes + 1;
            end
        end
    endtask

    task axi_read;
        input [7:0] address;
        integer waited;
        reg address_pending;
        reg data_pending;
        begin
            @(posedge reg_clk);
            s_axi_arvalid <= 1'b1;
            s_axi_araddr  <= address;
            s_axi_rready  <= 1'b1;
            address_pending = 1'b1;
            data_pending = 1'b1;
            waited = 0;
            while (data_pending && waited < 100) begin
                @(posedge reg_clk);
                if (address_pending && s_axi_arready === 1'b1) begin
                    address_pending = 1'b0;
                    s_axi_arvalid <= 1'b0;
                end
                if (s_axi_rvalid === 1'b1) begin
                    data_pending = 1'b0;
                    read_value = s_axi_rdata;
                    s_axi_rready <= 1'b0;
                end
                waited = waited + 1;
            end
            if (data_pending) begin
                timeouts = timeouts + 1;
            end else begin
                axi_reads = axi_reads + 1;
            end
        end
    endtask

    task core_cycles;
        input integer count;
        begin
            repeat (count) @(posedge core_clk);
        end
    endtask

    // rewind request and its stream
    task rewind;
        input [10:0] word;
        input [10:0] length;
        integer waited;
        integer lasts;
        reg request_pending;
        begin
            lasts = rewind_lasts;
            @(posedge core_clk);
            rwd_req_valid <= 1'b1;
            rwd_req_addr  <= word;
            rwd_req_len   <= length;
            request_pending = 1'b1;
            waited = 0;
            while ((request_pending || rewind_lasts == lasts) && waited < 300) begin
                @(posedge core_clk);
                if (request_pending && rwd_req_ready === 1'b1) begin
                    request_pending = 1'b0;
                    rwd_req_valid <= 1'b0;
                end
                waited = waited + 1;
            end
            if (waited >= 300) begin
                timeouts = timeouts + 1;
            end
        end
    endtask

    // stimulus
    initial begin
        core_rst_n    = 1'b0;
        reg_rst_n     = 1'b0;
        smp_valid     = 1'b0;
        smp_data      = 8'd0;
        rwd_req_valid = 1'b0;
        rwd_req_addr  = 11'd0;
        rwd_req_len   = 11'd0;
        rwd_ready     = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 8'd0;
        s_axi_wvalid  = 1'b0;
        s_axi_wdata   = 32'd0;
        s_axi_wstrb   = 4'd0;
        s_axi_bready  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 8'd0;
        s_axi_rready  = 1'b0;
        scan_en       = 1'b0;
        scan_mode     = 1'b0;
        scan_in       = {CHAINS{1'b0}};

        // both resets, checked from the third edge inside them
        core_cycles(2);
        @(negedge core_clk);
        checking = 1'b1;
        first_checked_edge = core_edges + 1;
        core_cycles(8);
        reg_rst_n = 1'b1;
        core_cycles(2);
        core_rst_n = 1'b1;
        core_cycles(20);

        // idle, then configure and start capture and search
        axi_write(THRESHOLD, 32'h100);
        axi_write(SYNC_WORD, 32'hB2F0_5A3C);
        axi_write(SYNC_LEN, 32'd15);
        axi_write(IRQ_ENABLE, 32'h1F);
        axi_write(CTRL, 32'h1);
        axi_write(CTRL, 32'h3);
        sample_traffic = 1'b1;

        // the lowest threshold locks on the first result
        core_cycles(300);
        axi_read(STATUS);
        axi_read(FILL);
        axi_read(WRITE_ADDR);
        rewind(read_value[12:2] - 11'd6, 11'd3);
        axi_write(STATUS, 32'h1F);
        axi_write(COMMAND, 32'h2);
        core_cycles(120);
        axi_write(COMMAND, 32'h1);
        core_cycles(60);

        // core reset alone, in mid-traffic, with a request waiting at its end
        core_rst_n = 1'b0;
        rwd_req_valid <= 1'b1;
        rwd_req_addr  <= 11'd0;
        rwd_req_len   <= 11'd1;
        core_cycles(6);
        core_rst_n = 1'b1;
        core_cycles(3);
        rwd_req_valid <= 1'b0;
        core_cycles(40);

        // register reset alone, with a read waiting at its end
        @(posedge reg_clk);
        reg_rst_n = 1'b0;
        s_axi_arvalid <= 1'b1;
        s_axi_araddr  <= STATUS;
        s_axi_rready  <= 1'b1;
        core_cycles(8);
        reg_rst_n = 1'b1;
        core_cycles(12);
        s_axi_arvalid <= 1'b0;
        core_cycles(4);
        s_axi_rready <= 1'b0;
        axi_write(CTRL, 32'h3);
        core_cycles(60);
        axi_read(STATUS);
        sample_traffic = 1'b0;
        core_cycles(20);
        report;
        $finish;
    end

    // guard against a hung handshake
    initial begin
        #(2 * HALF_PERIOD * LIMIT_CYCLES);
        $display("XCHECK FAIL run stopped after %0d core cycles", LIMIT_CYCLES);
        report;
        $finish;
    end

    task report;
        begin
            for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
                if (control_bad[index] == 0) begin
                    $display("XCHECK PASS control/%0s known at %0d edges", control_name[index], checked_edges);
                end else begin
                    $display("XCHECK FAIL control/%0s unknown at %0d of %0d edges, first at edge %0d",
                             control_name[index], control_bad[index], checked_edges, control_first[index]);
                end
            end
            for (index = 0; index < DATA_COUNT; index = index + 1) begin
                if (data_seen[index] == 0) begin
                    $display("XCHECK FAIL data/%0s never valid, so never checked", data_name[index]);
                end else if (data_bad[index] == 0) begin
                    $display("XCHECK PASS data/%0s known at %0d valid edges", data_name[index], data_seen[index]);
                end else begin
                    $display("XCHECK FAIL data/%0s unknown at %0d of %0d valid edges, first at edge %0d",
                             data_name[index], data_bad[index], data_seen[index], data_first[index]);
                end
            end
            if (timeouts == 0 && rewind_lasts > 0) begin
                $display("XCHECK PASS traffic %0d samples, %0d lock strobes, %0d rewind beats, %0d writes, %0d reads, checked from edge %0d inside both resets",
                         samples_sent, lock_strobes, rewind_beats, axi_writes, axi_reads, first_checked_edge);
            end else begin
                $display("XCHECK FAIL traffic %0d handshakes timed out, %0d rewind streams ended",
                         timeouts, rewind_lasts);
            end
            $display("XCHECK END");
        end
    endtask

endmodule
