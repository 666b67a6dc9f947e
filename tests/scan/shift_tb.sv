// Scan shift testbench

`timescale 1ns / 1ps

module shift_tb;

    localparam int Chains = 8;
    localparam int Pattern = 128;

    logic core_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    logic west_ready, east_valid, east_type;
    logic [79:0] east_data;

    ocg dut (
        .core_clk   (core_clk),
        .scan_clk   (scan_clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .west_valid (1'b0),
        .west_ready (west_ready),
        .west_type  (1'b0),
        .west_last  (1'b0),
        .west_keep  (2'b00),
        .west_data  (64'd0),
        .east_valid (east_valid),
        .east_ready (1'b0),
        .east_type  (east_type),
        .east_data  (east_data)
    );

    // Shift clock at 10 ns
    always #5 scan_clk = ~scan_clk;

    // Pattern bit p of chain i
    // The walking bits sit at a different place in each chain, so two chains
    // swapped at the ports do not pass.
    function automatic logic pattern(int chain, int p);
        if (p < 24) return p == 2 + chain;
        if (p < 48) return p != 26 + chain;
        if (p < 96) return (p + chain) % 2;
        return ((p + chain) / 2) % 2;
    endfunction

    int length [Chains];
    int longest = 0;
    int checked [Chains];
    int errors [Chains];
    int total_errors = 0;
    logic expected;
    int value;

    initial begin
        // Read the chain lengths
        for (int i = 0; i < Chains; i++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
                $display("SHIFT FAIL: no length for chain %0d", i);
                $finish;
            end
            length[i] = value;
            if (length[i] > longest) longest = length[i];
            checked[i] = 0;
            errors[i] = 0;
        end
        $display("scan: scan_mode 1, scan_en 1, scan_clk 10 ns, %0d shifts", longest + Pattern);
        $fflush();

        // Shift on the rising edge, drive and sample between edges
        for (int k = 0; k <= longest + Pattern; k++) begin
            if (k > 0) begin
                for (int i = 0; i < Chains; i++) begin
                    if (k < length[i] || k - length[i] >= Pattern) continue;
                    expected = pattern(i, k - length[i]) ^ (length[i] % 2);
                    checked[i]++;
                    if (scan_out[i] !== expected) begin
                        errors[i]++;
                        if (errors[i] <= 3)
                            $display("scan: chain %0d shift %0d scan_out %b, expected %b",
                                     i, k, scan_out[i], expected);
                    end
                end
            end
            for (int i = 0; i < Chains; i++) scan_in[i] = pattern(i, k);
            @(posedge scan_clk);
            @(negedge scan_clk);
            if (k > 0 && k % 250 == 0) begin
                $display("scan: %0d shifts at %0d ns", k, $time);
                $fflush();
            end
        end

        // Report by chain
        for (int i = 0; i < Chains; i++) begin
            $display("scan: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong",
                     i, length[i], length[i] % 2 ? "inverting" : "not inverting", checked[i], errors[i]);
            total_errors += errors[i];
        end
        if (total_errors == 0) $display("SHIFT PASS");
        else $display("SHIFT FAIL: %0d wrong bits", total_errors);
        $finish;
    end

endmodule
