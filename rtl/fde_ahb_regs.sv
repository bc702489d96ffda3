// AHB register slave

module fde_ahb_regs (
    // AHB-Lite slave
    input  logic        hclk,
    input  logic        hreset_n,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // status sources in eq_clk
    input  logic        eq_clk,
    input  logic        eq_reset_n,
    input  logic [1:0]  overrun,
    input  logic        busy,
    input  logic        weight_held,
    input  logic        block_done,
    input  logic        block_done_carrier,
    input  logic [15:0] block_cycles,
    input  logic        block_cycles_valid
);

    localparam logic [31:0] ID_VALUE = 32'h4644_4501;
    localparam logic [1:0] SELECT_STATUS = 2'd1;

    typedef enum logic [1:0] {
        IDLE,
        LAUNCH,
        WAIT
    } state_t;

    state_t      state_q;
    logic        hreadyout_q;
    logic [31:0] hrdata_q;
    logic [1:0]  settle_q;
    logic [1:0]  pending_select_q;
    logic        pending_write_q;
    logic        pending_clear_q;

    // Crossing into eq_clk, held while the request is high
    logic        cross_request_q;
    logic [1:0]  cross_select_q;
    logic [1:0]  cross_clear_q;

    // Crossing back into hclk
    logic        cross_ack;
    logic        eq_alive;
    logic [31:0] cross_read_data;
    logic        ack_sync;
    logic        eq_up;

    logic        address_phase;
    logic        register_id;
    logic        register_eq;
    logic        lane0_written;
    logic        settled;
    logic        eq_down;
    logic        launch;

    // Decode the address phase
    assign address_phase = hsel & hready & htrans[1];
    assign register_id = (haddr[11:2] == 10'd0);
    assign register_eq = (haddr[11:4] == 8'd0) & (haddr[3:2] != 2'd0);

    // Find whether the write covers byte lane 0
    always_comb begin
        case (hsize)
            3'd0: lane0_written = (haddr[1:0] == 2'd0);
            3'd1: lane0_written = ~haddr[1];
            default: lane0_written = 1'b1;
        endcase
    end

    // Synchronize the acknowledge and the eq_clk reset state
    fde_sync u_ack_sync (
        .clk     (hclk),
        .reset_n (hreset_n),
        .d       (cross_ack),
        .q       (ack_sync)
    );

    fde_sync u_alive_sync (
        .clk     (hclk),
        .reset_n (hreset_n),
        .d       (eq_alive),
        .q       (eq_up)
    );

    // Trust both synchronizers only once they have sampled twice after
    // hreset_n, because their reset value says nothing about eq_clk.
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            settle_q <= 2'b00;
        end else begin
            settle_q <= {settle_q[0], 1'b1};
        end
    end

    assign settled = settle_q[1];
    assign eq_down = settled & ~eq_up;

    // Raise a request only after the previous acknowledge has fallen
    assign launch = (state_q == LAUNCH) & settled & eq_up & ~ack_sync;

    // Run the bus side of the handshake
    always_ff @(posedge hclk or negedge hreset_n) begin
        if (!hreset_n) begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q <= 32'd0;
            cross_request_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    hrdata_q <= 32'd0;
                    if (address_phase & register_id & ~hwrite) begin
                        hrdata_q <= ID_VALUE;
                    end
                    if (address_phase & register_eq & ~eq_down) begin
                        state_q <= LAUNCH;
                        hreadyout_q <= 1'b0;
                    end
                end
                LAUNCH: begin
                    if (eq_down) begin
                        state_q <= IDLE;
                        hreadyout_q <= 1'b1;
                    end else if (launch) begin
                        state_q <= WAIT;
                        cross_request_q <= 1'b1;
                    end
                end
                WAIT: begin
                    // Complete with zero once eq_clk is seen in reset
                    if (~eq_up) begin
                        state_q <= IDLE;
                        hreadyout_q <= 1'b1;
                        cross_request_q <= 1'b0;
                    end else if (ack_sync) begin
                        state_q <= IDLE;
                        hreadyout_q <= 1'b1;
                        cross_request_q <= 1'b0;
                        if (~pending_write_q) begin
                            hrdata_q <= cross_read_data;
                        end
                    end
                end
                default: begin
                    state_q <= IDLE;
                    hreadyout_q <= 1'b1;
                    cross_request_q <= 1'b0;
                end
            endcase
        end
    end

    // Hold the address phase of an eq_clk register access
    always_ff @(posedge hclk) begin
        if (state_q == IDLE && address_phase) begin
            pending_select_q <= haddr[3:2];
            pending_write_q <= hwrite;
            pending_clear_q <= hwrite & lane0_written & (haddr[3:2] == SELECT_STATUS);
        end
    end

    // Load the request data with the rising request
    // These registers have no reset, so an hclk reset cannot move them while
    // the eq_clk side may still be sampling them.
    always_ff @(posedge hclk) begin
        if (launch) begin
            cross_select_q <= pending_select_q;
            cross_clear_q <= hwdata[1:0] & {2{pending_clear_q}};
        end
    end

    fde_ahb_eq_regs u_eq_regs (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .cross_request      (cross_request_q),
        .cross_select       (cross_select_q),
        .cross_clear        (cross_clear_q),
        .cross_ack          (cross_ack),
        .eq_alive           (eq_alive),
        .cross_read_data    (cross_read_data),
        .overrun            (overrun),
        .busy               (busy),
        .weight_held        (weight_held),
        .block_done         (block_done),
        .block_done_carrier (block_done_carrier),
        .block_cycles       (block_cycles),
        .block_cycles_valid (block_cycles_valid)
    );

    assign hrdata = hrdata_q;
    assign hreadyout = hreadyout_q;
    assign hresp = 1'b0;

endmodule
