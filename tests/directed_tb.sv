// Configuration reset, counter clear and core reset tests

`timescale 1ps/1fs

module directed_tb;

    // Register offsets
    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] FAILED = 12'h004;
    localparam logic [11:0] START_LINE = 12'h008;
    localparam logic [11:0] END_LINE = 12'h00C;
    localparam logic [11:0] THROTTLE = 12'h010;
    localparam logic [11:0] IRQ_ENABLE = 12'h014;
    localparam logic [11:0] IRQ_STATUS = 12'h018;
    localparam logic [11:0] STATUS = 12'h01C;
    localparam logic [11:0] NEXT_LINE = 12'h020;
    localparam logic [11:0] BASE_LINE = 12'h024;
    localparam logic [11:0] LINES_DONE = 12'h028;
    localparam logic [11:0] CW_CLEAN = 12'h02C;
    localparam logic [11:0] CW_ERASURE = 12'h030;
    localparam logic [11:0] CW_CORRECTED = 12'h034;
    localparam logic [11:0] CW_UNCORR = 12'h038;
    localparam logic [11:0] DROPPED = 12'h03C;
    localparam logic [11:0] LOG_HEAD = 12'h040;
    localparam logic [11:0] LOG_COUNT = 12'h044;
    localparam logic [11:0] REREADS = 12'h048;

    // Command and status bits
    localparam logic [31:0] DO_START = 32'h1;
    localparam logic [31:0] DO_ABORT = 32'h2;
    localparam logic [31:0] DO_CLEAR = 32'h4;
    localparam logic [31:0] DO_POP = 32'h8;
    localparam int BUSY_BIT = 0;
    localparam int LOG_OVERFLOW_BIT = 5;
    localparam int EPOCH_BIT = 8;

    // Bench settings
    localparam int FAILED_DEVICE = 5;
    localparam int ERROR_DEVICE = 9;
    localparam int SECOND_ERROR_DEVICE = 14;
    localparam longint RETURN_LATENCY = 4;
    localparam realtime HALF_PERIOD = 470.5;
    localparam realtime DRIVE_DELAY = 235.0;
    localparam longint WATCHDOG_CYCLES = 100000;
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    // Ports of the engine
    logic clk = 0;
    logic cfg_clk = 0;
    logic rst_n = 0;
    logic cfg_rst_n = 0;
    logic rr_valid = 0;
    logic [8:0] rr_tag = '0;
    logic [671:0] rr_data = '0;
    logic wd_valid;
    logic wd_ready = 0;
    logic [8:0] wd_tag;
    logic [671:0] wd_data;
    logic cmd_valid;
    logic cmd_ready = 0;
    logic cmd_write;
    logic cmd_poison;
    logic [31:0] cmd_addr;
    logic [7:0] cmd_tag;
    logic cmd_flush;
    logic cmd_flush_ack = 0;
    logic snp_valid = 0;
    logic snp_ready;
    logic [31:0] snp_addr = '0;
    logic cfg_awvalid = 0;
    logic cfg_awready;
    logic [11:0] cfg_awaddr = '0;
    logic cfg_wvalid = 0;
    logic cfg_wready;
    logic [31:0] cfg_wdata = '0;
    logic [3:0] cfg_wstrb = '0;
    logic cfg_bvalid;
    logic cfg_bready = 0;
    logic [1:0] cfg_bresp;
    logic cfg_arvalid = 0;
    logic cfg_arready;
    logic [11:0] cfg_araddr = '0;
    logic cfg_rvalid;
    logic cfg_rready = 0;
    logic [31:0] cfg_rdata;
    logic [1:0] cfg_rresp;
    logic cfg_irq;
    logic scan_en = 0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    dse dut (.*);

    // Results
    longint cycle = 0;
    int passed = 0;
    int failed = 0;
    string test_name = "";

    // Scheduler state
    typedef struct packed {
        longint      due;
        logic [8:0]  tag;
        logic [31:0] line;
    } return_t;

    return_t returns [$];
    bit hold_active = 0;
    logic [31:0] hold_line = '0;
    longint release_cycle = NEVER;
    longint held_offer_cycle = -1;
    longint held_transfer_edge = -1;
    bit snoop_armed = 0;
    bit snoop_pending = 0;
    logic [31:0] snoop_line = '0;

    // Write port stall, from stall_from up to stall_until
    longint stall_from = NEVER;
    longint stall_until = NEVER;

    // Write-data scoreboard
    // Each read command names the line of its tag, each write-data beat is
    // compared with the rebuilt beat of that line, and each write command
    // takes the two beats held for its tag. A flush forgets all three.
    logic [31:0] tag_line [logic [7:0]];
    logic [671:0] held_beat [logic [8:0]];
    longint beats_taken = 0;
    longint beats_returned = 0;
    longint writes_taken = 0;
    logic [31:0] lines_expected = '0;

    // Drive both clocks from one loop, so that every cfg_clk edge is a clk edge
    initial begin
        forever begin
            #(HALF_PERIOD);
            clk = ~clk;
            if (clk) begin
                cfg_clk = ~cfg_clk;
            end
        end
    end

    // Build the beat of a line
    // Codewords 0 to 7 of every line are clean, erasure, corrected and
    // uncorrectable in turn, so every line is logged and counts two of each.
    function automatic logic [671:0] beat_data(input logic [31:0] line, input bit beat);
        /*verilator no_inline_task*/
        logic [671:0] data;
        logic [7:0] symbol;
        data = '0;
        for (int position = 0; position < 4; position++) begin
            symbol = line[7:0] ^ 8'(8'h21 + 8'(16 * position + 4 * int'(beat)));
            if (symbol == 8'h00) begin
                symbol = 8'h5A;
            end
            case (position)
                1: begin
                    data[32 * FAILED_DEVICE + 8 * position +: 8] = symbol;
                end
                2: begin
                    data[32 * ERROR_DEVICE + 8 * position +: 8] = symbol;
                end
                3: begin
                    data[32 * ERROR_DEVICE + 8 * position +: 8] = symbol;
                    data[32 * SECOND_ERROR_DEVICE + 8 * position +: 8] = 8'h3C;
                end
                default: begin
                end
            endcase
        end
        return data;
    endfunction

    // Serve the engine as the scheduler, a quarter period after each clk edge
    // Every output of the engine comes from a register, so the values seen here
    // are those sampled on the next edge, and a handshake seen here transfers there.
    always @(posedge clk) begin
        cycle = cycle + 1;
        #(DRIVE_DELAY);

        // Acknowledge the flush and forget its reads
        cmd_flush_ack = cmd_flush;
        if (cmd_flush) begin
            returns.delete();
            tag_line.delete();
            held_beat.delete();
        end

        // Offer the armed snoop until taken
        snp_valid = snoop_pending;
        snp_addr = snoop_line;
        if (snoop_pending && snp_ready) begin
            snoop_pending = 0;
        end

        // Hold the chosen write command
        if (hold_active && cmd_valid && cmd_write && cmd_addr == hold_line) begin
            if (held_offer_cycle < 0) begin
                held_offer_cycle = cycle;
            end
            cmd_ready = (cycle >= release_cycle);
        end
        else begin
            cmd_ready = 1'b1;
        end

        // Note the command taken on the next edge
        if (cmd_valid && cmd_ready) begin
            if (!cmd_write) begin
                tag_line[cmd_tag] = cmd_addr;
                returns.push_back('{due: cycle + 1 + RETURN_LATENCY, tag: {cmd_tag, 1'b0}, line: cmd_addr});
                returns.push_back('{due: cycle + 2 + RETURN_LATENCY, tag: {cmd_tag, 1'b1}, line: cmd_addr});
                if (snoop_armed && cmd_addr == snoop_line) begin
                    snoop_armed = 0;
                    snoop_pending = 1;
                end
            end
            else begin
                take_write_command();
                if (hold_active && cmd_addr == hold_line) begin
                    held_transfer_edge = cycle + 1;
                end
            end
        end

        // Return one beat a cycle
        if (returns.size() > 0 && returns[0].due <= cycle) begin
            rr_valid = 1'b1;
            rr_tag = returns[0].tag;
            rr_data = beat_data(returns[0].line, returns[0].tag[0]);
            void'(returns.pop_front());
            beats_returned++;
        end
        else begin
            rr_valid = 1'b0;
        end

        // Take the offered beat unless the port is stalled
        wd_ready = !(cycle >= stall_from && cycle < stall_until);
        if (wd_valid && wd_ready) begin
            take_beat();
        end
    end

    // Compare a transferred write-data beat with the rebuilt beat of its line
    function automatic void take_beat();
        dse_tb_pkg::outcomes_t outcomes;
        logic [671:0] expected;
        beats_taken++;
        if (!tag_line.exists(wd_tag[8:1])) begin
            failed++;
            $display("FAIL write-data beat with tag 0x%03h, of no line read since the last flush", wd_tag);
            return;
        end
        expected = dse_tb_pkg::codec::rebuild_beat(beat_data(tag_line[wd_tag[8:1]], wd_tag[0]), FAILED_DEVICE, outcomes);
        if (wd_data !== expected) begin
            failed++;
            $display("FAIL write-data beat with tag 0x%03h (line 0x%0h, beat %0d) differs from the rebuilt beat",
                     wd_tag, tag_line[wd_tag[8:1]], wd_tag[0]);
        end
        held_beat[wd_tag] = wd_data;
    endfunction

    // Check that a write command finds both beats of its line held
    function automatic void take_write_command();
        writes_taken++;
        if (!tag_line.exists(cmd_tag) || tag_line[cmd_tag] != cmd_addr) begin
            failed++;
            $display("FAIL write command of line 0x%0h with tag 0x%02h, not the line read with that tag", cmd_addr, cmd_tag);
        end
        for (int beat = 0; beat < 2; beat++) begin
            if (!held_beat.exists({cmd_tag, 1'(beat)})) begin
                failed++;
                $display("FAIL write command of line 0x%0h with beat %0d not transferred", cmd_addr, beat);
            end
            else begin
                held_beat.delete({cmd_tag, 1'(beat)});
            end
        end
    endfunction

    // Stop a hung test
    always @(posedge clk) begin
        if (cycle == WATCHDOG_CYCLES) begin
            check(0, $sformatf("watchdog: test %s still running at clk cycle %0d", test_name, cycle));
            finish_run();
        end
    end

    // Count one check
    function automatic void check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end
        else begin
            failed++;
            $display("FAIL %s", what);
        end
    endfunction

    // Print the summary and stop
    // The calling process waits here, so that no check runs after the summary.
    task automatic finish_run();
        $display("%0d write-data beats and %0d write commands compared", beats_taken, writes_taken);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
        forever begin
            @(posedge clk);
        end
    endtask

    // Name a register
    function automatic string register_name(input logic [11:0] address);
        /*verilator no_inline_task*/
        case (address)
            CONTROL: return "CONTROL";
            FAILED: return "FAILED";
            START_LINE: return "START_LINE";
            END_LINE: return "END_LINE";
            THROTTLE: return "THROTTLE";
            IRQ_ENABLE: return "IRQ_ENABLE";
            IRQ_STATUS: return "IRQ_STATUS";
            STATUS: return "STATUS";
            NEXT_LINE: return "NEXT_LINE";
            BASE_LINE: return "BASE_LINE";
            LINES_DONE: return "LINES_DONE";
            CW_CLEAN: return "CW_CLEAN";
            CW_ERASURE: return "CW_ERASURE";
            CW_CORRECTED: return "CW_CORRECTED";
            CW_UNCORR: return "CW_UNCORR";
            DROPPED: return "DROPPED";
            LOG_HEAD: return "LOG_HEAD";
            LOG_COUNT: return "LOG_COUNT";
            REREADS: return "REREADS";
            default: return $sformatf("0x%03h", address);
        endcase
    endfunction

    // Show counts in decimal and the rest in hex
    function automatic string register_value(input logic [11:0] address, input logic [31:0] value);
        /*verilator no_inline_task*/
        case (address)
            FAILED, THROTTLE, LINES_DONE, CW_CLEAN, CW_ERASURE, CW_CORRECTED, CW_UNCORR, DROPPED, LOG_COUNT, REREADS: begin
                return $sformatf("%0d", value);
            end
            default: begin
                return $sformatf("0x%0h", value);
            end
        endcase
    endfunction

    // Name a clk edge relative to edge E
    function automatic string edge_name(input longint shift);
        /*verilator no_inline_task*/
        if (shift > 0) begin
            return $sformatf("E+%0d", shift);
        end
        if (shift < 0) begin
            return $sformatf("E-%0d", -shift);
        end
        return "E";
    endfunction

    // Wait for the drive time of the next cfg_clk cycle
    task automatic next_config_cycle();
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
    endtask

    // Write a register and take its response
    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        int wait_count;
        cfg_awvalid = 1'b1;
        cfg_awaddr = address;
        cfg_wvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = 4'hF;
        cfg_bready = 1'b1;

        // Wait for the readies
        wait_count = 0;
        while (!(cfg_awready && cfg_wready)) begin
            next_config_cycle();
            wait_count++;
            if (wait_count > 16) begin
                check(0, $sformatf("write of %s not taken", register_name(address)));
                finish_run();
            end
        end
        next_config_cycle();
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;

        // Take the response
        wait_count = 0;
        while (!cfg_bvalid) begin
            next_config_cycle();
            wait_count++;
            if (wait_count > 16) begin
                check(0, $sformatf("no response to the write of %s", register_name(address)));
                finish_run();
            end
        end
        next_config_cycle();
        cfg_bready = 1'b0;
    endtask

    // Read a register
    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        int wait_count;
        cfg_arvalid = 1'b1;
        cfg_araddr = address;
        cfg_rready = 1'b1;

        // Wait for the ready
        wait_count = 0;
        while (!cfg_arready) begin
            next_config_cycle();
            wait_count++;
            if (wait_count > 16) begin
                check(0, $sformatf("read of %s not taken", register_name(address)));
                finish_run();
            end
        end
        next_config_cycle();
        cfg_arvalid = 1'b0;

        // Take the data
        wait_count = 0;
        while (!cfg_rvalid) begin
            next_config_cycle();
            wait_count++;
            if (wait_count > 16) begin
                check(0, $sformatf("no data for the read of %s", register_name(address)));
                finish_run();
            end
        end
        data = cfg_rdata;
        next_config_cycle();
        cfg_rready = 1'b0;
    endtask

    // Serve bus requests from one process
    // Every call of a task that waits is built inline, so the bus code goes
    // through this process once to keep the build short.
    localparam int REQUEST_WRITE = 0;
    localparam int REQUEST_READ = 1;
    localparam int REQUEST_WRITE_AT_RESET = 2;
    localparam int REQUEST_IDLE_RESET = 3;
    localparam int REQUEST_WAIT_IDLE = 4;

    int request_operation;
    logic [11:0] request_address;
    logic [31:0] request_data;
    int request_gap;
    logic [31:0] reply_data;
    event request_event;
    event done_event;

    initial begin
        forever begin
            @(request_event);
            case (request_operation)
                REQUEST_WRITE: bus_write(request_address, request_data);
                REQUEST_READ: bus_read(request_address, reply_data);
                REQUEST_WRITE_AT_RESET: bus_write_at_reset(request_address, request_data, request_gap);
                REQUEST_IDLE_RESET: bus_idle_reset();
                default: bus_wait_idle();
            endcase
            -> done_event;
        end
    end

    // Hand a request over and wait for it
    task automatic bus_request(input int operation, input logic [11:0] address, input logic [31:0] data, input int gap);
        request_operation = operation;
        request_address = address;
        request_data = data;
        request_gap = gap;
        -> request_event;
        @(done_event);
    endtask

    // Pass each access to the bus process
    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        bus_request(REQUEST_WRITE, address, data, 0);
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        bus_request(REQUEST_READ, address, 32'h0, 0);
        data = reply_data;
    endtask

    task automatic write_at_reset(input logic [11:0] address, input logic [31:0] data, input int gap);
        bus_request(REQUEST_WRITE_AT_RESET, address, data, gap);
    endtask

    task automatic idle_reset();
        bus_request(REQUEST_IDLE_RESET, 12'h0, 32'h0, 0);
    endtask

    task automatic wait_idle();
        bus_request(REQUEST_WAIT_IDLE, 12'h0, 32'h0, 0);
    endtask

    // Read a register and compare it
    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        string failure;
        register_read(address, value);
        failure = compare_register(address, value, expected, what);
        check(failure == "", failure);
    endtask

    // Show a register value, and describe a mismatch
    function automatic string compare_register(input logic [11:0] address, input logic [31:0] value,
                                               input logic [31:0] expected, input string what);
        /*verilator no_inline_task*/
        $display("  %s %s", register_name(address), register_value(address, value));
        if (value == expected) begin
            return "";
        end
        return $sformatf("%s: %s %s, expected %s", what, register_name(address),
                         register_value(address, value), register_value(address, expected));
    endfunction

    // Read one bit of STATUS and compare it
    task automatic expect_status(input int index, input string name, input bit expected, input string what);
        logic [31:0] value;
        string failure;
        register_read(STATUS, value);
        failure = compare_status(index, name, value, expected, what);
        check(failure == "", failure);
    endtask

    // Show a STATUS bit, and describe a mismatch
    function automatic string compare_status(input int index, input string name, input logic [31:0] value,
                                             input bit expected, input string what);
        /*verilator no_inline_task*/
        $display("  STATUS.%s %0d", name, value[index]);
        if (value[index] == expected) begin
            return "";
        end
        return $sformatf("%s: STATUS.%s %0d, expected %0d", what, name, value[index], expected);
    endfunction

    // Wait for the engine to go idle
    task automatic bus_wait_idle();
        logic [31:0] value;
        for (int poll = 0; poll < 200; poll++) begin
            bus_read(STATUS, value);
            if (!value[BUSY_BIT]) begin
                return;
            end
        end
        check(0, "copy still busy after 200 STATUS reads");
        finish_run();
    endtask

    // Release both resets together after power-up
    task automatic power_up();
        longint limit;
        $display("[%0d] power-up reset", cycle);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (4) begin
            next_config_cycle();
        end
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;

        // Wait for the flush to end
        limit = cycle + 200;
        next_config_cycle();
        while (cmd_flush && cycle < limit) begin
            next_config_cycle();
        end
        check(!cmd_flush, "flush still pending 200 cycles after power-up");
    endtask

    // Copy a range of lines, snooping one of them once
    task automatic run_copy(input logic [31:0] first, input logic [31:0] last, input logic [31:0] snooped);
        $display("[%0d] copy of lines 0x%0h to 0x%0h, line 0x%0h snooped", cycle, first, last - 1, snooped);
        snoop_line = snooped;
        snoop_armed = 1;
        register_write(FAILED, FAILED_DEVICE);
        register_write(START_LINE, first);
        register_write(END_LINE, last);
        register_write(CONTROL, DO_START);
        wait_idle();
        check(!snoop_armed && !snoop_pending, $sformatf("snoop of line 0x%0h not taken", snooped));
    endtask

    // Check that the configuration port holds every ready, valid and the interrupt low
    task automatic check_port_quiet(input string when);
        check(!cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid && !cfg_irq,
              $sformatf("configuration port not quiet %s", when));
    endtask

    // Take a write on the first reset edge (gap 0) or on the edge before it (gap 1)
    // The address and data are raised together before edge E-1, the slave raises
    // its readies on E-1, and both transfer on E.
    task automatic bus_write_at_reset(input logic [11:0] address, input logic [31:0] data, input int gap);
        string when;
        when = (gap == 0) ? "on the first reset edge" : "before the reset";

        // Raise address and data together
        cfg_awvalid = 1'b1;
        cfg_awaddr = address;
        cfg_wvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = 4'hF;
        cfg_bready = 1'b1;
        next_config_cycle();

        // Drop the reset in the cycle before E
        check(cfg_awready && cfg_wready, $sformatf("slave readies not raised for the write of %s", register_name(address)));
        if (gap == 0) begin
            cfg_rst_n = 1'b0;
        end
        next_config_cycle();

        // Check the response after E
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        if (gap == 0) begin
            check(!cfg_bvalid, $sformatf("write response of %s not cut by the configuration reset", register_name(address)));
            check_port_quiet("after the first reset edge");
            cfg_bready = 1'b0;
        end
        else begin
            check(cfg_bvalid, $sformatf("no write response of %s before the configuration reset", register_name(address)));
            cfg_rst_n = 1'b0;
        end
        next_config_cycle();

        // Hold the reset for two cfg_clk cycles
        cfg_bready = 1'b0;
        if (gap != 0) begin
            check_port_quiet("after the first reset edge");
            next_config_cycle();
        end
        cfg_rst_n = 1'b1;
        next_config_cycle();
        next_config_cycle();
    endtask

    // Reset the configuration port with no transfer in it
    task automatic bus_idle_reset();
        cfg_rst_n = 1'b0;
        next_config_cycle();
        check_port_quiet("after the first reset edge");
        next_config_cycle();
        cfg_rst_n = 1'b1;
        next_config_cycle();
        next_config_cycle();
    endtask

    // Commands taken on the first edge of a configuration reset, or one edge earlier
    task automatic test_reset_commands(input int gap);
        string when;
        logic [31:0] lines_before;
        logic [31:0] next_before;
        logic [31:0] base;
        logic [31:0] lines;
        logic [31:0] expected_base;
        when = (gap == 0) ? "on the first edge of a configuration reset" : "on the edge before a configuration reset";
        power_up();

        // Fill six log entries
        run_copy(32'h100, 32'h106, 32'h102);
        expect_register(LOG_COUNT, 6, "log after six uncorrectable lines");
        expect_register(LOG_HEAD, 32'h100, "log after six uncorrectable lines");
        expect_register(IRQ_STATUS, 32'h7, "interrupt status after the first copy");

        // Pop the log in the reset
        $display("[%0d] LOG_POP %s", cycle, when);
        write_at_reset(CONTROL, DO_POP, gap);
        expect_register(LOG_COUNT, 5, {"LOG_POP taken ", when});
        expect_register(LOG_HEAD, 32'h101, {"LOG_POP taken ", when});

        // Clear DONE in the reset
        $display("[%0d] IRQ_STATUS write of 0x1 %s", cycle, when);
        write_at_reset(IRQ_STATUS, 32'h1, gap);
        expect_register(IRQ_STATUS, 32'h6, {"IRQ_STATUS clear taken ", when});

        // Overflow the log
        run_copy(32'h200, 32'h20C, 32'h204);
        expect_register(LOG_COUNT, 16, "log after seventeen uncorrectable lines");
        expect_status(LOG_OVERFLOW_BIT, "LOG_OVERFLOW", 1, "log after seventeen uncorrectable lines");
        expect_register(LINES_DONE, 18, "counters after two copies");
        expect_register(CW_CLEAN, 36, "counters after two copies");
        expect_register(CW_ERASURE, 36, "counters after two copies");
        expect_register(CW_CORRECTED, 36, "counters after two copies");
        expect_register(CW_UNCORR, 36, "counters after two copies");
        expect_register(DROPPED, 4, "counters after two copies");
        expect_register(REREADS, 2, "counters after two copies");

        // Clear the counters in the reset
        $display("[%0d] CLEAR_COUNTERS %s", cycle, when);
        write_at_reset(CONTROL, DO_CLEAR, gap);
        expect_register(LINES_DONE, 0, {"CLEAR_COUNTERS taken ", when});
        expect_register(CW_CLEAN, 0, {"CLEAR_COUNTERS taken ", when});
        expect_register(CW_ERASURE, 0, {"CLEAR_COUNTERS taken ", when});
        expect_register(CW_CORRECTED, 0, {"CLEAR_COUNTERS taken ", when});
        expect_register(CW_UNCORR, 0, {"CLEAR_COUNTERS taken ", when});
        expect_register(DROPPED, 0, {"CLEAR_COUNTERS taken ", when});
        expect_register(REREADS, 0, {"CLEAR_COUNTERS taken ", when});
        expect_status(LOG_OVERFLOW_BIT, "LOG_OVERFLOW", 0, {"CLEAR_COUNTERS taken ", when});
        expect_register(LOG_COUNT, 16, {"CLEAR_COUNTERS taken ", when});

        // Start a copy in the reset
        // The configuration registers take their reset values on the reset's
        // first edge, before the command acts, so a START taken on that edge
        // runs with them and ends at once.
        $display("[%0d] START %s", cycle, when);
        register_write(IRQ_STATUS, 32'h1);
        register_read(LINES_DONE, lines_before);
        register_write(FAILED, FAILED_DEVICE);
        register_write(START_LINE, 32'h300);
        register_write(END_LINE, 32'h304);
        write_at_reset(CONTROL, DO_START, gap);
        wait_idle();
        expect_register(IRQ_STATUS, 32'h7, {"START taken ", when});
        register_read(BASE_LINE, base);
        register_read(LINES_DONE, lines);
        $display("  BASE_LINE 0x%0h, LINES_DONE %0d", base, lines);
        expected_base = (gap == 0) ? 32'h0 : 32'h304;
        check(base == expected_base,
              $sformatf("START taken %s: BASE_LINE 0x%0h, expected 0x%0h", when, base, expected_base));
        check(lines == lines_before + ((gap == 0) ? 32'd0 : 32'd4),
              $sformatf("START taken %s: LINES_DONE %0d after %0d, BASE_LINE 0x%0h", when, lines, lines_before, base));

        // Start with abort in the reset
        $display("[%0d] START with ABORT %s", cycle, when);
        register_write(IRQ_STATUS, 32'h1);
        register_read(NEXT_LINE, next_before);
        register_write(FAILED, FAILED_DEVICE);
        register_write(START_LINE, 32'h400);
        register_write(END_LINE, 32'h404);
        write_at_reset(CONTROL, DO_START | DO_ABORT, gap);
        expect_status(BUSY_BIT, "BUSY", 0, {"START with ABORT taken ", when});
        expect_register(NEXT_LINE, next_before, {"START with ABORT taken ", when});
        expect_register(IRQ_STATUS, 32'h6, {"START with ABORT taken ", when});

        // Check the epoch kept since power-up
        expect_status(EPOCH_BIT, "EPOCH", 0, "configuration resets after power-up");
    endtask

    // A configuration reset with no write in it
    task automatic test_reset_idle();
        logic [11:0] watched [12];
        logic [31:0] kept [12];
        logic [31:0] status_before;
        power_up();

        // Give one command of each kind
        // Each leaves its toggle in the register file set, so the reset must
        // clear every toggle without the core seeing a command.
        $display("[%0d] one command of each kind", cycle);
        register_write(CONTROL, DO_CLEAR);
        run_copy(32'h100, 32'h106, 32'h103);
        register_write(CONTROL, DO_ABORT);
        register_write(CONTROL, DO_POP);
        register_write(IRQ_STATUS, 32'h0);
        expect_register(LOG_COUNT, 5, "LOG_POP on an idle engine");

        // Load every configuration register
        register_write(FAILED, 7);
        register_write(START_LINE, 32'h500);
        register_write(END_LINE, 32'h508);
        register_write(THROTTLE, 32'h20);
        register_write(IRQ_ENABLE, 32'h7);

        // Note the core state
        watched = '{LOG_COUNT, LOG_HEAD, LINES_DONE, CW_CLEAN, CW_ERASURE, CW_CORRECTED, CW_UNCORR,
                    DROPPED, REREADS, IRQ_STATUS, NEXT_LINE, BASE_LINE};
        foreach (watched[index]) begin
            register_read(watched[index], kept[index]);
        end
        register_read(STATUS, status_before);

        // Reset with no write in progress
        $display("[%0d] configuration reset with no write", cycle);
        check(cfg_irq, "cfg_irq low with IRQ_STATUS and IRQ_ENABLE set");
        idle_reset();
        repeat (8) begin
            next_config_cycle();
        end
        foreach (watched[index]) begin
            expect_register(watched[index], kept[index], "configuration reset with no write");
        end
        expect_status(BUSY_BIT, "BUSY", 0, "configuration reset with no write");
        expect_status(EPOCH_BIT, "EPOCH", status_before[EPOCH_BIT], "configuration reset with no write");
        expect_status(LOG_OVERFLOW_BIT, "LOG_OVERFLOW", status_before[LOG_OVERFLOW_BIT], "configuration reset with no write");

        // Check the configuration reset values
        expect_register(FAILED, 0, "configuration register after the reset");
        expect_register(START_LINE, 0, "configuration register after the reset");
        expect_register(END_LINE, 0, "configuration register after the reset");
        expect_register(THROTTLE, 64, "configuration register after the reset");
        expect_register(IRQ_ENABLE, 0, "configuration register after the reset");
    endtask

    // Clear the counters near the edge on which BASE_LINE passes a line
    // The slave takes the CONTROL write on cfg_clk edge E, so the clear acts on
    // clk edge E+2. The held write command of the second line transfers on clk
    // edge E+1+offset, and BASE_LINE passes the line on the edge after. The line
    // and its codewords count on the edge after that, unless the clear acts there.
    task automatic clear_trial(input int offset, input int index);
        logic [31:0] first;
        logic [31:0] lines;
        logic [31:0] clean;
        logic [31:0] erasure;
        logic [31:0] corrected;
        logic [31:0] uncorrectable;
        logic [31:0] codewords;
        logic [31:0] expected_lines;
        longint limit;
        longint clear_edge;
        first = 32'h1000 + 32'(16 * index);

        // Start a copy of two lines, holding the second write
        hold_active = 1;
        hold_line = first + 1;
        release_cycle = NEVER;
        held_offer_cycle = -1;
        held_transfer_edge = -1;
        register_write(FAILED, FAILED_DEVICE);
        register_write(START_LINE, first);
        register_write(END_LINE, first + 2);
        register_write(CONTROL, DO_START);

        // Wait for the held write
        limit = cycle + 400;
        while (held_offer_cycle < 0 && cycle < limit) begin
            next_config_cycle();
        end
        if (held_offer_cycle < 0) begin
            check(0, $sformatf("write command of line 0x%0h never offered", hold_line));
            finish_run();
        end

        // Plan the clear and the release
        // The write is raised six cfg_clk cycles from now, and the slave takes
        // it two cfg_clk edges later, sixteen clk edges from now.
        clear_edge = cycle + 16;
        release_cycle = clear_edge + longint'(offset);
        repeat (6) begin
            next_config_cycle();
        end

        // Write CLEAR_COUNTERS so that it is taken on edge E
        cfg_awvalid = 1'b1;
        cfg_awaddr = CONTROL;
        cfg_wvalid = 1'b1;
        cfg_wdata = DO_CLEAR;
        cfg_wstrb = 4'hF;
        cfg_bready = 1'b1;
        next_config_cycle();
        check(cfg_awready && cfg_wready, "slave readies not raised for CLEAR_COUNTERS");
        next_config_cycle();
        check(cycle == clear_edge, $sformatf("CLEAR_COUNTERS taken on clk edge %0d, planned %0d", cycle, clear_edge));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        next_config_cycle();
        cfg_bready = 1'b0;

        // Let the copy end and read the counts
        wait_idle();
        hold_active = 0;
        register_read(LINES_DONE, lines);
        register_read(CW_CLEAN, clean);
        register_read(CW_ERASURE, erasure);
        register_read(CW_CORRECTED, corrected);
        register_read(CW_UNCORR, uncorrectable);
        codewords = clean + erasure + corrected + uncorrectable;
        $display("[%0d] offset %0d: write of line 0x%0h on clk edge %s, LINES_DONE %0d, codewords %0d (%0d %0d %0d %0d)",
                 cycle, offset, hold_line, edge_name(held_transfer_edge - clear_edge), lines, codewords,
                 clean, erasure, corrected, uncorrectable);
        check(held_transfer_edge == clear_edge + longint'(offset) + 1,
              $sformatf("write command of line 0x%0h on clk edge %s, planned %s", hold_line,
                        edge_name(held_transfer_edge - clear_edge), edge_name(longint'(offset) + 1)));
        expected_lines = (held_transfer_edge > clear_edge) ? 32'd1 : 32'd0;
        check(codewords == 8 * lines && lines == expected_lines,
              $sformatf("counters cleared with BASE_LINE moving (write command on clk edge %s): LINES_DONE %0d with %0d codewords, expected %0d with %0d",
                        edge_name(held_transfer_edge - clear_edge), lines, codewords, expected_lines, 8 * expected_lines));
    endtask

    // Sweep the clear across the base move
    task automatic test_clear_on_count();
        power_up();
        for (int offset = -6; offset <= 6; offset++) begin
            clear_trial(offset, offset + 6);
        end
    endtask

    // Hold rst_n low for three cycles with the engine idle, and wait for the flush
    task automatic core_reset();
        longint limit;
        $display("[%0d] core reset", cycle);
        @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b0;
        repeat (3) begin
            @(posedge clk);
        end
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        limit = cycle + 200;
        @(posedge clk);
        #(DRIVE_DELAY);
        while (cmd_flush && cycle < limit) begin
            @(posedge clk);
            #(DRIVE_DELAY);
        end
        check(!cmd_flush, "flush still pending 200 cycles after a core reset");
    endtask

    // Copy a range of lines with the write port stalled from the START write on
    // A copy of 64 lines returns its 128 beats within 200 cycles, and all but
    // the one in the output stage wait in the line buffer.
    task automatic stalled_copy(input logic [31:0] first, input logic [31:0] last, input int stall,
                                input bit reset_in_stall);
        longint returned_before;
        longint taken_before;
        longint writes_before;
        longint waiting;
        string note;
        note = "";
        if (reset_in_stall) begin
            note = ", core reset in the stall";
        end
        $display("[%0d] copy of lines 0x%0h to 0x%0h, write port stalled for %0d cycles%s", cycle, first, last - 1,
                 stall, note);
        register_write(FAILED, FAILED_DEVICE);
        register_write(START_LINE, first);
        register_write(END_LINE, last);
        returned_before = beats_returned;
        taken_before = beats_taken;
        writes_before = writes_taken;
        stall_from = cycle;
        stall_until = cycle + longint'(stall);
        register_write(CONTROL, DO_START);
        while (cycle < stall_until - 2) begin
            @(posedge clk);
        end

        // Count the beats that wait for the write port
        #(DRIVE_DELAY);
        waiting = (beats_returned - returned_before) - (beats_taken - taken_before);
        $display("[%0d] %0d beats returned and not transferred at the end of the stall", cycle, waiting);
        check(waiting >= 64, $sformatf("only %0d beats waiting at the end of the stall, expected 64 or more", waiting));
        if (reset_in_stall) begin
            stall_until = NEVER;
            core_reset();
            stall_until = cycle;
            register_write(IRQ_STATUS, 32'h7);
            return;
        end
        wait_idle();
        check(writes_taken - writes_before == 64'(last - first),
              $sformatf("%0d write commands in a copy of %0d lines", writes_taken - writes_before, last - first));
        check(beats_taken - taken_before == 64'(2 * (last - first)),
              $sformatf("%0d write-data beats in a copy of %0d lines", beats_taken - taken_before, last - first));
        expect_register(LINES_DONE, lines_expected + last - first, "copy with the write port stalled");
        lines_expected += last - first;
        register_write(IRQ_STATUS, 32'h7);
    endtask

    // Copy with the write port stalled after a core reset
    // The first copy leaves the line buffer empty with its read pointer moved
    // past the beats that waited. A core reset then empties the buffer, and
    // the next copy's waiting beats must leave as written, each compared with
    // its rebuilt beat at the write-data port. The same follows a reset taken
    // while beats wait.
    task automatic test_core_reset_buffer();
        power_up();
        stalled_copy(32'h2000, 32'h2040, 200, 0);
        core_reset();
        lines_expected = '0;
        stalled_copy(32'h3000, 32'h3040, 200, 0);
        stalled_copy(32'h4010, 32'h4050, 200, 1);
        lines_expected = '0;
        stalled_copy(32'h5020, 32'h5060, 200, 0);
        check(held_beat.size() == 0, $sformatf("%0d write-data beats held with no write command", held_beat.size()));
    endtask

    // Run the named test
    initial begin
        dse_tb_pkg::codec::field_init();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        $display("test %s", test_name);
        case (test_name)
            "cfg_reset_write": test_reset_commands(0);
            "cfg_reset_before": test_reset_commands(1);
            "cfg_reset_idle": test_reset_idle();
            "clear_on_count": test_clear_on_count();
            "core_reset_buffer": test_core_reset_buffer();
            default: check(0, $sformatf("unknown test '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
