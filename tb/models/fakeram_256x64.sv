// Line buffer macro model

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [256];

    // Write or read one word
    // A write replaces the stored word, where the kit's model ORs it in.
    // During a write the output shows the old word, as the kit's model does.
    // An edge with ce_in low leaves random data on the output, because the
    // kit's model leaves it unknown there.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= {$urandom, $urandom};
        end
    end

endmodule
