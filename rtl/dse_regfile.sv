// Configuration register file

module dse_regfile (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        scan_en,

    input  logic        cfg_awvalid,
    output logic        cfg_awready,
    input  logic [11:0] cfg_awaddr,
    input  logic        cfg_wvalid,
    output logic        cfg_wready,
    input  logic [31:0] cfg_wdata,
    input  logic [3:0]  cfg_wstrb,
    output logic        cfg_bvalid,
    input  logic        cfg_bready,
    output logic [1:0]  cfg_bresp,
    input  logic        cfg_arvalid,
    output logic        cfg_arready,
    input  logic [11:0] cfg_araddr,
    output logic        cfg_rvalid,
    input  logic        cfg_rready,
    output logic [31:0] cfg_rdata,
    output logic [1:0]  cfg_rresp,
    output logic        cfg_irq,

    output logic [4:0]  failed,
    output logic [31:0] start_line,
    output logic [31:0] end_line,
    output logic [8:0]  throttle,
    output logic        start_toggle,
    output logic        abort_toggle,
    output logic        clear_toggle,
    output logic        pop_toggle,
    output logic        irq_clear_toggle,
    output logic [2:0]  irq_clear_mask,
    output logic        toggle_valid,
    output logic        cfg_rst_n_delayed,

    input  logic        busy,
    input  logic        flushing,
    input  logic        aborted,
    input  logic        config_error,
    input  logic        epoch,
    input  logic [31:0] next_line,
    input  logic [31:0] base_line,
    input  logic [31:0] lines_done,
    input  logic [31:0] codewords_clean,
    input  logic [31:0] codewords_erasure,
    input  logic [31:0] codewords_corrected,
    input  logic [31:0] codewords_uncorrectable,
    input  logic [31:0] dropped_beats,
    input  logic [31:0] rereads,
    input  logic [31:0] log_head,
    input  logic [4:0]  log_count,
    input  logic        log_overflow,
    input  logic [2:0]  irq_status
);

    // Register offsets
    localparam logic [11:0] CONTROL      = 12'h000;
    localparam logic [11:0] FAILED       = 12'h004;
    localparam logic [11:0] START_LINE   = 12'h008;
    localparam logic [11:0] END_LINE     = 12'h00C;
    localparam logic [11:0] THROTTLE     = 12'h010;
    localparam logic [11:0] IRQ_ENABLE   = 12'h014;
    localparam logic [11:0] IRQ_STATUS   = 12'h018;
    localparam logic [11:0] STATUS       = 12'h01C;
    localparam logic [11:0] NEXT_LINE    = 12'h020;
    localparam logic [11:0] BASE_LINE    = 12'h024;
    localparam logic [11:0] LINES_DONE   = 12'h028;
    localparam logic [11:0] CW_CLEAN     = 12'h02C;
    localparam logic [11:0] CW_ERASURE   = 12'h030;
    localparam logic [11:0] CW_CORRECTED = 12'h034;
    localparam logic [11:0] CW_UNCORR    = 12'h038;
    localparam logic [11:0] DROPPED      = 12'h03C;
    localparam logic [11:0] LOG_HEAD     = 12'h040;
    localparam logic [11:0] LOG_COUNT    = 12'h044;
    localparam logic [11:0] REREADS      = 12'h048;

    localparam logic [8:0] THROTTLE_RESET = 9'd64;

    logic        write_accept;
    logic        write_error;
    logic        read_accept;
    logic        read_error;
    logic        read_clk;
    logic [2:0]  irq_enable;
    logic [31:0] read_value;
    logic        read_mapped;
    logic        control_strobe;
    logic        failed_strobe;
    logic [3:0]  start_strobe;
    logic [3:0]  end_strobe;
    logic [1:0]  throttle_strobe;
    logic        enable_strobe;
    logic        status_strobe;
    logic        toggle_clear;

    // Register the configuration reset for the core. The pin has its whole cfg_clk budget
    // outside the block, so a core register cannot sample it on the clk edge between.
    always_ff @(posedge cfg_clk) begin
        cfg_rst_n_delayed <= cfg_rst_n;
    end

    // Raise both write readies for one cycle once address and data are valid
    always_ff @(posedge cfg_clk) begin
        write_accept <= cfg_rst_n & cfg_awvalid & cfg_wvalid & !write_accept & !cfg_bvalid;
    end

    assign cfg_awready = write_accept;
    assign cfg_wready = write_accept;

    // Select the strobes of the written register
    assign control_strobe = write_accept && cfg_awaddr == CONTROL && cfg_wstrb[0];
    assign failed_strobe = write_accept && cfg_awaddr == FAILED && cfg_wstrb[0];
    assign start_strobe = {4{write_accept && cfg_awaddr == START_LINE}} & cfg_wstrb;
    assign end_strobe = {4{write_accept && cfg_awaddr == END_LINE}} & cfg_wstrb;
    assign throttle_strobe = {2{write_accept && cfg_awaddr == THROTTLE}} & cfg_wstrb[1:0];
    assign enable_strobe = write_accept && cfg_awaddr == IRQ_ENABLE && cfg_wstrb[0];
    assign status_strobe = write_accept && cfg_awaddr == IRQ_STATUS && cfg_wstrb[0];

    // Flag an unmapped write
    assign write_error = (cfg_awaddr[1:0] != 2'b00) || (cfg_awaddr > REREADS);

    // Send the write response
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            cfg_bvalid <= 1'b0;
        end
        else if (write_accept) begin
            cfg_bvalid <= 1'b1;
        end
        else if (cfg_bready) begin
            cfg_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (write_accept) begin
            cfg_bresp[1] <= write_error;
        end
    end

    assign cfg_bresp[0] = 1'b0;

    // Write the failed device, throttle and interrupt enable
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            failed <= 5'd0;
        end
        else if (failed_strobe) begin
            failed <= cfg_wdata[4:0];
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            throttle <= THROTTLE_RESET;
        end
        else begin
            if (throttle_strobe[0]) begin
                throttle[7:0] <= cfg_wdata[7:0];
            end
            if (throttle_strobe[1]) begin
                throttle[8] <= cfg_wdata[8];
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            irq_enable <= 3'd0;
        end
        else if (enable_strobe) begin
            irq_enable <= cfg_wdata[2:0];
        end
    end

    // Write the line addresses a byte at a time through clock gates
    for (genvar index = 0; index < 4; index++) begin : g_line_byte
        logic       start_clk;
        logic       end_clk;
        logic [7:0] start_byte;
        logic [7:0] end_byte;

        dse_clock_gate u_gate_start (
            .clk         (cfg_clk),
            .enable      (start_strobe[index] | !cfg_rst_n),
            .test_enable (scan_en),
            .gated_clk   (start_clk)
        );

        dse_clock_gate u_gate_end (
            .clk         (cfg_clk),
            .enable      (end_strobe[index] | !cfg_rst_n),
            .test_enable (scan_en),
            .gated_clk   (end_clk)
        );

        always_ff @(posedge start_clk) begin
            start_byte <= cfg_wdata[8*index +: 8] & {8{cfg_rst_n}};
        end

        always_ff @(posedge end_clk) begin
            end_byte <= cfg_wdata[8*index +: 8] & {8{cfg_rst_n}};
        end

        assign start_line[8*index +: 8] = start_byte;
        assign end_line[8*index +: 8] = end_byte;
    end

    // Clear the toggles in a configuration reset
    // A write taken on the reset's first edge still completes, so the toggles
    // change on that edge and are cleared on the next. The core ignores the
    // toggles while toggle_valid is low, so the clear is never a command.
    assign toggle_clear = !cfg_rst_n && !write_accept;

    always_ff @(posedge cfg_clk) begin
        toggle_valid <= !toggle_clear;
    end

    // Invert a toggle for each command. START with ABORT starts nothing.
    always_ff @(posedge cfg_clk) begin
        if (toggle_clear) begin
            start_toggle <= 1'b0;
            abort_toggle <= 1'b0;
            clear_toggle <= 1'b0;
            pop_toggle <= 1'b0;
        end
        else if (control_strobe) begin
            start_toggle <= start_toggle ^ (cfg_wdata[0] & !cfg_wdata[1]);
            abort_toggle <= abort_toggle ^ cfg_wdata[1];
            clear_toggle <= clear_toggle ^ cfg_wdata[2];
            pop_toggle <= pop_toggle ^ cfg_wdata[3];
        end
    end

    // Pass an interrupt status clear with its mask
    always_ff @(posedge cfg_clk) begin
        if (toggle_clear) begin
            irq_clear_toggle <= 1'b0;
        end
        else if (status_strobe) begin
            irq_clear_toggle <= !irq_clear_toggle;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (status_strobe) begin
            irq_clear_mask <= cfg_wdata[2:0];
        end
    end

    // Raise the read ready for one cycle once the address is valid
    always_ff @(posedge cfg_clk) begin
        read_accept <= cfg_rst_n & cfg_arvalid & !read_accept & !cfg_rvalid;
    end

    assign cfg_arready = read_accept;

    // Select the read value
    always_comb begin
        read_value = 32'd0;
        read_mapped = 1'b1;
        case (cfg_araddr)
            CONTROL:      read_value = 32'd0;
            FAILED:       read_value = {27'd0, failed};
            START_LINE:   read_value = start_line;
            END_LINE:     read_value = end_line;
            THROTTLE:     read_value = {23'd0, throttle};
            IRQ_ENABLE:   read_value = {29'd0, irq_enable};
            IRQ_STATUS:   read_value = {29'd0, irq_status};
            STATUS:       read_value = {23'd0, epoch, 2'd0, log_overflow, log_count != 5'd0,
                                        config_error, aborted, flushing, busy};
            NEXT_LINE:    read_value = next_line;
            BASE_LINE:    read_value = base_line;
            LINES_DONE:   read_value = lines_done;
            CW_CLEAN:     read_value = codewords_clean;
            CW_ERASURE:   read_value = codewords_erasure;
            CW_CORRECTED: read_value = codewords_corrected;
            CW_UNCORR:    read_value = codewords_uncorrectable;
            DROPPED:      read_value = dropped_beats;
            LOG_HEAD:     read_value = log_head;
            LOG_COUNT:    read_value = {27'd0, log_count};
            REREADS:      read_value = rereads;
            default:      read_mapped = 1'b0;
        endcase
    end

    assign read_error = !read_mapped;

    // Capture the read data through a clock gate
    dse_clock_gate u_gate_read (
        .clk         (cfg_clk),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        cfg_rdata <= read_value;
        cfg_rresp[1] <= read_error;
    end

    assign cfg_rresp[0] = 1'b0;

    // Send the read response
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            cfg_rvalid <= 1'b0;
        end
        else if (read_accept) begin
            cfg_rvalid <= 1'b1;
        end
        else if (cfg_rready) begin
            cfg_rvalid <= 1'b0;
        end
    end

    // Drive the interrupt
    always_ff @(posedge cfg_clk) begin
        cfg_irq <= cfg_rst_n & |(irq_status & irq_enable);
    end

endmodule
