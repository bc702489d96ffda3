// SRAM bank port

module fde_bank_port #(
    parameter int KIND = 0,
    parameter bit BANK = 1'b0,
    parameter int ADDRESS_BITS = 9
) (
    input  logic                    clk,
    input  logic                    reset_n,

    // pass control, copied here (lane banks)
    input  logic [1:0]              pass_kind,
    input  logic                    pass_source_bank,
    input  logic                    pass_dest_bank,
    input  logic                    pass_half,

    // write: chip write (ring) or lane write (lane bank, word in the low bits)
    input  logic                    write_valid,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [63:0]             write_data,

    // weighting pass write (lane bank)
    input  logic                    weight_write_valid,
    input  logic [6:0]              weight_write_word,
    input  logic [63:0]             weight_write_data,

    // read from the sequencer: F1 (ring), pass read (lane bank, word in the
    // low bits), W read (weight row)
    input  logic                    read_enable,
    input  logic [ADDRESS_BITS-1:0] read_address,

    // lowest priority: output read (lane bank), held weight write (weight row)
    input  logic                    low_request,
    input  logic                    low_write,
    input  logic [ADDRESS_BITS-1:0] low_address,
    input  logic [63:0]             low_data,
    output logic                    low_grant,

    // SRAM wrapper pins
    output logic                    memory_enable,
    output logic                    memory_write,
    output logic [ADDRESS_BITS-1:0] memory_address,
    output logic [63:0]             memory_write_data,
    input  logic [63:0]             memory_read_data,

    output logic [63:0]             read_data_q
);

    localparam int KIND_RING = 0;
    localparam int KIND_LANE_BANK = 1;
    localparam int KIND_WEIGHT_ROW = 2;

    localparam logic [1:0] PASS_WEIGHTING = 2'd3;

    // Requests, highest priority first
    logic                    first_request;
    logic                    first_write;
    logic [ADDRESS_BITS-1:0] first_address;
    logic                    second_request;
    logic [ADDRESS_BITS-1:0] second_address;
    logic                    third_request;

    if (KIND == KIND_LANE_BANK) begin : g_lane_bank

        // Local copies of the pass control. The sequencer changes it at least
        // one cycle before the first read of a pass, so the copies are
        // current from that read on.
        logic       weighting_q;
        logic       source_q;
        logic       dest_q;
        logic       half_q;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                weighting_q <= 1'b0;
                source_q    <= 1'b0;
                dest_q      <= 1'b0;
                half_q      <= 1'b0;
            end else begin
                weighting_q <= pass_kind == PASS_WEIGHTING;
                source_q    <= pass_source_bank;
                dest_q      <= pass_dest_bank;
                half_q      <= pass_half;
            end
        end

        // Pass write from the lane, or from the weight unit during W
        assign first_request = dest_q == BANK && (weighting_q ? weight_write_valid : write_valid);
        assign first_write = 1'b1;
        assign first_address = {half_q, weighting_q ? weight_write_word : write_address[6:0]};
        assign memory_write_data = weighting_q ? weight_write_data : write_data;

        // Pass read
        assign second_request = read_enable && source_q == BANK;
        assign second_address = {half_q, read_address[6:0]};

        // Output read
        assign third_request = low_request;

    end else if (KIND == KIND_RING) begin : g_ring

        // Chip write before F1 read
        assign first_request = write_valid;
        assign first_write = 1'b1;
        assign first_address = write_address;
        assign memory_write_data = write_data;

        assign second_request = read_enable;
        assign second_address = read_address;

        assign third_request = 1'b0;

    end else begin : g_weight_row

        // W read before held weight write
        assign first_request = read_enable;
        assign first_write = 1'b0;
        assign first_address = read_address;
        assign memory_write_data = low_data;

        assign second_request = 1'b0;
        assign second_address = read_address;

        assign third_request = low_request;

    end

    // Select one request
    assign low_grant = third_request && !first_request && !second_request;

    always_comb begin
        if (first_request) begin
            memory_write = first_write;
            memory_address = first_address;
        end else if (second_request) begin
            memory_write = 1'b0;
            memory_address = second_address;
        end else begin
            memory_write = low_write;
            memory_address = low_address;
        end
    end

    assign memory_enable = first_request || second_request || third_request;

    // Capture the read word at the end of the cycle after the read
    logic read_issued_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_issued_q <= 1'b0;
        end else begin
            read_issued_q <= memory_enable && !memory_write;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issued_q) begin
            read_data_q <= memory_read_data;
        end
    end

    // Check that the two highest-priority requests never meet. A held
    // weight write is never refused either, because the weight unit gets no
    // grant and writes only in cycles without a W read.
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert ((first_request && second_request) !== 1'b1);
            if (KIND == KIND_WEIGHT_ROW) begin
                assert ((first_request && third_request) !== 1'b1);
            end
        end
    end

endmodule
