module scan_tb;

    parameter int CHAINS = 4;
    parameter int PERIOD = 40;
    parameter int REPORT_LIMIT = 3;

    // Inputs change a quarter period before the rising edge and outputs are read just
    // before the inputs change, so flops of either edge see settled data.
    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    scan_dut dut (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    int length [CHAINS];
    int invert [CHAINS];
    int checked [CHAINS];
    int misses [CHAINS];
    int unknown [CHAINS];
    int pattern_bits = 96;

    // walking one, walking zero, then 0011 repeated, each at its own offset a chain
    function automatic logic pattern(input int chain, input int position);
        if (position < 24)
            return position == 1 + chain % 22;
        if (position < 48)
            return position - 24 != 1 + (5 * chain) % 22;
        if (position < pattern_bits)
            return ((position + chain) % 4) >= 2;
        return 1'b0;
    endfunction

    task automatic check(input int chain, input int step);
        int   position;
        logic expected;
        position = step - length[chain];
        if (length[chain] < 0 || position < 0 || position >= pattern_bits)
            return;
        expected = pattern(chain, position) ^ invert[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if ($isunknown(scan_out[chain]))
                unknown[chain]++;
            if (misses[chain] <= REPORT_LIMIT)
                $display("SCAN miss chain %0d: shift %0d, pattern bit %0d, expected %b, got %b",
                         chain, step, position, expected, scan_out[chain]);
        end
    endtask

    initial begin
        string listing;
        int    file;
        int    steps;

        // one line a chain: the length to check, or -1, and whether the chain inverts
        if (!$value$plusargs("chains=%s", listing)) begin
            $display("SCAN error: no +chains=FILE");
            $finish;
        end
        void'($value$plusargs("pattern_bits=%d", pattern_bits));
        file = $fopen(listing, "r");
        if (file == 0) begin
            $display("SCAN error: cannot open %s", listing);
            $finish;
        end
        steps = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(file, "%d %d\n", length[chain], invert[chain]) != 2) begin
                $display("SCAN error: no entry for chain %0d in %s", chain, listing);
                $finish;
            end
            if (length[chain] + pattern_bits > steps)
                steps = length[chain] + pattern_bits;
        end
        $fclose(file);

        // shift
        for (int step = 0; step <= steps; step++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                check(chain, step);
                scan_in[chain] = pattern(chain, step);
            end
            #(PERIOD / 4) clock = 1'b1;
            #(PERIOD / 2) clock = 1'b0;
            #(PERIOD / 4);
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("SCAN chain %0d length %0d checked %0d misses %0d unknown %0d",
                     chain, length[chain], checked[chain], misses[chain], unknown[chain]);
        $display("SCAN done");
        $finish;
    end

endmodule
