// Sequencer and register file

module dse_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        scan_en,

    input  logic        wd_valid,
    input  logic        wd_ready,
    // Bit 8 is the epoch, and only beats of the current epoch leave the engine
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  wd_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic        cmd_poison,
    output logic [31:0] cmd_addr,
    output logic [7:0]  cmd_tag,
    output logic        cmd_flush,
    input  logic        cmd_flush_ack,

    input  logic        snp_valid,
    output logic        snp_ready,
    input  logic [31:0] snp_addr,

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

    output logic        epoch,
    output logic        start_pulse,
    output logic [4:0]  start_failed,

    input  logic        ingress_valid,
    input  logic        ingress_epoch,
    input  logic [6:0]  ingress_slot,
    input  logic        ingress_beat,
    output logic        ingress_accept,

    input  logic        outcome_valid,
    input  logic [6:0]  outcome_slot,
    input  logic        outcome_beat,
    input  logic [7:0]  outcome_codes,
    input  logic [8:0]  buffer_waiting
);

    logic [31:0] start_line;
    logic [31:0] end_line;
    logic [8:0]  throttle;
    logic        start_toggle;
    logic        abort_toggle;
    logic        clear_toggle;
    logic        pop_toggle;
    logic        irq_clear_toggle;
    logic [2:0]  irq_clear_mask;
    logic        toggle_valid;
    logic        start_command;
    logic        cfg_rst_n_delayed;
    logic        abort_command;

    logic        busy;
    logic        aborted;
    logic        config_error;
    logic [31:0] next_line;
    logic [31:0] base_line;
    logic        base_move;
    logic [15:0] base_codes;
    logic        copy_done;
    logic        drop_event;
    logic        reread_event;

    logic [31:0] lines_done;
    logic [31:0] codewords_clean;
    logic [31:0] codewords_erasure;
    logic [31:0] codewords_corrected;
    logic [31:0] codewords_uncorrectable;
    logic [31:0] dropped_beats;
    logic [31:0] rereads;
    logic [31:0] log_head;
    logic [4:0]  log_count;
    logic        log_overflow;
    logic [2:0]  irq_status;

    // Copy sequencer
    dse_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n_delayed),
        .scan_en        (scan_en),
        .failed         (start_failed),
        .start_line     (start_line),
        .end_line       (end_line),
        .throttle       (throttle),
        .start_command  (start_command),
        .abort_command  (abort_command),
        .wd_valid       (wd_valid),
        .wd_ready       (wd_ready),
        .leave_slot     (wd_tag[7:1]),
        .leave_beat     (wd_tag[0]),
        .ingress_valid  (ingress_valid),
        .ingress_epoch  (ingress_epoch),
        .ingress_slot   (ingress_slot),
        .ingress_beat   (ingress_beat),
        .ingress_accept (ingress_accept),
        .outcome_valid  (outcome_valid),
        .outcome_slot   (outcome_slot),
        .outcome_beat   (outcome_beat),
        .outcome_codes  (outcome_codes),
        .buffer_waiting (buffer_waiting),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_write      (cmd_write),
        .cmd_poison     (cmd_poison),
        .cmd_addr       (cmd_addr),
        .cmd_tag        (cmd_tag),
        .cmd_flush      (cmd_flush),
        .cmd_flush_ack  (cmd_flush_ack),
        .snp_valid      (snp_valid),
        .snp_ready      (snp_ready),
        .snp_addr       (snp_addr),
        .epoch          (epoch),
        .start_pulse    (start_pulse),
        .busy           (busy),
        .aborted        (aborted),
        .config_error   (config_error),
        .next_line      (next_line),
        .base_line      (base_line),
        .base_move      (base_move),
        .base_codes     (base_codes),
        .copy_done      (copy_done),
        .drop_event     (drop_event),
        .reread_event   (reread_event)
    );

    // Counters, log and interrupt status on the core clock
    dse_core_status u_core_status (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .start_toggle            (start_toggle),
        .abort_toggle            (abort_toggle),
        .clear_toggle            (clear_toggle),
        .pop_toggle              (pop_toggle),
        .irq_clear_toggle        (irq_clear_toggle),
        .irq_clear_mask          (irq_clear_mask),
        .toggle_valid            (toggle_valid),
        .start_command           (start_command),
        .abort_command           (abort_command),
        .busy                    (busy),
        .base_move               (base_move),
        .base_line               (base_line),
        .base_codes              (base_codes),
        .copy_done               (copy_done),
        .drop_event              (drop_event),
        .reread_event            (reread_event),
        .lines_done              (lines_done),
        .codewords_clean         (codewords_clean),
        .codewords_erasure       (codewords_erasure),
        .codewords_corrected     (codewords_corrected),
        .codewords_uncorrectable (codewords_uncorrectable),
        .dropped_beats           (dropped_beats),
        .rereads                 (rereads),
        .log_head                (log_head),
        .log_count               (log_count),
        .log_overflow            (log_overflow),
        .irq_status              (irq_status)
    );

    // Register file on the configuration clock
    dse_regfile u_regfile (
        .cfg_clk                 (cfg_clk),
        .cfg_rst_n               (cfg_rst_n),
        .scan_en                 (scan_en),
        .cfg_awvalid             (cfg_awvalid),
        .cfg_awready             (cfg_awready),
        .cfg_awaddr              (cfg_awaddr),
        .cfg_wvalid              (cfg_wvalid),
        .cfg_wready              (cfg_wready),
        .cfg_wdata               (cfg_wdata),
        .cfg_wstrb               (cfg_wstrb),
        .cfg_bvalid              (cfg_bvalid),
        .cfg_bready              (cfg_bready),
        .cfg_bresp               (cfg_bresp),
        .cfg_arvalid             (cfg_arvalid),
        .cfg_arready             (cfg_arready),
        .cfg_araddr              (cfg_araddr),
        .cfg_rvalid              (cfg_rvalid),
        .cfg_rready              (cfg_rready),
        .cfg_rdata               (cfg_rdata),
        .cfg_rresp               (cfg_rresp),
        .cfg_irq                 (cfg_irq),
        .failed                  (start_failed),
        .start_line              (start_line),
        .end_line                (end_line),
        .throttle                (throttle),
        .start_toggle            (start_toggle),
        .abort_toggle            (abort_toggle),
        .clear_toggle            (clear_toggle),
        .pop_toggle              (pop_toggle),
        .irq_clear_toggle        (irq_clear_toggle),
        .irq_clear_mask          (irq_clear_mask),
        .toggle_valid            (toggle_valid),
        .cfg_rst_n_delayed       (cfg_rst_n_delayed),
        .busy                    (busy),
        .flushing                (cmd_flush),
        .aborted                 (aborted),
        .config_error            (config_error),
        .epoch                   (epoch),
        .next_line               (next_line),
        .base_line               (base_line),
        .lines_done              (lines_done),
        .codewords_clean         (codewords_clean),
        .codewords_erasure       (codewords_erasure),
        .codewords_corrected     (codewords_corrected),
        .codewords_uncorrectable (codewords_uncorrectable),
        .dropped_beats           (dropped_beats),
        .rereads                 (rereads),
        .log_head                (log_head),
        .log_count               (log_count),
        .log_overflow            (log_overflow),
        .irq_status              (irq_status)
    );

endmodule
