// Fill buffer

module l1d_fill_buffer #(
    parameter int  MISS_DEPTH = 16,
    localparam int ID_W = $clog2(MISS_DEPTH)
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            rst_n,
    input  logic            scan_en,

    // L2 TLB fill
    input  logic            l2_fill_valid,
    input  logic [ID_W-1:0] l2_fill_id,
    input  logic            l2_fill_beat,
    input  logic [511:0]    l2_fill_data,
    input  logic [1:0]      l2_fill_perm,
    input  logic [1:0]      l2_fill_mtype,

    // beat held at the pins
    output logic            pin_valid,
    output logic [ID_W-1:0] lookup_id,
    input  logic [47:7]     lookup_line,
    input  logic [3:0]      lookup_vmid,

    // oldest beat, taken into an empty S1 slot
    output logic            head_valid,
    output logic            head_beat,
    output logic [ID_W-1:0] head_id,
    output logic [1:0]      head_perm,
    output logic [1:0]      head_mtype,
    output logic [47:7]     head_line,
    output logic [3:0]      head_vmid,
    output logic [511:0]    head_data,
    input  logic            take
);

    logic            pin_beat;
    logic [ID_W-1:0] pin_id;
    logic [511:0]    pin_data;
    logic [1:0]      pin_perm;
    logic [1:0]      pin_mtype;
    logic            pin_clk;

    logic [1:0]      slot_beat;
    logic [ID_W-1:0] slot_id [2];
    logic [1:0]      slot_perm [2];
    logic [1:0]      slot_mtype [2];
    logic [47:7]     slot_line [2];
    logic [3:0]      slot_vmid [2];
    logic [511:0]    slot_data [2];
    logic            head;
    logic            head_next;
    logic            tail;
    logic [1:0]      count;
    logic [1:0]      count_next;

    // Capture every beat at the pins
    always_ff @(posedge clk) begin
        pin_valid <= rst_n && l2_fill_valid;
    end

    l1d_clock_gate u_cg_pin (
        .clk       (clk),
        .enable    (l2_fill_valid),
        .scan_en   (scan_en),
        .gated_clk (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
        pin_beat  <= l2_fill_beat;
        pin_id    <= l2_fill_id;
        pin_data  <= l2_fill_data;
        pin_perm  <= l2_fill_perm;
        pin_mtype <= l2_fill_mtype;
    end

    assign lookup_id = pin_id;

    // Two-entry queue behind the pin register
    assign head_next  = take ? !head : head;
    assign count_next = count + 2'(pin_valid) - 2'(take);

    always_ff @(posedge clk) begin
        if (rst) begin
            head  <= 1'b0;
            tail  <= 1'b0;
            count <= '0;
        end else begin
            head  <= head_next;
            count <= count_next;
            if (pin_valid) begin
                tail <= !tail;
            end
        end
    end

    // Register the fields of the next head, all but its data. The slot choice
    // and the compares and clock-gate enables behind it then start from
    // flops. A slot that takes a beat in this cycle is the next head when the
    // tail points at it, and its fields are then the incoming ones.
    logic head_from_pin;
    assign head_from_pin = pin_valid && tail == head_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= count_next != '0;
        end
        head_beat  <= head_from_pin ? pin_beat : slot_beat[head_next];
        head_id    <= head_from_pin ? pin_id : slot_id[head_next];
        head_perm  <= head_from_pin ? pin_perm : slot_perm[head_next];
        head_mtype <= head_from_pin ? pin_mtype : slot_mtype[head_next];
        head_line  <= head_from_pin ? lookup_line : slot_line[head_next];
        head_vmid  <= head_from_pin ? lookup_vmid : slot_vmid[head_next];
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic            slot_clk;
        logic            beat_q;
        logic [ID_W-1:0] id_q;
        logic [1:0]      perm_q;
        logic [1:0]      mtype_q;
        logic [47:7]     line_q;
        logic [3:0]      vmid_q;
        logic [511:0]    data_q;

        l1d_clock_gate u_cg (
            .clk       (clk),
            .enable    (pin_valid && tail == 1'(s)),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            beat_q  <= pin_beat;
            id_q    <= pin_id;
            perm_q  <= pin_perm;
            mtype_q <= pin_mtype;
            line_q  <= lookup_line;
            vmid_q  <= lookup_vmid;
            data_q  <= pin_data;
        end

        assign slot_beat[s]  = beat_q;
        assign slot_id[s]    = id_q;
        assign slot_perm[s]  = perm_q;
        assign slot_mtype[s] = mtype_q;
        assign slot_line[s]  = line_q;
        assign slot_vmid[s]  = vmid_q;
        assign slot_data[s]  = data_q;
    end

    // Judge the invariants only after a reset has acted, since the state is
    // arbitrary before it
    logic reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end
    // Check that a beat always finds room and a slot takes only a waiting beat
    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (!(pin_valid && count == 2'd2 && !take));
            assert (!(take && count == 2'd0));
        end
    end

    assign head_data = slot_data[head];

endmodule
