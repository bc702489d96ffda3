// Weight product sum tree

module fde_weight_tree #(
    parameter logic [32:0] OFFSET = 33'd0
) (
    input  logic        clk,
    input  logic [7:0]  first_one,
    input  logic [7:0]  first_two,
    input  logic [7:0]  first_negative,
    input  logic [15:0] first_multiplicand,
    input  logic [7:0]  second_one,
    input  logic [7:0]  second_two,
    input  logic [7:0]  second_negative,
    input  logic [15:0] second_multiplicand,
    output logic [32:0] m_sum
);

    // Each row is kept positive by inverting the sign bit of its partial
    // product. The 2^16 per row that this adds is taken back by this constant,
    // modulo 2^33, together with the caller's offset.
    localparam logic [32:0] CORRECTION = 33'h1_5556_0000 + OFFSET;

    function automatic logic [16:0] booth_select(
        input logic [15:0] multiplicand,
        input logic        one,
        input logic        two,
        input logic        negative
    );
        logic [16:0] extended;
        logic [16:0] doubled;
        extended = {multiplicand[15], multiplicand};
        doubled = {multiplicand, 1'b0};
        return (({17{one}} & extended) | ({17{two}} & doubled)) ^ {17{negative}};
    endfunction

    function automatic logic [65:0] compress(
        input logic [32:0] a,
        input logic [32:0] b,
        input logic [32:0] c
    );
        logic [32:0] sum;
        logic [31:0] carry;
        sum = a ^ b ^ c;
        carry = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
        return {carry, 1'b0, sum};
    endfunction

    // Form the partial product rows
    logic [7:0][32:0] first_row;
    logic [7:0][32:0] second_row;
    logic [32:0]      last_negative_row;

    for (genvar k = 0; k < 8; k++) begin : g_row
        logic [16:0] first_product;
        logic [16:0] second_product;

        assign first_product = booth_select(first_multiplicand, first_one[k], first_two[k], first_negative[k]);
        assign second_product = booth_select(second_multiplicand, second_one[k], second_two[k], second_negative[k]);

        // Add the previous digit's negation bit two places below the row
        if (k == 0) begin : g_lowest
            assign first_row[k] = 33'({~first_product[16], first_product[15:0]});
            assign second_row[k] = 33'({~second_product[16], second_product[15:0]});
        end else begin : g_upper
            assign first_row[k] = 33'({~first_product[16], first_product[15:0], 1'b0, first_negative[k - 1]}) << (2 * k - 2);
            assign second_row[k] = 33'({~second_product[16], second_product[15:0], 1'b0, second_negative[k - 1]}) << (2 * k - 2);
        end
    end

    // Add the top digits' negation bits as one two-bit row
    assign last_negative_row = 33'({first_negative[7] & second_negative[7], first_negative[7] ^ second_negative[7]}) << 14;

    // Reduce seventeen rows to twelve
    logic [11:0][32:0] level1;

    assign {level1[1], level1[0]} = compress(first_row[0], second_row[0], first_row[1]);
    assign {level1[3], level1[2]} = compress(second_row[1], first_row[2], second_row[2]);
    assign {level1[5], level1[4]} = compress(first_row[3], second_row[3], first_row[4]);
    assign {level1[7], level1[6]} = compress(second_row[4], first_row[5], second_row[5]);
    assign {level1[9], level1[8]} = compress(first_row[6], second_row[6], first_row[7]);
    assign level1[10] = second_row[7];
    assign level1[11] = last_negative_row;

    // Reduce twelve rows to eight
    logic [7:0][32:0] level2;

    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[11]);
    assign {level2[5], level2[4]} = compress(level1[5], level1[6], level1[7]);
    assign {level2[7], level2[6]} = compress(level1[8], level1[9], level1[10]);

    // Reduce eight rows to six
    logic [5:0][32:0] level3;

    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    assign {level3[3], level3[2]} = compress(level2[4], level2[5], level2[6]);
    assign level3[4] = level2[3];
    assign level3[5] = level2[7];

    // Register the live bits of the six rows
    // The other bits of these rows are zero by construction.
    logic [24:0]  b_row0;
    logic [21:2]  b_row1;
    logic [30:5]  b_row2;
    logic [28:10] b_row3;
    logic [22:7]  b_row4;
    logic [31:13] b_row5;

    always_ff @(posedge clk) begin
        b_row0 <= level3[0][24:0];
        b_row1 <= level3[1][21:2];
        b_row2 <= level3[2][30:5];
        b_row3 <= level3[3][28:10];
        b_row4 <= level3[4][22:7];
        b_row5 <= level3[5][31:13];
    end

    // Restore the rows to their places
    logic [5:0][32:0] stored;

    assign stored[0] = 33'(b_row0);
    assign stored[1] = 33'(b_row1) << 2;
    assign stored[2] = 33'(b_row2) << 5;
    assign stored[3] = 33'(b_row3) << 10;
    assign stored[4] = 33'(b_row4) << 7;
    assign stored[5] = 33'(b_row5) << 13;

    // Reduce six rows and the correction to five
    logic [4:0][32:0] level4;

    assign {level4[1], level4[0]} = compress(stored[0], stored[1], CORRECTION);
    assign {level4[3], level4[2]} = compress(stored[2], stored[3], stored[4]);
    assign level4[4] = stored[5];

    // Reduce five rows to four, three and two
    logic [3:0][32:0] level5;
    logic [2:0][32:0] level6;
    logic [1:0][32:0] level7;

    assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];
    assign level5[3] = level4[4];
    assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    assign level6[2] = level5[3];
    assign {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);

    // Add the last two rows
    always_ff @(posedge clk) begin
        m_sum <= level7[0] + level7[1];
    end

endmodule
