// Andkhoy-FDE top

module fde (
    // clocks and resets
    input  logic         eq_clk,
    input  logic         eq_rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // chips in, west edge
    input  logic [47:0]  chip_in_data,
    input  logic         chip_in_carrier,
    input  logic         chip_in_valid,

    // weights in, south edge
    input  logic [127:0] weight_in_data,
    input  logic [8:0]   weight_in_addr,
    input  logic         weight_in_valid,
    output logic         weight_in_ready,

    // chips out, east edge
    output logic [63:0]  chip_out_data,
    output logic         chip_out_carrier,
    output logic         chip_out_valid,
    input  logic         chip_out_ready,

    // AHB-Lite slave, south edge
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp
);

    // Resets
    logic eq_reset_n;
    logic h_reset_n;

    fde_reset_sync u_eq_reset_sync (
        .clk         (eq_clk),
        .reset_n_in  (eq_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (eq_reset_n)
    );

    fde_reset_sync u_h_reset_sync (
        .clk         (hclk),
        .reset_n_in  (hresetn),
        .test_mode   (test_mode),
        .reset_n_out (h_reset_n)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Sequencer outputs
    logic        block_taken;
    logic        block_taken_carrier;
    logic        pass_active;
    logic [1:0]  pass_kind;
    logic [2:0]  pass_span_log2;
    logic        pass_halve;
    logic        pass_source_bank;
    logic        pass_dest_bank;
    logic        pass_half;
    logic        pass_carrier;
    logic        issue_valid;
    logic [7:0]  issue_position;
    logic        issue_zero;
    logic [1:0]  ring_read_enable;
    logic [8:0]  ring_read_address;
    logic        bank_read_enable;
    logic [6:0]  bank_read_word;
    logic        weight_read_enable;
    logic [8:0]  weight_read_address;
    logic        block_done;
    logic        block_done_carrier;
    logic        block_done_bank;
    logic        block_done_half;
    logic        lane_clock_enable;
    logic        weight_clock_enable;
    logic        sequencer_busy;
    logic [15:0] block_cycles;
    logic        block_cycles_valid;

    // Input writer outputs
    logic [1:0]  ring_write_enable;
    logic [8:0]  ring_write_address;
    logic [47:0] ring_write_data;
    logic [1:0]  block_ready;
    logic [1:0]  block_drop;
    logic [8:0]  head_start0;
    logic        head_first0;
    logic [8:0]  head_start1;
    logic        head_first1;
    logic [1:0]  overrun;

    // Lane outputs
    logic        lane0_write_valid;
    logic [6:0]  lane0_write_word;
    logic [63:0] lane0_write_data;
    logic        lane0_busy;
    logic        lane1_write_valid;
    logic [6:0]  lane1_write_word;
    logic [63:0] lane1_write_data;
    logic        lane1_busy;

    // Weight unit outputs
    logic        weight_held;
    logic        weight_held_carrier;
    logic        weight_write_enable;
    logic [8:0]  weight_write_address;
    logic [63:0] weight_row0_write_data;
    logic [63:0] weight_row1_write_data;
    logic        write0_valid;
    logic [6:0]  write0_word;
    logic [63:0] write0_data;
    logic        write1_valid;
    logic [6:0]  write1_word;
    logic [63:0] write1_data;
    logic        weight_busy;

    // Output stage outputs
    logic        out_read_request;
    logic        out_read_bank;
    logic        out_read_grant;
    logic [7:0]  out_read_address;
    logic [1:0]  out_held_count;
    logic        out_active;

    // Capture registers of the bank ports
    logic [63:0] ring0_data;
    logic [63:0] ring1_data;
    logic [63:0] lane0_bank_a_data;
    logic [63:0] lane0_bank_b_data;
    logic [63:0] lane1_bank_a_data;
    logic [63:0] lane1_bank_b_data;
    logic [63:0] weight_row0_data;
    logic [63:0] weight_row1_data;

    // Clock gates
    logic lane0_clk;
    logic lane1_clk;
    logic weight_pipe_clk;
    logic out_clk;
    logic lane_gate_enable;
    logic weight_gate_enable;
    logic out_gate_enable;

    // Keep the gated clocks running during the eq_clk reset. A simulator
    // that starts with the reset already low sees no reset edge, and the
    // registers behind a stopped clock would then never be cleared.
    assign lane_gate_enable = lane_clock_enable | ~eq_reset_n;
    assign weight_gate_enable = weight_clock_enable | ~eq_reset_n;

    // Start the output stage's clock with the block report
    assign out_gate_enable = out_active | block_done | ~eq_reset_n;

    fde_clock_gate u_lane0_clock_gate (
        .clk         (eq_clk),
        .enable      (lane_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    fde_clock_gate u_lane1_clock_gate (
        .clk         (eq_clk),
        .enable      (lane_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    fde_clock_gate u_weight_clock_gate (
        .clk         (eq_clk),
        .enable      (weight_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (weight_pipe_clk)
    );

    fde_clock_gate u_output_clock_gate (
        .clk         (eq_clk),
        .enable      (out_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // Input writer
    fde_input_writer u_input_writer (
        .clk                 (eq_clk),
        .reset_n             (eq_reset_n),
        .chip_in_data        (chip_in_data),
        .chip_in_carrier     (chip_in_carrier),
        .chip_in_valid       (chip_in_valid),
        .block_taken         (block_taken),
        .block_taken_carrier (block_taken_carrier),
        .ring_write_enable   (ring_write_enable),
        .ring_write_address  (ring_write_address),
        .ring_write_data     (ring_write_data),
        .block_ready         (block_ready),
        .block_drop          (block_drop),
        .head_start0         (head_start0),
        .head_first0         (head_first0),
        .head_start1         (head_start1),
        .head_first1         (head_first1),
        .overrun             (overrun)
    );

    // Sequencer
    fde_sequencer u_sequencer (
        .clk                 (eq_clk),
        .reset_n             (eq_reset_n),
        .block_ready         (block_ready),
        .block_drop          (block_drop),
        .head_start0         (head_start0),
        .head_first0         (head_first0),
        .head_start1         (head_start1),
        .head_first1         (head_first1),
        .ring_write_enable   (ring_write_enable),
        .lane_busy           ({lane1_busy, lane0_busy}),
        .weight_busy         (weight_busy),
        .weight_held         (weight_held),
        .weight_held_carrier (weight_held_carrier),
        .out_held_count      (out_held_count),
        .out_read_request    (out_read_request),
        .block_taken         (block_taken),
        .block_taken_carrier (block_taken_carrier),
        .pass_active         (pass_active),
        .pass_kind           (pass_kind),
        .pass_span_log2      (pass_span_log2),
        .pass_halve          (pass_halve),
        .pass_source_bank    (pass_source_bank),
        .pass_dest_bank      (pass_dest_bank),
        .pass_half           (pass_half),
        .pass_carrier        (pass_carrier),
        .issue_valid         (issue_valid),
        .issue_position      (issue_position),
        .issue_zero          (issue_zero),
        .ring_read_enable    (ring_read_enable),
        .ring_read_address   (ring_read_address),
        .bank_read_enable    (bank_read_enable),
        .bank_read_word      (bank_read_word),
        .weight_read_enable  (weight_read_enable),
        .weight_read_address (weight_read_address),
        .block_done          (block_done),
        .block_done_carrier  (block_done_carrier),
        .block_done_bank     (block_done_bank),
        .block_done_half     (block_done_half),
        .lane_clock_enable   (lane_clock_enable),
        .weight_clock_enable (weight_clock_enable),
        .busy                (sequencer_busy),
        .block_cycles        (block_cycles),
        .block_cycles_valid  (block_cycles_valid)
    );

    // Overlap ring of carrier 0
    logic        ring0_enable;
    logic        ring0_write;
    logic [8:0]  ring0_address;
    logic [63:0] ring0_write_data;
    logic [63:0] ring0_read_data;
    logic        ring0_low_grant;

    fde_bank_port #(
        .KIND         (0),
        .BANK         (1'b0),
        .ADDRESS_BITS (9)
    ) u_ring0_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (2'd0),
        .pass_source_bank   (1'b0),
        .pass_dest_bank     (1'b0),
        .pass_half          (1'b0),
        .write_valid        (ring_write_enable[0]),
        .write_address      (ring_write_address),
        .write_data         ({16'd0, ring_write_data}),
        .weight_write_valid (1'b0),
        .weight_write_word  (7'd0),
        .weight_write_data  (64'd0),
        .read_enable        (ring_read_enable[0]),
        .read_address       (ring_read_address),
        .low_request        (1'b0),
        .low_write          (1'b0),
        .low_address        (9'd0),
        .low_data           (64'd0),
        .low_grant          (ring0_low_grant),
        .memory_enable      (ring0_enable),
        .memory_write       (ring0_write),
        .memory_address     (ring0_address),
        .memory_write_data  (ring0_write_data),
        .memory_read_data   (ring0_read_data),
        .read_data_q        (ring0_data)
    );

    fde_sram_512x64 u_ring0 (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (ring0_enable),
        .write      (ring0_write),
        .address    (ring0_address),
        .write_data (ring0_write_data),
        .read_data  (ring0_read_data)
    );

    // Overlap ring of carrier 1
    logic        ring1_enable;
    logic        ring1_write;
    logic [8:0]  ring1_address;
    logic [63:0] ring1_write_data;
    logic [63:0] ring1_read_data;
    logic        ring1_low_grant;

    fde_bank_port #(
        .KIND         (0),
        .BANK         (1'b0),
        .ADDRESS_BITS (9)
    ) u_ring1_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (2'd0),
        .pass_source_bank   (1'b0),
        .pass_dest_bank     (1'b0),
        .pass_half          (1'b0),
        .write_valid        (ring_write_enable[1]),
        .write_address      (ring_write_address),
        .write_data         ({16'd0, ring_write_data}),
        .weight_write_valid (1'b0),
        .weight_write_word  (7'd0),
        .weight_write_data  (64'd0),
        .read_enable        (ring_read_enable[1]),
        .read_address       (ring_read_address),
        .low_request        (1'b0),
        .low_write          (1'b0),
        .low_address        (9'd0),
        .low_data           (64'd0),
        .low_grant          (ring1_low_grant),
        .memory_enable      (ring1_enable),
        .memory_write       (ring1_write),
        .memory_address     (ring1_address),
        .memory_write_data  (ring1_write_data),
        .memory_read_data   (ring1_read_data),
        .read_data_q        (ring1_data)
    );

    fde_sram_512x64 u_ring1 (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (ring1_enable),
        .write      (ring1_write),
        .address    (ring1_address),
        .write_data (ring1_write_data),
        .read_data  (ring1_read_data)
    );

    // Output reads go to both lanes' bank X in the same cycle
    logic [1:0] out_read_bank_select;
    assign out_read_bank_select = {out_read_request & out_read_bank, out_read_request & ~out_read_bank};

    // Working bank a of lane 0
    logic        lane0_bank_a_enable;
    logic        lane0_bank_a_write;
    logic [7:0]  lane0_bank_a_address;
    logic [63:0] lane0_bank_a_write_data;
    logic [63:0] lane0_bank_a_read_data;
    logic        lane0_bank_a_low_grant;

    fde_bank_port #(
        .KIND         (1),
        .BANK         (1'b0),
        .ADDRESS_BITS (8)
    ) u_lane0_bank_a_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (pass_kind),
        .pass_source_bank   (pass_source_bank),
        .pass_dest_bank     (pass_dest_bank),
        .pass_half          (pass_half),
        .write_valid        (lane0_write_valid),
        .write_address      ({1'b0, lane0_write_word}),
        .write_data         (lane0_write_data),
        .weight_write_valid (write0_valid),
        .weight_write_word  (write0_word),
        .weight_write_data  (write0_data),
        .read_enable        (bank_read_enable),
        .read_address       ({1'b0, bank_read_word}),
        .low_request        (out_read_bank_select[0]),
        .low_write          (1'b0),
        .low_address        (out_read_address),
        .low_data           (64'd0),
        .low_grant          (lane0_bank_a_low_grant),
        .memory_enable      (lane0_bank_a_enable),
        .memory_write       (lane0_bank_a_write),
        .memory_address     (lane0_bank_a_address),
        .memory_write_data  (lane0_bank_a_write_data),
        .memory_read_data   (lane0_bank_a_read_data),
        .read_data_q        (lane0_bank_a_data)
    );

    fde_sram_256x64 u_lane0_bank_a (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (lane0_bank_a_enable),
        .write      (lane0_bank_a_write),
        .address    (lane0_bank_a_address),
        .write_data (lane0_bank_a_write_data),
        .read_data  (lane0_bank_a_read_data)
    );

    // Working bank b of lane 0
    logic        lane0_bank_b_enable;
    logic        lane0_bank_b_write;
    logic [7:0]  lane0_bank_b_address;
    logic [63:0] lane0_bank_b_write_data;
    logic [63:0] lane0_bank_b_read_data;
    logic        lane0_bank_b_low_grant;

    fde_bank_port #(
        .KIND         (1),
        .BANK         (1'b1),
        .ADDRESS_BITS (8)
    ) u_lane0_bank_b_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (pass_kind),
        .pass_source_bank   (pass_source_bank),
        .pass_dest_bank     (pass_dest_bank),
        .pass_half          (pass_half),
        .write_valid        (lane0_write_valid),
        .write_address      ({1'b0, lane0_write_word}),
        .write_data         (lane0_write_data),
        .weight_write_valid (write0_valid),
        .weight_write_word  (write0_word),
        .weight_write_data  (write0_data),
        .read_enable        (bank_read_enable),
        .read_address       ({1'b0, bank_read_word}),
        .low_request        (out_read_bank_select[1]),
        .low_write          (1'b0),
        .low_address        (out_read_address),
        .low_data           (64'd0),
        .low_grant          (lane0_bank_b_low_grant),
        .memory_enable      (lane0_bank_b_enable),
        .memory_write       (lane0_bank_b_write),
        .memory_address     (lane0_bank_b_address),
        .memory_write_data  (lane0_bank_b_write_data),
        .memory_read_data   (lane0_bank_b_read_data),
        .read_data_q        (lane0_bank_b_data)
    );

    fde_sram_256x64 u_lane0_bank_b (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (lane0_bank_b_enable),
        .write      (lane0_bank_b_write),
        .address    (lane0_bank_b_address),
        .write_data (lane0_bank_b_write_data),
        .read_data  (lane0_bank_b_read_data)
    );

    // Working bank a of lane 1
    logic        lane1_bank_a_enable;
    logic        lane1_bank_a_write;
    logic [7:0]  lane1_bank_a_address;
    logic [63:0] lane1_bank_a_write_data;
    logic [63:0] lane1_bank_a_read_data;
    logic        lane1_bank_a_low_grant;

    fde_bank_port #(
        .KIND         (1),
        .BANK         (1'b0),
        .ADDRESS_BITS (8)
    ) u_lane1_bank_a_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (pass_kind),
        .pass_source_bank   (pass_source_bank),
        .pass_dest_bank     (pass_dest_bank),
        .pass_half          (pass_half),
        .write_valid        (lane1_write_valid),
        .write_address      ({1'b0, lane1_write_word}),
        .write_data         (lane1_write_data),
        .weight_write_valid (write1_valid),
        .weight_write_word  (write1_word),
        .weight_write_data  (write1_data),
        .read_enable        (bank_read_enable),
        .read_address       ({1'b0, bank_read_word}),
        .low_request        (out_read_bank_select[0]),
        .low_write          (1'b0),
        .low_address        (out_read_address),
        .low_data           (64'd0),
        .low_grant          (lane1_bank_a_low_grant),
        .memory_enable      (lane1_bank_a_enable),
        .memory_write       (lane1_bank_a_write),
        .memory_address     (lane1_bank_a_address),
        .memory_write_data  (lane1_bank_a_write_data),
        .memory_read_data   (lane1_bank_a_read_data),
        .read_data_q        (lane1_bank_a_data)
    );

    fde_sram_256x64 u_lane1_bank_a (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (lane1_bank_a_enable),
        .write      (lane1_bank_a_write),
        .address    (lane1_bank_a_address),
        .write_data (lane1_bank_a_write_data),
        .read_data  (lane1_bank_a_read_data)
    );

    // Working bank b of lane 1
    logic        lane1_bank_b_enable;
    logic        lane1_bank_b_write;
    logic [7:0]  lane1_bank_b_address;
    logic [63:0] lane1_bank_b_write_data;
    logic [63:0] lane1_bank_b_read_data;
    logic        lane1_bank_b_low_grant;

    fde_bank_port #(
        .KIND         (1),
        .BANK         (1'b1),
        .ADDRESS_BITS (8)
    ) u_lane1_bank_b_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (pass_kind),
        .pass_source_bank   (pass_source_bank),
        .pass_dest_bank     (pass_dest_bank),
        .pass_half          (pass_half),
        .write_valid        (lane1_write_valid),
        .write_address      ({1'b0, lane1_write_word}),
        .write_data         (lane1_write_data),
        .weight_write_valid (write1_valid),
        .weight_write_word  (write1_word),
        .weight_write_data  (write1_data),
        .read_enable        (bank_read_enable),
        .read_address       ({1'b0, bank_read_word}),
        .low_request        (out_read_bank_select[1]),
        .low_write          (1'b0),
        .low_address        (out_read_address),
        .low_data           (64'd0),
        .low_grant          (lane1_bank_b_low_grant),
        .memory_enable      (lane1_bank_b_enable),
        .memory_write       (lane1_bank_b_write),
        .memory_address     (lane1_bank_b_address),
        .memory_write_data  (lane1_bank_b_write_data),
        .memory_read_data   (lane1_bank_b_read_data),
        .read_data_q        (lane1_bank_b_data)
    );

    fde_sram_256x64 u_lane1_bank_b (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (lane1_bank_b_enable),
        .write      (lane1_bank_b_write),
        .address    (lane1_bank_b_address),
        .write_data (lane1_bank_b_write_data),
        .read_data  (lane1_bank_b_read_data)
    );

    // A read is granted when bank X of both lanes is free
    assign out_read_grant = out_read_bank ? lane0_bank_b_low_grant & lane1_bank_b_low_grant
                                          : lane0_bank_a_low_grant & lane1_bank_a_low_grant;

    // Weight row 0
    logic        row0_enable;
    logic        row0_write;
    logic [8:0]  row0_address;
    logic [63:0] row0_write_data;
    logic [63:0] row0_read_data;
    logic        row0_low_grant;

    fde_bank_port #(
        .KIND         (2),
        .BANK         (1'b0),
        .ADDRESS_BITS (9)
    ) u_weight_row0_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (2'd0),
        .pass_source_bank   (1'b0),
        .pass_dest_bank     (1'b0),
        .pass_half          (1'b0),
        .write_valid        (1'b0),
        .write_address      (9'd0),
        .write_data         (64'd0),
        .weight_write_valid (1'b0),
        .weight_write_word  (7'd0),
        .weight_write_data  (64'd0),
        .read_enable        (weight_read_enable),
        .read_address       (weight_read_address),
        .low_request        (weight_write_enable),
        .low_write          (1'b1),
        .low_address        (weight_write_address),
        .low_data           (weight_row0_write_data),
        .low_grant          (row0_low_grant),
        .memory_enable      (row0_enable),
        .memory_write       (row0_write),
        .memory_address     (row0_address),
        .memory_write_data  (row0_write_data),
        .memory_read_data   (row0_read_data),
        .read_data_q        (weight_row0_data)
    );

    fde_sram_512x64 u_weight_row0 (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (row0_enable),
        .write      (row0_write),
        .address    (row0_address),
        .write_data (row0_write_data),
        .read_data  (row0_read_data)
    );

    // Weight row 1
    logic        row1_enable;
    logic        row1_write;
    logic [8:0]  row1_address;
    logic [63:0] row1_write_data;
    logic [63:0] row1_read_data;
    logic        row1_low_grant;

    fde_bank_port #(
        .KIND         (2),
        .BANK         (1'b0),
        .ADDRESS_BITS (9)
    ) u_weight_row1_port (
        .clk                (eq_clk),
        .reset_n            (eq_reset_n),
        .pass_kind          (2'd0),
        .pass_source_bank   (1'b0),
        .pass_dest_bank     (1'b0),
        .pass_half          (1'b0),
        .write_valid        (1'b0),
        .write_address      (9'd0),
        .write_data         (64'd0),
        .weight_write_valid (1'b0),
        .weight_write_word  (7'd0),
        .weight_write_data  (64'd0),
        .read_enable        (weight_read_enable),
        .read_address       (weight_read_address),
        .low_request        (weight_write_enable),
        .low_write          (1'b1),
        .low_address        (weight_write_address),
        .low_data           (weight_row1_write_data),
        .low_grant          (row1_low_grant),
        .memory_enable      (row1_enable),
        .memory_write       (row1_write),
        .memory_address     (row1_address),
        .memory_write_data  (row1_write_data),
        .memory_read_data   (row1_read_data),
        .read_data_q        (weight_row1_data)
    );

    fde_sram_512x64 u_weight_row1 (
        .clk        (eq_clk),
        .scan_en    (scan_en),
        .enable     (row1_enable),
        .write      (row1_write),
        .address    (row1_address),
        .write_data (row1_write_data),
        .read_data  (row1_read_data)
    );

    // FFT lane 0, antenna 0 forward and stream 0 inverse
    fde_fft_lane #(
        .LANE (0)
    ) u_lane0 (
        .clk              (lane0_clk),
        .reset_n          (eq_reset_n),
        .pass_active      (pass_active),
        .pass_kind        (pass_kind),
        .pass_span_log2   (pass_span_log2),
        .pass_halve       (pass_halve),
        .pass_source_bank (pass_source_bank),
        .pass_dest_bank   (pass_dest_bank),
        .pass_half        (pass_half),
        .pass_carrier     (pass_carrier),
        .issue_valid      (issue_valid),
        .issue_position   (issue_position),
        .issue_zero       (issue_zero),
        .ring0_chip       (ring0_data[23:0]),
        .ring1_chip       (ring1_data[23:0]),
        .bank_a_data      (lane0_bank_a_data),
        .bank_b_data      (lane0_bank_b_data),
        .write_valid      (lane0_write_valid),
        .write_word       (lane0_write_word),
        .write_data       (lane0_write_data),
        .busy             (lane0_busy)
    );

    // FFT lane 1, antenna 1 forward and stream 1 inverse
    fde_fft_lane #(
        .LANE (1)
    ) u_lane1 (
        .clk              (lane1_clk),
        .reset_n          (eq_reset_n),
        .pass_active      (pass_active),
        .pass_kind        (pass_kind),
        .pass_span_log2   (pass_span_log2),
        .pass_halve       (pass_halve),
        .pass_source_bank (pass_source_bank),
        .pass_dest_bank   (pass_dest_bank),
        .pass_half        (pass_half),
        .pass_carrier     (pass_carrier),
        .issue_valid      (issue_valid),
        .issue_position   (issue_position),
        .issue_zero       (issue_zero),
        .ring0_chip       (ring0_data[47:24]),
        .ring1_chip       (ring1_data[47:24]),
        .bank_a_data      (lane1_bank_a_data),
        .bank_b_data      (lane1_bank_b_data),
        .write_valid      (lane1_write_valid),
        .write_word       (lane1_write_word),
        .write_data       (lane1_write_data),
        .busy             (lane1_busy)
    );

    // Weight unit
    fde_weight_unit #(
        .WEIGHT_MULTIPLIERS (2)
    ) u_weight_unit (
        .clk                    (eq_clk),
        .pipe_clk               (weight_pipe_clk),
        .reset_n                (eq_reset_n),
        .weight_in_data         (weight_in_data),
        .weight_in_addr         (weight_in_addr),
        .weight_in_valid        (weight_in_valid),
        .weight_in_ready        (weight_in_ready),
        .weight_held            (weight_held),
        .weight_held_carrier    (weight_held_carrier),
        .pass_active            (pass_active),
        .pass_kind              (pass_kind),
        .pass_span_log2         (pass_span_log2),
        .pass_halve             (pass_halve),
        .pass_source_bank       (pass_source_bank),
        .pass_dest_bank         (pass_dest_bank),
        .pass_half              (pass_half),
        .pass_carrier           (pass_carrier),
        .issue_valid            (issue_valid),
        .issue_position         (issue_position),
        .weight_read_enable     (weight_read_enable),
        .lane0_bank_a_data      (lane0_bank_a_data),
        .lane0_bank_b_data      (lane0_bank_b_data),
        .lane1_bank_a_data      (lane1_bank_a_data),
        .lane1_bank_b_data      (lane1_bank_b_data),
        .weight_row0_data       (weight_row0_data),
        .weight_row1_data       (weight_row1_data),
        .weight_write_enable    (weight_write_enable),
        .weight_write_address   (weight_write_address),
        .weight_row0_write_data (weight_row0_write_data),
        .weight_row1_write_data (weight_row1_write_data),
        .write0_valid           (write0_valid),
        .write0_word            (write0_word),
        .write0_data            (write0_data),
        .write1_valid           (write1_valid),
        .write1_word            (write1_word),
        .write1_data            (write1_data),
        .busy                   (weight_busy)
    );

    // Output stage
    fde_output_stage u_output_stage (
        .clk                (out_clk),
        .reset_n            (eq_reset_n),
        .block_done         (block_done),
        .block_done_carrier (block_done_carrier),
        .block_done_bank    (block_done_bank),
        .block_done_half    (block_done_half),
        .read_grant         (out_read_grant),
        .lane0_bank_a_data  (lane0_bank_a_data),
        .lane0_bank_b_data  (lane0_bank_b_data),
        .lane1_bank_a_data  (lane1_bank_a_data),
        .lane1_bank_b_data  (lane1_bank_b_data),
        .chip_out_ready     (chip_out_ready),
        .read_request       (out_read_request),
        .read_bank          (out_read_bank),
        .read_address       (out_read_address),
        .chip_out_data      (chip_out_data),
        .chip_out_carrier   (chip_out_carrier),
        .chip_out_valid     (chip_out_valid),
        .held_count         (out_held_count),
        .active             (out_active)
    );

    // AHB-Lite registers
    fde_ahb_regs u_ahb_regs (
        .hclk               (hclk),
        .hreset_n           (h_reset_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hrdata             (hrdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .eq_clk             (eq_clk),
        .eq_reset_n         (eq_reset_n),
        .overrun            (overrun),
        .busy               (sequencer_busy),
        .weight_held        (weight_held),
        .block_done         (block_done),
        .block_done_carrier (block_done_carrier),
        .block_cycles       (block_cycles),
        .block_cycles_valid (block_cycles_valid)
    );

endmodule
