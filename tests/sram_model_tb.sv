// Line buffer macro model test

module sram_model_tb;

    logic        clk;
    logic        ce_in;
    logic        we_in;
    logic [7:0]  addr_in;
    logic [63:0] wd_in;
    logic [63:0] rd_out;
    int          passed;
    int          failed;

    fakeram_256x64 u_macro (
        .rd_out  (rd_out),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

    // Run the clock
    initial begin
        clk = 1'b0;
        forever begin
            #5 clk = ~clk;
        end
    end

    // Apply one operation across one edge
    task automatic operate(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
        ce_in = enable;
        we_in = write;
        addr_in = address;
        wd_in = data;
        @(posedge clk);
        #1;
        ce_in = 1'b0;
        we_in = 1'b0;
    endtask

    // Compare the read output
    task automatic expect_output(input string name, input logic [63:0] expected);
        if (rd_out === expected) begin
            passed++;
            $display("PASS %s: read %h", name, rd_out);
        end
        else begin
            failed++;
            $display("FAIL %s: read %h, expected %h", name, rd_out, expected);
        end
    endtask

    // Check that the read output no longer shows a word
    task automatic expect_changed(input string name, input logic [63:0] previous);
        if (rd_out !== previous) begin
            passed++;
            $display("PASS %s: read %h", name, rd_out);
        end
        else begin
            failed++;
            $display("FAIL %s: read %h, the word read before", name, rd_out);
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;
        ce_in = 1'b0;
        we_in = 1'b0;
        addr_in = 8'h00;
        wd_in = 64'h0;
        @(negedge clk);

        // Overwrite one entry
        $display("Writing two words to entry 0x5c");
        operate(1'b1, 1'b1, 8'h5c, 64'hf0f0_1234_5678_0f0f);
        operate(1'b1, 1'b1, 8'h5c, 64'h0a0a_8765_4321_a0a0);
        operate(1'b1, 1'b0, 8'h5c, 64'h0);
        expect_output("second write replaces the first", 64'h0a0a_8765_4321_a0a0);

        // Read a neighbour
        $display("Writing and reading entry 0x5d");
        operate(1'b1, 1'b1, 8'h5d, 64'h1111_2222_3333_4444);
        operate(1'b1, 1'b0, 8'h5d, 64'h0);
        expect_output("neighbour keeps its own word", 64'h1111_2222_3333_4444);
        operate(1'b1, 1'b0, 8'h5c, 64'h0);
        expect_output("first entry unchanged by its neighbour", 64'h0a0a_8765_4321_a0a0);

        // Lose the output on a disabled edge
        // The kit's model drives the output unknown on an edge with ce_in low,
        // so a model that holds it would hide a read used after an idle edge.
        $display("Clocking the macro disabled after a read");
        operate(1'b0, 1'b1, 8'h5d, 64'hdead_beef_dead_beef);
        expect_changed("output lost on a disabled edge", 64'h0a0a_8765_4321_a0a0);
        operate(1'b0, 1'b0, 8'h5c, 64'h0);
        expect_changed("output lost on a second disabled edge", 64'h0a0a_8765_4321_a0a0);
        operate(1'b1, 1'b0, 8'h5d, 64'h0);
        expect_output("disabled write stores nothing", 64'h1111_2222_3333_4444);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "macro model test failed");
        end
        $finish;
    end

endmodule
