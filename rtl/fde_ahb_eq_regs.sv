// AHB registers in eq_clk

module fde_ahb_eq_regs (
    input  logic        clk,
    input  logic        reset_n,

    // handshake with the bus side
    input  logic        cross_request,
    input  logic [1:0]  cross_select,
    input  logic [1:0]  cross_clear,
    output logic        cross_ack,
    output logic        eq_alive,
    output logic [31:0] cross_read_data,

    // status sources
    input  logic [1:0]  overrun,
    input  logic        busy,
    input  logic        weight_held,
    input  logic        block_done,
    input  logic        block_done_carrier,
    input  logic [15:0] block_cycles,
    input  logic        block_cycles_valid
);

    localparam logic [1:0] SELECT_STATUS = 2'd1;
    localparam logic [1:0] SELECT_BLOCKS = 2'd2;
    localparam logic [1:0] SELECT_BLOCK_CYCLES = 2'd3;

    logic        request_sync;
    logic        cross_ack_q;
    logic        eq_alive_q;
    logic [31:0] cross_read_data_q;
    logic        execute;
    logic [1:0]  clear;
    logic [1:0]  overrun_q;
    logic [15:0] blocks0_q;
    logic [15:0] blocks1_q;
    logic [15:0] cycles_longest_q;
    logic [15:0] cycles_latest_q;
    logic [31:0] read_value;

    // Synchronize the request
    fde_sync u_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (cross_request),
        .q       (request_sync)
    );

    // Acknowledge one cycle after the request and act in that cycle
    assign execute = request_sync & ~cross_ack_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cross_ack_q <= 1'b0;
            eq_alive_q <= 1'b0;
        end else begin
            cross_ack_q <= request_sync;
            eq_alive_q <= 1'b1;
        end
    end

    // Clear sticky bits only in the cycle that acts on the request
    assign clear = execute ? cross_clear : 2'b00;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            overrun_q <= 2'b00;
        end else begin
            overrun_q <= overrun | (overrun_q & ~clear);
        end
    end

    // Count finished blocks per carrier
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            blocks0_q <= 16'd0;
            blocks1_q <= 16'd0;
        end else if (block_done) begin
            if (block_done_carrier) begin
                blocks1_q <= blocks1_q + 16'd1;
            end else begin
                blocks0_q <= blocks0_q + 16'd1;
            end
        end
    end

    // Keep the longest and the latest block length
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cycles_longest_q <= 16'd0;
            cycles_latest_q <= 16'd0;
        end else if (block_cycles_valid) begin
            cycles_latest_q <= block_cycles;
            if (block_cycles > cycles_longest_q) begin
                cycles_longest_q <= block_cycles;
            end
        end
    end

    // Read the selected register
    always_comb begin
        case (cross_select)
            SELECT_STATUS: read_value = {26'd0, weight_held, busy, 2'b00, overrun_q};
            SELECT_BLOCKS: read_value = {blocks1_q, blocks0_q};
            SELECT_BLOCK_CYCLES: read_value = {cycles_latest_q, cycles_longest_q};
            default: read_value = 32'd0;
        endcase
    end

    // Hold the read data until the next request
    // It has no reset, so an eq_clk reset cannot move it while the bus
    // side may still be sampling it under a late acknowledge.
    always_ff @(posedge clk) begin
        if (execute) begin
            cross_read_data_q <= read_value;
        end
    end

    assign cross_ack = cross_ack_q;
    assign eq_alive = eq_alive_q;
    assign cross_read_data = cross_read_data_q;

endmodule
