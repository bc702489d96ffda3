// Clock gate models

// The Liberty views give these cells as state tables, which the models
// written from Liberty leave out. Each latch is open while CLK is low.
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    input  CLK,
    input  GATE,
    output GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;

endmodule
