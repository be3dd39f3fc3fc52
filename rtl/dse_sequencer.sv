// Copy sequencer and slot table

module dse_sequencer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_rst_n,
    input  logic         scan_en,

    input  logic [4:0]   failed,
    input  logic [31:0]  start_line,
    input  logic [31:0]  end_line,
    input  logic [8:0]   throttle,
    input  logic         start_command,
    input  logic         abort_command,

    input  logic         wd_valid,
    input  logic         wd_ready,
    input  logic [6:0]   leave_slot,
    input  logic         leave_beat,

    input  logic         ingress_valid,
    input  logic         ingress_epoch,
    input  logic [6:0]   ingress_slot,
    input  logic         ingress_beat,
    output logic         ingress_accept,

    input  logic         outcome_valid,
    input  logic [6:0]   outcome_slot,
    input  logic         outcome_beat,
    input  logic [7:0]   outcome_codes,
    input  logic [8:0]   buffer_waiting,

    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic         cmd_write,
    output logic         cmd_poison,
    output logic [31:0]  cmd_addr,
    output logic [7:0]   cmd_tag,
    output logic         cmd_flush,
    input  logic         cmd_flush_ack,

    input  logic         snp_valid,
    output logic         snp_ready,
    input  logic [31:0]  snp_addr,

    output logic         epoch,
    output logic         start_pulse,
    output logic         busy,
    output logic         aborted,
    output logic         config_error,
    output logic [31:0]  next_line,
    output logic [31:0]  base_line,
    output logic         base_move,
    output logic [15:0]  base_codes,
    output logic         copy_done,
    output logic         drop_event,
    output logic         reread_event
);

    localparam int SLOTS = 128;
    localparam logic [4:0] LAST_DEVICE = 5'd19;

    logic                  rst_n_previous;
    logic [31:0]           copy_end;
    logic                  end_clk;
    logic                  start_accept;
    logic                  more_lines;

    logic [6:0]            base_slot;
    logic [6:0]            next_slot;
    logic [6:0]            command_slot;
    logic [24:0]           base_high_next;

    logic [SLOTS-1:0]      in_window;
    logic [SLOTS-1:0]      written;
    logic [SLOTS-1:0]      stale;
    logic [1:0][SLOTS-1:0] outstanding;
    logic [1:0][SLOTS-1:0] transferred;
    logic [SLOTS-1:0]      uncorrectable;

    logic [SLOTS-1:0]      command_onehot;
    logic [SLOTS-1:0]      next_onehot;
    logic [SLOTS-1:0]      base_onehot;
    logic [SLOTS-1:0]      snoop_onehot;
    logic [SLOTS-1:0]      leave_onehot;
    logic [SLOTS-1:0]      ingress_onehot;
    logic [SLOTS-1:0]      pending;
    logic [SLOTS-1:0]      offered;

    logic [SLOTS-1:0]      below_base;
    logic [SLOTS-1:0]      write_request;
    logic [SLOTS-1:0]      reread_request;
    logic [SLOTS-1:0][1:0] write_data;
    logic                  write_found;
    logic [6:0]            write_slot;
    logic                  write_below;
    logic                  write_poison;
    logic                  reread_found;
    logic [6:0]            reread_slot;
    logic                  reread_below;
    logic [31:0]           write_line;
    logic [31:0]           reread_line;

    logic                  command_reread;
    logic                  command_fire;
    logic                  command_load;
    logic                  read_allowed;
    logic                  new_read;
    logic                  write_cancel;
    logic                  command_offer;

    logic                  snoop_fire;
    logic                  snoop_match;
    logic [SLOTS-1:0]      snoop_hit;
    logic                  leave;
    logic                  drop_clear;

    logic [SLOTS-1:0]      read_transfer;
    logic [SLOTS-1:0]      reread_transfer;
    logic [SLOTS-1:0]      write_transfer;
    logic [SLOTS-1:0]      load_window;
    logic [SLOTS-1:0]      leave_window;
    logic [1:0][SLOTS-1:0] beat_leave;
    logic [1:0][SLOTS-1:0] beat_drop;

    logic [1:0]            base_rereads;
    logic [1:0]            base_rereads_next;
    logic                  base_offered;
    logic                  base_write_load;

    // Sample the core reset. This register is never reset, so it can find the first reset cycle.
    always_ff @(posedge clk) begin
        rst_n_previous <= rst_n;
    end

    // Invert the epoch once for each core reset, and clear it at power-up
    always_ff @(posedge clk) begin
        if (!rst_n && !cfg_rst_n) begin
            epoch <= 1'b0;
        end
        else if (!rst_n && rst_n_previous) begin
            epoch <= !epoch;
        end
    end

    // Hold the flush request until the scheduler acknowledges
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_flush <= 1'b1;
        end
        else if (cmd_flush_ack) begin
            cmd_flush <= 1'b0;
        end
    end

    // Accept START on an idle engine with a valid device
    assign start_accept = start_command & !busy;
    assign start_pulse = start_accept & (failed <= LAST_DEVICE);

    // End the copy at END_LINE, or once aborted, with the window empty
    assign more_lines = next_line < copy_end;
    assign copy_done = busy & (base_line == next_line) & (aborted | !more_lines);

    // Track the copy state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end
        else if (start_pulse) begin
            busy <= 1'b1;
        end
        else if (copy_done) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aborted <= 1'b0;
        end
        else if (start_pulse) begin
            aborted <= 1'b0;
        end
        else if (abort_command && busy) begin
            aborted <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_error <= 1'b0;
        end
        else if (start_accept) begin
            config_error <= !start_pulse;
        end
    end

    // Load the end address at START
    dse_clock_gate u_gate_end (
        .clk         (clk),
        .enable      (start_pulse),
        .test_enable (scan_en),
        .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
        copy_end <= end_line;
    end

    // Decode the slots of this cycle's events
    assign base_slot = base_line[6:0];
    assign next_slot = next_line[6:0];
    assign command_slot = cmd_addr[6:0];
    assign command_onehot = SLOTS'(1) << command_slot;
    assign next_onehot = SLOTS'(1) << next_slot;
    assign base_onehot = SLOTS'(1) << base_slot;
    assign snoop_onehot = SLOTS'(1) << snp_addr[6:0];
    assign leave_onehot = SLOTS'(1) << leave_slot;
    assign ingress_onehot = SLOTS'(1) << ingress_slot;

    // Mark the offered command's slot
    assign pending = {SLOTS{cmd_valid}} & command_onehot;
    assign offered = written | ({SLOTS{cmd_write}} & pending);

    // Form the block address above the base
    assign base_high_next = base_line[31:7] + 25'd1;

    // Collect write and re-read requests. Leave out the slot of the offered command: a new
    // read's slot still holds the beat bits of its previous line until the read is taken.
    assign write_request = in_window & transferred[0] & transferred[1] & ~stale & ~written & ~pending;
    assign reread_request = in_window & stale & ~outstanding[0] & ~outstanding[1] & ~pending;

    // Mark the slots below the base slot. Their lines lie one block of 128 lines higher.
    assign below_base = ~({SLOTS{1'b1}} << base_slot);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_write_data
        assign write_data[slot] = {below_base[slot], uncorrectable[slot]};
    end

    // Pick the lowest slot of each kind
    dse_priority_select #(
        .WIDTH     (SLOTS),
        .DATA_BITS (2)
    ) u_write_select (
        .request  (write_request),
        .data     (write_data),
        .found    (write_found),
        .index    (write_slot),
        .selected ({write_below, write_poison})
    );

    dse_priority_select #(
        .WIDTH     (SLOTS),
        .DATA_BITS (1)
    ) u_reread_select (
        .request  (reread_request),
        .data     (below_base),
        .found    (reread_found),
        .index    (reread_slot),
        .selected (reread_below)
    );

    // Find the line addresses
    assign write_line = {write_below ? base_high_next : base_line[31:7], write_slot};
    assign reread_line = {reread_below ? base_high_next : base_line[31:7], reread_slot};

    // Allow a new read while the window has room and the buffer drains
    assign read_allowed = busy
                        & !aborted
                        & more_lines
                        & !in_window[next_slot]
                        & (buffer_waiting <= throttle);

    // Match a snoop against the window
    assign snoop_fire = snp_valid & snp_ready;
    assign snoop_match = snoop_fire
                      & ((snp_addr[6:0] >= base_slot) ? (snp_addr[31:7] == base_line[31:7])
                                                      : (snp_addr[31:7] == base_high_next));
    assign snoop_hit = {SLOTS{snoop_match}} & snoop_onehot & in_window & ~offered;

    // Cancel a write whose line is snooped in the cycle before its first offer.
    // The write would commit after the live write and overwrite it.
    assign write_cancel = snoop_match & (snp_addr[6:0] == write_slot);

    // Load a command when the port is free, writes first, then re-reads, then new reads
    assign command_fire = cmd_valid & cmd_ready;
    assign command_load = !cmd_flush & (!cmd_valid | cmd_ready);
    assign new_read = command_load & !write_found & !reread_found & read_allowed;
    assign command_offer = write_found ? !write_cancel : (reread_found | read_allowed);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
        end
        else if (command_load) begin
            cmd_valid <= command_offer;
        end
    end

    // Reset the command kind, so that no control output is unknown after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_write <= 1'b0;
            cmd_poison <= 1'b0;
        end
        else if (command_load) begin
            cmd_write <= write_found;
            cmd_poison <= write_found & write_poison;
        end
    end

    always_ff @(posedge clk) begin
        if (command_load) begin
            command_reread <= !write_found & reread_found;
            if (write_found) begin
                cmd_addr <= write_line;
            end
            else if (reread_found) begin
                cmd_addr <= reread_line;
            end
            else begin
                cmd_addr <= next_line;
            end
        end
    end

    assign cmd_tag = {epoch, command_slot};

    // Move the cursor on each new read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_line <= '0;
        end
        else if (start_pulse) begin
            next_line <= start_line;
        end
        else if (new_read) begin
            next_line <= next_line + 1'b1;
        end
    end

    // Move the base past a written line
    assign base_move = written[base_slot];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_line <= '0;
        end
        else if (start_pulse) begin
            base_line <= start_line;
        end
        else if (base_move) begin
            base_line <= base_line + 1'b1;
        end
    end

    // Answer the ingress query
    assign ingress_accept = (ingress_epoch == epoch)
                          & !cmd_flush
                          & in_window[ingress_slot]
                          & outstanding[ingress_beat][ingress_slot]
                          & !stale[ingress_slot];

    // Count drops, and free the beat of a dropped current-epoch return
    assign drop_event = ingress_valid & !ingress_accept;
    assign drop_clear = drop_event & (ingress_epoch == epoch);
    assign leave = wd_valid & wd_ready;

    // Decode the slot table updates
    assign read_transfer = {SLOTS{command_fire & !cmd_write}} & command_onehot;
    assign reread_transfer = {SLOTS{command_reread}} & read_transfer;
    assign write_transfer = {SLOTS{command_fire & cmd_write}} & command_onehot;
    assign load_window = {SLOTS{new_read}} & next_onehot;
    assign leave_window = {SLOTS{base_move}} & base_onehot;

    for (genvar beat = 0; beat < 2; beat++) begin : g_beat_event
        assign beat_leave[beat] = {SLOTS{leave && leave_beat == 1'(beat)}} & leave_onehot;
        assign beat_drop[beat] = {SLOTS{drop_clear && ingress_beat == 1'(beat)}} & ingress_onehot;
    end

    // Update the window and write bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_window <= '0;
            written <= '0;
        end
        else begin
            in_window <= (in_window | load_window) & ~leave_window;
            written <= (written | write_transfer) & ~leave_window;
        end
    end

    // Clear stale when a re-read is taken, and set it on a snoop, also in that cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stale <= '0;
        end
        else begin
            stale <= (stale & ~reread_transfer) | snoop_hit;
        end
    end

    // Track each beat of the read. These bits need no reset: a slot enters the
    // window with its read pending, and the read's transfer sets them before any use.
    always_ff @(posedge clk) begin
        for (int beat = 0; beat < 2; beat++) begin
            outstanding[beat] <= read_transfer | (outstanding[beat] & ~beat_leave[beat] & ~beat_drop[beat]);
            transferred[beat] <= ~read_transfer & (transferred[beat] | beat_leave[beat]);
        end
    end

    // Keep the outcomes of each line
    dse_outcome_table #(
        .SLOTS (SLOTS)
    ) u_outcomes (
        .clk           (clk),
        .scan_en       (scan_en),
        .outcome_valid (outcome_valid),
        .outcome_slot  (outcome_slot),
        .outcome_beat  (outcome_beat),
        .outcome_codes (outcome_codes),
        .read_slot     (base_slot),
        .read_codes    (base_codes),
        .uncorrectable (uncorrectable)
    );

    // Count re-reads of the base line
    assign reread_event = command_fire & command_reread;
    assign base_rereads_next = base_move ? 2'd0
                             : base_rereads + 2'((reread_event && command_slot == base_slot && base_rereads != 2'd3));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_rereads <= 2'd0;
        end
        else begin
            base_rereads <= base_rereads_next;
        end
    end

    // Hold snoops while the base line, re-read three times, has not offered its write
    assign base_offered = offered[base_slot];
    assign base_write_load = command_load & write_found & !write_cancel & (write_slot == base_slot);

    always_ff @(posedge clk) begin
        snp_ready <= rst_n & !(base_rereads_next == 2'd3 && !base_offered && !base_write_load);
    end

endmodule
