// Core counters, log and interrupt status

module dse_core_status
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start_toggle,
    input  logic        abort_toggle,
    input  logic        clear_toggle,
    input  logic        pop_toggle,
    input  logic        irq_clear_toggle,
    input  logic [2:0]  irq_clear_mask,
    input  logic        toggle_valid,
    output logic        start_command,
    output logic        abort_command,

    input  logic        busy,
    input  logic        base_move,
    input  logic [31:0] base_line,
    input  logic [15:0] base_codes,
    input  logic        copy_done,
    input  logic        drop_event,
    input  logic        reread_event,

    output logic [31:0] lines_done,
    output logic [31:0] codewords_clean,
    output logic [31:0] codewords_erasure,
    output logic [31:0] codewords_corrected,
    output logic [31:0] codewords_uncorrectable,
    output logic [31:0] dropped_beats,
    output logic [31:0] rereads,
    output logic [31:0] log_head,
    output logic [4:0]  log_count,
    output logic        log_overflow,
    output logic [2:0]  irq_status
);

    logic       clear_command;
    logic       pop_command;
    logic       irq_clear_command;
    logic       drop_counted;
    logic       reread_counted;
    logic       base_uncorrectable;
    logic       log_push;
    logic       line_step;
    logic [3:0] outcome_count [4];
    logic [3:0] outcome_step [4];
    logic [31:0] codeword_count [4];

    // Turn the command toggles into pulses
    dse_command_pulse u_start (
        .clk          (clk),
        .rst_n        (rst_n),
        .toggle_valid (toggle_valid),
        .toggle       (start_toggle),
        .pulse        (start_command)
    );

    dse_command_pulse u_abort (
        .clk          (clk),
        .rst_n        (rst_n),
        .toggle_valid (toggle_valid),
        .toggle       (abort_toggle),
        .pulse        (abort_command)
    );

    dse_command_pulse u_clear (
        .clk          (clk),
        .rst_n        (rst_n),
        .toggle_valid (toggle_valid),
        .toggle       (clear_toggle),
        .pulse        (clear_command)
    );

    dse_command_pulse u_pop (
        .clk          (clk),
        .rst_n        (rst_n),
        .toggle_valid (toggle_valid),
        .toggle       (pop_toggle),
        .pulse        (pop_command)
    );

    dse_command_pulse u_irq_clear (
        .clk          (clk),
        .rst_n        (rst_n),
        .toggle_valid (toggle_valid),
        .toggle       (irq_clear_toggle),
        .pulse        (irq_clear_command)
    );

    // Count the base line's codewords by outcome
    always_comb begin
        for (int code = 0; code < 4; code++) begin
            outcome_count[code] = 4'd0;
            for (int k = 0; k < 8; k++) begin
                outcome_count[code] += 4'(base_codes[2*k +: 2] == 2'(code));
            end
        end
    end

    // Stage the codeword counts to keep the adders off the table read
    // The line is staged with them, so that a line and its codewords are
    // counted, or cleared, on the same edge.
    always_ff @(posedge clk) begin
        line_step <= rst_n && base_move;
        for (int code = 0; code < 4; code++) begin
            if (!rst_n || !base_move) begin
                outcome_step[code] <= 4'd0;
            end
            else begin
                outcome_step[code] <= outcome_count[code];
            end
        end
    end

    // Count lines and codewords
    dse_saturating_counter #(
        .STEP_BITS (1)
    ) u_lines_done (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_command),
        .step  (line_step),
        .count (lines_done)
    );

    for (genvar code = 0; code < 4; code++) begin : g_codeword
        dse_saturating_counter #(
            .STEP_BITS (4)
        ) u_count (
            .clk   (clk),
            .rst_n (rst_n),
            .clear (clear_command),
            .step  (outcome_step[code]),
            .count (codeword_count[code])
        );
    end

    assign codewords_clean = codeword_count[dse_pkg::OUTCOME_CLEAN];
    assign codewords_erasure = codeword_count[dse_pkg::OUTCOME_ERASURE];
    assign codewords_corrected = codeword_count[dse_pkg::OUTCOME_CORRECTED];
    assign codewords_uncorrectable = codeword_count[dse_pkg::OUTCOME_UNCORRECTABLE];

    // Stage drops and re-reads, which are known late in their cycle
    // A re-read is known only once cmd_ready arrives from the scheduler, so its
    // count lands one cycle after the command transfer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_counted <= 1'b0;
            reread_counted <= 1'b0;
        end
        else begin
            drop_counted <= drop_event & busy;
            reread_counted <= reread_event;
        end
    end

    // Count drops and re-reads of a running copy
    dse_saturating_counter #(
        .STEP_BITS (1)
    ) u_dropped (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_command),
        .step  (drop_counted),
        .count (dropped_beats)
    );

    dse_saturating_counter #(
        .STEP_BITS (1)
    ) u_rereads (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear_command),
        .step  (reread_counted),
        .count (rereads)
    );

    // Log an uncorrectable line as the base passes it
    assign base_uncorrectable = (outcome_count[dse_pkg::OUTCOME_UNCORRECTABLE] != 4'd0);
    assign log_push = base_move & base_uncorrectable;

    dse_line_log #(
        .DEPTH (16)
    ) u_log (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .push           (log_push),
        .push_line      (base_line),
        .pop            (pop_command),
        .clear_overflow (clear_command),
        .pushed         (),
        .head_line      (log_head),
        .count          (log_count),
        .overflow       (log_overflow)
    );

    // Set interrupt status on events, clear it on a write of ones, events first
    // Every uncorrectable line sets bit 1, logged or not, so a full log still
    // raises the interrupt.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 3'b100;
        end
        else begin
            irq_status <= (irq_status & ~({3{irq_clear_command}} & irq_clear_mask))
                        | {1'b0, log_push, copy_done};
        end
    end

endmodule
