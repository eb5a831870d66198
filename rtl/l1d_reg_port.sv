// Register port

module l1d_reg_port (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [3:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // CTRL
    output logic        hit_enable,
    output logic        fast_store_enable,

    // FLUSH
    output logic        flush_request,
    output logic        flush_by_type,
    output logic [1:0]  flush_type,
    input  logic        flush_running_next,

    // STATUS
    input  logic [3:0]  pending,
    input  logic [5:0]  miss_used,
    input  logic [2:0]  places_used,
    input  logic        walker_busy
);

    localparam logic [3:0] CTRL   = 4'h0;
    localparam logic [3:0] FLUSH  = 4'h1;
    localparam logic [3:0] STATUS = 4'h2;

    logic        access_write;
    logic [3:0]  access_addr;
    logic [3:0]  access_wdata;
    logic        access_clk;
    logic        control_write;
    logic [1:0]  control;
    logic [1:0]  control_next;
    logic        control_clk;
    logic [31:0] read_data;

    // Capture an access at the pins, which acknowledges it. The registered reset
    // still holds the logic in the cycle after rst_n rises, so no access is
    // taken then.
    always_ff @(posedge clk) begin
        reg_ack <= rst_n && !rst && reg_req;
    end

    l1d_clock_gate u_cg_access (
        .clk       (clk),
        .enable    (reg_req),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write <= reg_write;
        access_addr  <= reg_addr;
        access_wdata <= reg_wdata[3:0];
    end

    // Perform a write in the cycle of its acknowledgement
    assign control_write = reg_ack && access_write && access_addr == CTRL;
    assign control_next  = rst ? 2'b11 : (control_write ? access_wdata[1:0] : control);

    l1d_clock_gate u_cg_control (
        .clk       (clk),
        .enable    (rst || control_write),
        .scan_en   (scan_en),
        .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
        control <= control_next;
    end

    assign hit_enable        = control[0];
    assign fast_store_enable = control[1];

    assign flush_request = reg_ack && access_write && access_addr == FLUSH && access_wdata[0];
    assign flush_by_type = access_wdata[1];
    assign flush_type    = access_wdata[3:2];

    // Return the state as it stands in the cycle of the acknowledgement
    always_comb begin
        case (reg_addr)
            CTRL:    read_data = {30'd0, control_next};
            FLUSH:   read_data = {31'd0, flush_running_next};
            STATUS:  read_data = {17'd0, flush_running_next, walker_busy, places_used, miss_used, pending};
            default: read_data = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst_n && !rst && reg_req && !reg_write) begin
            reg_rdata <= read_data;
        end else begin
            reg_rdata <= '0;
        end
    end

endmodule
