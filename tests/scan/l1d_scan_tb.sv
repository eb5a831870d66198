// Scan shift check of the l1d netlist
`timescale 1ns/1ps

module l1d_scan_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 4096;

    logic clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    l1d dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .req_valid     (1'b0),
        .req_ready     (),
        .req_store     (1'b0),
        .req_vaddr     ('0),
        .req_vmid      ('0),
        .req_half      (1'b0),
        .req_offset    ('0),
        .req_lane_mask ('0),
        .req_wdata     ('0),
        .req_byte_mask ('0),
        .rsp_valid     (),
        .rsp_miss      (),
        .rsp_data      (),
        .rsp_in_reset  (),
        .l2_req_valid  (),
        .l2_req_ready  (1'b1),
        .l2_req_store  (),
        .l2_req_addr   (),
        .l2_req_vmid   (),
        .l2_req_id     (),
        .l2_req_check  (),
        .l2_req_data   (),
        .l2_req_mask   (),
        .l2_in_reset   (),
        .l2_fill_valid (1'b0),
        .l2_fill_id    ('0),
        .l2_fill_beat  (1'b0),
        .l2_fill_data  ('0),
        .l2_fill_perm  ('0),
        .l2_fill_mtype ('0),
        .inv_valid     (1'b0),
        .inv_ready     (),
        .inv_ack       (),
        .inv_page      ('0),
        .inv_count     ('0),
        .inv_vmid      ('0),
        .inv_perm      ('0),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      ('0),
        .reg_wdata     ('0),
        .reg_ack       (),
        .reg_rdata     (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #5 clk = ~clk;

    logic [CHAINS-1:0] sent [MAX_CYCLES];
    logic [CHAINS-1:0] seen [MAX_CYCLES];
    logic [31:0] lfsr = 32'h1234_5678;
    integer cycles;
    integer flops;
    integer total;
    integer failures;
    integer lockups;

    // Watch every lockup latch. Each must hold while its clock is high, the
    // half cycle in which the launching flop changes, and pass data while it
    // is low. The list of latches is written from the netlist.
    localparam int MAX_LOCKUPS = 4096;
    integer lockup_opens [MAX_LOCKUPS];
    integer lockup_open_changes = 0;
    integer lockup_closed_changes = 0;
    integer lockups_unchanged;

    task automatic lockup_change(input integer index, input string name, input logic clock);
        if (clock === 1'b0) begin
            lockup_opens[index] = lockup_opens[index] + 1;
            lockup_open_changes = lockup_open_changes + 1;
        end else begin
            if (lockup_closed_changes < 4) $display("lockup latch %s changed while its clock was %b", name, clock);
            lockup_closed_changes = lockup_closed_changes + 1;
        end
    endtask

    `include "l1d_scan_lockups.svh"

    // Find the delay and polarity at which a chain returns what was sent,
    // as 2 * delay + polarity, or -1
    function automatic integer chain_match(input integer chain);
        integer delay;
        integer t;
        logic polarity;
        logic good;
        chain_match = -1;
        for (delay = 0; delay < cycles - 64 && chain_match < 0; delay = delay + 1) begin
            for (int p = 0; p < 2; p++) begin
                polarity = p[0];
                good = 1'b1;
                for (t = delay; t < cycles && good; t = t + 1) begin
                    if (seen[t][chain] !== (sent[t - delay][chain] ^ polarity)) good = 1'b0;
                end
                if (good && chain_match < 0) chain_match = 2 * delay + p;
            end
        end
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
        if (!$value$plusargs("flops=%d", flops)) flops = -1;
        if (!$value$plusargs("lockups=%d", lockups)) lockups = 0;
        if (lockups > MAX_LOCKUPS) $fatal(1, "SCAN FAIL: %0d lockup latches, the testbench watches %0d", lockups, MAX_LOCKUPS);
        for (int i = 0; i < MAX_LOCKUPS; i++) lockup_opens[i] = 0;
        if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
        $display("shifting %0d cycles through %0d chains", cycles, CHAINS);

        // Drive a pseudo-random pattern into every chain and record the outputs
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            scan_in = lfsr[15:0] ^ lfsr[31:16];
            sent[t] = scan_in;
            @(posedge clk);
            #1 seen[t] = scan_out;
            if (t % 256 == 255) $display("shifted %0d cycles", t + 1);
        end

        // Compare each chain's output with its input
        total = 0;
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            integer match;
            integer length;
            match = chain_match(chain);
            // The first flop shows its input right after the edge, so a chain
            // of n flops shows the pattern n - 1 cycles late
            length = (match >> 1) + 1;
            if (match < 0) begin
                $display("chain %0d: the pattern does not come out of scan_out[%0d]", chain, chain);
                failures = failures + 1;
            end else begin
                $display("chain %0d: %0d flops, %s", chain, length, match[0] ? "inverted" : "not inverted");
                total = total + length;
            end
        end
        if (flops >= 0 && total != flops) begin
            $display("the chains hold %0d flops, the netlist %0d", total, flops);
            failures = failures + 1;
        end
        lockups_unchanged = 0;
        for (int i = 0; i < lockups; i++) begin
            if (lockup_opens[i] == 0) lockups_unchanged = lockups_unchanged + 1;
        end
        $display("lockup latches: %0d, %0d output changes while open, %0d while closed, %0d never changed",
                 lockups, lockup_open_changes, lockup_closed_changes, lockups_unchanged);
        if (lockup_closed_changes > 0 || lockups_unchanged > 0) begin
            $display("the lockup latches do not all hold while their clock is high and pass data while it is low");
            failures = failures + 1;
        end
        if (failures == 0) $display("SCAN PASS: %0d flops on %0d chains", total, CHAINS);
        else $display("SCAN FAIL: %0d problems", failures);
        $finish;
    end

endmodule
