// Four-state reset check of l1d
`timescale 1ns/1ps

module l1d_xcheck_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic         req_ready;
    logic         rsp_valid;
    logic         rsp_miss;
    logic [511:0] rsp_data;
    logic         rsp_in_reset;
    logic         l2_req_valid;
    logic         l2_req_store;
    logic [47:6]  l2_req_addr;
    logic [3:0]   l2_req_vmid;
    logic [3:0]   l2_req_id;
    logic         l2_req_check;
    logic [511:0] l2_req_data;
    logic [63:0]  l2_req_mask;
    logic         l2_in_reset;
    logic         inv_ready;
    logic         inv_ack;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [15:0]  scan_out;

    l1d dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .req_valid     (1'b0),
        .req_ready     (req_ready),
        .req_store     (1'b0),
        .req_vaddr     (41'd0),
        .req_vmid      (4'd0),
        .req_half      (1'b0),
        .req_offset    (64'd0),
        .req_lane_mask (16'd0),
        .req_wdata     (512'd0),
        .req_byte_mask (64'd0),
        .rsp_valid     (rsp_valid),
        .rsp_miss      (rsp_miss),
        .rsp_data      (rsp_data),
        .rsp_in_reset  (rsp_in_reset),
        .l2_req_valid  (l2_req_valid),
        .l2_req_ready  (1'b1),
        .l2_req_store  (l2_req_store),
        .l2_req_addr   (l2_req_addr),
        .l2_req_vmid   (l2_req_vmid),
        .l2_req_id     (l2_req_id),
        .l2_req_check  (l2_req_check),
        .l2_req_data   (l2_req_data),
        .l2_req_mask   (l2_req_mask),
        .l2_in_reset   (l2_in_reset),
        .l2_fill_valid (1'b0),
        .l2_fill_id    (4'd0),
        .l2_fill_beat  (1'b0),
        .l2_fill_data  (512'd0),
        .l2_fill_perm  (2'd0),
        .l2_fill_mtype (2'd0),
        .inv_valid     (1'b0),
        .inv_ready     (inv_ready),
        .inv_ack       (inv_ack),
        .inv_page      (36'd0),
        .inv_count     (16'd0),
        .inv_vmid      (4'd0),
        .inv_perm      (2'd0),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (4'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always #0.5 clk = ~clk;

    // Each scan_out bit counts on its own: in the netlist it is the last flop
    // of a chain, and an OR of the bits would hide an unknown one behind a 1.
    wire [24:0] control = {req_ready, rsp_valid, rsp_miss, rsp_in_reset, l2_req_valid,
                           l2_in_reset, inv_ready, inv_ack, reg_ack, scan_out};

    integer cycle;
    integer unknown = 0;

    // Hold reset for four cycles, then check every control output in every cycle
    initial begin
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle == 4) rst_n = 1'b1;
            if (cycle >= 2 && $isunknown(control)) begin
                $display("cycle %0d: unknown control output %b %b (req_ready rsp_valid rsp_miss rsp_in_reset l2_req_valid l2_in_reset inv_ready inv_ack reg_ack, scan_out[15:0])", cycle, control[24:16], scan_out);
                unknown = unknown + 1;
            end
        end
        if (unknown == 0) $display("XCHECK PASS: no control output unknown in 38 cycles from the second cycle of reset");
        else $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
