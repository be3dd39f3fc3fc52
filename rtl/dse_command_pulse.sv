// Configuration command pulse

module dse_command_pulse (
    input  logic clk,
    input  logic rst_n,
    input  logic toggle_valid,
    input  logic toggle,
    output logic pulse
);

    logic toggle_seen;

    // Follow the toggle. Take its reset value while the configuration reset clears it,
    // so that the toggle returning to zero is never seen as a command.
    always_ff @(posedge clk) begin
        toggle_seen <= toggle & toggle_valid;
    end

    // Pulse once for each change
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pulse <= 1'b0;
        end
        else begin
            pulse <= (toggle ^ toggle_seen) & toggle_valid;
        end
    end

endmodule
