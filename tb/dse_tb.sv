// Device-sparing engine testbench

`timescale 1ns/1ps

module dse_tb;

    import dse_tb_pkg::*;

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
    localparam int FLUSHING_BIT = 1;
    localparam int ABORTED_BIT = 2;
    localparam int CONFIG_ERROR_BIT = 3;
    localparam int LOG_NOT_EMPTY_BIT = 4;
    localparam int LOG_OVERFLOW_BIT = 5;
    localparam int EPOCH_BIT = 8;
    localparam logic [31:0] STATUS_MASK = 32'h13F;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Write-ready modes
    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_DROPS = 3;
    localparam int READY_PATTERN = 4;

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

    // Driven values, applied a quarter period after each edge
    logic next_rr_valid = 0;
    logic [8:0] next_rr_tag = '0;
    logic [671:0] next_rr_data = '0;
    logic next_snp_valid = 0;
    logic [31:0] next_snp_addr = '0;
    logic next_wd_ready = 0;
    logic next_cmd_ready = 0;
    logic next_cmd_flush_ack = 0;
    logic next_cfg_awvalid = 0;
    logic [11:0] next_cfg_awaddr = '0;
    logic next_cfg_wvalid = 0;
    logic [31:0] next_cfg_wdata = '0;
    logic [3:0] next_cfg_wstrb = '0;
    logic next_cfg_bready = 0;
    logic next_cfg_arvalid = 0;
    logic [11:0] next_cfg_araddr = '0;
    logic next_cfg_rready = 0;
    logic next_rst_n = 0;
    logic next_cfg_rst_n = 0;

    // Run settings
    string test_name = "workload";
    int seed = 1;
    real period_ns = 0.941;
    realtime half_period;
    realtime drive_delay;
    longint watchdog_cycles = 150000;
    bit verbose = 0;
    bit trace_cfg = 0;

    // Drive both clocks from one loop so that their rising edges share a time step
    initial begin
        string text;
        if ($value$plusargs("period_ns=%s", text)) begin
            period_ns = text.atoreal();
        end
        half_period = $floor(period_ns * 500.0 + 0.5) / 1000.0;

        drive_delay = $floor(half_period * 500.0) / 1000.0;
        forever begin
            #(half_period);
            clk = ~clk;
            if (clk) begin
                cfg_clk = ~cfg_clk;
            end
        end
    end

    // Apply driven values after the edge so that no input races a delayed clock
    always @(posedge clk) begin
        #(drive_delay);
        rr_valid = next_rr_valid;
        rr_tag = next_rr_tag;
        rr_data = next_rr_data;
        snp_valid = next_snp_valid;
        snp_addr = next_snp_addr;
        wd_ready = next_wd_ready;
        cmd_ready = next_cmd_ready;
        cmd_flush_ack = next_cmd_flush_ack;
        rst_n = next_rst_n;
    end

    always @(posedge cfg_clk) begin
        #(drive_delay);
        cfg_awvalid = next_cfg_awvalid;
        cfg_awaddr = next_cfg_awaddr;
        cfg_wvalid = next_cfg_wvalid;
        cfg_wdata = next_cfg_wdata;
        cfg_wstrb = next_cfg_wstrb;
        cfg_bready = next_cfg_bready;
        cfg_arvalid = next_cfg_arvalid;
        cfg_araddr = next_cfg_araddr;
        cfg_rready = next_cfg_rready;
        cfg_rst_n = next_cfg_rst_n;
    end

    // Scheduler settings that the tests change
    int latency_min = 4;
    int latency_max = 4;
    bit return_random_order = 0;
    int return_spacing = 0;
    int return_skip_percent = 0;
    int cmd_ready_percent = 100;
    int cmd_credit = -1;
    int wd_mode = READY_HIGH;
    int wd_ready_percent = 100;
    int drop_period_min = 16;
    int drop_period_max = 16;
    string wd_pattern = "1";
    int snoop_percent = 0;
    int snoop_reread_percent = 0;
    int snoop_done_percent = 0;
    int snoop_offer_percent = 0;
    int flush_delay = 0;
    bit hammer_on = 0;
    logic [31:0] hammer_address = '0;
    line_maker maker = new;
    bit snoop_on_read [logic [31:0]];
    int slow_latency [logic [31:0]];

    // Scheduler and scoreboard state
    typedef struct {
        int id;
        int beat;
        longint due;
    } pending_t;

    longint cycle = 0;
    bit checks_on = 0;
    bit epoch = 0;
    int errors = 0;
    bit copy_active = 0;
    int copy_number = 0;
    logic [31:0] copy_start = '0;
    logic [31:0] copy_end = '0;
    logic [31:0] next_new = '0;
    logic [31:0] base = '0;
    int copy_failed = 0;
    longint abort_deadline = -1;
    read_record reads [$];
    pending_t pending [$];
    line_t dram [logic [31:0]];
    int last_return [0:511];
    int held [0:511];
    int held_count = 0;
    int line_last_read [logic [31:0]];
    int line_reads [logic [31:0]];
    bit line_done [logic [31:0]];
    longint commit_cycle [logic [31:0]];
    longint last_snoop [logic [31:0]];
    longint snoop_before_commit [logic [31:0]];
    int coverage [string];

    // Expected counters, log and interrupt status
    longint expect_lines = 0;
    longint expect_codewords [0:3] = '{0, 0, 0, 0};
    longint expect_rereads = 0;
    longint returns_counted = 0;
    longint beats_counted = 0;
    logic [31:0] expect_log [$];
    bit expect_overflow = 0;
    bit expect_irq_uncorrectable = 0;
    bit expect_irq_core_reset = 0;

    // Port history for the protocol checks
    logic previous_rst_n = 0;
    logic previous_flush = 0;
    logic previous_ack = 0;
    logic previous_cmd_valid = 0;
    logic previous_cmd_ready = 0;
    logic [41:0] previous_cmd = '0;
    logic previous_wd_valid = 0;
    logic previous_wd_ready = 0;
    logic [680:0] previous_wd = '0;
    bit cmd_offer_open = 0;
    bit snoop_taken = 0;
    bit command_taken = 0;
    logic previous_cfg_rst_n = 0;
    logic previous_bvalid = 0;
    logic previous_bready = 0;
    logic [1:0] previous_bresp = '0;
    logic previous_rvalid = 0;
    logic previous_rready = 0;
    logic [33:0] previous_read = '0;

    // Window and stale state as the specification defines them
    longint first_offer [logic [31:0]];
    longint reread_offer [logic [31:0]];
    bit stale [logic [31:0]];
    longint stale_cycle [logic [31:0]];
    longint done_cycle [logic [31:0]];
    logic [31:0] window_base = '0;
    longint base_arrival [logic [31:0]];
    int base_rereads [logic [31:0]];
    longint hold_cycle [logic [31:0]];
    logic [31:0] read_taken_address = '0;
    bit read_taken = 0;
    bit reread_taken = 0;

    // Reset placed on a chosen transfer
    localparam int TRIGGER_NONE = 0;
    localparam int TRIGGER_READ = 1;
    localparam int TRIGGER_WRITE = 2;
    localparam int TRIGGER_WRITE_DATA = 3;
    localparam int TRIGGER_WITHDRAW = 4;
    int reset_trigger = TRIGGER_NONE;
    longint trigger_edge = -1;
    realtime trigger_time = 0;

    // Command-ready choices for the collision cases
    bit ready_after_offer = 0;
    bit collide_reads = 0;
    bit collide_rereads = 0;
    bit collide_lines [logic [31:0]];
    bit hold_read_on = 0;
    logic [31:0] hold_read_address = '0;
    longint hold_read_seen = -1;
    int reads_open = 0;
    int writes_open = 0;

    // Re-read placed next to the edge on which BASE_LINE reaches its line
    localparam int EDGE_OFF = 0;
    localparam int EDGE_HOLD_WRITE = 1;
    localparam int EDGE_PLACE_REREAD = 2;
    localparam int EDGE_PLACED = 3;
    int edge_state = EDGE_OFF;
    logic [31:0] edge_slow_line = '0;
    logic [31:0] edge_line = '0;
    int edge_between = 0;
    int edge_offset = 0;
    bit edge_snooped = 0;
    longint edge_reread = -1;

    // IRQ_STATUS clear placed next to the edge on which BASE_LINE passes a chosen line
    localparam int CLEAR_OFF = 0;
    localparam int CLEAR_HOLD = 1;
    localparam int CLEAR_WATCH = 2;
    localparam int CLEAR_RELEASE = 3;
    localparam int CLEAR_DONE = 4;
    int clear_state = CLEAR_OFF;
    logic [31:0] clear_line = '0;
    int clear_lag = 1;
    int clear_offset = 0;
    bit clear_held = 0;
    longint clear_edge = -1;
    longint clear_release = -1;

    // Beats returned ahead of their reads
    bit early_on = 0;
    bit early_driven = 0;
    logic [31:0] early_address = '1;
    int early_count = 0;
    int early_beat = 0;
    longint early_injected = 0;
    bit early_seen [logic [31:0]];

    // Driven return beat and snoop queues
    int driven_id = -1;
    int driven_beat = 0;
    longint last_drive = -1000;
    logic [31:0] snoop_queue [$];
    logic [31:0] delayed_address [$];
    longint delayed_due [$];
    longint next_drop = 0;
    int pattern_index = 0;
    int flush_state = 0;
    int flush_timer = 0;

    // Monitors for the figures
    longint capture_edge [0:511];
    bit capture_alone [0:511];
    longint last_capture = -1000;
    longint last_transfer = -1000;
    longint last_ready_low = -1000;
    int latency_worst = -1;
    int latency_samples = 0;
    int lines_waiting = 0;
    int lines_waiting_most = 0;
    bit record_transfers = 0;
    longint transfer_edges [$];
    longint beats_transferred = 0;
    longint commands_seen = 0;
    longint wd_valid_cycles = 0;
    bit saw_snoop_hold = 0;
    bit record_captures = 0;
    longint capture_cycles [$];
    longint last_new_read = 0;

    // Report a failed check
    task automatic fail(input string message);
        errors++;
        if (errors <= 25) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
        if (errors == 25) begin
            $display("too many errors, stopping");
            $display("BENCH FAIL");
            $finish(0);
        end
    endtask

    // End the run with its verdict as the last line
    task automatic finish_run();
        if (latency_samples > 0) begin
            $display("FIGURE latency_cycles %0d", latency_worst);
        end else begin
            errors++;
            $display("ERROR no beat crossed the engine without contention, so latency was not measured");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish(0);
    endtask

    // Count a covered case
    function automatic void cover_case(input string name);
        if (coverage.exists(name)) begin
            coverage[name] = coverage[name] + 1;
        end else begin
            coverage[name] = 1;
        end
    endfunction

    // Record how often the line maker built a case
    function automatic void note_hits(input string name, input int hits);
        if (hits > 0) begin
            coverage[name] = hits;
        end
    endfunction

    // Fail when a case was never reached
    task automatic require_case(input string name);
        if (!coverage.exists(name)) begin
            fail($sformatf("case not reached: %s", name));
        end else begin
            $display("  covered %0d times: %s", coverage[name], name);
        end
    endtask

    // Read a line from the memory image
    function automatic line_t memory_line(input logic [31:0] address);
        if (!dram.exists(address)) begin
            dram[address] = maker.make_line(address, copy_failed);
        end
        return dram[address];
    endfunction

    // Check the outputs that reset defines
    // The outputs come from registers, so they take their reset values in the cycle after each edge that samples rst_n low.
    task automatic check_reset_outputs();
        if (previous_rst_n === 1'b0) begin
            if (cmd_flush !== 1'b1) begin
                fail("cmd_flush is not high after an edge that sampled rst_n low");
            end
            if (wd_valid !== 1'b0 || cmd_valid !== 1'b0 || snp_ready !== 1'b0) begin
                fail($sformatf("wd_valid %b cmd_valid %b snp_ready %b after an edge that sampled rst_n low", wd_valid, cmd_valid, snp_ready));
            end
        end else if ($isunknown({wd_valid, cmd_valid, snp_ready, cmd_flush})) begin
            fail("unknown control output after reset");
        end
    endtask

    // Check the flush handshake and the stability of offered transfers
    task automatic check_protocol();
        if (previous_flush === 1'b1 && previous_rst_n === 1'b1 && previous_ack === 1'b1 && cmd_flush !== 1'b0) begin
            fail("cmd_flush did not fall in the cycle after cmd_flush_ack was sampled");
        end
        if (previous_flush === 1'b1 && (previous_ack !== 1'b1 || previous_rst_n !== 1'b1) && cmd_flush !== 1'b1) begin
            fail("cmd_flush fell without cmd_flush_ack");
        end
        if (cmd_flush === 1'b1 && cmd_valid === 1'b1) begin
            fail("command offered while cmd_flush is high");
        end
        if (previous_rst_n === 1'b1 && previous_cmd_valid === 1'b1 && previous_cmd_ready !== 1'b1) begin
            if (cmd_valid !== 1'b1) begin
                fail("cmd_valid fell before the transfer");
            end else if ({cmd_write, cmd_poison, cmd_addr, cmd_tag} !== previous_cmd) begin
                fail("command changed before the transfer");
            end
        end
        if (previous_rst_n === 1'b1 && previous_wd_valid === 1'b1 && previous_wd_ready !== 1'b1) begin
            if (wd_valid !== 1'b1) begin
                fail("wd_valid fell before the transfer");
            end else if ({wd_tag, wd_data} !== previous_wd) begin
                fail("write data changed before the transfer");
            end
        end
    endtask

    // Forget beats and held data at a flush
    task automatic discard_all();
        pending.delete();
        for (int t = 0; t < 512; t++) begin
            held[t] = -1;
        end
        held_count = 0;
    endtask

    // Apply a core reset to the model
    task automatic note_core_reset();
        if (cfg_rst_n === 1'b0) begin
            epoch = 0;
        end else begin
            epoch = ~epoch;
        end
        copy_active = 0;
        for (int t = 0; t < 512; t++) begin
            last_return[t] = -1;
        end
        lines_waiting = 0;
        expect_lines = 0;
        expect_codewords = '{0, 0, 0, 0};
        expect_rereads = 0;
        returns_counted = 0;
        beats_counted = 0;
        expect_log.delete();
        expect_overflow = 0;
        expect_irq_uncorrectable = 0;
        expect_irq_core_reset = 1;
        cover_case("core reset");
    endtask

    // Advance the window base past written lines, counting each
    task automatic advance_base();
        read_record record;
        int poisoned;
        bit overflowed;
        bit previous_overflowed;
        poisoned = 0;
        previous_overflowed = 0;
        while (base < next_new && line_done.exists(base)) begin
            record = reads[line_last_read[base]];
            overflowed = 0;
            expect_lines++;
            for (int b = 0; b < 2; b++) begin
                for (int k = 0; k < 4; k++) begin
                    expect_codewords[record.outcomes[b][k]]++;
                end
            end
            if (record.poison) begin
                poisoned++;
                expect_irq_uncorrectable = 1;
                if (expect_log.size() < 16) begin
                    expect_log.push_back(base);
                end else begin
                    expect_overflow = 1;
                    overflowed = 1;
                    cover_case("log overflow");
                    if (previous_overflowed) begin
                        cover_case("overflowed uncorrectable lines in consecutive core cycles");
                    end
                end
            end
            previous_overflowed = overflowed;
            base = base + 1;
        end
        if (poisoned >= 2) begin
            cover_case("uncorrectable lines counted in consecutive core cycles");
        end
    endtask

    // Note the first cycle of each command offer
    // The engine chooses from its tables as updated in the cycle before, snoop included.
    task automatic observe_offer();
        int id0;
        int id1;
        logic [31:0] address;
        address = cmd_addr;
        if (previous_rst_n === 1'b1 && cmd_valid === 1'b1 && !cmd_offer_open) begin
            if (cmd_write === 1'b1) begin
                if (!commit_cycle.exists(address)) begin
                    commit_cycle[address] = cycle;
                end
                id0 = held[{cmd_tag, 1'b0}];
                id1 = held[{cmd_tag, 1'b1}];
                if (id0 < 0 || id1 < 0) begin
                    fail($sformatf("write command of line %0h offered before both beats were transferred", address));
                end
                if (stale.exists(address)) begin
                    fail($sformatf("write command of line %0h offered while the line is stale (snoop in cycle %0d)", address, stale_cycle[address]));
                end
            end else if (copy_active && first_offer.exists(address)) begin
                if (!stale.exists(address)) begin
                    fail($sformatf("re-read of line %0h offered while the line is not stale", address));
                end
                reread_offer[address] = cycle;
            end else if (copy_active) begin
                first_offer[address] = cycle;
                if (address != next_new) begin
                    fail($sformatf("new read of line %0h offered, expected %0h", address, next_new));
                end else if (address - window_base >= 128) begin
                    fail($sformatf("read of line %0h offered with BASE_LINE at %0h", address, window_base));
                end
                if (abort_deadline >= 0 && cycle > abort_deadline) begin
                    fail($sformatf("new read of line %0h offered after ABORT", address));
                end
            end
        end
        cmd_offer_open = (cmd_valid === 1'b1 && cmd_ready !== 1'b1 && rst_n === 1'b1);
    endtask

    // Move the window base as BASE_LINE moves
    // On each edge it passes the line at the base when that line's write command was transferred on an earlier edge, so one line a cycle at most.
    task automatic walk_base();
        if (!copy_active) begin
            return;
        end
        if (window_base < next_new && done_cycle.exists(window_base) && done_cycle[window_base] < cycle) begin
            window_base = window_base + 1;
            base_arrival[window_base] = cycle;
            if (reread_taken && read_taken_address == window_base) begin
                cover_case("re-read transferred on the edge on which BASE_LINE reaches its line");
            end
        end
    endtask

    // Check snp_ready against the hold on a base line re-read three times
    // snp_ready comes from a register, so in each cycle it follows what the edge before left: BASE_LINE, the re-reads of that line transferred while it was at BASE_LINE, and whether its write command is offered in this cycle or was offered earlier.
    task automatic check_snoop_hold();
        bit hold;
        logic [31:0] line;
        if (previous_rst_n !== 1'b1) begin
            return;
        end
        line = window_base;
        hold = copy_active && hold_cycle.exists(line) && hold_cycle[line] < cycle && !commit_cycle.exists(line) && !(cmd_valid === 1'b1 && cmd_write === 1'b1 && cmd_addr == line);
        if (hold && snp_ready !== 1'b0) begin
            fail($sformatf("snp_ready high while line %0h at BASE_LINE has been re-read %0d times there (the third on edge %0d) without its write command", line, base_rereads[line], hold_cycle[line]));
        end
        if (!hold && snp_ready !== 1'b1) begin
            fail($sformatf("snp_ready low with no reset and BASE_LINE at line %0h, re-read %0d times there", line, base_rereads.exists(line) ? base_rereads[line] : 0));
        end
        if (hold) begin
            cover_case("snoop hold on the base line");
        end
    endtask

    // Choose cmd_ready of the next cycle
    task automatic drive_command_ready();
        bit waiting;
        bit taken_next;
        waiting = (rst_n === 1'b1 && previous_rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready !== 1'b1);
        if (ready_after_offer) begin
            next_cmd_ready = waiting;
        end else begin
            next_cmd_ready = (cmd_credit != 0) && ($urandom_range(99, 0) < cmd_ready_percent);
        end

        // Hold one read on the port
        if (hold_read_on && waiting && cmd_write === 1'b0 && cmd_addr == hold_read_address) begin
            next_cmd_ready = 1'b0;
            if (hold_read_seen < 0) begin
                hold_read_seen = cycle;
            end
        end

        // Place a re-read next to the edge on which BASE_LINE reaches its line
        if (edge_state != EDGE_OFF) begin
            place_edge_reread(waiting);
        end

        // Time a held write against a clear of IRQ_STATUS
        if (clear_state != CLEAR_OFF) begin
            place_irq_clear(waiting);
        end

        // Hold each new read and return one beat before its transfer
        if (early_on && waiting && cmd_write === 1'b0 && !line_reads.exists(cmd_addr) && !early_seen.exists(cmd_addr)) begin
            hold_early_read();
        end

        // Snoop a waiting read in the cycle of its transfer
        taken_next = waiting && next_cmd_ready && cmd_write === 1'b0 && next_snp_valid === 1'b0;
        if (taken_next && collide_lines.exists(cmd_addr)) begin
            if ((collide_reads && !line_reads.exists(cmd_addr)) || (collide_rereads && line_reads.exists(cmd_addr) && line_reads[cmd_addr] == 1)) begin
                next_snp_valid = 1'b1;
                next_snp_addr = cmd_addr;
            end
        end
    endtask

    // Time the slow base line's write and the next line's re-read
    // Once the slow line's beats have left, its write waits on the port until a snoop has made the chosen line stale with both of its beats gone, so the re-read is the next command. Its transfer then waits for the chosen edge.
    task automatic place_edge_reread(input bit waiting);
        read_record record;
        longint target;
        case (edge_state)
            EDGE_HOLD_WRITE: begin
                if (!line_last_read.exists(edge_slow_line) || !line_last_read.exists(edge_line)) begin
                    return;
                end
                record = reads[line_last_read[edge_slow_line]];
                if (!record.transferred[0] || !record.transferred[1]) begin
                    return;
                end
                if (!waiting) begin
                    next_cmd_ready = 1'b0;
                end else if (cmd_write !== 1'b1 || cmd_addr != edge_slow_line) begin
                    next_cmd_ready = 1'b1;
                end else if (stale.exists(edge_line)) begin
                    next_cmd_ready = 1'b1;
                    edge_state = EDGE_PLACE_REREAD;
                end else begin
                    next_cmd_ready = 1'b0;
                    record = reads[line_last_read[edge_line]];
                    if (!edge_snooped && record.transferred[0] && record.transferred[1]) begin
                        snoop_queue.push_back(edge_line);
                        edge_snooped = 1;
                    end
                end
            end
            EDGE_PLACE_REREAD: begin
                if (done_cycle.exists(edge_slow_line)) begin
                    target = done_cycle[edge_slow_line] + 1 + edge_between + edge_offset;
                    next_cmd_ready = (cycle + 1 >= target);
                end
            end
            default: ;
        endcase
    endtask

    // Hold the chosen line's write, then transfer it so that BASE_LINE passes the line next to the clear
    // A clear of IRQ_STATUS acts on the second clk edge after the cfg_clk edge that takes the write. That edge is the one after the first clk edge that sees cfg_awready high, so the clear acts three edges after it. BASE_LINE passes a line on the edge after the line's write command transfer.
    task automatic place_irq_clear(input bit waiting);
        bit held;
        held = waiting && cmd_write === 1'b1 && cmd_addr == clear_line;

        // Take other commands a cycle after their offer, and keep the line's write waiting
        if (clear_state == CLEAR_HOLD || clear_state == CLEAR_WATCH) begin
            next_cmd_ready = waiting && !held;
            if (held) begin
                clear_held = 1;
            end
        end

        // Work out the clear's edge and the transfer edge that puts the line's event next to it
        if (clear_state == CLEAR_WATCH && cfg_awvalid === 1'b1 && cfg_awready === 1'b1 && cfg_awaddr == IRQ_STATUS) begin
            clear_edge = cycle + 3;
            clear_release = clear_edge - clear_offset - clear_lag;
            clear_state = CLEAR_RELEASE;
            if (!held || clear_release <= cycle) begin
                fail($sformatf("cannot place the write of line %0h for a clear on edge %0d", clear_line, clear_edge));
            end
        end

        // Release the write for the chosen edge
        if (clear_state == CLEAR_RELEASE) begin
            next_cmd_ready = held && cycle + 1 >= clear_release;
            if (next_cmd_ready) begin
                clear_state = CLEAR_DONE;
            end
        end
    endtask

    // Drive a beat of an offered read that is not yet transferred
    task automatic hold_early_read();
        line_t line;
        next_cmd_ready = 1'b0;
        if (early_address != cmd_addr) begin
            early_address = cmd_addr;
            early_count = 0;
        end

        // Wait a cycle, then take the first free return cycle
        if (early_count == 0) begin
            early_count = 1;
        end else if (early_count == 1) begin
            if (next_rr_valid !== 1'b1) begin
                line = memory_line(cmd_addr);
                next_rr_valid = 1'b1;
                next_rr_tag = {epoch, cmd_addr[6:0], 1'(early_beat)};
                next_rr_data = {32'($urandom), line[early_beat][639:0]};
                early_driven = 1;
                early_beat = 1 - early_beat;
                early_count = 2;
            end
        end else begin
            // Keep the read offered while the beat passes ingress
            early_count++;
            if (early_count >= 5) begin
                early_seen[cmd_addr] = 1;
            end
        end
    endtask

    // Lower rst_n for the next cycle when it carries the chosen transfer
    task automatic place_reset();
        bit waiting;
        bit hit;
        waiting = (previous_rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready !== 1'b1);
        case (reset_trigger)
            TRIGGER_READ: hit = waiting && cmd_write === 1'b0;
            TRIGGER_WRITE: hit = waiting && cmd_write === 1'b1;
            TRIGGER_WITHDRAW: hit = waiting && cmd_write === 1'b1 && next_snp_valid === 1'b0;
            TRIGGER_WRITE_DATA: hit = (previous_rst_n === 1'b1 && wd_valid === 1'b1 && wd_ready !== 1'b1);
            default: hit = 0;
        endcase
        if (!hit) begin
            return;
        end
        next_rst_n = 1'b0;
        trigger_edge = cycle + 1;
        trigger_time = $realtime;
        case (reset_trigger)
            TRIGGER_WRITE_DATA: begin
                next_wd_ready = 1'b1;
            end
            TRIGGER_WITHDRAW: begin
                next_cmd_ready = 1'b0;
                next_snp_valid = 1'b1;
                next_snp_addr = cmd_addr;
            end
            default: begin
                next_cmd_ready = 1'b1;
            end
        endcase
        reset_trigger = TRIGGER_NONE;
    endtask

    // Apply a live write that the engine has taken
    task automatic observe_snoop();
        logic [31:0] address;
        address = snp_addr;
        if (copy_active && address >= copy_start && address < copy_end) begin
            if (line_done.exists(address)) begin
                cover_case("snoop after the write-back was accepted");
                if (address > base) begin
                    cover_case("snoop of a finished line that BASE_LINE has not passed");
                end
            end
            if (commit_cycle.exists(address) && commit_cycle[address] == cycle) begin
                cover_case("snoop in the cycle the write command is first offered");
            end
            if (address == base && next_new - base == 128 && !line_done.exists(address)) begin
                cover_case("snoop of the base line with the window full");
            end
            foreach (pending[i]) begin
                if (reads[pending[i].id].address == address && reads[pending[i].id].copy == copy_number) begin
                    cover_case("snoop during an outstanding read");
                    if (reads[pending[i].id].reread) begin
                        cover_case("second snoop after the re-read issued");
                    end
                    if (maker.force_bad.exists(address)) begin
                        cover_case("snoop of a line holding an uncorrectable codeword");
                    end
                    break;
                end
            end
            if (!commit_cycle.exists(address)) begin
                snoop_before_commit[address] = cycle;
            end

            // Mark the line stale from the first offer of its read until its write command is offered
            if (first_offer.exists(address) && !commit_cycle.exists(address)) begin
                stale[address] = 1;
                stale_cycle[address] = cycle;
                if (read_taken && !reread_taken && read_taken_address == address) begin
                    cover_case("snoop in the cycle the read is transferred");
                end
                if (reread_taken && read_taken_address == address) begin
                    cover_case("snoop in the cycle the re-read is transferred");
                end
                if (!line_reads.exists(address)) begin
                    cover_case("snoop of a line whose read is offered and not transferred");
                end
                if (line_last_read.exists(address) && reads[line_last_read[address]].transferred[0] && reads[line_last_read[address]].transferred[1]) begin
                    cover_case("snoop of a line with both beats transferred and no write command");
                end
            end
        end else begin
            cover_case("snoop outside the copy");
        end
        last_snoop[address] = cycle;
        dram[address] = maker.make_line(address, copy_failed);
    endtask

    // Take a read command
    task automatic accept_read();
        read_record record;
        pending_t entry;
        int id;
        logic [31:0] address;
        outcomes_t outcomes;
        address = cmd_addr;
        record = new;
        record.address = address;
        record.tag = cmd_tag;
        record.accepted = cycle;
        record.copy = copy_number;
        record.reread = 0;
        record.captured = 0;
        record.transferred = '{0, 0};
        if (cmd_poison !== 1'b0) begin
            fail("read command with cmd_poison set");
        end
        if (cmd_tag !== {epoch, address[6:0]}) begin
            fail($sformatf("read tag %h for line %0h, epoch %0d", cmd_tag, address, epoch));
        end
        if (!copy_active) begin
            fail($sformatf("read of line %0h with no copy running", address));
        end else if (address < copy_start || address >= copy_end) begin
            fail($sformatf("read of line %0h outside the range", address));
        end else if (line_reads.exists(address)) begin
            // Check a re-read
            record.reread = 1;
            if (line_done.exists(address)) begin
                fail($sformatf("read of line %0h after its write command", address));
            end
            if (!stale.exists(address)) begin
                fail($sformatf("re-read of line %0h that no snoop made stale", address));
            end
            stale.delete(address);
            line_reads[address] = line_reads[address] + 1;
            expect_rereads++;
            reread_taken = 1;
            cover_case("re-read");

            // Count re-reads transferred while the line is at BASE_LINE
            // The window base has not yet walked on this edge, so it holds BASE_LINE of the cycle that carried the transfer.
            if (window_base == address) begin
                base_rereads[address] = base_rereads.exists(address) ? base_rereads[address] + 1 : 1;
                if (base_rereads[address] == 3) begin
                    hold_cycle[address] = cycle;
                end
            end
            if (base_arrival.exists(address) && cycle == base_arrival[address] + 1) begin
                cover_case("re-read transferred on the edge after BASE_LINE reaches its line");
            end

            // Snoop the placed re-read's line from the next cycle on, and return its later reads quickly
            if (edge_state == EDGE_PLACE_REREAD && address == edge_line) begin
                edge_reread = cycle;
                edge_state = EDGE_PLACED;
                slow_latency.delete(address);
                hammer_address = address;
                hammer_on = 1;
            end
        end else begin
            // Check a new read
            if (address != next_new) begin
                fail($sformatf("new read of line %0h, expected %0h", address, next_new));
            end
            if (address - window_base >= 128) begin
                fail($sformatf("read of line %0h transferred with BASE_LINE at %0h", address, window_base));
            end
            line_reads[address] = 1;
            read_taken = 1;
            next_new = address + 1;
            last_new_read = cycle;
        end
        foreach (pending[i]) begin
            if (reads[pending[i].id].tag[6:0] == address[6:0]) begin
                fail($sformatf("second read outstanding in slot %0d", address[6:0]));
                break;
            end
        end

        // Perform the read and work out the expected write data
        record.data = memory_line(address);
        record.poison = 0;
        for (int b = 0; b < 2; b++) begin
            record.expected[b] = codec::rebuild_beat(record.data[b], copy_failed, outcomes);
            record.outcomes[b] = outcomes;
            for (int k = 0; k < 4; k++) begin
                if (outcomes[k] == UNCORRECTABLE) begin
                    record.poison = 1;
                end
                cover_case($sformatf("outcome %0d", outcomes[k]));
            end
        end
        id = reads.size();
        reads.push_back(record);
        line_last_read[address] = id;
        read_taken_address = address;

        // Schedule both beats
        for (int b = 0; b < 2; b++) begin
            entry.id = id;
            entry.beat = b;
            if (slow_latency.exists(address)) begin
                entry.due = cycle + slow_latency[address];
            end else begin
                entry.due = cycle + $urandom_range(latency_max, latency_min);
            end
            pending.push_back(entry);
        end

        // Arrange snoops that the test asked for
        if (!record.reread && snoop_on_read.exists(address)) begin
            snoop_queue.push_back(address);
        end
        if (record.reread && $urandom_range(99, 0) < snoop_reread_percent) begin
            delayed_address.push_back(address);
            delayed_due.push_back(cycle + $urandom_range(6, 1));
        end
    endtask

    // Take a write command
    task automatic accept_write();
        logic [31:0] address;
        read_record record;
        int id0;
        int id1;
        longint limit;
        bit live_after;
        address = cmd_addr;
        if (cmd_tag !== {epoch, address[6:0]}) begin
            fail($sformatf("write tag %h for line %0h, epoch %0d", cmd_tag, address, epoch));
        end
        if (!copy_active || address < copy_start || address >= copy_end || !line_reads.exists(address)) begin
            fail($sformatf("write of line %0h that the copy never read", address));
            return;
        end
        if (line_done.exists(address)) begin
            fail($sformatf("second write of line %0h", address));
            return;
        end
        id0 = held[{cmd_tag, 1'b0}];
        id1 = held[{cmd_tag, 1'b1}];
        if (id0 < 0 || id1 < 0) begin
            fail($sformatf("write of line %0h without both beats held", address));
        end else if (id0 != id1) begin
            fail($sformatf("write of line %0h holds beats of two different reads", address));
        end else if (id0 != line_last_read[address]) begin
            fail($sformatf("write of line %0h carries an older read than its last", address));
        end else begin
            record = reads[id0];
            limit = snoop_before_commit.exists(address) ? snoop_before_commit[address] : -1;
            if (record.accepted <= limit) begin
                fail($sformatf("write of line %0h carries data read before a live write (read %0d, snoop %0d)", address, record.accepted, limit));
            end
            if (cmd_poison !== record.poison) begin
                fail($sformatf("cmd_poison %b for line %0h, expected %b", cmd_poison, address, record.poison));
            end
            live_after = last_snoop.exists(address) && commit_cycle.exists(address) && last_snoop[address] >= commit_cycle[address];
            if (!live_after) begin
                dram[address] = record.expected;
            end
        end
        line_done[address] = 1;
        done_cycle[address] = cycle;
        for (int b = 0; b < 2; b++) begin
            if (held[{cmd_tag, b[0]}] >= 0) begin
                held_count--;
            end
            held[{cmd_tag, b[0]}] = -1;
        end
        advance_base();
        if ($urandom_range(99, 0) < snoop_done_percent) begin
            delayed_address.push_back(address);
            delayed_due.push_back(cycle + $urandom_range(4, 1));
        end
    endtask

    // Take a write-data beat
    task automatic accept_write_data();
        read_record record;
        int id;
        int beat;
        longint captured;
        int latency;
        beat = wd_tag[0];
        beats_transferred++;
        if (record_transfers) begin
            transfer_edges.push_back(cycle);
        end
        if (wd_tag[8] !== epoch) begin
            fail($sformatf("write-data tag %h has the wrong epoch", wd_tag));
        end
        id = last_return[wd_tag];
        if (id < 0) begin
            fail($sformatf("write-data beat with tag %h and no accepted return", wd_tag));
            last_transfer = cycle;
            return;
        end
        record = reads[id];
        if (copy_active) begin
            beats_counted++;
        end
        if (record.captured == 2 && !record.transferred[0] && !record.transferred[1]) begin
            lines_waiting--;
        end
        if (record.transferred[beat]) begin
            fail($sformatf("beat %h of line %0h transferred twice", wd_tag, record.address));
        end
        record.transferred[beat] = 1;
        if (wd_data !== record.expected[beat]) begin
            for (int d = 0; d <= 20; d++) begin
                if (wd_data[32 * d +: 32] !== record.expected[beat][32 * d +: 32]) begin
                    fail($sformatf("line %0h beat %0d field %0d is %h, expected %h (failed device %0d)", record.address, beat, d, wd_data[32 * d +: 32], record.expected[beat][32 * d +: 32], copy_failed));
                    break;
                end
            end
        end
        if (held[wd_tag] < 0) begin
            held_count++;
        end
        held[wd_tag] = id;

        // Measure beats that crossed alone with wd_ready high
        captured = capture_edge[wd_tag];
        if (capture_alone[wd_tag] && last_capture == captured && last_transfer < captured && last_ready_low <= captured) begin
            latency = int'(cycle - captured);
            latency_samples++;
            if (latency > latency_worst) begin
                latency_worst = latency;
            end
            if (latency != 10) begin
                fail($sformatf("beat %h took %0d edges without contention, the specification gives 10", wd_tag, latency));
            end
        end
        last_transfer = cycle;

        // Offer a snoop near the write command
        if (record.transferred[0] && record.transferred[1] && $urandom_range(99, 0) < snoop_offer_percent) begin
            delayed_address.push_back(record.address);
            delayed_due.push_back(cycle + $urandom_range(2, 0));
        end
    endtask

    // Note a returned beat at the pins
    task automatic observe_return();
        read_record record;
        bit possible;
        record = reads[driven_id];
        if (copy_active && rst_n === 1'b1) begin
            returns_counted++;
        end
        possible = (rst_n === 1'b1 && cmd_flush === 1'b0 && record.tag[7] == epoch);
        if (possible && record.copy == copy_number && stale.exists(record.address) && stale_cycle[record.address] < cycle) begin
            possible = 0;
            cover_case("return of a stale line");
        end
        if (cmd_flush === 1'b1 && record.tag[7] == epoch) begin
            cover_case("return of the current epoch while the flush is pending");
        end
        if (cmd_flush === 1'b1 && rst_n === 1'b1) begin
            cover_case("return after the reset, before the acknowledge");
        end
        if (possible) begin
            last_return[rr_tag] = driven_id;
            record.captured++;
            capture_alone[rr_tag] = (cycle - last_capture > 20);
            capture_edge[rr_tag] = cycle;
            if (record_captures) begin
                capture_cycles.push_back(cycle);
            end
            if (record.captured == 2 && !record.transferred[0] && !record.transferred[1]) begin
                lines_waiting++;
                if (lines_waiting > lines_waiting_most) begin
                    lines_waiting_most = lines_waiting;
                end
            end
        end
        last_capture = cycle;
    endtask

    // Step the flush procedure
    task automatic step_flush();
        if (cmd_flush === 1'b1) begin
            if (flush_state == 0) begin
                flush_state = 1;
                flush_timer = flush_delay;
            end
            if (flush_state == 1) begin
                if (flush_timer > 0) begin
                    flush_timer--;
                end else begin
                    discard_all();
                    flush_state = 2;
                end
            end
        end else begin
            flush_state = 0;
        end
    endtask

    // Choose the returned beat of the next cycle
    task automatic drive_return();
        int choice;
        int count;
        longint best;
        next_rr_valid = 1'b0;
        next_rr_tag = 9'(($urandom));
        driven_id = -1;
        early_driven = 0;
        if (cycle - last_drive < return_spacing + 1) begin
            return;
        end
        if ($urandom_range(99, 0) < return_skip_percent) begin
            return;
        end
        choice = -1;
        count = 0;
        best = 0;
        foreach (pending[i]) begin
            if (pending[i].due <= cycle + 1) begin
                if (return_random_order) begin
                    count++;
                    if ($urandom_range(count - 1, 0) == 0) begin
                        choice = i;
                    end
                end else if (choice < 0 || pending[i].due < best) begin
                    choice = i;
                    best = pending[i].due;
                end
            end
        end
        if (choice < 0) begin
            return;
        end
        driven_id = pending[choice].id;
        driven_beat = pending[choice].beat;
        pending.delete(choice);
        next_rr_valid = 1'b1;
        next_rr_tag = {reads[driven_id].tag, driven_beat[0]};
        next_rr_data = {32'($urandom), reads[driven_id].data[driven_beat][639:0]};
        last_drive = cycle;
    endtask

    // Choose the snoop of the next cycle
    task automatic drive_snoop();
        logic [31:0] address;
        int category;
        if (snp_valid === 1'b1 && !snoop_taken) begin
            return;
        end
        next_snp_valid = 1'b0;
        if (delayed_due.size() > 0 && delayed_due[0] <= cycle) begin
            next_snp_valid = 1'b1;
            next_snp_addr = delayed_address[0];
            delayed_address.delete(0);
            delayed_due.delete(0);
            return;
        end
        if (snoop_queue.size() > 0) begin
            next_snp_valid = 1'b1;
            next_snp_addr = snoop_queue[0];
            snoop_queue.delete(0);
            return;
        end
        if (hammer_on && !line_done.exists(hammer_address)) begin
            next_snp_valid = 1'b1;
            next_snp_addr = hammer_address;
            return;
        end
        if (!copy_active || $urandom_range(99, 0) >= snoop_percent) begin
            return;
        end

        // Pick a random target
        category = $urandom_range(3, 0);
        if (category == 0 && pending.size() > 0) begin
            address = reads[pending[$urandom_range(pending.size() - 1, 0)].id].address;
        end else if (category == 1 && next_new > base) begin
            address = base + $urandom_range(next_new - base - 1, 0);
        end else if (category == 2 && copy_end > copy_start) begin
            address = copy_start + $urandom_range(copy_end - copy_start - 1, 0);
        end else begin
            address = copy_end + $urandom_range(1000, 0);
        end
        next_snp_valid = 1'b1;
        next_snp_addr = address;
    endtask

    // Choose wd_ready of the next cycle
    task automatic drive_write_ready();
        bit ready;
        case (wd_mode)
            READY_LOW: begin
                ready = 0;
            end
            READY_RANDOM: begin
                ready = ($urandom_range(99, 0) < wd_ready_percent);
            end
            READY_DROPS: begin
                ready = 1;
                if (cycle + 1 >= next_drop) begin
                    ready = 0;
                    next_drop = cycle + 1 + $urandom_range(drop_period_max, drop_period_min);
                end
            end
            READY_PATTERN: begin
                ready = (wd_pattern[pattern_index % wd_pattern.len()] == "1");
                pattern_index++;
            end
            default: begin
                ready = 1;
            end
        endcase
        next_wd_ready = ready;
    endtask

    // Run the scheduler model on every core edge
    always @(posedge clk) begin
        cycle = cycle + 1;

        // Seed this process too, since each process draws its own numbers
        if (cycle == 1) begin
            void'($urandom(seed + 1));
        end
        if (cycle == 2) begin
            checks_on = 1;
        end
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: test %s still running", test_name));
            finish_run();
        end
        snoop_taken = 0;
        read_taken = 0;
        reread_taken = 0;
        if (checks_on) begin
            check_reset_outputs();
            check_protocol();
            check_snoop_hold();
            if (previous_rst_n === 1'b1 && snp_valid === 1'b1 && snp_ready === 1'b0) begin
                saw_snoop_hold = 1;
            end
            if (wd_valid === 1'b1) begin
                wd_valid_cycles++;
            end
            if (wd_ready !== 1'b1) begin
                last_ready_low = cycle;
            end

            // Take the transfers of this cycle
            // Outputs are live when the previous edge sampled rst_n high, and a transfer in the cycle before the first edge that samples rst_n low still completes.
            observe_offer();
            command_taken = (previous_rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready === 1'b1);
            if (command_taken) begin
                commands_seen++;
                if (cmd_credit > 0) begin
                    cmd_credit--;
                end
                if (rst_n === 1'b0) begin
                    cover_case(cmd_write === 1'b1 ? "write command taken on the first reset edge" : "read command taken on the first reset edge");
                end
                if (cmd_write === 1'b1) begin
                    accept_write();
                end else begin
                    accept_read();
                end
            end
            if (previous_rst_n === 1'b1 && rst_n === 1'b0 && cmd_valid === 1'b1 && cmd_ready !== 1'b1) begin
                cover_case(cmd_write === 1'b1 ? "write command withdrawn at reset" : "read command withdrawn at reset");
            end

            // Order the scheduler's read ahead of a live write snooped in the same cycle
            if (previous_rst_n === 1'b1 && snp_valid === 1'b1 && snp_ready === 1'b1) begin
                snoop_taken = 1;
                observe_snoop();
            end
            if (previous_rst_n === 1'b1 && wd_valid === 1'b1 && wd_ready === 1'b1) begin
                if (rst_n === 1'b0) begin
                    cover_case("write data taken on the first reset edge");
                end
                accept_write_data();
            end
            if (rr_valid === 1'b1 && driven_id >= 0) begin
                observe_return();
            end

            // Count a beat returned ahead of its read as a drop
            if (rr_valid === 1'b1 && early_driven) begin
                if (copy_active && rst_n === 1'b1) begin
                    returns_counted++;
                end
                early_injected++;
                cover_case("return ahead of its read");
            end

            // Take a core reset after the transfers it lets complete
            if (rst_n === 1'b0 && previous_rst_n === 1'b1) begin
                note_core_reset();
            end
            if (rst_n === 1'b0 && cmd_flush_ack === 1'b1) begin
                cover_case("cmd_flush_ack high while rst_n is low");
            end
            walk_base();
            step_flush();
        end

        // Keep this cycle's values for the next checks
        previous_rst_n = rst_n;
        previous_flush = cmd_flush;
        previous_ack = cmd_flush_ack;
        previous_cmd_valid = cmd_valid;
        previous_cmd_ready = cmd_ready;
        previous_cmd = {cmd_write, cmd_poison, cmd_addr, cmd_tag};
        previous_wd_valid = wd_valid;
        previous_wd_ready = wd_ready;
        previous_wd = {wd_tag, wd_data};

        // Drive the scheduler outputs of the next cycle
        drive_return();
        drive_snoop();
        drive_write_ready();
        drive_command_ready();
        next_cmd_flush_ack = (flush_state == 2) || (flush_state == 0 && pending.size() == 0 && held_count == 0);

        // Lower rst_n in a cycle that carries the chosen transfer
        if (reset_trigger != TRIGGER_NONE && checks_on && rst_n === 1'b1 && next_rst_n === 1'b1) begin
            place_reset();
        end
    end

    // Check the configuration port during its reset
    always @(posedge cfg_clk) begin
        if (verbose && trace_cfg) begin
            $display("[%0d] cfg rst %b aw %b/%b %03h w %b/%b %h b %b/%b %b ar %b/%b %03h r %b/%b %h %b", cycle, cfg_rst_n, cfg_awvalid, cfg_awready, cfg_awaddr, cfg_wvalid, cfg_wready, cfg_wdata, cfg_bvalid, cfg_bready, cfg_bresp, cfg_arvalid, cfg_arready, cfg_araddr, cfg_rvalid, cfg_rready, cfg_rdata, cfg_rresp);
        end
        // Hold readies and valids low from the edge after the first that samples cfg_rst_n low
        if (checks_on && previous_cfg_rst_n === 1'b0) begin
            if ({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'b0) begin
                fail($sformatf("configuration port ready or valid high after an edge that sampled cfg_rst_n low (awready %b wready %b arready %b bvalid %b rvalid %b)", cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
            end
        end
        if (checks_on && previous_cfg_rst_n === 1'b1) begin
            if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq})) begin
                fail("unknown configuration output after reset");
            end

            // Hold a response until it is taken
            if (previous_bvalid === 1'b1 && previous_bready !== 1'b1) begin
                if (cfg_bvalid !== 1'b1) begin
                    fail("cfg_bvalid fell before its transfer");
                end else if (cfg_bresp !== previous_bresp) begin
                    fail($sformatf("cfg_bresp changed from %b to %b before its transfer", previous_bresp, cfg_bresp));
                end
            end
            if (previous_rvalid === 1'b1 && previous_rready !== 1'b1) begin
                if (cfg_rvalid !== 1'b1) begin
                    fail("cfg_rvalid fell before its transfer");
                end else if ({cfg_rresp, cfg_rdata} !== previous_read) begin
                    fail($sformatf("read response changed from %h to %h before its transfer", previous_read, {cfg_rresp, cfg_rdata}));
                end
            end

            // Answer only requests that were taken
            if (cfg_bvalid === 1'b1 && writes_open == 0) begin
                fail("write response with no write address taken");
            end
            if (cfg_rvalid === 1'b1 && reads_open == 0) begin
                fail("read response with no read address taken");
            end
            if (cfg_awvalid === 1'b1 && cfg_awready === 1'b1) begin
                if (writes_open > 0) begin
                    fail("second write address taken while a write is in progress");
                end
                writes_open++;
            end
            if (cfg_bvalid === 1'b1 && cfg_bready === 1'b1 && writes_open > 0) begin
                writes_open--;
            end
            if (cfg_arvalid === 1'b1 && cfg_arready === 1'b1) begin
                if (reads_open > 0) begin
                    fail("second read address taken while a read is in progress");
                end
                reads_open++;
            end
            if (cfg_rvalid === 1'b1 && cfg_rready === 1'b1 && reads_open > 0) begin
                reads_open--;
            end
            if (cfg_rst_n === 1'b0 && (cfg_arvalid & cfg_arready | cfg_awvalid & cfg_awready | cfg_rvalid & cfg_rready | cfg_bvalid & cfg_bready) === 1'b1) begin
                cover_case("configuration transfer on the first cfg_rst_n edge");
            end
        end

        // End every request in progress at the reset
        if (cfg_rst_n === 1'b0) begin
            reads_open = 0;
            writes_open = 0;
        end
        previous_cfg_rst_n = cfg_rst_n;
        previous_bvalid = cfg_bvalid & cfg_rst_n;
        previous_bready = cfg_bready;
        previous_bresp = cfg_bresp;
        previous_rvalid = cfg_rvalid & cfg_rst_n;
        previous_rready = cfg_rready;
        previous_read = {cfg_rresp, cfg_rdata};
    end

    // AXI4-Lite master
    realtime write_accept_time = 0;
    realtime read_accept_time = 0;
    int address_wait = 1;

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response, input bit now);

        bit address_done;
        bit data_done;
        address_done = 0;
        data_done = 0;
        response = 2'bxx;
        if (!now) begin
            @(posedge cfg_clk);
        end
        next_cfg_awvalid = 1'b1;
        next_cfg_awaddr = address;
        next_cfg_wvalid = 1'b1;
        next_cfg_wdata = data;
        next_cfg_wstrb = strobe;
        next_cfg_bready = 1'b1;

        // Wait for the address and the data to be taken
        // A handshake on the first edge that samples cfg_rst_n low still completes, and the reset then ends the request.
        while (!(address_done && data_done)) begin
            @(posedge cfg_clk);
            if (!address_done && cfg_awready === 1'b1) begin
                address_done = 1;
                next_cfg_awvalid = 1'b0;
            end
            if (!data_done && cfg_wready === 1'b1) begin
                data_done = 1;
                next_cfg_wvalid = 1'b0;
            end
            if (cfg_rst_n !== 1'b1) begin
                next_cfg_awvalid = 1'b0;
                next_cfg_wvalid = 1'b0;
                next_cfg_bready = 1'b0;
                return;
            end
        end
        write_accept_time = $realtime;

        // Wait for the response
        forever begin
            @(posedge cfg_clk);
            if (cfg_bvalid === 1'b1) begin
                break;
            end
            if (cfg_rst_n !== 1'b1) begin
                next_cfg_bready = 1'b0;
                return;
            end
        end
        response = cfg_bresp;
        next_cfg_bready = 1'b0;
        if (verbose) begin
            $display("[%0d] write %03h with %0h, strobes %b, response %b", cycle, address, data, strobe, response);
        end
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, input bit now);

        data = 'x;
        response = 2'bxx;
        if (!now) begin
            @(posedge cfg_clk);
        end
        next_cfg_arvalid = 1'b1;
        next_cfg_araddr = address;
        next_cfg_rready = 1'b1;

        // Wait for the address to be taken
        address_wait = 0;
        forever begin
            @(posedge cfg_clk);
            address_wait++;
            if (cfg_arready === 1'b1) begin
                break;
            end
            if (cfg_rst_n !== 1'b1) begin
                next_cfg_arvalid = 1'b0;
                next_cfg_rready = 1'b0;
                return;
            end
        end
        read_accept_time = $realtime;
        next_cfg_arvalid = 1'b0;
        if (cfg_rst_n !== 1'b1) begin
            next_cfg_rready = 1'b0;
            return;
        end

        // Wait for the data
        forever begin
            @(posedge cfg_clk);
            if (cfg_rvalid === 1'b1) begin
                break;
            end
            if (cfg_rst_n !== 1'b1) begin
                next_cfg_rready = 1'b0;
                return;
            end
        end
        data = cfg_rdata;
        response = cfg_rresp;
        next_cfg_rready = 1'b0;
        if (verbose) begin
            $display("[%0d] read %03h gives %0h, response %b", cycle, address, data, response);
        end
    endtask

    // Serve register requests from one process for each channel, so that the bus code is built once
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    bit write_now;
    event write_request;
    event write_done;
    logic [1:0] write_reply;
    logic [11:0] read_address;
    bit read_now;
    event read_request;
    event read_done;
    logic [31:0] read_reply_data;
    logic [1:0] read_reply;

    initial begin
        forever begin
            @(write_request);
            bus_write(write_address, write_data, write_strobe, write_reply, write_now);
            -> write_done;
        end
    end

    initial begin
        forever begin
            @(read_request);
            bus_read(read_address, read_reply_data, read_reply, read_now);
            -> read_done;
        end
    end

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response, input bit now = 0);
        write_address = address;
        write_data = data;
        write_strobe = strobe;
        write_now = now;
        -> write_request;
        @(write_done);
        response = write_reply;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, input bit now = 0);
        read_address = address;
        read_now = now;
        -> read_request;
        @(read_done);
        data = read_reply_data;
        response = read_reply;
    endtask

    // Register access
    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] response;
        axi_write(address, data, 4'hF, response);
        if (response !== OKAY) begin
            fail($sformatf("write of register %03h answered %b", address, response));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY) begin
            fail($sformatf("read of register %03h answered %b", address, response));
        end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);

        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s reads %0h, expected %0h", name, value, expected));
        end
    endtask

    task automatic status_expect(input logic [31:0] expected, input string when);

        logic [31:0] value;
        reg_read(STATUS, value);
        if ((value & STATUS_MASK) !== expected) begin
            fail($sformatf("STATUS %s reads %0h, expected %0h", when, value & STATUS_MASK, expected));
        end
    endtask

    // Wait for a number of core cycles
    task automatic wait_cycles(input int count);
        repeat (count) begin
            @(posedge clk);
        end
    endtask

    // Wait until a condition of the model holds
    task automatic wait_model(input int condition, input int limit, input string what);
        longint deadline;
        bit met;
        deadline = cycle + limit;
        forever begin
            case (condition)
                0: met = (pending.size() == 0 && next_new == copy_end);
                1: met = (next_new - base == 128 && pending.size() == 0);
                2: met = (cmd_flush === 1'b0);
                3: met = (pending.size() > 8 && held_count > 0);
                4: met = (next_new - base == 128);
                default: met = 1;
            endcase
            if (met) begin
                break;
            end
            if (cycle > deadline) begin
                fail($sformatf("timed out waiting for %s", what));
                break;
            end
            @(posedge clk);
        end
    endtask

    // Compute STATUS of an idle engine
    function automatic logic [31:0] idle_status();
        logic [31:0] expected;
        expected = '0;
        expected[LOG_NOT_EMPTY_BIT] = expect_log.size() > 0;
        expected[LOG_OVERFLOW_BIT] = expect_overflow;
        expected[EPOCH_BIT] = epoch;
        return expected;
    endfunction

    // Compute the expected IRQ_STATUS
    function automatic logic [31:0] expected_irq();
        return {29'b0, expect_irq_core_reset, expect_irq_uncorrectable, 1'b1};
    endfunction

    // Prepare a copy in the model and the range registers
    task automatic copy_prepare(input logic [31:0] first, input logic [31:0] last, input int failed);
        copy_number++;
        copy_start = first;
        copy_end = last;
        copy_failed = failed;
        next_new = first;
        base = first;
        abort_deadline = -1;
        line_last_read.delete();
        line_reads.delete();
        line_done.delete();
        commit_cycle.delete();
        last_snoop.delete();
        snoop_before_commit.delete();
        first_offer.delete();
        reread_offer.delete();
        stale.delete();
        stale_cycle.delete();
        done_cycle.delete();
        base_arrival.delete();
        base_rereads.delete();
        hold_cycle.delete();
        window_base = first;
        for (longint address = first; address < last; address++) begin
            dram[address[31:0]] = maker.make_line(address[31:0], failed);
        end
        reg_write(FAILED, failed);
        reg_write(START_LINE, first);
        reg_write(END_LINE, last);
        copy_active = 1;
    endtask

    // Start a copy, measuring one lone line first when asked
    task automatic copy_begin(input logic [31:0] first, input logic [31:0] last, input int failed, input bit probe);
        int saved_min;
        int saved_max;
        int saved_spacing;
        int saved_wd_mode;
        int saved_ready;
        int saved_snoop;
        int saved_reread;
        longint deadline;
        $display("[%0d] copy of lines %0h to %0h, failed device %0d", cycle, first, last, failed);
        copy_prepare(first, last, failed);
        if (!probe) begin
            reg_write(CONTROL, DO_START);
            return;
        end

        // Read one line with its beats far apart
        saved_min = latency_min;
        saved_max = latency_max;
        saved_spacing = return_spacing;
        saved_wd_mode = wd_mode;
        saved_ready = cmd_ready_percent;
        saved_snoop = snoop_percent;
        saved_reread = snoop_reread_percent;
        latency_min = 3;
        snoop_percent = 0;
        snoop_reread_percent = 0;
        latency_max = 3;
        return_spacing = 40;
        wd_mode = READY_HIGH;
        cmd_ready_percent = 100;
        cmd_credit = 1;
        reg_write(CONTROL, DO_START);
        deadline = cycle + 2000;
        while (!(reads.size() > 0 && reads[reads.size() - 1].copy == copy_number && reads[reads.size() - 1].transferred[0] && reads[reads.size() - 1].transferred[1])) begin
            if (cycle > deadline) begin
                fail("the first line of the copy never came back");
                break;
            end
            @(posedge clk);
        end
        latency_min = saved_min;
        latency_max = saved_max;
        return_spacing = saved_spacing;
        wd_mode = saved_wd_mode;
        cmd_ready_percent = saved_ready;
        snoop_percent = saved_snoop;
        snoop_reread_percent = saved_reread;
        cmd_credit = -1;
    endtask

    // Poll STATUS until the engine is idle
    task automatic wait_idle(input int limit);
        logic [31:0] value;
        longint deadline;
        deadline = cycle + limit;
        wait_cycles(4);
        forever begin
            reg_read(STATUS, value);
            if (value[BUSY_BIT] === 1'b0 && value[FLUSHING_BIT] === 1'b0) begin
                break;
            end
            if (cycle > deadline) begin
                fail($sformatf("engine still busy after %0d cycles", limit));
                break;
            end
            wait_cycles(8);
        end
    endtask

    // Compare the registers with the scoreboard at the end of a copy
    task automatic copy_check(input bit aborted, input bit check_dropped);
        logic [31:0] expected_status;
        $display("[%0d] checking copy %0d: %0d lines, %0d re-reads, %0d logged", cycle, copy_number, expect_lines, expect_rereads, expect_log.size());
        if (!aborted && next_new != copy_end) begin
            fail($sformatf("copy ended with the next line at %0h, expected %0h", next_new, copy_end));
        end
        if (base != next_new) begin
            fail($sformatf("line %0h was read but never written", base));
        end
        if (pending.size() != 0) begin
            fail("the copy ended with reads not yet returned");
        end
        if (held_count != 0) begin
            fail("write data left held with no write command");
        end
        reg_expect(NEXT_LINE, next_new, "NEXT_LINE");
        reg_expect(BASE_LINE, next_new, "BASE_LINE");
        reg_expect(LINES_DONE, 32'(expect_lines), "LINES_DONE");
        reg_expect(CW_CLEAN, 32'(expect_codewords[0]), "CW_CLEAN");
        reg_expect(CW_ERASURE, 32'(expect_codewords[1]), "CW_ERASURE");
        reg_expect(CW_CORRECTED, 32'(expect_codewords[2]), "CW_CORRECTED");
        reg_expect(CW_UNCORR, 32'(expect_codewords[3]), "CW_UNCORR");
        reg_expect(REREADS, 32'(expect_rereads), "REREADS");
        if (check_dropped) begin
            reg_expect(DROPPED, 32'(returns_counted - beats_counted), "DROPPED");
        end
        reg_expect(LOG_COUNT, expect_log.size(), "LOG_COUNT");
        reg_expect(LOG_HEAD, expect_log.size() > 0 ? expect_log[0] : 32'h0, "LOG_HEAD");
        expected_status = '0;
        expected_status[ABORTED_BIT] = aborted;
        expected_status[LOG_NOT_EMPTY_BIT] = expect_log.size() > 0;
        expected_status[LOG_OVERFLOW_BIT] = expect_overflow;
        expected_status[EPOCH_BIT] = epoch;
        status_expect(expected_status, "after the copy");
        reg_expect(IRQ_STATUS, expected_irq(), "IRQ_STATUS");
        copy_active = 0;
    endtask

    // Clear the counters and the interrupt status
    task automatic clear_all();
        reg_write(CONTROL, DO_CLEAR);
        reg_write(IRQ_STATUS, 32'h7);
        expect_lines = 0;
        expect_codewords = '{0, 0, 0, 0};
        expect_rereads = 0;
        returns_counted = 0;
        beats_counted = 0;
        expect_overflow = 0;
        expect_irq_uncorrectable = 0;
        expect_irq_core_reset = 0;
    endtask

    // Pop the whole log, checking each entry
    task automatic pop_log();
        while (expect_log.size() > 0) begin
            reg_expect(LOG_COUNT, expect_log.size(), "LOG_COUNT before a pop");
            reg_expect(LOG_HEAD, expect_log[0], "LOG_HEAD before a pop");
            reg_write(CONTROL, DO_POP);
            expect_log.delete(0);
        end
        reg_expect(LOG_COUNT, 0, "LOG_COUNT of the empty log");
        reg_expect(LOG_HEAD, 0, "LOG_HEAD of the empty log");
        reg_write(CONTROL, DO_POP);
        reg_expect(LOG_COUNT, 0, "LOG_COUNT after a pop of the empty log");
    endtask

    // Release both resets together
    task automatic power_up();
        $display("[%0d] power-up reset", cycle);
        for (int t = 0; t < 512; t++) begin
            last_return[t] = -1;
            held[t] = -1;
            capture_edge[t] = 0;
            capture_alone[t] = 0;
        end
        wait_cycles(8);
        @(posedge cfg_clk);
        next_rst_n = 1'b1;
        next_cfg_rst_n = 1'b1;
        expect_irq_core_reset = 1;
        wait_model(2, 200, "the power-up flush to end");
        if (epoch != 0) begin
            fail("epoch not zero after power-up");
        end
    endtask

    // Hold the core in reset for some cycles
    task automatic core_reset(input int length);
        @(posedge clk);
        next_rst_n = 1'b0;
        wait_cycles(length);
        next_rst_n = 1'b1;
    endtask

    // Check that a core reset left every counter and the log empty
    task automatic counters_expect_zero(input string when);
        reg_expect(LINES_DONE, 0, {"LINES_DONE ", when});
        reg_expect(CW_CLEAN, 0, {"CW_CLEAN ", when});
        reg_expect(CW_ERASURE, 0, {"CW_ERASURE ", when});
        reg_expect(CW_CORRECTED, 0, {"CW_CORRECTED ", when});
        reg_expect(CW_UNCORR, 0, {"CW_UNCORR ", when});
        reg_expect(DROPPED, 0, {"DROPPED ", when});
        reg_expect(REREADS, 0, {"REREADS ", when});
        reg_expect(LOG_COUNT, 0, {"LOG_COUNT ", when});
        reg_expect(LOG_HEAD, 0, {"LOG_HEAD ", when});
    endtask

    // Lower rst_n in the cycle of a chosen transfer, leaving it low
    task automatic reset_on_transfer(input int trigger, input int limit);
        longint deadline;
        trigger_edge = -1;
        reset_trigger = trigger;
        deadline = cycle + limit;
        while (trigger_edge < 0 && cycle < deadline) begin
            @(posedge clk);
        end
        if (trigger_edge < 0) begin
            reset_trigger = TRIGGER_NONE;
            fail("no transfer came to place the reset on");
            @(posedge clk);
            next_rst_n = 1'b0;
            trigger_time = $realtime;
        end

        // Return on the edge after the one that lowered rst_n
        while ($realtime <= trigger_time) begin
            @(posedge clk);
        end
        $display("[%0d] rst_n low from the cycle before edge %0d", cycle, trigger_edge);
    endtask

    // Measure cycles per line between two recorded transfers
    function automatic real rate_between(input int first, input int last);
        return real'(transfer_edges[last] - transfer_edges[first]) / (real'(last - first) / 2.0);
    endfunction

    // Pick one of the scheduler's return settings
    task automatic returns_immediate();
        latency_min = 2;
        latency_max = 2;
        return_random_order = 0;
        return_skip_percent = 0;
    endtask

    task automatic returns_scattered(input int low, input int high);
        latency_min = low;
        latency_max = high;
        return_random_order = 1;
    endtask

    // Check the reference codec on random codewords
    task automatic self_test();
        codeword_t word;
        codeword_t received;
        codeword_t corrected;
        symbol_t syndrome [0:3];
        int failed;
        int position;
        int outcome;
        for (int trial = 0; trial < 100; trial++) begin
            for (int d = 4; d < 20; d++) begin
                word[d] = symbol_t'($urandom);
            end
            word = codec::encode(word);
            codec::syndromes(word, syndrome);
            if (syndrome[0] != 0 || syndrome[1] != 0 || syndrome[2] != 0 || syndrome[3] != 0) begin
                fail("reference encoder gives a word with non-zero syndromes");
            end

            // Correct an erasure and one error
            failed = $urandom_range(19, 0);
            position = maker.other_device(failed, -1);
            received = word;
            received[failed] = received[failed] ^ maker.nonzero();
            received[position] = received[position] ^ maker.nonzero();
            outcome = codec::decode(received, failed, corrected);
            if (outcome != CORRECTED || corrected != word) begin
                fail("reference decoder missed an erasure and one error");
            end

            // Read a poisoned word back with every erasure
            received = codec::rebuild(word, failed, outcome);
            received[0] = received[0] ^ 8'h5A;
            received[1] = received[1] ^ 8'hC3;
            received[2] = received[2] ^ 8'h96;
            received[3] = received[3] ^ 8'h3C;
            for (int erased = 0; erased < 20; erased++) begin
                if (codec::decode(received, erased, corrected) != UNCORRECTABLE) begin
                    cover_case("poisoned codeword decoded as correctable");
                end
            end
        end
        if (coverage.exists("poisoned codeword decoded as correctable")) begin
            $display("NOTE a poisoned codeword decodes as correctable with some erasure");
        end
    endtask

    // Run a sustained copy at full rate, then drain buffered beats
    task automatic test_workload();
        int count;
        real rate;
        power_up();
        maker.mix = '{10, 78, 10, 1, 1, 0, 0};
        returns_immediate();
        copy_begin(32'h0010_0000, 32'h0010_0000 + 1600, 7, 1);
        record_transfers = 1;
        transfer_edges.delete();
        wait_idle(20000);
        record_transfers = 0;
        count = transfer_edges.size();
        if (count < 2000) begin
            fail($sformatf("only %0d beats recorded in the sustained copy", count));
        end else begin
            rate = rate_between(400, count - 400);
            $display("FIGURE cycles_per_line %0.3f", rate);
        end
        copy_check(0, 1);
        clear_all();

        // Fill the buffer with the write port stalled, then drain it
        $display("[%0d] buffered rate", cycle);
        reg_write(THROTTLE, 256);
        wd_mode = READY_LOW;
        copy_begin(32'h0020_0000, 32'h0020_0000 + 100, 12, 0);
        wait_model(0, 5000, "every read returned");
        wait_cycles(30);
        transfer_edges.delete();
        record_transfers = 1;
        wd_mode = READY_HIGH;
        wait_idle(5000);
        record_transfers = 0;
        count = transfer_edges.size();
        if (count != 200) begin
            fail($sformatf("%0d beats drained from the buffer, expected 200", count));
        end else begin
            rate = real'(transfer_edges[count - 1] - transfer_edges[1]) / real'(count - 2);
            $display("FIGURE buffered_cycles_per_beat %0.3f", rate);
        end
        copy_check(0, 1);
    endtask

    // Cover every outcome, poison and several failed devices
    task automatic test_errors();
        int devices [0:5];
        logic [31:0] first;
        power_up();
        devices = '{0, 3, 4, 19, $urandom_range(18, 5), $urandom_range(19, 0)};
        returns_scattered(4, 40);
        cmd_ready_percent = 80;
        wd_mode = READY_RANDOM;
        wd_ready_percent = 85;
        for (int i = 0; i < 6; i++) begin
            if (i % 2 == 0) begin
                maker.mix = '{10, 25, 25, 10, 10, 12, 8};
            end else begin
                maker.mix = '{20, 40, 30, 8, 1, 1, 0};
            end
            first = 32'h0100_0000 + i * 32'h1000;
            copy_begin(first, first + 48, devices[i], i == 0);
            wait_idle(20000);
            copy_check(0, 1);
            pop_log();
            clear_all();
            status_expect(idle_status(), "after CLEAR_COUNTERS");
        end
        require_case("outcome 0");
        require_case("outcome 1");
        require_case("outcome 2");
        require_case("outcome 3");
        note_hits("error on the failed position", maker.erasure_hits);
        note_hits("error locator outside the twenty devices", maker.outside_hits);
        note_hits("non-zero T with T0 zero", maker.flat_hits);
        require_case("error on the failed position");
        require_case("error locator outside the twenty devices");
        require_case("non-zero T with T0 zero");
        require_case("log overflow");
    endtask

    // Hold all 128 lines of the window with the write port stalled
    task automatic test_capacity();
        longint full_since;
        longint deadline;
        logic [31:0] oldest;
        logic [31:0] waiting;
        power_up();
        maker.mix = '{10, 80, 8, 1, 1, 0, 0};
        reg_write(THROTTLE, 256);
        returns_scattered(3, 12);
        wd_mode = READY_LOW;
        copy_begin(32'h0300_0000, 32'h0300_0000 + 200, 11, 1);
        wait_model(1, 4000, "a full window with every beat returned");
        wait_cycles(200);
        if (next_new - base != 128) begin
            fail($sformatf("window holds %0d lines with the write port stalled, expected 128", next_new - base));
        end
        reg_expect(NEXT_LINE, next_new, "NEXT_LINE with the window full");
        $display("FIGURE buffer_lines %0d", lines_waiting_most);
        if (lines_waiting_most < 128) begin
            fail($sformatf("only %0d lines held at once", lines_waiting_most));
        end

        // Release the write port and see the 129th line of the window wait for the oldest to finish
        full_since = cycle;
        oldest = base;
        waiting = base + 128;
        if (first_offer.exists(waiting)) begin
            fail($sformatf("the read of line %0h was offered with 128 lines in the window", waiting));
        end
        wd_mode = READY_HIGH;
        deadline = cycle + 2000;
        while (!first_offer.exists(waiting) && cycle < deadline) begin
            @(posedge clk);
        end
        if (!first_offer.exists(waiting) || !done_cycle.exists(oldest)) begin
            fail($sformatf("the read of line %0h was never offered after the write port was released", waiting));
        end else begin
            $display("  the 129th read (line %0h) waited %0d cycles, and was offered %0d cycles after line %0h finished", waiting, first_offer[waiting] - full_since, first_offer[waiting] - done_cycle[oldest], oldest);
            if (first_offer[waiting] <= done_cycle[oldest]) begin
                fail($sformatf("the read of line %0h was offered before line %0h of the window finished", waiting, oldest));
            end
        end
        wait_idle(10000);
        copy_check(0, 1);
    endtask

    // Drop wd_ready for single cycles and after buffer reads
    task automatic test_stalls();
        string patterns [0:5];
        int count;
        real rate;
        logic [31:0] first;
        patterns = '{"10", "110", "100", "1101", "10110", "1110"};
        power_up();
        maker.mix = '{10, 78, 10, 1, 1, 0, 0};
        returns_immediate();
        wd_mode = READY_DROPS;
        drop_period_min = 12;
        drop_period_max = 20;
        next_drop = cycle + 30;
        copy_begin(32'h0400_0000, 32'h0400_0000 + 1200, 6, 1);
        record_transfers = 1;
        transfer_edges.delete();
        wait_idle(20000);
        record_transfers = 0;
        count = transfer_edges.size();
        if (count < 1500) begin
            fail($sformatf("only %0d beats recorded", count));
        end else begin
            rate = rate_between(300, count - 300);
            $display("FIGURE cut_through_cycles_per_line %0.3f", rate);
            if (rate > 2.5) begin
                fail("the output did not keep its rate through single-cycle wd_ready drops");
            end
        end
        copy_check(0, 1);
        clear_all();

        // Drain the buffer through single-cycle drops
        $display("[%0d] buffered drain with drops", cycle);
        reg_write(THROTTLE, 256);
        wd_mode = READY_LOW;
        copy_begin(32'h0410_0000, 32'h0410_0000 + 120, 6, 0);
        wait_model(0, 5000, "every read returned");
        wait_cycles(30);
        transfer_edges.delete();
        record_transfers = 1;
        drop_period_min = 6;
        drop_period_max = 10;
        wd_mode = READY_DROPS;
        wait_idle(5000);
        record_transfers = 0;
        count = transfer_edges.size();
        if (count != 240) begin
            fail($sformatf("%0d beats drained, expected 240", count));
        end else begin
            rate = rate_between(1, count - 1);
            $display("FIGURE buffered_cycles_per_line %0.3f", rate);
        end
        copy_check(0, 1);
        clear_all();

        // Drop wd_ready in the cycles after buffer reads
        foreach (patterns[p]) begin
            $display("[%0d] wd_ready pattern %s on a full buffer", cycle, patterns[p]);
            wd_mode = READY_LOW;
            first = 32'h0420_0000 + p * 32'h100;
            copy_begin(first, first + 24, p + 1, 0);
            wait_model(0, 3000, "every read returned");
            wait_cycles(20);
            wd_pattern = patterns[p];
            pattern_index = 0;
            wd_mode = READY_PATTERN;
            wait_idle(5000);
            copy_check(0, 1);
            clear_all();
        end

        // Patterns while returns keep arriving
        reg_write(THROTTLE, 64);
        returns_scattered(2, 12);
        wd_pattern = "10";
        wd_mode = READY_PATTERN;
        copy_begin(32'h0430_0000, 32'h0430_0000 + 200, 18, 0);
        wait_idle(10000);
        copy_check(0, 1);
        clear_all();
        returns_immediate();
        wd_pattern = "110";
        copy_begin(32'h0440_0000, 32'h0440_0000 + 200, 19, 0);
        wait_idle(10000);
        copy_check(0, 1);
        clear_all();

        // Return a beat of each read before the read is transferred
        $display("[%0d] returns ahead of their reads in every slot", cycle);
        returns_scattered(4, 12);
        wd_mode = READY_HIGH;
        ready_after_offer = 1;
        early_address = '1;
        early_count = 0;
        early_injected = 0;
        early_on = 1;
        copy_begin(32'h0450_0000, 32'h0450_0000 + 130, 7, 0);
        wait_idle(10000);
        early_on = 0;
        ready_after_offer = 0;
        copy_check(0, 1);
        require_case("return ahead of its read");
        if (early_injected != 130) begin
            fail($sformatf("%0d beats returned ahead of their reads, expected 130", early_injected));
        end
    endtask

    // Re-read a line on a chosen edge after BASE_LINE reaches it, then snoop it until it is written
    // A slow first line holds BASE_LINE, and the lines between it and the chosen line finish early. Only the re-reads transferred after the edge on which BASE_LINE reaches the line count toward the snoop hold.
    task automatic base_edge_case(input logic [31:0] first, input int between, input int offset);
        logic [31:0] line;
        longint deadline;
        line = first + 1 + between;
        $display("[%0d] re-read of line %0h on edge +%0d from BASE_LINE reaching it, %0d finished lines below it", cycle, line, offset, between);
        slow_latency[first] = 30;
        slow_latency[line] = 60;
        edge_slow_line = first;
        edge_line = line;
        edge_between = between;
        edge_offset = offset;
        edge_snooped = 0;
        edge_reread = -1;
        edge_state = EDGE_HOLD_WRITE;
        copy_begin(first, line + 1, 5, 0);

        // Wait for the line's write, snooping it from the placed re-read on
        deadline = cycle + 3000;
        while (!line_done.exists(line) && cycle < deadline) begin
            @(posedge clk);
        end
        hammer_on = 0;
        edge_state = EDGE_OFF;
        slow_latency.delete(first);
        slow_latency.delete(line);
        wait_idle(5000);
        copy_check(0, 1);
        clear_all();

        // Check that the re-read landed on the chosen edge and that the hold followed
        if (edge_reread < 0) begin
            fail($sformatf("the re-read of line %0h was never placed", line));
        end else if (!base_arrival.exists(line) || edge_reread != base_arrival[line] + offset) begin
            fail($sformatf("the re-read of line %0h was transferred on edge %0d, not %0d edges after BASE_LINE reached the line (edge %0d)", line, edge_reread, offset, base_arrival.exists(line) ? base_arrival[line] : -1));
        end else if (!hold_cycle.exists(line)) begin
            fail($sformatf("line %0h was written before its third re-read at BASE_LINE", line));
        end else begin
            $display("  BASE_LINE reached line %0h on edge %0d, re-read on edge %0d, third re-read there on edge %0d, %0d re-reads in all", line, base_arrival[line], edge_reread, hold_cycle[line], line_reads[line] - 1);
        end
    endtask

    // Snoop live writes against reads, re-reads and write-backs
    task automatic test_snoop();
        logic [31:0] first;
        longint deadline;
        power_up();
        maker.mix = '{15, 70, 10, 3, 2, 0, 0};
        returns_scattered(20, 60);
        cmd_ready_percent = 85;
        wd_mode = READY_RANDOM;
        wd_ready_percent = 90;
        snoop_percent = 6;
        snoop_reread_percent = 60;
        snoop_done_percent = 30;
        snoop_offer_percent = 40;
        first = 32'h0500_0000;
        for (int i = 0; i < 6; i++) begin
            maker.force_bad[first + 20 + 37 * i] = 1;
            snoop_on_read[first + 20 + 37 * i] = 1;
        end
        copy_begin(first, first + 300, 9, 1);
        wait_idle(60000);
        copy_check(0, 1);
        pop_log();
        clear_all();
        require_case("snoop during an outstanding read");
        require_case("second snoop after the re-read issued");
        require_case("snoop of a line holding an uncorrectable codeword");
        require_case("snoop after the write-back was accepted");
        require_case("snoop in the cycle the write command is first offered");
        require_case("snoop of a line with both beats transferred and no write command");
        require_case("snoop outside the copy");
        snoop_percent = 0;
        snoop_reread_percent = 0;
        snoop_done_percent = 0;
        snoop_offer_percent = 0;

        // Make the base line stale with the window full
        $display("[%0d] stale base line with the window full", cycle);
        returns_scattered(150, 200);
        cmd_ready_percent = 100;
        wd_mode = READY_HIGH;
        first = 32'h0510_0000;
        copy_begin(first, first + 300, 15, 0);
        wait_model(4, 3000, "a full window");
        snoop_queue.push_back(base);
        wait_idle(30000);
        copy_check(0, 1);
        clear_all();
        require_case("snoop of the base line with the window full");

        // Snoop one line over and over
        $display("[%0d] one line snooped over and over", cycle);
        returns_scattered(10, 30);
        first = 32'h0520_0000;
        copy_begin(first, first + 100, 1, 0);
        deadline = cycle + 3000;
        while (next_new < first + 30 && cycle < deadline) begin
            @(posedge clk);
        end
        hammer_address = next_new + 5;
        saw_snoop_hold = 0;
        hammer_on = 1;
        deadline = cycle + 20000;
        while (!line_done.exists(hammer_address) && cycle < deadline) begin
            @(posedge clk);
        end
        hammer_on = 0;
        if (!line_done.exists(hammer_address)) begin
            fail($sformatf("line %0h snooped over and over was never finished", hammer_address));
        end else begin
            $display("  line %0h finished after %0d re-reads", hammer_address, line_reads[hammer_address] - 1);
            if (line_reads[hammer_address] - 1 < 3) begin
                fail("the line snooped over and over was finished with fewer than three re-reads");
            end
        end
        if (!saw_snoop_hold) begin
            fail("snp_ready never fell while one line was snooped over and over");
        end
        wait_idle(20000);
        copy_check(0, 1);
        require_case("snoop hold on the base line");
        clear_all();

        // Snoop reads and re-reads in the cycle of their transfer
        $display("[%0d] snoops in the transfer cycle of reads and re-reads", cycle);
        returns_scattered(6, 20);
        wd_mode = READY_RANDOM;
        wd_ready_percent = 90;
        first = 32'h0530_0000;
        for (int i = 0; i < 8; i++) begin
            collide_lines[first + 4 + 5 * i] = 1;
        end
        ready_after_offer = 1;
        collide_reads = 1;
        collide_rereads = 1;
        copy_begin(first, first + 60, 17, 0);
        wait_idle(20000);
        ready_after_offer = 0;
        collide_reads = 0;
        collide_rereads = 0;
        copy_check(0, 1);
        require_case("snoop in the cycle the read is transferred");
        require_case("snoop in the cycle the re-read is transferred");
        foreach (collide_lines[address]) begin
            if (line_reads[address] < 3) begin
                fail($sformatf("line %0h, snooped as its read and its re-read transferred, was read %0d times", address, line_reads[address]));
            end
        end
        collide_lines.delete();
        clear_all();

        // Hold a read on the port, then snoop it and read NEXT_LINE before the transfer
        $display("[%0d] snoop of a read that is offered and not transferred", cycle);
        returns_scattered(6, 20);
        wd_mode = READY_HIGH;
        first = 32'h0540_0000;
        hold_read_address = first + 9;
        hold_read_seen = -1;
        hold_read_on = 1;
        ready_after_offer = 1;
        copy_begin(first, first + 30, 3, 0);
        deadline = cycle + 3000;
        while (hold_read_seen < 0 && cycle < deadline) begin
            @(posedge clk);
        end
        wait_cycles(3);
        reg_expect(NEXT_LINE, hold_read_address + 1, "NEXT_LINE while the read of its line is offered");
        snoop_queue.push_back(hold_read_address);
        wait_cycles(6);
        hold_read_on = 0;
        ready_after_offer = 0;
        wait_idle(10000);
        copy_check(0, 1);
        require_case("snoop of a line whose read is offered and not transferred");
        if (line_reads[hold_read_address] < 2) begin
            fail($sformatf("line %0h, snooped while its read was offered, was not read again", hold_read_address));
        end
        clear_all();

        // Snoop finished lines while BASE_LINE waits behind a slow line, then read the counters
        $display("[%0d] snoops of finished lines behind a slow base line", cycle);
        returns_scattered(4, 10);
        first = 32'h0550_0000;
        slow_latency[first + 3] = 600;
        for (int i = 0; i < 6; i++) begin
            maker.force_bad[first + 6 + 7 * i] = 1;
        end
        snoop_done_percent = 100;
        copy_begin(first, first + 80, 12, 0);
        wait_cycles(400);
        snoop_done_percent = 0;
        if (base != first + 3) begin
            fail($sformatf("the window base moved to %0h past a line still being read", base));
        end
        require_case("snoop of a finished line that BASE_LINE has not passed");
        reg_expect(BASE_LINE, first + 3, "BASE_LINE behind a slow line");
        reg_expect(LINES_DONE, 32'(expect_lines), "LINES_DONE behind a slow line");
        reg_expect(CW_CLEAN, 32'(expect_codewords[0]), "CW_CLEAN behind a slow line");
        reg_expect(CW_UNCORR, 32'(expect_codewords[3]), "CW_UNCORR behind a slow line");
        reg_expect(LOG_COUNT, expect_log.size(), "LOG_COUNT behind a slow line");
        wait_idle(20000);
        copy_check(0, 1);
        pop_log();
        clear_all();

        // Re-read a line on each side of the edge on which BASE_LINE reaches it
        returns_immediate();
        wd_mode = READY_HIGH;
        cmd_ready_percent = 100;
        base_edge_case(32'h0560_0000, 0, 0);
        base_edge_case(32'h0560_0100, 0, 1);
        base_edge_case(32'h0560_0200, 1, 0);
        base_edge_case(32'h0560_0300, 1, 1);
        require_case("re-read transferred on the edge on which BASE_LINE reaches its line");
        require_case("re-read transferred on the edge after BASE_LINE reaches its line");
    endtask

    // Count uncorrectable lines at both core phases, and pop the log
    task automatic test_phases();
        logic [31:0] first;
        logic [31:0] value;
        int pops;
        power_up();
        maker.mix = '{20, 80, 0, 0, 0, 0, 0};
        returns_scattered(4, 8);

        // Hold back one line so that the next twelve are counted in consecutive cycles
        first = 32'h0600_0000;
        slow_latency[first + 40] = 300;
        for (int i = 41; i <= 52; i++) begin
            maker.force_bad[first + i] = 1;
        end
        copy_begin(first, first + 200, 2, 1);
        wait_idle(20000);
        copy_check(0, 1);
        require_case("uncorrectable lines counted in consecutive core cycles");
        pop_log();
        clear_all();

        // Pop the log while lines are being logged
        $display("[%0d] log pops during a copy", cycle);
        first = 32'h0610_0000;
        for (int i = 0; i < 14; i++) begin
            maker.force_bad[first + 5 + 13 * i] = 1;
        end
        slow_latency[first + 4] = 200;
        copy_begin(first, first + 200, 17, 0);
        pops = 0;
        forever begin
            reg_read(STATUS, value);
            if (value[BUSY_BIT] === 1'b0) begin
                break;
            end
            reg_read(LOG_COUNT, value);
            if (value > 0) begin
                if (expect_log.size() == 0) begin
                    fail("LOG_COUNT shows an entry that no line has made");
                end else begin
                    reg_write(CONTROL, DO_POP);
                    expect_log.delete(0);
                    pops++;
                end
            end
            wait_cycles($urandom_range(3, 0));
        end
        $display("  %0d pops during the copy", pops);
        if (pops == 0) begin
            fail("no log pop happened during the copy");
        end
        copy_check(0, 1);
        pop_log();
    endtask

    // Check UNCORRECTABLE, cfg_irq and the full log after a line found it full
    // Only UNCORRECTABLE is enabled, and the engine is idle.
    task automatic overflow_expect(input bit set, input logic [31:0] head, input string when);
        logic [31:0] value;
        string state;
        state = "clear";
        if (set) begin
            state = "set";
        end
        reg_read(IRQ_STATUS, value);
        if (value[1] !== set) begin
            fail($sformatf("IRQ_STATUS reads %0h %s, expected UNCORRECTABLE %s", value, when, state));
        end
        wait_cycles(4);
        if (cfg_irq !== set) begin
            fail($sformatf("cfg_irq is %b %s with UNCORRECTABLE enabled alone", cfg_irq, when));
        end
        reg_expect(LOG_COUNT, 16, {"LOG_COUNT ", when});
        reg_expect(LOG_HEAD, head, {"LOG_HEAD ", when});
        reg_read(STATUS, value);
        if (value[LOG_OVERFLOW_BIT] !== 1'b1) begin
            fail($sformatf("STATUS reads %0h %s, expected LOG_OVERFLOW set", value, when));
        end
    endtask

    // Clear UNCORRECTABLE next to the edge on which BASE_LINE passes an uncorrectable line that finds the log full
    // The copy holds six lines with line 3 uncorrectable and late, and with pair set line 4 too. The clear lands offset edges after the event of the last of them.
    task automatic placed_clear(input logic [31:0] first, input bit pair, input int offset, input logic [31:0] head);
        logic [31:0] line;
        logic [31:0] target;
        longint deadline;
        bit others_done;
        bit set;
        string placement;
        string when;
        string name;
        line = first + 3;
        target = pair ? line + 1 : line;
        case (offset)
            -1: placement = "one edge before";
            0: placement = "on the edge on which";
            default: placement = "one edge after";
        endcase
        when = $sformatf("after a clear %s BASE_LINE passed overflowed line %0h", placement, target);
        name = {"IRQ_STATUS clear ", placement, " BASE_LINE passes an overflowed line"};
        if (pair) begin
            when = {when, ", the second in consecutive cycles"};
            name = {name, " in consecutive cycles"};
        end
        $display("[%0d] IRQ_STATUS clear %s BASE_LINE passes line %0h", cycle, placement, target);
        maker.force_bad[line] = 1;
        if (pair) begin
            maker.force_bad[line + 1] = 1;
        end
        slow_latency[line] = 80;
        clear_line = line;
        clear_lag = pair ? 2 : 1;
        clear_offset = offset;
        clear_held = 0;
        clear_state = CLEAR_HOLD;
        copy_begin(first, first + 6, 13, 0);

        // Wait for the line's write with every other line written
        deadline = cycle + 3000;
        forever begin
            others_done = 1;
            for (logic [31:0] address = first; address < first + 6; address++) begin
                if (address != line && !line_done.exists(address)) begin
                    others_done = 0;
                end
            end
            if (clear_held && others_done && window_base == line) begin
                break;
            end
            if (cycle > deadline) begin
                fail($sformatf("the write of line %0h never waited at BASE_LINE", line));
                break;
            end
            @(posedge clk);
        end

        // Clear and let the engine finish
        clear_state = CLEAR_WATCH;
        reg_write(IRQ_STATUS, 32'h2);
        wait_idle(2000);
        if (clear_state != CLEAR_DONE || !base_arrival.exists(target + 1)) begin
            fail($sformatf("the write of line %0h was never released for the clear", line));
        end else if (base_arrival[target + 1] + offset != clear_edge) begin
            fail($sformatf("BASE_LINE passed line %0h on edge %0d with the clear on edge %0d, expected %0d edges apart", target, base_arrival[target + 1], clear_edge, offset));
        end else begin
            cover_case(name);
        end
        clear_state = CLEAR_OFF;

        // Expect each event to win over a clear on its own edge
        set = (offset <= 0);
        expect_irq_uncorrectable = set;
        overflow_expect(set, head, when);
        copy_check(0, 1);
    endtask

    // Set UNCORRECTABLE for lines that find the log full, with clears on and next to their edges
    task automatic test_log_full();
        logic [31:0] first;
        logic [31:0] head;
        power_up();
        maker.mix = '{20, 80, 0, 0, 0, 0, 0};
        returns_scattered(3, 8);
        reg_write(IRQ_ENABLE, 32'h2);

        // Fill the log
        first = 32'h0700_0000;
        head = first + 2;
        for (int i = 0; i < 16; i++) begin
            maker.force_bad[head + i] = 1;
        end
        copy_begin(first, first + 20, 5, 1);
        wait_idle(5000);
        copy_check(0, 1);
        reg_expect(LOG_COUNT, 16, "LOG_COUNT with sixteen lines logged");
        status_expect(idle_status(), "with sixteen lines logged");

        // Clear IRQ_STATUS, then copy one more uncorrectable line
        reg_write(IRQ_STATUS, 32'h7);
        expect_irq_uncorrectable = 0;
        expect_irq_core_reset = 0;
        reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after a write of ones");
        wait_cycles(4);
        if (cfg_irq !== 1'b0) begin
            fail("cfg_irq high after UNCORRECTABLE was cleared");
        end
        first = 32'h0710_0000;
        maker.force_bad[first + 3] = 1;
        copy_begin(first, first + 8, 9, 0);
        wait_idle(5000);
        overflow_expect(1, head, $sformatf("after line %0h found the log full", first + 3));
        copy_check(0, 1);

        // Place the clear on the overflowed line's edge and one edge either side
        placed_clear(32'h0720_0000, 0, 0, head);
        placed_clear(32'h0730_0000, 0, 1, head);
        placed_clear(32'h0740_0000, 0, -1, head);

        // Pass two overflowed lines in consecutive cycles, with the clear on the second's edge
        placed_clear(32'h0750_0000, 1, 0, head);

        pop_log();
        clear_all();
        status_expect(idle_status(), "after CLEAR_COUNTERS");
        require_case("log overflow");
        require_case("overflowed uncorrectable lines in consecutive core cycles");
        require_case("IRQ_STATUS clear on the edge on which BASE_LINE passes an overflowed line");
        require_case("IRQ_STATUS clear one edge after BASE_LINE passes an overflowed line");
        require_case("IRQ_STATUS clear one edge before BASE_LINE passes an overflowed line");
        require_case("IRQ_STATUS clear on the edge on which BASE_LINE passes an overflowed line in consecutive cycles");
    endtask

    // Reset the core alone in mid-traffic
    task automatic test_core_reset();
        logic [31:0] value;
        logic [1:0] response;
        logic [1:0] write_response;
        longint seen_commands;
        longint seen_valid;
        longint deadline;
        bit old_epoch;
        string where;
        power_up();
        maker.mix = '{15, 70, 10, 3, 2, 0, 0};
        returns_scattered(3, 10);
        copy_begin(32'h0700_0000, 32'h0700_0000 + 40, 5, 1);
        wait_idle(5000);
        copy_check(0, 1);
        clear_all();

        // Reset an idle core with cmd_flush_ack already high
        $display("[%0d] core reset with nothing outstanding", cycle);
        core_reset(3);
        wait_model(2, 200, "the flush to end");
        require_case("cmd_flush_ack high while rst_n is low");
        status_expect(idle_status(), "after a reset with nothing outstanding");
        reg_write(IRQ_STATUS, 32'h4);
        expect_irq_core_reset = 0;

        // Reset on a write-data transfer with reads outstanding and write data held
        $display("[%0d] core reset on a write-data transfer with reads outstanding and write data held", cycle);
        returns_scattered(30, 80);
        wd_mode = READY_RANDOM;
        wd_ready_percent = 60;
        cmd_ready_percent = 90;
        flush_delay = 12;
        copy_begin(32'h0710_0000, 32'h0710_0000 + 400, 5, 0);
        wait_model(3, 3000, "reads outstanding and write data held");
        reset_on_transfer(TRIGGER_WRITE_DATA, 3000);
        wait_cycles(4);
        reg_expect(LINES_DONE, 0, "LINES_DONE during core reset");
        reg_read(STATUS, value);
        if (value[BUSY_BIT] !== 1'b0) begin
            fail("BUSY reads set during core reset");
        end
        axi_write(CONTROL, DO_START, 4'hF, response);
        wait_cycles(6);
        @(posedge clk);
        next_rst_n = 1'b1;
        wait_model(2, 500, "the flush to end");
        wait_cycles(100);
        status_expect(idle_status(), "after a START written during core reset");
        require_case("write data taken on the first reset edge");
        reg_expect(IRQ_STATUS, 32'h4, "IRQ_STATUS after core reset");
        reg_expect(FAILED, 5, "FAILED after core reset");
        reg_expect(START_LINE, 32'h0710_0000, "START_LINE after core reset");
        reg_expect(END_LINE, 32'h0710_0000 + 400, "END_LINE after core reset");
        counters_expect_zero("after core reset");
        clear_all();

        // Reset twice before old returns arrive, the first time on a read transfer, then access and START at once
        $display("[%0d] two core resets before old returns arrive", cycle);
        returns_scattered(120, 160);
        wd_mode = READY_HIGH;
        cmd_ready_percent = 70;
        flush_delay = 150;
        copy_begin(32'h0720_0000, 32'h0720_0000 + 200, 8, 0);
        deadline = cycle + 2000;
        while (pending.size() < 40 && cycle < deadline) begin
            @(posedge clk);
        end
        old_epoch = epoch;
        reset_on_transfer(TRIGGER_READ, 2000);
        wait_cycles(3);
        next_rst_n = 1'b1;
        cmd_ready_percent = 100;
        require_case("read command taken on the first reset edge");
        wait_cycles(2);
        @(posedge clk);
        next_rst_n = 1'b0;
        wait_cycles(3);
        copy_prepare(32'h0730_0000, 32'h0730_0000 + 150, 14);
        @(posedge cfg_clk);
        next_rst_n = 1'b1;
        fork
            axi_read(STATUS, value, response, 1);
            axi_write(CONTROL, DO_START, 4'hF, write_response, 1);
        join
        if (response !== OKAY || write_response !== OKAY) begin
            fail("access in the first cycle after core reset failed");
        end
        if (value[EPOCH_BIT] !== old_epoch) begin
            fail($sformatf("EPOCH reads %b after two core resets, expected %b as before them", value[EPOCH_BIT], old_epoch));
        end
        wait_idle(40000);
        copy_check(0, 0);
        require_case("return of the current epoch while the flush is pending");
        require_case("return after the reset, before the acknowledge");
        clear_all();

        // Leave a copy that is never restarted, with the reset on a write-command transfer
        $display("[%0d] core reset on a write command of a copy that is never restarted", cycle);
        returns_scattered(30, 60);
        wd_mode = READY_RANDOM;
        wd_ready_percent = 50;
        cmd_ready_percent = 70;
        flush_delay = 0;
        copy_begin(32'h0740_0000, 32'h0740_0000 + 300, 3, 0);
        wait_model(3, 3000, "reads outstanding and write data held");
        reset_on_transfer(TRIGGER_WRITE, 3000);
        wait_cycles(4);
        next_rst_n = 1'b1;
        require_case("write command taken on the first reset edge");
        wait_model(2, 500, "the flush to end");
        seen_commands = commands_seen;
        seen_valid = wd_valid_cycles;
        wait_cycles(300);
        if (held_count != 0 || pending.size() != 0) begin
            fail("the scheduler still holds engine reads or write data after the flush");
        end
        if (commands_seen != seen_commands || wd_valid_cycles != seen_valid) begin
            fail("the engine offered a command or write data after a reset with no restart");
        end
        status_expect(idle_status(), "after a reset with no restart");
        clear_all();

        // Withdraw an offered write command with a one-cycle reset
        $display("[%0d] one-cycle core reset on an offered write command", cycle);
        returns_scattered(5, 20);
        cmd_ready_percent = 60;
        copy_begin(32'h0750_0000, 32'h0750_0000 + 200, 11, 0);
        deadline = cycle + 3000;
        while (next_new - copy_start < 30 && cycle < deadline) begin
            @(posedge clk);
        end
        old_epoch = epoch;
        reset_on_transfer(TRIGGER_WITHDRAW, 3000);
        next_rst_n = 1'b1;
        wait_cycles(2);
        wait_model(2, 500, "the flush to end");
        require_case("write command withdrawn at reset");
        seen_commands = commands_seen;
        wait_cycles(100);
        if (commands_seen != seen_commands) begin
            fail("a command withdrawn at reset was offered again");
        end
        reg_read(STATUS, value);
        if (value[EPOCH_BIT] === old_epoch) begin
            fail("EPOCH did not invert after a one-cycle core reset");
        end
        status_expect(idle_status(), "after a one-cycle core reset");
        counters_expect_zero("after a one-cycle core reset on an offered write command");
        clear_all();

        // Reset for one cycle on a write-command transfer while lines are being counted
        $display("[%0d] one-cycle core reset on a write-command transfer", cycle);
        returns_immediate();
        cmd_ready_percent = 80;
        wd_mode = READY_HIGH;
        copy_begin(32'h0758_0000, 32'h0758_0000 + 200, 9, 0);
        wait_cycles(120);
        reset_on_transfer(TRIGGER_WRITE, 3000);
        next_rst_n = 1'b1;
        wait_cycles(2);
        wait_model(2, 500, "the flush to end");
        wait_cycles(20);
        status_expect(idle_status(), "after a one-cycle core reset on a write command");
        counters_expect_zero("after a one-cycle core reset on a write command");
        clear_all();
        returns_scattered(5, 20);

        // Pulse rst_n for one cycle between cfg_clk edges, then on one
        for (int aligned = 0; aligned < 2; aligned++) begin
            where = aligned ? "on a cfg_clk edge" : "between cfg_clk edges";
            $display("[%0d] one-cycle core reset %s in mid-copy", cycle, where);
            cmd_ready_percent = 90;
            copy_begin(32'h0760_0000 + aligned * 32'h1000, 32'h0760_0000 + aligned * 32'h1000 + 200, 4 + aligned, 0);
            wait_cycles(150);
            old_epoch = epoch;
            @(posedge cfg_clk);
            if (aligned) begin
                @(posedge clk);
            end
            next_rst_n = 1'b0;
            @(posedge clk);
            next_rst_n = 1'b1;
            wait_cycles(2);
            wait_model(2, 500, "the flush to end");
            wait_cycles(20);
            status_expect(idle_status(), "after a one-cycle core reset");
            reg_expect(IRQ_STATUS, 32'h4, "IRQ_STATUS after a one-cycle core reset");
            counters_expect_zero("after a one-cycle core reset in mid-copy");
            clear_all();
        end

        // Run a whole copy in the new epoch
        copy_begin(32'h0770_0000, 32'h0770_0000 + 60, 2, 0);
        wait_idle(10000);
        copy_check(0, 1);
    endtask

    // Reset the configuration port alone in mid-traffic
    task automatic test_cfg_reset();
        logic [31:0] value;
        logic [31:0] first_value;
        logic [1:0] response;
        logic [1:0] first_response;
        longint seen_commands;
        longint deadline;
        power_up();

        // Invert the epoch first, so that a configuration reset that cleared it would be seen
        core_reset(2);
        wait_cycles(2);
        wait_model(2, 500, "the flush to end");
        reg_write(IRQ_STATUS, 32'h4);
        expect_irq_core_reset = 0;
        status_expect(idle_status(), "after a core reset");
        maker.mix = '{15, 70, 10, 3, 2, 0, 0};
        returns_scattered(5, 30);
        cmd_ready_percent = 90;
        wd_mode = READY_RANDOM;
        wd_ready_percent = 80;
        snoop_percent = 2;
        snoop_reread_percent = 30;
        reg_write(THROTTLE, 16);
        reg_write(IRQ_ENABLE, 3);
        copy_begin(32'h0800_0000, 32'h0800_0000 + 400, 13, 1);
        deadline = cycle + 3000;
        while (next_new - copy_start < 100 && cycle < deadline) begin
            @(posedge clk);
        end

        // Cut a register read short with the reset, then read in the first cycle after
        $display("[%0d] configuration reset during a register read", cycle);
        trace_cfg = 1;
        fork
            axi_read(STATUS, value, response);
            begin
                @(posedge cfg_clk);
                @(posedge cfg_clk);
                next_cfg_rst_n = 1'b0;
                repeat (3) begin
                    @(posedge cfg_clk);
                end
                next_cfg_rst_n = 1'b1;
                axi_read(FAILED, first_value, first_response, 1);
            end
        join
        if (first_response !== OKAY || first_value !== 32'h0) begin
            fail($sformatf("FAILED read in the first cycle after cfg_rst_n gave %0h, response %b", first_value, first_response));
        end
        reg_expect(START_LINE, 0, "START_LINE after cfg_rst_n");
        trace_cfg = 0;
        reg_expect(END_LINE, 0, "END_LINE after cfg_rst_n");
        reg_expect(THROTTLE, 64, "THROTTLE after cfg_rst_n");
        reg_expect(IRQ_ENABLE, 0, "IRQ_ENABLE after cfg_rst_n");
        reg_read(STATUS, value);
        if (value[EPOCH_BIT] !== epoch) begin
            fail("epoch changed with cfg_rst_n");
        end
        wait_idle(40000);
        copy_check(0, 1);
        seen_commands = commands_seen;
        wait_cycles(300);
        if (commands_seen != seen_commands) begin
            fail("command offered after the copy ended");
        end

        // Complete transfers on the first edge that samples cfg_rst_n low
        $display("[%0d] configuration transfers in the cycle before the reset edge", cycle);
        reg_write(FAILED, 7);
        read_response_at_reset(FAILED, 7);
        reg_expect(FAILED, 0, "FAILED after a reset that took a read response");
        write_response_at_reset(END_LINE, 32'h1234);
        reg_expect(END_LINE, 0, "END_LINE after a reset that took a write response");
        read_address_at_reset(START_LINE);
        reg_expect(START_LINE, 0, "START_LINE after a reset that took a read address");
        require_case("read response taken on the first cfg_rst_n edge");
        require_case("write response taken on the first cfg_rst_n edge");
        require_case("read address taken on the first cfg_rst_n edge");
        if (commands_seen != seen_commands) begin
            fail("command offered after configuration resets while idle");
        end

        // Reset the configuration port while idle
        @(posedge cfg_clk);
        next_cfg_rst_n = 1'b0;
        repeat (2) begin
            @(posedge cfg_clk);
        end
        next_cfg_rst_n = 1'b1;
        axi_read(STATUS, first_value, first_response, 1);
        wait_cycles(200);
        if (commands_seen != seen_commands) begin
            fail("command offered after a configuration reset while idle");
        end
        status_expect(idle_status(), "after a configuration reset while idle");
    endtask

    // Wait on the configuration port for a condition of the bus
    task automatic wait_bus(input int condition, input string what);
        bit met;
        for (int count = 0; count < 64; count++) begin
            @(posedge cfg_clk);
            case (condition)
                0: met = (cfg_arready === 1'b1);
                1: met = (cfg_rvalid === 1'b1);
                2: met = (cfg_awready === 1'b1 && cfg_wready === 1'b1);
                default: met = (cfg_bvalid === 1'b1);
            endcase
            if (met) begin
                return;
            end
        end
        fail($sformatf("timed out waiting for %s", what));
    endtask

    // Take a read response on the first edge that samples cfg_rst_n low
    task automatic read_response_at_reset(input logic [11:0] address, input logic [31:0] expected);
        @(posedge cfg_clk);
        next_cfg_arvalid = 1'b1;
        next_cfg_araddr = address;
        next_cfg_rready = 1'b0;
        wait_bus(0, "cfg_arready");
        next_cfg_arvalid = 1'b0;
        wait_bus(1, "cfg_rvalid");

        // Raise rready in the cycle that carries the reset
        next_cfg_rready = 1'b1;
        next_cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        if (cfg_rvalid !== 1'b1) begin
            fail("cfg_rvalid fell before its transfer");
        end else begin
            cover_case("read response taken on the first cfg_rst_n edge");
            if (cfg_rresp !== OKAY || cfg_rdata !== expected) begin
                fail($sformatf("read response on the reset edge gave %0h, response %b, expected %0h", cfg_rdata, cfg_rresp, expected));
            end
        end
        next_cfg_rready = 1'b0;
        repeat (2) begin
            @(posedge cfg_clk);
        end
        next_cfg_rst_n = 1'b1;
        repeat (4) begin
            @(posedge cfg_clk);
        end
    endtask

    // Take a write response on the first edge that samples cfg_rst_n low
    task automatic write_response_at_reset(input logic [11:0] address, input logic [31:0] data);
        @(posedge cfg_clk);
        next_cfg_awvalid = 1'b1;
        next_cfg_awaddr = address;
        next_cfg_wvalid = 1'b1;
        next_cfg_wdata = data;
        next_cfg_wstrb = 4'hF;
        next_cfg_bready = 1'b0;
        wait_bus(2, "cfg_awready and cfg_wready");
        next_cfg_awvalid = 1'b0;
        next_cfg_wvalid = 1'b0;
        wait_bus(3, "cfg_bvalid");

        // Raise bready in the cycle that carries the reset
        next_cfg_bready = 1'b1;
        next_cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        if (cfg_bvalid !== 1'b1) begin
            fail("cfg_bvalid fell before its transfer");
        end else begin
            cover_case("write response taken on the first cfg_rst_n edge");
            if (cfg_bresp !== OKAY) begin
                fail($sformatf("write response on the reset edge was %b", cfg_bresp));
            end
        end
        next_cfg_bready = 1'b0;
        repeat (2) begin
            @(posedge cfg_clk);
        end
        next_cfg_rst_n = 1'b1;
        repeat (4) begin
            @(posedge cfg_clk);
        end
    endtask

    // Offer a read address in the cycle that carries the reset, which then ends the read
    // The slave may raise arready some cycles after arvalid, so a plain read first measures that delay.
    task automatic read_address_at_reset(input logic [11:0] address);
        logic [31:0] value;
        reg_read(address, value);
        @(posedge cfg_clk);
        next_cfg_arvalid = 1'b1;
        next_cfg_araddr = address;
        next_cfg_rready = 1'b1;
        repeat (address_wait - 1) begin
            @(posedge cfg_clk);
        end
        next_cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        if (cfg_arready === 1'b1) begin
            cover_case("read address taken on the first cfg_rst_n edge");
        end
        next_cfg_arvalid = 1'b0;
        repeat (2) begin
            @(posedge cfg_clk);
        end
        next_cfg_rst_n = 1'b1;

        // Leave rready high so that a stray response would be seen
        repeat (8) begin
            @(posedge cfg_clk);
        end
        next_cfg_rready = 1'b0;
    endtask

    // Hold bready low after a write while a second write waits on the bus
    task automatic write_response_held(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected, input logic [11:0] other, input logic [31:0] other_data, input logic [1:0] other_expected);
        @(posedge cfg_clk);
        next_cfg_awvalid = 1'b1;
        next_cfg_awaddr = address;
        next_cfg_wvalid = 1'b1;
        next_cfg_wdata = data;
        next_cfg_wstrb = 4'hF;
        next_cfg_bready = 1'b0;
        wait_bus(2, "cfg_awready and cfg_wready");
        next_cfg_awaddr = other;
        next_cfg_wdata = other_data;
        wait_bus(3, "cfg_bvalid");
        repeat (3) begin
            @(posedge cfg_clk);
        end

        // Take the first response, then the second write's
        next_cfg_bready = 1'b1;
        @(posedge cfg_clk);
        if (cfg_bvalid !== 1'b1 || cfg_bresp !== expected) begin
            fail($sformatf("held write response of %03h is %b with bvalid %b, expected %b", address, cfg_bresp, cfg_bvalid, expected));
        end
        next_cfg_bready = 1'b0;
        wait_bus(2, "cfg_awready and cfg_wready for the second write");
        next_cfg_awvalid = 1'b0;
        next_cfg_wvalid = 1'b0;
        next_cfg_bready = 1'b1;
        wait_bus(3, "cfg_bvalid of the second write");
        if (cfg_bresp !== other_expected) begin
            fail($sformatf("write response of %03h behind a held response is %b, expected %b", other, cfg_bresp, other_expected));
        end
        next_cfg_bready = 1'b0;
        @(posedge cfg_clk);
    endtask

    // Hold rready low after a read while a second read waits on the bus
    task automatic read_response_held(input logic [11:0] address, input logic [1:0] expected, input logic [31:0] value, input logic [11:0] other, input logic [1:0] other_expected, input logic [31:0] other_value);
        @(posedge cfg_clk);
        next_cfg_arvalid = 1'b1;
        next_cfg_araddr = address;
        next_cfg_rready = 1'b0;
        wait_bus(0, "cfg_arready");
        next_cfg_araddr = other;
        wait_bus(1, "cfg_rvalid");
        repeat (3) begin
            @(posedge cfg_clk);
        end

        // Take the first response, then the second read's
        next_cfg_rready = 1'b1;
        @(posedge cfg_clk);
        if (cfg_rvalid !== 1'b1 || cfg_rresp !== expected || (expected == OKAY && cfg_rdata !== value)) begin
            fail($sformatf("held read response of %03h is %h, %b with rvalid %b, expected %b", address, cfg_rdata, cfg_rresp, cfg_rvalid, expected));
        end
        next_cfg_rready = 1'b0;
        wait_bus(0, "cfg_arready for the second read");
        next_cfg_arvalid = 1'b0;
        next_cfg_rready = 1'b1;
        wait_bus(1, "cfg_rvalid of the second read");
        if (cfg_rresp !== other_expected || (other_expected == OKAY && cfg_rdata !== other_value)) begin
            fail($sformatf("read response of %03h behind a held response is %h, %b, expected %b", other, cfg_rdata, cfg_rresp, other_expected));
        end
        next_cfg_rready = 1'b0;
        @(posedge cfg_clk);
    endtask

    // Check the registers, window limits, THROTTLE, ABORT and START
    task automatic test_window();
        logic [11:0] unmapped [0:5];
        logic [31:0] value;
        logic [31:0] old_value;
        logic [1:0] response;
        logic [1:0] write_response;
        bit coincided;
        int count;
        longint seen;
        longint deadline;
        logic [31:0] first;
        unmapped = '{12'h04C, 12'h050, 12'h080, 12'h100, 12'h800, 12'hFFC};
        power_up();
        maker.mix = '{15, 70, 10, 3, 2, 0, 0};

        // Check the reset values
        reg_expect(FAILED, 0, "FAILED at reset");
        reg_expect(START_LINE, 0, "START_LINE at reset");
        reg_expect(END_LINE, 0, "END_LINE at reset");
        reg_expect(THROTTLE, 64, "THROTTLE at reset");
        reg_expect(IRQ_ENABLE, 0, "IRQ_ENABLE at reset");
        reg_expect(IRQ_STATUS, 32'h4, "IRQ_STATUS at reset");
        reg_expect(LINES_DONE, 0, "LINES_DONE at reset");
        reg_expect(CW_CLEAN, 0, "CW_CLEAN at reset");
        reg_expect(CW_UNCORR, 0, "CW_UNCORR at reset");
        reg_expect(DROPPED, 0, "DROPPED at reset");
        reg_expect(LOG_HEAD, 0, "LOG_HEAD at reset");
        reg_expect(LOG_COUNT, 0, "LOG_COUNT at reset");
        reg_expect(REREADS, 0, "REREADS at reset");
        reg_expect(CONTROL, 0, "CONTROL");
        status_expect(0, "at reset");
        if (cfg_irq !== 1'b0) begin
            fail("cfg_irq high with no interrupt enabled");
        end

        // Enable an interrupt and clear it by writing one
        reg_write(IRQ_ENABLE, 32'h4);
        wait_cycles(4);
        if (cfg_irq !== 1'b1) begin
            fail("cfg_irq low with CORE_RESET set and enabled");
        end
        reg_write(IRQ_STATUS, 32'h3);
        reg_expect(IRQ_STATUS, 32'h4, "IRQ_STATUS after writing zero to CORE_RESET");
        reg_write(IRQ_STATUS, 32'h4);
        reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing one to CORE_RESET");
        wait_cycles(4);
        if (cfg_irq !== 1'b0) begin
            fail("cfg_irq high after its status bit was cleared");
        end
        expect_irq_core_reset = 0;

        // Check unmapped addresses
        foreach (unmapped[i]) begin
            axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
            if (response !== SLVERR) begin
                fail($sformatf("write of unmapped address %03h answered %b", unmapped[i], response));
            end
            axi_read(unmapped[i], value, response);
            if (response !== SLVERR) begin
                fail($sformatf("read of unmapped address %03h answered %b", unmapped[i], response));
            end
        end
        reg_expect(FAILED, 0, "FAILED after unmapped writes");
        reg_expect(THROTTLE, 64, "THROTTLE after unmapped writes");
        reg_expect(IRQ_ENABLE, 4, "IRQ_ENABLE after unmapped writes");
        status_expect(0, "after unmapped writes");

        // Check byte strobes
        reg_write(START_LINE, 32'h1122_3344);
        axi_write(START_LINE, 32'hAABB_CCDD, 4'b0101, response);
        reg_expect(START_LINE, 32'h11BB_33DD, "START_LINE after a write with strobes 0101");
        axi_write(FAILED, 32'h13, 4'b0000, response);
        reg_expect(FAILED, 0, "FAILED after a write with no strobe");
        axi_write(THROTTLE, 32'h1FF, 4'b0010, response);
        reg_expect(THROTTLE, 32'h140, "THROTTLE after a write of byte 1");
        reg_write(THROTTLE, 64);

        // Hold responses while a second request waits on the bus
        write_response_held(12'h060, 32'h5, SLVERR, FAILED, 32'h6, OKAY);
        reg_expect(FAILED, 6, "FAILED after a write behind a held response");
        write_response_held(FAILED, 32'h5, OKAY, 12'h060, 32'h7, SLVERR);
        reg_expect(FAILED, 5, "FAILED after a write whose response was held");
        read_response_held(12'h064, SLVERR, 'x, THROTTLE, OKAY, 64);
        read_response_held(FAILED, OKAY, 5, 12'h064, SLVERR, 'x);
        reg_write(FAILED, 0);

        // Read and write on the same edge
        coincided = 0;
        for (int offset = 0; offset < 3 && !coincided; offset++) begin
            reg_read(THROTTLE, old_value);
            fork
                axi_write(THROTTLE, old_value + 1, 4'hF, write_response);
                begin
                    repeat (offset) begin
                        @(posedge cfg_clk);
                    end
                    axi_read(THROTTLE, value, response);
                end
            join
            if (write_response !== OKAY || response !== OKAY) begin
                fail("read and write together were not both served");
            end
            if (write_accept_time == read_accept_time) begin
                coincided = 1;
                if (value !== old_value) begin
                    fail($sformatf("read on the write's edge returned %0h, expected the old %0h", value, old_value));
                end
            end
        end
        if (!coincided) begin
            fail("the slave never took a read and a write on the same edge");
        end
        reg_write(THROTTLE, 64);

        // FAILED above 19 starts nothing
        foreach (unmapped[i]) begin
            if (i < 2) begin
                reg_write(FAILED, i == 0 ? 20 : 31);
                reg_write(START_LINE, 32'h900);
                reg_write(END_LINE, 32'h910);
                reg_write(CONTROL, DO_START);
                wait_cycles(40);
                status_expect(32'h8, "after START with FAILED above 19");
            end
        end

        // Empty ranges end at once
        copy_prepare(32'h0000_0A00, 32'h0000_0A00, 2);
        reg_write(CONTROL, DO_START);
        wait_idle(2000);
        status_expect(0, "after an empty copy");
        reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after an empty copy");
        reg_expect(NEXT_LINE, 32'h0000_0A00, "NEXT_LINE after an empty copy");
        reg_expect(BASE_LINE, 32'h0000_0A00, "BASE_LINE after an empty copy");
        reg_expect(LINES_DONE, 0, "LINES_DONE after an empty copy");
        reg_write(IRQ_STATUS, 32'h7);
        copy_prepare(32'h0000_0B00, 32'h0000_0AF0, 2);
        reg_write(CONTROL, DO_START);
        wait_idle(2000);
        status_expect(0, "after a copy with END_LINE below START_LINE");
        reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after a copy with END_LINE below START_LINE");
        reg_write(IRQ_STATUS, 32'h7);
        copy_active = 0;

        // START and ABORT together start nothing
        reg_write(START_LINE, 32'h0000_0C00);
        reg_write(END_LINE, 32'h0000_0C40);
        reg_write(CONTROL, DO_START | DO_ABORT);
        wait_cycles(100);
        reg_read(STATUS, value);
        if (value[BUSY_BIT] !== 1'b0) begin
            fail("a write of START with ABORT started a copy");
        end

        // Fill the window with slow returns
        $display("[%0d] full window", cycle);
        returns_scattered(400, 420);
        first = 32'h0900_0000;
        copy_begin(first, first + 300, 10, 1);
        wait_model(4, 3000, "a full window");
        seen = next_new;
        wait_cycles(100);
        if (next_new != seen || next_new - base != 128) begin
            fail($sformatf("window grew past 128 lines, to %0d", next_new - base));
        end
        reg_expect(NEXT_LINE, next_new, "NEXT_LINE with the window full");
        reg_expect(BASE_LINE, base, "BASE_LINE with the window full");
        wait_idle(40000);
        copy_check(0, 1);
        clear_all();

        // Stop new reads with THROTTLE
        $display("[%0d] THROTTLE of 8 with the write port stalled", cycle);
        reg_write(THROTTLE, 8);
        returns_scattered(3, 6);
        wd_mode = READY_LOW;
        first = 32'h0910_0000;
        capture_cycles.delete();
        record_captures = 1;
        copy_begin(first, first + 200, 10, 0);
        wait_cycles(400);
        record_captures = 0;

        // Count the beats that had certainly reached the buffer when the last read went out
        count = 0;
        foreach (capture_cycles[i]) begin
            if (capture_cycles[i] <= last_new_read - 14) begin
                count++;
            end
        end
        $display("  %0d lines read, %0d beats waiting at the last read", next_new - copy_start, count - 1);
        if (count - 1 > 8) begin
            fail($sformatf("a new read went out with %0d beats waiting and THROTTLE at 8", count - 1));
        end
        if (next_new - copy_start < 4) begin
            fail($sformatf("only %0d lines read with THROTTLE at 8", next_new - copy_start));
        end
        if (cycle - last_new_read < 200) begin
            fail("new reads went on with the write port stalled and THROTTLE at 8");
        end
        wd_mode = READY_HIGH;
        wait_idle(10000);
        copy_check(0, 1);
        clear_all();
        reg_write(THROTTLE, 64);

        // Abort a running copy
        $display("[%0d] ABORT", cycle);
        returns_scattered(10, 40);
        wd_mode = READY_RANDOM;
        wd_ready_percent = 80;
        first = 32'h0920_0000;
        copy_begin(first, first + 400, 16, 0);
        deadline = cycle + 3000;
        while (next_new - copy_start < 60 && cycle < deadline) begin
            @(posedge clk);
        end
        reg_write(CONTROL, DO_ABORT);
        abort_deadline = cycle + 8;
        wait_idle(10000);
        copy_check(1, 1);
        if (next_new == copy_end) begin
            fail("ABORT stopped no read");
        end
        clear_all();

        // START while busy has no effect
        $display("[%0d] START while busy", cycle);
        returns_scattered(5, 20);
        first = 32'h0930_0000;
        copy_begin(first, first + 200, 6, 0);
        deadline = cycle + 3000;
        while (next_new - copy_start < 50 && cycle < deadline) begin
            @(posedge clk);
        end
        reg_write(FAILED, 1);
        reg_write(START_LINE, first + 1000);
        reg_write(END_LINE, first + 1100);
        reg_write(CONTROL, DO_START);
        wait_idle(10000);
        copy_check(0, 1);
        seen = commands_seen;
        wait_cycles(200);
        if (commands_seen != seen) begin
            fail("a START written while busy began a second copy");
        end
        clear_all();

        // Raise the interrupt at the end of a copy
        reg_write(IRQ_ENABLE, 32'h1);
        wd_mode = READY_HIGH;
        copy_begin(32'h0940_0000, 32'h0940_0000 + 20, 0, 0);
        wait_idle(5000);
        wait_cycles(4);
        if (cfg_irq !== 1'b1) begin
            fail("cfg_irq low with DONE set and enabled");
        end
        copy_check(0, 1);
        reg_write(IRQ_STATUS, 32'h1);
        wait_cycles(4);
        if (cfg_irq !== 1'b0) begin
            fail("cfg_irq high after DONE was cleared");
        end
    endtask

    // Run several copies with random settings
    task automatic test_random();
        logic [31:0] first;
        int lines;
        power_up();
        for (int round = 0; round < 4; round++) begin
            latency_min = $urandom_range(20, 1);
            latency_max = latency_min + $urandom_range(100, 0);
            return_random_order = 1;
            return_skip_percent = $urandom_range(30, 0);
            cmd_ready_percent = $urandom_range(100, 50);
            wd_mode = $urandom_range(1, 0) ? READY_RANDOM : READY_DROPS;
            wd_ready_percent = $urandom_range(100, 50);
            drop_period_min = $urandom_range(8, 2);
            drop_period_max = drop_period_min + $urandom_range(12, 0);
            snoop_percent = $urandom_range(5, 0);
            snoop_reread_percent = $urandom_range(50, 0);
            snoop_done_percent = 30;
            snoop_offer_percent = 30;
            for (int i = 0; i < KINDS; i++) begin
                maker.mix[i] = $urandom_range(20, 0);
            end
            maker.mix[KIND_ERASURE] = maker.mix[KIND_ERASURE] + 10;
            reg_write(THROTTLE, $urandom_range(256, 16));
            lines = $urandom_range(200, 60);
            first = {1'b0, 15'($urandom), 16'h0};
            copy_begin(first, first + lines, $urandom_range(19, 0), round == 0);
            wait_idle(60000);
            copy_check(0, 1);
            pop_log();
            clear_all();
        end
    endtask

    // Pick the test from the plusargs
    initial begin
        string text;
        if ($value$plusargs("test=%s", text)) begin
            test_name = text;
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        verbose = $test$plusargs("verbose");
        trace_cfg = $test$plusargs("trace");
        void'($urandom(seed));
        codec::field_init();
        self_test();
        $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
        case (test_name)
            "workload": test_workload();
            "errors": test_errors();
            "capacity": test_capacity();
            "stalls": test_stalls();
            "snoop": test_snoop();
            "phases": test_phases();
            "log_full": test_log_full();
            "core_reset": test_core_reset();
            "cfg_reset": test_cfg_reset();
            "window": test_window();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
